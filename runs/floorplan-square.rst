Floorplan study of the square slot
==================================

The derivative puts release 1.7's netlist (34,520 cells, 8300622a) into a
die of about 1:1 no larger than the wide outline. Two 512x32 macros side by
side take 1,366 um and three do not fit, so both arrangements below stand
the eight macros in two columns of four against the end strips, with the
logic in a centre channel between them and five bands across the die: south
of the first row, between the rows (lower, middle, upper) and north of the
last. Both use the same outline, chosen at the area limit and the tall end
of the aspect window:

- die 1,895.20 x 1,982.88 um (3,757,955 um2, width over height 0.956)
- core 1,874.96 x 1,961.12 um (4,076 sites by 721 rows), the wide layout's
  margins
- end strips 31.28 um, centre channel 446.20 um
- rows from the south: rec0 and rec1, tmpl0 and tmpl1, tmpl2 and tmpl3, res0
  and res1, the two template rows facing the middle band with their read
  ports

Both were run through placement and the trial global route of the
``detail`` stage, with the flow of the work tree on 38aa98c, at 12.5 ns:
``make detail band-count OUTLINE=square_a`` and ``OUTLINE=square_b``
(settings ``flow/outlines/square_a.tcl`` and, for B, what is now
``flow/outlines/square.tcl``), and ``checks/wire_lengths.tcl`` on each
placed DEF.

Arrangements
------------

A is the plan's starting point: both columns in the kit's orientation in
rows 1 and 2 and mirrored in x in rows 3 and 4, and the pass-through in the
north band beside the ring. B differs where the net count and the data flow
point. The east column is mirrored in y (MY, and R180 in the mirrored rows),
so that its read address and ``csb1`` face the centre channel as the west
column's do, and its write controls face the die edge. The pass-through
moves to the south band, away from the ring, which holds 2,964 cells, and
the south band grows to carry it.

Nets each band carries between a macro column and the logic, per column
(``make band-count``, from the floorplan's macro pins; a pin on a side edge
reaches the nearer band along the gap beside its row):

======  ======  ======  =====  =====  =============  ==========  ===========
band    nets    top or  inner  outer  pass-through   met3 alone  met3, met1
                bottom  side   side                  (um)        (um)
======  ======  ======  =====  =====  =============  ==========  ===========
south   52      37      5      10     B: 97          35 (B 101)  15 (B 44)
lower   75      59      6      10                    51          22
middle  72      70      2      0                     49          21
upper   74      58      6      10                    50          22
north   51      39      3      9      A: 97          35 (A 101)  15 (A 44)
======  ======  ======  =====  =====  =============  ==========  ===========

The inner and outer columns are B's and A's west column; A's east column
has them the other way round (its read address on the outer side). The last
two columns give the band height that the nets take on met3 at its 0.68 um
pitch, and on met3 and met1 at the router's adjustments (0.1 and 0.3). Every
band is taller than that: 52.66 to 73.70 um, with the 15 um halos inside.

Figures
-------

=========================================  ====================  ====================
figure                                     A                     B
=========================================  ====================  ====================
band heights, south to north (um)          56.38, 59.56, 59.56,  70.18, 52.66, 59.56,
                                           64.80, 73.70          57.90, 73.70
trial route, gcell edges over capacity     619 (726 tracks)      34 (41 tracks)
by region (edges)                          north band 425,       middle band 11,
                                           template rows' gaps   template rows' gaps
                                           33                    22
by layer (tracks, met1 / met2 / met3)      285 / 41 / 396        4 / 30 / 5
longest read data way (macro pin, read     160 um (tmpl2)        137 um (tmpl0)
register, its loads)
longest pass-through bit, pin to pin       2,016 um              1,975 um
worst placed setup slack at ss, 12.5 ns    +0.659 ns             +0.239 ns
                                           (u_detect)            (u_solver)
clock, latest branch at the tree stage     3.349 ns              3.331 ns
utilization, placed                        45.1%                 45.3%
=========================================  ====================  ====================

The slack is the placed estimate at the slow corner with scan flops, clock
gates, the 5% derates and the constraints' uncertainty, and the worst path
of both is inside one unit. After the tree stage's repair both are well
clear (A +0.902 ns, B +1.778 ns). The clock trunk of both is the same plan
(the plan's clock section): a root beside the ``clk`` pin at the channel's
south end, five spine buffers in the middle band, a repeater halfway on
the spine wires longer than 600 um (south and north), a drop for each band
and column, taps and gates. Its latest branch on placement estimates,
before the balance, is given above; release 1.7's wide layout read 3.094 ns
at that point and ended at 3.397 ns.

.. image:: floorplan-square-a.png
   :width: 45%

.. image:: floorplan-square-b.png
   :width: 45%

Choice
------

B is taken. A's north band holds the ring's 2,964 cells, its 97 pass-through
wires and the repeaters that carry them, and the trial route overflows 619
gcell edges there, 425 of them in the north band on met1 and met3. B puts
the pass-through in the south band, which has only the event queue's 509
cells, and its route is within 34 edges spread over the middle band and the
template rows' gaps. The mirrored east column gives both columns the same
sides: read addresses to the channel, write controls and ``clk0`` to the
end strips, so the two columns' SRAM gates and address drivers mirror each
other. B's placed slack is lower, on a solver path that the tree stage's
repair clears by 1.8 ns.

Checks seen to fail
-------------------

``make band-count`` and ``checks/wire_lengths.tcl`` stopped with an error
(no macro net, no read data net) on the square floorplan's DEF with its
nets taken out. ``make floorplan-check`` failed on arrangement B's
floorplan read with arrangement A's settings, with four orientation misses
(rec1, tmpl1 in MY and tmpl3, res1 in R180 against R0 and MX).

Not done
--------

- A was not taken past the tree stage, and neither arrangement was taken
  through detailed routing before the choice.
- The read data way is measured to the read register's loads, not along the
  whole read path into the MAC array.
- Other row orders (the record store in the middle rows, the residual store
  in the south row) were not tried.
