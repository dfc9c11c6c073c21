eco-1 to eco-5: the ECO stage
=============================

The ECO stage works on the routed database. It extracts both corners with
the kit's Calibre-derived rules (max at the slow corner, min at the fast),
times them, and runs up to two rounds when anything misses: slew and load,
setup, hold, antennas. A round locks the standing cells, repairs, legalizes
the new and resized cells, frees every cell for one more legalizing pass,
and reroutes the touched nets incrementally. It ends with the open antenna
check that sign-off runs.

.. list-table::
   :header-rows: 1

   * - run
     - before the round
     - what the round did
     - after
   * - eco-1
     - 8 slew misses, 0.63 ns at the end-column spine nets
     - nothing: the trunk is ``dont_touch`` and ``repair_design`` leaves
       clock nets alone
     - 8 misses; a spine repeater on wires over 900 um went into the tree
       stage (cts-6)
   * - eco-2
     - 6 misses of 0.52 ns on the ring clock's gated tree
     - a copy of the largest buffer beside it took half its loads, which
       moved the miss one level up, twice
     - 4 misses; the ring gate is now split like the core's gates (cts-7)
   * - eco-3
     - a resized buffer left a locked neighbour short of its padding
       (``DPL-0011`` on ``ANTENNA_25``)
     - a free legalizing pass after the locked one
     - legal, 0 misses
   * - eco-4
     - 0 misses by the router's antenna check; sign-off's open check failed
       ``clknet_0_ring_clk`` on met5 (side-area ratio 7,085 against 4,046
       at a ``clkbuf_4`` input)
     - the open check run on the routed DEF; a clock buffer that it names
       takes the largest size, whose input has four times the gate area,
       and any other pin a diode (two diodes had not been enough)
     - 0 violations by the open check

The open check reads the platform's technology and cell LEFs, as sign-off
does. With the kit's cell LEF it found nothing at that pin, since the two
give the cells different diffusion areas.

eco-5 followed signoff-4, which failed hold at the fast corner by 1.2 ps
(``s_axis_tdata[31]`` to ``u_ingest.beat_data[31]``) and slew at six data
pins by up to 0.529 ns, where the flow had read 0.029 ns of hold and no
slew miss. The stage now always runs one round, with ``repair_design``
keeping 10% of the slew and load limits in hand (the tree and global route
stages do too) and hold repaired to 0.05 ns. The open antenna check then
named a data pin on met3 (ratio 3,540 against 3,296) that one diode a pass
did not cure; a named data pin now gets two diodes a pass, and the third
pass cleared it with six. Trunk nets are ``dont_touch``, which also refuses
a new pin, so the stage lifts that for its own edits. A try that held the
clock nets to 20% under the slew limit copied 17 buffers and left 17
misses, and was taken out.

Figures of the final layout after the stage, extracted, worst of both
corners: setup slack 0.926 ns, hold slack 0.122 ns, no slew or load miss by
the flow's extraction, no violation by the open antenna check, no router
violation. Sign-off's extraction still reads 0.511 ns at seven pins of the
ring clock's leaf buffers (``signoff/pending``). Paths through the SRAMs
rest on their typical views, so these are estimates.
