mutants-1: the testbench against the mutant draw
================================================

``signoff run signoff/pfit.toml --only lock,design,bench,coverage,mutants``
passed its bars on the first draw, with five survivors. Each survivor was
applied by hand to a copy of the RTL and run against every testbench run.

::

   PASS  mutants      2 of 2 items passed, 366 s
         note: survivor 20 (all): rtl/pfit_ingest.sv:190: u_ingest.overrun stuck at 0 in '!overrun', in the logic of u_ingest.tmpl_wr_en
         note: survivor 92 (control): rtl/pfit_ingest.sv:113: 'mode == MODE_TEMPLATE' stuck at 1, in the logic of u_ingest.pending_set
         note: survivor 94 (control): rtl/pfit_seq.sv:577: '(fit.t1 == j[1:0]) && (fit.t2 == k[1:0])' stuck at 1, in the logic of u_seq.gram
         note: survivor 97 (control): rtl/pfit_detect.sv:161: u_detect.stage3_last is never reset
         note: survivor 99 (control): rtl/pfit_detect.sv:540: '!start' stuck at 1 in 'quarter_valid && !start', in the logic of u_detect.found_valid

Survivor 92 makes a well-formed record of another kind mark the phase named
by its ``tuser[1:0]`` as valid, so a pulse record after a short or long
template record is fitted when it must be discarded. The malformed run now
sends such records after each bad template record and checks that they give
no event. The strengthened testbench fails on the mutant (13 failing
checks, seeds 1 to 6) and passes on the RTL. In the next run 92 was caught
by ``test=malformed`` (46 caught, 1 proved equivalent, 1 set aside, 4
survived, 5 min 47 s).

The other four change no output under any input that the specification
allows, so no test can catch them. Each is now proved so. The sign-off
check still lists them as survivors, as it cannot use these proofs.

Arguments
---------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - why no output shows it
   * - 20
     - The overrun beats of a long template record are written into the phase
       that the record has just voided, and pulse records are discarded until
       a well-formed record of that phase rewrites all 512 words. Nothing
       reads the bank meanwhile.
   * - 94
     - The mutant applies to the unrolled pair (3, 2) alone, and the fit
       schedule forms the cross term of ``sum_a`` only with templates 3 and
       2, so the condition is already true whenever it is used.
   * - 97
     - The register's input is zero while its feeder is in reset, and the
       core reset synchronizer holds the reset over at least one clock edge,
       so the register is cleared by that edge. It could show only with
       ``test_mode`` high and a reset pulse between two clock edges.
   * - 99
     - The sequencer starts a detect pass only after the detector's ``done``
       for the last one, and the detector's pipeline is empty by then, so
       ``start`` never meets a pending result.

Proofs
------

The proofs lie in ``formal/`` and run with SymbiYosys and Yosys's
SystemVerilog front end. ``make formal`` (``formal/formal.mk``) runs all
five and writes results and traces to ``build/pfit/formal``; one proof runs
alone as ``FORMAL_BUILD=$PWD/build/pfit/formal sby -f --prefix
build/pfit/formal/NAME formal/NAME.sby`` once make has written its inputs.
The mutants are copies of the RTL made there by sed, as are copies of the RTL
without its concurrent assertions, which the front end does not read. Each
proof file
has two runs: ``proof``, which must pass, and ``counter``, which takes the
same script to a bad input and must fail, so every script has been seen to
find a fault. Anything else, an undecided result included, fails the target.

Equivalence proofs put the unit and its mutant side by side on the same
inputs, from one arbitrary start state. Invariant proofs run on the whole
block with the mutant in place. Their sample data, trigger tests, detector
and solver results are cut free (any value at every step), as are the buffer
flags in ``detect_start``. This can only add behaviour, so a proof on the cut
model holds for the block. The SRAM macros are black boxes whose read data
are free.

.. list-table:: Assumptions
   :header-rows: 1
   :widths: 35 65

   * - assumption
     - reason
   * - ``scan_en`` and ``test_mode`` low
     - functional mode (interface specification, Scan). The counter run of
       ``detect_reset`` leaves ``test_mode`` free.
   * - core reset low from the start until the first clock edge
     - reset at power-up, as in every testbench run. Register start values
       are otherwise free.
   * - ``clk`` changes at every step (block models)
     - one free-running clock drives all the logic in the cone. ``ring_clk``
       and both resets change at any step.
   * - core reset sampled at clock edges (``seq_equal``, ``ingest_stale``)
     - the synchronizer (``pfit_reset_sync``) asserts the core reset at once
       and releases it at the second edge after ``rst_n`` rises, so every
       core reset is seen at an edge. ``detect_reset`` models the
       synchronizer and the asynchronous reset in full.

.. list-table:: Results (``make -j 3 formal``, 49 s in all)
   :header-rows: 1
   :widths: 8 18 40 34

   * - mutant
     - proof file
     - proof run
     - counter run
   * - 94
     - ``seq_equal``
     - sequencer and mutant equal at every output and register. abc pdr,
       unbounded: PASS, 38 s
     - the same change at row 2, column 1, where the (3, 2) sum lands in
       ``solve_g[2][1]``: FAIL at step 35, 46 s
   * - 97
     - ``detect_reset``
     - reset synchronizer and both detectors, asynchronous reset (multiclock).
       ``done``, ``done_count`` and the registers feeding ``stage3_last``
       equal always, ``stage3_last`` whenever the reset is released. abc
       pdr, unbounded: PASS, under 1 s
     - ``test_mode`` free: FAIL at step 2 (under 1 s), a reset pulse
       between two edges through the bypass, after which only the mutant
       holds ``stage3_last``
   * - 99
     - ``detect_start``
     - block with the mutant detector: ``start`` and ``quarter_valid`` are
       never high together out of reset. smtbmc z3, k-induction over 12
       steps (6 clock cycles) with lemmas on the sequencer, the datapath
       and the detector: PASS, 6 s
     - a sequencer whose passes complete at once: FAIL at step 11 (3 s), a
       lemma (the sequencer leaves the pass state while it waits for the
       detector)
   * - 20
     - ``ingest_stale``
     - ingest and mutant: every register but ``tmpl_wr_en`` equal, the
       mutant writes only in addition, and while any word holds data that
       only the mutant wrote, no pulse record is held or taken in. smtbmc
       z3, k-induction over 6 steps with lemmas on the beat index: PASS,
       under 1 s
     - both copies take pulse records while a phase is void: FAIL at step
       647 (abc pdr, 47 s), a pulse record taken in after a long template
       record
   * - 20
     - ``template_reads``
     - block with the mutant ingest: the template bank is read only while a
       buffer flag of ``rec_full`` is set, in that cycle and the one
       before. smtbmc z3, k-induction over 12 steps with lemmas on the
       sequencer and the datapath: PASS, 4 s
     - a sequencer that starts a record with no buffer full: FAIL at step
       7 (1 s), a lemma (a record held with no flag set)

With the lemmas, the counter runs of ``detect_start`` and
``template_reads`` stop at a lemma before the property. Before the lemmas
were added the same bad inputs broke the property itself, found by abc pdr
at step 97 (30 s) and at step 569 (7 min 50 s).

Survivor 97 is proved at the detector's outputs. The script checks with
Yosys's selection that ``found_valid``, ``found_onset`` and ``found_phase``
lie outside the fan-out of ``stage3_last`` in both copies, and the proof
covers that fan-out (``done_count`` and ``done``) with its feeders.

Survivor 99 follows from its invariant: the mutant's ``found_valid`` differs
from the original's only in a cycle with ``start`` and ``quarter_valid``
both high, and the mutant has no such cycle.

Survivor 20 follows from its two proofs together. A template write reaches
the macro one cycle after the ingest's write output, so a word differs
between the two designs from one cycle after a write that only the mutant
makes until one cycle after a write that both make. ``ingest_stale`` shows
that ``rec_full`` is zero in every cycle in which the word is stale, and
``template_reads`` that every read has ``rec_full`` set in its own cycle and
the one before. No read therefore sees a differing word, and the two
designs run alike.

No proof contains a 64-bit sum: the datapath and the solver are cut.

What did not work
-----------------

- abc pdr without lemmas had no answer on ``detect_start`` after 24 minutes
  or on ``template_reads`` after 18, and on ``ingest_stale`` it counted
  through the beat index, 270 frames in 30 s, without closing.
- Two whole detectors side by side for 97 did not finish: abc pdr timed out
  in its first frame after 4 minutes, and z3 k-induction was still at step
  3 after 10 minutes. The proof now compares the path of ``stage3_last``
  alone, with the structural check for the other outputs.
- ``make -j`` stalled the first time, because SymbiYosys took make's job
  slots and waited for more. The target clears ``MAKEFLAGS`` for it.

Sign-off after the proofs
-------------------------

The testbench and RTL are unchanged, and ``signoff run signoff/pfit.toml
--only lock,design,bench,coverage,mutants -j 4`` gave the same verdict (46
caught, 1 proved equivalent, 1 set aside, 4 survived):

::

   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 290 s
         note: survivor 20 (all): rtl/pfit_ingest.sv:190: u_ingest.overrun stuck at 0 in '!overrun', in the logic of u_ingest.tmpl_wr_en
         note: survivor 94 (control): rtl/pfit_seq.sv:577: '(fit.t1 == j[1:0]) && (fit.t2 == k[1:0])' stuck at 1, in the logic of u_seq.gram
         note: survivor 97 (control): rtl/pfit_detect.sv:161: u_detect.stage3_last is never reset
         note: survivor 99 (control): rtl/pfit_detect.sv:540: '!start' stuck at 1 in 'quarter_valid && !start', in the logic of u_detect.found_valid
