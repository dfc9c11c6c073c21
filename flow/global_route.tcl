source [file join [file dirname [info script]] common.tcl]

load_stage spares
load_corners $func_sdc
apply_padding
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set dir [stage_dir groute]
set block [ord::get_db_block]

# A used macro pin on or beside a reserved track is reached by a via set into
# the pin as far as the macro's met3 obstruction allows: its met3 landing
# keeps the met3 spacing to that obstruction, which starts 0.62 um inside the
# edge, so its met4 landing reaches just past the edge. The route stage draws
# these vias from the list written here. The track's obstruction stops one
# met4 spacing short of the landing, which leaves the router no other legal
# met4 outside the footprint. The placed design keeps the whole obstruction,
# which the floorplan check holds it to.
set tech [ord::get_db_tech]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer $reserved_layer]
set half_width [expr {[$met4 getWidth] / 2}]
set spacing [$met4 getSpacing]
foreach box [[$tech findVia $reserved_via] getBoxes] {
  set half([[$box getTechLayer] getName]) [expr {[$box dy] / 2}]
  if {[$box getTechLayer] eq $met3} {
    set reach [expr {[$met3 getSpacing] + [$box dx] / 2}]
  }
}
set tracks [reserved_tracks]
set edge_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set transform [$inst getTransform]
  set met3_obstructions {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq $met3} {
      set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      $transform apply $rect
      lappend met3_obstructions [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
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
    set near 0
    foreach x $tracks {
      if {[$pin xMax] + $spacing > $x - $half_width && [$pin xMin] - $spacing < $x + $half_width} {
        set near 1
      }
    }
    if {!$near} {
      continue
    }
    foreach side {below above} {
      if {$side eq "below" && [$pin yMin] == [$box yMin]} {
        set edge [$box yMin]
        set inward 1
      } elseif {$side eq "above" && [$pin yMax] == [$box yMax]} {
        set edge [$box yMax]
        set inward -1
      } else {
        continue
      }
      set inset [$box dy]
      foreach rect $met3_obstructions {
        lassign $rect x0 y0 x1 y1
        if {$x1 > [$pin xMin] - $reach && $x0 < [$pin xMax] + $reach} {
          set inset [expr {min($inset, $inward > 0 ? $y0 - $edge : $edge - $y1)}]
        }
      }
      set depth [expr {$inset - [$met3 getSpacing] - $half(met3)}]
      set overhang [expr {max(0, $half($reserved_layer) - $depth)}]
      lappend edge_pins [list $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {$edge + $inward * $depth}] \
        $overhang $edge $side]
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
    lassign $pin iterm x y overhang edge side
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] + $spacing <= [$box xMin] || [$pin_box xMin] - $spacing >= [$box xMax]} {
      continue
    }
    if {$side eq "below" && [$box yMax] == $edge - $spacing} {
      set y1 [expr {min($y1, $edge - $overhang - $spacing)}]
    } elseif {$side eq "above" && [$box yMin] == $edge + $spacing} {
      set y0 [expr {max($y0, $edge + $overhang + $spacing)}]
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
set file [open $dir/pin_vias.txt w]
set longest 0
foreach pin $edge_pins {
  lassign $pin iterm x y overhang
  puts $file [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
  set longest [expr {max($longest, $overhang)}]
}
close $file
puts [format "route: %d vias into macro pins on or beside reserved tracks, at most %.3f um of met4 past the edge, %d obstructions opened" \
  [llength $edge_pins] [um $longest] $opened]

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

# antennas, with the margin that the SRAM inputs need, and the trunk's
# diodes over free met4 tracks
repair_antennas $diode_master -ratio_margin $antenna_margin
global_route -start_incremental
align_trunk_cells [trunk_cells]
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
