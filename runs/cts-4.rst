cts-4: SRAM port gates in the clock tree
=========================================

From commit 91d60a9 each SRAM port is clocked through a clock gate in its
wrapper (``pfit_sram_512x32``, ``pfit_sram_256x32``). ``u_write_gate``
drives the macro's ``clk0`` and ``u_read_gate`` its ``clk1``, so the eight
macros hang on 16 gates, each with exactly one load. The tree stage had been
written for register gates, which drive a few hundred registers, and for
SRAM clock pins hung directly on the leaf nets.

Two layouts of 91d60a9 are compared here, both built at 10 ns with
``make gds`` and 4 threads: one with the tree script of 91d60a9 (``before``)
and one with the changes below (``after``). Figures are at ss unless named.

Cause
-----

The tree stage took SRAM clock pins only from the core clock's own net, so
it saw the gates' pins as gated registers. Every gate on ``clk`` was moved
to the middle of its band at the x of its loads, which put each SRAM gate
between 415 and 922 um of gated wire away from its pin, and hung on a drop
as a branch root. The balance counted only registers below a root, so a
branch whose only sink was a macro pin read 0 ns and got a delay buffer in
each of its 16 passes::

   cts: 26 clock gates become 68, one for each tap region
   cts: clk, balance pass 0, branches from 0.000 to 3.045 ns, 93 delay buffers added
   cts: clk, balance pass 15, branches from 0.000 to 3.045 ns, 16 delay buffers added

The hold repair that followed padded every path into an SRAM input against
these late clocks. The balance on the routed tree took most of the delay
buffers back, which left the data paths padded: the worst hold slack into
an SRAM input at ff was 0.746 ns in sign-off's timing.

Fix
---

``flow/cts.tcl`` now treats a gate whose only loads are macro clock pins as
an SRAM port gate:

- It is not copied or moved to a band. It is placed beside its pin, outside
  the halo where the address drivers stand, and takes the tree's gate
  master (``clock_gate_master``) like every other gate.
- Its clock input leaves the net while the tree is built, and then joins the
  nearest free-running leaf net, as the SRAM pins did. A gate farther than
  ``sram_clock_reach`` from every leaf buffer gets its own
  ``clock_sram_buffer`` beside the leaf buffer, fed from that buffer's input.
  These buffers now go in ahead of the balance.
- The balance counts the macro pin behind each SRAM gate as a sink of the
  branch that the gate hangs on.
- After the balance, the log gives the way from each macro pin up to its tap
  and the number of delay buffers on it.

``flow/clock_balance.tcl`` needs no change, because the timer lists the
macro pins among the registers and the walk from a macro pin passes through
its gate and leaf buffer to the tap, so the trim already counts each macro
pin in its tap's branch.

``checks/clock_check.tcl`` lists every macro clock pin with the cell that
drives it, its insertion delay, and its skew, which is the largest
difference between its arrival and that of any register that launches into
its port or captures from it. A pin misses when either is over the limits
(3.5 ns, 0.6 ns), and a pin with no arrival or no such register is a miss.
The macro pins are no longer counted twice among the sinks.

From the tree log of the ``after`` layout::

   cts: u_rec_store.g_macro\[0\].u_sram.u_read_gate.u_cell beside u_rec_store.g_macro\[0\].u_sram.u_macro/clk1 at (697.6, 492.9) um
   cts: u_rec_store.g_macro\[0\].u_sram.u_read_gate.u_cell on clknet_leaf_7_clock_tap_centre_121714, 21 um from its driver clkbuf_leaf_7_clock_tap_centre_121714
   cts: u_rec_store.g_macro\[0\].u_sram.u_write_gate.u_cell on clknet_leaf_0_clock_tap_south_021705, 351 um from its driver clkbuf_leaf_0_clock_tap_south_021705
   cts: u_rec_store.g_macro\[0\].u_sram.u_write_gate.u_cell/CLK on clock_sram_1 beside clkbuf_leaf_0_clock_tap_south_021705
   cts: clk, balance pass 7, branches from 2.863 to 2.982 ns, 0 delay buffers added
   cts: u_rec_store.g_macro\[0\].u_sram.u_macro/clk0 at 3.120 ns, through clock_sram_1 < clock_tap_south_021704, 0 delay buffers below the tap
   cts: u_rec_store.g_macro\[0\].u_sram.u_macro/clk1 at 3.004 ns, through clkbuf_leaf_7_clock_tap_centre_121714 < clock_tap_centre_121713, 0 delay buffers below the tap

Two of the 16 gates lie beyond the reach (the write gates of ``rec0`` at
351 um and ``tmpl3`` at 217 um) and are fed through ``clock_sram_0`` and
``clock_sram_1``. Every other gate joins a leaf net 19 to 159 um from its
driver.

Results
-------

The clock check's rows are from the flow's extraction. Sign-off's rows are
from ``signoff run signoff/pfit_100mhz.toml --only timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - delay buffers ahead of the SRAM gates, tree stage / final
     - 256 / 38
     - 0 / 0
   * - gated clock wire from the 16 gates to their pins
     - 10.8 mm (415 to 922 um each)
     - 0.49 mm (16 to 62 um each)
   * - hold buffers in the final layout
     - 1648
     - 843
   * - clock check, insertion and skew at ss
     - 3.520 ns (miss), 0.784 ns (miss)
     - 3.432 ns, 0.713 ns (miss)
   * - clock check, insertion and skew at ff
     - 1.303 ns, 0.305 ns
     - 1.251 ns, 0.259 ns
   * - macro pins within the limits at ss / ff
     - 15 / 16 of 16
     - 14 / 16 of 16
   * - ECO stage, setup and hold
     - 0.112 ns, 0.089 ns
     - 0.170 ns, 0.071 ns
   * - router violations after mending, open antenna pins after ECO
     - 0, 0
     - 0, 0
   * - sign-off setup (ss) and hold (ff)
     - 0.113 ns, 0.087 ns
     - 0.172 ns, 0.072 ns
   * - sign-off worst hold into an SRAM input at ff
     - 0.746 ns (``addr1``)
     - 0.138 ns (``csb1``)
   * - sign-off worst SRAM read setup at ss
     - 2.703 ns
     - 2.172 ns

Every sign-off timing item passes on both layouts. On the ``after`` layout
sign-off's DRC (``--only drc,antenna``) finds 0 violations in 236 rules and
no net breaks an antenna rule. The rule report has the same two misses as
release 1.5 and is no worse than release 1.4's on every rule (22 trunk nets
with 45.5 um below met4, 56 shapes on reserved tracks). Every register lies
within 125 um of a spare of each kind.

Skew at ss
----------

The check still misses at ss on the ``after`` layout. Two read ports are
over 0.6 ns against their registers (``rec0`` ``clk1`` 0.627 ns,
``tmpl1`` ``clk1`` 0.604 ns), and the spread of all sinks is 0.713 ns. The
earliest registers lie on the taps that carry an SRAM gate. The gate adds
0.35 to 0.45 ns below the leaf buffer, so the macro pin is the latest sink
of its branch, and the balance stops that branch when the pin reaches the
target. The registers of the same branch then end about one gate delay
early (``rd_data`` of ``res0`` at 2.459 ns, against 3.432 ns for the latest
register). Release 1.5, without the gates, had 0.556 ns of skew and
3.609 ns of insertion at ss in the clock check.

A trial fed each gate within the reach from the input of its leaf buffer,
so that the gate takes the leaf buffer's place and the macro pin its
registers' depth. It ended with 0.898 ns of skew at ss, and with more read
ports over the limit, since the tap of column 2 in the centre band came out
up to 1 ns under the aim after routing, and the balance on the routed tree
cannot add delay. It was not kept.

Unchecked
---------

The first build of the fix, with the gates left at ``sdlclkp_1``, stopped
in the balance stage. The trunk's antenna mend still failed
``clock_delay21872/A`` on ``clock_drop_north_221740`` after six passes, a
``clkbuf_16`` at the top of a 300 um met4 run with a side-area ratio of 572
against 400. Its diodes joined the net through met5 and did not protect that
run. The kept build did not meet this, but the mend can stop a build when
the trunk's routes change.

Sign-off's LVS, equivalence and simulation items, the 80 MHz grade and the
row in ``README.rst`` of this folder were not run or written.

Later
-----

On the RTL with the register gates as well, the gates of this record moved
up one level: each joins the input net of a leaf buffer and takes its
place, a far one through a buffer on that net, and the balance leaves the
pins behind the far gates out. Those runs are in ``power-2.rst``.
