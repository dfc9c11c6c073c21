place-1: first outline, no placement regions
============================================

The first run placed the synthesized netlist e4a6f58f (33,583 cells, 8,840
registers) on the first outline of 2,750 um by 1,250 um of core, with a
south band of 60 um and a north band of 110 um. It went through the scan
swap, taps, the power grid, timing-driven global placement and the scan
stitch, and stopped there. No trial route was made.

Findings
--------

The placed estimate missed by 9.2 ns before any repair of slew and load:

::

   timing: setup WNS -9.188 ns, TNS -5673.7 ns, 8534 endpoints failing, 3646 beyond -0.625 ns
   u_mac  u_mac  -9.188  u_mac.operand_a2_q[29]/Q -> u_mac.vectors2[91]/D
   port   u_seq  -2.632  scan_en -> u_seq.gram[458]/SCE

The MAC path runs through nets of 0.21 pF with slews of 3.3 ns, the sign of
cells spread far apart. The spread of each unit showed why the placement
did not follow the plan:

.. list-table::
   :header-rows: 1

   * - unit
     - where global placement put it
     - where the plan puts it
   * - ``u_trace``
     - both stages at x = 460 to 560 um
     - stage 1 at the west edge, stage 2 at the east edge
   * - ``u_ring``
     - x = 50 to 390 um, over all three bands
     - north band
   * - ``u_mac``
     - 4,498 of 11,956 cells in the north band
     - centre band

Nothing in the floorplan tied the pass-through's stages to their edges, so
both stages sat wherever the 2.75 mm between them was cheapest, and the
ring's threshold copy followed the detector it feeds. Timing-driven global
placement also added 23.7% of cell area in buffers and sizes.

Fix
---

Placement regions, found from the netlist by data flow: the registers that
the ``trace_in_*`` ports reach form a 60 um region at the west end of the
corridor, those that drive ``trace_out_*`` one at the east end, and the
ring-clock registers a region over the north band. The bands were resized
from the synthesized unit areas to 45 um (south) and 80 um (north). The
scan enable tree was rebuilt by bisection with a buffer on a member of each
group, since buffers at group centres fell on the macros. See place-2.
