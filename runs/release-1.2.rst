release-1.2: the release runs
=============================

Release 1.2 is release 1.1's base with ECO 1 (``eco1-trigger-count.rst``),
at commit 3fd33c4. The base's RTL, constraints and flow scripts are those of
release 1.1, and its final DEF is byte-identical to release 1.1's. The
commit was cloned into an empty folder with an empty build folder, and
three runs were made there.

signoff-12: make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` built every stage of the base from
the RTL to GDS and its views, ran the whole sign-off on the base and the
project's own checks, then applied the ECO patch, synthesized the patched
RTL, ran the ECO's two stages on the base's final database, built the ECO's
GDS and views, and ran the whole sign-off and the own checks on the ECO. It
took 43 min 58 s and ended with exit 2, because the rule report misses the
same two rules on both layouts. ``runs/signoff.csv`` is the file that it
recorded. Both final DEFs equal, byte for byte, the ones that the work tree
built from the same commit.

::

   SIGNOFF PASS pfit: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pfit_eco1: 31 passed; not applicable: levels, faults, record
   figures (pfit_eco1): synth_cells=33434 die_area_um2=3.7674e+06 cell_area_um2=5.6444e+05
     wire_length_um=3.0405e+06 power_mw=129.27 setup_slack_ns=0.94399 hold_slack_ns=0.088383
     cells_added=13 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43

The base's configuration no longer holds the ``rebuilt`` items, since the
committed views are the ECO's. ``make handoff-refresh`` from the ECO's build
(``make eco1-handoff-refresh``) gives files equal to the committed ones,
which the ECO's ``rebuilt`` check confirms: the ECO changes no port's
timing.

Release bars
------------

``signoff run signoff/pfit.toml --release`` and
``signoff run signoff/pfit_eco1.toml --release`` ran side by side in the
same clone, each with an output folder of its own. They took 17 min 0 s
and 17 min 38 s::

   SIGNOFF PASS pfit: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pfit_eco1: 32 passed; not applicable: levels, faults

Every check passed in ``func`` and ``shift`` at ss, tt and ff. On the ECO
that includes ``frozen`` (ports, pins, pin order, outline, placement and
clock tree against the base's final DEF, the three count registers
excepted), ``goals`` (the four ECO goals besides the specification's),
``rebuilt`` (the committed LEF and both Liberty models equal the ECO's),
``equiv`` (the ECO netlist against the resynthesized patched RTL), ``rtl``
(against the patched RTL), ``gatesim`` (24 runs on the ECO's netlists) and
``record`` (both configurations' rows in ``runs/signoff.csv``).

.. list-table:: Main figures (``report.json`` of the signoff-12 runs)
   :header-rows: 1

   * - figure
     - base
     - ECO 1
   * - setup slack, ``func`` at ss / tt / ff
     - 0.944 / 3.875 / 4.797 ns
     - 0.944 / 3.875 / 4.797 ns
   * - setup slack, ``shift`` at ss
     - 10.031 ns
     - 10.031 ns
   * - hold slack, ``func`` and ``shift`` at ff / ss
     - 0.088 / 0.424 ns
     - 0.088 / 0.424 ns
   * - clock slew at register pins
     - 116.6 ps
     - 116.6 ps
   * - power at the workload, tt (SRAMs)
     - 129.26 mW (80.8 mW)
     - 129.27 mW (80.8 mW)
   * - static IR drop, worst rail
     - 0.39% (7.0 mV)
     - 0.39% (7.0 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 97.09%, 94.8%
     - 97.10%, 94.8%
   * - mutants, all and control
     - 96.7%, 85%
     - 96.7%, 85%
   * - bench (items), gate-level runs
     - 16, 24
     - 16, 24
   * - registers, synthesized cells
     - 8,900, 33,732
     - 8,903, 33,434 (the patched RTL synthesized again)
   * - wire length, vias
     - 3,039,165 um, 433,690
     - 3,040,478 um, 433,905

Timing through the SRAMs rests on their typical-only view and is an
estimate. The mutant survivors on the patched RTL are the four of the base,
at the same statements. ``make formal`` proves them on the base's RTL. The
release run did not prove them on the patched copy; ``make eco1-formal``,
added after it, proves all five properties there (each with its
counter-check failing as it must), in the work tree and in CI.

The project's own checks in signoff-12
--------------------------------------

ECO layout::

   clock: func slow, 7858 registers and 16 macro clock pins on clk, insertion 3.236 ns, skew 0.390 ns
   clock: func fast, 7858 registers and 16 macro clock pins on clk, insertion 1.217 ns, skew 0.166 ns
   miss: 30 of 350 clock nets above the leaf buffers have 92.0 um of wire below met4
   rules: 13667 cells of 57 padded masters, 0 without a free site on each side
   miss: 56 shapes of 54 nets lie on reserved tracks outside the macros, the longest 0.01 um
   rules: utilization 44.8% placed, 47.4% routed; core 2749.88 x 1338.24 um, aspect ratio 2.05
   chain 2 on clk: 1123 flops, first known output after edge 1123, 0 of 512 bits wrong

The base gave the same lines with 7,855 registers, 13,664 padded cells and
1,120 flops in chain 2. The ``shift`` mode gives the same clock figures.
On both layouts the scan shift test ran 512 bits through each of the eight
chains of the handed-over netlist with no bit wrong, and the four-state
reset check found no unknown control output on the RTL, the synthesized
and the final netlist (the ECO's on the patched RTL and its synthesis). The
hand-off checks passed on both: ``lef-check`` (65 open tracks),
``abstract-trial`` (no violation), ``model-check`` (within 4.6 ps slow and
1.9 ps fast) and the chain trace against the ECO's stitch list. The
pictures (``doc/layout.png``, ``eco1-nets.png``) were made in the clone
after these runs, where ``runs/signoff.csv`` was the only changed file.

Still open
----------

- ``rule_report_clock_layers`` and ``rule_report_reserved_tracks``, with
  the figures of release 1.1 on both layouts (``release-1.1.rst``).
- R3-3 (macro offsets that open 68 tracks) was not taken.

The block is therefore not signed off against the requirements' exit
criteria, though the sign-off command passes on the base and on the ECO.
