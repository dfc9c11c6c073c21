source [file join [file dirname [info script]] .. flow common.tcl]

set dir $::env(TRIAL_DIR)
file mkdir $dir
read_lef $tech_lef
read_lef $::env(TRIAL_LEF)

set db [ord::get_db]
set tech [ord::get_db_tech]
set layer [$tech findLayer $reserved_layer]
set master [$db findMaster pfit]
if {$master eq "NULL"} {
  error "[file tail $::env(TRIAL_LEF)] holds no macro pfit"
}
set width [$master getWidth]
set height [$master getHeight]
set half [expr {[$layer getWidth] / 2}]

# open tracks: columns of the reserved layer that no obstruction covers over
# the whole height, each taken at its centre
set xs [list 0 $width]
set boxes {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend xs [expr {max(0, min($width, [$box xMin]))}] [expr {max(0, min($width, [$box xMax]))}]
  }
}
set columns {}
set xs [lsort -integer -unique $xs]
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  set covered 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= 0 && $by1 >= $height} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  if {[llength $columns] && [lindex $columns end 1] == $x0} {
    lset columns end 1 $x1
  } else {
    lappend columns [list $x0 $x1]
  }
}
set tracks {}
foreach column $columns {
  lassign $column x0 x1
  set track [expr {($x0 + $x1) / 2}]
  if {($track - [$layer getOffsetX]) % [$layer getPitchX] != 0} {
    error [format "the opening from x %.3f to %.3f um is not centred on a %s track" [um $x0] [um $x1] $reserved_layer]
  }
  lappend tracks $track
}
if {![llength $tracks]} {
  error "[file tail $::env(TRIAL_LEF)] leaves no $reserved_layer track open"
}

# Top: the block across the whole die width, with a margin to the south and
# north edges, and one net a track between pins on those edges. The die is no
# wider than the block, so that every net has to cross it.
set margin [dbu 5.0]
set pin_length [dbu 1.0]
set top [expr {$height + 2 * $margin}]
set file [open $dir/trial.def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN trial ;"
puts $file "UNITS DISTANCE MICRONS [$db getDbuPerMicron] ;\nDIEAREA ( 0 0 ) ( $width $top ) ;"
puts $file "COMPONENTS 1 ;\n    - block pfit + FIXED ( 0 $margin ) N ;\nEND COMPONENTS"
puts $file "PINS [expr {2 * [llength $tracks]}] ;"
foreach track $tracks {
  puts $file "    - south_$track + NET track_$track + DIRECTION INPUT + USE SIGNAL"
  puts $file "      + PORT + LAYER $reserved_layer ( -$half 0 ) ( $half $pin_length ) + FIXED ( $track 0 ) N ;"
  puts $file "    - north_$track + NET track_$track + DIRECTION OUTPUT + USE SIGNAL"
  puts $file "      + PORT + LAYER $reserved_layer ( -$half -$pin_length ) ( $half 0 ) + FIXED ( $track $top ) N ;"
}
puts $file "END PINS\nNETS [llength $tracks] ;"
foreach track $tracks {
  puts $file "    - track_$track ( PIN south_$track ) ( PIN north_$track ) + USE SIGNAL ;"
}
puts $file "END NETS\nEND DESIGN"
close $file
read_def $dir/trial.def
set block [ord::get_db_block]

foreach routing [$tech getLayers] {
  if {[$routing getType] eq "ROUTING" && [$routing getRoutingLevel] <= [$layer getRoutingLevel]} {
    make_tracks [$routing getName] \
      -x_pitch [um [$routing getPitchX]] -y_pitch [um [$routing getPitchY]] \
      -x_offset [um [$routing getOffsetX]] -y_offset [um [$routing getOffsetY]]
  }
}

# The global router counts the open tracks by gcell and, with capacity
# counted, moves some nets to a neighbour's track. Without the limit each
# guide is the straight column of its pins, and the detailed router alone
# decides whether the wire fits.
set_routing_layers -signal $signal_layers
global_route -infinite_cap
file delete $dir/violations.rpt
detailed_route -output_drc $dir/violations.rpt -droute_end_iter 8 -verbose 0
write_def $dir/routed.def

set misses 0
proc miss {message} {
  puts "miss: $message"
  incr ::misses
}

# every violation that the router left
set violations 0
if {![file exists $dir/violations.rpt]} {
  miss "the router wrote no violation report"
} else {
  set file [open $dir/violations.rpt]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[string match "violation type:*" [string trim $line]]} {
      set type [string trim [lindex [split $line :] 1]]
      set sources {}
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> found]} {
      set sources [lmap source $found {lindex [split $source :] 1}]
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 on]} {
      incr violations
      if {$violations <= 20} {
        miss "$type on $on at x $x0 to $x1, y $y0 to $y1 um, between [join $sources { and }]"
      }
    }
  }
}
if {$violations > 20} {
  miss "[expr {$violations - 20}] more violations"
}

# Straight: inside the block's outline a net has only reserved-layer wire of
# minimum width centred on its track, and that wire spans the block.
set bottom $margin
set ceiling [expr {$margin + $height}]
set shape [odb::dbShape]
set crooked 0
foreach track $tracks {
  set net [$block findNet track_$track]
  set wire [$net getWire]
  set where [format "the track at x %.3f um" [um $track]]
  if {$wire eq "NULL"} {
    miss "$where is not routed"
    incr crooked
    continue
  }
  set spans {}
  set bent 0
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape yMax] <= $bottom || [$shape yMin] >= $ceiling} {
      continue
    }
    if {![$shape isVia] && [$shape getTechLayer] eq $layer
        && [$shape xMin] == $track - $half && [$shape xMax] == $track + $half} {
      lappend spans [list [$shape yMin] [$shape yMax]]
    } else {
      set bent 1
    }
  }
  set y $bottom
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $y} {
      break
    }
    set y [expr {max($y, [lindex $span 1])}]
  }
  if {$bent || $y < $ceiling} {
    miss "$where is not routed straight across the block"
    incr crooked
  }
}

puts [format "trial: %d nets on open %s tracks over %s, %.3f by %.3f um, %d violations, %d not straight" \
  [llength $tracks] $reserved_layer [file tail $::env(TRIAL_LEF)] [um $width] [um $height] $violations $crooked]
if {$misses} {
  puts "trial: the abstract fails the routing trial"
  exit 1
}
puts "trial: every open track takes a minimum-width wire straight across the block"
