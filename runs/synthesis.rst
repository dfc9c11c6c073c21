First synthesis of the full RTL
===============================

This run synthesized every file of ``design.json`` at four lanes, as soon as
all of them existed, to count the cells that the design needs and to see
whether it meets 12.5 ns at the slow corner (ss, 100 C, 1.60 V) under the
functional-mode constraints. The RTL was still being edited. The snapshot
that was run is identified by ``sha256sum rtl/*.sv | sha256sum``, which gave
``690e965becf4``. The settings are those of ``tools/synth.tcl``, and
``tools/README.rst`` tells how synthesis is run.

Timing here is the synthesis tool's estimate of the layout, with a wire
model, an estimated clock tree and buffers on high-fanout nets. Nothing was
placed. The SRAMs have a typical view only, so every figure that rests on
their timing is an estimate.

Size
----

The count is of the synthesized netlist, without taps, fill, clock tree or
repair buffers, as the plan defines it. The eight SRAMs are counted apart.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
     - planned cells
   * - MAC array (``u_mac``)
     - 12,230
     - 128,244
     - 10,000, with read registers and alignment
   * - read registers in the stores (``u_rec_store``, ``u_tmpl_bank``, ``u_res_store``)
     - 794
     - 12,482
     - (in the MAC array)
   * - solver (``u_solver``)
     - 7,738
     - 70,316
     - 7,000
   * - sequencer (``u_seq``)
     - 4,206
     - 40,578
     - 1,500
   * - detector (``u_detect``)
     - 3,982
     - 44,239
     - 2,000
   * - ring (``u_ring``)
     - 2,980
     - 56,084
     - 4,500
   * - events (``u_event``) and ingest (``u_ingest``)
     - 1,495
     - 18,923
     - 1,200
   * - pass-through (``u_trace``)
     - 194
     - 3,894
     - 300
   * - reset synchronizers and top level
     - 81
     - 415
     -
   * - total
     - 33,700
     - 375,175
     - 26,500

The netlist holds 8,845 registers, of which 1,024 are set flops (the core
copy of the thresholds) and 450 reset flops, and 10 clock gates. The SRAMs
add 2,088,656 um2. The total of 33,700 cells lies below the requirement's
estimate of 38,000. The sequencer takes nearly three times its planned
cells and the detector twice, while the ring takes a third less.

Timing
------

The clock of 12.5 ns is met with 0.13 ns to spare by the estimate. The
margin is small on purpose, because synthesis spends spare time on area.
These paths come out latest.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - arrival (ns)
     - required (ns)
     - slack (ns)
   * - ``u_solver.mul_x[18]``
     - ``u_solver.part_hl[29]``
     - 11.509
     - 11.640
     - 0.131
   * - ``u_solver.mul_x[18]``
     - ``u_solver.part_hl[31]``
     - 11.434
     - 11.629
     - 0.195
   * - ``u_solver.mul_x[18]``
     - ``u_solver.part_hl[25]``
     - 11.446
     - 11.642
     - 0.196
   * - ``u_solver.mul_x[2]``
     - ``u_solver.part_ll[30]``
     - 11.435
     - 11.643
     - 0.208

All four are the first stage of the solver's 32x32 product. The latest port
paths are the pass-through outputs, with 2.93 ns to spare, and ``evt_ready``
into the event queue, with 4.34 ns.

Settings
--------

The first build kept flops with an enable pin and had no margin beyond the
constraints. Such a flop becomes a scan flop with an enable after the
floorplan, which costs about 0.39 ns at the slow corner against 0.18 ns for
a plain one, and placement and routing lose more. Two further builds of the
same snapshot tried the margins. The third was kept: flops with an enable
pin are barred, setup has 0.18 ns more uncertainty for the scan mux, and the
late derate is 10% against sign-off's 5%.

.. list-table::
   :header-rows: 1

   * - build
     - flops with enable
     - added setup margin (ns)
     - late derate
     - cells
     - cell area (um2)
     - slack (ns)
   * - first
     - used
     - 0
     - 5%
     - 30,946
     - 372,901
     - 0.001
   * - second
     - used
     - 0.40
     - 5%
     - 31,047
     - 373,645
     - 0.010
   * - kept
     - barred
     - 0.18
     - 10%
     - 33,700
     - 375,175
     - 0.131

The kept build has 2,750 more cells, most of them the multiplexers that the
enable flops held, for 0.6% more cell area.

Checks
------

- The equivalence check proved the netlist equal to the RTL.
- An early sign-off run on the netlist, with both modes and a scratch
  configuration, passed its lock, constraint, exception and coverage checks.
  The crossing check passed on an unplaced copy of the netlist.
- Not checked: timing after placement and routing, hold, the slew limits and
  the scan swap's real cost, all of which wait for the placed design.
