release-1.7: the release runs
=============================

Release 1.7 is commit eb1c0e6: release 1.6's netlist (8300622a, 34,520
cells) laid out again in the same slot with the clock tree, setup repair
and rule mends of ``cts-5.rst``, signed off at the 100 MHz grade and at the
requirements' 80 MHz. The commit was cloned beside the project into an
empty folder with an empty build folder, and three runs were made on that
build.

signoff-17: make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` built the design from the RTL to GDS
and its views, ran ``signoff/pfit_100mhz.toml`` and ``signoff/pfit.toml``
on the one layout, then the layout checks against release 1.5's rule
report, the drop-in check and the own checks. It took 72 min 44 s, with the
two ``--release`` runs below sharing the machine for 21 minutes of it,
and ended with exit 2 from the two rule-report rules that miss (below).
``runs/signoff.csv`` is the file that it recorded. The final DEF equals the
one that the work tree built in layout run I5 (sha256 bdc47d5e...).

::

   SIGNOFF PASS pfit_100mhz: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS pfit: 30 passed; not applicable: frozen, levels, faults, record
   figures (100 MHz): power_mw=120.01 period_ns=10 setup_slack_ns=0.33614 hold_slack_ns=0.11089
   figures (80 MHz): power_mw=96.148 period_ns=12.5 setup_slack_ns=2.8361 hold_slack_ns=0.11089

``lock`` passed in both: the testbench, model and limits equal the locked
copies. Every other check passed in ``func`` and ``shift`` at ss, tt and ff
at both grades, the power goals among them (``goals``: 96.1 mW against
110.0 mW, 120.0 mW against 137.4 mW).

.. list-table:: Main figures of both grades (signoff-17; release 1.6 in brackets)
   :header-rows: 1

   * - figure
     - 80 MHz
     - 100 MHz
   * - power at the workload (mW, estimate)
     - 96.1, SRAMs 56.7 (95.7)
     - 120.0, SRAMs 70.8 (119.4)
   * - setup slack, ``func``, ss / tt / ff (ns)
     - 2.836 / 4.376 / 4.733 (2.610 at ss)
     - 0.336 / 2.177 / 2.805 (0.110 at ss)
   * - setup slack, ``shift``, ss (ns)
     - 10.081
     - 7.581
   * - hold slack, ff, both modes (ns)
     - 0.111 (0.060)
     - the same
   * - hold slack into an SRAM input, ss (ns); at ff every SRAM input has
       at least the worst hold above
     - 0.435
     - the same
   * - clock latency and skew, sign-off (ns)
     - 3.039, 0.531 (2.989, 0.568)
     - the same
   * - port register skew, ss (ns)
     - 0.167 (``clk``), 0.388 (``ring_clk``) (0.269, 0.305)
     - the same
   * - static IR drop, worst rail (estimate)
     - 0.29% (5.1 mV)
     - 0.36% (6.4 mV)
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
     - 96.7%, 85%
     - the same

The 100 MHz grade's worst path is still the detector's, from
``u_detect.step[3]`` to ``u_detect.result_m[4]``, at 0.336 ns, over the
0.25 ns that this release was to keep at 10 ns. The ring clock's port skew
rose from 0.305 to 0.388 ns against its limit of 1.5 ns, with the root
buffer now ahead of the ring's column drivers.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rule report
     - 2 misses, no worse than release 1.5's on every rule (``make
       rule-compare``): 6 of 545 trunk nets with 16.6 um below met4 (23,
       28.0 um), 42 shapes of 42 nets on reserved tracks (55 of 53); every
       listed cell padded
   * - drop-in check
     - outline, 345 pins on 4 edges, 65 open met4 tracks, all as in release
       1.5's abstract
   * - clock check, core clock at ss: insertion, skew
     - 3.397 ns, 0.391 ns (limits 3.5, 0.6), both modes
   * - clock check, core clock at ff: insertion, skew
     - 1.250 ns, 0.168 ns, both modes
   * - spare reach
     - every kind within 125 um
   * - scan shift, 512 bits through every chain
     - 0 wrong; chains of 1,061 to 1,125 flops; 8,932 in chains, 129 spares
       outside
   * - reset-X on the RTL, synthesized and final netlists
     - pass
   * - SRAM port gates, unit case
     - pass: 9 reads of both macros, port clock edges 104, 47, 104, 47
   * - models against the routed block
     - slow within 5.0 ps, fast within 2.0 ps, loads equal
   * - constraints of both modes at both grades, read back
     - every object found, no endpoint unconstrained
   * - abstract and its trial route
     - pins and outline agree, 65 open tracks, 65 straight nets with no
       violation

Both rule-report rules stand in ``signoff/pending`` with their figures and
causes (``cts-5.rst``). The clock check's row left it.

--release
---------

``signoff run signoff/pfit_100mhz.toml --release`` and ``signoff run
signoff/pfit.toml --release`` ran in the same clone, on the build above,
side by side with the sign-off runs of ``make signoff``, each with an output
folder of its own::

   SIGNOFF PASS pfit_100mhz: 31 passed; not applicable: frozen, levels, faults   (21 min 13 s)
   SIGNOFF PASS pfit: 31 passed; not applicable: frozen, levels, faults          (20 min 40 s)

CI (``.ci/run`` on a fresh clone of eb1c0e6 with an empty home) passed in
18 min 5 s, while the release run shared the machine.
