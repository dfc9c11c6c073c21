source [file join [file dirname [info script]] common.tcl]

load_stage cbal
load_corners $func_sdc
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set dir [stage_dir route]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source tools/layout_hooks.tcl

# Signals reach the SRAM pins on the macro edges from met3. With the trunk in
# place, the router took met5 down onto a few of those pins, where the via
# shorts to the macro's own met4, so met5 is closed to the block's wiring over
# each macro and 1.6 um beyond its edges, short of the trunk's met5 wires.
set met5 [$tech findLayer met5]
set spacing [$met5 getSpacing]
set reach [dbu 1.6]
set trunk_shapes {}
foreach net [clock_trunk_nets] {
  set wire [$net getWire]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $met5} {
      lappend trunk_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set closed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach shape $trunk_shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx1 + $spacing <= $x0 || $sx0 - $spacing >= $x1 || $sy1 + $spacing <= $y0 || $sy0 - $spacing >= $y1} {
      continue
    }
    if {$sy0 >= [$box yMax]} {
      set y1 [expr {$sy0 - $spacing}]
    } elseif {$sy1 <= [$box yMin]} {
      set y0 [expr {$sy1 + $spacing}]
    } elseif {$sx1 <= $x0 + $spacing} {
      set x0 [expr {$sx1 + $spacing}]
    } elseif {$sx0 >= $x1 - $spacing} {
      set x1 [expr {$sx0 - $spacing}]
    } else {
      error "clock trunk wire on met5 over [$inst getName]"
    }
  }
  odb::dbObstruction_create $block $met5 $x0 $y0 $x1 $y1
  incr closed
}
puts "route: met5 closed over $closed macros"

# vias into the macro pins on or beside reserved tracks, from the global
# route's list, for the router to reach on met3
set pin_vias [draw_pin_vias [read_pin_vias]]
puts "route: [dict size $pin_vias] nets take vias into macro pins on or beside reserved tracks"

# The vias stay fixed through the first route, or the router moves them off
# their pins, but fixed wire gets no antenna repair. Each of these nets is
# then written again with its vias as routed wire, and routed once more.
detailed_route_around_trunk $dir route_fixed -output_drc $dir/violations_fixed.rpt -droute_end_iter 64 -verbose 1
puts "route: [route_violations $dir/violations_fixed.rpt] violations with the clock trunk aside and the vias fixed"
set unused [release_pin_vias $pin_vias]
puts "route: $unused drawn vias left out, since the router reached their pins without them"

detailed_route_around_trunk $dir route -output_drc $dir/violations_aside.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $dir/violations_aside.rpt]
puts "route: $violations violations with the clock trunk aside"

# Where a trunk wire from the trunk's own pass stands in the way into
# another cell's pin, the router is let loose on the whole design once
# more, and the trunk nets that it moves are named.
set trunk_before [trunk_wires]
puts [format "route: clock trunk, %d nets with %.1f um below met4 beyond the pin allowance" {*}[trunk_low_length $trunk_before]]
if {$violations} {
  detailed_route -output_drc $dir/violations.rpt -droute_end_iter 64 -verbose 1
  set violations [route_violations $dir/violations.rpt]
  set trunk_after [trunk_wires]
  set moved [moved_trunk_nets $trunk_before $trunk_after]
  puts [format "route: after mending, %d violations, %d clock trunk nets moved (%s), %d nets with %.1f um below met4" \
    $violations [llength $moved] [lrange $moved 0 4] {*}[trunk_low_length $trunk_after]]
}

# The signal route takes the trunk as an obstruction and never checks it.
# In layout runs E and F the trunk's own pass had left shorts between its
# nets on met4 and met5, which only sign-off's LVS found, so wires of two
# trunk nets that touch on one layer stop the stage.
set shorts {}
set buckets {}
set grid [dbu 10.0]
dict for {name shapes} [trunk_wires] {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
        dict lappend buckets "$layer $gx $gy" [list $name $x0 $y0 $x1 $y1]
      }
    }
  }
}
dict for {key entries} $buckets {
  set count [llength $entries]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $entries $i] name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $entries $j] other ox0 oy0 ox1 oy1
      if {$other ne $name && $x1 >= $ox0 && $ox1 >= $x0 && $y1 >= $oy0 && $oy1 >= $y0} {
        dict set shorts "[lsort [list $name $other]] [lindex $key 0]" \
          [format "%.2f %.2f" [um [expr {max($x0, $ox0)}]] [um [expr {max($y0, $oy0)}]]]
      }
    }
  }
}
if {[dict size $shorts]} {
  error "[dict size $shorts] shorts between clock trunk nets: [lrange $shorts 0 5]"
}
puts "route: no two clock trunk nets touch"

check_flow
save_stage route def
