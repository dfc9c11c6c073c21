source [file join [file dirname [info script]] metal_route.tcl]

load_stage edit
load_corners $func_sdc
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set block [ord::get_db_block]
set dir [stage_dir final]

# vias into macro pins as the base drew them
base_pin_vias $::env(BASE_BUILD)

# changed nets, from the edit's list
set changed {}
set file [open $build/edit/changes.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    lappend changed [$block findNet [lindex $line 1]]
  }
}
close $file
set names [lmap net $changed {$net getName}]

# the base as it stands, every wire, cell and the trunk
set wires_before [wire_snapshot]
set cells_before [cell_snapshot]
set trunk_before [trunk_wires]

route_metal $changed $dir route
mend_antennas_by_layer $changed $dir antenna

set rerouted [check_metal_eco $wires_before [wire_snapshot] $names]
check_cells $cells_before [cell_snapshot]
check_trunk $trunk_before
set file [open $dir/rerouted.txt w]
foreach change $rerouted {
  puts $file $change
}
close $file

# timing on the extracted wires, the ECO's paths and the whole block
extract $dir routed
lassign [eco_figures $changed "routed"] setup hold misses

# the leaf nets that took a new register: slew at their pins, load and fanout
set file [open $build/edit/changes.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne "spare" || [lindex $line 2] ne "flop"} {
    continue
  }
  set net [pin_net [$block findInst [lindex $line 1]] CLK]
  set report $dir/leaf_[$net getName].txt
  report_net -digits 3 [$net getName] > $report
  report_check_types -max_slew -max_capacitance -max_fanout -net [get_nets [$net getName]] -verbose >> $report
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -net [get_nets [$net getName]] -violators
  set violations [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
  puts [format "eco: leaf net %s of %s, %d pins, %d slew, load or fanout misses" [$net getName] \
    [[[$net getFirstOutput] getInst] getName] [llength [$net getITerms]] $violations]
  incr misses $violations
}
close $file

set through [get_pins -of_objects [get_nets $names]]
report_checks -path_delay max -through $through -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $dir/eco_paths.txt
report_checks -path_delay min -through $through -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $dir/eco_hold_paths.txt
unset_case_analysis [get_ports test_mode]
set file [open $dir/eco_electrical.txt w]
foreach name $names {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets $name]
  puts $file [sta::redirect_string_end]
}
close $file
set_case_analysis 0 [get_ports test_mode]
if {$setup < 0 || $hold < 0 || $misses > 0} {
  error [format "the ECO's paths miss: setup %.3f ns, hold %.3f ns, %d slew or load misses" $setup $hold $misses]
}

# the netlist as handed over, without the fill cells
write_verilog -remove_cells $fill_masters $dir/pfit.v

check_flow
save_stage final def
