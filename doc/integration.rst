Integration notes
=================

Aberfeldy-PFIT is a hard block in sky130hd, 2,770.12 um wide and 1,360.00 um
high, with eight SRAM macros inside. It runs on two clocks, ``clk`` at
80 MHz and ``ring_clk`` at 20 MHz, from one supply pair, ``VPWR`` and
``VGND``. Signals inside it use met1 to met4. The power grid is on met5,
and the clock trunks are routed on met4 and met5. The chip routes over the
block only on the reserved met4 tracks that cross it clear of the macros.

The figures below are those of the layout of release 1.4, built and checked
from a clean checkout of commit 08b3a90 in the release run signoff-14
(``runs/release-1.4.rst``). Release 1.4 is release 1.3's layout with ECO 2,
a change in metal alone that adds the single-pass pulse record of kind 10
(``doc/interface.rst``, Record stream). It uses 21 of the spare cells (see
Spare cells). Its ports, pins, outline, abstract and power grid are release
1.3's, and so is every cell and its place. Its timing models differ from
release 1.3's only at the records interface, where the kind bits of
``s_axis_tuser`` now pass a spare AND gate on the way to the ready rule
(see Port budgets). Each table names the run or the make target that
gives its figures. The sign-off command passes on this layout, but two rules
of the project's rule report are still open, so the block is not signed off
against the requirements' exit criteria (see Not checked).

Views
-----

``make eco2-handoff`` builds every view of release 1.4 from ECO 2's final
database into ``build/pfit_eco2/handoff`` and checks it, as ``make
handoff`` does for the base in ``build/pfit/handoff``. The abstract, the two
timing models and the spare-cell list of release 1.4 are also committed
under ``handoff/``, and the base's under ``handoff/release-1.3``. Sign-off
compares the committed copies with the ones just built, and
``make eco2-handoff-refresh`` and ``make handoff-refresh`` renew them. GDS, netlist and parasitics are not
committed.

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
       DRC and LVS clean in release run signoff-14.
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
     - ``pfit_func.sdc``, ``pfit_shift.sdc``
     - One file for each mode, as literal commands on the final netlist.
       Each is read back into a fresh OpenROAD ``sta`` session.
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
0.005 um past the macro edge, so the routed block has 57 shapes of 56 nets
on these closed tracks, each 0.005 um long (``make rule-report``,
releases 1.3 and 1.4).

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
at 1,003,596 shapes and passed::

   lef: met4 obstructions carry a rule width of 0.300 um, and the widest of 4674 block shapes within 0.400 um of the chip's metal is 2.760 um (3.000 um would need more spacing)
   lef: pfit.lef is true of the layout: pins and outline agree, every layer is closed but 65 of 753 reserved met4 tracks, and none of 1003596 block shapes reaches into them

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
clock has a trunk of its own. The ``clk`` trunk has 55 buffers and 33 taps
over five columns. The ``ring_clk`` trunk has a buffer in each of the five
columns, driven from buffers beside the ``ring_clk`` pin, 12 buffers in all.
Both trunks are routed first, alone, on met4 and met5, and no later route
moves them. Before the signal nets are routed, the tree is balanced by taking
out delay buffers (70 on this layout), measured on the whole design routed in
a copy and extracted the same way as sign-off. An SRAM clock pin far from
every leaf buffer has a buffer of its own (two on this layout). The timing
models and the clock check use the final extraction.

The port budgets of ``clk`` count from the mean arrival of ``clk`` at the
block's registers, so the chip balances its tree against that insertion
delay. The chip does not balance ``ring_clk``, and the ring ports count from
the ``ring_clk`` pin.

.. list-table:: Clock insertion and skew (``make eco2-handoff``, model sessions, release run signoff-14)
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion (ns)
     - mean (ns)
     - skew (ns)
   * - ``clk``
     - slow
     - 7,861 registers, 16 SRAM clock pins
     - 2.492 to 3.236
     - 2.936
     - 0.482
   * - ``clk``
     - fast
     - 7,861 registers, 16 SRAM clock pins
     - 0.894 to 1.181
     - 1.068
     - 0.193
   * - ``ring_clk``
     - slow
     - 1,061 registers
     - 2.163 to 2.707
     - 2.401
     - 0.316
   * - ``ring_clk``
     - fast
     - 1,061 registers
     - 0.780 to 0.972
     - 0.858
     - 0.110

These figures count from an ideal edge at the clock pin, as the timing
models do. The block's own clock check drives ``clk`` through the
constraints' ``clkbuf_4`` and reads 3.371 ns of insertion and 0.481 ns of
skew at the slow corner, 1.228 and 0.193 ns at the fast corner
(``make clock-check``), against limits of 3.5 and 0.6 ns. The SRAMs' clock
pin loads come from their typical-only view, so the ``clk`` figures are
estimates.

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

.. list-table:: Port timing at the pins (``make model-check``, release run signoff-14)
   :header-rows: 1

   * - interface
     - corner
     - setup (ns)
     - hold (ns)
     - output early (ns)
     - output late (ns)
   * - records
     - slow
     - 0.364
     - 2.184
     - 3.823
     - 4.303
   * - events
     - slow
     - 0.541
     - 2.100
     - 3.862
     - 5.293
   * - pass-through in
     - slow
     - -0.565
     - 2.225
     -
     -
   * - pass-through out
     - slow
     -
     -
     - 3.989
     - 5.191
   * - ring
     - slow
     - 3.779
     - -1.862
     - 3.623
     - 4.913
   * - scan
     - slow
     - -0.630
     - 2.259
     - 3.513
     - 4.550
   * - records
     - fast
     - -0.035
     - 0.847
     - 1.356
     - 1.520
   * - events
     - fast
     - 0.038
     - 0.803
     - 1.376
     - 1.865
   * - pass-through in
     - fast
     - -0.340
     - 0.855
     -
     -
   * - pass-through out
     - fast
     -
     -
     - 1.420
     - 1.845
   * - ring
     - fast
     - 1.125
     - -0.583
     - 1.280
     - 1.683
   * - scan
     - fast
     - -0.265
     - 0.835
     - 1.239
     - 1.635

Release 1.4 moves only the records interface: the kind bits of
``s_axis_tuser`` now reach the ready rule through a spare AND gate, so its
setup rises from 0.040 to 0.364 ns at the slow corner and from -0.151 to
-0.035 ns at the fast one, and its hold and outputs move by 0.003 to
0.011 ns (release runs signoff-13 and signoff-14). The models give the same
figures. ``make model-check`` allows each setup,
hold, early and late figure to differ from the routed block's by 1% of the
figure or 5 ps, whichever is larger, and each pin load by 2%. It found every
figure of the 343 ports within its tolerance, at most 32.8 ps (slow) and
4.3 ps (fast) from the block's, and every pin load equal to the block's net
load at that corner::

   model: slow model agrees with the routed block: 343 ports, timing within 32.8 ps and loads within 0.00 fF of the block's, ring_rst_n and rst_n by load only
   model: fast model agrees with the routed block: 343 ports, timing within 4.3 ps and loads within 0.00 fF of the block's, ring_rst_n and rst_n by load only

Given the slow model in place of the fast one
(``make model-check MODEL_LIB_fast=build/pfit/handoff/pfit_slow.lib``), the
check fails on this layout, the first miss being ``evt_ready`` (load 5.1 fF
in the model against 4.7 fF in the block).

Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers. In ``func`` each is bounded by one period of its
clock from the pin to its synchronizer (12.5 ns for ``rst_n``, 50 ns for
``ring_rst_n``), with no hold or removal check. ``test_mode`` bypasses the
synchronizers, and in ``shift`` each reset is bounded by one shift period,
40 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - after release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``s_axis_tready`` and ``evt_valid`` stay low until the second rising
       edge of ``clk``, and ``trace_out_valid`` until the fourth. The core
       copy of the ring segment is back at its reset values and every
       template phase is void.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_shift`` and ``ring_update`` are ignored until the second rising
       edge of ``ring_clk``, so the first shift is taken at the third. The
       segment's data are kept.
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
- Two updates are at least 16 ``ring_clk`` cycles apart. An update raised
  while a request or an acknowledgement is high is ignored.
- An update in the same cycle as a shift copies the shifted segment.
- After a core reset, the controller repeats the update no earlier than
  8 ``clk`` cycles after ``rst_n`` rises. An update raised earlier, or while
  ``rst_n`` is low, is acknowledged without a copy.
- After a ring reset, the controller waits for the third rising edge of
  ``ring_clk`` and repeats the last update. An update whose ``ring_update``
  came less than 4 ``ring_clk`` cycles before ``ring_rst_n`` fell is copied
  whole or not at all.

Until the first update after a core reset every threshold is ``0xffff``, so
nothing is detected. Records take the core copy as it stands at their first
beat.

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

.. list-table:: Chains of the handed-over netlist (``make eco2-handoff``, chain trace, release run signoff-14)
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
     - 1,121
     - ``u_ring.thr[3]$_DFF_PP1_``
     - ``u_ring.thr[31]$_DFF_PP1_``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 1,121
     - ``u_ring.thr[306]$_DFF_PP1_``
     - ``u_ring.thr[859]$_DFF_PP1_``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 1,121
     - ``u_ring.thr[592]$_DFF_PP1_``
     - ``u_ring.thr[600]$_DFF_PP1_``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 1,121
     - ``u_ring.thr[180]$_DFF_PP1_``
     - ``u_ring.thr[204]$_DFF_PP1_``
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 1,120
     - ``u_ring.thr[714]$_DFF_PP1_``
     - ``u_ring.thr[754]$_DFF_PP1_``
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 1,120
     - ``u_ring.thr[65]$_DFF_PP1_``
     - ``u_ring.thr[81]$_DFF_PP1_``
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 1,121
     - ``u_ring.thr[737]$_DFF_PP1_``
     - ``u_ring.thr[745]$_DFF_PP1_``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``ring_clk``
     - 1,061
     - ``u_ring.segment[268]$_DFF_P_``
     - ``u_ring.segment[276]$_DFF_P_``

Each chain runs from its ``scan_in`` port through the scan data pin of every
flop, in the order of the list above, to its ``scan_out`` port, and a bit
appears at ``scan_out`` after as many shift edges as the chain has flops.
Repair put buffers and pairs of inverters into some links, and no link
inverts. The chain trace, run by ``make handoff`` on the final database,
follows every link from port to port and holds the order to the stitch list
of the placement stage. A copy of the list with two flops swapped failed it
on an earlier layout. In release run signoff-14 the scan shift test then
ran 512 bits through every chain of ``build/pfit_eco2/handoff/pfit.v`` with
no bit wrong. ECO 2 stitched its three spare flops into chains 0, 1 and 2,
one each, which grew from 1,120 to 1,121 flops. The other 122 spare flops
are scan flops outside the chains (see Spare cells), which the test counts
apart.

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

The free spare flops are scan flops outside the scan chains. Their ``SCE``
and ``SCD`` are tied low and they are not in the stitch list, so the chain
trace and the scan shift test do not see them, though the test counts them
(122 in release 1.4). They stay out of the chains until an ECO uses them,
and an ECO that stitches one into a chain changes the stitch list with it,
as ECO 2 did. They have no clock, so the timing models and the clock check
do not count them.

ECO 2 used 21 spares of 11 groups (``runs/eco2-single-pass.rst``): the
flops, buffers and muxes of groups 3, 51 and 67, the buffer, NAND, inverter
and mux of group 4, the NAND and inverter of group 5, the mux and the tie's
``HI`` of group 38, the mux of group 52 and the buffers of groups 36, 37,
107 and 108. Those groups' other cells stay free on their tie nets, the tie
of group 38 included, whose ``LO`` still holds them. 1,229 spare cells are
free. Near ingest, in the south band between x = 550 and 910 um and in the
column at x = 750 um, the nearest free buffer, NAND and inverter now lie
up to 268, 243 and 235 um from a register, where the base had all kinds
within 125 um (``make spare-check`` on release 1.4's layout, which reports
the free spares only).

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
     - 128.2 mW, of which 80.8 mW in the SRAMs (estimate)
     - release run signoff-14, check power
   * - static drop, fed at the met5 pins, on ``VGND``
     - 0.37% (6.6 mV), against 3% (estimate)
     - release run signoff-14, check ir
   * - static drop, fed at the met5 pins, on ``VPWR``
     - 0.36% (6.5 mV), against 3% (estimate)
     - release run signoff-14, check ir

The SRAMs have a typical view only. Each is counted at its Liberty power
plus 6 mW, so both figures are estimates.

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
  release run. On the release layout, built in the work tree from the same
  flow, the slow model in place of the fast one fails ``make model-check``,
  and ``make spare-check SPARE_REACH_UM=100`` fails on every kind. A copy of
  the abstract without the ``evt_ready`` pin, a copy without its rule
  width, a stitch list with two flops swapped, the widened opening and the
  opening over a macro were tried on earlier layouts only.
- ECO 2 is the one change that has used the spare cells. Its paths needed
  no repair after routing, so picking spares for a timing fix was not
  exercised (``doc/plan.rst``, Metal-only ECO).
- The rule report is handed over with two open items. 23 of 361 clock nets
  above the leaf buffers have 77.3 um of wire below met4, all of it short
  ways into trunk buffer pins. 57 shapes of 56 nets, each 0.005 um long,
  lie on closed reserved tracks at SRAM pins (see Reserved tracks).
  ``make signoff`` therefore ends in an error, although the sign-off command
  gives SIGNOFF PASS in the release run.
- The block is not signed off against the requirements' exit criteria while
  these two rules stay open.
