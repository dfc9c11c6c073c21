Integration notes
=================

Aberfeldy-PFIT is a hard block in sky130hd, 2,770.12 um wide and 1,360.00 um
high, with eight SRAM macros inside. It runs on two clocks, ``clk`` at
80 MHz and ``ring_clk`` at 20 MHz, from one supply pair, ``VPWR`` and
``VGND``. Signals inside it use met1 to met4. The power grid is on met5,
and the clock trunks are routed on met4 and met5. The chip routes over the
block only on the reserved met4 tracks that cross it clear of the macros.

Release 1.9 delivers the block in two outlines from one netlist: the wide
outline of the requirements, described through most of this document, and
a square outline for a second chip (see Square outline). Its RTL changes the
ring update handshake so that either reset clears the ring side of it (see
Ring controller). Both layouts are built again from the new netlist,
c1bf85d1 (34,935 cells, synthesized at 10 ns), and their figures below are
those of the release run signoff-19 (``runs/release-1.9.rst``). The wide
layout has the same outline, pins, reserved tracks, macro places and power
grid as releases 1.4 to 1.8, so it drops into the same slot of the chip.
The boundary is unchanged: ``make dropin-check`` finds the outline, every
pin and the open reserved tracks equal to release 1.5's abstract. It runs
at either of two speed grades (see Speed grades). Each table names the run
or the make target that gives its figures. The sign-off command passes on
this layout at both grades and the project's clock check passes, but two
rules of its rule report are open, so the block is not signed off against
the requirements' exit criteria (see Not checked).

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - sign-off configuration
     - constraints
   * - 80 MHz, the requirements'
     - 12.5 ns
     - ``signoff/pfit.toml``
     - ``pfit_func_80mhz.sdc``, ``pfit_shift_80mhz.sdc``
   * - 100 MHz
     - 10.0 ns
     - ``signoff/pfit_100mhz.toml``
     - ``pfit_func_100mhz.sdc``, ``pfit_shift_100mhz.sdc``

The two grades differ only in the core clock's period. The ring clock stays
at 50 ns, the shift clock at 40 ns, and every port budget in ns is the same
at both. To use the 100 MHz grade the chip changes its own constraints and
the clock it gives ``clk``, and nothing in its floorplan: the abstract,
timing models, spare list and pins are the same for both. The block's
constraints take the period from ``CORE_PERIOD_NS``, and its functional
bound on the ring crossings and on ``rst_n`` is one core period at each
grade. Power at the workload is 96.0 mW at 80 MHz and 119.9 mW at
100 MHz (see Power).

Square outline
--------------

From release 1.8 the same netlist is also delivered in a square outline for
a chip that takes the block in a square slot. Its function, ports, port
budgets, clocks, scan chains, constraints and power grid are the wide
block's, and it is signed off at the requirements' 80 MHz
(``signoff/pfit_square.toml``); the 100 MHz grade is the wide block's alone.
Its views have the same names under ``handoff/square`` (committed) and
``build/pfit_square/handoff`` (built by ``make handoff OUTLINE=square``).
The figures below are those of the square layout in the release run
signoff-19 (``runs/release-1.9.rst``).

.. list-table:: The two outlines
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - wide (``handoff/pfit.lef``)
     - square (``handoff/square/pfit.lef``)
   * - die
     - 2,770.12 x 1,360.00 um
     - 1,895.20 x 1,982.88 um
   * - macros
     - two rows of four, read ports facing the centre band
     - two columns of four, the east column mirrored in y
   * - open reserved met4 tracks
     - 65 of 753
     - 143 of 515
   * - ``clk`` insertion and skew, ss
     - 3.390 and 0.444 ns
     - 3.248 and 0.497 ns
   * - ``clk`` insertion and skew, ff
     - 1.244 and 0.166 ns
     - 1.182 and 0.182 ns
   * - grades
     - 80 and 100 MHz
     - 80 MHz

The clock figures are the block's own clock check, as for the wide
block below. The square block's pins keep their edges, order and shapes:

.. list-table:: Pins of the square outline (``handoff/square/pfit.lef``)
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - ports
     - position
   * - south
     - ``s_axis_tdata[31:0]``, ``s_axis_tuser[7:0]``
     - x = 734.85 to 820.41, 823.17 to 842.49
   * -
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - x = 845.25, 848.01, 850.77
   * -
     - ``rst_n``, ``clk``
     - x = 862.27, 873.31
   * -
     - ``evt_data[63:0]``, ``evt_valid``, ``evt_ready``
     - x = 968.07 to 1,141.95, 1,144.71, 1,147.47
   * - north
     - ``ring_din[7:0]``, ``ring_shift``, ``ring_update``, ``ring_rst_n``,
       ``ring_clk``, ``ring_dout[7:0]``, ``scan_in[7]``, ``scan_out[7]``
     - x = 758.77 to 816.73 in that order, 2.76 um apart
   * -
     - ``test_mode``, ``scan_en``
     - x = 852.15, 863.19
   * -
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 6
     - x = 902.29 + 40.02 k, and 11.04 um east of it
   * - west
     - ``trace_in_data[95:0]``, ``trace_in_valid``
     - bit i at y = 79.22 - 0.68 i, valid at y = 13.94
   * - east
     - ``trace_out_data[95:0]``, ``trace_out_valid``
     - the same heights as on the west edge

The pass-through crosses the south band, so its pins stand near the south
end of the west and east edges. ``VPWR`` and ``VGND`` are on the met5
strap ends at the west and east edges, as on the wide block. The square
block is not a drop-in replacement for the wide one: its outline, pin
places and open tracks are its own.

Views
-----

``make handoff`` builds every view of the final database into
``build/pfit/handoff`` and checks it. The abstract, the two timing models
and the spare-cell list are also committed under ``handoff/``, and release
1.5's under ``handoff/release-1.5`` with its rule report, against which
``make dropin-check`` and ``make rule-compare`` hold the new layout. Sign-off
compares the committed copies with the ones just built, and ``make
handoff-refresh`` renews them. GDS, netlist, parasitics and constraints are
not committed.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - view
     - file
     - content and check
   * - layout
     - ``pfit.gds``
     - The final layout with the cells' and macros' own layouts merged in.
       Pin shapes are on the drawing datatype as well as the pin datatype.
       DRC and LVS clean in release run signoff-19.
   * - abstract
     - ``pfit.lef``
     - Pins, outline and obstructions, checked against the routed database
       by ``make lef-check`` (see Reserved tracks).
   * - timing models
     - ``pfit_slow.lib``, ``pfit_fast.lib``
     - One cell, ``pfit``, at ss_100C_1v60 with maximum RC and at
       ff_n40C_1v95 with minimum RC, each written in a timing session of its
       own. ``make model-check`` times each model in a wrapper and the routed
       block flat at the same corner, and compares every port.
   * - netlist
     - ``pfit.v``
     - The scan-inserted netlist of the final layout, without fill. Its
       chains are traced from port to port and held to the stitch list, and
       the scan shift test runs on this file.
   * - parasitics
     - ``pfit_slow.spef``, ``pfit_fast.spef``
     - Extracted from the final layout with the kit's maximum and minimum
       rules, in the sessions that write the models.
   * - spare cells
     - ``pfit_spares.txt``
     - Every spare cell with its place and connections (see Spare cells),
       written from the final database.
   * - constraints
     - ``pfit_func_100mhz.sdc``, ``pfit_shift_100mhz.sdc``,
       ``pfit_func_80mhz.sdc``, ``pfit_shift_80mhz.sdc``
     - One file for each mode and grade, as literal commands on the final
       netlist. Each is read back into a fresh OpenROAD ``sta`` session.
   * - rule report
     - ``rule_report.txt``
     - The project's manufacturability rules on the final layout
       (``make rule-report``), with its open items.

The models are written from the functional constraints without their input
drivers, so that no arc counts the driving cell of the block's own
constraints. Each output arc appears twice, and the group with an
``sdf_cond`` holds the early delays. ``scan_en`` and ``test_mode`` are
static and have no arcs. ``rst_n`` and ``ring_rst_n`` have recovery arcs
against their clocks, while the block bounds them by a maximum delay that
ignores its clock latency (see Resets). Tap cells have no Liberty view, so a
timer reads them as black boxes.

The constraints name a register's clock pin as the reference of the port
budgets, the one nearest the mean clock arrival in this layout. They hold no
variable, procedure or file path, and read into a fresh session with every
object found and no endpoint unconstrained. ``make handoff-sdc-check`` writes
and reads them the same way from the placed database, which is all that CI
builds.

Outline and pins
----------------

The abstract's origin is the die's lower left corner. Coordinates below are
pin centres in um. Pins on the south and north edges are met2 shapes of
0.14 x 0.49 um, and bus bits stand 2.76 um apart with bit 0 at the west end.
Pins on the west and east edges are met3 shapes of 0.80 x 0.30 um.

.. list-table:: Pins by edge (``make lef-check``, ``handoff/pfit.lef``)
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - ports
     - position
   * - south
     - ``s_axis_tdata[31:0]``
     - x = 692.99 to 778.55
   * -
     - ``s_axis_tuser[7:0]``
     - x = 781.31 to 800.63
   * -
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - x = 803.39, 806.15, 808.91
   * -
     - ``rst_n``, ``clk``
     - x = 1,481.43, 1,492.47
   * -
     - ``evt_data[63:0]``
     - x = 2,132.79 to 2,306.67
   * -
     - ``evt_valid``, ``evt_ready``
     - x = 2,309.43, 2,312.19
   * - north
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 6
     - x = 201.25 + 392.84 k, and 11.04 um east of it
   * -
     - ``ring_din[7:0]``
     - x = 721.97 to 741.29
   * -
     - ``ring_shift``, ``ring_update``, ``ring_rst_n``, ``ring_clk``
     - x = 744.05, 746.81, 749.57, 752.33
   * -
     - ``ring_dout[7:0]``
     - x = 755.09 to 774.41
   * -
     - ``scan_in[7]``, ``scan_out[7]``
     - x = 777.17, 779.93
   * -
     - ``test_mode``, ``scan_en``
     - x = 1,481.43, 1,492.47
   * - west
     - ``trace_in_data[95:0]``, ``trace_in_valid``
     - bit i at y = 1,347.42 - 0.68 i, valid at y = 1,282.14
   * - east
     - ``trace_out_data[95:0]``, ``trace_out_valid``
     - the same heights as on the west edge

The pass-through's pins face each other at equal heights, with bit 0 at the
top, so that the chip's trace bus abuts the block straight through on both
sides.

Supply
~~~~~~

``VPWR`` and ``VGND`` are pins on both ends of the block's horizontal met5
straps, on the west and east edges. Each pin is 3.2 um deep and 1.6 um
high. The chip's grid must join every strap end, because met5 is obstructed
over the rest of the block.

.. list-table:: Supply pins on met5 (``handoff/pfit.lef``)
   :header-rows: 1

   * - net
     - straps
     - centre heights
   * - ``VGND``
     - 50, each with a pin at x = 1.60 and 2,768.52
     - y = 11.9 + 27.2 k, k = 0 to 49
   * - ``VPWR``
     - 49, each with a pin at x = 1.60 and 2,768.52
     - y = 25.5 + 27.2 k, k = 0 to 48

Reserved tracks
---------------

Every fourth met4 track of the technology's grid is reserved for the chip's
north-south routing. The met4 tracks have a pitch of 0.92 um and an offset of
0.46 um, so the reserved tracks lie at x = 0.46 + 3.68 k um, 753 of them
across the die. A reserved track is open in the abstract only where it
crosses the whole block clear of every macro. Each opening is 0.90 um wide,
centred on the track, which holds one met4 wire of the minimum 0.30 um width
at the minimum spacing of 0.30 um.

The abstract's met4 obstruction carries ``DESIGNRULEWIDTH 0.3``. The
technology LEF sets ``USEMINSPACING OBS OFF``, so without the rule width a
chip router keeps 0.4 um from any obstruction 3 um or wider and finds no
legal wire on the open tracks at the ends of each run. The rule width is
correct only while no block shape within 0.4 um of an opening is 3 um wide.
The widest such shape on this layout is 2.76 um (``make lef-check``).

A track that meets an SRAM is closed over the whole height of the block. The
SRAMs' own met4 obstruction blocks it anyway. A used SRAM pin on such a
track is reached by a via set into the pin, whose met4 landing reaches
0.005 um past the macro edge. Where the macro's met4 leaves room, the pin
instead takes a met4 jog along the edge inside the macro to the next free
track and its via there (16 of the 58 such pins), so the routed block has
42 shapes of 42 nets on these closed tracks, each at most 0.01 um long
(``make rule-report``, release run signoff-19). Release 1.5's report,
which ``make rule-compare`` holds the layout to, has 55 of 53.

.. list-table:: Reserved met4 tracks open across the block (``make lef-check``)
   :header-rows: 1

   * - place
     - first track x (um)
     - last track x (um)
     - tracks
   * - west end strip
     - 0.46
     - 40.94
     - 12
   * - channel 1
     - 729.10
     - 776.94
     - 14
   * - channel 2
     - 1,465.10
     - 1,509.26
     - 13
   * - channel 3
     - 2,197.42
     - 2,248.94
     - 15
   * - east end strip
     - 2,731.02
     - 2,767.82
     - 11
   * - total
     -
     -
     - 65

These 65 tracks are the only routing that the chip may use over the block.
li1, met1 to met3 and met5 are obstructed over the whole die, and met4
everywhere else.

``make lef-check`` reads the abstract and the routed database. It fails when
a pin's name, direction, use, layer or rectangle differs from the layout's,
when a layer is open anywhere but on a reserved track, when an opening is
wider than a track's width and spacing or does not cross the block, when an
open track meets a macro, when any wire, via, strap, pin or cell shape of
the block reaches into an opening, and when a block shape within 0.4 um of
an opening is too wide for the rule width. On the release layout it looked
at 1,006,366 shapes and passed::

   lef: met4 obstructions carry a rule width of 0.300 um, and the widest of 4048 block shapes within 0.400 um of the chip's metal is 2.760 um (3.000 um would need more spacing)
   lef: pfit.lef is true of the layout: pins and outline agree, every layer is closed but 65 of 753 reserved met4 tracks, and none of 1006366 block shapes reaches into them

``CHECK_LEF`` names another abstract to check in its place. A copy with one
opening widened beyond a track's width and spacing fails, and so does a copy
with an opening over a macro.

``make abstract-trial`` reads the abstract alone into a top level of its own
and routes one minimum-width met4 net down each open track, with no bend
allowed. On the release layout all 65 nets went straight across with no
violation::

   trial: 65 nets on open met4 tracks over pfit.lef, 2770.120 by 1360.000 um, 0 violations, 0 not straight

A copy of the abstract without the rule width fails the trial.

Clocks
------

``clk`` enters on the south edge and ``ring_clk`` on the north edge. Each
clock has a trunk of its own. The ``clk`` trunk has 56 buffers and 32 taps
over five columns and three bands, with a repeater on every spine wire over
600 um. The ``ring_clk`` trunk has a buffer in each of the five columns,
driven from buffers below a root beside the ``ring_clk`` pin, 14 buffers in
all. Both trunks are routed first, alone, on met4 and met5, and no later
route moves them. Before the signal nets are routed, the tree is balanced by
taking out and adding delay buffers, measured on the whole design routed in
a copy and extracted the same way as sign-off. The 39 register clock gates
are copied for each tap region their registers lie in, 119 gates in all,
and a region is cut where its registers would spread over more than 500 um
along a band. Each of the 16 SRAM port gates stands beside its macro clock
pin. Eight take a leaf buffer's place, and eight that lie far from every
leaf level have a branch of their own from the drop of their band, balanced
with the registers. The timing models and the clock check use the final
extraction.

The port budgets of ``clk`` count from the mean arrival of ``clk`` at the
block's registers, so the chip balances its tree against that insertion
delay. The chip does not balance ``ring_clk``, and the ring ports count from
the ``ring_clk`` pin.

.. list-table:: Clock insertion and skew (``make handoff``, model sessions, release run signoff-19)
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion (ns)
     - mean (ns)
     - skew (ns)
   * - ``clk``
     - slow
     - 7,882 registers, 16 SRAM clock pins
     - 2.535 to 3.245
     - 2.905
     - 0.444
   * - ``clk``
     - fast
     - 7,882 registers, 16 SRAM clock pins
     - 0.930 to 1.194
     - 1.065
     - 0.166
   * - ``ring_clk``
     - slow
     - 1,061 registers
     - 2.348 to 2.987
     - 2.623
     - 0.391
   * - ``ring_clk``
     - fast
     - 1,061 registers
     - 0.849 to 1.087
     - 0.959
     - 0.148

These figures count from an ideal edge at the clock pin, as the timing
models do, and are the same at both grades. The block's own clock check
drives ``clk`` through the constraints' ``clkbuf_4`` and reads 3.390 ns of
insertion and 0.444 ns of skew at the slow corner, 1.244 and 0.166 ns at
the fast corner (``make clock-check``), against limits of 3.5 and 0.6 ns.
The 16 SRAM clock pins lie at 3.040 to 3.307 ns at the slow corner, each
within 0.358 ns of the registers on its ports, and ``make clock-ways``
gives each pin's way from the port. Sign-off's clock checks, the skew of
the port registers and the clock slew, pass. The chip's tree must allow for
the mean arrival above. The SRAMs' clock pin loads come from their
typical-only view, so the ``clk`` figures are estimates.

Port budgets
------------

The budgets are the outside delays of the constraints. Each minimum is 0 ns.
Inputs are driven by ``sky130_fd_sc_hd__buf_2``, the clock pins by
``sky130_fd_sc_hd__clkbuf_4``, and every output drives 10 fF. Both clocks
have 0.375 ns of setup and 0.05 ns of hold uncertainty, and every delay has
a 5% derate each way (10% on the SRAMs).

.. list-table:: Outside delays, maximum (ns)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func``
     - ``shift``
   * - records
     - ``s_axis_*``
     - ``clk``
     - 5.0
     - 5.0
   * - events
     - ``evt_*``
     - ``clk``
     - 5.6
     - 5.6
   * - pass-through
     - ``trace_*``
     - ``clk``
     - 6.0
     - 6.0
   * - ring
     - ``ring_din*``, ``ring_shift``, ``ring_update``, ``ring_dout*``
     - ``ring_clk``
     - 20.0, from the pin
     - 20.0
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 5.0
     - 10.0
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 20.0
     - 10.0

In ``shift`` both clocks have a period of 40 ns, and the ring ports count
from the mean ``ring_clk`` arrival like chain 7.

Every input is registered before it is used and every output comes from a
register, so no port arc passes through an SRAM. The table below gives the
port timing at the pins, counted from the clock's edge at its pin, with the
5% derates and without uncertainty. An input must be stable from setup
before the edge to hold after it. A negative figure moves that bound to the
other side of the edge. An output changes between the early and the late
figure after the edge, into 10 fF. Each figure is the worst of the
interface's ports.

.. list-table:: Port timing at the pins (``make model-check``, release run signoff-19)
   :header-rows: 1

   * - interface
     - corner
     - setup (ns)
     - hold (ns)
     - output early (ns)
     - output late (ns)
   * - records
     - slow
     - 0.064
     - 2.116
     - 4.108
     - 4.605
   * - events
     - slow
     - -0.077
     - 2.251
     - 3.677
     - 5.439
   * - pass-through in
     - slow
     - -0.686
     - 1.776
     -
     -
   * - pass-through out
     - slow
     -
     -
     - 3.665
     - 4.530
   * - ring
     - slow
     - 5.758
     - -1.388
     - 3.445
     - 5.107
   * - scan
     - slow
     - -0.495
     - 2.176
     - 3.686
     - 4.301
   * - records
     - fast
     - -0.120
     - 0.819
     - 1.476
     - 1.636
   * - events
     - fast
     - -0.048
     - 0.860
     - 1.301
     - 1.923
   * - pass-through in
     - fast
     - -0.372
     - 0.677
     -
     -
   * - pass-through out
     - fast
     -
     -
     - 1.314
     - 1.615
   * - ring
     - fast
     - 1.974
     - -0.457
     - 1.219
     - 1.808
   * - scan
     - fast
     - -0.279
     - 0.821
     - 1.315
     - 1.554


The models and these figures hold at both grades, since the budgets are
the same in ns. At 100 MHz an input with the records' 5.0 ns outside delay
reaches the pin 5.0 ns before the next edge, and an output with the events'
5.6 ns budget must leave the pin by 4.4 ns after the edge, against 7.5 and
6.9 ns at 80 MHz. The sign-off runs of both grades time every port at these
budgets with 0.802 ns (100 MHz) and 3.302 ns (80 MHz) of worst setup slack in
``func``. ``make model-check`` allows each setup,
hold, early and late figure to differ from the routed block's by 1% of the
figure or 5 ps, whichever is larger, and each pin load by 2%. It found every
figure of the 343 ports within its tolerance, at most 4.6 ps (slow) and
2.6 ps (fast) from the block's, and every pin load equal to the block's net
load at that corner (release run signoff-19)::

   model: slow model agrees with the routed block: 343 ports, timing within 4.6 ps and loads within 0.00 fF of the block's, ring_rst_n and rst_n by load only
   model: fast model agrees with the routed block: 343 ports, timing within 2.6 ps and loads within 0.00 fF of the block's, ring_rst_n and rst_n by load only

Given the slow model in place of the fast one
(``make model-check MODEL_LIB_fast=build/pfit/handoff/pfit_slow.lib``), the
check failed on release 1.4's layout, the first miss being ``evt_ready`` (load 5.1 fF
in the model against 4.7 fF in the block).

Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers. In ``func`` each is bounded by one period of its
clock from the pin to its synchronizer (12.5 ns for ``rst_n``, 50 ns for
``ring_rst_n``), with no recovery, removal or hold check. The clock reaches
the synchronizer one insertion delay after its pin (see Clocks). A release
that arrives within about that delay after an edge at the pin is therefore
taken at that edge, one edge early, and a release path longer than the
insertion delay is taken one edge late. The edge counts below hold to within
one edge for a release asynchronous to the clock. The core's reset also
clears the ring side of the update handshake, bounded by one ``clk`` period
from its synchronizer and released asynchronously to ``ring_clk``.
``test_mode`` bypasses the synchronizers, and in ``shift`` each reset is
bounded by one shift period, 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - after release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``s_axis_tready`` and ``evt_valid`` are low at the first two rising
       edges of ``clk`` (three nominally), and ``trace_out_valid`` at the
       first three (four nominally). The core copy of the ring segment is
       back at its reset values, the update handshake is idle and every
       template phase is void.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_shift`` and ``ring_update`` are ignored at the first rising
       edge of ``ring_clk`` after it rises, and nominally at the second as
       well, and are taken from the third, to within one edge. The segment's
       data are kept.
   * - both
     - 4 cycles of each clock, low together
     - each as above

Ring controller
---------------

The segment is 132 bytes long. At a rising edge of ``ring_clk`` with
``ring_shift`` high it takes ``ring_din`` into byte 0 and moves every byte up
by one, and ``ring_dout`` is byte 131. The controller therefore shifts the
byte for address 131 first, and after 132 shifts each byte is at its
address.

A rising edge with ``ring_update`` high starts an update. The ring domain
raises a request, the core synchronizes it in two stages, copies the whole
segment in one cycle and acknowledges, and request and acknowledgement fall
in turn. The controller must keep these rules:

- ``ring_shift`` stays low for 8 ``ring_clk`` cycles after the cycle with
  ``ring_update``. A shift inside this time can give the core a mix of old
  and new bytes.
- The next ``ring_update`` edge comes no earlier than 16 ``ring_clk`` cycles
  after the last. An update raised while a request or an acknowledgement is
  high is ignored.
- An update in the same cycle as a shift copies the shifted segment.
- After a core reset, the controller repeats the update at a ``ring_clk``
  edge no earlier than 8 ``clk`` cycles after ``rst_n`` rises, and that
  update is copied. An update at a ``ring_clk`` edge while ``rst_n`` is low
  is ignored, and one in the first five ``clk`` cycles after it rises can be
  ignored. The core's reset clears the ring side of the handshake, so the
  rule holds whether the earlier update was made before ``rst_n`` fell,
  while it was low, or not at all.
- After a ring reset, the controller keeps ``ring_shift`` and
  ``ring_update`` low at the first three rising edges of ``ring_clk``,
  shifts first at the fourth and repeats the last update. A shift held high
  across the release can otherwise be taken once more or once less. An
  update whose ``ring_update`` came less than 4 ``ring_clk`` cycles before
  ``ring_rst_n`` fell is copied whole or not at all.
- Without ``ring_rst_n``, the controller shifts first at the third rising
  edge of ``ring_clk`` after power-up.

Until the first update after a core reset every threshold is ``0xffff``, so
nothing is detected. Records take the core copy as it stands one cycle
after their first beat is taken.

Templates
---------

Every core reset voids the four template phases, because an asynchronous
reset can corrupt a macro write in progress. After every core reset the
host loads all four phases, one template record each (``s_axis_tuser[7:6]``
= 01, phase in bits 1:0), before it sends pulse records. Until then pulse
records are accepted and discarded without events. A template record waits
at its first beat until the fitter is idle, which can hold ingest for up to
two fit times.

Scan
----

There are eight full-scan chains. Chains 0 to 6 hold the core domain's
registers and shift on ``clk``, and chain 7 holds the ring domain's and
shifts on ``ring_clk``. No chain mixes clocks, so there are no lockup
latches. While the chains shift, ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 25 MHz. ``scan_en`` enables every clock gate, and
``test_mode`` bypasses the reset synchronizers, so the tester holds
``rst_n`` and ``ring_rst_n`` high itself. In functional mode both are 0. The
SRAMs' content is not defined after scan.

.. list-table:: Chains of the handed-over netlist (``make handoff``, chain trace, release run signoff-19)
   :header-rows: 1
   :widths: 8 14 14 10 8 23 23

   * - chain
     - in
     - out
     - clock
     - flops
     - first flop
     - last flop
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 1,123
     - ``u_ring.thr[531]$_DFF_PP1_``
     - ``u_ring.thr[523]$_DFF_PP1_``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 1,124
     - ``u_ring.thr[45]$_DFF_PP1_``
     - ``u_ring.thr[101]$_DFF_PP1_``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 1,124
     - ``u_ring.thr[319]$_DFF_PP1_``
     - ``u_ring.thr[343]$_DFF_PP1_``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 1,123
     - ``u_ring.thr[476]$_DFF_PP1_``
     - ``u_ring.thr[508]$_DFF_PP1_``
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 1,124
     - ``u_ring.thr[607]$_DFF_PP1_``
     - ``u_ring.thr[615]$_DFF_PP1_``
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 1,124
     - ``u_ring.thr[544]$_DFF_PP1_``
     - ``u_ring.thr[552]$_DFF_PP1_``
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 1,124
     - ``u_ring.thr[490]$_DFF_PP1_``
     - ``u_ring.thr[2]$_DFF_PP1_``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``ring_clk``
     - 1,061
     - ``u_ring.segment[508]$_DFF_P_``
     - ``u_ring.segment[516]$_DFF_P_``

Each chain runs from its ``scan_in`` port through the scan data pin of every
flop, in the order of the list above, to its ``scan_out`` port, and a bit
appears at ``scan_out`` after as many shift edges as the chain has flops.
Repair put buffers and pairs of inverters into some links, and no link
inverts. The chain trace, run by ``make handoff`` on the final database,
follows every link from port to port and holds the order to the stitch list
of the placement stage. A copy of the list with two flops swapped failed it
on an earlier layout. In release run signoff-19 the scan shift test then
ran 512 bits through every chain of ``build/pfit/handoff/pfit.v`` with no
bit wrong. The chains hold the 8,927 registers, among them the 16 flags of
the SRAM port gates. The 129 spare flops are scan flops outside the chains
(see Spare cells), which the test counts apart.

Spare cells
-----------

Groups of spare cells are spread over the core for changes made in metal
after the base layers are fixed. Each group contains ten cells, one of each
kind below, named ``spare_gNNN_<kind>`` with the group's number ``NNN``.
Every input of a group's cells, the flop's clock included, is routed to
the net ``spare_gNNN_lo``, which the group's ``conb_1`` drives low from
``LO``. The ``HI`` output and every other output are open. Every spare cell
and every ``spare_gNNN_lo`` net is ``dont_touch``, so that repair neither
resizes nor removes them.

.. list-table:: Cells of a group
   :header-rows: 1
   :widths: 12 34 54

   * - kind
     - master
     - inputs on ``spare_gNNN_lo``
   * - ``flop``
     - ``sky130_fd_sc_hd__sdfxtp_1``
     - ``CLK``, ``D``, ``SCD``, ``SCE``
   * - ``mux2``
     - ``sky130_fd_sc_hd__mux2_2``
     - ``A0``, ``A1``, ``S``
   * - ``nand2``
     - ``sky130_fd_sc_hd__nand2_2``
     - ``A``, ``B``
   * - ``nor2``
     - ``sky130_fd_sc_hd__nor2_2``
     - ``A``, ``B``
   * - ``xor2``
     - ``sky130_fd_sc_hd__xor2_1``
     - ``A``, ``B``
   * - ``aoi21``
     - ``sky130_fd_sc_hd__a21oi_2``
     - ``A1``, ``A2``, ``B1``
   * - ``oai21``
     - ``sky130_fd_sc_hd__o21ai_2``
     - ``A1``, ``A2``, ``B1``
   * - ``inv``
     - ``sky130_fd_sc_hd__inv_4``
     - ``A``
   * - ``buf``
     - ``sky130_fd_sc_hd__buf_4``
     - ``A``
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - none, ``LO`` drives the net

Every register must lie within 125 um of a spare cell of each kind, measured
from cell centre to cell centre along x plus y. Registers are the cells with
an edge-triggered flip-flop in their Liberty view, so latches and clock gates
do not count, and the spare flops themselves are left out. ``make
spare-check`` measures this on the final database and also fails when a
group lacks a kind or a spare input is not on its own group's tie net. It
prints the worst distance and the 95th percentile for each kind. It is part
of the layout checks of ``make signoff``, and ``SPARE_REACH_UM`` sets the
limit.

On this layout every kind lies within 125 um of every register, the worst
120.28 um (oai21), with 95th percentiles of 92.2 to 96.2 um (``make
spare-check``, release run signoff-19). Release 1.5 left one aoi21
128.36 um away; each centre row of groups now has one group more, a
quarter step from the core edge that the shifted row left open, so there
are 129 groups (``runs/closure-1.rst``).

The free spare flops are scan flops outside the scan chains. Their ``SCE``
and ``SCD`` are tied low and they are not in the stitch list, so the chain
trace and the scan shift test do not see them, though the test counts them
(129). They stay out of the chains until an ECO uses them, and an ECO that
stitches one into a chain changes the stitch list with it, as ECO 2 of
release 1.4 did. They have no clock, so the timing models and the clock
check do not count them. Every spare of this layout is free (1,290 cells
marked free in its spare list).

``make handoff`` writes the list of spare cells, ``pfit_spares.txt``, and a
copy is committed as ``handoff/pfit_spares.txt``. It has one line per cell
after a header line. Coordinates are in um from the die's lower left corner,
the abstract's origin.

.. list-table:: Columns of ``pfit_spares.txt``
   :header-rows: 1
   :widths: 18 82

   * - column
     - content
   * - ``instance``
     - instance name, ``spare_gNNN_<kind>``
   * - ``master``
     - cell master
   * - ``x_um``, ``y_um``
     - lower left corner of the placed cell
   * - ``orient``
     - orientation, as in DEF
   * - ``clock``
     - the net on ``CLK`` of a flop (its tie net), else ``-``
   * - ``input_net``
     - the net on the cell's inputs, ``-`` for the tie cell
   * - ``tie``
     - the tie cell that drives that net, ``-`` for the tie cell
   * - ``use``
     - ``free``, or ``used:`` and what the cell implements in an ECO

The abstract shows no spare cell or pin, because the spares lie inside the
block under its obstructions. A change that uses them is therefore made in
the block's own layout and delivered as a new GDS of the block. The chip
team picks cells near the logic to be changed by their coordinates in the
list. To connect a spare input, the change removes the routed wire from
that pin to ``spare_gNNN_lo`` and routes the new net to the pin. Inputs that
the change does not use stay on the tie net. A spare flop needs only its
``D``, ``Q`` and ``CLK`` routed, its clock to the nearest leaf net of the
clock it needs, while ``SCE`` and ``SCD`` stay on the tie net. The leaf then
carries one more load, which the change's timing run must cover. A
metal-only change keeps every layer up to ``li1`` and alters only the
contacts from ``li1`` to ``met1`` and the layers above, so it can use these
cells and the tie cells' outputs but add no cell. An all-layer
change can add and place new cells as well, and need not use the spares.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - value
     - source
   * - power at the testbench workload, typical corner, 80 MHz
     - 96.0 mW, of which 56.7 mW in the SRAMs at 6 mW each (estimate)
     - release run signoff-19, ``signoff/pfit.toml``, check power
   * - power at the testbench workload, typical corner, 100 MHz
     - 119.9 mW, of which 70.8 mW in the SRAMs at 7.5 mW each (estimate)
     - release run signoff-19, ``signoff/pfit_100mhz.toml``, check power
   * - static drop, fed at the met5 pins, worst rail, 80 MHz
     - 0.28% (5.1 mV), against 3% (estimate)
     - release run signoff-19, check ir
   * - static drop, fed at the met5 pins, worst rail, 100 MHz
     - 0.35% (6.3 mV), against 3% (estimate)
     - release run signoff-19, check ir

The SRAMs have a typical view only. Each is counted at its Liberty power
plus the limit's figure, so all these figures are estimates. Each SRAM
port is clocked only in its selected cycles and the cycle after each, so
the SRAMs' power follows the traffic: the bench's workload clocks the
record store's read ports in 65% of the cycles and the template write
ports in 4% (``runs/power-2.rst``). A workload with more traffic draws
more, up to about 32 mW more at 80 MHz with every port clocked in every
cycle.

Not checked
-----------

- Capture mode (``scan_en`` 0, ``test_mode`` 1) has no constraints, and no
  test patterns or fault coverage were made.
- The abstract is checked against the routed database, not the GDS. Its
  antenna figures are the layout tool's and were not checked, and it has no
  obstructions on the cut layers.
- The models were compared with the block in functional mode only, and for
  ``rst_n`` and ``ring_rst_n`` by their loads only. Every figure that passes
  through an SRAM rests on the SRAMs' typical-only view, derated by 10%, and
  is an estimate.
- The SPEF files were read back only by the model check, with no warning.
- The constraints were read into a fresh session on the placed and on the
  final netlist. Timing them together with the chip's own constraints was
  not tried.
- The failing trials of the hand-off checks were not repeated in the
  release run. On release 1.5's layout ``make dropin-check`` was seen to
  fail on copies of release 1.4's abstract with a pin moved, a pin on
  another layer, two pins swapped and a track closed. The slow model in
  place of the fast one, a copy of the abstract without a pin or without
  its rule width, a stitch list with two flops swapped, the widened opening
  and the opening over a macro were tried on earlier layouts only.
- No change has used the spare cells of this layout, so picking spares for a
  fix was not exercised here (``doc/plan.rst``, Metal-only ECO, for release
  1.4's ECO 2).
- The rule report is handed over with two open items. 4 of 622 clock nets
  above the leaf buffers have 11.5 um of wire below met4. 42 shapes of 42
  nets, each at most 0.01 um long, lie on closed reserved tracks at SRAM
  pins (see Reserved tracks).
- The square layout's rule report has the same two open items, 5 of 499
  trunk nets with 14.2 um below met4 and 42 reserved-track shapes, and its
  spare check misses in the end strips: the write address registers by the
  macros' outer pins lie up to 293 um from a spare flop (limit 125 um),
  since no spare group stands there (``runs/square-1.rst``). A metal fix to
  that logic would have to reach spares in the bands or the channel.
- The square layout's failing trials of the hand-off checks were not run;
  its abstract, models, chains and trial route passed the same checks as
  the wide layout's.
- ``make signoff`` ends in an error from the rule-report rules of both
  layouts and the square's spare check, whatever the sign-off command
  gives (see the release record).
- The power figures are those of the bench's workload only.
- The block is not signed off against the requirements' exit criteria while
  these items stay open.
