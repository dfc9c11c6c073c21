Synthesis of the release 1.5 RTL
================================

Release 1.5 takes the single-pass records of ECO 2 into the RTL, maps the
design for the 100 MHz grade's 10 ns clock, and changes the detector's last
stage (``rtl-freeze.rst``). Each netlist was synthesized with ``make
build/pfit/synth/pfit.v`` and the settings of ``tools/synth.tcl``, at the
period that ``CORE_PERIOD_NS`` gives the constraints. The counts leave out
the eight SRAMs.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - release 1.4 base, 12.5 ns
     - single-pass RTL, 12.5 ns
     - single-pass RTL, 10 ns
     - release 1.5, 10 ns
     - cell area against 1.4 (um2)
   * - ``u_mac``
     - 11,978
     - 12,083
     - 13,135
     - 13,084
     - +2,969.1
   * - ``u_solver``
     - 7,685
     - 7,734
     - 8,694
     - 8,469
     - +3,166.8
   * - ``u_seq``
     - 4,199
     - 4,224
     - 4,164
     - 4,254
     - +787.0
   * - ``u_detect``
     - 4,008
     - 4,025
     - 4,185
     - 4,279
     - +785.8
   * - ``u_ring``
     - 2,942
     - 2,947
     - 2,932
     - 2,969
     - +116.3
   * - ``u_event``
     - 920
     - 910
     - 948
     - 931
     - +72.6
   * - ``u_ingest``
     - 560
     - 583
     - 574
     - 582
     - +153.9
   * - other units and top
     - 1,142
     - 1,130
     - 1,115
     - 1,098
     - -207.8
   * - total
     - 33,434
     - 33,636
     - 35,747
     - 35,664
     - +7,843.8

At 12.5 ns the single-pass RTL gives 33,636 cells, the count of ECO 2's
patched copy in release 1.4. Its own logic is a register and a hold mux
beside each record's settings in ``u_ingest`` and a term in ``u_seq``'s
re-detect; the +105 in ``u_mac`` and +49 in ``u_solver``, which the change
does not touch, are synthesis placing its choices differently.

Mapped for 10 ns the design grows by 2,111 cells, 2,012 of them in the
arithmetic: the MAC's and the solver's products and sums take faster adder
and multiplier structures, and the depth of their worst paths falls from 29
to 12 cells in the MAC and from 42 to 21 in the detector (``speed-1.rst``).
The detector's onset stage adds ten registers and a second subtraction
(``u_detect`` +94 against the single-pass RTL at 10 ns). The other
differences between the last two columns (``u_solver`` -225, ``u_seq`` +90)
come from synthesis alone, since neither unit changed.

Release 1.5's netlist has 35,664 cells, under the ceiling of 76,000, and
8,916 registers.
