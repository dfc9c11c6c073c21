release-1.0: the release runs
=============================

Release 1.0 is commit f538e58. It was cloned into an empty folder with an
empty build folder, and two runs were made there.

signoff-9: make signoff
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` built every stage from the RTL to
GDS and the hand-off views, ran the whole sign-off, then the project's own
checks. It took 21 min 17 s and ended with exit 2, because the rule report
misses two rules. ``runs/signoff.csv`` is the file it recorded.

::

   SIGNOFF PASS pfit: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_lanes=4 bench_single_pulse_cycles=881 bench_four_pulse_cycles=4777
     synth_cells=33732 die_area_um2=3.7674e+06 power_mw=128.68 period_ns=12.5
     setup_slack_ns=0.77721 hold_slack_ns=0.083214
     single_pulse_pass_times=3.4414 four_pulse_pass_times=18.66

Every check of the sign-off command passed in ``func`` and ``shift`` at
ss, tt and ff: lock, rebuilt (the committed LEF and both Liberty models equal
the ones just built), design, size, structure, grid, antenna, bench (16
items), crossings, equiv, placement, macros, parasitics, electrical, corners,
slack, coverage, constrained, clocks, exceptions, sdc, gatesim, power,
routing, mutants, ir, rtl, lvs, drc and goals. Frozen, levels and faults had
nothing to judge. Timing through the SRAMs rests on their typical-only view
and is an estimate.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at ss / ``shift`` at ss
     - 0.777 / 9.781 ns
   * - hold slack, ``func`` at ff / ``shift`` at ff
     - 0.083 / 0.117 ns
   * - power at the workload, tt (SRAMs)
     - 128.7 mW (80.8 mW)
   * - static IR drop, worst rail
     - 0.38% (6.9 mV)
   * - DRC markers, LVS
     - 0, clean
   * - coverage, lines and branches
     - 97.1%, 94.8%
   * - mutants, all and control
     - 96.7%, 85% (four survivors, proved by ``make formal``)
   * - wire length, of it on met5
     - 3,039,741 um, 28,949 um

The project's own checks in the same run::

   clock: func slow, 7855 registers and 16 macro clock pins on clk, insertion 3.426 ns, skew 0.284 ns
   clock: func fast, 7855 registers and 16 macro clock pins on clk, insertion 1.268 ns, skew 0.122 ns
   miss: 159 of 427 clock nets above the leaf buffers have 2959.3 um of wire below met4
   rules: 13664 cells of 57 padded masters, 0 without a free site on each side
   miss: 177 shapes of 79 nets lie on reserved tracks outside the macros, the longest 1.13 um
   rules: utilization 44.8% placed, 47.0% routed; core 2749.88 x 1338.24 um, aspect ratio 2.05
   chain 0 on clk: 1119 flops, first known output after edge 1119, 0 of 512 bits wrong
   chain 7 on ring_clk: 1061 flops, first known output after edge 1061, 0 of 512 bits wrong
   1995 samples of the outputs, 108 with trace_out_valid high, 0 errors

The shift mode gives the same clock figures. Chains 1 to 6 shifted 1,120
flops each with no bit wrong, and the four-state reset check passed on the
RTL, the synthesized and the final netlist.

release bars
------------

``signoff run signoff/pfit.toml --release --out build/signoff_release`` in
the same clone, after ``make signoff``, took 12 min 55 s and judged every
check against the release bars, with nothing allowed open::

   SIGNOFF PASS pfit: 31 passed; not applicable: frozen, levels, faults

Its figures equal signoff-9's. The sign-off command has no part in the
project's rule report, so the two rules below stay open although the release
bars pass.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - rule report: clock trunk below met4 (pending)
     - 159 of 427 nets, 2,959 um
     - ways into buffer pins just beyond the 1.0 um allowance, and three
       drops that the ECO stage's detailed routes moved (``rules-2.rst``)
   * - rule report: reserved met4 tracks (pending)
     - 177 shapes of 79 nets, at most 1.13 um
     - SRAM pins on or beside reserved tracks at every offset and
       orientation; no via inside the footprint clears the macro's met3
       (``doc/design_review.rst``, R3-1)
   * - clock insertion margin
     - 3.426 ns against 3.5 ns, 0.074 ns of margin
     - seven buffer stages on the west end column's gated branch
       (``cts-2.rst``)
