source [file join [file dirname [info script]] common.tcl]

load_stage route
load_corners $func_sdc
apply_padding
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set block [ord::get_db_block]
set dir [stage_dir eco]

# Extracted wires at both corners. The constraints are read again on them,
# because the port budgets count from the register whose clock arrival is
# nearest the mean, which sign-off picks on its extracted wires too.
proc extract {dir tag} {
  foreach corner {slow fast} spef [extract_routed $dir $tag {slow fast}] {
    read_spef -corner $corner $spef
  }
  read_sdc_checked $::func_sdc
  check_annotation
}

# test_mode is held still by the constraints, and the timer would skip its
# net, so it is freed while the limits are read
proc slew_misses {} {
  unset_case_analysis [get_ports test_mode]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  set_case_analysis 0 [get_ports test_mode]
  return [regexp -all -line {\(VIOLATED\)} $report]
}

# Clock nets are left alone by repair_design, so a clock buffer that drives
# a slew over the limit, less the slew margin, takes the next size of the
# tree's buffers. The tree's nets and buffers are dont_touch, which is lifted
# for each change and set again after it.
proc upsize_clock_drivers {} {
  set_max_transition [expr {$::clock_slew_limit * (1 - $::clock_slew_margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  read_sdc_checked $::func_sdc
  set block [ord::get_db_block]

  # drivers as the report found them, before any of them changes
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set net [$block findNet [get_full_name $net]]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] in $::clock_buffers && $driver ni $drivers} {
      lappend drivers $driver
    }
  }

  set resized 0
  set copied 0
  set kept 0
  foreach driver $drivers {
    set index [lsearch $::clock_buffers [[$driver getMaster] getName]]
    if {$index < [llength $::clock_buffers] - 1} {
      set driver_held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_buffers [expr {$index + 1}]]]
      $driver setDoNotTouch $driver_held
      $driver setPlacementStatus PLACED
      incr resized
      continue
    }
    if {[copy_clock_driver $driver]} {
      incr copied
    } else {
      incr kept
    }
  }
  global_connect
  puts "eco: $resized clock buffers resized and $copied copied for slew, $kept left as they are"
}

# an instance and net name that the block has not used yet
proc copy_name {base} {
  set block [ord::get_db_block]
  set name ${base}_copy
  for {set index 2} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr index} {
    set name ${base}_copy$index
  }
  return $name
}

# A driver at the largest size gets a copy beside it, which takes the loads
# on one side of it along their wider spread. Its wire only gets shorter
# where the loads lie on both sides, so the shorter side must reach a
# quarter of the spread, or the driver stays. A copy out at its loads would
# move their wire onto the feed net, whose driver then slews worse.
# Antenna diodes stay with the wire they guard.
proc copy_clock_driver {driver} {
  set block [ord::get_db_block]
  set net [[$driver findITerm X] getNet]
  set feed [[$driver findITerm A] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set iterm
  }]
  if {$feed eq "NULL" || [llength $loads] < 2} {
    puts "eco: [$driver getName] is at the largest size with loads that cannot be split"
    return 0
  }
  set xs [lmap iterm $loads {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [centre [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set places [expr {$axis ? $ys : $xs}]
  set middle [lindex [centre $driver] $axis]
  set low [expr {$middle - min($middle, [tcl::mathfunc::min {*}$places])}]
  set high [expr {max($middle, [tcl::mathfunc::max {*}$places]) - $middle}]
  if {min($low, $high) < 0.25 * ($low + $high)} {
    puts "eco: [$driver getName] is at the largest size with its loads to one side, so it stays"
    return 0
  }
  set half [lmap iterm $loads place $places {
    if {($place < $middle) != ($low > $high)} continue
    set iterm
  }]

  set copy [odb::dbInst_create $block [$driver getMaster] [copy_name [$driver getName]]]
  set copy_net [odb::dbNet_create $block [copy_name [$net getName]]]
  if {$copy eq "NULL" || $copy_net eq "NULL"} {
    error "no copy of [$driver getName] could be made"
  }
  $copy_net setSigType CLOCK
  set held [list [$feed isDoNotTouch] [$net isDoNotTouch]]
  $feed setDoNotTouch 0
  $net setDoNotTouch 0
  [$copy findITerm A] connect $feed
  [$copy findITerm X] connect $copy_net
  foreach iterm $half {
    set load [$iterm getInst]
    set load_held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $copy_net
    $load setDoNotTouch $load_held
  }
  $copy setOrient [$driver getOrient]
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  $copy setDoNotTouch [$driver isDoNotTouch]
  $feed setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
  $copy_net setDoNotTouch [lindex $held 1]
  return 1
}

proc antenna_misses {} {
  sta::redirect_string_begin
  check_antennas
  set report [sta::redirect_string_end]
  if {[regexp {Found (\d+) net violations} $report -> count]} {
    return $count
  }
  return 0
}

proc figures {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slews [slew_misses]
  set antennas [antenna_misses]
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew or load misses, %d antenna nets" \
    $label $setup $hold $slews $antennas]
  return [list $setup $hold $slews $antennas]
}

# Balance on the routed tree. The tree stage brought every branch of the core
# clock to the latest one with delay buffers ahead of its tap or gate, on
# estimated wires, and routed the branches with the most of them came
# latest. Each branch that ends later than the latest branch would without
# its delay buffers gives buffers back, one at a time, while it stays within
# 0.6 of a buffer's delay under that target.
# Each round measures again on its own routed wires.
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trim_clock_delays {} {
  set block [ord::get_db_block]
  set branches {}
  foreach pin [all_registers -clock [get_clocks $::core_clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set net [[$block findITerm [get_full_name $pin]] getNet]
    set root ""
    set chain {}
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match clock_delay* [$inst getName]]} {
        lappend chain $inst
      } elseif {[llength $chain] || [regexp {^clock_(drop|spine|root)} [$inst getName]]} {
        break
      } else {
        set root [$inst getName]
      }
      set input [clock_input $inst]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$root eq ""} {
      continue
    }
    if {![dict exists $branches $root] || $arrival > [lindex [dict get $branches $root] 0]} {
      dict set branches $root [list $arrival $chain]
    }
  }

  # each delay buffer's own delay, and the latest a branch would be without any
  set target 0.0
  set steps {}
  dict for {root entry} $branches {
    lassign $entry arrival chain
    set delays [lmap inst $chain {
      set input [sta::db_to_sta_pin [clock_input $inst]]
      set output [sta::db_to_sta_pin [$inst findITerm X]]
      expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}
    }]
    dict set steps $root $delays
    set target [expr {max($target, $arrival - [tcl::mathop::+ 0.0 {*}$delays])}]
  }

  set removed 0
  dict for {root entry} $branches {
    lassign $entry arrival chain
    # The chain was walked from the root upwards. Buffers go from the bottom,
    # and the top one stays, so that only the short nets beside the root
    # change and the drop keeps its wires.
    foreach inst [lrange $chain 0 end-1] delay [lrange [dict get $steps $root] 0 end-1] {
      if {$arrival - $delay < $target - 0.6 * $delay} {
        break
      }
      set input [clock_input $inst]
      set above [$input getNet]
      set below [[$inst findITerm X] getNet]
      set above_held [$above isDoNotTouch]
      $above setDoNotTouch 0
      $below setDoNotTouch 0
      foreach iterm [$below getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $above
        $load setDoNotTouch $held
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      if {[$above getWire] ne "NULL"} {
        odb::dbWire_destroy [$above getWire]
      }
      $above setDoNotTouch $above_held
      set arrival [expr {$arrival - $delay}]
      incr removed
    }
  }
  puts [format "eco: %d clock delay buffers taken out, branches aimed at %.3f ns" $removed $target]
  return $removed
}

# Trunk nets that a round changed lose their wires, and the router would
# take them below met4 among the other nets, so they are routed alone first,
# in a copy of the design, as in the routing stage.
proc route_clock_trunk {dir tag} {
  set unrouted 0
  foreach net [clock_trunk_nets] {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted == 0} {
    return
  }
  write_db $dir/clock_$tag.odb
  exec env CLOCK_ROUTE_DB=$dir/clock_$tag.odb CLOCK_ROUTE_WIRES=$dir/clock_$tag.txt \
    {*}$::env(LAYOUT_COMMAND) [file join [file dirname [info script]] clock_route.tcl] > $dir/clock_$tag.log 2>@1
  file delete $dir/clock_$tag.odb
  puts "eco: [read_clock_wires $dir/clock_$tag.txt] clock trunk nets routed alone"
}

extract $dir before
lassign [figures "routed"] setup hold slews antennas
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/paths_before.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/hold_before.txt

# At least one round on the routed database, and more, up to eco_rounds,
# while anything still misses. The first keeps the margins on slew, load and
# hold that the earlier stages aimed at. Cells that stand are locked, so that
# only new and resized cells move, and the router takes up the nets that the
# repair touched.
source tools/layout_hooks.tcl
keep_routing_layers [get_nets [lmap net [clock_trunk_nets] {$net getName}]] $clock_layers

set rounds 0
set trimmed 1
while {$rounds < $eco_rounds && ($rounds == 0 || $setup < 0 || $hold < $hold_margin || $slews > 0 || $antennas > 0 || $trimmed > 0)} {
  incr rounds
  global_route -start_incremental
  set trimmed [trim_clock_delays]
  global_route -end_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  upsize_clock_drivers
  # Repairs run only for what misses, since every cell they add makes the
  # router move wires, the clock trunk's among them.
  if {$slews > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_pin_swap
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # a new cell beside a locked one can leave that one short of its padding,
  # which only a free pass of the legalizer mends
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  if {$antennas > 0} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_placement
    global_connect
  }
  route_clock_trunk $dir $rounds
  detailed_route -output_drc $dir/violations_$rounds.rpt -droute_end_iter 64 -verbose 0
  extract $dir round_$rounds
  set before [list $setup $hold $slews $antennas]
  lassign [figures "round $rounds"] setup hold slews antennas
  if {[list $setup $hold $slews $antennas] eq $before} {
    break
  }
}

# The router's antenna check passes long met5 clock wires into small gates
# that the open checker, which sign-off runs, fails on the side-area ratio.
# The open checker reads the routed DEF. A clock buffer that it names takes
# the largest size, whose input has four times the gate area, since a diode
# adds too little to the allowed ratio; any other pin gets diodes.
proc open_antenna_pins {dir} {
  write_def $dir/antenna.def
  exec env ANTENNA_DEF=$dir/antenna.def ANTENNA_REPORT=$dir/antenna_open.rpt \
    $::env(OPENROAD) -no_init -no_splash -exit [file join [file dirname [info script]] antenna_check.tcl] \
    > $dir/antenna_open.log 2>@1
  set pins {}
  set file [open $dir/antenna_open.rpt]
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}
set diodes 0
set resized 0
for {set pass 0} {$pass <= 3} {incr pass} {
  set pins [open_antenna_pins $dir]
  puts "eco: open antenna check, [llength $pins] pins"
  if {[llength $pins] == 0 || $pass == 3} {
    break
  }
  global_route -start_incremental
  set master [[ord::get_db] findMaster $diode_master]
  foreach name $pins {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set largest [lindex $clock_buffers end]
    if {[[$inst getMaster] getName] in $clock_buffers && [[$inst getMaster] getName] ne $largest} {
      $inst swapMaster [[ord::get_db] findMaster $largest]
      $inst setPlacementStatus PLACED
      incr resized
      continue
    }
    # a trunk net is dont_touch, which also refuses a new pin
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    lassign [$inst getLocation] x y
    for {set copy 0} {$copy < $antenna_diodes} {incr copy} {
      set diode [odb::dbInst_create $block $master antenna_diode_$diodes]
      [$diode findITerm DIODE] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
    $net setDoNotTouch $held
  }
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_clock_trunk $dir antenna_$pass
  detailed_route -output_drc $dir/violations_antenna_$pass.rpt -droute_end_iter 64 -verbose 0
}
puts "eco: $resized clock buffers resized and $diodes diodes for the open antenna check"
if {$diodes || $resized} {
  extract $dir antenna
  figures "after the antenna fixes"
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
check_antennas > $dir/antennas.txt
puts "eco: $rounds rounds"

check_flow
save_stage eco def verilog
