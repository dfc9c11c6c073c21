place-11: the netlist with the new solver
=========================================

This run took netlist 9e20972b, synthesized by ``tools/synth.tcl`` from the
work tree after the solver's commit (33,740 cells, 8,900 registers), through
the flow of place-10 unchanged.

::

   check: utilization 44.1%, core 2749.88 x 1338.24 um, aspect ratio 2.05
   check: 8 chains of 1119, 1120, 1120, 1120, 1120, 1120, 1120, 1061 flops
   utilization: 44.7% with 66338 cells (17919 taps), 552864 um2 over 1237376 um2 placeable
   timing: setup WNS -0.074 ns, TNS -0.1 ns, 1 endpoints failing, 0 beyond -0.625 ns
   detail: worst slew at an SRAM address or mask pin 0.100 ns

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst setup slack (ns)
     - path
   * - ``u_solver``
     - ``u_solver``
     - -0.074
     - ``mul_y[19]`` to ``part_lh[29]``, first stage of the 32x32 product
   * - ``u_detect``
     - ``u_detect``
     - 0.038
     - ``stage3_diff[1][1]`` to ``stage4_total[0]``
   * - ``u_mac``
     - ``u_mac``
     - 0.428
     - ``first_b`` to ``accumulator_b[41]``
   * - ``scan_en``
     - ``u_res_store``
     - 1.390
     - through the scan enable tree

No path misses by more than the 0.625 ns that this stage allows. The
solver's product stage is the latest path of synthesis as well, so it has
the least room left for the clock tree and routing.

The trial route left 74 tracks over capacity, 55 of them at the south mouth
of the clock channel, where 49 nets from ``u_seq`` to ``u_event`` (the event
words) leave the centre band for the event queue by the south edge. The
equivalence checker proved ``place/pfit.v`` equal to the RTL, and the early
sign-off run with the scratch configuration of place-8 passed lock,
constrained, exceptions, sdc and placement.
