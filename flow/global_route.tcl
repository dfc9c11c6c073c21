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
# which the floorplan check holds it to. Where there is room, a pin on a
# reserved track takes a jog in place of the via.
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
set macro_met4 {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set transform [$inst getTransform]
  set met3_obstructions {}
  set met4_obstructions {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    $transform apply $rect
    if {[$obstruction getTechLayer] eq $met3} {
      lappend met3_obstructions [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } elseif {[$obstruction getTechLayer] eq $met4} {
      lappend met4_obstructions [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set met4_pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $met4} {
          set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          $transform apply $rect
          lappend met4_pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$mterm getName]]
        }
      }
    }
  }
  dict set macro_met4 $inst [list $met4_obstructions $met4_pins]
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

# A via whose met4 landing lies on a reserved track leaves a shape on the
# track outside the macro, however little it overhangs. Its pin takes a met4
# jog in its place where there is room: along the edge inside the footprint
# to the next track east, or else west, then a stub out on that track to the
# via, a landing and a met4 spacing past the edge. The reserved track's
# obstruction stays whole at such a pin. Each pin's points run from the pin
# to its via.
proc clear_of {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1 gap
    if {$x1 + $gap > $ox0 && $ox1 + $gap > $x0 && $y1 + $gap > $oy0 && $oy1 + $gap > $y0} {
      return 0
    }
  }
  return 1
}

# The macros' met4 obstruction starts 0.62 um inside the edge. Where it is
# wider than 3 um, as the router merges it with the obstructions that it
# touches, the layer asks 0.4 um of spacing and a jog under it has no room,
# so most such pins keep their vias.
proc merged_width {rect rects} {
  lassign $rect x0 y0 x1 y1
  set low $y0
  set high $y1
  set left $x0
  set right $x1
  set grown 1
  while {$grown} {
    set grown 0
    foreach other $rects {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 <= $x0 && $ox1 >= $x1 && $oy0 <= $high && $oy1 >= $low && ($oy0 < $low || $oy1 > $high)} {
        set low [expr {min($low, $oy0)}]
        set high [expr {max($high, $oy1)}]
        set grown 1
      }
      if {$oy0 <= $y0 && $oy1 >= $y1 && $ox0 <= $right && $ox1 >= $left && ($ox0 < $left || $ox1 > $right)} {
        set left [expr {min($left, $ox0)}]
        set right [expr {max($right, $ox1)}]
        set grown 1
      }
    }
  }
  return [expr {max(min($x1 - $x0, $high - $low), min($right - $left, $y1 - $y0))}]
}

set pitch [$met4 getPitchX]
set landing $half($reserved_layer)
set outside {}
foreach blockage [met4_blockages] {
  lassign $blockage x0 y0 x1 y1
  lappend outside [list {*}$blockage [$met4 findV55Spacing [expr {min($x1 - $x0, $y1 - $y0)}] 0]]
}
set taken {}
foreach pin $edge_pins {
  lassign $pin iterm x y
  lappend taken [list [list [expr {$x - $landing}] [expr {$y - $landing}] [expr {$x + $landing}] [expr {$y + $landing}] $spacing]]
}
set points {}
set jogs 0
set kept {}
for {set index 0} {$index < [llength $edge_pins]} {incr index} {
  lassign [lindex $edge_pins $index] iterm x y overhang edge side
  lappend points [list $x $y]
  set on ""
  foreach track $tracks {
    if {$x + $landing > $track - $half_width && $x - $landing < $track + $half_width} {
      set on $track
    }
  }
  if {$on eq "" || $overhang == 0} {
    continue
  }
  set inst [$iterm getInst]
  set name [[$iterm getMTerm] getName]
  set box [$inst getBBox]
  set window [expr {2 * $pitch}]
  set near {}
  lassign [dict get $macro_met4 $inst] obstructions pins
  foreach rect $obstructions {
    lassign $rect x0 y0 x1 y1
    if {$x1 > $x - $window && $x0 < $x + $window && $y1 > $y - $window && $y0 < $y + $window} {
      lappend near [list {*}$rect [$met4 findV55Spacing [merged_width $rect $obstructions] 0]]
    }
  }
  foreach shape $pins {
    lassign $shape x0 y0 x1 y1 pin_name
    if {$pin_name ne $name} {
      lappend near [list $x0 $y0 $x1 $y1 [$met4 findV55Spacing [expr {min($x1 - $x0, $y1 - $y0)}] 0]]
    }
  }
  set others [concat $near [lsearch -all -inline -not -glob $outside "[$box xMin] [$box yMin] [$box xMax] [$box yMax] *"] \
    {*}[lreplace $taken $index $index]]
  set via_y [expr {$side eq "below" ? $edge - $landing - $spacing : $edge + $landing + $spacing}]
  foreach track [list [expr {$on + $pitch}] [expr {$on - $pitch}]] {
    set jog [list [expr {min($x, $track) - $half_width}] [expr {$y - $half_width}] \
      [expr {max($x, $track) + $half_width}] [expr {$y + $half_width}]]
    set stub [list [expr {$track - $half_width}] [expr {min($y, $via_y) - $half_width}] \
      [expr {$track + $half_width}] [expr {max($y, $via_y) + $half_width}]]
    set via [list [expr {$track - $landing}] [expr {$via_y - $landing}] [expr {$track + $landing}] [expr {$via_y + $landing}]]
    set clear [expr {[clear_of $jog $others] && [clear_of $stub $others] && [clear_of $via $others]}]
    if {$clear} {
      lset taken $index [lmap shape [list $jog $stub $via] {list {*}$shape $spacing}]
      lset points $index [list $x $y $track $y $track $via_y]
      lset edge_pins $index 3 0
      incr jogs
      break
    }
  }
  if {!$clear} {
    lappend kept "[$inst getName]/$name"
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
foreach pin $edge_pins pin_points $points {
  lassign $pin iterm x y overhang
  puts $file [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}$pin_points]
  set longest [expr {max($longest, $overhang)}]
}
close $file
puts [format "route: %d vias into macro pins on or beside reserved tracks, at most %.3f um of met4 past the edge, %d obstructions opened" \
  [llength $edge_pins] [um $longest] $opened]
puts "route: $jogs pins on reserved tracks reached by a jog to the next track, [llength $kept] without room keep their vias ([join $kept {, }])"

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
