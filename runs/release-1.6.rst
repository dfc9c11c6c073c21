release-1.6: the release runs
=============================

Release 1.6 is commit 2bc7786: the SRAM port gates and the register clock
gates on a new layout in release 1.5's slot, signed off at the 100 MHz
grade and at the requirements' 80 MHz. The commit was cloned beside the
project into an empty folder with an empty build folder, and three runs
were made on that build.

signoff-16: make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` built the design from the RTL to GDS
and its views, ran ``signoff/pfit_100mhz.toml`` and ``signoff/pfit.toml``
on the one layout, then the layout checks against release 1.5's rule
report, the drop-in check and the own checks. It took 48 min 13 s and ended
with exit 2 from the own checks that miss (below). ``runs/signoff.csv`` is
the file that it recorded. The final DEF equals the one that the work tree
built in layout run i16 (sha256 cfb3f5b1...).

::

   SIGNOFF PASS pfit_100mhz: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS pfit: 30 passed; not applicable: frozen, levels, faults, record
   figures (100 MHz): power_mw=119.40 period_ns=10 setup_slack_ns=0.11025 hold_slack_ns=0.06023
   figures (80 MHz): power_mw=95.659 period_ns=12.5 setup_slack_ns=2.6102 hold_slack_ns=0.06023

``lock`` passed in both: the testbench, model and limits equal the locked
copies. Every other check passed in ``func`` and ``shift`` at ss, tt and ff
at both grades, the power goals among them (``goals``: 95.7 mW against
110.0 mW, 119.4 mW against 137.4 mW).

.. list-table:: Main figures of both grades (signoff-16; release 1.5 in brackets)
   :header-rows: 1

   * - figure
     - 80 MHz
     - 100 MHz
   * - power at the workload (mW, estimate)
     - 95.7, SRAMs 56.7 (129.5)
     - 119.4, SRAMs 70.8 (161.7)
   * - setup slack, ``func``, ss / tt / ff (ns)
     - 2.610 / 4.299 / 4.682
     - 0.110 / 2.203 / 2.816 (0.499 at ss)
   * - setup slack, ``shift``, ss (ns)
     - 10.075
     - 7.576
   * - hold slack, ff, both modes (ns)
     - 0.060
     - 0.060
   * - clock latency and skew, sign-off (ns)
     - 2.989, 0.568
     - the same
   * - port register skew, ss (ns)
     - 0.269 (``clk``), 0.305 (``ring_clk``)
     - the same
   * - static IR drop, worst rail (estimate)
     - 0.28% (5.1 mV)
     - 0.35% (6.3 mV)
   * - fit times in pass times: one pulse, four pulses, single-pass one and
       up to four pulses
     - 3.44, 18.66, 3.41, 13.06
     - the same
   * - gate-level runs of the synthesized and final netlists
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 97.1%, 94.5%
     - the same
   * - mutants, all and control
     - 96.7%, 85% (survivors 20, 94, 100, 101)
     - the same

The 100 MHz grade's worst path runs in the detector, from
``u_detect.step[3]`` to ``u_detect.result_m[4]``. Its 0.110 ns of slack
misses the 0.25 ns that this release was to keep at 10 ns. Of the
survivors, 20, 100 and 101 are release 1.5's 20, 97 and 99, proved to
change no output, and 94 inverts the SRAM read flag's reset, which the
SRAM models cannot show and which the run ``counter_reset`` of
``formal/sram_gate.sby`` fails at step 1 (``make formal``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rule report
     - 2 misses, worse than release 1.5's: 15 of 502 trunk nets with 42.5 um
       below met4 (23, 28.0 um), 57 shapes of 54 nets on reserved tracks (55
       of 53); every listed cell padded
   * - drop-in check
     - outline, 345 pins on 4 edges, 65 open met4 tracks, all as in release
       1.5's abstract
   * - clock check, core clock at ss: insertion, skew
     - 3.851 ns (miss, limit 3.5), 1.001 ns (miss, limit 0.6)
   * - clock check, core clock at ff: insertion, skew
     - 1.394 ns, 0.323 ns
   * - spare reach
     - every kind within 125 um, the worst 118.00 um (aoi21)
   * - scan shift, 512 bits through every chain
     - 0 wrong; chains of 1,061 to 1,125 flops; 8,932 in chains, 129 spares
       outside
   * - reset-X on the RTL, synthesized and final netlists
     - pass
   * - SRAM port gates, unit case
     - pass: 9 reads of both macros, port clock edges as expected
   * - models against the routed block
     - slow within 5.0 ps, fast within 2.0 ps, loads equal
   * - constraints of both modes at both grades, read back
     - every object found, no endpoint unconstrained

The clock check and both rule-report rules stand in ``signoff/pending``
with their causes (``power-2.rst``).

--release
---------

``signoff run signoff/pfit_100mhz.toml --release`` and ``signoff run
signoff/pfit.toml --release`` ran in the same clone, on the build above,
with the recorded ``runs/signoff.csv``, each with an output folder of its
own::

   SIGNOFF PASS pfit_100mhz: 31 passed; not applicable: frozen, levels, faults   (18 min 17 s)
   SIGNOFF PASS pfit: 31 passed; not applicable: frozen, levels, faults          (15 min 58 s)

CI (``.ci/run`` on a fresh clone of 2bc7786 with an empty home) passed in
20 min 20 s, while the release run shared the machine.
