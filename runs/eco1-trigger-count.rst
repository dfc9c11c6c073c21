eco1: the trigger count in empty events
=======================================

ECO 1 makes an empty event carry, in bits 57:48, the number of triggers that
the record's detect pass found (``doc/interface.rst``, Events). It is made on
the final database of release 1.1, which the unchanged flow rebuilds. The
RTL, model and testbench change is ``eco/trigger_count.patch``, applied by
``make eco1-source`` to a copy in ``build/pfit_eco1/source`` and synthesized
again there. The layout change is two scripted stages, ``edit``
(``eco/trigger_count.tcl``) and ``final`` (``eco/route.tcl``), run by
``make eco1``. The figures below are those of the work-tree run on commit
3fd33c4 (sign-off runs eco1-b and eco1-c); the release run signoff-12
repeated them (``release-1.2.rst``).

The logic
---------

In the RTL the count is a 3-bit register that takes the detector's running
count on the condition that captures the record's energy. Synthesis gives
the energy registers a hold mux rather than a clock gate, so the new
registers get one too. The event word's logic already gives zero in
bits 50:48 of an empty event, so each bit gains one AND-OR gate:
``D = old | (push enable & empty & count)``.

The edit stage finds each signal by its structure, not by a generated name.
The capture enable is the net that the hold muxes of ``record_energy[10]``
and ``record_energy[11]`` share, the push enable the one that those of
``push_word[44]`` and ``push_word[63]`` share, and ``empty`` the output of
its register. Each is a tree of buffers and inverters. A new load joins the
copy of the right sense that has a pin nearest the new cell, so the base's
tree in front of it keeps its timing::

   eco: capture enable net22918, push enable u_seq._0020_, flops sky130_fd_sc_hd__sdfxtp_1
   eco: 534 fill cells taken out near 9 new cells
   eco: u_seq.trigger_count\[1\]$_DFFE_PP_ (sky130_fd_sc_hd__sdfxtp_1) at 1083.99 632.40 um, 26.2 um from its target
   eco: u_seq.trigger_count\[2\]$_DFFE_PP_ on clock net clknet_leaf_4_clock_tap_centre_121029 of u_seq.pass_cmd\[66\]$_DFFE_PP_
   eco: chain 2 takes the new registers between u_seq.pass_cmd\[61\]$_DFFE_PP_ and u_seq.excl_valid\[0\]$_DFFE_PP0P_, 1.8 um more wire

.. list-table:: Cells added
   :header-rows: 1

   * - cells
     - master
     - place and connections
   * - ``u_seq.trigger_count[0..2]$_DFFE_PP_``
     - ``sdfxtp_1``
     - beside ``found[0..2]``, 4.6 to 29.7 um from it; clock from the leaf
       net of the nearest core register, scan data and enable in chain 2
   * - ``eco1_count_hold_0..2``
     - ``mux2_1``
     - hold mux, select from ``net8227``, the capture enable copy at
       (1,061, 588) um
   * - ``eco1_count_insert_0..2``
     - ``a31o_1``
     - beside ``push_word[48..50]``, between the old D logic and the register
   * - ``load_slew25596..25599``
     - ``buf_2``
     - added by the repair round on the three count nets and on ``net8227``

The first try took out fill within 12 um of each target (Manhattan
distance). The legalizer found no place for two of the scan flops, which
need 34 free sites in one row with their padding. A window of 30 um across
and 8 um up and down placed them all, but the third register 204 um from
its target. The kept window, 40 um across and 12 um up and down, places
all three within 30 um.

Routing and repair
------------------

The changed nets lose their wires inside the router's incremental mode and
are routed again with the clock trunk standing aside, as in the base's
routes. None of them reaches an SRAM pin, so no via into a macro pin was
drawn. The round that follows repairs only paths through changed nets,
with every base cell and net held still::

   eco: routed, ECO paths setup 2.270 ns, hold 0.220 ns, 12 slew or load misses; whole block setup 0.925 ns, hold 0.087 ns
   eco: round 1 added load_slew25596 (sky130_fd_sc_hd__buf_2)
   eco: round 1, ECO paths setup 2.270 ns, hold 0.220 ns, 0 slew or load misses; whole block setup 0.925 ns, hold 0.087 ns
   eco: open antenna check, 0 pins
   eco: clock trunk after, 30 nets with 92.0 um below met4 beyond the pin allowance

The misses were the three count nets, which run about 150 um from the
registers beside ``found`` to the gates beside ``push_word``, and the capture
enable copy that now drives three more loads. Figures are the flow's own
extraction, worst of both corners. The round was seen to add hold buffers
once, in a trial with the hold margin raised to 0.3 ns, where it added 11
buffers and left the ECO paths at 0.320 ns; that trial is not in the
layout.

The route stage took 26 s of the whole ECO; ``make eco1`` with synthesis of
the patched RTL takes about 5 minutes.

.. figure:: eco1-nets.png

   The 26 changed nets of the ECO layout, by layer (``make net-picture``
   on ``build/pfit_eco1/final/pfit.def``, release run signoff-12).

Frozen figures
--------------

``signoff/pfit_eco1.toml`` keeps ports, pins, pin order, outline, placement
and the clock tree of the base's final DEF. Only the three count registers
change a kept item, as new sinks of the clock tree, and they are the only
entry under ``except``. Fill cells taken out to make room and put back are
not counted: a trial with two fill cells taken out of the base DEF gave
``cells_removed=0`` and no placement change.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ECO 1
   * - cells_added
     - at most 40
     - 13
   * - cells_removed
     - at most 10
     - 0
   * - cells_resized
     -
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 200
     - 43

The 43 nets are the 13 new ones, the 13 base nets whose pins changed (the
three ``found`` nets, the capture enable, push enable and ``empty`` copies,
the three old D nets of ``push_word[48..50]``, two clock leaf nets, one scan
data net and one scan enable net), and 17 neighbours that the router moved
(``_1245_``, ``net10435``, ``net1299``, ``net14242``, ``net16936``,
``net17018``, ``net1866``, ``net22806``, ``net2302``, ``net2333``,
``net24295``, ``net24381``, ``net2446``, ``net294``, ``u_detect._0013_``,
``u_detect._0080_``, ``u_seq.fit[0]``). No clock trunk net moved.

Timing and rules, before and after
----------------------------------

Sign-off's figures, with the SRAMs' typical views, so estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.1)
     - ECO 1
   * - setup slack, ``func`` at ss / tt / ff
     - 0.944 / 3.875 / 4.797 ns
     - 0.944 / 3.875 / 4.797 ns
   * - setup slack, ``shift`` at ss
     - 10.031 ns
     - 10.031 ns
   * - hold slack, ``func`` and ``shift`` at ff / ss
     - 0.088 / 0.424 ns
     - 0.088 / 0.424 ns
   * - clock slew at register pins
     - 116.6 ps
     - 116.6 ps
   * - power, tt, workload
     - 129.26 mW
     - 129.27 mW
   * - trunk wire below met4 (rule report)
     - 30 nets, 92.0 um
     - 30 nets, 92.0 um
   * - reserved-track shapes (rule report)
     - 56 shapes of 54 nets, 0.005 um
     - 56 shapes of 54 nets, 0.005 um
   * - padded cells, without a free site on each side
     - 13,664, none
     - 13,667, none
   * - scan chain 2
     - 1,120 flops
     - 1,123 flops, 0 of 512 bits wrong

The paths through the new cells are far from binding: 2.270 ns of setup
and 0.220 ns of hold at their worst. The whole block's worst paths are the
base's.

Sign-off on the ECO
-------------------

eco1-b (every check but the function group) passed but for ``frozen``, whose
first ``except`` list named the new combinational cells, which change no
kept item, and ``record``, which needs a ``--record`` run. eco1-c passed
``frozen`` with the list above and ``gatesim`` (24 items). Equivalence
proved the ECO netlist equal to the resynthesized patched RTL, and the RTL
check compared it with the patched RTL (92 of 27,348 points on random runs,
as in the base). The first run, eco1-a, stopped in four checks because a new
cell and a new net had the same name, which the netlist reader refuses, and
the frozen check could not read the start database as an ``.odb`` written
by the router; the cells were renamed and the start is the base's DEF.
