source [file join [file dirname [info script]] common.tcl]

load_stage cts
load_corners $func_sdc
apply_padding
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set dir [stage_dir groute]
set block [ord::get_db_block]

# A used macro pin on a reserved track cannot take a via inside the
# footprint, since the macro's met3 obstruction starts 0.62 um from its edge
# and leaves no room for the landing. The track's obstruction then stops
# short of that edge by the length that a via beside the pin needs, so the
# router reaches the pin on met4 from outside. The placed design keeps the
# whole obstruction, which the floorplan check holds it to.
set met4 [[ord::get_db_tech] findLayer $reserved_layer]
set spacing [$met4 getSpacing]
set access [dbu $reserved_pin_access]
set edge_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set pin [$iterm getBBox]
    if {$layers ne $reserved_layer} {
      continue
    }
    if {[$pin yMin] == [$box yMin]} {
      lappend edge_pins [list [$pin xMin] [$pin xMax] [expr {[$box yMin] - $spacing}] below]
    }
    if {[$pin yMax] == [$box yMax]} {
      lappend edge_pins [list [$pin xMin] [$pin xMax] [expr {[$box yMax] + $spacing}] above]
    }
  }
}
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $met4} {
    continue
  }
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach pin $edge_pins {
    lassign $pin px0 px1 y side
    if {$px1 + $spacing <= [$box xMin] || $px0 - $spacing >= [$box xMax]} {
      continue
    }
    if {$side eq "below" && $y1 == $y} {
      set y1 [expr {$y - $access}]
    } elseif {$side eq "above" && $y0 == $y} {
      set y0 [expr {$y + $access}]
    }
  }
  if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbObstruction_destroy $obstruction
    if {$y1 > $y0} {
      odb::dbObstruction_create $block $met4 $x0 $y0 $x1 $y1
    }
    incr opened
  }
}
puts "route: $opened reserved-track obstructions stop short of a macro edge for a used pin"

# Capacity is cut most on the lower layers, where pin access and the rails
# crowd the tracks, and only here, because the placer read the same setting
# as a reason to spread cells.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $dir/congestion.rpt -verbose

# timing on the global routes, at both corners
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_repair.rpt

# antennas, with the margin that the SRAM inputs need
repair_antennas $diode_master -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_antenna.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_skew -digits 3 > $dir/skew.txt
report_clock_skew -hold -digits 3 >> $dir/skew.txt
report_utilization $dir
report_placed_timing $dir 0.0
report_worst_slack -min -digits 3 > $dir/hold.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/hold_paths.txt
puts "route: global, setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"

check_flow
save_stage groute
