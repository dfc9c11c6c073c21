place-7: core height from the trial placement
=============================================

place-6 placed 557,328 um2 of cells, taps and buffers on 998,027 um2 of
placeable area, 55.8% against the plan's 45%. The synthesized netlist has
375,000 um2 of cells; the scan swap, padding, taps and the buffers of
placement and repair add the rest. The centre band was 58% full, and the
units that did not fit there spread across the south row, which filled the
south channels.

The plan sets the height of the bands from a trial placement of the scan
netlist at 45%. With 557,000 um2 of cells, 45% needs 1,240,000 um2 of
placeable area, 88 um of core height more than the first outline. The core
was raised from 460 to 492 rows, all of the new height going to the centre
band.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - centre band (um)
     - utilization
     - aspect ratio
     - WNS (ns)
     - overflow (tracks)
   * - place-6
     - 2,749.88 x 1,251.20
     - 273.5
     - 55.8%
     - 2.20
     - -0.026
     - 4,010
   * - place-7
     - 2,749.88 x 1,338.24
     - 363.2
     - 44.7%
     - 2.05
     - 0.163
     - 7

The trial route left 7 tracks over capacity in 0.1% of the die, all in the
centre band, and none in a channel.

The outline stays provisional: the plan fixes it at RTL freeze, from the
frozen netlist.
