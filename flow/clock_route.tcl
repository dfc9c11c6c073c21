source [file join [file dirname [info script]] common.tcl]

# The trunk's own stage runs it on the global routes, and the clock balance
# on its own database, for the trunk nets that it left without wires.
set given [info exists ::env(CLOCK_ROUTE_DB)]
if {$given} {
  read_db $::env(CLOCK_ROUTE_DB)
} else {
  load_stage groute
}
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# met5 closed over the macros and 1.6 um past their edges, as the routing
# stage closes it, since the gated branches' nets along the south row
# strayed onto it by a few um
set met5 [[ord::get_db_tech] findLayer met5]
set closures {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend closures [odb::dbObstruction_create [ord::get_db_block] $met5 [$box xMin] \
      [expr {[$box yMin] - [dbu 1.6]}] [$box xMax] [expr {[$box yMax] + [dbu 1.6]}]]
  }
}

# To measure the tree, the clock balance has every other net routed around
# the trunk here, as the routing stage will route them, and the design
# extracted, since the signal wires beside the clock nets add a quarter to
# a half to their load.
if {[info exists ::env(CLOCK_MEASURE)]} {
  set dir [file dirname $::env(CLOCK_ROUTE_WIRES)]
  detailed_route_around_trunk $dir $::env(CLOCK_MEASURE) -output_drc $dir/$::env(CLOCK_MEASURE)_violations.rpt \
    -droute_end_iter 64 -verbose 0
  set spefs [extract_routed $dir $::env(CLOCK_MEASURE) {slow fast}]
  puts "route: the design routed around the trunk and extracted into $spefs"
  exit
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$given} {
  set dir [file dirname $::env(CLOCK_ROUTE_WIRES)]
  set wires $::env(CLOCK_ROUTE_WIRES)
} else {
  set dir [stage_dir croute]
  set wires $dir/clock_wires.txt
}

# The router leaves the met4 and met5 guides of the clock trunk for met1 to
# met3 wherever other nets compete for the way up to met5. The trunk is
# therefore routed first, in a copy of the design that holds no other net,
# with met4 as the lowest routing layer, so that only the ways into its pins
# go lower. The routing stage takes these wires over before it routes the
# rest.
set trunk [clock_trunk_nets]
set pending {}
foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    lappend pending $net
  }
}
set keep {}
foreach net $trunk {
  dict set keep [$net getName] 1
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
    continue
  }
  $net setDoNotTouch 0
  if {[llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    $net clearGuides
  } else {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "route: [llength $pending] clock trunk nets routed alone, $removed other nets left out"

source tools/layout_hooks.tcl
keep_routing_layers [get_nets [lmap net $trunk {$net getName}]] $clock_layers

# The router's own antenna cure routes a failing trunk net again on met1 to
# met3, up to 90 um of a drop, so it is left out here. The clock balance
# mends the trunk's antenna failures with larger gates and diodes instead.
detailed_route {*}[trunk_route_options] -bottom_routing_layer $clock_bottom_layer -output_drc $dir/clock_violations.rpt -droute_end_iter 64 -verbose 0

# The router may move the wires of the trunk nets that it was given with
# their wires to make way for the others, so every trunk net is written.
foreach closure $closures {
  odb::dbObstruction_destroy $closure
}
set shapes [write_clock_wires $trunk $wires]
puts "route: clock trunk written, [llength $trunk] nets, $shapes wire operations"

if {!$given} {
  save_stage croute
}
