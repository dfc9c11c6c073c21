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
