source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
read_liberty $slow_lib

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]

# Every fourth met4 track stays free for the chip's north-south routing.
# A thin obstruction runs along each one outside the macros, stopping one
# spacing short of a macro so that it never meets a macro pin.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set tracks [reserved_tracks]
set strips 0
foreach x $tracks {
  set x0 [expr {$x - $half_width}]
  set x1 [expr {$x + $half_width}]
  set cuts {}
  foreach box $macro_boxes {
    if {$x1 > [$box xMin] - $spacing && $x0 < [$box xMax] + $spacing} {
      lappend cuts [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
  set y [$die yMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut y0 y1
    if {$y0 > $y} {
      odb::dbObstruction_create $block $layer $x0 $y $x1 $y0
      incr strips
    }
    set y [expr {max($y, $y1)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $layer $x0 $y $x1 [$die yMax]
    incr strips
  }
}

set full_height 0
foreach x $tracks {
  set crosses 1
  foreach box $macro_boxes {
    if {$x + $half_width > [$box xMin] - $spacing && $x - $half_width < [$box xMax] + $spacing} {
      set crosses 0
    }
  }
  incr full_height $crosses
}
puts "rules: [llength $tracks] reserved $reserved_layer tracks, $strips obstructions, $full_height cross the block between macros"

# padded masters, listed from the Liberty of the kit
set padded [padded_masters]
puts "rules: [llength $padded] masters padded by $padding_sites site on each side"

set dir [stage_dir rules]
set file [open $dir/padded_masters.txt w]
puts $file [join $padded \n]
close $file
set file [open $dir/reserved_tracks.txt w]
foreach x $tracks {
  puts $file [format %.3f [um $x]]
}
close $file

save_stage rules def
