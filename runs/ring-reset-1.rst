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

Not checked
-----------

The recovery of the ring side's flops against the core reset's release is
not timed: the release is asynchronous to ``ring_clk``, and the bench and
unit bench run without delays. The bound at the ports rests on the
one-period constraint and the clocks' insertion delays, not on a
simulation of the routed netlist with delays.
