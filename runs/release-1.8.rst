release-1.8: the release runs
=============================

Release 1.8 is commit 535dff5: release 1.7's netlist (8300622a, 34,520
cells) in two layouts from one flow, the wide block of release 1.7 and its
derivative for a square slot. The commit was cloned into an empty folder
with an empty build folder (``/var/cache``, outside the project), and
``make signoff SIGNOFF_FLAGS=--record`` was run there. The three
``--release`` runs were made afterwards from a second clone of the same
commit beside the project, on the same build folder, with the recorded
``runs/signoff.csv``, so that the lock was compared too (the first clone
has no locked copies beside it, and its runs report the lock as not
applicable).

Two earlier attempts on commits 13ff550 and 47b0088 were stopped within
minutes: the first asked for a layout's views before its placement had
written the scan chain list, the second gave the square layout's make the
wide layout's exported 10 ns period. Both are mended in the make file.

signoff-18: make signoff
------------------------

The run built the netlist, then both layouts side by side to GDS and their
views, then for each layout its sign-off configurations, its layout checks
and its own checks. It took 76 min 39 s, with ``--release`` runs of the
wide layout sharing the machine for the last 15 minutes, and ended with
exit 2 from the project's own checks that miss (below).

::

   SIGNOFF PASS pfit_100mhz: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS pfit: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS pfit_square: 29 passed; not applicable: lock, frozen, levels, faults, record

Both final DEFs equal the work tree's: the wide layout's is release 1.7's
(sha256 bdc47d5e..., release run signoff-17 and layout run W1), the
square's is square layout run F's (sha256 a1a50d44...). The wide layout's
sign-off figures equal release 1.7's to the last digit reported, and its
checks read as in release 1.7: rule report 6 of 545 trunk nets with 16.6 um
below met4 and 42 reserved-track shapes (no worse than release 1.5's),
clock check 3.397 and 0.391 ns at ss, spare reach 116.17 um, drop-in equal
to release 1.5's abstract (345 pins, 65 open tracks).

.. list-table:: Square layout (signoff-18; the wide layout at 80 MHz in brackets)
   :header-rows: 1

   * - figure
     - square, 80 MHz
   * - die, aspect, utilization
     - 1,895.20 x 1,982.88 um (3,757,954 um2), 0.956, 45.3% placed and
       50.3% routed (2,770.12 x 1,360.00 um, 44.8% and 49.3%)
   * - power at the workload (mW, estimate)
     - 93.7 (96.1): SRAMs 56.7 (56.7), clock network 14.2 (14.0), registers
       13.6 (13.7), logic 9.2 (11.8)
   * - setup slack, ``func``, ss / tt / ff (ns)
     - 2.620 / 4.351 / 4.713 (2.836 / 4.376 / 4.733)
   * - setup slack, ``shift``, ss (ns)
     - 10.406 (10.081)
   * - hold slack, ff, both modes (ns)
     - 0.115 (0.111)
   * - hold slack, ss (ns)
     - 0.409
   * - clock latency and skew, sign-off (ns)
     - 3.129, 0.465 (3.039, 0.531)
   * - port register skew, ss (ns)
     - 0.230 (``clk``), 0.198 (``ring_clk``) (0.167, 0.388)
   * - clock check, insertion and skew, ss and ff (ns)
     - 3.471, 0.488; 1.261, 0.154 (3.397, 0.391; 1.250, 0.168)
   * - static IR drop, worst rail (estimate)
     - 0.17%, 3.1 mV (0.29%, 5.1 mV)
   * - wire length
     - 2.54 m (3.09 m)
   * - DRC, LVS, router violations
     - clean, clean, 0
   * - models against the routed block
     - 343 ports within 4.5 ps (slow) and 1.9 ps (fast)
   * - abstract
     - 143 of 515 reserved met4 tracks open, trial route of 143 nets clean
   * - scan shift
     - 512 bits through each of the 8 chains, none wrong

The power falls by 2.5 mW against the wide layout, 2.1 mW of it in switching
of the logic and its wires (14.3 mW against 16.4), since the square's wire
is 18% shorter; the clock network draws 0.15 mW more.

Own checks that miss
--------------------

::

   rules: trunk nets below met4, reference 6, this layout 3, no worse
   rules: trunk wire below met4 (um), reference 16.6, this layout 5.3, no worse
   rules: shapes on reserved tracks, reference 42, this layout 42, no worse
   rules: no worse than handoff/release-1.7/rule_report.txt on every rule
   spares: inv worst 314.04 um at u_tmpl_bank.g_macro[1].write_address[8]$_DFF_P_, 95th percentile 87.41 um

- Both layouts' rule reports keep the two open rules (the requirement is
  none): wide 6 trunk nets with 16.6 um and 42 shapes, square 3 nets with
  5.3 um and 42 shapes, each no worse than its bar (release 1.5's for the
  wide layout, release 1.7's for the square).
- The square's spare check misses for every kind in the end strips (flop
  311.04 um, inverter 314.04 um; limit 125 um), where the write address
  registers of the template and record macros stand by their outer pins
  and no spare group does (``runs/square-1.rst``).

All three are rows of ``signoff/pending``.

--release
---------

From the second clone, one configuration at a time or two side by side,
each with a folder of its own under ``build/signoff``::

   SIGNOFF PASS pfit_100mhz: 31 passed; not applicable: frozen, levels, faults   (15 min 0 s)
   SIGNOFF PASS pfit: 31 passed; not applicable: frozen, levels, faults          (18 min 21 s)
   SIGNOFF PASS pfit_square: 31 passed; not applicable: frozen, levels, faults   (14 min 44 s)

``lock`` passed in each (the testbench, model and limits, the square's
limits among them, equal the locked copies), and ``record`` found each
configuration's figures as recorded in ``runs/signoff.csv``, which the
``make signoff`` run renewed (24 rows added for ``pfit_square``; the wide
configurations' rows unchanged).

Not done
--------

- The square layout's hand-off checks were not seen to fail on bad inputs
  in this release; they are the wide layout's checks, seen to fail on the
  wide layout's views before.
- A third attempt at the square's spare reach, such as wider end strips,
  was not made.
- The square's clock insertion keeps 0.029 ns to the limit; no trunk plan
  with more room was tried.
