Ring update after a core reset
==============================

The specification's testbench, in its ``test=core_reset`` run, raises an
update while ``rst_n`` is low and repeats it, with no new shift, at the first
ring edge 8 ``clk`` cycles after ``rst_n`` rises and 17 ring cycles after the
first. On the RTL of release 1.8 the probe record then gave the empty event:
the core copy had stayed at its reset values.

Cause
-----

The ring side's request register was cleared by ``ring_rst_n`` alone. An
update raised just before ``rst_n`` fell, or while it was low, left the
request high through the core reset. After the release the core acknowledged
it without a copy, since its arming count kept it from copying a request
that it had not seen rise, and the four-phase handshake then took five to
six ring cycles to end. The ring side ignores ``ring_update`` while a request
or an acknowledgement is high, so the controller's repeat fell into that
time and was lost.

Fix
---

The request register and the ring domain's synchronizer of the
acknowledgement are reset by ``ring_rst_n`` and by the core's synchronized
reset (cfe9776). A core reset therefore leaves the handshake idle on both
sides, and holds the ring side until its release. Every request that the
core's synchronizer passes on was raised after the release, so the arming
count went. The release reaches the ring side through the existing
one-period bound from ``clk`` to ``ring_clk``, and the specification gives
the outcome at the ports by the ring edge that samples ``ring_update``:
ignored while ``rst_n`` is low, copied after the fifth ``clk`` edge after it
rises, whole or not at all between.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.8's RTL (1d1e0f6)
     - cfe9776
   * - testbench, ``signoff run signoff/pfit.toml --only bench``
     - 15 of 16; ``test=core_reset,single_reset`` fails at record 162, the
       empty event with the record's own energy
     - 16 of 16, cycle counts unchanged (881, 4,777, 3,343, 873)
   * - ``make ring-update-unit`` (seed 1)
     - 2,176 failures: the repeat after an update raised 0 to 12 cycles
       before ``rst_n`` fell not copied at 80 MHz (384), the repeat after an
       update in the reset not copied at both grades, an update just after
       the release not copied
     - BENCH PASS, both grades, seeds 1 to 12
   * - synthesis at 10 ns
     - 34,520 cells, 8,932 registers (8300622a)
     - 34,935 cells, 8,927 registers

The unit bench was also run on two mutants of the fixed unit: with the
handshake's reset back to ``ring_rst_n`` alone it gave 4,734 failures (a
stale copy before the repeat), and with the threshold copy's reset removed
3,563. At 100 MHz its case of an update raised just before ``rst_n`` falls
does not catch the former unit with resets of up to 40 cycles, because the
repeat then falls after the window in which the former handshake swallowed
updates; its case of an update raised in the reset does.

Synthesis moved 415 cells, most of them in the solver (514 more) and the
detector (162 fewer), from its own timing choices: its estimate at 10 ns is
0.21 ns to spare against 0.03 ns for the former netlist. The former RTL
synthesized again gives 8300622a to the byte.

Layouts
-------

Both layouts were built again from the new netlist, each in its own build
folder of the work tree with 8 threads, and the first runs stopped. The
fixes are in the flow (cfc1704, 82bb4c4); the runs are in ``README.rst``.

Square run J stopped in the routed ECO. The layout-wide rule check marked
met3 at the north edge between the ``ring_clk`` port's net and
``u_ring.thr[521]``, and the mend destroyed the port net's wire as if it
were a signal net's, so that the trunk's route found a trunk net without
wire. The mend now leaves the clock trunk's nets alone and routes the
marker's other net again (run K).

Wide run W2 stopped in the clock balance's first antenna mend::

   Error: clock_balance.tcl, 533 the open antenna check still fails 1 trunk pins, the first clock_delay21565/A

``clock_delay21813``, beside the south drop's driver, failed a via ratio at
the first passes, and its sibling ``clock_delay21565``, a delay buffer by
the south edge at the far end of the drop, 612 um away, was grown with it.
The drop's route, taken again, ran 425 um of met4 straight into 21565's
pin, which read 461 against 400 even as a ``buf_16``, and the diodes beside
it joined the net through a met5 jog. The mend was repeated in a copy of the
stage (about 90 s a try):

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - the router's bridges in the last two passes
     - no bridge: the router's cure leaves the trunk's nets, and with the
       net freed its global cure still found none
   * - a ``buf_16`` halfway up a drop into a ``buf_16`` that still fails
       with diodes
     - the mend passed, but that branch came 0.3 ns later and the balance
       aimed at 4.07 to 4.23 ns without settling (run W3); on the square
       the same repeater on a spine wire aimed it at 4.0 ns
   * - siblings within 100 um of the failing pin only
     - the mend ends after four passes, with no repeater (runs W4, W5)

Run W4 then showed the tree stage's latest branch at 3.435 ns against
3.094 ns with release 1.8's netlist (that flow and netlist were run again
to the balance to compare): the ingest's beat gate drove 74 registers
across 580 um of the centre band from one tap region through a three-level
tree, every branch was balanced up to it, and the routed balance aimed at
4.0 to 4.2 ns. The strip bound of the square outline, 500 um in the wide
one, cuts that region in two (run W5): the tree stage's latest branch is
3.062 ns and the balance settles at 3.400 ns.

.. list-table:: Layouts of the new netlist (work tree; sign-off trial runs on the same layouts)
   :header-rows: 1

   * - figure
     - wide W5
     - square L
   * - ECO stage setup and hold (ns)
     - 0.803 and 0.114 at 10 ns
     - 1.665 and 0.107 at 12.5 ns
   * - clock check at ss, insertion and skew (ns)
     - 3.390, 0.444 (release 1.8: 3.397, 0.391)
     - 3.248, 0.497 (release 1.8: 3.471, 0.488)
   * - clock check at ff (ns)
     - 1.244, 0.166
     - 1.182, 0.182
   * - trunk below met4 (nets of the trunk, um)
     - 4 of 622, 11.5 (6 of 545, 16.6)
     - 5 of 499, 14.2 (3 of 627, 5.3)
   * - reserved-track shapes
     - 42 (42)
     - 42 (42)
   * - spare reach, worst kind (um, limit 125)
     - 120.28
     - 301.70 (314.04)

The square's worst setup path at ss runs from ``u_ingest.sel_pixel[1]`` to
``u_ring.sel_thr[8]``, the threshold select from the ring's region by the
north edge, at 1.666 ns against release 1.8's 2.620 ns.

Not checked
-----------

The recovery of the ring side's flops against the core reset's release is
not timed: the release is asynchronous to ``ring_clk``, and the bench and
unit bench run without delays. The bound at the ports rests on the
one-period constraint and the clocks' insertion delays, not on a
simulation of the routed netlist with delays.
