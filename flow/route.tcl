source [file join [file dirname [info script]] common.tcl]

load_stage groute
load_corners $func_sdc
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set dir [stage_dir route]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# clock trunk wires from the trunk's own routing pass
set nets [read_clock_wires $build/croute/clock_wires.txt]
puts "route: $nets clock trunk nets take their wires from the trunk's pass"

# The router may move the trunk's wires to make way, but not below met4, and
# the trunk gives way last.
set trunk_names [lmap net [clock_trunk_nets] {$net getName}]
source tools/layout_hooks.tcl
keep_routing_layers [get_nets $trunk_names] $clock_layers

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

detailed_route -output_drc $dir/violations.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $dir/violations.rpt]} {
  set file [open $dir/violations.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "route: $violations violations after detailed routing"

check_flow
save_stage route def
