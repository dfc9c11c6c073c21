place-2: corridor regions too narrow
====================================

The second run added the placement regions of place-1 and reached global
placement, but detailed placement stopped:

::

   [ERROR DPL-0036] Detailed placement failed, 54 sites short: fixed cells,
   blockages and regions leave too few where these cells may stand.

Each corridor region was 60 um wide and 68 um high, 4,080 um2 of rows. The
97 registers of one pipeline stage become ``sdfxtp`` scan flops of 26 sites
with a padding site on each side, 35 um2 each, and global placement sized
some of them up, so the region was more than 85% full before taps.

The corridor regions were widened to 120 um, which holds a stage at about
45%. See place-3.
