Global-route overflow of the wide layout, release 1.7
=====================================================

The global route stage routes the placed design, repairs timing on the
global routes and then routes again in increments twice, after the repair
and after the antenna repair. Release 1.7's layout (run I5) leaves that
stage with 87 gcell edges over the adjusted capacity by 106 tracks, and
release 1.6's (run i16) with 8 edges by 8 tracks. Every such edge keeps
free tracks, and the detailed route of both layouts is clean. The figures
below come from the stage's congestion report after the antenna repair and
from the router's table by layer for the same route.

Where
-----

===================================================  =====  ========  =====
place                                                layer  I5        i16
===================================================  =====  ========  =====
south row, channel 1, the two strap columns          met2   66 / 85   4 / 4
south row, channel 1, the other columns              met2   11 / 11   2 / 2
centre band                                          met1   6 / 6     1 / 1
centre band                                          met3   4 / 4     1 / 1
south and north bands, channels 2 and 3, end strips  any    0         0
total                                                       87 / 106  8 / 8
===================================================  =====  ========  =====

Figures are edges / tracks over, and met4 and met5 have none. The channel-1
edges lie between y 186 and 476 um, between rec0's east edge (x 726.3 um)
and rec1's west edge (x 779.2 um). The gcell columns at x 745.2 to 752.1
and 759.0 to 765.9 hold the met4 power straps (``VGND`` at x 748.0 to
750.7, ``VPWR`` at 762.7 to 765.4) with their via stacks, so met2 and met4
together give 8 and 9 tracks there against 13 to 17 in the other six
columns, 110 tracks across the channel. The channel's cells, mostly
repeaters, stand between x 742 and 764, over both straps. The 137 nets on
these edges are repeater chains between the south band and the centre band,
among them the event queue's word inputs (``u_event.g_entry[*].word[*]``),
the record input's ``beat_data`` and the address drivers of rec0's read
port and rec1's write port that stand in the channel (``sram_driver18887``
to ``18903``). All but three of them existed before the stage. Two clock
nets cross one edge each (``clock_drop_south_121409`` and the rec1 write
gate's feed ``clock_sram_wire_4``).

The ten centre-band edges are single tracks spread from x 490 to 2,305 um.
One lies beside the centre drop of column 1 (``clock_drop_centre_121410``)
and three delay buffers of register branches on its net, one beside the
leaf buffer ``clkbuf_leaf_1_u_solver__00003_``. None lies beside a far SRAM
branch's ``buf_16`` or its delay buffers. Final route of I5, then of i16::

   met1            346982        153038           44.11%             1 /  0 /  6
   met2            341675        139911           40.95%             0 /  2 / 96
   met3            264529        127492           48.20%             1 /  0 /  4
   met4            115589         14955           12.94%             0 /  0 /  0

   met1            347081        154384           44.48%             1 /  0 /  1
   met2            341675        140633           41.16%             0 /  1 /  6
   met3            264529        127311           48.13%             1 /  0 /  1
   met4            115589         15173           13.13%             0 /  0 /  0

A strap column in I5's report::

   violation type: Vertical congestion
   	srcs: net:net19770 net:net19773 net:net20805 net:net20865 net:net20928 net:net23194 net:net23970 net:net2527 net:net2573 net:net5060
   	comment: capacity:8 usage:10 congestion:2
   	bbox = (745.2000, 234.6000) - (752.1000, 241.5000) on Layer -

Cause
-----

The stage's first route, before any repair, overflows channel 1 alike in
both layouts: 145 edges by 168 tracks in i16 and 144 by 154 in I5, and 130
and 125 of the edges in each report lie in the channel. The setup repair
between the routes makes the difference. In i16 it only resized cells
(2,257) and added or removed no buffer, and the incremental route that
followed started from 152 tracks of overflow and left 6 edges in the
channel. In each layout of release 1.7's changes that was run, the repair
rebuilt buffering across the die::

   [INFO RSZ-0059] Removed 719 buffers.
   [INFO RSZ-0040] Inserted 1271 buffers.

The incremental route then started from 339 tracks and ended at 106. On
I5's placement with the stage's setup repair held to sizing (the last row
below), it started from 141 tracks and ended at 7 edges. The chains through
the channel are the same in both, but with the rebuilt buffering five of
them stay in it, where their routes take 504 to 635 um, instead of the
detour through the west end strip (1,898 to 1,946 um) that the router takes
in the other. These are ``buf_12`` repeaters in the south band at x 696 to
752 um driving ``inv_1`` cells in the centre band (``load_slew19759``,
``19767``, ``19772``, ``19789`` and ``19790``). Counted from the saved
route guides, the channel then carries 112 to 113 tracks of met2 and met4
per gcell row against its 110, and the excess falls in the two strap
columns.

The flow files of each commit from release 1.6 to 1.7 were run through the
stage on the same netlist. The rebuilt buffering starts with the far SRAM
gates' own branches (run A), still at 0.05 ns of setup margin, where the
changed tree gave the repair 158 endpoints to mend at the stage's start
against 24 in i16. The 0.35 ns margin keeps it: I5 at 0.05 ns still
rebuilds buffering and ends with 74 edges. The jogs change nothing in this
stage (runs D and E give identical reports). With the stage's setup repair
held to sizing, I5 ends with 7 edges by 7 tracks, 2 of them in the channel,
and its setup at the stage is 0.561 ns against 0.557 ns.

==========================  ==========  =========  =========  =========  =====
flow                        buffers     first      final      channel    setup
                            out / in    route      route      1          (ns)
==========================  ==========  =========  =========  =========  =====
i16 (4224b30)               0 / 0       145 / 168  8 / 8      6 / 6      0.477
A, far gates (243f8a4)      493 / 806   137 / 144  117 / 140  113 / 136  0.333
C, steps, margin (818a309)  275 / 801   143 / 146  67 / 68    53 / 54    0.434
D, trunk rows (5124384)     719 / 1271  144 / 154  87 / 106   77 / 96    0.557
E, jogs (9104ba4)           719 / 1271  144 / 154  87 / 106   77 / 96    0.557
I5 (eb1c0e6)                719 / 1271  144 / 154  87 / 106   77 / 96    0.557
I5, setup margin 0.05       488 / 798   160 / 179  74 / 82    62 / 70    0.358
I5, setup repair by sizing  0 / 0       144 / 154  7 / 7      2 / 2      0.561
==========================  ==========  =========  =========  =========  =====

Buffers are those that the stage's setup repair took out and put in, the
routes give edges / tracks over the adjusted capacity, and setup is the
worst slack at 10 ns after the stage.

Runs
----

Each run was made in a work tree of eb1c0e6, since removed, whose ``build``
pointed at a copy of run I5's build folder, ``/var/cache/pfit-gr-build``. A
run took the flow files of one commit (``git checkout COMMIT -- flow
Makefile``), set ``threads`` to 4 in ``flow/settings.tcl``, added
``-verbose`` to the two incremental ``global_route`` calls so that they
print the table by layer, and ran ``make groute`` with ``PNR`` set to the
layout command at 4 threads, about a minute from the floorplan on. At 4
threads eb1c0e6 gave I5's congestion reports byte for byte, and 4224b30
gave i16's 8 edges. The two trials on I5 changed one line each: ``set
setup_margin 0.05``, and ``-skip_buffering -skip_buffer_removal`` on the
stage's ``repair_timing -setup``. Each run's log, congestion reports and
database are in ``/var/cache/pfit-gr-build/runs`` (``b-i16``, ``c-A``,
``c-C``, ``c-D``, ``c-E``, ``i5-verbose``, ``x4-margin005``, ``x3-nobuf``),
and the scripts that read the route guides in
``/var/cache/pfit-gr-build/analysis``.

Not proven
----------

- Why the repair keeps its rebuilt buffering on release 1.7's trees, and
  adds none on i16's, was not traced.
- The run with the setup repair held to sizing went through the global
  route stage only. Its clock balance, detailed route, ECO and sign-off
  figures are unknown, and its low count comes from five nets routed about
  1.3 mm longer through the west strip, so it is not plainly the better
  layout. The 87 edges cost nothing that was measured.
- Pad steps 1.5 and the 0.35 ns margin came in one commit (C) and were not
  run apart.
- The crossings per row are counted from the saved route guides, not read
  from the router. The split by layer of the final route comes from the
  reruns, since the stage's own log prints it for the first route only.
- The ten centre-band edges were not traced net by net.
