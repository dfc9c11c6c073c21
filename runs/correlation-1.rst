correlation-1: the ECO stage's timing against sign-off's
========================================================

On the layout of signoff-5 the ECO stage read seven input pins of the ring
clock's leaf buffers under its 0.45 ns target, where sign-off read 0.511 ns
against the 0.5 ns limit, and it read setup 76 ps worse than sign-off. One
net and one path were compared in both tools at the slow corner. The net is
``clknet_2_0__f_ring_clk``, which ``clkbuf_2_0__f_ring_clk`` (``clkbuf_16``)
drives over 1,100 um of met5 into five ``clkbuf_4`` inputs, all to its west.
The path is the worst setup path, ``u_detect.stage1_sample[33]`` to
``u_detect.stage2_diff[2][15]``.

Cause
-----

The timer was not at fault. With sign-off's own SPEF files the flow's
session read setup 1.0014 ns, hold 0.1166 ns and 0.5110 ns at
``clkbuf_leaf_0_ring_clk/A``, against sign-off's 1.0022, 0.1165 and 0.5112.
The two-corner session with the macros' typical view in both, the derates
and the slew settings therefore agree, and both tools used the same rules
files (max at the slow corner, min at the fast) with their one model.

The difference lay in the extraction. The router's own extractor gave the
net 15% less wire capacitance, since it kept couplings to only 15 nets
where sign-off's kept 124, most of them met4 wires crossing under the met5
wire. It read short signal nets heavy instead (median 21% over sign-off,
``u_solver._03585_`` 0.90 fF against 0.58 fF), so the clock read fast and
the data slow. It also took its via resistances from the database, where
the platform's RC script, sourced for estimates, had stored via3 at
0.377 ohm and via4 at 0.0058 ohm against the kit's 3.41 and 0.38. The kit's
values raised the net's resistance from 173.5 to 192.8 ohm but its slew by
only 0.2 ps. No option of the router's extractor (coupling threshold,
context depth, search reach, its older engines) came within 5% of
sign-off's on both kinds of net.

A smaller part came from the order of reading. The stage read its
constraints before any parasitics, so the port budgets counted from a
register picked as nearest the mean clock arrival on unextracted wires.
With sign-off's SPEF, ``evt_ready`` to ``u_event.evt_data[19]`` read
1.723 ns of setup slack against sign-off's 1.668 ns. Read again after the
SPEF, it gave 1.669 ns.

Fix
---

The ECO stage now writes its DEF and extracts it with OpenROAD's extractor,
which sign-off runs, in a session for each corner with the kit's LEFs,
rules and via resistances (``via_resistances`` in ``flow/settings.tcl``).
The two sessions run side by side in about 20 s. The stage then reads the
constraints again and stops if any net with a load has no parasitics, if a
session fails, or if the two corners hold different numbers of nets. Each
check was seen to fail on a bad input (the ``clk`` net taken out of the
slow SPEF, a missing rules file for the fast corner, one net taken out of
the fast SPEF), with these messages::

   1 nets with loads have no parasitics, the first driven by clk
   extraction at the fast corner failed (child killed: segmentation violation)
   the extracted corners hold different numbers of nets (53419 53420)

Before and after
----------------

"Before" is the layout of signoff-5 and "after" that of eco-8, each read by
the ECO stage's last extraction and by sign-off. After the fix the flow's
SPEF files equal sign-off's at both corners, 581.4 pF of wire at the slow
corner.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, before
     - sign-off, before
     - flow, after
     - sign-off, after
   * - wire capacitance of the net (pF)
     - 0.2754
     - 0.3222
     - 0.3221
     - 0.3221
   * - resistance of the net (ohm)
     - 173.5
     - 199.3
     - 199.3
     - 199.3
   * - slew at ``clkbuf_leaf_0_ring_clk/A`` (ns)
     - 0.443
     - 0.511
     - 0.511
     - 0.511
   * - ``clock_spine21068/X``, launch side (ns)
     - 0.5759
     - 0.5959
     - 0.5968
     - 0.5962
   * - clock arrival at the launching register (ns)
     - 3.3337
     - 3.3623
     - 3.3631
     - 3.3627
   * - ``u_detect._5081_/COUT`` (ns)
     - 0.8841
     - 0.8807
     - 0.8805
     - 0.8806
   * - data arrival (ns)
     - 13.8850
     - 13.7922
     - 13.7935
     - 13.7924
   * - clock arrival at the capturing register (ns)
     - 15.3988
     - 15.3797
     - 15.3799
     - 15.3797
   * - setup slack, worst of the design (ns)
     - 0.926
     - 1.002
     - 1.001
     - 1.002
   * - hold slack, worst of the design (ns)
     - 0.122
     - 0.1165
     - 0.1184
     - 0.1184
   * - pins over the 0.5 ns slew limit
     - 0
     - 7
     - 7
     - 7

Sign-off's figures after are those of signoff-6, ``signoff run
signoff/pfit.toml --only slack,electrical`` on the final layout of eco-8::

   PASS  slack        45 of 45 items passed, 72 s
   OPEN  electrical   17 of 19 items passed, 72 s
         fail slew/func/ss_100C_1v60: 7 pins over; worst clkbuf_leaf_0_ring_clk/A 0.5112 ns (at most 0.5)
   figures: period_ns=12.5 setup_slack_ns=1.0019 hold_slack_ns=0.11836

The second ECO round
--------------------

With ``clock_slew_margin`` at 20 the stage stopped in its second round
(eco-6). ``make eco`` in this build stopped with the same error, and the
stage script run again under a catch showed where::

   "$copy_net setSigType CLOCK"
       (procedure "upsize_clock_drivers" line 42)

A copy and its net were always named after their driver with ``_copy``
added, so a driver copied in the first round got no new net in the second.
A trial also showed that a pin which had just moved to a copy's net led the
same round to the copy, which was then copied again. The drivers are now
taken from the report before anything changes, a copy takes the first free
name (``_copy``, ``_copy2`` and on) and the same ``dont_touch`` as its
driver and net, and a driver without an input net or with fewer than two
loads is left alone.

The copies were also moved. Out at their loads, as before, they hung the
loads' wire on the feed net. With the correlated extraction the stage acted
on the ring clock at a margin of 10 and left 12 misses, among them 1.81 ns
at the output of ``clkbuf_1_0_0_ring_clk``, which feeds the copies and had
taken 0.71 pF. A copy now stands beside its driver, and only where the loads lie on
both sides of it, since it shortens the wire nowhere else.

eco-7 ran ``make eco`` with the margin at 20 and came through both rounds::

   eco: 0 clock buffers resized and 2 copied for slew, 2 left as they are
   eco: round 1, setup 1.027 ns, hold 0.118 ns, 7 slew or load misses, 1 antenna nets
   eco: 0 clock buffers resized and 0 copied for slew, 2 left as they are
   eco: round 2, setup 1.026 ns, hold 0.118 ns, 7 slew or load misses, 0 antenna nets

A trial at a margin of 40 with three rounds copied ten drivers in the
first, weighed the copies again in the later rounds and ended without an
error. The margin is back at 10 (eco-8), since the flow now reads what
sign-off reads and the wider margin changed nothing at the ring clock.

Open
----

The seven ring-clock pins still miss by 11 ps in both tools. The ECO stage
now reports ``clkbuf_2_0__f_ring_clk`` and ``clkbuf_2_1__f_ring_clk`` as
left, because their loads lie to one side. The cure belongs to the tree
stage, by a repeater halfway along the net or by keeping it on met4, which
sign-off's extraction reads at about 0.16 fF/um against 0.27 fF/um on met5.

Output ports remain apart. The router's timer takes the reference
register's early clock arrival on the capture side of an output delay, and
sign-off's timer its late one, so ``evt_valid`` reads 4.320 ns of setup
slack in the flow against 4.586 ns, and ``evt_data[19]`` 0.172 ns of hold at
the fast corner against 0.269 ns. The flow is the more pessimistic, and no
worst figure of this layout comes from an output port. Input ports agree
within 2 ps. The hand-off views and the clock check still use the router's
extractor. Paths through the SRAMs rest on their typical views, so all of
these figures are estimates.
