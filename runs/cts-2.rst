cts-2: ring clock trunk, and balance on the routed tree
======================================================

Once the ECO stage extracted as sign-off does (``correlation-1.rst``) and
the clock trunk was routed on met4 and met5 (``rules-2.rst``), the clock
check read the routed tree at the slow corner with sign-off's parasitics. Two
faults showed.

Ring clock slew
---------------

The tree builder had built the ring clock's upper levels over the whole
north band: ``clkbuf_2_0__f_ring_clk`` drove five leaf buffers across
1,100 um, and the leaf buffer inputs read 0.511 ns against 0.5 ns at
sign-off. The tree stage now builds a ring trunk like the core clock's
spine. A buffer in each column drives that column's ring gates and ring tap,
and a buffer beside the ``ring_clk`` pin drives each column's own wire, with a
repeater halfway along the two long ones. A first version, with one root
beside the pin driving all five column paths, read 0.70 ns at that root's
loads and was replaced. With the per-column wires the ECO stage finds no slew
miss on the ring tree, and ``signoff run --only slack,electrical`` on the
layout of ee2f7fc passed the electrical check::

   PASS  slack        45 of 45 items passed, 69 s
   figures: period_ns=12.5 setup_slack_ns=0.77719 hold_slack_ns=0.083214

It failed only on the pending row of the ring clock's slew, under which
nothing failed any more; the row was removed.

Insertion delay
---------------

The tree stage brings every branch of the core clock to the latest one by
delay buffers ahead of its tap or gate, on wires estimated from placement.
The routed tree came out 0.4 to 0.6 ns later than the estimate, and the
branches that had taken the most delay buffers came latest: 3.644 ns of
insertion against 3.5 ns, with 6 buffers on the latest branch. The latest
branch without any delay buffer read 3.344 ns.

The ECO stage now balances on the routed tree. Each round measures every
branch on its own extraction and takes delay buffers out of the chains of the
branches that end later than that target, from the bottom of the chain, so
that only the short nets beside the tap change. The top buffer of a chain
stays, since taking it out would change the drop's pins.

.. list-table::
   :header-rows: 1

   * - layout
     - insertion at ss (ns)
     - skew at ss (ns)
     - insertion at ff (ns)
     - delay buffers taken out
   * - tree stage's balance only
     - 3.644
     - 0.498
     - 1.339
     -
   * - routed balance, one round, top of the chains
     - 3.517
     - 0.377
     -
     - 10
   * - routed balance, three rounds, top of the chains
     - 3.439
     - 0.402
     - 1.260
     - 20
   * - routed balance, three rounds, bottom of the chains (kept)
     - 3.426
     - 0.284
     - 1.268
     - 20

The figures are the clock check's (``make clock-check``) in both modes, on
the flow's extraction, which equals sign-off's. They count the chip's clock
driver that the constraints name (``clkbuf_4``); the hand-off models, written
from an ideal edge at the pin, give 3.338 ns.

The insertion meets 3.5 ns but not with the 0.2 ns of margin that was aimed
at. The latest branch is a clock gate copy in the north band of the west end
column (``clock_gate_copy_10``, 3.33 ns without delay buffers): the root,
the spine buffer, its repeater, the north drop up the west end strip, the
gate, the tree builder's root below the gate and the leaf buffer, seven
stages of 0.35 to 0.6 ns at ss. Two attempts to take the tree builder's root
below the gates out, so that a gate drives its leaf buffers itself, were not
kept: with all core gates on regions of 60 registers the ECO stage was left
with 36 slew misses and 3.603 ns, and with only the gates whose leaves lie
within 250 um the latest gate kept its root (5 slew misses, 3.602 ns).
