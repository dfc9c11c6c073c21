rules-2: the clock trunk below met4, its cause and a routing pass of its own
==========================================================================

The rule report of signoff-5 found 292 of 432 clock nets above the leaf
buffers with 13,910 um of wire below met4. The nets and shapes were read from
the routed database of that layout. Every figure counts what the rule report
counts: shapes on li1 to met3 that do not lie within 1.0 um of one of the
net's own pins.

Where the wire lay
------------------

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - below met4 (um)
   * - drops (``clock_drop_*``), spine to the taps and gates of a band
     - 15 of 15
     - 5,786
   * - taps (``clock_tap_*``)
     - 32 of 32
     - 1,959
   * - the tree builder's upper levels (``clknet_*``)
     - 52 of 52
     - 1,880
   * - the ring clock's upper levels (``clknet_leaf_*_ring_clk``)
     - 9 of 9
     - 1,574
   * - spine (``clock_spine*``) and the rest
     - 184 of 324
     - 2,711

By direction, 7,147 um were horizontal met3 (639 pieces), 3,399 um
horizontal met1 and 2,551 um vertical met2. The centre band's drops ran along
the row of their loads at y = 655 to 670 um in hops of 12 to 41 um, alternately
on met1 and met3, and the spine net to the west columns ran 725 um on met3.

Why the router left met5
------------------------

- The global router counts met5 at full capacity (``met5 Horizontal 120400
  120400 0.00%``), although a power strap every 13.6 um takes one met5 track
  in four. A 6.9 um row of global cells that holds a strap has one free met5
  track. Every horizontal trunk net of the centre band (spine, drops and the
  taps' and gates' nets) starts at buffers placed along one line, so their
  met5 guides share two or three rows.
- The detailed router takes the global router's clock layer range as
  guidance. With the signal nets routed in the same pass it moved trunk nets
  off full met4 and met5 guides; the spine net ``clock_spine21063`` went 725
  um on met3 with met5 guides along its whole length. Routed alone, with
  met5 named as its top layer, the same net took 736 um of met5.
- Its antenna repair also moves long met4 and met5 trunk wires into small
  buffer inputs down to lower layers (``ANT-9404 8 nets are routed again on
  other layers``).

Met4 itself is not short of room: between two reserved-track obstructions
(3.68 um apart) the middle track takes a via4 landing, and the straps leave
three of four met5 tracks free.

Attempts on the routed database of the current layout
------------------------------------------------------

Each attempt routed the global-route database of one layout again. The
table counts wire pieces as the rule report does, without the via pads, so
its figures run a few percent under the report's. The first three of ``rules-1.rst``
(clock nets first, wide spacing below met4, explicit layer limits) are not
repeated here.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets with wire below met4
     - below met4 (um)
   * - the stage as it stood
     - 293 of 432
     - 13,357
   * - met5 named as the router's top layer
     - 292
     - 12,713
   * - global route with met5 capacity halved, trunk nets held to met4 and
       met5 for the router
     - 215
     - 6,094
   * - trunk routed alone, lowest layer met4
     - 255
     - 4,926
   * - trunk routed alone, lowest layer met4, nets held to met4 and met5
     - 158
     - 596

The last is kept as a stage of the flow (``croute``, ``flow/clock_route.tcl``).
It routes the trunk in a copy of the design that holds no other net, with met4
as the lowest routing layer and the nets held to met4 and met5, and writes the
wires as the database's wire operations. The route stage writes them back
into the design and then routes every other net around them, with the trunk
still held to its layers.

With the trunk in place, the router took met5 down onto two SRAM data pins
on the north macros' edge (``din0[4]`` and ``din0[20]``), where the via4
landing shorts to the macro's met4, and four violations stayed after every
restart, seed and rip-up tried. Signals may not use met5, so the route stage
now closes met5 over each macro and 1.6 um beyond its top and bottom edges,
short of the trunk's own met5 wires. The route then has no violations and no
signal net on met5.

Result
------

After the route stage of commit 514e4bb (``croute`` and ``route``)::

   route: 441 clock trunk nets routed alone, 53864 other nets left out
   route: 441 clock trunk nets take their wires from the trunk's pass
   route: met5 closed over 8 macros
   route: 0 violations after detailed routing

156 of 441 trunk nets kept 857 um below met4 there, against 292 and 13,910
um. Of that, 332 um belonged to one drop (``clock_drop_north_0``), which the
second pass moved in the west end strip. The rest are the ways into buffer
pins: met1 jogs of 1.5 to 2.5 um from the pin to the via stack, and via pads
on met2 and met3 just beyond the 1.0 um allowance, 2 to 20 pieces a net.
The router's via-in-pin and off-track options left them as they were (584
and 579 um in the trunk's own pass), and the pins with such pieces lie on
every phase of the met4 track grid alike, so moving the buffers by a site
would not help.

The ECO stage then balances the routed tree (``cts-2.rst``) and copies one
drop for slew. The trunk nets it leaves without wires are routed alone in a
copy of the design as in the route stage, but each of its detailed routes
moves trunk wires to make way for the nets it changed: the router moves
sound wires whatever their dont_touch or wire type. On the final layout of
commit ee2f7fc the rule report reads::

   miss: 159 of 427 clock nets above the leaf buffers have 2959.2 um of wire below met4

Three drops carry 2,218 um of it (two centre drops and the copy of a north
drop), hopping along their row of loads on met1 and met3 (``rules-2-drops.png``, made by ``make net-picture`` with
``NETS="clock_drop_centre_321056 clock_drop_centre_121050
clock_drop_north_221055"``). The rule stays open in ``signoff/pending`` with
this figure.
