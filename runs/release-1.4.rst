release-1.4: the release runs
=============================

Release 1.4 is commit 08b3a90: release 1.3's layout with ECO 2, the
single-pass pulse record made in metal alone (``eco2-single-pass.rst``).
The commit was cloned into an empty folder with an empty build folder, and
three runs were made there.

signoff-14: make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` built release 1.3's base from the
RTL to GDS and its views, ran its sign-off and the project's own checks,
then built ECO 2 on it (the patched copy, its synthesis, the edit, the
metal-only route, GDS and views) and ran the ECO's sign-off and own checks.
It took 44 min 33 s and ended with exit 2, because the rule report misses
the same two rules on both layouts (below). ``runs/signoff.csv`` is the file
that it recorded: the base's rows are unchanged, and the ECO's rows are new.

The base's final DEF equals release 1.3's byte for byte (sha256
86c1ac1f..., checked by ``make eco2`` against ``eco/base_def.sha256``), and
the ECO's final DEF equals the one that the work tree built (sha256
35be7bc5...).

::

   SIGNOFF PASS pfit: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS pfit_eco2: 31 passed; not applicable: levels, faults, record
   figures (ECO): synth_cells=33636 cell_area_um2=5.9288e+05 wire_length_um=3.082e+06
     power_mw=128.24 setup_slack_ns=0.86454 hold_slack_ns=0.1153
     cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=50

On the ECO, ``equiv`` proved the ECO's netlist equal to the patched RTL
synthesized again, ``frozen`` held ports, pins, outline, placement, base
layers, met5, via4 and the clock tree but for the three spare flops, and
``rebuilt`` found the committed abstract, models and spare list of release
1.4 equal to the ones just built. Every check passed in ``func`` and
``shift`` at ss, tt and ff.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base (release 1.3's layout)
     - ECO 2 (release 1.4)
   * - clock check, core clock at ss: insertion, skew
     - 3.371 ns, 0.481 ns
     - 3.372 ns, 0.482 ns
   * - clock check, core clock at ff: insertion, skew
     - 1.228 ns, 0.193 ns
     - 1.228 ns, 0.193 ns
   * - scan shift, 512 bits through every chain
     - 0 wrong; chains 0 to 2 of 1,120 flops; 8,903 in chains, 125 spares
       outside
     - 0 wrong; chains 0 to 2 of 1,121 flops; 8,906 in chains, 122 spares
       outside
   * - reset-X on RTL, synthesized and final netlists
     - 0 errors
     - 0 errors (the kind flags have no reset)
   * - rule report
     - 2 misses: 23 trunk nets with 77.3 um below met4, 57 reserved-track
       shapes
     - the same 2 misses; ``make rule-compare``: no rule worse than the
       base's
   * - spare reach
     - every register within 125 um of each kind (worst 119.86 um)
     - reported only, free spares: worst 107.9 to 268.5 um by kind
   * - hand-off checks: LEF, abstract trial, models, constraints, chain trace
     - pass
     - pass; the LEF is the base's byte for byte

Release bars
------------

``signoff run signoff/pfit.toml --release`` (14 min 55 s) and then
``signoff run signoff/pfit_eco2.toml --release`` (15 min 32 s) in the same
clone, with the recorded ``runs/signoff.csv``:

::

   SIGNOFF PASS pfit: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS pfit_eco2: 32 passed; not applicable: levels, faults

.. list-table:: Main figures (``report.json`` of signoff-14)
   :header-rows: 1

   * - figure
     - release 1.4 (ECO 2)
     - release 1.3 (base)
   * - setup slack, ``func`` at ss / tt / ff
     - 0.865 / 4.463 / 4.782 ns
     - 0.864 / 4.463 / 4.783 ns
   * - setup slack, ``shift`` at ss
     - 10.139 ns
     - 10.139 ns
   * - hold slack, ``func`` and ``shift`` at ff / ss
     - 0.115 / 0.443 ns
     - 0.115 / 0.443 ns
   * - clock slew at register pins, tt
     - 114.5 ps
     - 114.5 ps
   * - power at the workload, tt (SRAMs)
     - 128.24 mW (80.8 mW)
     - 128.22 mW (80.8 mW)
   * - static IR drop, worst rail
     - 0.37% (6.6 mV)
     - 0.37% (6.6 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 97.10%, 94.8%
     - 97.10%, 94.8%
   * - mutants, all and control
     - 96.7%, 85%
     - 96.7%, 85%
   * - bench (items), gate-level runs
     - 16, 24
     - 16, 24
   * - single-pass fit time, one pulse and one to four pulses
     - 873 and 3,343 cycles (3.41 and 13.06 pass times)
     - kind 10 discarded
   * - registers, synthesized cells
     - 8,906, 33,636 (patched RTL)
     - 8,903, 33,434
   * - placed cells, cell area
     - 51,736, 592,881 um2
     - 51,736, 592,881 um2
   * - wire length, vias
     - 3,082,019 um, 438,386
     - 3,077,962 um, 437,879

Timing through the SRAMs rests on their typical-only view and is an
estimate, as are the power and drop, which count each SRAM at its Liberty
power plus 6 mW.

Open
----

Both rule-report rows of ``signoff/pending`` stay, with release 1.3's
figures, on both layouts, so the block is not signed off against the
requirements' exit criteria. The coverage and mutant figures of the ECO
are those of the patched copy with its own testbench. The failing trials
of the LEF check, abstract trial and chain trace were not repeated on this
layout.
