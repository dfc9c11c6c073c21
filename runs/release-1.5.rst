release-1.5: the release runs
=============================

Release 1.5 is commit 0f09c52: a new layout built for 10 ns, signed off at
the 100 MHz grade and at the requirements' 80 MHz. The commit was cloned
into an empty folder with an empty build folder, and three runs were made
on that build.

signoff-15: make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` built the design from the RTL to GDS
and its views, ran ``signoff/pfit_100mhz.toml`` and ``signoff/pfit.toml``
on the one layout, then the layout checks against release 1.4's rule
report, the drop-in check and the own checks. It took 40 min 11 s and ended
with exit 2 from the own checks that miss (below). ``runs/signoff.csv`` is
the file that it recorded, with the 100 MHz grade's rows new. The final DEF
equals the one that the work tree built (sha256 b3820e0b...).

::

   SIGNOFF PASS pfit_100mhz: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS pfit: 29 passed; not applicable: lock, frozen, levels, faults, record
   figures (100 MHz): synth_cells=35664 cell_area_um2=5.8764e+05 wire_length_um=3.0753e+06
     power_mw=161.7 period_ns=10 setup_slack_ns=0.49876 hold_slack_ns=0.05872
   figures (80 MHz): power_mw=129.47 period_ns=12.5 setup_slack_ns=2.5784 hold_slack_ns=0.05872

The clone stood outside the project's parent folder, so ``lock`` had no
locked copies to compare there; the release runs below were made from a
clone beside it and passed ``lock``. Every other check passed in ``func``
and ``shift`` at ss, tt and ff at both grades. DRC found no marker: the
final stage had filled one met4 hole of 0.102 um2.

.. list-table:: Main figures of both grades (signoff-15)
   :header-rows: 1

   * - figure
     - 80 MHz
     - 100 MHz
   * - setup slack, ``func``, ss / tt / ff (ns)
     - 2.578 / 3.916 / 4.428
     - 0.499 / 2.178 / 2.819
   * - setup slack, ``shift``, ss (ns)
     - 10.204
     - 7.704
   * - hold slack, ff, both modes (ns)
     - 0.059
     - 0.059
   * - clock latency and skew, sign-off (ns)
     - 3.141, 0.530
     - the same
   * - power at the workload (mW, estimate)
     - 129.5 (SRAMs 80.8)
     - 161.7 (SRAMs 101.0)
   * - static IR drop, worst rail (estimate)
     - 0.39% (7.0 mV)
     - 0.49% (8.8 mV)
   * - bench cycles of the 16 items
     - 52,656
     - 52,810
   * - fit times in pass times: one pulse, four pulses, single-pass one and
       up to four pulses
     - 3.44, 18.66, 3.41, 13.06
     - the same
   * - coverage, lines and branches
     - 97.1%, 94.8%
     - the same
   * - mutants, all and control
     - 96.7%, 85%
     - the same

The 100 MHz grade's worst path runs in the MAC, from
``u_mac.vectors2[160]`` to ``u_mac.product2[95]``. Its 0.499 ns of slack
is 5% of the period, so the layout would close at about 9.5 ns at the slow
corner (an estimate, since the SRAMs have typical views only).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rule report
     - 2 misses: 23 of 383 trunk nets with 28.0 um below met4, 55 shapes of
       53 nets on reserved tracks (``make rule-compare``: no worse than
       release 1.4 on every rule)
   * - drop-in check
     - outline, 345 pins on 4 edges, 65 open met4 tracks, all as in
       release 1.4's abstract
   * - clock check, core clock at ss: insertion, skew
     - 3.609 ns (miss, limit 3.5), 0.556 ns
   * - clock check, core clock at ff: insertion, skew
     - 1.283 ns, 0.163 ns
   * - spare reach
     - miss: aoi21 128.36 um from ``u_mac.accumulator_b[0]``; other kinds
       108.4 to 123.7 um worst
   * - scan shift, 512 bits through every chain
     - 0 wrong; chains of 1,061 to 1,123 flops; 8,916 in chains, 125 spares
       outside
   * - reset-X on the RTL, synthesized and final netlists
     - pass
   * - abstract against the layout, routing trial
     - pass; 65 nets straight down the open tracks, 0 violations
   * - models against the routed block
     - slow within 4.9 ps, fast within 2.0 ps, loads equal
   * - constraints of both modes at both grades, read back
     - every object found, no endpoint unconstrained

The clock check and spare reach misses stand in ``signoff/pending`` with
their causes (``speed-2.rst``).

--release
---------

``signoff run signoff/pfit_100mhz.toml --release`` and ``signoff run
signoff/pfit.toml --release`` ran side by side in a clone of the same
commit beside the project, on the build above, with the recorded
``runs/signoff.csv``.

Both passed the release bars, with ``lock`` and ``record`` passing::

   SIGNOFF PASS pfit_100mhz: 31 passed; not applicable: frozen, levels, faults   (17 min 29 s)
   SIGNOFF PASS pfit: 31 passed; not applicable: frozen, levels, faults          (17 min 49 s)

The 100 MHz grade is met, so the fallback of a release at 80 MHz alone was
not needed.
