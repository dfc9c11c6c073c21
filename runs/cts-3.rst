cts-3: insertion delay with the rebuilt trunk
============================================

Release 1.0 met the 3.5 ns insertion limit at ss with 0.074 ns to spare
(3.426 ns, ``cts-2.rst``), against the 0.2 ns aimed at. Every branch of the
core clock is balanced to the latest one without delay buffers, so the
insertion follows that branch: a clock gate copy in the north band of the
west end column (``clock_gate_copy_10``), seven stages from the pin: the
root, the spine buffer, its repeater, the north drop, the gate, the tree
builder's root below the gate and the leaf buffer.

Where the delay goes
--------------------

Each trunk stage drives 0.15 to 0.25 pF of met4 and met5 over 650 to 770
um, and its delay is mostly the buffer's own (0.5 to 0.6 ns for clkbuf_16 at
ss); met5's resistance adds little (84 ohm on the 825 um spine net to the
west). The wire length from the pin to the west end gate is already close
to the Manhattan distance, and the slew limit keeps a stage from driving
two spans. The only cell in the kit that drives these loads faster with the
same output slew is buf_16: at an input slew of 0.3 ns and 0.23 pF it rises
in 0.491 ns against 0.557 ns for clkbuf_16 (transition 0.367 against 0.364
ns), and its rise and fall lie within 0.02 ns. Its input carries 0.013 pF
against 0.0075 pF. The root, spine, repeater, drop, tap and ring trunk
buffers and the tree builder's roots below the gates are now buf_16; the
leaf buffers stay clock buffers.

The tree stage's estimate of the latest branch fell from 3.081 to 2.967 ns.

Balance on the routed tree
--------------------------

The balance that release 1.0 ran in the ECO stage moved to the clock
balance stage (``rules-3.rst``), before the signal nets are routed. Three
ways of measuring the tree there were tried, each on the placement of
4d1f735:

.. list-table::
   :header-rows: 1

   * - measured on
     - aim (ns)
     - insertion at ss (ns)
     - skew at ss (ns)
   * - trunk extracted, leaf nets estimated from global routes
     - 2.808
     - 3.447
     - 0.560
   * - trunk and leaf nets routed alone and extracted
     - 2.796
     - 3.428
     - 0.541
   * - whole design routed in a copy around the trunk and extracted (kept)
     - 3.124
     - 3.236
     - 0.378

The first two read the branches 0.45 ns early, and unevenly: the signal
wires routed beside the clock nets add 24 to 44% to their load, most on the
branches with the longest met5 and the tree builder's extra level below a
tap, so those branches came out latest. The kept way routes every other net
in a scratch copy around the trunk, as the routing stage will, and extracts
it with sign-off's extractor. The top delay buffer of a chain may now go
too, since the drop's net is routed again alone.

Clock slew at the typical corner (signoff-10)
---------------------------------------------

A whole sign-off run on the layout of 4d1f735 (``make signoff`` in the work
tree, signoff-10) failed the ``clocks`` check::

   FAIL  clocks       14 of 16 items passed, 217 s
           fail slew/func/tt_025C_1v80: 168.77 ps (at most 150), u_ingest.tmpl_wr_data[20]$_DFFE_PP_/CLK; 28 of 8900 pins over

The 28 registers hang directly on one tap's net in the south-west, since the
tree builder made no leaf level below that tap. The clock pin ``clk0`` of
the south-west record macro had joined the same net, 374 um from the tap,
because no leaf buffer lies nearer, and its wire raised the slew at those
registers to 0.251 ns at ss, against about 0.19 ns on the other leaf nets.
Each SRAM clock pin that lies more than 200 um from every leaf buffer now
gets a buffer of its own beside the driver of the net that it joined, fed
from that driver's input, so that the long wire stays off the registers and
the pin keeps their depth. The balance treats branches that share a chain of
delay buffers as one. A first try that hung each SRAM pin on the leaf net
with the nearest load instead of the nearest driver moved most pins to
other nets and put 0.1 ns onto the insertion delay; it was not kept.

Signoff-10 also failed ``rebuilt`` and ``record``, because the committed
views and ``runs/signoff.csv`` were those of release 1.0; both are renewed
with the release. Everything else passed, DRC, LVS, antenna and routing
among them, with 1.162 ns of setup and 0.092 ns of hold slack.

Result
------

Figures from ``make clock-check`` on the final layout, both modes, on the
flow's extraction, which equals sign-off's (``correlation-1.rst``). They
count the chip's clock driver that the constraints name (clkbuf_4).

.. list-table::
   :header-rows: 1

   * - layout
     - insertion at ss
     - skew at ss
     - insertion at ff
     - skew at ff
   * - signoff-9, release 1.0 (f538e58)
     - 3.426
     - 0.284
     - 1.268
     - 0.122
   * - 4d1f735
     - 3.236
     - 0.378
     - 1.206
     - 0.159
   * - SRAM clock buffer, trim share 0.6 (work tree)
     - 3.301
     - 0.447
     - 1.219
     - 0.166
   * - release commit, trim share 0.8
     - 3.236
     - 0.390
     - 1.217
     - 0.166

With the SRAM pin's own buffer the branch of that tap came out latest, 0.11
ns above the aim. A branch had kept a delay buffer only while removing it
would take it more than 0.6 of the buffer's delay under the latest branch,
so a branch could end up to 0.4 of a delay above it. The share is now 0.8
(``clock_trim_share``), which trades up to 0.2 of a delay of skew for
insertion.

The insertion now meets 3.5 ns with 0.264 ns to spare at ss. The skew stays
well inside 0.6 ns; the ring unit's core-clock registers end earliest. The
ECO stage reads 0.925 ns of setup slack on this layout, against 0.777 ns in
release 1.0.
