lassign $argv netlist stages reports sdc
set sources [lrange $argv 4 end]
set_thread_count 8

# slow corner; the first library sets the units and the macros come last
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Cells that the platform bars, and scan flops, which only the scan step places. Flops with an
# enable pin are barred too, so that every register swaps to a scan flop whose mux costs 0.18 ns
# at the slow corner, against 0.39 ns for the scan flop with an enable.
set_dont_use {
  sky130_fd_sc_hd__probe_p_8
  sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
}

# registers keep their names, values and polarity, so that the netlist can be followed to the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# logic is optimised across module borders, and each cell is then named after its module
set_keep_hierarchy -all -across
read_rtl -top pfit {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis leaves room for the scan mux that the scan step puts before every register, and
# derates late paths 5% more than sign-off does, for what placement and routing lose.
set_clock_uncertainty -setup [expr {0.375 + 0.18}] [all_clocks]
set_timing_derate -late 1.10

# instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]

synthesize -stages $stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
write_netlist -flat -paths $netlist
