cts-5: SRAM clock branches, the register budget and the 100 MHz margin
=======================================================================

Release 1.6 clocks each SRAM port through its own gate (runs/cts-4.rst).
Ten of the 16 gates stand within ``sram_clock_reach`` (200 um) of a leaf
buffer and take a leaf buffer's place on its input net. The other six had
a ``buf_16`` of their own hung on a tap's net beside a leaf buffer, driving
a feed of up to 670 um to the gate. The balance left those six pins out,
since counting them had made a tap's registers, among them nine of the
records' port registers, 0.55 ns early (layout run i12). This record gives
the cause of the three figures that release 1.6 missed, from its layout
(run i16, the layout of signoff-16), the changes, and the layouts that
tested them. Every layout is built at 10 ns with 8 threads. Times are in
ns, at ss_100C_1v60 unless named, and paths through the SRAMs rest on
their typical-only views, so their figures are estimates.

Cause
-----

SRAM clock pins
~~~~~~~~~~~~~~~

The way from the ``clk`` port to each macro clock pin and to the registers
of the tap that feeds it was traced on the final layout of run i16 with the
final extraction of each corner (``make clock-ways``, which runs
``checks/clock_ways.tcl``). The ten near pins end 0.04 to 0.10 ns after
their tap's latest register at ss and within 0.02 ns of it at ff, which is
the gate's delay against that of the leaf buffer whose place it takes. The
six far pins end 0.30 to 0.50 ns after their tap's registers:

==========  ==============  =============  ===========  ======  ==============
pin         feed met4/met5  lateness       feed buffer  gate    check skew, ss
==========  ==============  =============  ===========  ======  ==============
rec0 clk0   556.9 / 110.4   0.438 / 0.133  0.364        0.061   0.868
rec1 clk0   537.9 / 95.2    0.500 / 0.152  0.425        0.061   0.524
res0 clk0   452.9 / 62.1    0.446 / 0.149  0.380        0.063   0.751
res0 clk1   150.8 / 110.6   0.332 / 0.088  0.329        0.003   0.686
res1 clk1   118.8 / 66.5    0.343 / 0.092  0.315        0.028   0.697
tmpl1 clk1  180.2 / 50.4    0.302 / 0.077  0.314        -0.012  0.457
==========  ==============  =============  ===========  ======  ==============

Lengths are in um and lateness is given at ss / ff. Nearly all of it is the
feed buffer's delay, 0.31 to 0.43 ns, because the buffer put the gate one
level below the tap's registers. The feed wire adds at most 0.016 ns and
the gate's output wire 0.002 ns; the long feeds cost through their load
(0.13 to 0.16 pF) on the buffer. The rest of the clock check's skew, up to
0.43 ns, is the spread between taps: rec0 ``clk0`` hangs on a tap that ends
at 3.412 ns, while its worst port partner's tap ends at 2.982 ns.

The register band
~~~~~~~~~~~~~~~~~

Without the macro pins, the registers of run i16 spread over 0.596 ns in
the clock check (2.850 to 3.446 ns). Inside one tap they lie within 0.01 to
0.03 ns, and up to 0.18 ns in a tap whose leaf tree also feeds SRAM gates
(``clock_tap_centre_221364``), so the band is the spread between branches.
The balance on the routed tree leaves a branch anywhere between its target
and ``clock_pad_steps`` delay buffers under it: a trimmed branch stops
within ``clock_trim_share`` (0.8) of a buffer's delay under the target, and
a branch only gets one more buffer when it ends more than
``clock_pad_steps`` buffers under it. The delay buffer (``clkbuf_2``) takes
0.20 to 0.27 ns at ss on the routed tree, so two steps allow 0.40 to
0.54 ns, and the leaf trees add their own spread (``clock_max_skew``,
0.25 ns, for the tree builder; 0.03 to 0.18 ns measured).

The clock check allows 0.6 ns over every sink and 3.5 ns of insertion. The
register budget leaves the macro pins and the routing's shift their room:

- registers within 0.50 ns of each other, which at 1.5 steps
  (0.30 to 0.40 ns) leaves 0.10 to 0.20 ns for the leaf trees, of which
  one tap took 0.16 ns
- the latest register at 3.40 ns or earlier, 0.10 ns under the limit, which
  is the shift seen between the balance's measure and the final extraction
  (0.01 to 0.05 ns in runs A to F) with a macro pin's own lateness on top

Both are read in the clock check at ss, after the tree stage and after the
routed balance. The target is the latest branch without delay buffers,
which in every layout here is a gate copy's (``clock_gate_copy_2``,
``_51``, ``_54``): its gate and the tree builder's root buffer below it
make it one level deeper than a tap's branch.

The 100 MHz path
~~~~~~~~~~~~~~~~

The worst path of release 1.6 at 10 ns runs from ``u_detect.step[3]`` to
``u_detect.result_m[4]``. Timed with sign-off's own setup on each layout
(the reports equal sign-off's ``setup.rpt`` line for line):

==========  ======  =======  =====  =====  =====  =====
layout      launch  capture  data   setup  CRPR   slack
==========  ======  =======  =====  =====  =====  =====
signoff-15  3.370   2.984    8.062  0.433  0.052  0.795
i12         3.411   3.087    8.300  0.442  0.049  0.609
i13         3.135   2.773    8.361  0.441  0.050  0.512
i16         3.421   2.647    8.351  0.440  0.051  0.110
==========  ======  =======  =====  =====  =====  =====

Capture is less the period, and data is from the start register's ``CLK``
to the end register's ``D``. From signoff-15 to i12 the path lost 0.247 ns
in the data (the detector split across columns 0 and 2 by placement) and
gained 0.060 in the clock; from i12 to i13 it lost 0.037 in the clock and
0.060 in the data; from i13 to i16 it lost 0.412 ns in the clock and
gained 0.011 in the data. In i16 the launch tap (``clock_tap_centre_021381``,
column 0) came 0.286 ns later, since its delay buffer had been grown to a
``clkbuf_16`` by the trunk's antenna mend and a ``clkbuf_2`` added, and
the capture tap (``clock_tap_centre_221358``, column 2) 0.127 ns earlier.
The worst slack of each layout was 0.499 (signoff-15, in the MAC), 0.374,
0.091 and 0.110. So the loss since i13 is the register band, and the
detector's data path has no margin of its own: the path crosses 1,051 um
from column 0 to column 2 through two ``inv_16`` repeaters, and four of its
cells are the smallest of their kind (``a221o_1``, ``a221o_2``, ``or2_1``,
``o21a_1``). Sized in place on i16 against a 0.35 ns target, 14 swaps
took the design's worst from 0.110 to 0.349 ns (timer only, parasitics
held); the flow's repair aimed at 0.05 ns and so never reached it.

Rule report
~~~~~~~~~~~

All 15 trunk nets of i16 with wire below met4 are new against release 1.5,
none within 53 um of one of release 1.5's 23. Release 1.5's were mostly
0.38 um via pads just past the 1.0 um allowance, which the landing inset
since closure-1 keeps off. Those of i16 fall in four kinds:

===================================================  ====  ====
cause                                                nets  um
===================================================  ====  ====
strap over the pin, every landing place held          9    25.3
diode under a reserved track, the next track taken    1    2.0
via stack beside a pin with free tracks               3    11.7
met1 between abutting pins                            2    3.5
===================================================  ====  ====

Within 16 sites of each of the nine cells under a strap there are places
whose pins would land, but a tap cell or a locked trunk cell of the same
row holds every one, and the alignment moved a cell only along its row.
Only one of the 15 is an SRAM gate's feed (``clock_tap_centre_121396``,
held by the rec0 read gate beside its leaf buffer); none is a
``clock_sram`` net.

The reserved-track shapes are the met4 landings of vias into SRAM pins
that lie on a reserved track: the macro's met3 obstruction keeps the via
0.16 um inside the edge, so its landing reaches 0.005 um past it. Both
release 1.5 and i16 list the same 192 pin vias, 58 of them on a reserved
track, and every such via that the router keeps is one shape: release 1.5
left out 3 and i16 one, hence 55 and 57. The count follows the router and
no setting of the tree.

Every SRAM gate's feed meets the antenna ratio of the kit's met4 and met5
rules (400 without diffusion, 2,774 with one ``diode_2``, 4,026 with a
``buf_16`` driver) with room: the open check read at most 0.58 of the
allowed ratio on met4 and 0.18 on met5. On met4 the piece at a gate is its
own drop from met5, so a ``sdlclkp_4`` allows 101 um of met4, a
``clkbuf_2`` 53 um, a ``clkbuf_16`` 213 um and a ``buf_16`` 371 um; with
one diode 704, 369, 1,477 and 2,574 um. A channel crossing of 446 um must
therefore end on a ``buf_16``, or on a smaller cell with a diode, which is
why a delay buffer at a channel's far end stopped the trunk's antenna mend
before (closure-1a, i14, i15).

Plan
~~~~

================================================  =====================================
change                                            expected
================================================  =====================================
far gates on branches of their own from a drop,   far pins within the band, clock check
  balanced by delay buffers in the centre band    skew near the registers' 0.596 ns
``clock_pad_steps`` 1.5                           register band 0.40 to 0.50 ns
setup repair aimed at 0.35 ns                     100 MHz worst near 0.35 ns at the flow,
                                                  0.25 ns or more at sign-off
alignment tries the rows above and below          trunk nets under a strap land
jog to the next track for pins on reserved        reserved-track shapes under 55
  tracks, where the macro leaves room
================================================  =====================================

Changes
-------

Far SRAM gates (``flow/cts.tcl``, ``flow/clock_balance.tcl``). A gate
farther than ``sram_clock_reach`` from every leaf buffer's driver gets a
branch of its own: a ``buf_16`` beside the drop of the gate's band in its
column (the centre band's drop where that column has no drop of the band),
on the drop's net, drives the feed to the gate. The branch root joins the
tree stage's balance like a tap, and every macro pin counts as a sink there
and in the trim on the routed tree. The balance puts the branch's delay
buffers ahead of its root, beside the drop in the centre band, so a channel
crossing ends on the gate, whose antenna the trunk's mend guards. At the
tree stage of the final layout each far branch takes three or four
``clkbuf_2`` and its pin lands at 3.015 to 3.119 ns, within the registers'
2.98 to 3.12 ns; no delay buffer stands between a near gate and its tap.

Trunk antenna mend (``flow/common.tcl``, ``flow/clock_balance.tcl``). A
failing ``clkbuf_16`` on the trunk becomes a ``buf_16``, whose input gate
is 1.74 times larger, before the mend turns to diodes, and from the third
pass the changed nets are routed with the router's own antenna cure. In
layout run G a ``clkbuf_16`` delay buffer at the band end of the second
column's south drop read 697 against 400 on its met4 piece through six
passes with diodes beside it, which the trunk's route never joined to that
piece, and the stage stopped. As a ``buf_16`` it read 400.91 (run I1). With
the router's cure every mend of the balance closed (runs I3, I5). A landing
round that is taken back now restores each cell's orientation with its
place, since a cell may have moved to another row: without it a run
stopped on the placement check.

A trial that put the outer bands' delay buffers at the top, beside the drop
in the centre band, so that the channel's run would end on the tap or gate
(run H), was taken back: the last ``clkbuf_2`` of each chain then drove the
whole crossing, and the routed balance measured a branch at 4.192 ns
without its delay buffers, which would have set every branch's target
there. Moving the taps themselves to the top would change the leaf trees
that the tree builder makes below them, and was not tried.

Balance tolerance (``flow/settings.tcl``). ``clock_pad_steps`` goes from 2
to 1.5, so a branch more than 1.5 delay buffers under the target takes one
more. At 1.5 the registers of runs D and E still spread over 0.516 ns: the
leaf tree of ``clock_tap_centre_221364`` spans 0.157 ns by itself (2.893 to
3.050 ns), and its branch ended 0.34 ns under the target, inside 1.5 steps
of 0.20 to 0.27 ns. Runs F and I3 took 1.25 steps; with the fixes below,
run I5 at 1.5 read 3.397 ns and 0.391 ns against I3's 3.409 and 0.356 ns,
with 6 trunk nets and 16.6 um below met4 against 11 and 32.9 um, and 1.5
was kept. Which tap lands where moves with every change of the tree, so
the spread at 1.5 steps ranged from 0.391 to 0.516 ns over these layouts.

Trunk route (``flow/clock_route.tcl``, ``flow/route.tcl``). The trunk's
own route left two shorts on met5 between trunk nets near the south edge in
run E (the u_event gates' nets and the second column's south drop), and
three in run F, which the signal route, taking the trunk as an obstruction,
could not see; sign-off's LVS and routing groups failed on run E's. The
trunk route now reads the router's violation report: every trunk net within
10 um of a violation, then 20 um, is routed again, and in the last try the
nets that the report names may use met3. On the database of run G's first
failing pass the shorts moved from place to place through two tries on
met4 and met5 and closed in the third. A trunk that still violates stops
the stage, and the routing stage stops when the wires of two trunk nets
touch on one layer (it found run E's two shorts and run F's three).

Ring clock (``flow/cts.tcl``). The ring clock's column drivers hang on a
root buffer beside the ``ring_clk`` pin. In run C the pin's own net, spread
100 um along the north edge, gave their inputs 0.506 ns of slew at ss,
over sign-off's 0.5 ns.

Reserved tracks (``flow/global_route.tcl``, ``flow/common.tcl``). A pin
whose via would land on a reserved track takes a met4 jog along the macro
edge inside the footprint to the next track east, or else west, with a stub
out on that track and the via a landing and a spacing past the edge, where
the macro's own met4 leaves room. The macros' met4 obstruction starts
0.62 um inside the edge; where it is wider than 3 um once merged with the
obstructions that it touches, the layer asks 0.4 um of spacing, which a
0.3 um jog under it cannot keep. So 16 of the 58 pins take a jog
(``din0[15]`` and ``din0[31]`` of the 2 kbyte macros, ``din0[18]`` and
``din0[23]`` of the 1 kbyte ones) and 42 keep their via. The route draws
each jog as fixed wire, and the release step finds the via at the path's
end. A trial with jogs on all 56 pins that a first geometric check passed
ended the route with 46 met4 spacing violations against those
obstructions.

Layouts
-------

Each layout is release 1.6's netlist at 10 ns. The clock check is read on
the flow's extraction at ss and ff; setup and power are sign-off's at
100 MHz (slack and power groups); the rule report is the project's.

===  ===========================  =============  =============  =========  ========  =====  =======
run  change                       check ss       check ff       trunk      reserved  setup  power
===  ===========================  =============  =============  =========  ========  =====  =======
i16  release 1.6                  3.851 / 1.001  1.394 / 0.323  15 / 42.5  57        0.110  119.40
A    far gates' own branches      3.467 / 0.515  1.269 / 0.195  6 / 15.2   57        0.101  119.47
B    A, pad steps 1.5             3.469 / 0.497  1.268 / 0.146  8 / 23.5   57        0.154  120.14
C    B, setup margin 0.35         3.450 / 0.391  1.262 / 0.179  15 / 47.0  56        0.307  120.24
D    C, rows, ring root           3.406 / 0.515  1.253 / 0.171  10 / 28.8  56        0.228  119.98
D2   D, routed setup repair       tree of D      tree of D      10 / 28.8  not run   0.344  120.00
E    D2, jogs                     3.409 / 0.516  1.257 / 0.175  10 / 28.8  42        0.337  119.88
F    E, pad steps 1.25            3.397 / 0.355  not run        8 / 17.7   not run   0.375  not run
G    F, trunk route tries again   stopped
H    G, delay buffers at the top  stopped
I1   G, buf_16 in the mend        stopped
I3   I1, router's antenna cure    3.409 / 0.356  1.270 / 0.169  11 / 32.9  42        0.381  not run
I5   I3, pad steps 1.5            3.397 / 0.391  1.250 / 0.168  6 / 16.6   42        0.336  120.01
===  ===========================  =============  =============  =========  ========  =====  =======

Runs G and I1 stopped in the routed balance on the trunk's antenna mend and
H on a target of 4.192 ns (see Changes). Run E failed sign-off's LVS and
routing groups on two shorts between trunk nets, and run F's final layout
held three (found by the routing stage's new test on its database); neither
was released. For F and I3 the setup is the flow's own at the ECO stage,
which read within 0.001 ns of sign-off's in runs A, D2 and E, and F's trunk
figure is the balance's own.

The clock check gives insertion / skew in ns, the trunk nets / um below
met4. Run C failed sign-off's electrical group on the ring drivers' slew
(0.506 ns); the others passed it. Runs A and B show how little the trunk
figure says about a change of the tree: the landings move with every
placement of the trunk cells, between 6 and 15 nets in these layouts.

After
-----

Release 1.7 is layout run I5, built again from a clean checkout in the
release run signoff-17 (``release-1.7.rst``). Before is release 1.6
(signoff-16, layout run i16).

.. list-table:: Release 1.6 and release 1.7
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.6
     - release 1.7
   * - clock check at ss: insertion, skew (limits 3.5, 0.6)
     - 3.851, 1.001
     - 3.397, 0.391
   * - clock check at ff: insertion, skew
     - 1.394, 0.323
     - 1.250, 0.168
   * - registers alone at ss, latest and spread (budget 3.40, 0.50)
     - 3.446, 0.596
     - 3.397, 0.391
   * - 16 macro clock pins at ss; worst skew to port partners
     - 3.003 to 3.851; 0.868 (rec0 ``clk0``)
     - 3.083 to 3.343; 0.301 (tmpl3 ``clk1``)
   * - 16 macro clock pins at ff
     - 1.071 to 1.394
     - 1.103 to 1.208
   * - sign-off clock latency and skew; port register skew ``clk``, ``ring_clk``
     - 2.989, 0.568; 0.269, 0.305
     - 3.039, 0.531; 0.167, 0.388
   * - setup slack at ss, ``func``, 100 MHz / 80 MHz
     - 0.110 / 2.610
     - 0.336 / 2.836
   * - hold slack at ff, both modes
     - 0.060
     - 0.111
   * - power at the workload, 80 MHz / 100 MHz (mW, estimate)
     - 95.66 / 119.40
     - 96.15 / 120.01
   * - static IR drop, worst rail, 80 MHz / 100 MHz (estimate)
     - 0.28% / 0.35%
     - 0.29% / 0.36%
   * - rule report: trunk nets and wire below met4; reserved-track shapes
     - 15, 42.5 um; 57
     - 6, 16.6 um; 42
   * - spare reach, worst kind
     - 118.00 um (aoi21)
     - 116.35 um (tie)
   * - global route, gcell edges over the adjusted capacity
     - 8 (by 8 tracks)
     - 87 (by 106 tracks), all with free tracks
   * - drop-in check against release 1.5's abstract
     - equal
     - equal

The register band was measured at the tree stage as well: the balance on
estimated wires left the branches, macro pins counted, between 2.975 and
3.094 ns, and the routed balance measured the registers from 3.018 to
3.402 ns before the final extraction read 3.006 to 3.397 ns. The 100 MHz
grade's detector path (``u_detect.step[3]`` to ``u_detect.result_m[4]``)
is still the worst at ss, at 0.336 ns (i16: 0.110). Its launch arrives at
3.390 ns (3.421), its capture at 2.742 ns less the period (2.647) and its
data takes 8.249 ns (8.351), so of the 0.226 ns gained 0.126 is clock,
from the narrower band, and 0.102 data, from repair aimed at 0.35 ns
(signoff-17, ``setup.rpt``). Setup
at tt and ff is 2.177 and 2.805 ns at 100 MHz, and 4.376 and 4.733 ns at
80 MHz; ``shift`` has 7.581 and 10.081 ns at ss. Hold at ff is 0.111 ns in
both modes, and the worst hold into an SRAM input at ss is 0.435 ns.

Power by class (``make power-split`` on signoff-16 and signoff-17, mW at
80 / 100 MHz): the clock-tree buffers rose from 13.11 / 16.32 to
13.56 / 16.88 with 43 more cells (1,166 to 1,209: the far branches' buffers
and delay buffers, the ring clock's root, the balance's pads at 1.5 steps),
the rest moved by 0.05 at most, and the total from 95.66 / 119.40 to
96.15 / 120.01, under the goals of 110.0 and 137.4. The tree costs 0.45 mW
at 80 MHz over release 1.6's, under the 1 mW that would need a reason.

Not done
--------

- The global route's overflow on the adjusted capacity rose from 8 to 87
  gcell edges between release 1.6 and runs E to I5; every edge has free
  tracks and the detailed route ends clean, but the cause was not traced.
- The register taps of the outer bands keep their delay buffers at the
  band end of the channel; the trial that moved them to the top (run H)
  was taken back, and moving the taps themselves was not tried.
- A region for the detector's registers that straddle columns 0 and 2,
  which the timer estimated at 0.57 ns on i16, was not tried; the margin
  came from repair.
- The jog reaches 16 of the 58 pins on reserved tracks. A way for the
  other 42 through the pin's own notch was not looked for.
- Runs B to D and F were not taken through LVS; runs E and F were found to
  hold trunk shorts only after the fact.
