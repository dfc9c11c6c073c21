route-1 to route-3: global and detailed routing
===============================================

These runs took the tree of cts-6 through the ``groute`` and ``route``
stages. Signals use met1 to met4 and the clock nets above the leaf buffers
met4 and met5. The capacity adjustments are set in the global route stage
alone, since the placer would read them as a reason to spread cells.

Global route
------------

route-1 cut the capacity of met1 to met4 by 45, 30, 15 and 10%, close to the
figures that halved detailed routing time on other sky130 blocks. It ended
with overflow::

   [INFO GRT-9010] 1496 gcell edges exceed the adjusted capacity by 1537 tracks; all have free tracks.
   met1            268257        141731           52.83%             2 /  0 / 663
   met3            234013        126509           54.06%             2 /  0 / 582

met4 carried 14% of its capacity, since a quarter of its tracks is reserved
and the straps take more. route-2 cut 30, 20, 10 and 5%, which left 4 tracks
on 4 gcell edges over the adjusted capacity, all with free tracks, and
timing at 1.00 ns of setup slack. Detailed routing started from there.

Macro pins on reserved tracks
-----------------------------

route-2 ended with 84 violations after four rounds that no longer reduced
the count, every one at an SRAM pin::

   violation type: Short
     srcs: net:net2597 inst:u_rec_store.g_macro\[0\].u_sram.u_macro
     bbox = (228.4300, 60.9800) - (228.8100, 61.0200) on Layer met3
   violation type: Metal Spacing
     srcs: net:net20432 obstruction:
     bbox = (228.4700, 1256.8900) - (228.7700, 1256.9000) on Layer met4

The pins that failed are used met4 pins on a reserved track, or within one
spacing of it, on the write and read edges of the macros. The rules stage
stops each track's obstruction one spacing short of a macro, so the only way
into such a pin is a via on the pin inside the footprint, as the plan has
it (design review DR-7). That via cannot be made: the macros' met3
obstruction starts 0.62 um inside their edge, and a via3 landing on a pin
that is 1.06 um deep comes 5 to 40 nm short of the met3 spacing to it. A
router run that kept vias inside the met3 and met4 pins
(``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4``) left the same
84.

route-3 stops the obstruction 1.2 um further from the macro wherever a used
pin lies on or beside the track, so the router reaches the pin on met4 from
outside and drops to met3 beside the macro. It routed with no violation in
four rounds. The cut was first made in the rules stage, where it broke the
CI check of the placed design (``87 of 753 reserved met4 tracks are open
outside the macros``); it is now made at the start of the global route
stage, on 142 obstructions, and the placed design keeps whole tracks.

.. list-table::
   :header-rows: 1

   * - run
     - adjustments met1 to met4
     - overflow (tracks)
     - router violations
     - setup slack at global route (ns)
   * - route-1
     - 0.45, 0.30, 0.15, 0.10
     - 1,537
     -
     - 0.817
   * - route-2
     - 0.30, 0.20, 0.10, 0.05
     - 4
     - 84
     - 1.004
   * - route-3
     - 0.30, 0.20, 0.10, 0.05
     - 4
     - 0
     - 0.915

The price is a wire of at most 1.01 um on a reserved track outside a macro at
each such pin, which the rule report counts as a miss (180 shapes of 88 nets
in the final layout). A reserved track that meets a macro cannot carry a
chip wire across the block in any case, so none of the 65 tracks that cross
the block between the macros is touched. The rule as written cannot be met
with these macros, and the plan's fix for DR-7 needs review.
