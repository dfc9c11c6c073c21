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
