Runs
====

Each row is one run of the layout flow, or of synthesis, with the figures
that it reached. Slack is the placed estimate at the slow corner (ss, 100 C,
1.60 V) with the SRAMs' typical views, ideal clocks, 5% derates and the
SDC's uncertainty, so every figure is an estimate. Overflow is the number of
tracks over capacity in a trial global route on met1 to met4. Area is the
standard-cell area with taps, without the SRAMs. No run has reached detailed
routing yet, so no run has a DRC count.

The flow runs from the synthesized netlist through these stages, each from
the database of the one before: ``floorplan``, ``rules``, ``scan``, ``tap``,
``pdn``, ``gplace``, ``place`` (scan stitch, the end of the CI flow) and
``detail`` (detailed placement). The record of each run that decided
something is linked from the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `synthesis <synthesis.rst>`_
     - RTL snapshot 690e965b
     - synthesis
     - 0.131
     - 0
     -
     -
     -
     - 375,175
   * - `place-1 <place-1.rst>`_
     - work tree on 35623ba, netlist e4a6f58f
     - place
     - -9.188
     - -5,674
     -
     -
     -
     - 558,941
   * - `place-2 <place-2.rst>`_
     - work tree on 35623ba, netlist e4a6f58f
     - place (detail failed)
     -
     -
     -
     -
     -
     -
   * - `place-3 <place-3.rst>`_
     - work tree on 35623ba, netlist e4a6f58f
     - detail
     - 0.038
     - 0
     - 0.152
     - 78,278
     -
     - 593,031
   * - place-4
     - work tree on 6f32f27, netlist e4a6f58f
     - detail
     - -0.106
     - -0.1
     - 0.152
     - 7,428
     -
     - 559,276
   * - `place-5 <place-5.rst>`_
     - work tree on 6f32f27, netlist e4a6f58f
     - detail
     - -0.026
     - -0.0
     - 0.152
     - 10,758
     -
     - 557,328
   * - place-6
     - work tree on 6f32f27, netlist e4a6f58f
     - detail
     - -0.026
     - -0.0
     - 0.152
     - 4,010
     -
     - 557,328
   * - `place-7 <place-7.rst>`_
     - work tree on 6f32f27, netlist e4a6f58f
     - detail
     - 0.163
     - 0
     - 0.152
     - 7
     -
     - 553,168
   * - `place-8 <place-8.rst>`_
     - work tree on 6f32f27, netlist 19af5270
     - detail
     - 0.227
     - 0
     - 0.152
     - 11
     -
     - 554,133
   * - `place-9 <place-9.rst>`_
     - work tree on 6f32f27, netlist 19af5270
     - detail
     - -0.747
     - -0.9
     -
     - 10
     -
     - 554,982
   * - place-10
     - work tree on 6f32f27, netlist 19af5270
     - detail
     - -0.021
     - -0.0
     - 0.152
     - 12
     -
     - 554,730
   * - `place-11 <place-11.rst>`_
     - work tree on 4caca23, netlist 9e20972b
     - detail
     - -0.074
     - -0.1
     - 0.152
     - 74
     -
     - 552,864

Netlists are named by the first eight digits of their SHA-256. The place-1
figures are from global placement, before any repair of slew and load.
