source [file join [file dirname [info script]] common.tcl]

# The routing stage runs it on the global routes; the ECO stage on its own
# database, for the trunk nets that it left without wires.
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

detailed_route -bottom_routing_layer $clock_bottom_layer -output_drc $dir/clock_violations.rpt -droute_end_iter 64 -verbose 0

# wires written as the operations of the database's wire encoding
set file [open $wires w]
set decoder [odb::dbWireDecoder]
set shapes 0
foreach net $pending {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock trunk net [$net getName] was not routed"
  }
  puts $file [list net [$net getName]]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { puts $file [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { puts $file [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      4 { puts $file [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { puts $file [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      7 { puts $file [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 { puts $file [list rect {*}[$decoder getRect]] }
      9 {
        set iterm [$decoder getITerm]
        puts $file [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { puts $file [list bterm [[$decoder getBTerm] getName]] }
      12 { break }
      default { error "clock trunk net [$net getName]: wire operation $op is not written" }
    }
    incr shapes
  }
  puts $file [list end]
}
close $file
puts "route: clock trunk written, [llength $pending] nets, $shapes wire operations"

if {!$given} {
  save_stage croute
}
