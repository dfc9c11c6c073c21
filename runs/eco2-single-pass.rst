eco2-single-pass: ECO 2 in metal alone
======================================

ECO 2 gives records of kind 10 a meaning, the single-pass pulse record
(``doc/interface.rst``, Record stream and Iterations), on release 1.3's
layout without a new mask below li1. The patch ``eco/single_pass.patch``
changes the RTL, model, testbench, design file and the sequencer's
equivalence proof. The layout change is ``make eco2``: the edit
``eco/single_pass.tcl`` and the route ``eco/metal_only.tcl`` on release
1.3's final database (``doc/plan.rst``, Metal-only ECO). Every figure below
is from the release run of commit 08b3a90 (``release-1.4.rst``), whose ECO
final DEF equals the work tree's byte for byte
(sha256 35be7bc5...).

The change in the RTL
---------------------

- ``pfit_pkg``: ``KIND_SINGLE`` = 10.
- ``pfit_ingest``: kinds 00 and 10 pass the pulse decode at the first beat
  and in the ready rule. ``sel_single`` takes ``tuser[7]`` at the first beat
  beside ``sel_pixel``, and ``rec_single`` of the buffer being filled takes
  it with the record's other settings. Neither has a reset.
- ``pfit_seq``: ``issue_detect`` adds ``!rec_single[record_buf]`` to the
  re-detect term of the last subtract pass.

Synthesized again, the patched RTL gives 33,636 cells against release 1.3's
33,434. The new registers' next state takes an ``a22o_1`` hold mux each and
two to four inverters and gates, and the rest of the difference is spread
over every unit, as synthesis trades spare time for area
(``build/pfit_eco2/synth/reports/units.txt``: ``u_ingest`` +23,
``u_seq`` +25, ``u_mac`` +105). The layout takes none of those cells. It
implements the patch in 21 spares.

Spares used
-----------

Distances run from the spare's centre to the nearest other pin of each net
it joins, in um, from the edit's log.

.. list-table::
   :header-rows: 1
   :widths: 20 10 50 20

   * - spare
     - group
     - what it implements
     - farthest pin
   * - ``spare_g004_buf``
     - 4
     - ``beat_user[7]`` for the new loads, and the scan input that read it
     - 101.5
   * - ``spare_g004_nand2``, ``spare_g004_inv``
     - 4
     - ``beat_user[7]`` AND ``beat_user[6]``, for the decode at the first beat
     - 71.9, 62.4
   * - ``spare_g005_nand2``, ``spare_g005_inv``
     - 5
     - ``s_axis_tuser[7]`` AND ``s_axis_tuser[6]``, for the ready rule
     - 111.5, 132.6
   * - ``spare_g003_flop``, ``spare_g003_buf``
     - 3
     - register ``sel_single`` and its output
     - 13.5, 12.5
   * - ``spare_g004_mux2``
     - 4
     - next state of ``sel_single``
     - 148.5
   * - ``spare_g051_flop``, ``spare_g051_buf``, ``spare_g051_mux2``
     - 51
     - register ``rec_single[0]``, its output and next state
     - 32.1, 14.4, 197.4
   * - ``spare_g067_flop``, ``spare_g067_buf``, ``spare_g067_mux2``
     - 67
     - register ``rec_single[1]``, its output and next state
     - 12.7, 5.8, 234.3
   * - ``spare_g052_mux2``
     - 52
     - ``rec_single[record_buf]``, the kind of the record being fitted
     - 248.0
   * - ``spare_g038_mux2``, ``spare_g038_tie`` (``HI``)
     - 38
     - the term that stops a re-detect, forced high for a single-pass record
     - 89.5, 24.8
   * - ``spare_g107_buf``, ``spare_g108_buf``, ``spare_g036_buf``,
       ``spare_g037_buf``
     - 107, 108, 36, 37
     - repeaters carrying ``sel_single`` from the south band to the
       ``rec_single`` muxes in the centre band
     - 209.4, 257.0, 197.8, 207.4

By kind: 3 flops, 5 muxes, 2 NAND, 2 inverters, 8 buffers and one tie
output. The edit found the first beat (``u_ingest._0004_``, inverted), the
two buffers' write enables (``u_ingest._0020_``, ``u_ingest._0036_``
inverted) and the re-detect term (``u_seq._3050_``) by their truth tables.
``make spare-check`` on the ECO's layout counts the 1,229 free spares: the
worst distance from a register rises to 268.5 um for buffers and 243.4 um
for NAND gates near ingest, against the base's limit of 125 um, which binds
the base only.

Clock and scan
--------------

Each spare flop's ``CLK`` joined the nearest leaf net of the core clock
with no gate in front of it, and only flops within 60 um of a leaf buffer
were taken, since release 1.3 measured 194.5 ps at a spare 440 um from its
leaf.

.. list-table::
   :header-rows: 1

   * - flop
     - leaf net
     - leaf buffer away
     - chain, between
     - chain length
   * - ``spare_g003_flop``
     - ``clknet_leaf_4_clock_tap_south_120372`` (14 pins)
     - 39.0 um
     - 0, ``u_ingest.tmpl_wr_beat[5]`` and ``u_ingest.active``
     - 1,120 to 1,121
   * - ``spare_g051_flop``
     - ``clknet_leaf_12_clock_tap_centre_120385`` (16 pins)
     - 16.4 um
     - 1, ``u_seq.gram[286]`` and ``u_seq.gram[282]``
     - 1,120 to 1,121
   * - ``spare_g067_flop``
     - ``clknet_leaf_10_clock_tap_centre_120387`` (17 pins)
     - 39.1 um
     - 2, ``u_seq.gram[328]`` and ``u_seq.gram[172]``
     - 1,120 to 1,121

``SCE`` joined the next register's scan enable net and ``SCD`` the output of
the register before it. The next register reads the flop's buffered output.
``u_ingest.phase_valid[2]``, which shifts from ``beat_user[7]``, now shifts
through ``spare_g004_buf``. The scan shift test ran 512 bits through every
chain of the hand-off netlist with none wrong, and counted 8,906 flops in
the chains and 122 spares outside them.

Nets and layers
---------------

50 nets were routed, 17 of them anew (the tie nets that lost pins, and new
nets), in a scratch session that held every other net as special wiring:
0 router violations, the open antenna checker clean with no bridge needed,
every cell as before and the trunk unchanged (``eco/metal_only.tcl``'s log).
The changed layers, the masks that a metal-only revision remakes, are li1
(the landings of new contacts at cell pins), mcon, met1, via, met2, via2,
met3, via3 and met4. Met5 and via4 did not change. The base has no metal
fill. Sign-off's ``frozen`` check, from release 1.3's final DEF::

   PASS  frozen       10 of 10 items passed
         ports, pins, pin_order, outline, placement, base_layers: 0 changes
         clock_tree: frozen.except allows 3 changes
         layer/via4, layer/met5: 0 changes
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 50 (goal 60)

The goal of 60 rerouted nets is the edit's own estimate of about two nets
for each of 20 spares and a few nets of the base.

Before and after
----------------

Release 1.3 is signoff-13 of commit 6b7ed96, whose base this release's run
rebuilt byte for byte. Timing through the SRAMs rests on their typical-only
view and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - ECO 2
   * - setup slack, ``func`` at ss / tt / ff
     - 0.864 / 4.463 / 4.783 ns
     - 0.865 / 4.463 / 4.782 ns
   * - setup slack, ``shift`` at ss
     - 10.139 ns
     - 10.139 ns
   * - hold slack, ``func`` at ss / ff
     - 0.443 / 0.115 ns
     - 0.443 / 0.115 ns
   * - hold slack, ``shift`` at ss / ff
     - 0.471 / 0.115 ns
     - 0.471 / 0.115 ns
   * - core clock at ss: insertion, skew (clock check)
     - 3.371 ns, 0.481 ns
     - 3.372 ns, 0.482 ns
   * - core clock at ff: insertion, skew
     - 1.228 ns, 0.193 ns
     - 1.228 ns, 0.193 ns
   * - clock slew at register pins, tt (sign-off)
     - 114.5 ps
     - 114.5 ps, the same pin
   * - power at the workload, tt
     - 128.22 mW
     - 128.24 mW
   * - rule report: trunk below met4, reserved-track shapes
     - 23 nets, 77.3 um; 57 shapes
     - 23 nets, 77.3 um; 57 shapes
   * - wire length, vias
     - 3,077,962 um, 437,879
     - 3,082,019 um, 438,386

The paths through the changed nets keep 2.837 ns of setup slack and
0.240 ns of hold, on the route stage's own extraction at both corners. The
worst clock pin at tt is ``u_event.queue[89]`` before and after, so no
clock pin of the ECO is the worst.

What was not done
-----------------

- Sign-off's ``frozen`` check names the layers that it holds. The ECO's
  configuration holds met5 and via4, and the layers that the ECO changes
  stand outside ``layers``; listing them there would fail the check by
  design.
- The fit-time bound for single-pass records of two to four pulses
  (14 pass times) is measured on 24 records of the testbench (longest 3,343
  cycles), not derived for every case.
- No path needed a repair after routing, so the procedure that would use
  more spares then was not exercised.
