release-1.1: the release runs
=============================

Release 1.1 is commit 2514a16. It was cloned into an empty folder with an
empty build folder, and two runs were made there. The RTL is that of
release 1.0. The layout changes are those of ``rules-3.rst``, ``rules-4.rst``
and ``cts-3.rst``.

signoff-11: make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` built every stage from the RTL to
GDS and the hand-off views, ran the whole sign-off, then the project's own
checks. It took 23 min 45 s and ended with exit 2, because the rule report
misses two rules. ``runs/signoff.csv`` is the file it recorded. Its final
DEF equals, byte for byte, the one that the work tree built from the same
flow.

::

   SIGNOFF PASS pfit: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_lanes=4 bench_single_pulse_cycles=881 bench_four_pulse_cycles=4777 bench_cycles=52656
     synth_cells=33732 die_area_um2=3.7674e+06 core_area_um2=3.68e+06 cell_area_um2=5.6428e+05
     wire_length_um=3.0392e+06 power_mw=129.26 period_ns=12.5 setup_slack_ns=0.94399
     hold_slack_ns=0.088367 single_pulse_pass_times=3.4414 four_pulse_pass_times=18.66

signoff-11 release bars
-----------------------

``signoff run signoff/pfit.toml --release`` in the same clone, 16 min 36 s::

   SIGNOFF PASS pfit: 31 passed; not applicable: frozen, levels, faults

Every check of the sign-off command passed in ``func`` and ``shift`` at
ss, tt and ff: lock, rebuilt (the committed LEF and both Liberty models
equal the ones just built), design, size, structure, grid, antenna, bench
(16 items), crossings, equiv, placement, macros, parasitics, electrical,
corners, slack, coverage, constrained, clocks, exceptions, sdc, gatesim,
power, routing, mutants, ir, rtl, lvs, drc, goals and record. Frozen,
levels and faults had nothing to judge. Timing through the SRAMs rests on
their typical-only view and is an estimate.

.. list-table:: Main figures (``report.json`` of the release bars run)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, ``func`` at ss / ``shift`` at ss
     - 0.777 / 9.781 ns
     - 0.944 / 10.031 ns
   * - hold slack, ``func`` at ff / ``shift`` at ff
     - 0.083 / 0.117 ns
     - 0.088 / 0.088 ns
   * - clock slew at register pins, worst (clocks)
     -
     - 116.6 ps against 150 ps
   * - power at the workload, tt (SRAMs)
     - 128.7 mW (80.8 mW)
     - 129.3 mW (80.8 mW)
   * - static IR drop, worst rail
     - 0.38% (6.9 mV)
     - 0.39% (7.0 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 97.1%, 94.8%
     - 97.1%, 94.8%
   * - mutants, all and control
     - 96.7%, 85%
     - 96.7%, 85% (four survivors, proved by ``make formal``)
   * - wire length, of it on met5
     - 3,039,741 um, 28,949 um
     - 3,039,165 um, 30,306 um

The project's own checks in signoff-11
--------------------------------------

::

   clock: func slow, 7855 registers and 16 macro clock pins on clk, insertion 3.236 ns, skew 0.390 ns
   clock: func fast, 7855 registers and 16 macro clock pins on clk, insertion 1.217 ns, skew 0.166 ns
   miss: 30 of 350 clock nets above the leaf buffers have 92.0 um of wire below met4
   rules: 13664 cells of 57 padded masters, 0 without a free site on each side
   miss: 56 shapes of 54 nets lie on reserved tracks outside the macros, the longest 0.01 um
   rules: utilization 44.8% placed, 47.4% routed; core 2749.88 x 1338.24 um, aspect ratio 2.05

The ``shift`` mode gives the same clock figures. The scan shift test ran
512 bits through each of the eight chains of the handed-over netlist with
no bit wrong, and the four-state reset check found no unknown control
output on the RTL, the synthesized and the final netlist. The hand-off
checks passed: ``lef-check``, ``abstract-trial`` (65 open tracks, no
violation), ``model-check`` (within 4.6 ps slow and 1.9 ps fast) and the
chain trace. Their failing trials (a LEF without one pin, the abstract
without its rule width, the slow model in place of the fast, a stitch list
with two flops swapped) were repeated on this layout in the work tree, and
each failed.

Still open
----------

- ``rule_report_clock_layers``: 30 of 350 trunk nets with 92.0 um below
  met4, all of it ways into trunk buffer pins (``rules-3.rst``). Three
  attempts were made: the router's settings, the trunk's own routing pass,
  and trunk cells placed over free met4 tracks.
- ``rule_report_reserved_tracks``: 56 shapes of 54 nets, each 0.005 um, the
  met4 landings of vias into SRAM pins on reserved tracks (``rules-4.rst``).
  Three attempts were made: a via inside the footprint, the macro offset and
  orientation search, and the via straddling the edge.
- R3-3 (macro offsets that open 68 tracks) was not taken.

The block is therefore not signed off against the requirements' exit
criteria, though the sign-off command passes.
