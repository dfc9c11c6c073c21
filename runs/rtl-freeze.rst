RTL freeze
==========

The RTL is frozen at commit ``a0741e3``, the last commit that changed
``rtl/``. From there on an RTL change needs a reason from a report, a review
or a failing test, and is recorded here.

At the freeze the whole sign-off run on the routed layout (signoff-5) passed
every check that rests on the RTL: bench, coverage (97.1% of lines, 94.8% of
branches), mutants (96.7% of the general draw, 85% of the control draw),
gatesim, size, equiv, rtl, structure and crossings. The synthesized netlist
has 33,732 cells at four lanes.

The outline comes from the trial placement of the frozen scan netlist, read
by the CI floorplan check and the rule report:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,770.12 x 1,360.00 um
   * - core
     - 2,749.88 x 1,338.24 um, aspect ratio 2.05
   * - utilization
     - 44.8% placed (after the scan swap and taps, before the clock tree),
       47.5% routed

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - commit
     - change
     - reason and checks
   * - d2196f1
     - trigger count in empty events (``rtl/pfit_seq.sv``, the model and
       the bench)
     - Released as ECO 1 of release 1.2, since the host's live-time
       accounting needs the count (``doc/interface.rst``, Events).
       The patch of that release was applied as it stood, so the RTL equals
       the copy that release 1.2's sign-off ran (bench, coverage, mutants,
       equiv and rtl on the ECO). The bench runs ``empty_counts`` after
       ``amplitude``. The netlist has 33,434 cells (``synthesis-2.rst``).
   * - bca3150
     - single-pass pulse records, kind 10 (``rtl/pfit_pkg.sv``,
       ``pfit_ingest.sv``, ``pfit_seq.sv``, ``pfit.sv``, the model, the
       bench, ``design.json`` and the proof wrapper ``formal/seq_equal.sv``)
     - Released as ECO 2 of release 1.4 (``doc/interface.rst``, Record
       stream). The patch of that release was applied as it stood, so the
       bench and model equal the locked copies and the RTL equals the copy
       that release 1.4's sign-off ran. At 12.5 ns the netlist has 33,636
       cells, as the patched copy had (``synthesis-3.rst``).
   * - 186e589
     - the detector's onset stage (``rtl/pfit_detect.sv``): a register
       loaded with ``fraction_m - 1`` beside ``quarter_m``, both crossings
       taken past the lead side by side, the rounding picking one
     - The 100 MHz sign-off's worst path, 0.219 ns at the slow corner, ran
       from ``u_detect.quarter_count[2]`` to ``found_onset[4]`` through the
       rounding's select, a decrement, a compare and a subtraction
       (``speed-2.rst``). Same cycle and outputs, proven against the former
       stage by ``formal/detect_onset.sby`` (``make formal``). Bench 16 of
       16 with unchanged cycle counts; 10 registers more.
   * - 91d60a9
     - a clock gate on each SRAM port (``rtl/pfit_sram_512x32.sv``,
       ``pfit_sram_256x32.sv``, ``scan_en`` through the three stores and
       ``rtl/pfit.sv``), open in the port's selected cycles and in the cycle
       after each, with flags that reset to 1
     - The SRAM clock pins drew 32.7 mW of the block's 81.5 mW at 80 MHz,
       charged on every edge whatever the chip select, with the ports
       selected in 2% to 64% of the cycles (``power-1.rst``). The cycle
       after a selected one is clocked because the macro keeps its wordline,
       and on port 0 its write drivers, on while its clock rests low, so the
       port must sample its chip select high before its clock stops; the
       reset value gives that edge after a reset. Scan shift opens the
       gates. Bench 16 of 16 with unchanged cycle counts.
   * - acb5689
     - register clock gating in the sequencer, the solver, the event queue,
       the ingest and the write registers of the stores (``rtl/pfit_seq.sv``,
       ``pfit_solver.sv``, ``pfit_event.sv``, ``pfit_ingest.sv``,
       ``pfit_tmpl_bank.sv``, ``pfit_rec_store.sv``, ``pfit_res_store.sv``,
       ``pfit.sv``) and the proof wrappers ``formal/seq_equal`` and
       ``formal/ingest_stale``
     - Release 1.5's sign-off power at 80 MHz puts 16.5 mW of the 21.6 mW
       in flops on the free-running clock, most of it in enable registers
       that load a few times per record. Same cycles and outputs. See
       Register clock gating below.
   * - cfe9776
     - the ring side of the update handshake (``rtl/pfit_ring.sv``): the
       request and the ring domain's synchronizer of the acknowledgement
       are cleared by either reset, and the core's arming count is gone
     - The testbench's ``test=core_reset`` failed (from the specification's
       lock): an update raised while ``rst_n`` was low stayed requested
       through the reset, and its acknowledgement without a copy swallowed
       the controller's repeat 8 cycles after the release, so the core copy
       stayed at its reset values. Bench 16 of 16 with unchanged cycle
       counts, and the ring update unit bench (``make ring-update-unit``),
       which fails on the former unit. Five registers fewer; 34,935 cells
       (``ring-reset-1.rst``).

Register clock gating
---------------------

Release 1.5's sign-off power at 80 MHz (workload run) is 129.5 mW, of which
21.6 mW is in the 9,041 flops and 15.4 mW in the clock tree's buffers. The
4,758 flops on the free-running clock draw 16.5 mW, and 2,897 of them
toggle in under 1% of cycles (9.35 mW). A flop on the free clock costs
about 3.2 uW and one behind a gate about 1.2 uW. The largest idle groups
are enable registers: ``u_seq.gram`` (320 flops), ``u_event.queue`` (256),
``u_solver.factor`` (192) and the amplitude, pivot, correlation, command
and event-word registers of the sequencer and the solver. The write
registers of the stores and of the ingest load only while a record streams
in or a residual is written, and their outputs toggle in 3 to 5% of
cycles.

Each such group now has its own clock from ``pfit_clock_gate``, as in
``pfit_mac.sv``. The gate takes the group's former load condition, and the
block behind it loads at every edge of its clock. Where a group has two
kinds of load (a dropped row or a new result, a new division or a division
step), the block tells them apart by the state and not by the load
condition again, so that every term of the new logic can change an output.
``scan_en`` reaches the sequencer, the solver, the event queue and the
ingest through ``pfit.sv``. None of the gated flops has a reset.

.. list-table:: Gated groups (29 gates)
   :header-rows: 1
   :widths: 18 30 40 12

   * - unit
     - gates
     - registers
     - flops
   * - ``u_seq``
     - settings, command, onset, amp, sums, energy, push
     - record settings, ``pass_cmd``, ``onset`` and ``phase``, ``amp``,
       ``corr`` and ``gram``, the three energies and the trigger count,
       ``push_word``
     - 896
   * - ``u_solver``
     - operand, part, product, divisor, divide, partial, pivot, forward,
       factor, amp
     - multiplier operands, parts and product, divider, ``partial_row``,
       ``pivot``, ``forward``, ``factor``, ``amp``
     - 947
   * - ``u_event``
     - one for each queue entry, data
     - ``g_entry[i].word`` (the former ``queue``), ``evt_data``
     - 320
   * - ``u_ingest``
     - beat, meta
     - the store write words, the settings of both buffers
     - 183
   * - ``u_tmpl_bank``
     - one for each pair of macros
     - write mask, address and value
     - 116
   * - ``u_res_store``, ``u_rec_store``
     - one for each write register set
     - write address and data
     - 121

Release 1.5's table gives these groups 8.27 mW at 80 MHz. At the per-flop
figures above, gating them saves about 5 mW in the flops, before any saving
in the clock tree. The enable paths are short: on the synthesized netlist
at 10 ns with ideal clocks the worst new gate input has 3.15 ns of slack
(``evt_ready`` to the event data gate, from its 5.6 ns input budget), and
every enable from inside the core has at least 4.8 ns.

Groups left on the free clock:

- ``u_detect.history`` (476 flops, 1.67 mW, toggling in 4.8% of cycles) and
  the detector's other idle stages (``window_end``, the fraction and
  quarter stages, ``running``) shift or recompute every cycle and have no
  load condition. A gate would need a new enable that also flushes the
  history after a reset, and such an enable held high behaves as the
  present design, which the mutant check can never see.
- The detector's ``result_*`` and ``search_*`` registers (78 flops, about
  0.16 mW). Their load condition ``take`` runs through the tap compare,
  and a ``scan_en`` port on the detector would change the wrappers of
  ``detect_reset`` and ``detect_onset`` as well.
- ``u_solver.acc`` (32 flops), whose load condition runs through the pivot
  test and would arrive late at a gate, and groups under 16 flops such as
  ``u_seq.fit`` (13).

Operands
~~~~~~~~

The multiplier and divider inputs are already quiet, so no operand
isolation was added. In the MAC every multiplier operand is a register on
the datapath clock, which runs only during a pass (81% of cycles in the
workload). Passes that do not use a product feed it a zero template or a
zero amplitude, and the operand registers toggle 0.039 to 0.075 times per
cycle. In the solver ``mul_x`` and ``mul_y`` toggle 0.0008 times per cycle,
the parts 0.0003 to 0.0013 and the divider's remainder 0.0128, all in
cycles whose results are used.

Checks
~~~~~~

``signoff run signoff/pfit.toml --only design,bench,coverage,mutants -j 4``
on the RTL with both the SRAM port gates and these register gates (run
fn5, at c1dc795) passed: bench 16 of 16 with the same figures (single
pulse 881 cycles, four pulses 4777, single pass 3343, single pass single
pulse 873, 4 lanes), coverage 97.1% of lines and 94.5% of branches,
mutants 96.7% of the general draw and 85% of the control draw. Release
1.5's survivors 20, 97 and 99 survive as 20, 100 and 101, and the
condition of its 94 in ``u_seq.gram`` is now drawn and caught. No mutant in
a gate's enable or a gated block survived:

::

   PASS  mutants      2 of 2 items passed, 598 s
         note: survivor 20 (all): rtl/pfit_ingest.sv:200: u_ingest.overrun stuck at 0 in '!overrun', in the logic of u_ingest.tmpl_wr_en
         note: survivor 94 (control): rtl/pfit_sram_512x32.sv:25: u_rec_store.g_macro[0].u_sram.read_was_selected inverted
         note: survivor 100 (control): rtl/pfit_detect.sv:161: u_detect.stage3_last is never reset
         note: survivor 101 (control): rtl/pfit_detect.sv:550: '!start' stuck at 1 in 'quarter_valid && !start', in the logic of u_detect.found_valid

Survivor 94 is in the SRAM wrapper: the read flag resets to 0, so a read
port that was selected at the last edge before a reset is left with its
select high and its clock stopped. The SRAM models cannot show it, since a
read port stopped so changes no data in them, and a read register on the
read port's clock (9cfdf60, fn3 without this survivor) left the gate's net
with 274 slew misses in layout run i1, so it was taken back (c1dc795). The
proof ``formal/sram_gate.sby`` answers it: its run ``counter_reset``, with
both flags reset to 0, fails at step 1 (``make formal``).

Synthesis at 10 ns meets the clock with 0.03 ns to spare (0.02 ns before).
The netlist has 29 more clock gates, and 6,736 of its 8,932 flops are
behind a gate, against 4,153 before. On the layout's count the share goes
from 4,283 of 9,041 (47.4%) to about 6,866 (75.9%), pending a new layout.

.. list-table:: Cells by unit at 10 ns
   :header-rows: 1
   :widths: 28 24 24 24

   * - unit
     - release 1.5
     - before (SRAM port gates)
     - after
   * - ``u_mac``
     - 13,084
     - 13,336
     - 13,026
   * - ``u_solver``
     - 8,469
     - 8,636
     - 8,098
   * - ``u_detect``
     - 4,279
     - 4,245
     - 4,452
   * - ``u_seq``
     - 4,254
     - 4,177
     - 4,163
   * - ``u_ring``
     - 2,969
     - 2,943
     - 2,962
   * - ``u_event``
     - 931
     - 897
     - 509
   * - ``u_ingest``
     - 582
     - 577
     - 478
   * - ``u_tmpl_bank``
     - 403
     - 428
     - 285
   * - ``u_res_store``
     - 234
     - 246
     - 162
   * - ``u_rec_store``
     - 156
     - 168
     - 124
   * - other
     - 303
     - 300
     - 261
   * - total
     - 35,664
     - 35,953
     - 34,520

The gated groups lose their hold multiplexers, since the flops with an
enable pin are barred in synthesis. ``u_mac`` and ``u_detect`` are
unchanged, and their counts move because the latest path moved from the
solver's multiplier to the detector's group maxima.

``make equiv`` proves the netlist equal to the RTL (exit 0). ``make -j 3
formal`` on the merged RTL passes all seven proofs, the SRAM gates' among
them, in 6 min 0 s, and each counter run fails as it must. ``seq_equal`` and ``ingest_stale`` compare a unit with a mutant of itself,
and now read the clock gate and its cell model, tie ``scan_en`` low and run
with ``multiclock on`` and the toggling clock of ``clock_toggle.v``. This
doubles the steps, so ``ingest_stale`` looks 12 steps deep. In both proofs
the core reset now also acts between clock edges, where ``mutants-1.rst``
had it sampled at the edges.

.. list-table:: Proof times
   :header-rows: 1
   :widths: 20 40 40

   * - proof
     - proof run
     - counter run
   * - ``seq_equal``
     - PASS, abc pdr, 4 min 37 s (38 s before)
     - FAIL at step 69, 4 min 44 s (step 35, 46 s before)
   * - ``ingest_stale``
     - PASS, smtbmc k-induction, 4 s (under 1 s before)
     - FAIL at step 1045 (abc pdr), 3 min 32 s (step 647, 47 s before)

Not checked: power on a new layout, gatesim and timing after the clock
tree. The unit testbench ``tb/unit/solver_tb.sv`` ties the solver's new
``scan_en`` pin low.
