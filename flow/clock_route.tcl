source [file join [file dirname [info script]] common.tcl]

load_stage groute
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dir [stage_dir croute]

# The router leaves the met4 and met5 guides of the clock trunk for met1 to
# met3 wherever other nets compete for the way up to met5. The trunk is
# therefore routed first, in a copy of the design that holds no other net,
# with met4 as the lowest routing layer, so that only the ways into its pins
# go lower. The routing stage takes these wires over before it routes the
# rest.
set trunk [clock_trunk_nets]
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
puts "route: [llength $trunk] clock trunk nets routed alone, $removed other nets left out"

source tools/layout_hooks.tcl
keep_routing_layers [get_nets [lmap net $trunk {$net getName}]] $clock_layers

detailed_route -bottom_routing_layer $clock_bottom_layer -output_drc $dir/violations.rpt -droute_end_iter 64 -verbose 0

# wires written as the operations of the database's wire encoding
set file [open $dir/clock_wires.txt w]
set decoder [odb::dbWireDecoder]
set shapes 0
foreach net $trunk {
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
puts "route: clock trunk written, [llength $trunk] nets, $shapes wire operations"

save_stage croute
