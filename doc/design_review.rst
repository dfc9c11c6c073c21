Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
plan or the specification, and the test or run that covers it. Rows DR-1 to
DR-15 come from the review of the first plan, rows R2-1 to R2-4 from a
second review, and rows R3-1 to R3-4 from the review of the changed fix for
DR-7: stubs on reserved tracks within 1.2 um of a macro edge at a used pin,
and every reserved track that meets a macro closed in the abstract.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A template record written straight into the bank while one record is
       fitted and another waits meets the fitter's reads at the same
       address, and both records are fitted with a mix of templates.
     - A template record is held at its first beat until every earlier
       record has sent its last event. A template applies from the next
       record in stream order.
     - testbench run ``test=reload``
   * - DR-2
     - high
     - With a toggle request, a ring reset alone starts a spurious copy
       after an odd number of updates. A ring reset during the copy leaves a
       random mix in the core copy.
     - Four-phase level handshake, idle at both resets. The segment's data
       registers have no ring reset, so a copy is whole or absent.
     - testbench runs ``test=core_reset`` and ``test=ring_reset`` (pass)
   * - DR-3
     - medium
     - Subtraction and energy in one pass need three products on two
       multipliers, and a single-pulse record then takes 4.3 pass times.
     - The second multiplier squares the residual when one pulse is
       subtracted. After a two-pulse subtract the energy takes its own pass.
     - workload figure ``single_pulse_cycles``
   * - DR-4
     - medium
     - The quarter-sample phases leave a dipole at a large pulse's rising
       edge. The re-detect finds it at the same onset and the Gram matrix is
       singular.
     - The re-detect ignores crossings within ``window`` samples after each
       fitted onset. The solver drops a pulse whose pivot is below 1/16 of
       its diagonal.
     - workload run (large pulses at 1/8-sample offsets) and
       ``test=extremes`` (two pulses at one onset and phase)
   * - DR-5
     - high
     - Two macro rows fix the core width, and a 2:1 core at 45% would need
       about 600,000 um2 of cells.
     - Utilization stays at 45%. The outline takes the ratio that gives,
       set from a trial placement.
     - CI floorplan check (utilization and aspect ratio)
   * - DR-6
     - medium
     - An outline sized from the unscanned netlist ends near 52% after the
       scan swap and 56% after taps and repair.
     - Utilization is measured on the placed database after the scan swap
       and taps.
     - CI floorplan check
   * - DR-7
     - high
     - The macros block met4 over almost their whole width, so some used
       met4 pins lie on reserved tracks whatever the offset.
     - The rule applies outside the macro footprints. Such pins are reached
       by a via inside the footprint. Offsets are chosen by script.
     - rule report on the routed database. It misses: the via inside the
       footprint cannot clear the macros' own met3 obstruction by 5 nm, so
       each such pin keeps a 0.005 um met4 landing on its reserved track
       (56 shapes in release 1.2, 57 in release 1.3). Listed as open, and
       reviewed again as R3-1 to R3-4.
   * - DR-8
     - high
     - The macros' address and mask pins carry a 0.04 ns slew limit that no
       cell meets at the slow corner.
     - A strong driver beside each pin group, an SDC limit with its reason,
       and the pins listed for sign-off.
     - sign-off electrical check at the slow corner
   * - DR-9
     - low
     - A template word holds values ``n`` and ``n+4``. For some onsets its
       two values straddle a pair of cycles.
     - A second hold register per lane and template.
     - testbench run ``test=onsets`` (all residues mod 8, all phases)
   * - DR-10
     - low
     - About ten read-address wires a macro run through the channels.
     - The channel budget counts them.
     - congestion map at the first global route
   * - DR-11
     - low
     - The event word has 46 bits for amplitude and energy, and a first
       subtract pass can overflow where the final one would not.
     - The specification scales both fields and saturates every residual
       write by one rule.
     - testbench run ``test=extremes``
   * - DR-12
     - low
     - After a ring reset the segment is blind for two ring cycles, and a
       shift there is lost here but taken by the neighbours.
     - The specification states that the first shift taken is at the third
       ``ring_clk`` edge after ``ring_rst_n`` rises, to within one edge, and
       the controller shifts first at the fourth.
     - testbench run ``test=ring_reset``
   * - DR-13
     - low
     - With ``scan_en`` held at 0 in the flow, chain links are never
       hold-repaired.
     - The flow leaves ``scan_en`` free.
     - sign-off hold in ``shift`` at the fast corner (0.117 ns)
   * - DR-14
     - low
     - Taps alone would add 8,000 to 16,000 cells to the size figure.
     - The size figure is the synthesized netlist's cell count.
     - synthesis record in ``runs/``
   * - DR-15
     - low
     - A met4 strap pitch of 27.14 um drifts onto reserved tracks.
     - Met4 straps on a pitch that is a multiple of 3.68 um, at most
       2.78 um wide.
     - rule report on the routed database
   * - R2-1
     - high
     - An update raised while the core is in reset stays pending. The
       controller waits its hold time and shifts, and the core copies the
       segment in mid-shift when it leaves reset.
     - Either reset clears the ring side of the handshake, and the core's
       reset holds it until its release, so no request survives a core
       reset. The specification gives the bound at the ports, and the
       controller repeats the update 8 ``clk`` cycles after ``rst_n`` rises.
     - testbench run ``test=core_reset``, ring update unit bench
       (``make ring-update-unit``)
   * - R2-2
     - high
     - The relative pivot test passes a zero first pivot (a pulse at onset
       1,023, or a sum scaled to zero), and the solver divides by zero.
     - The pivot must also reach an absolute floor of 1,024, the first pulse
       included.
     - testbench run ``test=extremes``, solver unit test
   * - R2-3
     - medium
     - Onset and phase taken at a fixed threshold move by up to three
       samples with the pulse's amplitude, far more than the 1/8 sample that
       the fit assumes.
     - Onset and phase come from constant-fraction timing at half of the
       pulse's own peak. The threshold is used for detection only.
     - testbench run ``test=amplitude``, detector unit test
   * - R2-4
     - medium
     - An asynchronous core reset can corrupt a macro write, so template
       phases that the user expects to survive can be damaged silently.
     - Every core reset voids all four phases, and pulse records are
       discarded until all four are loaded again.
     - testbench run ``test=core_reset``
   * - R3-1
     - high
     - With these macros no x offset and no orientation that the rows allow
       (R0 or MY south, MX or R180 north) takes every used met4 pin off the
       reserved tracks: 70 pins lie on them now, and at best 58 would off
       the site grid. Each needs met4 outside the footprint, so the
       allowance relaxes the rule report's target.
     - A via into each such pin straddles the footprint edge, as deep as
       the macro's met3 obstruction allows, so its met4 landing reaches
       0.005 um past the edge (``runs/rules-4.rst``). It cannot remove the
       shape, and the reserved set stays as the specification words it. The
       rule stays open in ``signoff/pending``.
     - rule report on the routed database (57 shapes of 56 nets in
       release 1.3 and 56 of 54 in release 1.2, each 0.005 um; 177 of 79,
       up to 1.13 um, before)
   * - R3-2
     - medium
     - The technology LEF sets ``USEMINSPACING OBS OFF``, so a chip router
       spaces a wire from an obstruction 3 um or wider by 0.4 um, and the
       0.9 um openings beside such stretches leave no legal wire on the 8
       open tracks at the ends of the five runs.
     - The abstract's met4 obstruction carries ``DESIGNRULEWIDTH 0.3``,
       which holds since no block shape within 0.4 um of an open track is
       3 um wide.
     - ``make abstract-trial`` (one met4 net down each open track: 8
       violations before, none after), ``make lef-check``
   * - R3-3
     - low
     - The x offsets still minimise the used pins on reserved tracks, which
       no longer matters once those tracks are closed. Shifts of 0, 0, +1
       and +1 sites would give 68 open tracks and three equal channels of
       52.90 um, against 65 now.
     - Not done: it moves every macro and channel of the frozen floorplan.
     - floorplan check (65 open tracks)
   * - R3-4
     - low
     - The allowance names pins on a reserved track, but 39 of the stubs
       serve pins beside one (within a spacing).
     - Pins on or within a spacing of a track take the straddling via, and
       no shape serves a pin beside a track any more.
     - rule report on the routed database

The 100 MHz grade
-----------------

The plan for a second speed grade on the same layout (release 1.5) was
reviewed the same way. Rows SG-1 to SG-5 give its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SG-1
     - high
     - The flow times a free ``scan_en`` on ``clk`` with the records'
       budget. At 10 ns its tree of about 8,900 sinks misses by about
       1.1 ns, though sign-off never times it (``func`` holds it at 0 and
       ``shift`` runs at 40 ns), so repair would only upsize that tree. The
       flow's placement gate is a literal 0.625 ns.
     - The flow bounds ``scan_en`` by the 40 ns shift period at every
       register, with its reason in ``constraints/pfit_func.sdc``, and keeps
       its hold repair. The placement gate is 5% of the period.
     - ``runs/speed-1.rst`` (230 endpoints and -1.445 ns from ``scan_en``
       at placement before the fix), ``runs/speed-2.rst`` (none after)
   * - SG-2
     - high
     - Both configurations include one block file whose ``func`` mode has
       no period variable, so at 10 ns the 80 MHz sign-off's power check
       runs the workload at 12.5 ns against a 10 ns mode, and at 12.5 ns the
       100 MHz ``sdc`` check fails.
     - Both modes read ``CORE_PERIOD_NS``, which each top configuration
       sets in ``[vars]`` (12.5 in ``signoff/pfit.toml``, 10.0 in
       ``signoff/pfit_100mhz.toml``); the constraints stop without it.
     - SIGNOFF PASS of both configurations on one layout
       (``runs/release-1.5.rst``)
   * - SG-3
     - high
     - ``frozen`` against release 1.4 needs release 1.4's database, which a
       clean checkout of 1.5 does not build, and a comparison with
       ``handoff/pfit.lef`` compares 1.5 with itself once the views are
       renewed.
     - Release 1.4's views stay in ``handoff/release-1.4``, and
       ``checks/dropin_check.py`` compares the outline, each pin's layer,
       edge, position and order, and the open met4 tracks with that LEF.
     - ``make dropin-check`` in ``make signoff``; seen to fail on a moved
       pin, a pin on another layer, two pins swapped and a closed track
   * - SG-4
     - medium
     - If 100 MHz is missed, ``--release`` on its configuration fails, and
       a ``make signoff`` that chains the runs stops before the 80 MHz
       sign-off.
     - ``make signoff`` runs both configurations and every check even when
       one before it failed. Had 100 MHz been missed, ``--release`` would
       have run on ``signoff/pfit.toml`` alone, with the 100 MHz run
       recorded as SIGNOFF OPEN.
     - ``runs/release-1.5.rst``
   * - SG-5
     - medium
     - With the bench locked, a mutant of new logic that no locked run
       reaches stays a survivor, and a unit test or an own proof does not
       replace it in sign-off's count.
     - The one RTL change for timing, the detector's onset stage, has no
       term that the locked runs leave idle: both crossings are used
       whenever the rounding takes each value. Sign-off's mutant check was
       run on the new RTL before it landed.
     - sign-off ``mutants`` on the release 1.5 RTL

Power recovery (release 1.6)
----------------------------

The plan to gate the SRAM ports' clocks and the idle register groups was
reviewed for failures at limits, errors and mode changes. The review found
the SRAM read data used only under its tags, scan shift opening the gates
as the clocks run, an asynchronous reset unable to cut a gated pulse, and
the equivalence check taking clock gates as enables. The SRAM clock pins
draw 408 pJ a cycle, so the goals need about 60% of it, or savings in the
logic besides. Rows PW-1 and PW-2 give its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - PW-1
     - high
     - A port gated to its selected cycles only gets the edge that samples
       ``csb`` low and no later edge. The macro keeps its wordline, and on
       port 0 its write drivers, on while the clock rests low, so a write
       port keeps writing its last word, and the SRAM models return X on a
       read of that word. Residual word 255, the record store's last beats
       and template word 127 of the last phase are all hit in the workload.
     - Each port's gate is open in its selected cycles and in the cycle
       after each, so the macro samples ``csb`` high before its clock
       stops. The flags that hold the last cycle's selects reset to 1,
       which gives that edge after a reset. The SRAM models are unchanged.
     - ``formal/sram_gate.sby`` (PASS; the counter-run without the closing
       term fails at step 1); ``make sram-gate-unit`` (a burst, 300 idle
       cycles, reads of the last word, a reset after a write, scan shift;
       28 failures without the closing term); the locked bench on the RTL
       (run fn4) and sign-off's gatesim on the synthesized and final
       netlists at both grades (``runs/release-1.6.rst``)
   * - PW-2
     - high
     - The tree script takes SRAM clock pins only from the core clock net,
       moves every gate on ``clk`` to the middle of the band, and its
       balance counts no macro pin, so a gate that drives only a macro pin
       reads 0 ns and gets a delay buffer in each of 16 passes: 2 to 3 ns
       more insertion, about 1 ns of hold at ff on the SRAM inputs, and 300
       to 800 um of gated clock wire.
     - SRAM port gates are not register gates to the tree. Each stays
       beside its pin and takes a leaf buffer's place, fed from the input
       net of the nearest leaf buffer, and the balance counts the macro pin
       behind a gate as a sink. The six gates beyond the reach of a leaf
       level have a buffer of their own, and their pins are left out of the
       balance, since counting them left a tap's registers, among them the
       records' port registers, 0.55 ns early (run i12).
     - ``runs/cts-4.rst`` and ``runs/power-2.rst`` (no delay buffer ahead
       of an SRAM gate in the tree log); ``make clock-check`` listing the
       16 macro pins at ss and ff; sign-off hold at ff and SRAM read setup
       at 10 ns (``runs/release-1.6.rst``)

Clock closure (release 1.7)
---------------------------

The plan to bring the six far SRAM gates' pins into the balance, restore
the 100 MHz margin and bring the rule report back was reviewed against the
balance's tolerances, the antenna rule on channel crossings, and the bars
under which a layout is released. Rows CK-1 to CK-4 give its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CK-1
     - high
     - With every macro pin inside the registers' band the clock check at
       ss still reads about 0.596 ns of skew and 3.446 ns of insertion,
       since sign-off's register skew of 0.568 ns is read there with the
       5% late derate, and the balance's tolerances (two delay buffers of
       0.20 to 0.27 ns, leaf trees to 0.25 ns) allow about 0.65 ns.
     - A register budget derived from the balance's settings: registers
       within 0.50 ns and none later than 3.40 ns in the clock check at
       ss, measured after the tree stage and after the routed balance.
       ``clock_pad_steps`` goes from 2 to 1.5.
     - Clock check at ss and ff with the registers and the macro pins
       apart, ``runs/cts-5.rst``
   * - CK-2
     - high
     - Recovering the 100 MHz margin by moving clock arrivals after the
       balance moves a launch or capture by 0.14 ns, which the band cannot
       hold; setup fell from 0.374 to 0.091 ns when only the balance
       changed (runs i12, i13), and release 1.5's worst path was in the
       MAC.
     - The loss is split between clock and data on signoff-15, i12, i13
       and i16; the margin is taken from the data path by repair aimed at
       0.35 ns at 10 ns (sizing first), and the clock only within the
       register budget.
     - Sign-off setup at 10 ns and hold at ff, port skew in sign-off's
       clocks group (``runs/cts-5.rst``, ``runs/release-1.7.rst``)
   * - CK-3
     - medium
     - A far branch's delay buffers, or delay added on the routed tree,
       placed at the far end of a met4 channel crossing: a macro row's
       crossing is about 446 um, beyond what any clock buffer's gate short
       of ``buf_16`` meets under the antenna ratio, so the trunk's antenna
       mend stops the build, as in closure-1a, i14, i15 and tC.
     - A far branch's delay buffers stand at its top in the centre band,
       and its crossing ends on the SRAM gate, which the antenna mend
       guards with diodes; each feed's met4 runs measured against these
       lengths. The register taps of the outer bands keep theirs at the
       band end, where the mend now grows a failing ``clkbuf_16`` to a
       ``buf_16`` (run G stopped on one); moving them to the top left the
       last ``clkbuf_2`` driving the crossing (run H, taken back).
     - Trunk antenna mend on every build (the tree log), sign-off's
       antenna check (``runs/release-1.7.rst``)
   * - CK-4
     - medium
     - A layout that closes the clock but lands 56 or 57 reserved-track
       shapes could not be released under a bar of 55, while one that
       missed the clock would be released at 57; the count was 57, 55, 57,
       58 and 57 over the last five layouts, following the vias into SRAM
       pins that the router leaves out.
     - The release bar is release 1.6's figures, and release 1.5's is the
       aim, worked by net and pin: a pin whose via would land on a reserved
       track takes a met4 jog to the next track where the macro leaves
       room.
     - Rule report and ``make rule-compare`` (``runs/cts-5.rst``)

The plan for the square slot's derivative (release 1.8) was read against
the requirements with the outline's height budget, the nets that each band
carries and the reserved tracks that the outline leaves open. Rows SQ-1 to
SQ-3 give its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SQ-1
     - high
     - The height budget put 270 to 320 um of bands on top of 1,647 um of
       macros and 120 um of halos: a core 2,037 to 2,087 um high, and at a
       width over height of 0.95 a die of at least 4.03 mm2 against the
       3.77 mm2 limit.
     - The halos stand inside the bands, and the bands share the 314 um
       that the area limit leaves beside the rows (die 1,895.20 x
       1,982.88 um, 3.758 mm2).
     - Floorplan stage and ``make floorplan-check`` (in CI), the placed
       floorplan check, sign-off's die area and aspect goals
       (``runs/release-1.8.rst``)
   * - SQ-2
     - high
     - A column side's bands carry about 451 nets, 307 um of band on met3
       alone, more than 1:1 leaves, before local nets and the east
       column's read address pins that face the die edge; at the area
       limit the cells fill about 42.5% of the placeable area, not 45%.
     - The tall end of the aspect window, each band sized from its own
       count (``make band-count``: 51 to 75 nets a column and band, and the
       pass-through's 97 in the south band), met3 and met1 both as the
       bands' horizontal layers, and the east column mirrored so that its
       read address faces the channel; utilization stated as measured.
     - ``make band-count`` and the trial route by band in the floorplan
       study (``runs/floorplan-square.rst``); detailed route clean
   * - SQ-3
     - medium
     - The plan promised about 250 open reserved met4 tracks; the outline
       leaves about 143 to 156.
     - The abstract script counts the open tracks from the final outline,
       and the square's abstract and the integration notes give the count.
     - ``make abstract-trial`` and ``make lef-check`` on the square's
       abstract (``OUTLINE=square``)
