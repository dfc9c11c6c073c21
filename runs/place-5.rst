place-5 and place-6: repeaters pushed into the channels
=======================================================

In place-4 the north channels carried the pass-through. Following one bit
from stage 1 to stage 2 showed its buffers at the tops of the channels:

::

   rebuffer4604   clkinv_4  (21.62, 845.92)     west end strip, 360 um below the corridor
   load_slew21206 buf_6     (751.18, 1153.28)   channel 0
   load_slew21207 buf_6     (1477.52, 1153.28)  channel 1
   load_slew21209 buf_6     (2229.16, 1175.04)  channel 2

place-5 therefore rebuilt each bit after global placement as a straight
chain of ``buf_6`` repeaters at its pin's height, about 450 um apart and
kept from later repair, and raised the south band to 52 um, which was 61%
full. Overflow grew to 10,758 tracks, and the repeaters stood in the
channels again. A single buffer inserted at (1000, 1230) um was moved by the
legalizer to (760, 1170) um, and stayed where it was put once the regions
were removed: the legalizer keeps every cell that is not in a region's group
out of that region, whatever the region's type, so the repair buffers and
repeaters of the north band had no place there.

Fix
---

The regions now serve global placement only and are removed at the start of
detailed placement, before any cell is added. place-6:

.. list-table::
   :header-rows: 1

   * - region of the trial route
     - place-5 overflow (tracks)
     - place-6 overflow (tracks)
   * - south band
     - 112
     - 71
   * - south channels
     - 3,530
     - 3,117
   * - centre band
     - 537
     - 32
   * - north channels
     - 3,561
     - 0
   * - north band
     - 141
     - 0
   * - over macros
     - 1,017
     - 104

The south channels were left. Their nets were internal to ``u_seq``,
``u_mac``, ``u_detect`` and ``u_solver``: the centre band was 58% full, so
global placement had spread those units across the south row into the south
band. See place-7.
