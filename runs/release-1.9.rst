release-1.9: the release runs
=============================

Release 1.9 is commit c3e884f: the ring handshake's reset in the RTL
(cfe9776), netlist c1bf85d1 (34,935 cells), both layouts built again with
the flow of 82bb4c4. The commit was cloned into an empty folder with an
empty build folder (``/var/cache``, outside the project), and
``make signoff SIGNOFF_FLAGS=--record`` was run there. The three
``--release`` runs were made afterwards from a second clone of the same
commit beside the project, on the same build folder, with the recorded
``runs/signoff.csv``, so that the lock was compared too (the first clone
has no locked copies beside it, and its runs report the lock as not
applicable).

signoff-19: make signoff
------------------------

The run built the netlist, then both layouts side by side to GDS and their
views, then for each layout its sign-off configurations, its layout checks
and its own checks. It took 73 min 32 s, with a CI run of the work tree and
the first ``--release`` run sharing the machine for parts of it, and ended
with exit 2 from the project's own checks that miss (below).

::

   SIGNOFF PASS pfit_100mhz: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS pfit: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS pfit_square: 29 passed; not applicable: lock, frozen, levels, faults, record

Both final DEFs equal the work tree's: the wide layout's is layout run
W5's (sha256 3a6a1464...), the square's is square run L's (sha256
d024b272...), and the netlist is the work tree's (c1bf85d1).

.. list-table:: Sign-off figures (signoff-19; release 1.8's in brackets)
   :header-rows: 1

   * - figure
     - wide, 80 MHz
     - wide, 100 MHz
     - square, 80 MHz
   * - setup slack, ``func``, ss / tt / ff (ns)
     - 3.302 / 4.318 / 4.699 (2.836 / 4.376 / 4.733)
     - 0.802 / 2.256 / 2.849 (0.336)
     - 1.666 / 4.300 / 4.671 (2.620 / 4.351 / 4.713)
   * - setup slack, ``shift``, ss (ns)
     - 10.330 (10.081)
     - 7.830 (7.581)
     - 10.292 (10.406)
   * - hold slack, ff; ss (ns)
     - 0.114; 0.445 (0.111)
     - 0.114; 0.445 (0.111)
     - 0.107; 0.486 (0.115; 0.409)
   * - clock latency and skew, sign-off (ns)
     - 3.042, 0.423 (3.039, 0.531)
     - the same
     - 2.851, 0.474 (3.129, 0.465)
   * - port register skew, ss (ns)
     - 0.171 (``clk``), 0.220 (``ring_clk``) (0.167, 0.388)
     - the same
     - 0.219, 0.158 (0.230, 0.198)
   * - power at the workload (mW, estimate)
     - 96.0 (96.1): SRAMs 56.7, clock network 13.9, registers 13.6,
       logic 11.8
     - 119.9 (120.0)
     - 92.9 (93.7): SRAMs 56.7, clock network 13.5, registers 13.4,
       logic 9.2
   * - static IR drop, worst rail (estimate)
     - 0.28%, 5.1 mV (0.29%)
     - 0.35%, 6.3 mV (0.36%)
     - 0.17%, 3.0 mV (0.17%)
   * - wire length
     - 3.09 m (3.09 m)
     - the same
     - 2.57 m (2.54 m)

The wide layout's setup slack at 100 MHz, 0.802 ns against 0.336 ns, comes
with the new netlist, whose synthesis estimate at 10 ns kept 0.21 ns to
spare against 0.03 ns. The square's worst setup path at ss is the
threshold select from the ring's region by the north edge
(``u_ingest.sel_pixel[1]`` to ``u_ring.sel_thr[8]``), 1.666 ns against
2.620 ns.

Own checks
----------

.. list-table:: Own checks in the release run
   :header-rows: 1

   * - check
     - wide
     - square
   * - rule report: trunk below met4
     - 4 of 622 nets, 11.5 um, **miss**; no worse than release 1.5's (23,
       28 um)
     - 5 of 499 nets, 14.2 um, **miss**; no worse than release 1.7's (6,
       16.6 um)
   * - rule report: reserved tracks
     - 42 shapes of 42 nets, at most 0.01 um, **miss**; no worse (55)
     - 42 shapes of 42 nets, **miss**; no worse (42)
   * - rule report: padding
     - all 13,618 cells of 57 masters
     - all 13,629
   * - clock check, ss and ff (ns)
     - 3.390 and 0.444; 1.244 and 0.166
     - 3.248 and 0.497; 1.182 and 0.182
   * - spare reach, worst kind (limit 125 um)
     - 120.28 um (oai21)
     - 301.70 um (tie), **miss** on all ten kinds, at the template
       macros' write address registers in the end strips
   * - drop-in against release 1.5's abstract
     - equal: 345 pins, outline, 65 open met4 tracks
     -
   * - scan shift, 512 bits a chain
     - 8 chains, none wrong
     - 8 chains, none wrong
   * - reset check (four states), SRAM gate unit, ring update unit
     - pass
     - pass

::

   rules: no worse than handoff/release-1.5/rule_report.txt on every rule
   rules: no worse than handoff/release-1.7/rule_report.txt on every rule
   spares: tie worst 301.70 um at u_tmpl_bank.g_macro[0].write_address[8]$_DFF_P_, 95th percentile 87.50 um

--release
---------

From ``/work/release19``, a clone of c3e884f beside the project, on the
same build folder and with the recorded ``runs/signoff.csv``, each
configuration was run with ``--release``; the first two shared the machine
with the record run's later configurations.

::

   SIGNOFF PASS pfit_100mhz: 31 passed; not applicable: frozen, levels, faults   (19 min 37 s)
   SIGNOFF PASS pfit: 31 passed; not applicable: frozen, levels, faults          (20 min 45 s)
   SIGNOFF PASS pfit_square: 31 passed; not applicable: frozen, levels, faults   (17 min 50 s)

The lock passed in each, and the record check held every figure to the
recorded one.

Not checked
-----------

The figures that involve the SRAMs rest on their typical-only timing view
and are estimates. The square's spare reach and the rule report's two rows
on each layout stay open (``signoff/pending``). The recovery of the ring
side's handshake flops against the core reset's release is bounded by the
one-period constraint, not by a check against ``ring_clk`` edges.
