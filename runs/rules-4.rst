rules-4: vias into SRAM pins at the footprint edge
=================================================

Release 1.0 missed the reserved-track rule with 177 shapes of 79 nets, each
at most 1.13 um long (signoff-9). All of them were ways into used SRAM met4
pins on the macros' bottom and top edges. The global route stage opened each
reserved-track obstruction 1.2 um short of the macro edge beside such a pin,
so the router reached the pin on a met4 stub from a via3 outside the
footprint, because a via inside the footprint seemed to leave no room for
its met3 landing (``doc/design_review.rst``, R3-1).

The 177 shapes
--------------

Each shape of the rule report of the release layout was matched to the
nearest macro pin by a script outside the project:

.. list-table::
   :header-rows: 1

   * - macro edge
     - pins on / beside a track
     - shapes on track pins (wire + via pad)
     - shapes on pins beside (wire + via pad)
     - longest (um)
   * - south row (R0), bottom
     - 14 / 6
     - 23 + 11
     - 7 + 5
     - 1.01
   * - south row (R0), top
     - 14 / 4
     - 20 + 10
     - 4 + 4
     - 0.95
   * - north row (MX), bottom
     - 14 / 8
     - 21 + 10
     - 8 + 8
     - 1.13
   * - north row (MX), top
     - 14 / 6
     - 27 + 7
     - 9 + 3
     - 0.83

By pin, 85 shapes served ``dout1``, 61 ``din0``, 18 ``addr0`` and 13
``addr1``. A pin beside a track lay 0.03 to 0.27 um from it.

The via position
----------------

M3M4_PR has a met3 landing of 0.38 x 0.32 um and a met4 landing of 0.33 x
0.33 um, and met3 keeps 0.3 um of spacing. The macro's met3 obstruction
starts 0.62 um inside the edge, so the met3 landing can reach 0.32 um
inside, which puts the cut's centre 0.16 um inside. The met4 landing then
reaches 0.005 um past the edge, one grid step. The review's estimate of
0.085 um took the cut 0.08 um inside the edge.

The global route stage now writes that position for every used met4 pin on
or within a spacing of a reserved track, and stops each track's obstruction
one met4 spacing short of the landing::

   route: 192 vias into macro pins on or beside reserved tracks, at most 0.005 um of met4 past the edge, 142 obstructions opened

Attempts
--------

- The shorter opening alone: the router put its own vias into the pins at
  grid points such as 0.30 um inside the edge, and ended with 79 violations
  (57 met3 shorts and 11 met3 spacing against the macros' obstruction, 8
  met4 shorts and 3 met4 spacing against the track obstructions). Not kept.
- The vias drawn as fixed wire of their nets, then routed: 0 violations,
  but 26 vias that the router did not use stayed dangling, and fixed wire
  gets no antenna repair (the ECO then found 3 antenna pins). The vias drawn
  as routed wire from the start were moved by the router (82 violations).
- Kept: the vias are drawn as fixed wire for the first route, each net is
  then written again with its vias as routed wire, a via that the router did
  not reach is dropped with its met3 patch, and the design is routed once
  more. The ECO stage draws the vias again on any of these nets that a
  round changes. An SRAM input that fails the open antenna check gets a
  buffer beside its pin: diodes there left the checker's ratio unchanged.

These trials ran on the layout of 94c75b1 in a separate build folder, with
6 threads. Their DRC and LVS were read by ``signoff run signoff/pfit.toml
--only drc,lvs`` on the GDS of the kept version::

   PASS  lvs          11 of 11 items passed, 556 s
   PASS  drc          3 of 3 items passed, 981 s

The sign-off DRC reads the SRAMs as black boxes, so the part of each via
inside a footprint was also checked by a probe outside the project: windows
of 6 um around all 192 via sites, cut from the merged GDS with the macros'
layouts, through the kit's KLayout deck. No marker lay within 5.49 um of a
site, and a met3 piece planted near one site gave one m3.2 marker.

Result
------

.. list-table::
   :header-rows: 1

   * - layout
     - shapes on reserved tracks
     - nets
     - longest (um)
   * - signoff-9, release 1.0 (f538e58)
     - 177
     - 79
     - 1.13
   * - trial on 94c75b1
     - 58
     - 56
     - 0.005
   * - final layout of 4d1f735 (``make rule-report``)
     - 56
     - 54
     - 0.005
   * - final layout of the release commit
     - 56
     - 54
     - 0.005

Every remaining shape is the met4 landing of a via into an SRAM pin that
sits on a reserved track, 0.005 um past the footprint edge, on a track that
the macro's own met4 closes and that the hand-off LEF closes. No shape
serves a pin beside a track any more. The macros' layouts have no met3
closer than 1.36 um to these edges, so a via wholly inside the pin would be
clean in silicon and would remove the last shapes, but the macros' LEF
forbids it, and trimming its obstruction is a decision for the macros'
owner. The rule stays in ``signoff/pending`` with this figure.

R3-3 (macro offsets that open 68 tracks) was not taken, since the floorplan
did not change for another reason.
