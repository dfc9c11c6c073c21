# kit
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list \
  $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rcx_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# Via resistances of the kit's tech LEF, set in each extraction. The
# platform's RC script, which the timing sessions source for estimates,
# stores via3 and via4 in the database at a ninth and a sixty-fifth of
# these, and the router's own extraction took them from there.
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set antenna_lefs [list \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
set rc_script $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set site unithd
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# build
set build $::env(BUILD)
set threads 8
set netlist $::env(NETLIST)
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)

# The macros' typical views carry a 0.04 ns limit on address and mask pins that
# no cell meets at the slow corner, so the flow reads copies without it and the
# SDC sets the limit.
set macro_libs [list \
  $build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]

# The macros' LEFs give their input pins no gate area, so the antenna check
# would pass nets into them that break the rule in silicon. The flow reads
# copies in which every input pin has one.
set macro_lefs [list \
  $build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $build/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]

# floorplan
set macro_halo 15.0
set macro_top_step 6.9
set macro_top_offset 0.8
# position name, instance path, master, index within the store
set macro_stores {
  rec0  u_rec_store  sky130_sram_2kbyte_1rw1r_32x512_8 0
  rec1  u_rec_store  sky130_sram_2kbyte_1rw1r_32x512_8 1
  tmpl0 u_tmpl_bank  sky130_sram_2kbyte_1rw1r_32x512_8 0
  tmpl1 u_tmpl_bank  sky130_sram_2kbyte_1rw1r_32x512_8 1
  tmpl2 u_tmpl_bank  sky130_sram_2kbyte_1rw1r_32x512_8 2
  tmpl3 u_tmpl_bank  sky130_sram_2kbyte_1rw1r_32x512_8 3
  res0  u_res_store  sky130_sram_1kbyte_1rw1r_32x256_8 0
  res1  u_res_store  sky130_sram_1kbyte_1rw1r_32x256_8 1
}
set pin_layer_vertical met2
set pin_layer_horizontal met3
set bus_pin_pitch 2.76
set trace_pin_pitch 0.68

# targets that the floorplan check holds the placed design to
set utilization_min 40
set utilization_max 50

# clock targets that the clock check holds the final layout to
set clock_insertion_limit 3.5
set clock_skew_limit 0.6
set port_interfaces {
  records {s_axis_*}
  events {evt_*}
  trace_in {trace_in_*}
  trace_out {trace_out_*}
  ring {ring_din* ring_shift ring_update ring_dout*}
  scan {scan_in* scan_out*}
}

# rules
set reserved_layer met4
set reserved_period 4
set reserved_phase 0
set padding_sites 1
# via into a macro pin on or beside a reserved track, one of the kit's defaults
set reserved_via M3M4_PR
# the rule report's allowance for the way into a pin below met4
set rule_pin_access 1.0
set signal_layers met1-met4
set clock_layers met4-met5

# power grid
set rail_layer met1
set rail_width 0.48
# 2.78 um would leave exactly the least spacing to the reserved tracks, and
# the grid builder then drops the strap
set met4_strap_width 2.76
set met4_strap_periods 8
set met5_strap_width 1.6
set met5_strap_pitch 27.2
set macro_grid_halo 2.0

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# placement
set place_density 0.55
set place_seed 1

# buffer trees of scan enable and resets
set tree_leaf_fanout 24
set tree_fanout 12
set tree_leaf_buffer sky130_fd_sc_hd__buf_4
set tree_buffer sky130_fd_sc_hd__buf_8
set tree_min_loads 100
set flop_data_pins {D DE}

# scan
set scan_chains 8
set ring_chain 7
set ring_clock ring_clk
set core_clock clk
set scan_enable scan_en
set scan_band 27.2
set sync_first_stage {stage1}

# spare cells
# kind and master of each cell of a group
set spare_cells {
  flop  sky130_fd_sc_hd__sdfxtp_1
  mux2  sky130_fd_sc_hd__mux2_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2  sky130_fd_sc_hd__nor2_2
  xor2  sky130_fd_sc_hd__xor2_1
  aoi21 sky130_fd_sc_hd__a21oi_2
  oai21 sky130_fd_sc_hd__o21ai_2
  inv   sky130_fd_sc_hd__inv_4
  buf   sky130_fd_sc_hd__buf_4
  tie   sky130_fd_sc_hd__conb_1
}
# a group takes the rows nearest its point, and any within reach if those are full
set spare_group_rows 3
set spare_reach 20.0
# A place whose cell lies under a free met4 track costs this much more, in
# um of distance, so that the spares leave those places to the clock trunk.
set spare_track_cost 1.0

# detailed placement
# The placed design's worst setup slack at the slow corner, before the tree,
# may miss by at most this share of the core period (0.5 ns at 10 ns).
set setup_limit_share 0.05
set setup_limit [expr {$setup_limit_share * $::env(CORE_PERIOD_NS)}]
set trial_route_adjustment 0.2
set sram_driver sky130_fd_sc_hd__buf_8
set sram_driven_pins {addr0 addr1 wmask0}
set sram_driver_gap 1.0
set trace_repeater sky130_fd_sc_hd__buf_6
set trace_repeater_pitch 450.0

# clock tree
# The trunk's stages drive 0.15 to 0.25 pF of met4 and met5 each. There buf_16
# is 0.06 ns faster than clkbuf_16 at the slow corner for the same output
# slew, and rises and falls within 0.02 ns of each other.
set clock_root_buffer sky130_fd_sc_hd__buf_16
set clock_trunk_buffer sky130_fd_sc_hd__buf_16
set clock_tap_buffer sky130_fd_sc_hd__buf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# sizes that a clock driver with a slew miss steps through
set clock_driver_sizes [concat $clock_buffers sky130_fd_sc_hd__buf_16]
set clock_max_skew 0.25
set port_buffer sky130_fd_sc_hd__buf_4
# With the idle register groups behind gates, about 2,300 registers stay on
# the free clock, and at 200 a tap most band columns took one tap whose leaf
# tree came 0.5 ns deeper than release 1.5's.
set clock_tap_sinks 100
set clock_gate_sinks 120
# widest strip of registers under one tap or gate copy, 0 for no bound
set clock_strip_span 0
# A spine wire longer than this gets a repeater halfway. At 900 um the
# 730 um wire to the second column, with five drops and copies of two of
# them for slew, ended at 0.503 ns of slew at ss.
set clock_repeater_distance 600
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_step 0.12
set clock_sink_cluster 30
set clock_sink_diameter 150
set macro_clock_pins {clk0 clk1}
# an SRAM clock pin farther than this from every leaf buffer gets its own
set sram_clock_reach 200
set clock_sram_buffer sky130_fd_sc_hd__buf_16
set hold_margin 0.05
# Setup repair aims above zero by this much at 10 ns. The 100 MHz grade keeps
# 0.25 ns at sign-off, and routing took about 0.04 ns of the placed slack.
set setup_margin 0.35
# slew and load kept 10% inside their limits
set slew_margin 10
set cap_margin 10
# the constraints' slew limit, which the ECO tightens by the margin for clock nets
set clock_slew_limit 0.5

# routing
# the clock trunk is routed alone first, with no wire below this layer but
# the ways into its pins
set clock_bottom_layer met4
# A trunk pin's via stack lands on met4 within the rule's allowance when a
# free met4 track lies this far inside the grown pin box. The router pads the
# via's met3 landing to met3's least area (0.24 um2, 0.83 um long), up to
# 0.67 um from the via on one side; at half the pad, ten nets ended 0.38 um
# below met4, the patch 0.03 um past the allowance.
set clock_landing_inset 0.67
# met4 landing of a via3, half its width, and its spacing
set clock_landing_half_width 0.165
# farthest a trunk cell moves to find a free met4 track, in sites
set clock_align_sites 16
# Rounds of moving trunk cells whose way in runs below met4. More than three
# cost the routed setup 0.28 ns while the balance came before them.
set clock_landing_rounds 6
# rounds of the balance on the routed tree, each with its landings
set clock_balance_rounds 5
# A branch at or under the target keeps a delay buffer while it would then
# end more than this share of the buffer's delay under the target.
set clock_trim_share 0.8
# A branch more than this many delay buffers' delays under the target gets
# one more. At one, 30 branches took one each, and each new trunk net was
# one more way into a pin to land on met4.
set clock_pad_steps 1.5
set route_adjustments {met1 0.3 met2 0.2 met3 0.1 met4 0.05}
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
# cells whose npc shapes come too close to some neighbours' (rule npc.2)
set npc_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ECO on the routed database
set eco_rounds 3
# clock slews held 10% inside the limit, as repair holds slew and load
set clock_slew_margin 10
set antenna_diodes 2
# passes of the open antenna check, each with new diodes and a route
set antenna_passes 6
# passes of the layout-wide rule check, each routing again the signal nets
# that it marks
set drc_passes 3
set antenna_buffer sky130_fd_sc_hd__buf_2

# the outline: die, macro rows, bands, pins, clock trunk and spare grid
set outline $::env(OUTLINE)
source [file join [file dirname [info script]] outlines $outline.tcl]
