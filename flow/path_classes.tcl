source [file join [file dirname [info script]] common.tcl]

# worst setup path of each class of endpoints at a placed stage, written as
# json for flow/path_classes.py
set stage $::env(CLASS_STAGE)
load_stage $stage
if {[info exists ::env(CLASS_SPEF)]} {
  set ::clock_tree_built 1
}
load_timing $func_sdc
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}
set dir [stage_dir $stage]/classes
file mkdir $dir

set macro_outputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_macro] -filter "direction == output"]
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_macro] -filter "direction == input"]
set gates [get_cells -quiet -filter "ref_name =~ *lclkp*" *]
set gate_enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]
set trace_ports [get_ports {trace_*}]
set other_inputs [get_ports -quiet {s_axis_* evt_ready}]
set other_outputs [get_ports -quiet {s_axis_tready evt_*}]

set classes [list \
  detector [list -to [get_pins u_detect.*/D]] \
  solver [list -to [get_pins u_solver.*/D]] \
  mac [list -to [get_pins u_mac.*/D]] \
  sram_read [list -from $macro_outputs] \
  sram_write [list -to $macro_inputs] \
  ports_in [list -from $other_inputs] \
  ports_out [list -to $other_outputs] \
  pass_through [list -through $trace_ports] \
  scan_enable [list -from [get_ports scan_en]] \
  gate_enable [list -to $gate_enables] \
  all {}]
foreach {name options} $classes {
  set ends [find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set failing 0
  foreach end $ends {
    if {[$end slack] < 0} {
      incr failing
    }
  }
  set file [open $dir/$name.count w]
  puts $file "[llength $ends] $failing"
  close $file
  report_checks -path_delay max {*}$options -format json > $dir/$name.json
}
