release-1.3: the release runs
=============================

Release 1.3 is commit 6b7ed96: the base with the trigger count of empty
events in its RTL and 125 groups of spare cells (``spares-1.rst``). The
commit was cloned into an empty folder with an empty build folder, and two
runs were made there.

signoff-13: make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` built every stage from the RTL to
GDS and the hand-off views, ran the whole sign-off and then the project's
own checks. It took 23 min 21 s and ended with exit 2, because the rule
report misses two rules (below). ``runs/signoff.csv`` is the file that it
recorded. The final DEF equals, byte for byte, the one that the work tree
built from the same flow.

::

   SIGNOFF PASS pfit: 30 passed; not applicable: frozen, levels, faults, record
   figures: synth_cells=33434 die_area_um2=3.7674e+06 cell_area_um2=5.9288e+05
     wire_length_um=3.078e+06 power_mw=128.22 setup_slack_ns=0.86445 hold_slack_ns=0.1153

``rebuilt`` found the committed abstract, both timing models and the
spare-cell list equal to the ones just built. Every check passed in
``func`` and ``shift`` at ss, tt and ff.

Release bars
------------

``signoff run signoff/pfit.toml --release`` in the same clone took
14 min 15 s::

   SIGNOFF PASS pfit: 31 passed; not applicable: frozen, levels, faults

.. list-table:: Main figures (``report.json`` of signoff-13)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2 (base)
   * - setup slack, ``func`` at ss / tt / ff
     - 0.864 / 4.463 / 4.783 ns
     - 0.944 / 3.875 / 4.797 ns
   * - setup slack, ``shift`` at ss
     - 10.139 ns
     - 10.031 ns
   * - hold slack, ``func`` and ``shift`` at ff / ss
     - 0.115 / 0.443 ns
     - 0.088 / 0.424 ns
   * - power at the workload, tt (SRAMs)
     - 128.22 mW (80.8 mW)
     - 129.26 mW (80.8 mW)
   * - static IR drop, worst rail
     - 0.37% (6.6 mV)
     - 0.39% (7.0 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 97.10%, 94.8%
     - 97.09%, 94.8%
   * - mutants, all and control
     - 96.7%, 85%
     - 96.7%, 85%
   * - bench (items), gate-level runs
     - 16, 24
     - 16, 24
   * - registers, synthesized cells
     - 8,903, 33,434
     - 8,900, 33,732
   * - placed cells, cell area
     - 51,736, 592,881 um2
     - 49,920, 564,277 um2
   * - wire length, vias
     - 3,077,962 um, 437,879
     - 3,039,165 um, 433,690

Timing through the SRAMs rests on their typical-only view and is an
estimate. The four mutant survivors are those of release 1.2 (20, 94, 97
and 99), and ``make formal`` proves them on this RTL, in CI on 6b7ed96.

The project's own checks in signoff-13
--------------------------------------

::

   clock: func slow, 7858 registers and 16 macro clock pins on clk, insertion 3.371 ns, skew 0.481 ns
   clock: func fast, 7858 registers and 16 macro clock pins on clk, insertion 1.228 ns, skew 0.193 ns
   miss: 23 of 361 clock nets above the leaf buffers have 77.3 um of wire below met4
   rules: 14193 cells of 57 padded masters, 0 without a free site on each side
   miss: 57 shapes of 56 nets lie on reserved tracks outside the macros, the longest 0.01 um
   rules: utilization 44.5% placed, 49.7% routed; core 2749.88 x 1338.24 um, aspect ratio 2.05
   spares: 125 groups (g000 to g124), 1250 spare cells, 8903 registers measured
   spares: every register within 125 um of a spare of each kind
   chain 0 on clk: 1120 flops, first known output after edge 1120, 0 of 512 bits wrong
   scan: 8903 scan flops in the chains, 125 outside them
   1995 samples of the outputs, 108 with trace_out_valid high, 0 errors

The shift mode gave the same clock figures, every chain shifted 512 bits
with none wrong, and the reset check passed on the RTL, the synthesized and
the final netlist. The trunk's wire below met4 is better than release
1.2's (30 nets, 92.0 um), and the reserved tracks carry one shape more
(56); ``spares-1.rst`` gives the causes. Both rules stay in
``signoff/pending``.

Not run
-------

The failing trials of the hand-off checks were not repeated in this run.
In the work tree, on the same layout, the slow model in place of the fast
one failed ``make model-check`` and ``make spare-check SPARE_REACH_UM=100``
failed on every kind. The abstract's and the chain trace's failing trials
were run on earlier layouts only.
