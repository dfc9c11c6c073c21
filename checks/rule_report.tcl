source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(RULE_DB)
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(RULE_REPORT) w]
set misses 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc miss {message} {
  say "miss: $message"
  incr ::misses
}

# shapes of a routed net: {layer xMin yMin xMax yMax kind}, vias by the
# boxes of each of their layers
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
        }
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
    }
  }
  return $shapes
}

proc inside {shape box margin} {
  lassign $shape layer x0 y0 x1 y1
  expr {$x0 >= [$box xMin] - $margin && $x1 <= [$box xMax] + $margin
        && $y0 >= [$box yMin] - $margin && $y1 <= [$box yMax] + $margin}
}

# Clock layers. The clock network is traced from the clock ports through
# buffers, inverters and clock gates. A net of it lies above the leaf buffers
# when it reaches no register or macro clock pin, and it may then use a layer
# below met4 only for the way into a pin: a shape within one access distance
# of one of the net's own pins.
set low_layers {li1 met1 met2 met3}
set access [dbu $rule_pin_access]
set tree_nets {}
set frontier {}
foreach name [list $core_clock $ring_clock] {
  lappend frontier [[$block findBTerm $name] getNet]
}
set seen {}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [get_lib_cells -quiet */[$master getName]]
    set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter] || $gate)} {
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    } elseif {[$iterm isClocked] || [$master isBlock]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend tree_nets $net
  }
  lappend frontier {*}$next
}

set clock_misses 0
set clock_length 0
foreach net $tree_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pins [$bpin getBBox]
    }
  }
  set length 0
  foreach shape [net_shapes $net] {
    if {[lindex $shape 0] ni $low_layers} {
      continue
    }
    set near 0
    foreach box $pins {
      if {[inside $shape $box $access]} {
        set near 1
        break
      }
    }
    if {!$near} {
      lassign $shape layer x0 y0 x1 y1
      incr length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  if {$length > 0} {
    incr clock_misses
    incr clock_length $length
    puts $report [format "  %s: %.2f um below met4" [$net getName] [um $length]]
  }
}
if {$clock_misses} {
  miss [format "%d of %d clock nets above the leaf buffers have %.1f um of wire below met4" \
    $clock_misses [llength $tree_nets] [um $clock_length]]
}
say [format "rules: %d clock nets above the leaf buffers, %d with wire below met4" [llength $tree_nets] $clock_misses]

# Padding: every cell of the padded masters keeps at least one site free on
# each side, so that no other cell (taps and diodes included, fill not)
# stands within one site of its left or right edge.
set padded [padded_masters]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [expr {[$master getName] in $padded}]]
}
set padded_count 0
set padding_misses 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x0 x1 name is_padded
    if {!$is_padded} {
      continue
    }
    incr padded_count
    set left [expr {$i > 0 ? [lindex $cells [expr {$i - 1}] 1] : -1e18}]
    set right [expr {$i + 1 < [llength $cells] ? [lindex $cells [expr {$i + 1}] 0] : 1e18}]
    if {$x0 - $left < $site_width || $right - $x1 < $site_width} {
      incr padding_misses
      puts $report "  $name has a cell within one site"
    }
  }
}
if {$padding_misses} {
  miss "$padding_misses of $padded_count padded cells have another cell within one site"
}
say "rules: $padded_count cells of [llength $padded] padded masters, $padding_misses without a free site on each side"

# Reserved tracks: no wire, via or strap of the block on a reserved met4
# track outside the macro footprints.
set met4 [$tech findLayer $reserved_layer]
set half_width [expr {[$met4 getWidth] / 2}]
set tracks [reserved_tracks]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set track_pitch [expr {[$met4 getPitchX] * $reserved_period}]
set first_track [lindex $tracks 0]

proc on_track {x0 x1} {
  # the reserved tracks that the span x0..x1 touches
  set found {}
  set k [expr {int(floor(double($x0 - $::half_width - $::first_track) / $::track_pitch))}]
  for {} {1} {incr k} {
    set x [expr {$::first_track + $k * $::track_pitch}]
    if {$x - $::half_width >= $x1} {
      break
    }
    if {$x + $::half_width > $x0 && $k >= 0} {
      lappend found $x
    }
  }
  return $found
}

proc outside_macros {x y0 y1} {
  # length of the span y0..y1 at x that lies outside every macro
  set spans [list [list $y0 $y1]]
  foreach box $::macro_boxes {
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$b <= [$box yMin] || $a >= [$box yMax]} {
        lappend cut $span
        continue
      }
      if {$a < [$box yMin]} {
        lappend cut [list $a [$box yMin]]
      }
      if {$b > [$box yMax]} {
        lappend cut [list [$box yMax] $b]
      }
    }
    set spans $cut
  }
  set length 0
  foreach span $spans {
    incr length [expr {[lindex $span 1] - [lindex $span 0]}]
  }
  return $length
}

set track_misses 0
set track_nets {}
set longest 0
foreach net [$block getNets] {
  set shapes {}
  foreach shape [net_shapes $net] {
    if {[lindex $shape 0] eq $reserved_layer} {
      lappend shapes $shape
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $met4} {
            lappend shapes [list $reserved_layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] "strap via"]
          }
        }
        continue
      }
      if {[$box getTechLayer] eq $met4} {
        lappend shapes [list $reserved_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 kind
    foreach x [on_track $x0 $x1] {
      set length [outside_macros $x $y0 $y1]
      if {$length > 0} {
        incr track_misses
        dict incr track_nets [$net getName]
        set longest [expr {max($longest, $length)}]
        puts $report [format "  %s: %s on the track at %.3f um, from %.2f to %.2f um" \
          [$net getName] $kind [um $x] [um $y0] [um $y1]]
      }
    }
  }
}
if {$track_misses} {
  miss [format "%d shapes of %d nets lie on reserved tracks outside the macros, the longest %.2f um" \
    $track_misses [dict size $track_nets] [um $longest]]
}
say "rules: [llength $tracks] reserved $reserved_layer tracks, $track_misses shapes on them outside the macros"

# utilization, placed and routed, and the outline
proc utilization {block} {
  set rows_area 0.0
  set boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + double([$box dx]) * [$box dy]}]
    lappend boxes $box
  }
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    foreach box $boxes {
      set dx [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
      set dy [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
      if {$dx > 0 && $dy > 0} {
        set blocked [expr {$blocked + double($dx) * $dy}]
      }
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100 * $cells / ($rows_area - $blocked)}]
}
set routed [utilization $block]
set placed_file [open $::env(PLACED_UTILIZATION)]
regexp {utilization: ([0-9.]+)%} [read $placed_file] -> placed
close $placed_file
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
if {$placed < $utilization_min || $placed > $utilization_max} {
  miss [format "placed utilization %.1f%% lies outside %.0f%% to %.0f%%" $placed $utilization_min $utilization_max]
}
if {$ratio < $aspect_ratio_min || $ratio > $aspect_ratio_max} {
  miss [format "aspect ratio %.2f lies outside %.2f to %.2f" $ratio $aspect_ratio_min $aspect_ratio_max]
}
say [format "rules: utilization %.1f%% placed, %.1f%% routed; core %.2f x %.2f um, aspect ratio %.2f" \
  $placed $routed [um [$core dx]] [um [$core dy]] $ratio]

if {$misses} {
  say "rules: $misses misses"
  close $report
  exit 1
}
say "rules: every rule met"
close $report
