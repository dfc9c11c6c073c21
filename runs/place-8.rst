place-8: current netlist on the resized outline
===============================================

This run took netlist 19af5270 (33,521 cells, 8,900 registers, 10 clock
gates) through ``make ci-flow`` and on to detailed placement, the picture
and the trial route. The whole flow took 20 s of wall time on 8 threads,
9 s of it in global placement.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derived from
   * - die
     - 2,770.12 x 1,360.00
     - core with margins of 10.12 (22 sites) and 10.88 (4 rows) for the pins
   * - core
     - 2,749.88 x 1,338.24
     - 5,978 sites by 492 rows; aspect ratio 2.05
   * - macro columns
     - 683.10, 683.10, 683.10, 479.78
     - two 512x32 macros over each other in the first three, the 256x32 pair in the fourth
   * - end strips
     - 31.28 nominal (33.12 west, 29.90 east)
     - halo 15, tapped rows of at least 14, and room for the reserved-track shift
   * - channels
     - 52.75 nominal (52.90, 49.22, 55.66)
     - what the columns and end strips leave, in three equal parts
   * - south band
     - 49.48
     - ingest, events and the south row's write registers, with a 15 um halo
   * - centre band
     - 363.16
     - MAC array, detector, solver, sequencer and read registers
   * - north band
     - 92.52
     - ring unit and pass-through corridor, with a 15 um halo
   * - corridor regions
     - 120 x 67.9
     - at each end of the north band, for the pass-through stages

The band edges fall where every macro's top edge lies 0.8 um above a
multiple of 6.9 um, the global router's gcell. Channels of 60 um with tapped
end strips would need a core of 2,771 um. The channels are nominal: each
macro then moves by up to half a reserved-track period on the site grid.

.. list-table::
   :header-rows: 1

   * - position
     - instance
     - orientation
     - x (um)
     - y (um)
     - used met4 pins on reserved tracks
   * - rec0
     - ``u_rec_store.g_macro[0].u_sram.u_macro``
     - N
     - 43.24
     - 60.36
     - 9
   * - rec1
     - ``u_rec_store.g_macro[1].u_sram.u_macro``
     - N
     - 779.24
     - 60.36
     - 9
   * - tmpl0
     - ``u_tmpl_bank.g_macro[0].u_sram.u_macro``
     - N
     - 1,511.56
     - 60.36
     - 9
   * - res0
     - ``u_res_store.g_macro[0].u_sram.u_macro``
     - N
     - 2,250.32
     - 79.40
     - 8
   * - tmpl1
     - ``u_tmpl_bank.g_macro[1].u_sram.u_macro``
     - FS
     - 43.24
     - 840.06
     - 9
   * - tmpl2
     - ``u_tmpl_bank.g_macro[2].u_sram.u_macro``
     - FS
     - 779.24
     - 840.06
     - 9
   * - tmpl3
     - ``u_tmpl_bank.g_macro[3].u_sram.u_macro``
     - FS
     - 1,511.56
     - 840.06
     - 9
   * - res1
     - ``u_res_store.g_macro[1].u_sram.u_macro``
     - FS
     - 2,250.32
     - 838.40
     - 8

Of the 753 reserved met4 tracks, 65 cross the block full height in the
channels and end strips. The met4 straps are 2.76 um wide every 29.44 um
(eight reserved-track periods), centred between two reserved tracks, and
the met5 straps 1.6 um wide every 27.2 um. The supplies enter at 98
``VPWR`` and 100 ``VGND`` strap ends on the west and east edges.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place (um)
   * - ``s_axis_*``
     - south
     - x = 694.8 to 810.8, under the record store's channel
   * - ``evt_*``
     - south
     - x = 2,132.8 to 2,312.2, by the channel east of the clock
   * - ``rst_n``, ``clk``
     - south
     - x = 1,481.4 and 1,492.5, in the channel nearest the middle
   * - ``ring_*``, ``scan_in[7]``, ``scan_out[7]``
     - north
     - x = 722.0 to 779.9
   * - ``test_mode``, ``scan_en``
     - north
     - x = 1,481.4 and 1,492.5
   * - ``scan_in[i]``, ``scan_out[i]``, i = 0 to 6
     - north
     - over the middle of chain i's seventh of the width
   * - ``trace_in_*``, ``trace_out_*``
     - west, east
     - y = 1,347.42 (bit 0) down to 1,282.14 (valid), 0.68 apart

Results
-------

::

   check: utilization 44.1%, core 2749.88 x 1338.24 um, aspect ratio 2.05
   check: 8 chains of 1119, 1120, 1120, 1120, 1120, 1120, 1120, 1061 flops
   utilization: 44.8% with 66481 cells (17919 taps), 554133 um2 over 1237376 um2 placeable
   timing: setup WNS 0.227 ns, TNS 0.0 ns, 0 endpoints failing, 0 beyond -0.625 ns
   detail: worst slew at an SRAM address or mask pin 0.092 ns

Utilization is 44.1% on the stitched global placement that CI checks, and
44.8% after detailed placement with the SRAM drivers, the pass-through
repeaters and repair. The south band is 36% full, the centre band 46%, the
north band 44% and the channels 6%, most of which are taps and drivers.
Every one of the 13,790 padded cells has a free site on each side.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst setup slack (ns)
     - path
   * - ``u_detect``
     - ``u_detect``
     - 0.227
     - ``step[3]`` to ``result_at[2]``
   * - ``u_solver``
     - ``u_solver``
     - 0.609
     - ``row[0]`` to ``acc[18]``
   * - ``u_mac``
     - ``u_mac``
     - 0.760
     - ``first_b`` to ``accumulator_b[39]``
   * - ``u_ingest``
     - ``u_ring``
     - 0.833
     - ``sel_pixel[0]`` to ``sel_thr[12]``
   * - ``scan_en``
     - ``u_rec_store``
     - 0.965
     - through the scan enable tree
   * - ``u_trace``
     - ``u_trace``
     - 7.917
     - stage 1 to stage 2 over 488 repeaters

The worst hold slack is 0.152 ns with ideal clocks. The trial route used
40% of met1, 41% of met2, 53% of met3 and 11% of met4, for 4.05 m of wire,
and left 11 tracks over capacity in 0.1% of the die, all in the centre band.
The 156 SRAM address and mask pins that a register drives each have a
``buf_8`` beside them; the worst slew there is 0.092 ns against the 0.5 ns
of the SDC. The 16 pins that a tie cell holds have no driver.

Checks
------

- ``make ci-flow`` passed: both SDC files match the netlist and leave no
  endpoint unconstrained, every supply pin is connected, the macros are
  legal, and ``checks/floorplan.tcl`` passed on ``place/pfit.def``.
- The floorplan check failed, as it must, on a copy of that DEF with
  ``rec1`` turned to FS (``miss: rec1 ... stands in MX, not R0``, exit 1).
  The flow's own checks failed on an SDC without the pass-through's output
  delays (97 unconstrained endpoints), on one naming a port that does not
  exist, on a macro moved onto its neighbour and on a buffer with its
  ``VPWR`` pin cut.
- The equivalence checker proved ``place/pfit.v`` equal to the RTL with
  ``scan_en`` and ``test_mode`` at 0 and the scan outputs removed.
- ``signoff run signoff/pfit.toml --early build/pfit/place/pfit.def`` failed
  its ``sdc`` check, because the configuration has no ``[[timing.port]]``
  for the scan ports, for the drivers of ``rst_n``, ``ring_rst_n``,
  ``scan_en`` and ``test_mode``, or for any port in shift mode. The same
  run with those entries added in a scratch configuration passed lock,
  constrained, exceptions, sdc and placement (taps).

Not checked: the clock tree, routing, the rule report, hold with real
clocks, the power grid's IR drop and antennas, which wait for the later
stages.
