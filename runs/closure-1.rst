closure-1: four layout items on release 1.5
===========================================

Release 1.5 is laid out for the 10 ns core clock and signed off at both
grades, with four layout items open: the clock check's insertion, the
reach of one spare cell, the global route's overflow and the placed gate on
the pixel's threshold select. This record mends them in the flow alone, on
release 1.5's RTL and netlist (4cd423cf), at 10 ns. Every closure run went
from the synthesized netlist through ``make gds`` in the work tree's build;
the placement trials stopped at the global route, in builds of their own.
"Release 1.5" figures are those of its final layout (``speed-2.rst``), on
this build before any change. The final layout is closure-1k's, built
again unchanged as closure-1m (below). Slacks are the flow's own, in ns, at
the slow corner unless named.

Clock insertion
---------------

The clock balance measures the tree on a full route and extraction, trims
delay buffers against that measure, and only then moves trunk cells whose
way in runs below met4 (the landing rounds). The landing rounds route the
moved cells' nets again on met4 and met5. In release 1.5 they took the
energy gate's chain of five ``clkbuf_2`` delay buffers, ten um apart, onto
met4 and met5 wires of up to 103 um, after the last measure. The chain's
delays, balance measure against the clock check's extraction::

   clock_delay23456..23048  measure  0.200 0.189 0.165 0.158 0.197  branch 3.235 ns
                            check    0.345 0.260 0.272 0.185 0.354  branch 3.609 ns
   clock_delay23457 (103 um) total capacitance 5.5 fF measured, 24.5 fF checked

The balance now mends the landings in each round before it measures, and
ends on a round that leaves nothing to trim, so the measure it stops on is
the tree that is routed. A branch gives buffers back while it ends above
the target (the latest branch without its delay buffers), so no padded
branch ends above it. Copies of drop drivers for slew made a few branches
0.6 ns early, so a branch more than two delay buffers under the target
gets one more (``clock_pad_steps``). Mending a failing trunk antenna pin
one at a time did not converge after the spares moved (closure-1a: the
drop ``clock_drop_centre_222944`` failed seven delay buffers in turn on
the via4 ratio, the last at 6.01 against 6.00), so every ``clkbuf_2`` on
the failing pin's net is mended with it.

The measure and the check now agree within 0.015 ns (closure-1k: balance
3.377 ns, clock check 3.392 ns).

Spare reach
-----------

The centre band has four rows of spare groups, 100 um apart, each shifted
a quarter step from the next, so every row ends three quarters of a step
(137 um) from one edge of the core. ``u_mac.accumulator_b[0]`` stood at
that edge, between two rows: 118 um from the nearest group's point, and
128.36 um from that group's ``aoi21``. Each centre row now has one more
group a quarter step from that edge (129 groups, 1,290 cells). Moving the
end points inward instead (closure-1b) opened the same hole between the
first two points of each row: four kinds then missed, up to 130.45 um.

Global route
------------

In release 1.5, 443 of the 453 overflowing gcell edges after antenna
repair lay in the south row's middle channel (x 1462 to 1511 um, between
``u_rec_store`` macro 1 and ``u_tmpl_bank`` macro 0), all vertical. The
nets through it were ``u_event``'s own, between its queue in the south band
and its logic in the centre band, and ``u_seq.push_word`` into it::

   net9550   u_event._0634_ (1713, 492)  ->  u_event._0635_ (1929, 27)
   net15271  u_seq.push_word[63] (1087, 511)  ->  4 u_event a22o, two in the channel

.. list-table:: ``u_event`` cells by band, placed
   :header-rows: 1

   * - layout
     - south band
     - channels
     - centre band
   * - release 1.4
     - 906
     - 0
     - 14
   * - release 1.5
     - 322
     - 8
     - 601
   * - closure-1k
     - 914
     - 0
     - 17

The 10 ns netlist added 2,111 cells, in ``u_mac`` and ``u_solver`` in the
centre band; ``u_event`` grew by 11 cells only, so its move is a placement
outcome. At global route the channel held 68 ``load_slew`` and 77
``rebuffer`` repair buffers besides 13 cells of the units. A region now
holds ``u_event`` in the south band (``south_band_units``). The record
input ``u_ingest`` is then placed in the centre band. Holding it in the
south band too (trial place-ab2) overflowed every south channel (1,305
edges).

The pixel's threshold select
----------------------------

``u_ingest.sel_pixel[2]`` was placed at (1020, 41) um in the south band,
beside its own logic, which had 4.2 ns to spare, and drove the ring's
decode at (1032, 1284) around the south and north rows: 2.0 ns of the path
were wire up the die, through the channel at x 752 um and back. Of the six
select registers, two stood in the south band and one in a channel.
Sign-off gave the same path 0.863 ns at ss after the tree's repair, so the
gate judged it before the repair that closes it. With ``u_event`` in the
south band, ``u_ingest`` is placed in the centre band, five select
registers with it and one in the north band, and the pair of units passes
the placed gate by 1.285 ns. Holding the select registers in the ring's
region as well (trial place-ab) passed the gate too, but left 137 edges
over capacity at the west channel, where the record input then crossed.

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.5
     - closure-1k
   * - clock check, func and shift, ss: insertion, skew (ns)
     - 3.609, 0.556
     - 3.392, 0.522
   * - clock check, func and shift, ff: insertion, skew (ns)
     - 1.283, 0.163
     - 1.241, 0.204
   * - spare reach, ``aoi21`` / worst kind (um, limit 125)
     - 128.36 / 128.36
     - 110.24 / 118.08 (flop)
   * - trunk antenna passes at the balance's start
     - 17 to 0 pins in 6 passes
     - 14 to 0 pins in 7 passes
   * - placed setup, worst (gate -0.5)
     - -0.553 (``sel_pixel[2]`` to ``sel_thr[8]``)
     - 0.023 (``evt_ready`` to ``u_event.evt_data[32]``)
   * - trial route at detail (edges, tracks over)
     - 624, 802
     - 1,114, 1,132
   * - global route after antenna repair (edges, tracks over)
     - 563, 877; tightest 133% at (1504, 97)
     - 42, 49; tightest 115% at (1504, 442)
   * - setup, hold after the tree
     - 0.574, 0.057
     - 0.088, 0.067
   * - setup, hold at global route
     - 0.634, 0.077
     - 0.589, 0.077
   * - detailed route violations
     - 0
     - 0
   * - ECO: setup, hold, antenna pins, slew or load violators
     - 0.500, 0.059, 0, 0
     - 0.517, 0.051, 0, 0
   * - utilization, placed / routed
     - 45.7% / 49.3%
     - 45.8% / 49.6%

Release 1.4's global route left 22 edges over by 23 tracks (its record).

.. list-table:: Rule report (``make rule-compare`` against release 1.4)
   :header-rows: 1

   * - rule
     - release 1.4
     - release 1.5
     - closure-1k
   * - trunk nets with wire below met4
     - 23 of 361
     - 23 of 383
     - 3 of 351
   * - trunk wire below met4
     - 77.3 um
     - 28.0 um
     - 8.7 um
   * - shapes on reserved tracks (longest 0.01 um)
     - 57
     - 55
     - 57 (of 55 nets)
   * - listed cells without padding
     - 0
     - 0
     - 0

The trunk figure fell once the landing target allowed for met3's least
area. The router pads a via3's met3 landing to 0.24 um2, up to 0.67 um
from the via on one side, and at an inset of half the pad (0.2 um) ten
nets of release 1.5 ended with 0.38 um below met4, each patch 0.03 um past
the 1 um allowance. ``clock_landing_inset`` is now 0.67 um, and the landing
rounds run up to six times, take back only the cells on the nets that a
round made worse before they take back the round, and come before the
balance's measure. The drop-in check passed: 345 pins on 4 edges, the same
outline and 65 open met4 tracks as release 1.4's abstract.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - closure-1a
     - balance with landings before each measure; spare end points moved
       inward
     - stopped in the balance: ``clock_delay23048/A`` still failed the
       trunk antenna check after 6 passes
   * - closure-1b
     - delay buffers mended with their siblings
     - insertion 3.452 ns; 4 spare kinds over 125 um; 24 trunk nets
   * - closure-1c
     - one more group at the far end of each centre row
     - insertion 3.423 ns, spares within 117.14 um; 21 trunk nets with
       33.1 um
   * - place-ab, place-ab2, place-a
     - trials to global route: ``u_event`` region with or without the
       select registers in the ring's region, and with ``u_ingest`` held
       south
     - 137, 1,305 and 48 edges over
   * - closure-1d, 1e
     - ``u_event`` region; landings after the trims only, six rounds
     - 48 edges; 29 and 31 trunk nets; skew 0.602 ns in 1e
   * - closure-1f to 1i
     - padding of early branches at one step (1g), with partial take-back
       (1h), at two steps (1i)
     - 1g: 35 trunk nets; 1h: the balance did not settle in 5 rounds;
       1i: 3.397 ns, skew 0.537 ns, 31 trunk nets with 32.1 um
   * - closure-1j
     - landing inset 0.67 um
     - 3 trunk nets with 8.7 um; an SRAM address pin at 0.67 ns of slew
       after the ECO's antenna fix
   * - closure-1k
     - a macro pin's antenna buffer beside the pin's nearest edge
     - final layout, figures above
   * - closure-1l
     - repair on the global routes with a longest wire of 600 um
     - setup at the ECO 0.041 ns, six clock drop inputs at 0.51 ns of
       slew; taken back
   * - closure-1m
     - closure-1k's flow, with the balance's one-round guard
     - the same final DEF as closure-1k (sha256 599e10d6...), and the same
       check results

In closure-1j the ECO's open antenna check failed ``addr0[2]`` of
``u_tmpl_bank`` macro 0, a pin on its west edge. Its buffer was put under
the macro's corner, 230 um away, and failed again four times, leaving a
chain of four ``buf_2`` and 0.67 ns of slew at the pin. The buffer now
stands beside the pin's nearest edge, and closure-1k mended three pins in
one pass.

Open items
----------

Shapes on reserved tracks are 57, two more than release 1.5's 55 and as
many as release 1.4's. They are the met4 landings of the vias drawn into
SRAM pins that sit on reserved tracks; the router left out 18 drawn vias
in closure-1k and 23 in release 1.5, so the count follows the detailed
route. No change was made for it.

The trial route at the detail stage (flat adjustment 0.2) now overflows
more than release 1.5's (391 edges in the centre band, 455 in the south
channels, 94 in the north channels), while the flow's global route with
its own adjustments fell to 42 edges. The trial route's map was not
studied further.

Sign-off's timing items on closure-1k (``signoff run
signoff/pfit_100mhz.toml --only timing``, a trial outside the release
runs) passed slack, clocks, corners and constraints, and failed
electrical on two pins of one net at ss::

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_ring._0811_/S 0.5196 ns (at most 0.5),
     load_slew23503/X 0.5139 ns (at most 0.5)

A ``buf_8`` at (1479, 1330) um drives the select of one ``mux2`` in the
ring band over 774 um of routed wire. The ECO counted two misses against
the limit less its margin, and its own extraction put every pin within the
limit. A longest wire of 600 um for the repair on the global routes
(closure-1l) left the ECO's setup at 0.041 ns and six clock drop inputs
at 0.51 ns of slew, so it was taken back, and this net is not mended.

.. list-table:: Sign-off timing items, 100 MHz
   :header-rows: 1

   * - figure
     - release 1.5 (signoff-15)
     - closure-1k (trial)
   * - setup slack, ``func``, ss / tt / ff
     - 0.499 / 2.178 / 2.819
     - 0.517 / 2.169 / 2.788
   * - hold slack, ff
     - 0.059
     - 0.051
   * - clock latency, skew
     - 3.141, 0.530
     - 3.014, 0.498
   * - ``sel_pixel`` to ``sel_thr``, ss
     - 0.762
     - 1.428
   * - electrical
     - pass
     - 2 slew pins over, above

Setup after the tree fell from 0.574 to 0.088 ns before the global route
repair, which brought it to 0.589 ns. The rest of sign-off was not run,
and the committed abstract, models and spare list were not renewed, so
sign-off's comparison with them will fail until they are.
