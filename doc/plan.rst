Aberfeldy-PFIT design plan
==========================

Aberfeldy-PFIT is the pulse fitter of the spectrometer readout ASIC. It
takes records of 1,024 samples cut from 64 multiplexed TES pixels, finds the
pulses in each record, fits the pulse template to all of them jointly by
least squares, subtracts the fit and searches the residual again for pulses
hidden by pile-up. Each fitted pulse leaves as one 64-bit event. The block is
one flat level in sky130hd with eight SRAM macros, clocked at 80 MHz and
signed off at the slow corner (ss, 1.60 V, 100 C) and the fast corner.

The behaviour at the ports is specified in the interface specification
(``doc/interface.rst``). This document gives the structure, the floorplan,
the clocking and the budgets behind it.

Data flow
---------

A record enters on the south edge as 512 beats of two samples and is written
into one half of the record store. While it is fitted, the next record fills
the other half. The fitter works in passes. A pass streams the 1,024 samples
of the record or of the residual at four samples a cycle (256 cycles) through
the MAC array and the detector.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingest
     - ``pfit_ingest``
     - stream slave, record kinds, malformed records, template hold rule
   * - record store
     - ``pfit_rec_store``
     - two 512x32 macros, double-buffered
   * - template bank
     - ``pfit_tmpl_bank``
     - four 512x32 macros, four phases of 1,024 values
   * - residual store
     - ``pfit_res_store``
     - two 256x32 macros, one record
   * - MAC array
     - ``pfit_mac``
     - pass engine, template alignment, four lanes of two 16x16 products,
       sums, subtraction, residual energy
   * - detector
     - ``pfit_detect``
     - difference filter, threshold, holdoff, exclusion windows,
       constant-fraction onset and phase
   * - solver
     - ``pfit_solver``
     - LDL^T of up to 4x4 with one multiplier and one divider
   * - sequencer
     - ``pfit_seq``
     - passes, iterations, the pulse table, event fields
   * - events
     - ``pfit_event``
     - four-word event queue
   * - pass-through
     - ``pfit_trace``
     - two register stages of the 96-bit raw-trace bus
   * - ring
     - ``pfit_ring``
     - ring segment, update handshake, core copy, pixel select
   * - wrappers
     - ``pfit_sram_512x32``, ``pfit_sram_256x32``, ``pfit_clock_gate``,
       ``pfit_sync``, ``pfit_reset_sync``
     - macros, clock gates and synchronizers

Memories
--------

Port 0 of every macro only writes and port 1 only reads. The port 1 data
pins lie on the macro's top edge and the port 0 data pins on its bottom edge,
so each macro has a read side and a write side. A macro is never read and
written at the same address in one cycle.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organization
   * - record
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Word ``b`` of a record holds samples ``2b`` and ``2b+1``. Even words
       are in macro 0 and odd words in macro 1, and address bit 8 selects
       the buffer. A pass reads one word of each macro a cycle while ingest
       writes the other buffer.
   * - template
     - 4 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Macro ``k`` holds the values ``n`` with ``n mod 4 = k`` of all four
       phases. A word holds values ``n`` and ``n+4`` at address
       ``{phase, n div 8}``. Each read port serves the pass's two templates
       on alternate cycles, and a rotation by the onset maps macros to
       lanes.
   * - residual
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Interleaved like the record store, 512 words. A subtract pass that
       starts from the residual reads each word several cycles before it
       writes it back.

The bank cannot be double-buffered, because four phases fill four macros. A
template record therefore waits until the fitter is idle, which can stall
ingest for up to two fit times.

The macros put read data out after the falling edge of the clock, so a read
has about half a cycle. Each read port is registered beside its pins and the
data cross to the MAC array in the next cycle. The kit gives these macros a
typical Liberty view only, so every timing figure that involves them is an
estimate, and the constraints derate them by 10%.

Passes and throughput
---------------------

Each lane multiplies two operand pairs taken from the sample and the two
templates of the pass. A fit pass thus forms two sums, and a subtract pass
removes two fitted pulses. The second multiplier squares the lane's
saturated output when a pass subtracts one pulse, so the residual energy
costs no pass of its own in the common case. The lane pipeline is product 2
stages, subtract 1, square 2, lane sum 1 and accumulate 1.

.. list-table:: Pass counts
   :header-rows: 1

   * - record
     - passes
     - solver
     - cycles at four lanes
     - limit
   * - one pulse
     - detect 1, fit 1, subtract with re-detect and energy 1
     - one 1x1 solve
     - about 850 (3.3 pass times)
     - 1,024
   * - four pulses over three iterations (2, 1, 1)
     - detect 1; fit 3, subtract 1; fit 2, subtract 2; fit 3, subtract 2;
       energy 1
     - 2x2, 3x3 and 4x4
     - about 4,700 (18 pass times)
     - 8,192

The cycle figures above are estimates from the pass counts. The measured fit
times come from the testbench's workload run and are recorded in the README.

Ingest takes 513 cycles a record and fills the idle buffer while the fitter
works, so a stream of single-pulse records is limited by the fitter at about
850 cycles a record.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - registers
   * - ``clk``
     - 12.5 ns
     - 40 ns
     - everything but the ring segment
   * - ``ring_clk``
     - 50 ns, asynchronous
     - 40 ns
     - ring segment and its handshake side

Only the ring update crosses between the clocks. The ring domain raises a
level request, the core synchronizes it in two stages, copies the segment in
one cycle and raises an acknowledgement, and the two fall in turn. The
segment holds still while it is copied, so the copy is qualified by the
synchronized request and needs no synchronizer of its own. The constraints
bound the copy paths by a maximum delay, and the core's reset into the ring
domain by one ``clk`` period.

Both resets are asserted asynchronously and released through two-stage
synchronizers. ``test_mode`` bypasses them so that the tester holds every
reset directly. Either reset clears the ring side of the update handshake
(the request and the ring domain's synchronizer of the acknowledgement), and
the core's reset holds it cleared until its release. A request raised before
or during a core reset could otherwise be copied after it, when the segment
may be shifting.

Scan and clock gating
---------------------

Scan is full, with eight chains. Chains 0 to 6 hold the core domain and chain
7 the ring domain (about 1,100 flops), so no chain mixes clocks and none
needs a lockup latch. Flops are swapped for scan flops after the floorplan
and the chains are stitched by location after global placement. No chain
ends on a synchronizer's first stage.

The ring segment shifts through a clock gate enabled by ``ring_shift``, and
the core copy loads through a clock gate enabled by the copy. Every clock
gate is a ``sky130_fd_sc_hd__sdlclkp`` cell whose test enable is
``scan_en``.

Floorplan
---------

Signals use met1 to met4, and met5 carries power and the clock trunks. The
macros block met1 to met4 over their whole area, so every signal between
bands runs in the vertical channels between macros.

::

    north edge: ring, scan, ring_clk, ring_rst_n
    +----------------------------------------------------------------+
    | pass-through corridor: stage 1 west, stage 2 east              |
    | north band: ring segment, write logic of the north row         |
    |  [tmpl1]     [tmpl2]     [tmpl3]     [res1]      flipped (FS)  |
    | center band: read registers, MAC array, detector, solver, seq  |
    |  [rec0]      [rec1]      [tmpl0]     [res0]      unflipped (N) |
    | south band: ingest, write logic of the south row, event queue  |
    +----------------------------------------------------------------+
    south edge: records in, events out, clk, rst_n

Both rows turn their read ports toward the center band. Write buses to the
north row (template loading and residual writes) cross through the channels.
The pass-through runs in its own corridor along the north edge, so it does
not compete with the read buses in the center band, and its pins are in bit
order at equal heights on the west and east edges.

Width and height
~~~~~~~~~~~~~~~~

A row holds three 512x32 macros (683.1 um wide) and one 256x32 macro
(479.8 um), 2,529 um in all. Three channels of about 60 um and two end strips
bring the core to about 2,750 um. Two rows take 833 um of height, or about
893 um with halos.

The placeable area is the core less the macros, their halos and the channel
blockages. Utilization is the standard-cell area (logic, buffers, clock cells
and taps, no fill) over the placeable area, measured on the placed database
after the scan swap and tap insertion. Two rows of these macros cannot reach
a 2:1 outline at 45%, since a core 1,375 um high would need about 600,000 um2
of cells. The outline therefore keeps 45% and takes the ratio that it gives,
the nearest to 2:1 that the macros allow. The first outline was 2,750 um by
1,250 um of core. A trial placement of the scan netlist reached 56% there,
with units spilling across the macro rows, so the core was raised to 492
rows.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,770.12 x 1,360.00 um
   * - core
     - 2,749.88 x 1,338.24 um (5,978 sites by 492 rows), aspect ratio 2.05
   * - south, centre and north bands
     - 49.48, 363.16 and 92.52 um
   * - channels between macros
     - 52.75 um nominal, with 15 um halos
   * - end strips
     - 31.28 um
   * - utilization, placed
     - 44.8% (after the scan swap and taps, before the clock tree)
   * - utilization, routed
     - 47.5%

Tapped end strips and the shift that keeps straps off reserved tracks take
width, so the channels are 52.75 um rather than 60 um.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The flow scripts three rules from the installed kit at build time:

- Full adders, four-input muxes, AOI and OAI cells with four inputs, and scan
  flops get one site of padding on each side. The list is found by querying
  the cell library.
- Every fourth met4 track, counted from the technology's met4 track grid, is
  reserved for the chip's north-south routing. No block wire, via or strap
  outside the macro footprints uses it. Inside a footprint the macro's own
  met4 fills every track, and the macros' x offsets are chosen to put as
  few used pins as possible on reserved tracks. A used pin on a reserved
  track, or within a spacing of one, is reached from met3 by a via set into
  the pin as deep as the macros' met3 obstruction allows, so its met4
  landing reaches 0.005 um past the macro edge. The abstract closes every
  reserved track that meets a macro over the whole block height, and leaves
  open only the 65 that cross the block clear of the macros.
- Clock nets above the leaf buffers are routed on met4 and met5 only. They
  are routed first, alone, with met4 as the lowest routing layer. Every
  later route runs with the trunk's wires standing as obstructions, so no
  stage moves them. The trunk's cells stand where a free met4 track lies
  over each trunk pin, so that the via stack into the pin stays within the
  rule report's 1.0 um allowance.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 straps between reserved tracks (at most
2.78 um wide, on a pitch that is a multiple of 3.68 um, the reserved-track
period), and met5 straps that cross the macros and join their met4 supply
rings. ``VPWR`` and ``VGND`` enter as pins on the met5 strap ends at the west
and east edges, where the chip grid meets the block.

The specification allows 3% static drop per rail at 6 mW per SRAM. With
eight macros at 6 mW and the logic, the block draws a few tens of milliwatts.
A met5 strap fed from both ends drops ``I R / 8`` at its middle for a
uniform load, which stays well inside the limit at the planned strap pitch.
The measured figure comes from the sign-off run.

Clock tree
~~~~~~~~~~

The core clock enters on the south edge at the channel nearest the middle.
Its trunk climbs that channel on met4 to a met5 spine along the center band,
and met5 branches over the macro rows with met4 drops in the channels feed
the leaf buffers. The ring clock has its own small tree in the north band.
The limits are 0.6 ns of skew and at most 3.5 ns of insertion delay on the
core clock.

Each trunk stage drives 0.15 to 0.25 pF of met4 and met5, so the trunk uses
buf_16, which is about 0.06 ns a stage faster than clkbuf_16 at the slow
corner for the same output slew. Every branch is brought to the latest one
by delay buffers ahead of its tap or gate. They are set on placement
estimates and then trimmed on the routed tree, measured with every other net
routed beside it, since the signal wires add a quarter to a half to a clock
net's load.

Spare cells
~~~~~~~~~~~

Groups of spare cells let a late fix be made in metal alone. A group holds
one cell of each kind that the design's fixes have needed, and the kinds
that make any small function. ECO 1 of release 1.2 needed a scan flop, a
2:1 mux, an AND-OR gate and buffers, and an AND-OR gate is an AOI followed
by the group's inverter.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - kind
     - cell
     - why this drive
   * - scan flop
     - ``sdfxtp_1``
     - the design's own scan register, padded like it
   * - 2:1 mux
     - ``mux2_2``
     - a select or hold mux, driving up to about 100 um of new wire
   * - NAND, NOR
     - ``nand2_2``, ``nor2_2``
     - as above
   * - XOR
     - ``xor2_1``
     - parity and compare fixes, on short wires
   * - AOI, OAI
     - ``a21oi_2``, ``o21ai_2``
     - AND-OR and OR-AND with the inverter
   * - inverter, buffer
     - ``inv_4``, ``buf_4``
     - for a long new net or a slew repair
   * - tie
     - ``conb_1``
     - holds every input of the group low

The groups stand on a grid over the standard-cell rows, so that every
register has a group within about 100 um (Manhattan). ``flow/spares.tcl``
places them once the clock tree is built, after global and detailed
placement. It finds the three bands of rows and the columns beside the macro
rows from the rows and macros of the database, and puts each group's cells
on free sites near its point, clear of macros and their halos, hard
blockages and every placed cell, with the padding of padded cells. Among
equal sites it prefers those under no free met4 track. The cells are held
fixed and ``dont_touch``. Placed this way, the spares move no cell of the
design and take no place from the clock trunk's cells, which need a free
met4 track over their pins. Placed after global or detailed placement
instead, they left 44 to 65 trunk nets with wire below met4 before the
clock balance's landing rounds, against 32 here (``runs/spares-1.rst``).

.. list-table:: Grid of spare groups
   :header-rows: 1

   * - where
     - groups
     - spacing along the band
   * - south band, one row at mid height
     - 17
     - 170 um or less
   * - centre band, four rows from 30 um inside its edges, alternate rows
       shifted by a quarter of the spacing
     - 60
     - 190 um or less
   * - north band, two rows at a quarter and three quarters of its height,
       shifted alike
     - 28
     - 200 um or less
   * - each column beside a macro row (end strips and channels), at a
       quarter and three quarters of its height
     - 20
     - two per column
   * - total
     - 125 groups, 1,250 cells
     -

The grid's points lie within 105 um of every register. Where the rows are
full, a group's cells stand up to 60 um from its point, so the limit is
125 um from a register's centre to the nearest cell of each kind, with the
95th percentile near 95 um. ``make spare-check`` measures this on the final
database (spares aside) and fails over the limit, and ``make signoff``
runs it.

The spares take 11,730 um2, 2.0% of the block's cell area, and 1,250 cells,
2.4% of its placed cells without taps or 1.8% with them. The outline is
unchanged and the routed utilization rises by about one point.

The spare flops are not clocked. Their ``CLK`` sits on the group's tie net
with their other inputs, and a fix that uses a flop joins its clock to the
nearest leaf net in metal. The spares are placed after the tree (see above),
and the clock could reach them only by changing a balanced tree:

- Joined straight to the leaf net of the nearest register, the way to a
  spare broke sign-off's clock slew limit at the typical corner on 53 clock
  pins, the worst 194.5 ps against 150 ps (a trial layout of 120 groups).
- Through a ``clkbuf_8`` of its own beside that register, each spare flop is
  clocked a buffer and up to 440 um of wire later than its leaf, and the core
  clock's skew at the slow corner rose to 0.837 ns against the limit of
  0.6 ns, with 3.456 ns of insertion against 3.5 ns (hand-off views of
  commit 0ef75da).
- Tied off, the layout keeps 0.481 ns of skew and 3.371 ns of insertion at
  the slow corner, and the tree spends no power on the spares.

A fix that joins a spare flop to a leaf adds one load and a short wire to
that leaf, and the fix's own timing run covers the leaf's registers. The
spare flops stay out of the scan chains until a fix uses them, and their
``SCE`` and ``SCD`` are tied low like the rest.

Timing budgets
--------------

At the slow corner a register-to-register path has 12.5 ns less 0.375 ns of
uncertainty, about 0.6 ns of clock-to-output, about 0.3 ns of setup with the
scan mux, and 5% derates, which leaves about 10.5 ns of logic and wire. Every
input port is registered in its edge band and every output comes from a
register there.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - interface
     - outside delay
     - left inside the block
   * - records in
     - 5.0 ns in and out
     - about 7 ns from pin to the first register
   * - events out
     - 5.6 ns in and out
     - about 6.5 ns from the last register to the pin
   * - pass-through
     - 6.0 ns
     - about 6.1 ns from pin to stage 1 and from stage 2 to pin, and a full
       cycle for the 2.75 mm between the stages
   * - ring
     - 20 ns against the ``ring_clk`` pin
     - about 29 ns

Budgets count from the mean clock arrival at the block's registers, because
the chip balances its tree against the block's insertion delay. The ring
clock is not balanced across the chip, so the ring budgets count from the
``ring_clk`` pin.

Two timings are fixed by the function: the pass-through's two cycles and
the detector's one-cycle decision across four lanes. The detector registers
its threshold comparisons one stage ahead, so only the holdoff choice lies
in the one-cycle loop. Each 16x16 product takes two stages, the solver's
32x32 product two or three, and its divider retires one bit a cycle.

Size
----

.. list-table:: Cells at four lanes
   :header-rows: 1

   * - unit
     - planned
     - synthesized
   * - MAC array, with the stores' read registers and template alignment
     - 10,000
     - 12,773
   * - solver
     - 7,000
     - 7,685
   * - ring segment, core copy, pixel select
     - 4,500
     - 2,942
   * - detector
     - 2,000
     - 4,008
   * - sequencer
     - 1,500
     - 4,199
   * - ingest and events
     - 1,200
     - 1,480
   * - pass-through
     - 300
     - 194
   * - total, with the top's own cells
     - 26,500
     - 33,434

The figure is the synthesized netlist's cell count, without taps, fill,
clock tree or repair buffers, of release 1.3's RTL (``runs/synthesis-2.rst``,
which compares it with release 1.2's 33,732 unit by unit). The
sequencer holds the kept sums of the pulse table (14 words of 32 bits) and
the logic that removes dropped rows, which the first estimate left out. The
detector holds the history of filtered values for constant-fraction timing.

The planned size was therefore corrected to 33,732 cells at the RTL
freeze. ``LANES`` is 4, the top of its range, and at that lane count the design synthesizes to the
count of the synthesis record, below the estimate of about 38,000 cells. Two
lanes would move it further away, so four is the value nearest the estimate.
No logic is added to reach a size.

The 100 MHz grade
-----------------

From release 1.5 one layout serves two speed grades: the requirements'
80 MHz and a 100 MHz grade whose limits differ only in the core period
(10 ns) and the SRAM power scaled with it. The chip swaps the grade by its
constraints and clock alone, so the outline, pins, reserved tracks, macro
places, power grid, clock structure and spare cells are those of release
1.4. The layout is built for 10 ns and signed off at both periods.

At 10 ns a register-to-register path keeps about 8.2 ns of logic and wire
after the uncertainty, clock-to-output, setup and derates. Release 1.4's
netlist, mapped for 12.5 ns, misses that by up to 1.64 ns in the detector,
the MAC's products and the solver's products, all of it in cells of paths
29 to 42 deep (``runs/speed-1.rst``). The changes are these.

- Synthesis maps for the grade's period, which the constraints take from
  ``CORE_PERIOD_NS``. For 10 ns it chooses faster adder and multiplier
  structures, for 2,111 cells more (6%), and the depth of the MAC's worst
  path falls from 29 to 12 cells and the detector's from 42 to 21.
- The detector's onset stage takes both crossings past the lead side by
  side and lets the quarter-sample rounding pick one, where it picked first.
  That path was the worst of the 100 MHz sign-off (0.219 ns), and it keeps
  its cycle (``runs/rtl-freeze.rst``, ``formal/detect_onset.sby``).
- In the flow ``scan_en`` is bounded by the 40 ns shift period. Sign-off
  holds it in both modes, and at the core period repair would have upsized
  its tree of about 8,900 sinks for nothing. The placement gate is 5% of the
  period.
- Each tie cell's load gets a tie of its own beside it, since a shared tie
  net 590 um long broke the antenna rule, and the ring clock's column
  drivers stand one above the other below its pin, since spread along the
  crowded north edge they put the pin's net over the slew limit.

No pipeline stage was added, so every fit time in cycles is release 1.4's.
The port budgets stay in ns, so the records, events and pass-through keep
the same outside delays and have 2.5 ns less inside the block.

The square slot
---------------

From release 1.8 the same netlist is also laid out in a square slot, for a
chip that sets the block beside its trace capture. The function, ports,
port budgets and cycle timing are the wide block's, and the layout is
signed off at 80 MHz with every limit of the requirements, a die no larger
than the wide one (3,770,000 um2) and a width over height of 0.95 to 1.05.
The 100 MHz grade stays with the wide layout. Both layouts come from one
flow: each outline has a settings file in ``flow/outlines/`` (``wide.tcl``,
``square.tcl``) with its die, macro rows and orientations, band heights,
pin rows, pass-through band, clock spine and spare grid, and the scripts
find macros, bands and gaps from it. ``make OUTLINE=square`` builds the
square layout in ``build/pfit_square``.

::

    north edge: ring, scan, ring_clk, ring_rst_n
    +-------------------------------------------------------+
    | north band: ring                                      |
    |  [res0]  MX     |                 |  [res1]  R180     |
    | upper band: residual reads, template writes           |
    |  [tmpl2] MX     |  centre channel |  [tmpl3] R180     |
    | middle band: template read buses                      |
    |  [tmpl0] R0     |  MAC, detector, |  [tmpl1] MY       |
    | lower band: record reads, template writes             |
    |  [rec0]  R0     |  solver, seq    |  [rec1]  MY       |
    | south band: pass-through, event queue, record writes  |
    +-------------------------------------------------------+
    south edge: records in, events out, clk, rst_n

Two 512x32 macros side by side take 1,366 um, and three would not fit in a
side of about 1,900 um, so the square stands the macros in two columns of
four against 31.28 um end strips, with the logic in a centre channel
between them. The template bank takes the two middle rows with its read
ports facing the middle band, the record store the south row and the
residual store the north row. The east column is mirrored in y, so both
columns turn their read address toward the channel and their write
controls and ``clk0`` toward the end strips. The pass-through crosses the
south band, clear of the ring in the north band. The floorplan study
(``runs/floorplan-square.rst``) compared this with the column left
unmirrored and the pass-through beside the ring, which overflowed 619 gcell
edges in the trial route against 34.

Width and height
~~~~~~~~~~~~~~~~

The die is 1,895.20 x 1,982.88 um (3,757,955 um2, width over height 0.956),
the tall end of the window, with the wide layout's margins around a core
of 1,874.96 x 1,961.12 um. The four rows take 1,647 um, which leaves 314 um
for the five bands with the 15 um halos inside them. The centre channel is
446.20 um wide.

Every net between a macro and the logic runs in a band, since met1 to met4
are blocked over the macros, on met3 and met1 (``make band-count``, from
the floorplan's macro pins). Each band's height is set from its count, its
halos and, in the outer bands, the cells that they hold:

.. list-table:: Bands of the square layout
   :header-rows: 1

   * - band
     - nets a column
     - height taken on met3 and met1
     - height
   * - south
     - 52, and the pass-through's 97
     - 44 um
     - 70.18 um
   * - lower
     - 75
     - 22 um
     - 52.66 um
   * - middle
     - 72
     - 21 um
     - 59.56 um (what the others leave)
   * - upper
     - 74
     - 22 um
     - 57.90 um
   * - north
     - 51
     - 15 um
     - 73.70 um

The soft blockages over the end strips beside the rows count as channel
blockages, as the wide layout's channels do; the centre channel is open to
cells. Utilization, measured as in the wide layout, is 45.3% placed, within
the floorplan check's 40% and 50%.

Spare groups stand in a row along each band, every 170 um (two rows of
200 um in the north band), and in a grid over the centre channel beside
each row (four a row's height, 120 um apart across), 140 groups in all. The
end strips have none, so the write address registers that stand there by
the macros' outer pins lie up to 311 um from a spare flop, against the
125 um that the spare check asks; groups in the strips stopped the routed
clock balance in both runs that tried them (``runs/square-1.rst``).

Pins, grid and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records and events leave at the centre channel's south end, with ``clk``
and ``rst_n`` between them, and the ring, the test controls and the scan
ports at its north end. The pass-through's 97 bits stand on the west and
east edges at equal heights in the south band, bit 0 on top. The power
grid is the wide layout's: met1 rails, met4 straps between reserved tracks
and met5 straps across the full width joining the macros' rings, with
``VPWR`` and ``VGND`` on the met5 strap ends at the west and east edges.
Every fourth met4 track is reserved, from the technology's grid. The macro
columns close theirs, and the script counts the open ones from the final
outline: the centre channel and the end strips leave 143 of 515 open, given
in the square abstract and the integration notes.

Clock tree
~~~~~~~~~~

The core clock enters at the centre channel's south end and climbs the
channel on met4 to the middle band, where five spine buffers, one for each
band, drive their own wires up or down the channel to that band's drops.
Each band has a drop for the channel and one for each end column, and an
end column's drop, whose loads lie up to 850 um along the band, hands them
to a buffer at their middle. Below the drops the tree is the wide layout's:
taps and copies of the clock gates for each region, the far SRAM gates on
branches of their own, delay buffers that bring every branch to the
latest, and every macro clock pin a sink of the balance.

The longest way from the pin runs about 960 um up the channel and 950 um on
to the north band, against 2,815 um on the wide layout, whose insertion was
3.397 ns against the 3.5 ns limit. Its stages, estimated before the tree
from release 1.7's routed stage delays at the slow corner (``make
clock-ways``, run I5): the port's wire 0.10 ns, the root driving 960 um
0.45 ns, a spine buffer driving 950 um to three drops 0.55 ns, the drop
0.52 ns, a gate 0.58 ns and a leaf tree of two levels 0.65 ns, 2.85 ns to
the latest register, with 0.4 to 0.5 ns more for the balance's tolerance
and the routed wires. A repeater halfway on the two long spine wires, as
the wide layout has on its spine, would add 0.3 ns, so only spine wires
over 1,000 um take one.

Power
-----

Release 1.5 drew 129.5 mW at 80 MHz and 161.7 mW at 100 MHz on the bench's
workload, of which 48 and 60 mW are the limits' estimate for the SRAMs and
no design change moves. Of the block's own 81.5 mW at 80 MHz, 32.7 mW was
the SRAMs' clock pins, whose views charge 13.81 pJ (2 kbyte) or 9.59 pJ
(1 kbyte) on every edge whatever the chip select, and 16.5 mW the clock pins
of the 4,758 flops on the free-running clock, most of them enable registers
that load a few times a record (``runs/power-1.rst``). Release 1.6 gates
both.

SRAM port clocks
~~~~~~~~~~~~~~~~

Each port's clock passes a gate in the SRAM wrapper, open in the cycles in
which the port is selected and in the cycle after each. The macro registers
``csb`` on the rising edge and keeps its wordline, and on port 0 its write
drivers, on while the clock rests low, so the edge after the last selected
one must sample the select high before the clock stops. A flag for each
port holds the last cycle's select, and it resets to 1, so that while
``rst_n`` is low and at the first edge after the core's reset the ports are
clocked with their selects high. ``scan_en`` opens the gates, so the macros
are clocked in shift as before. The read registers stay on the free clock,
since behind the read gate they spread along the macro's read edge.
``formal/sram_gate.sby`` proves that no selected cycle is gated and that the
last edge before a stop samples the select high, after a reset too.

In the tree an SRAM gate is no register gate. It stands beside the pin that
it drives, outside the halo. A gate within ``sram_clock_reach`` (200 um) of
a leaf buffer's driver takes the place of a leaf buffer: its clock comes
from the input net of the leaf buffer whose driver is nearest, and never
from a net that drives registers, so the macro pin keeps the registers'
depth. No delay buffer stands ahead of such a gate, and the balance counts
its macro pin as a sink of its tap's branch.

A gate farther away has a branch of its own, which starts at a tap's level:
a ``buf_16`` (``clock_sram_buffer``) beside the drop of the gate's band in
its column, or the centre band's drop where the column has none, drives
the feed down the channel to the gate. The branch carries no registers and
is balanced like a tap, by delay buffers ahead of its buffer in the centre
band, so none stands at the far end of a channel crossing. A crossing of a
macro row is about 446 um of met4, which the kit's antenna ratio allows
only on a ``buf_16`` input (371 um of met4 without a diode) or on a smaller
cell with a diode, and the gate at the far end is guarded by the trunk's
antenna mend. In release 1.7 six gates have such a branch (rec0 and rec1
``clk0``, res0 ``clk0`` and ``clk1``, res1 ``clk1``, tmpl1 ``clk1``),
with three or four ``clkbuf_2`` each at the tree stage
(``runs/cts-5.rst``). Hung below a tap's leaf level, as in release 1.6,
these pins ended 0.30 to 0.50 ns after the tap's registers at ss. Every
macro clock pin is a sink of the balance, at the tree stage and on the
routed tree. The feeds of all gates are clock trunk nets, routed on met4 and
met5 by the trunk's own pass.

The routed balance leaves a branch within ``clock_pad_steps`` (1.5) delay
buffers under its target, about 0.30 to 0.40 ns at ss, so that the
registers stay within the register budget of ``runs/cts-5.rst``: 0.50 ns of
spread and 3.40 ns of insertion in the clock check at ss, under its limits
of 0.6 and 3.5 ns.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

The idle register groups of the sequencer, the solver, the event queue,
the ingest and the stores' write registers have a gate each, 29 in all,
whose enable is the group's former load condition, and the registers
behind a gate load at every edge of their clock. The detector's history
and the pass-through stay on the free clock, since they shift in every
cycle. The MAC's and solver's multiplier inputs are registers that hold
between uses, so no operand isolation is needed. With fewer registers on
the free clock a tap serves at most 100 sinks, or most band columns would
take one tap with a deeper leaf tree. A tap's or gate copy's registers also
lie within 500 um along a band (600 um in the square outline), since a gate
whose registers spread wider takes a leaf tree one level deeper, later than
every other branch, and the balance brings every branch to it.

ECO procedures
--------------

An ECO on the routed base has two stages, an edit of the base's final
database and a route of what it changed, built from ``eco/procedures.tcl``.
The table gives the procedures of an ECO that adds cells. A metal-only ECO
uses spares in their place (see below).

=====================  ========================================================
stage and order        procedures
=====================  ========================================================
edit, signals          ``registers``, ``register`` and ``nearest_copy``, the
                       copy of a signal of the same sense with a pin nearest
                       a point (``signal_root``, ``signal_copies``).
edit, cells            ``new_cell``, ``new_net`` and ``connect``, then
                       ``remove_fill`` around each target and
                       ``place_new_cells``, which legalizes the new cells only.
edit, registers        ``nearest_clock_net``, ``read_scan_chains``,
                       ``scan_chain_gap``, ``join_scan_chain`` and
                       ``write_scan_chains``, then ``cell_nets`` and
                       ``write_changes`` for the route stage.
route                  ``read_changes``, ``base_pin_vias``, ``route_changed``
                       (trunk aside), ``extract`` and ``eco_figures``.
route, rounds          ``repair_changed``, then the last three above, up to
                       ``eco_rounds`` while the ECO's own paths miss a margin.
route, checks          ``eco_antenna_check``, ``check_trunk`` on the
                       ``trunk_wires`` from before routing, ``restore_fill``.
=====================  ========================================================

A trial on this release's base before the spare cells put a buf_2 on the
3 um D net of ``u_detect.history[1][1][14]``, routed in 100 s on 4 threads
with 0 violations. Only that net and the new one differ from the base's
final DEF. The ECO paths kept 10.290 ns of setup and 0.230 ns of hold slack,
so the round repaired nothing. Its edit read the slow corner only, since
``clock_source`` then failed with both corners read (it takes the first
library's cell since). With the hold margin raised to 1.0 ns it added three hold buffers. The
antenna check found 0 pins, no trunk wire moved, and ``check_trunk`` failed
on a snapshot with one shape moved by one unit. A scan register was clocked
and stitched into chain 6 but not routed. Vias into macro pins, slew and
setup repair, a second round and a copy other than the net itself from
``nearest_copy`` were not exercised.

Metal-only ECO
--------------

After the masks are made, a change is made in metal alone: no cell is
added, removed, moved or resized, fill included, and only the wiring and
vias from the cells' pins up to met4 change. Met5 and via4, which carry the
clock trunk and the straps, stay as they are. ECO 2 of release 1.4
(single-pass pulse records, ``eco/single_pass.patch``) is made this way, in
two stages of its own build (``make eco2``), and the rest of this section
describes it. Its scripts, patch and configuration build from release 1.4's
commit, 08b3a90. From release 1.5 the change is in the RTL, and of the
ECO's scripts only the general procedures of ``eco/procedures.tcl`` stay.

The edit (``eco/single_pass.tcl``) reads release 1.3's final database and
finds what it changes by query and structure. Registers are found by their
RTL names, which synthesis keeps. A net inside the logic is found by its
function. Of the nets in front of every register that the RTL's signal
feeds, the one whose truth table over the named registers equals the RTL's
term is taken, and the registers that it reaches are checked against the
RTL's list. The truth table comes from the library's pin functions, over
every value of up to eight register bits.

.. list-table:: What the edit finds, and how
   :header-rows: 1

   * - RTL
     - found as
   * - the kind decode at the first beat
     - every load of ``beat_user[7]`` and of port ``s_axis_tuser[7]``,
       through buffers, that is not a register pin
   * - the first beat, and the settings' write enables of each record-store
       buffer
     - the net in front of ``sel_pixel`` with the function of
       ``beat_take`` and not ``active``, and the nets in front of each
       buffer's ``rec_pixel`` with the function of ``capture_meta`` and
       ``write_buf``
   * - the sequencer's re-detect decision
     - the net in front of ``det_start``, ``det_wait``, ``pass_detect`` and
       the command's detect bit whose function over ``step``, ``iteration``
       and ``count`` stops a re-detect

The decode reads bit 7 AND bit 6 in place of bit 7, so kinds 00 and 10
decode as 00 and kind 11 stays unknown. Three spare flops with a mux each
hold ``sel_single`` and the two ``rec_single`` bits, and a mux on the
sequencer's term forces it high for a single-pass record, its other input
on the group tie's high output.

``pick_spare`` takes the free spare of a kind whose distances to the pins it
will join add up least, and marks it used. A function that no spare kind
gives is built from those that do (AND is a NAND and the group's inverter,
OR with a constant is a mux with the tie's high output). A used spare's
inputs leave its group's tie net, and its unused inputs stay on it.

A spare's new loads on a net of the base are kept light. Each input takes
the copy of its signal that a far load slows least, by the driver's drive
resistance and the way to it, and a weak flop output hands its new loads to
one spare buffer. The wires are then estimated from the placement against
0.37 ns, and a new net that misses drives its far loads through a chain of
spare buffers on the way, each stage no longer than its driver can take
(800 kOhm um over its drive resistance). A spare flop drives its loads
beyond its own mux through its group's buffer, and only flops within 60 um
of a leaf buffer are taken.

Each spare flop's ``CLK`` leaves the tie and joins the nearest leaf net of
the core clock that has no gate in front of it, found from the leaf buffers.
Its ``SCE`` and ``SCD`` join scan in metal, between the two neighbours of a
chain nearest it, and the next register of the chain takes the flop's
buffered output.

The route (``eco/metal_only.tcl``, with ``eco/metal_route.tcl``) writes the
edited design to DEF and starts a scratch session in which every other net
is special wiring, so the router neither moves nor routes it. There the
changed nets are routed on met1 to met4, with the router's antenna repair
limited to bridges, and their wires replace their own in the database. A
changed net keeps its wire unless that wire still runs to a pin that the
edit took from it (a tie net, mostly), and gets a branch to its new pins.
The stage then checks that only the changed nets' wiring differs and only
on li1 landings, mcon, met1 to met4 and their vias, that no new met4 lies
on a reserved track, that every cell is as before, that the trunk is
unchanged, and that the open antenna checker passes. It extracts the wires,
fails on a miss of setup, hold, slew or load on the ECO's paths, and reports
the leaf nets that took a flop. The base has no metal fill, so none is
renewed.

Sign-off's ``[frozen]`` in ``signoff/pfit_eco2.toml`` holds ports, pins,
outline, placement, base layers and the clock tree (with the three flops
excepted), and holds met5 and via4. Sign-off names those kept layers in
``layers``, so the layers that the ECO changes stand outside it. The goals
allow no added, removed, moved or resized cell and at most 60 rerouted nets
(the edit changes about two nets for each of 20 spares and a few nets of the
base).

