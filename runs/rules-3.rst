rules-3: a clock trunk that no later stage moves, and trunk pins over free met4
==============================================================================

Release 1.0 (signoff-9, commit f538e58) missed the clock-layer rule with 159
of 427 trunk nets and 2,959 um of wire below met4. Three drops carried 2,218
um of it, and ways into buffer pins most of the rest (``rules-2.rst``). This
record covers the two changes of commit 4d1f735, refined in the release
commit, and what each was measured by. Figures without another source are
from the flow on the release commit (``make final``, ``make rule-report``).

Drops moved after the trunk's own pass
--------------------------------------

The trunk's own routing pass (``croute``) left its drops on met4 and met5,
but the route stage routed the trunk again with every other net, and the ECO
stage took delay buffers out of the routed tree and then routed again. The
router moves any wire that stands in its way, whatever its type, so drops
ended up hopping along their row of loads on met1 and met3.

The structure was changed so that no stage after the trunk's pass routes a
trunk net together with other nets.

- A new stage, ``cbal`` (``flow/clock_balance.tcl``), runs between
  ``croute`` and ``route``. It measures the tree on the whole design, routed
  in a scratch copy around the trunk and extracted with sign-off's
  extractor, takes delay buffers out of branches that end late, copies or
  resizes clock drivers with a slew over the limit less 10%, and mends the
  trunk's antenna misses (larger gates, or diodes over a free met4 track).
  Every trunk net that it changed is routed alone again, beside the rest of
  the trunk.
- The route stage and every ECO route run with the trunk standing aside: its
  wires become obstructions of the same shapes, cut layers included, and its
  pins are left unconnected. The nets then take their pins and wires back,
  and the stage stops if they differ from before.
- The ECO stage changes no trunk net. It prints the trunk's wire below met4
  before and after, and fails when a trunk wire moved.

A first measurement with only the trunk routed and the leaf nets estimated
read the latest register 0.45 ns early and left 0.56 ns of skew, because the
signal wires routed beside the clock nets add 24 to 44% to their load
(spine 0.189 to 0.259 pF, a tap's net 0.161 to 0.232 pF). Measuring on the
whole design routed in a copy cured that (see ``cts-3.rst``).

The ECO check was seen to fail twice on real layouts of the working tree
before 4d1f735. The first time the route stage still routed the trunk with
the other nets::

   Error: eco.tcl, 205 the ECO moved clock trunk wires: 8 nets changed, the first clock_drop_centre_221053 clock_drop_centre_321056 clock_delay21216 clock_drop_centre_421060 clock_delay21356

The second time the router's antenna repair bridged a trunk net in the ECO
round, which now runs with the trunk aside as well::

   Error: eco.tcl, 203 the ECO moved clock trunk wires: 1 nets changed, the first clknet_0_clock_gated_20

On the release commit the ECO stage reads::

   eco: clock trunk before, 30 nets with 92.0 um below met4 beyond the pin allowance
   eco: clock trunk after, 30 nets with 92.0 um below met4 beyond the pin allowance

One trunk net is still moved before the ECO. Where a trunk wire from the
trunk's pass stands in the way into another cell's pin, the route stage
mends the few violations left with everything routed, and names the trunk
nets that this moves::

   route: 4 violations with the clock trunk aside
   route: after mending, 0 violations, 1 clock trunk nets moved (clock_delay21482), 30 nets with 92.0 um below met4

Every drop of the final layout lies on met4 and met5 but for the via stacks
at its pins (``rules-3-drops.png``, ``make net-picture NETS="clock_drop_*"``
on the final DEF). Over all 17 drops: met1 2.9 um, met2 16.2 um, met3 23.8
um, met4 8,232 um, met5 5,456 um. The rule report counts 7.3 um of it, on
two drops (``clock_drop_centre_121050`` and ``clock_drop_centre_221053``),
all of it via pads at their pins.

Ways into trunk pins
--------------------

``rules-3-pins.png`` (``make net-picture PINS=...`` on the final DEF of
94c75b1) shows five such pins. On four of them a met4 power strap covers
every track over the pin and a reserved track lies beside the strap, so the
nearest free met4 track is 1.5 to 2.5 um away, and a met1 jog runs out to a
via stack that lands there:

.. list-table::
   :header-rows: 1

   * - pin
     - beyond the allowance
     - why
   * - ``clkbuf_leaf_0_clock_gated_34/A``
     - 5.44 um, a 2.44 um met1 jog east
     - tracks 410.78 and 411.70 under the VPWR strap, 412.62 reserved
   * - ``clkbuf_0_clock_gated_13/X``
     - 2.26 um of via pads
     - the router entered the long pin at its east end, beside the VGND
       strap, though three free tracks lie over its west part
   * - ``clock_gate_copy_0/GCLK``
     - 4.52 um, a 1.52 um met1 jog east
     - tracks 1469.70 to 1471.54 under the VPWR strap, 1472.46 reserved
   * - ``clock_delay21389/A``
     - 4.55 um, a 1.98 um met1 jog west
     - track 659.18 reserved, 660.10 under the VGND strap
   * - ``clock_ring_column_221073/A``
     - 6.66 um, mostly a 4.73 um met2 run
     - two free tracks within reach; not explained by the layout

Over the whole layout (a script outside the project that measures as the
rule report does and gives each piece to the nearest pin of its net), the
741 um beyond the three drops came from 251 pins:

.. list-table::
   :header-rows: 1

   * - pins with pieces
     - pins
     - um
   * - no free met4 track within reach: every track under a strap
     - 89
     - 397
   * - no free met4 track: one reserved, the rest under a strap
     - 119
     - 242
   * - a free track within reach, taken by another net's met4
     - 19
     - 32
   * - a free track within reach and clear
     - 24
     - 69

The attempt, the third on this rule after the router's settings and the
trunk's own pass, places the trunk's cells over free tracks. At the end of
the tree stage every cell with a trunk pin moves by whole sites, up to 16
each way, until a met4 track that is neither reserved nor within a spacing
of a strap or obstruction lies within the allowance over each of its trunk
pins, and it is then locked. The global route stage does the same for the
trunk's diodes, and the clock balance stage for cells that it adds or
resizes::

   clock: 950 trunk cells, 712 over a free met4 track, 235 moved to one, 3 without

Routed alone, the trunk had 596 um of such pieces before (``rules-2.rst``)
and 87.7 um on 29 nets after (the ``cbal`` log). Of the cells that the clock
balance stage added, one delay buffer found no free place over a free track
near its original place. On the final layout the same script gives:

.. list-table::
   :header-rows: 1

   * - pins with pieces
     - pins
     - um
   * - no free met4 track within reach
     - 3
     - 9.6
   * - a free track within reach, taken by another trunk net's met4
     - 22
     - 50.7
   * - a free track within reach and clear
     - 10
     - 31.8

The trunk's cells stand close together along the spine and beside the taps,
and their nets' own met4 now takes the free tracks that a neighbour's stack
would land on. The other 10 pins have a clear track that the router did not
take; that cause is not known.

Result
------

.. list-table::
   :header-rows: 1

   * - layout
     - trunk nets with wire below met4
     - below met4 (um)
   * - signoff-9, release 1.0 (f538e58)
     - 159 of 427
     - 2,959
   * - 4d1f735, final layout
     - 36 of 357
     - 144.4
   * - release commit, trunk's own pass with cells aligned (``cbal`` log)
     - 29 of 350
     - 87.7
   * - release commit, final layout (``make rule-report``)
     - 30 of 350
     - 92.0

The rule still misses, and stays in ``signoff/pending`` with this figure.
