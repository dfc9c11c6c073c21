eco-6: a wider clock slew margin (not kept)
===========================================

signoff-5 left seven input pins of the ring clock's leaf buffers at 0.511 ns
of slew against 0.5 ns at the slow corner, while the flow's own extraction
read them under the ECO stage's target of 0.45 ns (a 10% margin). The clock
slew margin was raised to 20% so that the ECO round would upsize their
drivers.

::

   eco: routed, setup 0.931 ns, hold 0.074 ns, 0 slew or load misses, 0 antenna nets
   eco: 7 clock buffers resized or copied for slew
   eco: round 1, setup 0.778 ns, hold 0.109 ns, 17 slew or load misses, 0 antenna nets
   Error: eco.tcl, 181 invalid command name "NULL": a call before this one found nothing

The resized drivers left 17 slew or load misses in the first round, and the
second round stopped with an error in the stage script. The change was
taken back, and the handed-over layout is that of signoff-5. The slew item
stays open in ``signoff/pending``; the error in the second ECO round is not
yet diagnosed.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-5 (kept)
     - eco-6, round 1
   * - setup slack, flow extraction
     - 1.003 ns
     - 0.778 ns
   * - hold slack, flow extraction
     - 0.054 ns
     - 0.109 ns
   * - slew or load misses, flow extraction at 20% margin
     - 7 clock pins
     - 17
