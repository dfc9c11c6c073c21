cts-1 to cts-11: the clock tree
===============================

These runs took the detailed placement of netlist 9e20972b through the new
``cts`` stage and, from cts-6 on, through routing and the ECO stage. They
decided the structure of ``flow/cts.tcl``. The latency and skew before
routing are the tree builder's placement estimate at ss, 100 C, 1.60 V with
the 5% late derate. The figures after routing come from the clock check on
the extracted final database. Every figure rests on the SRAMs' typical views
only where a path starts or ends at a macro, so the clock figures are not
estimates in that sense.

The core clock reaches 7,855 registers, 16 SRAM clock pins and nine clock
gates. One gate (``u_mac.u_datapath_gate``) clocks 1,413 registers over the
whole centre band, and the ring's copy gate 1,051 in the north band.

First tree
----------

cts-1 built the trunk of the plan (root, spine, one drop per column and a
tap for each band of each column) and grew a leaf tree under each tap with
``clock_tree_synthesis -clk_nets``. The leaf trees came out between 0.53 and
1.99 ns deep, since each was built alone, and the gated trees sat below a
leaf buffer of their tap::

   6.174 source latency u_mac.lane_out[24]$_DFF_P_/CLK ^
  -2.788 target latency u_res_store.g_macro[0].write_data[24]$_DFFE_PP_/CLK ^
   3.645 setup skew

cts-2 let the tree builder take the whole clock from the port, as a check of
what it does alone. It balanced the gated trees against the rest (190 ps of
skew) but needed 11 levels of buffers, a binary tree from the root, and
reached 3.38 to 3.57 ns before routing. It was not kept.

Gates, balance and the trunk
----------------------------

From cts-3 on, each clock gate is copied once for every tap region that its
registers lie in, so a gated branch starts beside the taps and spans one
region. The branches are then balanced by script: each is measured at its
latest register, and a ``clkbuf_2`` is put ahead of every branch that is more
than 0.12 ns early, one at a time, until none is. cts-3 still had one spine
net along the whole centre band, whose far ends took 0.67 and 0.93 ns.
cts-4 gave each column its own spine buffer and wire, cts-5 a drop for each
band, and cts-6 cut regions of more than 400 registers into strips, with a
spine repeater on wires over 900 um (the end columns had a slew of 0.63 ns
at their drops).

The extracted latency after routing was 0.4 to 0.5 ns above the estimate,
almost all of it on the trunk, whose nets the router keeps off met4 and met5
for much of their length (see ``rules-1.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - branches before balance (ns)
     - insertion, extracted (ns)
     - skew, extracted (ns)
   * - cts-3
     - gate copies, balance, one spine net
     - 3.11 to 4.15
     -
     -
   * - cts-5
     - a spine wire per column, a drop per band
     - 2.21 to 3.10
     -
     -
   * - cts-6
     - strips of 400, repeaters on long spines
     - 2.20 to 3.17
     - 3.794
     - 0.545
   * - cts-7
     - strips of 200, clusters of 30 over 80 um
     - 2.26 to 3.14
     - 3.537
     - 0.414
   * - cts-8
     - root at the foot of the spine
     - 2.27 to 3.52
     - 3.808
     - 0.434
   * - cts-9
     - tap root buffers removed, gated strips of 120, clusters over 150 um
     - 2.12 to 3.12
     - 3.473
     - 0.365
   * - cts-10
     - the latest branch moved above its drop
     - 2.11 to 2.97
     - 3.213
     - 0.474
   * - cts-11
     - as cts-9, with the repair margins of eco-5
     - 2.11 to 3.09
     - 3.422
     - 0.370

cts-8 moved the root from the pin to the spine, so that the port's own net
climbed the channel. The chip's driver then took the 600 um alone, and the
latency rose by 0.27 ns, so the root went back beside the pin. A try that
hung the centre band's gates on the spine nets gained nothing and broke the
slew limit at 11 pins.

In cts-9 the root buffer that the tree builder puts at the top of each leaf
tree, right beside its tap, is taken out, and its loads join the tap's net.
A gate keeps its own, since it drives less (taking both out left 392 slew
misses). The core gates' strips hold at most 120 registers. The ring gate's
strips stay at 200, since smaller ones spread the ring tree over the north
band and broke the slew limit at 11 pins.

The SRAM clock pins are taken off the clock net before the tree is built and
each is then joined to the free-running leaf net nearest to it, so that the
macros are clocked with the registers. In cts-1 and cts-2 three pins landed
on gated leaves (``u_mac`` datapath and the ring copy); since cts-3 only
leaves that lead back to a tap without a gate are taken.

In cts-9 one gated branch, in the north band of the west end column, came
out 0.13 ns later than any other and set the latency of the whole tree
(cts-9's 3.473 ns was read on sign-off's own parasitics, 27 ps under the
limit). cts-10 fed that branch's gate from the net ahead of its drop, which
gave 0.26 ns back, but once the ECO stage kept its margins the gate's clock
pin had a slew of 0.515 ns and the skew rose to 0.612 ns. A drop of its own
for that branch left two router violations. Both were taken out again, and
the final tree (cts-11) is that of cts-9.

Result
------

The final layout meets the specification's clock limits in both modes at
both corners, with 78 ps of insertion and 0.23 ns of skew in hand at the
slow corner (the flow's extraction)::

   clock: func slow, 7855 registers and 16 macro clock pins on clk, insertion 3.422 ns, skew 0.370 ns
   clock: func fast, 7855 registers and 16 macro clock pins on clk, insertion 1.229 ns, skew 0.130 ns

Skew is the larger spread of the late and of the early arrivals over every
core register and SRAM clock pin; insertion is the latest late arrival with
the 5% derate. The insertion margin is small: sign-off's parasitics read up
to 50 ps later than the flow's. Open: the trunk on met4 and met5, which would
give back about 0.4 ns, and the one late branch of cts-9.
