source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set misses 0

proc miss {message} {
  puts "miss: $message"
  incr ::misses
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# flow settings
if {$signal_layers ne "met1-met4"} {
  miss "signals may use $signal_layers, not met1 to met4"
}
if {$reserved_layer ne "met4" || $reserved_period != 4} {
  miss "reserved tracks are every $reserved_period on $reserved_layer, not every fourth on met4"
}
if {$padding_sites != 1} {
  miss "padding is $padding_sites sites, not one"
}
set met4 [$tech findLayer met4]
set period [expr {$reserved_period * [$met4 getPitchX]}]
if {[dbu $met4_strap_width] > $period - 2 * ([$met4 getWidth] / 2 + [$met4 getSpacing])} {
  miss "met4 straps of $met4_strap_width um cannot fit between reserved tracks"
}

# outline and utilization
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
if {$ratio < $aspect_ratio_min || $ratio > $aspect_ratio_max} {
  miss [format "core aspect ratio %.2f lies outside %.2f to %.2f" $ratio $aspect_ratio_min $aspect_ratio_max]
}
set rows_area 0.0
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + double([$box dx]) * [$box dy]}]
  lappend row_boxes $box
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set blocked 0.0
foreach area $soft {
  foreach box $row_boxes {
    set dx [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
    set dy [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
    if {$dx > 0 && $dy > 0} {
      set blocked [expr {$blocked + double($dx) * $dy}]
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
# The floorplan alone has neither scan flops nor taps, so its utilization
# is only reported, and the chains are left to the placed design's check.
set placed [expr {![info exists ::env(CHECK_FLOORPLAN_ONLY)]}]
set utilization [expr {100 * $cell_area / ($rows_area - $blocked)}]
if {$placed && ($utilization < $utilization_min || $utilization > $utilization_max)} {
  miss [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" $utilization $utilization_min $utilization_max]
}
puts [format "check: utilization %.1f%%%s, core %.2f x %.2f um, aspect ratio %.2f" \
  $utilization [expr {$placed ? "" : " before scan and taps, not judged"}] [um [$core dx]] [um [$core dy]] $ratio]

# macros: rows and orientations as planned
set macros [find_macros]
set below [$core yMin]
foreach row [macro_row_positions] {
  set previous ""
  set bottom [$core yMax]
  set top [$core yMin]
  foreach position $row {
    set inst [dict get $macros $position]
    set orient [macro_orientation $position]
    if {[$inst getOrient] ne $orient} {
      miss "$position ([$inst getName]) stands in [$inst getOrient], not $orient"
    }
    set box [$inst getBBox]
    if {$previous ne "" && [$box xMin] <= [[[dict get $macros $previous] getBBox] xMax]} {
      miss "$position is not east of $previous"
    }
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
    set previous $position
  }
  if {$bottom <= $below} {
    miss "the macro row of [lindex $row 0] overlaps the row below it"
  }
  set below $top
}

# keep-outs: halos, channel blockages and reserved tracks
set halo [dbu $macro_halo]
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set halo_box [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  foreach row $row_boxes {
    if {[overlaps $row {*}$halo_box]} {
      miss "a placement row enters the halo of [$inst getName]"
      break
    }
  }
}
foreach boxes [macro_row_boxes $macros] {
  set y [expr {([lindex $boxes 0 2] + [lindex $boxes 0 3]) / 2}]
  set gap 0
  foreach span [row_gaps $boxes] {
    lassign $span x0 x1
    set x0 [expr {$gap == 0 ? $x0 : $x0 + $halo}]
    set x1 [expr {$gap == [llength $boxes] ? $x1 : $x1 - $halo}]
    if {$gap in $blocked_gaps && $x1 > $x0} {
      set covered 0
      foreach area $soft {
        if {[$area xMin] <= $x0 && [$area xMax] >= $x1 && [$area yMin] <= $y && [$area yMax] >= $y} {
          set covered 1
        }
      }
      if {!$covered} {
        miss [format "no soft blockage over the gap from %.2f to %.2f um" [um $x0] [um $x1]]
      }
    }
    incr gap
  }
}

set die [$block getDieArea]
set half_width [expr {[$met4 getWidth] / 2}]
set spacing [$met4 getSpacing]
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met4} {
    dict lappend obstructions [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
  }
}
set tracks [reserved_tracks]
set open_tracks 0
foreach x $tracks {
  set spans [expr {[dict exists $obstructions $x] ? [lsort -integer -index 0 [dict get $obstructions $x]] : {}}]
  foreach inst [dict values $macros] {
    set box [$inst getBBox]
    if {$x + $half_width > [$box xMin] - $spacing && $x - $half_width < [$box xMax] + $spacing} {
      lappend spans [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
  set reach [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach} {
      break
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  if {$reach < [$die yMax]} {
    incr open_tracks
  }
}
if {$open_tracks} {
  miss "$open_tracks of [llength $tracks] reserved met4 tracks are open outside the macros"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} {
        continue
      }
      foreach x $tracks {
        if {$x + $half_width > [$box xMin] && $x - $half_width < [$box xMax]} {
          miss "[$net getName] has met4 at [um [$box xMin]] um on a reserved track"
        }
      }
    }
  }
}

# pins: sides, layers and bit order
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
set sides {
  s_axis_* south evt_* south clk south rst_n south
  ring_* north scan_* north test_mode north
  trace_in_* west trace_out_* east
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "met5" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
          miss "$name has a pin on $layer away from the west and east edges"
        }
      }
    }
    continue
  }
  set expected ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {[side $bterm] ne $expected} {
    miss "$name is on the [side $bterm] edge, not the $expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni {met2 met3}} {
        miss "$name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
proc pin_centre {name axis} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}
foreach {bus width axis} {s_axis_tdata 32 x s_axis_tuser 8 x evt_data 64 x ring_din 8 x ring_dout 8 x
    trace_in_data 96 y trace_out_data 96 y} {
  for {set bit 1} {$bit < $width} {incr bit} {
    set here [pin_centre "$bus\[$bit\]" $axis]
    set before [pin_centre "$bus\[[expr {$bit - 1}]\]" $axis]
    if {($axis eq "x" && $here <= $before) || ($axis eq "y" && $here >= $before)} {
      miss "$bus is out of bit order at bit $bit"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match trace_in_* $name]} {
    continue
  }
  set partner [string map {trace_in trace_out} $name]
  if {[pin_centre $name y] != [pin_centre $partner y]} {
    miss "$name and $partner are not at the same height"
  }
}

if {$placed} {
  # scan chains: from each scan input through scan data pins to its scan output
  proc through_buffers {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
      set cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        return $driver
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      set driver [$net getFirstOutput]
    }
    return $net
  }
  set roles {}
  set flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $roles $name]} {
      set cell [get_lib_cells -quiet */$name]
      dict set roles $name [expr {$cell eq "" ? {} : [scan_pin_roles $cell]}]
    }
    set role [dict get $roles $name]
    if {[dict size $role] == 2} {
      set data [[[$inst findITerm [dict get $role test_scan_in]] getNet] getName]
      dict set flops $data [list $inst [dict get $role test_scan_in] [dict get $role test_scan_enable]]
    }
  }
  set by_source {}
  dict for {net entry} $flops {
    set source [through_buffers [$block findNet $net]]
    set key [expr {[string match *dbITerm* $source] ? [[$source getInst] getName] : "port:[[lindex [$source getBTerms] 0] getName]"}]
    dict lappend by_source $key [lindex $entry 0]
  }
  set enable [[$block findBTerm $scan_enable] getNet]
  set visited 0
  set lengths {}
  set sync_pattern "(^|\[./\])([join $sync_first_stage |])(\[\$\\\[\]|$)"
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set key "port:scan_in\[$chain\]"
    set clock [expr {$chain == $ring_chain ? $ring_clock : $core_clock}]
    set length 0
    set last ""
    while {[dict exists $by_source $key]} {
      set next [dict get $by_source $key]
      if {[llength $next] != 1} {
        miss "chain $chain forks after $key"
        break
      }
      set flop [lindex $next 0]
      set role [dict get $roles [[$flop getMaster] getName]]
      foreach iterm [$flop getITerms] {
        if {[$iterm isClocked] && [lindex [clock_source $iterm] 0] ne $clock} {
          miss "chain $chain holds [$flop getName] on [lindex [clock_source $iterm] 0]"
        }
      }
      set shift [[$flop findITerm [dict get $role test_scan_enable]] getNet]
      set root [through_buffers $shift]
      if {[string match *dbITerm* $root] || [$root getName] ne [$enable getName]} {
        miss "[$flop getName] shifts on [$shift getName], not on $scan_enable"
      }
      incr length
      set last $flop
      set key [$flop getName]
    }
    set output [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$last eq "" || ![string match *dbITerm* $output] || [$output getInst] ne $last} {
      miss "chain $chain does not end on scan_out\[$chain\]"
    } elseif {[regexp $sync_pattern [$last getName]]} {
      miss "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr visited $length
  }
  if {$visited != [dict size $flops]} {
    miss "[expr {[dict size $flops] - $visited}] of [dict size $flops] scan flops are on no chain"
  }
  set core_lengths [lreplace $lengths $ring_chain $ring_chain]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    miss "core chains are not balanced: $core_lengths"
  }
  puts "check: [llength $lengths] chains of [join $lengths {, }] flops"
}

if {$misses} {
  puts "check: $misses misses"
  exit 1
}
puts [expr {$placed ? "check: floorplan and scan targets met" : "check: floorplan targets met, chains left to the placed design"}]
