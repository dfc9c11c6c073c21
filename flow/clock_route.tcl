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

# nets that a router's violation report names, and the places, in dbu
proc violation_nets {report} {
  set nets {}
  set boxes {}
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    incr count [string match "violation type:*" $line]
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {dbu $value}]
    }
  }
  close $file
  return [list $count [dict keys $nets] $boxes]
}

# The router's own antenna cure routes a failing trunk net again on met1 to
# met3, up to 90 um of a drop, so it is left out here but for the antenna
# mend's later passes (CLOCK_ROUTE_ANTENNAS). The clock balance mends the
# trunk's antenna failures with larger gates and diodes first.
# The signal route later takes the trunk as an obstruction, so a short left
# between trunk nets is seen only by sign-off's LVS, as two were in layout
# run E. Every trunk net with wire within 10 um of a violation, then 20, is
# routed again, and in the last try the nets that the report names may use
# met3 as well: the u_event gates' nets near the south edge moved their
# shorts from place to place when routed again on met4 and met5 alone. A
# trunk that still violates stops the stage.
set report [expr {$given ? "[file rootname $wires]_violations.rpt" : "$dir/clock_violations.rpt"}]
set reroute_reach 10.0
set route_options [expr {[info exists ::env(CLOCK_ROUTE_ANTENNAS)] && $::env(CLOCK_ROUTE_ANTENNAS) ? {} : [trunk_route_options]}]
set bottom $clock_bottom_layer
for {set try 0} {1} {incr try} {
  detailed_route {*}$route_options -bottom_routing_layer $bottom -output_drc $report -droute_end_iter 64 -verbose 0
  lassign [violation_nets $report] count names boxes
  if {$count == 0} {
    break
  }
  if {$try == 3 || [llength $names] == 0} {
    error "the clock trunk's route leaves $count violations, on [join [lrange $names 0 9] {, }]"
  }
  set reach [dbu [expr {$reroute_reach * min($try + 1, 2)}]]
  set again {}
  foreach name $names {
    dict set again $name 1
  }
  foreach net $trunk {
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 - $reach && $x0 < $bx1 + $reach && $y1 > $by0 - $reach && $y0 < $by1 + $reach} {
          dict set again [$net getName] 1
        }
      }
    }
  }
  if {$try == 2} {
    set bottom met3
    set_routing_layers -signal $signal_layers -clock $clock_layers
    keep_routing_layers [get_nets [lmap name $names {string map {[ \\[ ] \\]} $name}]] met3-[lindex [split $clock_layers -] 1]
  }
  puts "route: $count trunk violations, on [join $names {, }]; [dict size $again] nets within [um $reach] um routed again from $bottom"
  foreach name [dict keys $again] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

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
