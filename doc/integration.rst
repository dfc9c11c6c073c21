Integration notes
=================

Aberfeldy-PFIT is delivered as a hard block with its GDS, a LEF abstract
that shows the reserved met4 tracks, Liberty timing models at the slow and
fast corners, the scan-inserted netlist and the rule report. This note gives
what the chip needs to place, connect and drive it.

Placement and connection
------------------------

Records in, events out, ``clk`` and ``rst_n`` are on the south edge. The
ring ports, ``ring_clk``, ``ring_rst_n`` and the scan ports are on the north
edge. The raw-trace bus enters on the west edge and leaves on the east edge,
in bit order at equal heights, so that the chip's trace bus abuts straight
through. ``VPWR`` and ``VGND`` are pins on the ends of the block's met5
straps at the west and east edges, and the chip grid must join every strap
end there.

Signals inside the block use met1 to met4. Every fourth met4 track, counted
from the technology's met4 track grid, is left empty outside the macro
footprints for the chip's north-south routing, and the LEF abstract shows
those tracks free. Over the macros the macros' own met4 fills every track, so
the chip cannot route across them on met4.

Clocks and budgets
------------------

The port budgets count from the mean arrival of ``clk`` at the block's
registers, so the chip balances its clock tree against the block's insertion
delay (at most 3.5 ns at the slow corner). The ring ports are timed from the
``ring_clk`` pin, because the chip does not balance the ring clock.

.. list-table::
   :header-rows: 1

   * - interface
     - outside delay in ``func``
   * - records in (``s_axis_*``)
     - 5.0 ns, inputs and output
   * - events out (``evt_*``)
     - 5.6 ns, outputs and input
   * - pass-through (``trace_*``)
     - 6.0 ns
   * - ring (``ring_*``)
     - 20 ns from the ``ring_clk`` pin

Ring controller
---------------

The chip's ring controller must keep these rules, which the interface
specification states in full:

- After ``ring_rst_n`` rises, the first shift that the segment takes is at
  the third rising edge of ``ring_clk``. Shifts before it are lost here but
  taken by neighbouring segments, so the controller must wait.
- After a cycle with ``ring_update`` high, ``ring_shift`` stays low for 8
  cycles, and the next update comes no earlier than 16 cycles later.
- After a core reset the core copy is back at its reset values (every
  threshold at ``0xffff``, so nothing is detected). The controller repeats
  the update no earlier than 8 ``clk`` cycles after ``rst_n`` rises. An
  update raised earlier is acknowledged without a copy.
- After a ring reset the controller repeats the last update.

Templates
---------

Every core reset voids the four template phases, because an asynchronous
reset can corrupt a macro write in progress. The host must load all four
phases after every core reset. Until it has, pulse records are accepted and
discarded.

Test
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``.
``test_mode`` bypasses the reset synchronizers so that the tester holds both
resets directly.
