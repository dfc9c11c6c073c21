Where 100 MHz is lost
=====================

Release 1.4 closes at 80 MHz with 0.865 ns of setup slack at the slow
corner. This record measures, before any change for the faster grade, which
classes of paths miss a 10 ns core clock and why. Two runs were made.

- Release 1.4's routed layout (08b3a90), timed at the slow corner with the
  parasitics of its sign-off run (signoff-14) and the functional constraints
  at 10 ns, scan_en held at 0 as sign-off holds it.
- The step-1 RTL (single-pass records folded in, bca3150) through release
  1.4's flow with the clock of its constraints set to 10 ns (a work tree of
  08b3a90 with ECO 2's patch applied and that one line changed). Synthesis
  reads the same constraints, so the netlist is mapped for 10 ns: 35,747
  cells against 33,636 at 12.5 ns. Placed timing is the flow's estimate
  after detailed placement, and again after the clock tree and its repair.

The classes are taken by endpoint or startpoint with ``make path-classes``
(``flow/path_classes.tcl`` and ``.py``). Depth counts the cells between the
launching register and the endpoint, and the wire share is the part of the
data path's delay that lies in wires. Slacks are in ns.

Release 1.4's layout at 10 ns
-----------------------------

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - worst slack
     - depth
     - wire share
     - worst path
   * - detector
     - 161
     - -1.636
     - 42
     - 2%
     - ``u_detect.step[3]`` to ``u_detect.result_m[8]``
   * - MAC products
     - 177
     - -1.399
     - 29
     - 0%
     - ``u_mac.vectors1[32]`` to ``u_mac.product1[31]``
   * - solver products
     - 157
     - -1.340
     - 32
     - 1%
     - ``u_solver.mul_y[27]`` to ``u_solver.part_lh[28]``
   * - reset recovery
     - 3
     - -0.501
     - 
     - 
     - ``u_core_reset.stage2`` to ``u_event.read_ptr[1]`` (RESET_B)
   * - record and event ports
     - 0
     - 0.229
     - 11
     - 2%
     - ``evt_ready`` to ``u_event.count[2]``
   * - pass-through
     - 0
     - 0.954
     - 2
     - 0%
     - ``trace_in_valid`` to ``u_trace.stage1_valid``
   * - SRAM reads
     - 0
     - 2.427
     - 5
     - 6%
     - ``u_rec_store`` macro 0 ``dout1[22]`` to ``rd_data[22]``
   * - clock-gate enables
     - 0
     - 3.779
     - 7
     - 3%
     - ``u_ring.ack`` to ``clock_gate_copy_4/GATE``
   * - SRAM writes
     - 0
     - 4.863
     - 11
     - 4%
     - ``u_tmpl_bank`` macro 3 ``write_value[15]`` to ``din0[31]``

Every miss lies in cells, not wires. The three arithmetic classes were
mapped for 12.5 ns, where their depth of 29 to 42 cells fitted.

The step-1 netlist mapped and placed for 10 ns
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - placed: failing
     - placed: slack
     - placed: depth
     - after the tree: slack
     - after the tree: depth
   * - scan enable
     - 230
     - -1.445
     - 11
     - 1.044
     - 16
   * - solver products
     - 0
     - 0.139
     - 32
     - 0.533
     - 26
   * - record and event ports
     - 0
     - 0.320
     - 15
     - 0.737
     - 10
   * - detector
     - 0
     - 0.406
     - 21
     - 0.585
     - 18
   * - MAC products
     - 0
     - 0.420
     - 12
     - 0.590
     - 11
   * - SRAM reads
     - 0
     - 1.387
     - 7
     - 2.217
     - 4
   * - pass-through
     - 0
     - 2.140
     - 2
     - 2.265
     - 2
   * - SRAM writes
     - 0
     - 4.989
     - 10
     - 4.908
     - 13
   * - clock-gate enables
     - 0
     - 7.439
     - 2
     - 5.990
     - 7

Placed: 230 endpoints failing, all from ``scan_en``, 26 of them beyond the
flow's placement gate (then a literal 0.625 ns). After the tree and repair
nothing fails (0.193 ns worst by the flow's estimate), but repair made the
scan enable tree meet the core period: about 8,900 sinks, 512 leaf buffers,
upsized for a speed that no mode of the chip uses.

Mapped for 10 ns, the MAC products fell from 29 to 12 cells and the detector
from 42 to 21: synthesis chose faster adder and multiplier structures for
the shorter clock, for 2,111 more cells (6%), most of them in ``u_mac``
(+1,052) and ``u_solver`` (+960). The solver's partial products keep their
depth of 26 to 32 and are the tightest arithmetic class.

Fixes planned
-------------

.. list-table::
   :header-rows: 1

   * - class
     - fix
   * - scan enable
     - In the flow, bound ``scan_en`` by the 40 ns shift period at every
       register, on either clock, instead of the core period (the functional
       mode holds it at 0 and the shift mode at 1, so sign-off never times
       it). Hold repair stays. The placement gate becomes 5% of the period.
   * - detector, MAC, solver
     - Synthesis for the 10 ns clock. Where a path still limits at sign-off,
       restructure its RTL in the same cycle.
   * - reset recovery
     - Rebuilt by the flow's reset tree for the new period; no change
       planned.
   * - ports, pass-through, SRAM reads and writes, clock-gate enables
     - None: they pass at the unchanged budgets.

What the closure run then found is in ``speed-2.rst``.
