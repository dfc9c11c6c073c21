spares-1: spare cells on the new base
=====================================

Release 1.3 carries 125 groups of spare cells, so that a late fix can be
made in metal alone (``doc/plan.rst``, Spare cells). This record gives what
they cost and how the place of the spare stage in the flow was chosen.
"Before" is the base of release 1.3 without spares: the same RTL and flow
before the spare stage, run in the work tree on commit d2196f1 (final DEF
sha256 5d0813ec...), whose sign-off passed every check but ``record``, which
still held release 1.2's figures. "After" is the release run signoff-13
(``release-1.3.rst``).
Timing through the SRAMs rests on their typical-only views and is an
estimate.

What the spares cost
--------------------

.. list-table:: Before and after (sign-off report, own checks)
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed cells (without taps and fill)
     - 50,530
     - 51,736 (1,250 spares, less 44 repair cells)
   * - cell area
     - 582,307 um2
     - 592,881 um2 (spares 11,730 um2)
   * - utilization, placed / routed (rule report)
     - 44.5% / 48.9%
     - 44.5% / 49.7%
   * - setup slack, ``func`` at ss / tt / ff
     - 0.848 / 4.592 / 4.867 ns
     - 0.864 / 4.463 / 4.783 ns
   * - hold slack, ``func`` at ss / tt / ff
     - 0.453 / 0.218 / 0.114 ns
     - 0.443 / 0.215 / 0.115 ns
   * - setup slack, ``shift`` at ss
     - 10.098 ns
     - 10.139 ns
   * - core clock insertion / skew, ss (clock check)
     - 3.332 / 0.336 ns
     - 3.371 / 0.481 ns
   * - core clock insertion / skew, ff (clock check)
     - 1.233 / 0.160 ns
     - 1.228 / 0.193 ns
   * - power at the workload, tt / of it the clock
     - 128.27 / 14.79 mW
     - 128.22 / 14.81 mW
   * - leakage, tt
     - 0.12562 mW
     - 0.12563 mW
   * - wire length, vias
     - 3,072,447 um, 434,189
     - 3,077,962 um, 437,879
   * - clock trunk below met4 (rule report)
     - 35 nets, 120.4 um
     - 23 nets, 77.3 um
   * - shapes on reserved tracks (rule report)
     - 58 shapes of 57 nets
     - 57 shapes of 56 nets
   * - padded cells, none without a free site
     - 14,068
     - 14,193 (125 spare flops more)

The spares themselves cost 11,730 um2, 2.0% of the cell area, and 1,250
cells. The placed utilization is measured before the tree and does not see
them; routed, they add 0.8 points. The spare flops are tied off, so the
clock spends nothing on them, and the clock power moved by 0.014 mW. Their
leakage at the typical corner adds 4 nW in sign-off's power figure. The
timing figures moved by placement and routing, not by the spares, which
drive nothing: the slow corner's setup slack rose by 0.017 ns and the fast
corner's hold slack by 0.001 ns. The core clock's skew at the slow corner
rose by 0.145 ns to 0.481 ns, within the 0.6 ns limit, and its insertion by
0.039 ns to 3.371 ns, within 3.5 ns. The clock balance stage aims every
branch at the latest one, which ended 0.04 ns later here.

.. figure:: spares-1.png

   The release layout with the spare groups in yellow (``make
   spare-picture``, from the final DEF of signoff-13).

Where the spare stage stands
----------------------------

The first trials placed the spares after global placement, before detailed
placement, and the clock tree was built around them. The trunk's cells need
a free met4 track over each pin, and fixed spares near their places left
more trunk pins without one:

.. list-table:: Clock trunk wire below met4 at the clock balance stage
   :header-rows: 1

   * - spares
     - before the landing rounds
     - after them
   * - none (the base above, before the landing rounds existed)
     - 35 nets, 120.4 um
     -
   * - 120 groups after global placement, fixed
     - 44 nets, 139.0 um
     - 33 nets, 129.4 um
   * - 120 groups after global placement, movable
     - 65 nets, 212.2 um
     - 47 nets, 158.4 um
   * - 125 groups after detailed placement, fixed, clocked by the tree
     - 44 nets, 154.8 um
     - 37 nets, 122.4 um
   * - 125 groups after the clock tree, fixed, each flop clocked through a
       buffer of its own (commit 0ef75da)
     - 40 nets, 106.6 um
     - 28 nets, 78.1 um
   * - 125 groups after the clock tree, fixed, flops tied off (the release)
     - 32 nets, 97.9 um
     - 23 nets, 76.3 um (77.3 um at the end of the flow)

The landing rounds are the clock balance stage's new step: a trunk pin
whose way in runs below met4 has its cell moved to a track that no other
trunk net takes, and its short nets are routed again. Spares placed after
the tree move no cell of the design and take no place from the trunk, and
the trunk came out better than release 1.2's (30 nets, 92.0 um). The spares
then fill free sites between the placed cells, so a group's cells stand up
to 60 um from its point where the rows are full.

Clocking the spare flops
------------------------

The spare flops are tied off in the release. Two ways of clocking them
were tried first, and both broke a clock limit:

.. list-table:: Clocking the spare flops, placed after the tree
   :header-rows: 1

   * - spare flop clock
     - result
     - source
   * - straight on the leaf net of the nearest core-clock register
     - 53 of 9,023 clock pins over sign-off's 150 ps slew limit at the
       typical corner, the worst 194.5 ps at ``spare_g108_flop/CLK``
     - sign-off ``clocks``, trial layout of 120 groups (work tree on
       699c2cd)
   * - a ``clkbuf_2`` of its own beside the nearest core-clock register
     - two pins at 0.60 ns of slew against the flow's 0.50 ns at the slow
       corner, on a column group 439 um from that register
     - flow, ``eco`` stage (work tree)
   * - a ``clkbuf_8`` of its own beside the nearest register of the core or
       the ring clock
     - core clock skew 0.837 ns at the slow corner against 0.6 ns, insertion
       3.456 ns against 3.5 ns; ring clock skew 0.560 ns
     - hand-off model sessions, commit 0ef75da
   * - tied to the group's tie net (the release)
     - skew 0.481 ns, insertion 3.371 ns at the slow corner
     - clock check, signoff-13

A buffered spare is clocked a buffer and up to 440 um of wire later than
its leaf, since the groups stand on a grid and not beside the registers. A
fix that uses a tied-off flop joins its ``CLK`` to the nearest leaf in
metal and re-times that leaf, which the ECO stage's timing does for the
changed nets.

Reach
-----

``make spare-check`` on the release layout (signoff-13) measures every
register, spares aside, to the nearest spare of each kind. The limit is
125 um (``doc/plan.rst``): the grid's points lie within 105 um of every
register, and where the rows are full a group's cells stand up to 58 um
from its point::

   spares: 125 groups (g000 to g124), 1250 spare cells, 8903 registers measured
   spares: flop worst 113.64 um at u_mac.source_product[52]$_DFF_P_, 95th percentile 96.62 um
   spares: mux2 worst 107.70 um at u_event.evt_data[4]$_DFFE_PP_, 95th percentile 92.98 um
   spares: nor2 worst 116.60 um at u_solver.factor[32]$_DFFE_PP_, 95th percentile 96.08 um
   spares: tie worst 119.86 um at u_res_store.g_macro[0].write_address[1]$_DFFE_PP_, 95th percentile 97.62 um
   spares: every register within 125 um of a spare of each kind

The other kinds lie between, 107.9 to 116.1 um worst and 93.7 to 95.5 um
at the 95th percentile. With one row of groups in the north band (120
groups) the mux was 124.5 um from a ring register in the band's top rows,
so the band has two.

The reach check was seen to fail on bad inputs: with ``SPARE_REACH_UM=50``
every kind missed (``miss: tie is 86.34 um from u_detect.result_peak[7]$_DFFE_PP_,
over 50 um``), on a copy of a database with a group's cells deleted but its
tie (``miss: group g007 lacks flop, mux2, nand2, nor2, xor2, aoi21, oai21,
inv, buf``) and with one input taken off its tie net, and on a database with
no spares. Those trials ran on test databases with groups added to the
base, before the spare stage existed. On the release layout's database,
``make spare-check SPARE_REACH_UM=100`` fails on every kind, the first
``miss: flop is 113.64 um from u_mac.source_product[52]$_DFF_P_, over 100
um`` (work tree, same final DEF as signoff-13).

Reserved tracks
---------------

The rule report of the release layout has 57 shapes of 56 nets on reserved
tracks, against 56 of 54 in release 1.2, each 0.005 um long. The base
without spares had 58, so the difference came with the new netlist, not
the spares. Compared track by track with release 1.2, two vias are new, into
``din0[18]`` of ``u_res_store.g_macro[1]`` (track 2,462.38 um, top edge)
and ``din0[23]`` of ``u_res_store.g_macro[0]`` (track 2,491.82 um, bottom
edge), and one is gone, at track 983.02 um on the top edge of a 2 Kbyte
SRAM. In release 1.2 the router reached both ``din0`` pins without the via:
a met4 wire came down the next track, which is not reserved, and jogged
onto the pin inside the footprint. In this layout it took the via.

A second route of the nets that kept such a via was tried, with each via
and wire taken away and the reserved track's obstruction restored to one
spacing short of the macro edge, so that only the next track led in. Of 56
nets, 46 still ended on the reserved track, and the route left 67
violations, so the nets took their vias back (work tree, route stage). It is
not in the flow.
