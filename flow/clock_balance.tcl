source [file join [file dirname [info script]] common.tcl]

load_stage groute
load_corners $func_sdc
apply_padding
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set block [ord::get_db_block]
set dir [stage_dir cbal]

puts "clock: [read_clock_wires $build/croute/clock_wires.txt] trunk nets take their wires from the trunk's pass"
foreach inst [trunk_cells] {
  $inst setPlacementStatus LOCKED
}

# The tree is measured on the whole design, routed in a copy around the
# trunk as the routing stage will route it, and extracted at both corners,
# since the signal wires beside the clock nets add a quarter to a half to
# their load. Only the trunk's routes are kept.
proc clock_parasitics {dir tag} {
  write_db $dir/measure_$tag.odb
  exec env CLOCK_ROUTE_DB=$dir/measure_$tag.odb CLOCK_ROUTE_WIRES=$dir/measure_$tag.txt CLOCK_MEASURE=measure_$tag \
    {*}$::env(LAYOUT_COMMAND) [file join [file dirname [info script]] clock_route.tcl] > $dir/measure_$tag.log 2>@1
  file delete $dir/measure_$tag.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/measure_${tag}_$corner.spef
  }
  read_sdc_checked $::func_sdc
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Balance on the routed tree. The tree stage brought every branch of the
# core clock to the latest one with delay buffers ahead of its tap or gate,
# on estimated wires. The target is the latest that a branch would end
# without its delay buffers, which no buffer can lower. Each branch gives
# buffers back, one at a time from the bottom of its chain, while it ends
# above the target or would stay within a share of a buffer's delay under
# it, so a padded branch never adds to the insertion delay and the share
# bounds only the skew. Returns the number taken out and the cells added.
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
      } elseif {[llength $chain] || [regexp {^clock_(drop|side|spine|root)} [$inst getName]]} {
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
    # roots that share a chain are one branch
    set key [expr {[llength $chain] ? [[lindex $chain end] getName] : $root}]
    if {![dict exists $branches $key] || $arrival > [lindex [dict get $branches $key] 0]} {
      dict set branches $key [list $arrival $chain $root]
    }
  }

  # each delay buffer's own delay, and the latest a branch would be without any
  set target 0.0
  set latest ""
  set steps {}
  dict for {root entry} $branches {
    lassign $entry arrival chain
    set delays [lmap inst $chain {
      set input [sta::db_to_sta_pin [clock_input $inst]]
      set output [sta::db_to_sta_pin [$inst findITerm X]]
      expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}
    }]
    dict set steps $root $delays
    set bare [expr {$arrival - [tcl::mathop::+ 0.0 {*}$delays]}]
    if {$bare > $target} {
      set target $bare
      set latest $root
    }
  }

  set removed 0
  set ends {}
  set trimmed {}
  dict for {key entry} $branches {
    lassign $entry arrival chain root
    foreach inst $chain delay [dict get $steps $key] {
      if {$arrival <= $target && $arrival - $delay < $target - $::clock_trim_share * $delay} {
        break
      }
      if {[dict exists $::clock_padded $root]} {
        dict set ::clock_held $root 1
      }
      dict set trimmed $key 1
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
    dict set ends $key $arrival
  }

  # A branch that ends far under the target, as those behind a driver
  # copied for slew did, takes one more delay buffer ahead of its chain.
  # One that the trim took such a buffer from again is left as it is, so
  # that no branch swings between the two.
  set delays [lsort -real [concat {*}[dict values $steps]]]
  set step [lindex $delays [expr {[llength $delays] / 2}]]
  set master [[ord::get_db] findMaster $::clock_delay_buffer]
  set added {}
  dict for {key entry} $branches {
    lassign $entry arrival chain root
    if {$step eq "" || [dict get $ends $key] > $target - $::clock_pad_steps * $step || [dict exists $trimmed $key]
        || [dict exists $::clock_held $root]} {
      continue
    }
    set top [expr {[llength $chain] ? [lindex $chain end] : [$block findInst $root]}]
    set input [clock_input $top]
    set above [$input getNet]
    set buffer [odb::dbInst_create $block $master [free_name clock_delay]]
    set net [odb::dbNet_create $block [free_name clock_delay_wire]]
    $net setSigType CLOCK
    set above_held [$above isDoNotTouch]
    set top_held [$top isDoNotTouch]
    $above setDoNotTouch 0
    $top setDoNotTouch 0
    [$buffer findITerm A] connect $above
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    $top setDoNotTouch $top_held
    if {[$above getWire] ne "NULL"} {
      odb::dbWire_destroy [$above getWire]
    }
    $above setDoNotTouch $above_held
    $buffer setLocation {*}[$top getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    lappend added $buffer
    dict set ::clock_padded $root 1
  }
  puts [format "clock: %d delay buffers taken out and %d added, branches aimed at %.3f ns, the latest %s" \
    $removed [llength $added] $target $latest]
  return [list $removed $added]
}

# A driver at the largest size gets a copy beside it, which takes the loads
# on one side of it along their wider spread. Its wire only gets shorter
# where the loads lie on both sides, so the shorter side must reach a
# quarter of the spread, or the driver stays. Antenna diodes stay with the
# wire they guard.
proc copy_clock_driver {driver} {
  set block [ord::get_db_block]
  set net [[$driver findITerm X] getNet]
  set feed [[$driver findITerm A] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set iterm
  }]
  if {$feed eq "NULL" || [llength $loads] < 2} {
    puts "clock: [$driver getName] is at the largest size with loads that cannot be split"
    return ""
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
    puts "clock: [$driver getName] is at the largest size with its loads to one side, so it stays"
    return ""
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
  foreach held_net [list $feed $net] {
    $held_net setDoNotTouch 0
    if {[$held_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$held_net getWire]
    }
  }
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
  $copy setDoNotTouch 1
  foreach held_net [list $feed $net $copy_net] {
    $held_net setDoNotTouch 1
  }
  return $copy
}

# Clock nets are left alone by repair_design, so a clock driver with a slew
# over the limit, less the slew margin, takes the next size, and one at the
# largest size gets a copy.
proc upsize_clock_drivers {} {
  set_max_transition [expr {$::clock_slew_limit * (1 - $::clock_slew_margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  read_sdc_checked $::func_sdc
  set block [ord::get_db_block]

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
    if {[[$driver getMaster] getName] in $::clock_driver_sizes && $driver ni $drivers} {
      lappend drivers $driver
    }
  }

  set resized {}
  set copies {}
  foreach driver $drivers {
    set index [lsearch $::clock_driver_sizes [[$driver getMaster] getName]]
    if {$index < [llength $::clock_driver_sizes] - 1} {
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_driver_sizes [expr {$index + 1}]]]
      $driver setDoNotTouch 1
      $driver setPlacementStatus PLACED
      foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lappend resized $driver
      continue
    }
    set copy [copy_clock_driver $driver]
    if {$copy ne ""} {
      lappend copies $copy
    }
  }
  puts "clock: [llength $resized] clock drivers resized and [llength $copies] copied for slew"
  return [concat $resized $copies]
}

# The smallest delay buffers on a drop hang from its met5 wire by a via4 of
# their own, at a ratio of 6.01 against 6.00, so a failing one is mended
# together with every other delay buffer on its net within 100 um, of
# whatever size. Mended one at a time, each new route of the drop failed
# the next, seven in turn on one net, and when only the smallest went along,
# the ones already grown once failed in turn. A sibling at the far end of a
# drop keeps its cell: a delay buffer by the wide layout's south edge, grown
# with one 612 um up the drop, took the drop's whole met4 run into its pin
# when routed again, at 461 against 400 even as a buf_16 (layout run W2).
set sibling_reach 100.0

proc with_delay_siblings {pins} {
  set all $pins
  foreach name $pins {
    lassign [[[pin_iterm $name] getInst] getLocation] x0 y0
    foreach iterm [[[pin_iterm $name] getNet] getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {[$iterm isInputSignal] && [string match clock_delay* [$inst getName]]
          && [[$inst getMaster] getName] ne [lindex $::clock_buffers end]
          && abs($x - $x0) + abs($y - $y0) <= [dbu $::sibling_reach]} {
        lappend all [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [lsort -unique $all]
}

# Long met4 and met5 trunk wires into small gates fail the open antenna
# check, which reads each net's own wires, so the trunk is mended here,
# before any other net is routed. New and larger cells stand over free met4
# tracks too, and the changed nets are routed alone again.
proc mend_trunk_antennas {dir tag} {
  set total 0
  for {set pass 0} {1} {incr pass} {
    set pins [open_antenna_pins $dir ${tag}_antenna_$pass]
    puts "clock: open antenna check on the trunk, [llength $pins] pins"
    if {[llength $pins] == 0} {
      return $total
    }
    if {$pass == 6} {
      error "the open antenna check still fails [llength $pins] trunk pins, the first [lindex $pins 0]"
    }
    global_route -start_incremental
    lassign [mend_antenna_pins [with_delay_siblings $pins]] changed added
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    align_trunk_cells $changed
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental
    # From the third pass the router's own antenna cure may take the
    # changed nets as well: a buf_16 at the south band's end of a channel
    # read 400.91 against 400 on its met4 piece, with diodes beside it that
    # the trunk's route never joined to that piece (layout run I).
    route_clock_trunk $dir ${tag}_antenna_$pass [expr {$pass >= 2}]
    incr total [llength $changed]
  }
}

# wire below met4 beyond the allowance, by trunk net
proc low_length_by_net {wires} {
  set lengths {}
  dict for {name shapes} $wires {
    lassign [trunk_low_length [dict create $name $shapes]] nets length
    if {$nets} {
      dict set lengths $name $length
    }
  }
  return $lengths
}

# A trunk pin whose free met4 track another trunk net took is reached from
# met1 to met3 beyond the allowance. Its cell moves to a place where a track
# clear of the other trunk wires lies over the pin, and its nets are routed
# again. A round that leaves more nets or more wire below met4 ends the
# mending, and is taken back unless the antenna check changed cells in it.
proc mend_trunk_landings {dir tag} {
  for {set round 0} {$round < $::clock_landing_rounds} {incr round} {
    set wires [trunk_wires]
    lassign [trunk_low_length $wires] nets length
    set before [low_length_by_net $wires]
    set cells [low_landing_cells $wires]
    puts [format "clock: landing round %d, %d trunk nets with %.1f um below met4, %d cells to move" $round $nets $length [llength $cells]]
    if {[llength $cells] == 0} {
      return
    }
    write_clock_wires [clock_trunk_nets] $dir/${tag}_landing_${round}_before.txt
    # a cell may change rows, and with them its orientation
    set places [lmap inst $cells {list $inst [$inst getLocation] [$inst getOrient]}]
    foreach inst $cells {
      $inst setPlacementStatus PLACED
    }
    global_route -start_incremental
    set own {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $wires [$net getName]]} {
          dict set own [$net getName] 1
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    set others {}
    dict for {name shapes} $wires {
      if {[dict exists $own $name]} {
        continue
      }
      foreach shape $shapes {
        if {[lindex $shape 0] eq "met4"} {
          lappend others [lrange $shape 1 end]
        }
      }
    }
    align_trunk_cells $cells $others
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental
    route_clock_trunk $dir ${tag}_landing_$round
    set mended [mend_trunk_antennas $dir ${tag}_landing_$round]
    set after_wires [trunk_wires]
    lassign [trunk_low_length $after_wires] after_nets after_length
    set after [low_length_by_net $after_wires]
    set grown {}
    dict for {name um} $after {
      set was [expr {[dict exists $before $name] ? [dict get $before $name] : 0}]
      if {$um > $was + 1.0} {
        lappend grown [format "%s %.1f to %.1f um" $name $was $um]
      }
    }
    if {[llength $grown]} {
      puts "clock: landing round $round, longer below met4: [join [lrange $grown 0 9] {, }]"
    }
    set better [expr {($after_length < $length && $after_nets <= $nets) || ($after_nets < $nets && $after_length <= $length)}]

    # A round that is no better as a whole often mends most of its nets and
    # spoils a few, so the cells on the nets that it spoiled go back first,
    # and the round is judged again.
    set spoiled {}
    dict for {name um} $after {
      if {$um > ([dict exists $before $name] ? [dict get $before $name] : 0)} {
        dict set spoiled $name 1
      }
    }
    set back [lmap place $places {
      set on 0
      foreach iterm [[lindex $place 0] getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $spoiled [[$iterm getNet] getName]]} {
          set on 1
        }
      }
      if {!$on} continue
      set place
    }]
    if {!$better && $mended == 0 && [llength $back] && [llength $back] < [llength $places]} {
      global_route -start_incremental
      foreach place $back {
        lassign $place inst location orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus LOCKED
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [dict exists $wires [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
      detailed_placement
      check_placement -verbose
      global_connect
      global_route -end_incremental
      route_clock_trunk $dir ${tag}_landing_${round}_back
      set mended [mend_trunk_antennas $dir ${tag}_landing_${round}_back]
      lassign [trunk_low_length [trunk_wires]] after_nets after_length
      set better [expr {($after_length < $length && $after_nets <= $nets) || ($after_nets < $nets && $after_length <= $length)}]
      puts [format "clock: landing round %d, %d cells back, %d nets with %.1f um" $round [llength $back] $after_nets $after_length]
    }
    if {!$better && $mended == 0} {
      puts [format "clock: landing round %d left %d nets with %.1f um, so it is taken back" $round $after_nets $after_length]
      global_route -start_incremental
      foreach place $places {
        lassign $place inst location orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus LOCKED
      }
      foreach net [clock_trunk_nets] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      read_clock_wires $dir/${tag}_landing_${round}_before.txt
      detailed_placement
      check_placement -verbose
      global_connect
      global_route -end_incremental
      return
    }
    if {!$better} {
      return
    }
  }
}

# The landing rounds move trunk cells and route their nets again on met4
# and met5, which made a chain of five delay buffers 0.36 ns slower than the
# balance had measured it. Each round therefore mends the landings before
# the tree is measured, and the balance ends, after one round at least, on
# a measure of the tree as it stands, with nothing left to trim.
mend_trunk_antennas $dir start
clock_parasitics $dir before
set clock_padded {}
set clock_held {}
report_clock_skew -digits 3 > $dir/skew_before.txt

set rounds 0
while {1} {
  global_route -start_incremental
  lassign [trim_clock_delays] trimmed added
  set moved [concat $added [upsize_clock_drivers]]
  if {[llength $moved]} {
    align_trunk_cells $moved
    detailed_placement
    check_placement -verbose
  }
  global_connect
  global_route -end_incremental
  if {$trimmed + [llength $moved] == 0 && $rounds > 0} {
    break
  }
  if {$rounds == $clock_balance_rounds} {
    error "the clock balance still changes the tree after $rounds rounds"
  }
  incr rounds
  route_clock_trunk $dir $rounds
  mend_trunk_antennas $dir round_$rounds
  mend_trunk_landings $dir round_$rounds
  clock_parasitics $dir round_$rounds
}

report_clock_skew -digits 3 > $dir/skew.txt
set arrivals [lmap pin [all_registers -clock [get_clocks $core_clock] -clock_pins] {get_property $pin arrival_max_rise}]
lassign [trunk_low_length [trunk_wires]] nets length
puts [format "clock: %d balance rounds, registers of %s measured from %.3f to %.3f ns" $rounds $core_clock \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts [format "clock: %d trunk nets with %.1f um below met4 beyond the pin allowance" $nets $length]

check_flow
save_stage cbal
