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

No test at the ports was found for the other four. Each was argued to change
no output under any input that the specification allows, by reading the RTL
and by probes in the testbench, not by a proof, so they stay listed as
survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - why no port shows it
   * - 20
     - The overrun beats of a long template record are written into the phase
       that the record has just voided, and pulse records are discarded until
       a well-formed record of that phase rewrites all 512 words. Nothing
       reads the bank meanwhile.
   * - 94
     - The mutant applies to the unrolled pair (3, 2) alone, and the fit
       schedule forms that cross term only with templates 3 and 2, so the
       condition is already true whenever it is used.
   * - 97
     - The register's input is zero while its feeder is in reset, and the
       core reset synchronizer holds the reset for at least two clock edges,
       so the register is cleared by the first edge. It could show only with
       ``test_mode`` high and a reset shorter than the specified minimum.
   * - 99
     - The sequencer starts the next detect pass at least three cycles after
       the detector's ``done``, so ``start`` never meets a pending result.
