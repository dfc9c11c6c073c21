place-3: the threshold copy bus across the north row
====================================================

With 120 um corridor regions the flow reached detailed placement. Timing
met (WNS 0.038 ns at 59.4% utilization), but the trial global route failed
badly:

::

   [WARNING GRT-9012] 41% of the die asks for more than detailed routing can fill,
   up to 1039% near (41.4, 1145.4) um.
   Total   1091077   701597   64.30%   11 / 24 / 78278

The map of overflowing gcells showed every channel of the north row and the
west end strip full of vertical wires. Tracing the nets of the worst gcells
back to their drivers and loads gave the cause. Only the ring-clock
registers had been tied to the north band, so the ring's core copy of the
thresholds (1,024 set flops) was placed by the detector in the centre band,
and the parallel copy from the segment crossed the north row as a 1,024-bit
bus.

Fix
---

The region over the north band now holds the whole ring unit (``u_ring``
and ``u_ring_reset``, 2,961 cells), so that only its 48-bit interface
(``sel_pixel`` in, ``sel_thr``, ``sel_holdoff``, ``sel_lead`` and
``sel_window`` out) crosses a macro row. The north band was raised to 95 um
for the copy and the pixel select.

.. list-table::
   :header-rows: 1

   * - run
     - north band (um)
     - utilization
     - WNS (ns)
     - overflow (tracks)
     - die above 100%
   * - place-3
     - 80
     - 59.4%
     - 0.038
     - 78,278
     - 41%
   * - place-4
     - 95
     - 56.0%
     - -0.106
     - 7,428
     - 4.7%

In place-4 the north channels still carried 4,063 of the overflowing
tracks, most of them on nets of the pass-through. See place-5.
