Closing at 100 MHz
==================

This record follows the layout from the fixes planned in ``speed-1.rst`` to
sign-off at 10 ns. The flow is built for 10 ns (``CORE_PERIOD_NS``), with
the floorplan, power grid, clock structure and spare cells of release 1.4.
Slacks are in ns, at the slow corner unless named.

First layout
------------

Commit f8bf3ef: synthesis and the whole flow at 10 ns, ``scan_en`` bounded
by the shift period. Placed, 1 endpoint failed (``evt_ready`` into
``u_event``, -1.297 ns, an ``o21ai_0`` driving a long wire before the
tree's repair), and after the tree nothing did (0.464). The flow's routed
setup was 0.218 and hold 0.118. Sign-off at 10 ns (trial run, not a
release) passed slack at every corner, 0.219 ns worst, and failed on two
items:

- antenna: ``_1672_`` on met4 at ``load_slew27086/A`` (ratio 5514 against
  4860). The net was a tie cell's output, 590 um long, from a ``conb_1`` in
  the south band to a repair buffer in the centre. Six passes of diodes at
  the pin did not help, since the ratio is the wire's.
- electrical: ``ring_clk``'s own net, 0.534 ns of slew at
  ``clock_ring_spine*/A`` against 0.5. The five column drivers of the ring
  trunk, put at one point below the pin, had been legalized along 74 um of
  the crowded north edge, and the pin's wire grew from 48 to 132 um.

Fixes (54c89e1): ``repair_tie_fanout`` gives every tie load a tie of its own
beside it before the placed repair, and the column drivers stand one above
the other below the pin.

The detector's onset stage
--------------------------

With those fixes sign-off passed every item but the committed views and
the record. Its worst path was the detector's, after the decision::

   0.2187 u_detect.quarter_count[2]$_DFF_P_ -> u_detect.found_onset[4]$_DFFE_PP0P_
   0.2231 u_detect.quarter_count[2]$_DFF_P_ -> u_detect.found_onset[0]$_DFFE_PP0P_
   0.7734 u_core_reset.stage2$_DFF_PN0_ -> u_mac.stage_index[27]$_DFF_PP0_

The rounding's select chose the crossing first, ahead of a decrement, a
compare with the lead and a subtraction. The stage now registers
``fraction_m - 1`` beside ``fraction_m``, takes both past the lead side by
side and selects last (186e589). The cycle is the same, the proof
``detect_onset`` shows the outputs equal to the former stage's, and the
bench passes with the same cycle counts. Sign-off's worst path then moved
to the MAC (0.438 ns, ``u_mac.vectors2[160]`` to ``u_mac.product2[95]``),
and the detector left the list of the worst five.

The clock trunk
---------------

The rule report then read 37 of 398 trunk nets with 159.8 um of wire below
met4, against 23 with 77.3 um in release 1.4. One drop net,
``clock_drop_centre_222944``, had 87.2 um. After the balance changed its
loads, the router routed it again with its own antenna cure, which ignores
the trunk's layer range and took met3 and met1 between the delay buffers on
it; the landing rounds then left it alone, since they skipped cells on nets
that span more than 100 um. The trunk's route now leaves out the router's
antenna cure, the balance's antenna passes mend the trunk instead, and the
landing rounds move cells on long nets too (471da9d). Six landing rounds in
place of three gave 21 nets and 23.6 um, but the ECO stage's repair then
fell to 0.221 ns of setup, so three stay.

Final layout
------------

.. list-table:: The flow's figures by stage (commit 471da9d)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - other
   * - detail (placed)
     - -0.553, 1 endpoint beyond 0.5
     -
     - ``u_ingest.sel_pixel[2]`` to ``u_ring.sel_thr[8]``, the pixel's
       threshold select across the die, mostly wire; utilization 45.7%
   * - cts
     - 0.574
     - 0.057
     - before repair -4.413 and -2.372
   * - groute
     -
     -
     - 563 gcell edges over the adjusted capacity by 877 tracks, every one
       with free tracks (release 1.4: 22 by 23); tightest 133% at
       (1504, 97) um in the south band
   * - route
     -
     -
     - 0 violations
   * - eco
     - 0.500
     - 0.059
     - 0 slew or load misses, 0 antenna pins; utilization 49.3%

The placed gate of 5% (0.5 ns) is missed by one path of 0.553 ns, which the
tree's repair closes; it was left so.

.. list-table:: Rule report against release 1.4 (``make rule-compare``)
   :header-rows: 1

   * - rule
     - release 1.4
     - release 1.5
   * - trunk nets with wire below met4
     - 23 of 361
     - 23 of 383
   * - trunk wire below met4
     - 77.3 um
     - 28.0 um
   * - shapes on reserved tracks
     - 57
     - 55
   * - listed cells without padding
     - 0
     - 0

Sign-off figures of both grades on this layout are in
``release-1.5.rst``.
