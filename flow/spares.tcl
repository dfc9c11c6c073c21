source [file join [file dirname [info script]] common.tcl]

load_stage cts
load_timing $func_sdc
apply_padding

set block [ord::get_db_block]
set dir [stage_dir spares]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# bands and gaps around the macro rows
set macros [find_macros]
set halo [dbu $macro_halo]
set row_boxes [macro_row_boxes $macros]
set x0 [$core xMin]
set width [$core dx]

# points spread evenly along a band, shifted by a share of their spacing
proc band_points {band y pitch shift} {
  set count [expr {int(ceil(double($::width) / [dbu $pitch]))}]
  set step [expr {double($::width) / $count}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [list $band [expr {round($::x0 + ($i + 0.5 + $shift) * $step)}] $y]
  }
  return $points
}

# Target points, in the order of the group numbers. Rows of groups stand at
# the middles of equal shares of a band, or, with a margin, from one edge to
# the other that far inside them. Rows after the first are staggered by a
# quarter step. A shifted row ends three quarters of a step from one edge of
# the core, and with the rows 100 um apart a register at that edge between
# two rows lay 128 um from its nearest aoi21, so such a band's rows may each
# get one more group a quarter step from that edge.
set points {}
foreach name $band_names span [band_spans $macros] {
  if {![dict exists $spare_bands $name]} {
    continue
  }
  set plan [dict merge {margin "" end_groups 0} [dict get $spare_bands $name]]
  set band_rows [dict get $plan rows]
  set pitch [dict get $plan pitch]
  lassign $span low high
  set step [expr {double($width) / ceil(double($width) / [dbu $pitch])}]
  for {set row 0} {$row < $band_rows} {incr row} {
    if {[dict get $plan margin] ne ""} {
      set inner_low [expr {$low + [dbu [dict get $plan margin]]}]
      set inner_high [expr {$high - [dbu [dict get $plan margin]]}]
      set y [expr {round($inner_low + double($inner_high - $inner_low) * $row / ($band_rows - 1))}]
    } elseif {$band_rows == 1} {
      set y [expr {($low + $high) / 2}]
    } else {
      set y [expr {round($low + double($high - $low) * ($row + 0.5) / $band_rows)}]
    }
    set shift [expr {$band_rows > 1 ? ($row % 2 ? -0.25 : 0.25) : 0}]
    lappend points {*}[band_points $name $y $pitch $shift]
    if {[dict get $plan end_groups]} {
      set x [expr {$shift > 0 ? $x0 + 0.25 * $step : $x0 + $width - 0.25 * $step}]
      lappend points [list $name [expr {round($x)}] $y]
    }
  }
}

# groups in the gaps beside each row, over its height and across the gap
foreach boxes $row_boxes {
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set gap 0
  foreach span [row_gaps $boxes] {
    lassign $span left right
    set left [expr {$gap == 0 ? $left : $left + $halo}]
    set right [expr {$gap == [llength $boxes] ? $right : $right - $halo}]
    if {$right <= $left || $gap ni $spare_gaps} {
      incr gap
      continue
    }
    set across [expr {int(ceil(double($right - $left) / [dbu $spare_column_pitch]))}]
    set groups [expr {$gap == 0 || $gap == [llength $boxes] ? $spare_strip_groups : $spare_column_groups}]
    for {set i 0} {$i < $groups} {incr i} {
      for {set j 0} {$j < $across} {incr j} {
        lappend points [list column [expr {$left + ($right - $left) * (2 * $j + 1) / (2 * $across)}] \
          [expr {round($y0 + ($y1 - $y0) * ($i + 0.5) / $groups)}]]
      }
    }
    incr gap
  }
}

# rows, and what stands in them: every placed cell, macros with their halos
# and hard blockages, each with the free sites that it needs beside it
set padded {}
foreach name [concat [padded_masters] $npc_masters] {
  dict set padded $name 1
}
set rows {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  dict set taken [$box yMin] {}
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
proc take {x0 y0 x1 y1 pad} {
  dict for {y spans} $::taken {
    if {$y < $y1 && $y + $::row_height > $y0} {
      dict lappend ::taken $y [list $x0 $x1 $pad]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] 0
  } else {
    set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site : 0}]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pad
  }
}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
  }
}

# A met4 track is free over a row when a via landing on it keeps clear of
# every blockage, as the trunk cells need.
set met4 [[ord::get_db_tech] findLayer met4]
set track_pitch [$met4 getPitchX]
set track_offset [expr {[[$block getDieArea] xMin] + [$met4 getOffsetX]}]
set track_clear [expr {[dbu $clock_landing_half_width] + [$met4 getSpacing]}]
set met4_boxes [met4_blockages]
set free_tracks {}
proc under_free_track {x0 x1 y window} {
  set first [expr {$::track_offset + int(ceil(double($x0 - $::track_offset) / $::track_pitch)) * $::track_pitch}]
  for {set track $first} {$track <= $x1} {incr track $::track_pitch} {
    if {![dict exists $::free_tracks "$track $y"]} {
      set free 1
      foreach box $window {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y + $::row_height && $by1 > $y && $track + $::track_clear > $bx0 && $track - $::track_clear < $bx1} {
          set free 0
          break
        }
      }
      dict set ::free_tracks "$track $y" $free
    }
    if {[dict get $::free_tracks "$track $y"]} {
      return 1
    }
  }
  return 0
}

# The nearest place to a point for a cell: a whole site in one of the given
# rows, clear of what is taken there, with a free site beside a padded cell.
# A place under a free met4 track costs a little more.
proc nearest_place {tx ty width pad rows reach taken window} {
  set best {}
  set best_cost 1e18
  foreach y $rows {
    set dy [expr {abs($y + $::row_height / 2 - $ty)}]
    foreach segment [dict get $::rows $y] {
      lassign $segment left right orient
      set ideal [expr {round(double($tx - $width / 2 - $left) / $::site)}]
      set last [expr {($right - $left - $width) / $::site}]
      for {set step 0} {$step <= $reach / $::site + 1} {incr step} {
        set distance [expr {$dy + max(0, $step * $::site - $::site)}]
        if {$distance >= $best_cost} {
          break
        }
        foreach index [expr {$step ? [list [expr {$ideal - $step}] [expr {$ideal + $step}]] : $ideal}] {
          if {$index < 0 || $index > $last} {
            continue
          }
          set x [expr {$left + $index * $::site}]
          set dx [expr {abs($x + $width / 2 - $tx)}]
          if {$dx > $reach || $dy > $reach} {
            continue
          }
          set clear 1
          foreach span [dict get $taken $y] {
            lassign $span sx0 sx1 spad
            set gap [expr {$pad + $spad}]
            if {$x - $gap < $sx1 && $x + $width + $gap > $sx0} {
              set clear 0
              break
            }
          }
          if {!$clear} {
            continue
          }
          set cost [expr {$dx + $dy}]
          if {$cost < $best_cost && [under_free_track $x [expr {$x + $width}] $y $window]} {
            set cost [expr {$cost + [dbu $::spare_track_cost]}]
          }
          if {$cost < $best_cost} {
            set best [list $x $y $orient]
            set best_cost $cost
          }
        }
      }
    }
  }
  return $best
}

# cells of a group, widest first
set kinds {}
foreach {kind master_name} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for spare $kind"
  }
  lappend kinds [list $kind $master [$master getWidth]]
}
set kinds [lsort -integer -decreasing -index 2 $kinds]

# groups
set reach [dbu $spare_reach]
set group_count 0
set cell_count 0
set area 0.0
set worst 0
set widened 0
set covered 0
set in_soft 0
set bands {}
set placed_groups {}
set file [open $dir/spares.txt w]
puts $file [format "%-10s %-7s %9s %9s  %s" group band x y "cells (x y of the lower left, um)"]
foreach point $points {
  lassign $point band tx ty
  set name [format spare_g%03d $group_count]
  incr group_count
  dict incr bands $band

  # rows and taken spans near the point, the nearest rows first
  set near {}
  set local {}
  set window {}
  set margin [expr {8 * $reach}]
  dict for {y segments} $rows {
    if {abs($y + $row_height / 2 - $ty) > $margin} {
      continue
    }
    foreach segment $segments {
      if {[lindex $segment 1] > $tx - $margin && [lindex $segment 0] < $tx + $margin} {
        lappend near [list $y [expr {abs($y + $row_height / 2 - $ty)}]]
        break
      }
    }
    dict set local $y [lmap span [dict get $taken $y] {
      if {[lindex $span 1] < $tx - 2 * $margin || [lindex $span 0] > $tx + 2 * $margin} continue
      set span
    }]
  }
  set near [lmap entry [lsort -integer -index 1 $near] {lindex $entry 0}]
  foreach box $met4_boxes {
    if {[lindex $box 2] > $tx - 2 * $margin && [lindex $box 0] < $tx + 2 * $margin} {
      lappend window $box
    }
  }

  # tie net first, then every input of each cell on it, the clock pin too
  set tie [odb::dbNet_create $block ${name}_lo]
  set cells {}
  foreach entry $kinds {
    lassign $entry kind master cell_width
    set pad [expr {[dict exists $padded [$master getName]] ? $site : 0}]
    set place {}
    # the nearest rows first, then every row within reach, then farther
    set tries 0
    foreach {row_count limit} [list $spare_group_rows $reach [llength $near] $reach \
        [llength $near] [expr {2 * $reach}] [llength $near] [expr {4 * $reach}]] {
      set place [nearest_place $tx $ty $cell_width $pad [lrange $near 0 [expr {$row_count - 1}]] $limit $local $window]
      if {[llength $place]} {
        break
      }
      incr tries
    }
    incr widened [expr {$tries > 0}]
    if {![llength $place]} {
      error "no place for $name $kind near ([um $tx], [um $ty])"
    }
    lassign $place x y orient
    dict lappend local $y [list $x [expr {$x + $cell_width}] $pad]
    dict lappend taken $y [list $x [expr {$x + $cell_width}] $pad]

    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      incr inputs [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}]
    }
    if {$inputs == 0} {
      [$inst findITerm LO] connect $tie
    }
    $inst setDoNotTouch 1

    set distance [expr {abs($x + $cell_width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]
    set worst [expr {max($worst, $distance)}]
    if {![under_free_track $x [expr {$x + $cell_width}] $y $window]} {
      incr covered
    }
    foreach box $soft {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x + $cell_width > $bx0 && $y < $by1 && $y + $row_height > $by0} {
        incr in_soft
        break
      }
    }
    set area [expr {$area + double($cell_width) * $row_height}]
    incr cell_count
    lappend cells [format "%s %.2f %.2f" ${name}_$kind [um $x] [um $y]]
  }
  $tie setDoNotTouch 1
  if {[$tie getFirstOutput] eq "NULL"} {
    error "$name has no tie driver"
  }
  lappend placed_groups [list $tx $ty]
  puts $file [format "%-10s %-7s %9.2f %9.2f  %s" $name $band [um $tx] [um $ty] [join $cells ", "]]
}
close $file

global_connect
check_placement -verbose

# every register to its nearest group
set distances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"
      || [string match spare_g* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest 1e18
  foreach group $placed_groups {
    lassign $group gx gy
    set nearest [expr {min($nearest, abs($x - $gx) + abs($y - $gy))}]
  }
  lappend distances $nearest
}
set distances [lsort -real $distances]
set percentile [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]

puts [format "spares: %d groups of %d cells, %d cells, %.0f um2" $group_count [llength $kinds] $cell_count \
  [expr {$area / pow([[ord::get_db] getDbuPerMicron], 2)}]]
puts "spares: groups by band, [join [lmap band [concat $band_names column] {
  format "%d %s" [expr {[dict exists $bands $band] ? [dict get $bands $band] : 0}] $band
}] {, }]"
puts [format "spares: cells at most %.1f um from their group's point, %d placed beyond the nearest %d rows" \
  [um $worst] $widened $spare_group_rows]
puts "spares: $covered cells under no free met4 track, $in_soft in soft blockages"
puts [format "spares: %d registers, the nearest group's point at most %.0f um away, 95th percentile %.0f um" \
  [llength $distances] [um [lindex $distances end]] [um $percentile]]

check_flow
save_stage spares def
