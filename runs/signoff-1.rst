signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/pfit.toml`` ran on the layout of route-3 while the
flow went on, so the final DEF and GDS changed under it between checks. Its
verdict was FAIL; it served to find the faults below, and none of its
figures stands for a layout.

::

   ERROR rtl          yosys exited with 1: .../layout/final.v:57756: ERROR: Cannot add cell
         `\clock_gate_copy_0' because a signal with the same name was already created
   FAIL  parasitics   10 of 53585 loaded nets have no or partial parasitics (unrouted or open?):
         clock_gate_copy_0, clock_gate_copy_11, ...
   FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between:
         ring_rst_n, ring_shift, ring_update, s_axis_tuser[7], scan_out[5]
   FAIL  drc          fail rule/npc.2: 6 of 'npc.2 : min. npc spacing ...' at (2363.10, 594.45) ...
   ERROR bench        the bench does not build: tb/pfit_tb.sv:74:3: Reference to
         'random_stream' before declaration

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - netlist, rtl, structure, equiv, crossings, gatesim, power, ir
     - each copy of a clock gate and its new net had the same name, which
       Verilog cannot hold
     - the nets are named ``clock_gated_N``
   * - electrical, port buffers
     - five ports reached logic directly
     - every switching port gets a ``buf_4`` beside its pin in the tree
       stage, kept with ``dont_touch`` (181 ports)
   * - drc, npc.2
     - all six markers lie where an ``and2_0`` abuts a ``buf_1``,
       ``o21ai_0`` or ``o21ai_1``
     - ``and2_0`` is padded by a site on each side, as ``conb_1`` is
   * - bench, coverage, mutants, gatesim
     - the testbench did not build
     - for the verification engineers; it built in the next run

Passed on that run: lock, design, size, grid, macros, placement, antenna,
corners, slack (setup 0.627 ns, hold 0.070 ns), constrained, exceptions,
clocks, sdc, routing and lvs.
