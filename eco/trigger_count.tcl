source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(BASE_BUILD)/final/pfit.odb
load_timing $func_sdc

set block [ord::get_db_block]
set dir [stage_dir edit]

# registers by their RTL name
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the base netlist"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# buffer or inverter, with its input
proc repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq ""} {
    return {}
  }
  if {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [list $kind $iterm]
    }
  }
  return {}
}

# the net ahead of the buffers and inverters that drive a net, and whether
# the net is inverted from it
proc signal_root {net} {
  set inverted 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    lassign [repeater [$driver getInst]] kind input
    if {$kind eq ""} {
      break
    }
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  return [list $net $inverted]
}

# every copy of a root net through buffers and inverters: {net inverted}
proc signal_copies {root} {
  set copies [list [list $root 0]]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    lassign [lindex $copies $index] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [repeater $inst] kind
      if {$kind eq ""} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [list [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $copies
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The copy of a signal, of the same sense as the given net, with a pin
# nearest a point. A new load joins the signal there, so that the tree in
# front of it keeps its timing.
proc nearest_copy {net point} {
  lassign [signal_root $net] root sense
  set best {}
  foreach copy [signal_copies $root] {
    lassign $copy candidate inverted
    if {$inverted != $sense} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      set length [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $candidate $length]
      }
    }
  }
  return [lindex $best 0]
}

# The hold mux that synthesis puts in front of a register with an enable,
# an a22o with the register's own output on one pair: {hold enable data}
proc hold_mux {flop} {
  set q [pin_net $flop Q]
  set mux [[pin_net $flop D] getFirstOutput]
  if {$mux eq "NULL" || ![string match *__a22o_* [[[$mux getInst] getMaster] getName]]} {
    error "[$flop getName] has no hold mux"
  }
  set mux [$mux getInst]
  foreach {own hold first second} {A2 A1 B1 B2  A1 A2 B1 B2  B2 B1 A1 A2  B1 B2 A1 A2} {
    if {[pin_net $mux $own] eq $q} {
      return [list [pin_net $mux $hold] [pin_net $mux $first] [pin_net $mux $second]]
    }
  }
  error "the hold mux of [$flop getName] does not take its output"
}

# The enable of two registers' hold muxes, as the net of the first: the one
# of its data pair whose root the second shares.
proc mux_enable {flop other} {
  lassign [hold_mux $flop] hold first second
  lassign [hold_mux $other] - other_first other_second
  set shared [lmap net [list $other_first $other_second] {lindex [signal_root $net] 0}]
  set enable {}
  foreach net [list $first $second] {
    if {[lindex [signal_root $net] 0] in $shared} {
      lappend enable $net
    }
  }
  if {[llength $enable] != 1} {
    error "no single enable shared by the hold muxes of [$flop getName] and [$other getName]"
  }
  return [lindex $enable 0]
}

proc new_cell {master name} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "no master $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $found $name]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# signals that the change joins
set capture_enable [mux_enable [register u_seq.record_energy\[10\]] [register u_seq.record_energy\[11\]]]
set push_enable [mux_enable [register u_seq.push_word\[44\]] [register u_seq.push_word\[63\]]]
set empty [pin_net [register u_seq.empty] Q]
set flop_master [[[register u_seq.record_energy\[10\]] getMaster] getName]
puts "eco: capture enable [$capture_enable getName], push enable [$push_enable getName], flops $flop_master"

# The count of the detect pass is captured when the record's energy is, from
# the detector's running count, and goes into bits 50:48 of an empty event,
# whose other logic already gives zero there.
set added {}
set counts {}
set targets {}
for {set bit 0} {$bit < 3} {incr bit} {
  set found [register u_seq.found\[$bit\]]
  set word [register u_seq.push_word\[[expr {48 + $bit}]\]]
  set near_found [centre $found]
  set near_word [centre $word]

  set count [new_cell $flop_master "u_seq.trigger_count\\\[$bit\\\]\$_DFFE_PP_"]
  set select [new_cell sky130_fd_sc_hd__mux2_1 eco1_count_hold_$bit]
  set merge [new_cell sky130_fd_sc_hd__a31o_1 eco1_count_insert_$bit]
  set count_q [new_net "u_seq.trigger_count\\\[$bit\\\]"]
  set count_d [new_net eco1_count_next_$bit]
  set field [new_net eco1_count_field_$bit]

  connect $select A0 $count_q
  connect $select A1 [pin_net $found Q]
  connect $select S [nearest_copy $capture_enable $near_found]
  connect $select X $count_d
  connect $count D $count_d
  connect $count Q $count_q

  set old [pin_net $word D]
  [$word findITerm D] disconnect
  connect $merge A1 [nearest_copy $push_enable $near_word]
  connect $merge A2 [nearest_copy $empty $near_word]
  connect $merge A3 $count_q
  connect $merge B1 $old
  connect $merge X $field
  connect $word D $field

  lappend added $count $select $merge
  lappend counts $count
  lappend targets $count $near_found $select $near_found $merge $near_word
}

# Room is made by taking out the fill cells in a window around each target,
# and the legalizer moves only the new cells into it. Fill comes back after
# routing. The window spans rows on either side, since a scan flop with its
# padding needs 34 free sites in one row.
set eco_window {40 12}
set window_x [dbu [lindex $eco_window 0]]
set window_y [dbu [lindex $eco_window 1]]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    continue
  }
  lassign [centre $inst] x y
  foreach {cell point} $targets {
    if {abs($x - [lindex $point 0]) < $window_x && abs($y - [lindex $point 1]) < $window_y} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "eco: $removed fill cells taken out near [llength $added] new cells"

set statuses {}
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach {cell point} $targets {
  $cell setLocation {*}$point
  $cell setPlacementStatus PLACED
}
apply_padding
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
foreach {cell point} $targets {
  puts [format "eco: %s (%s) at %.2f %.2f um, %.1f um from its target" [$cell getName] [[$cell getMaster] getName] \
    [um [lindex [centre $cell] 0]] [um [lindex [centre $cell] 1]] [um [distance [centre $cell] $point]]]
}

# Each new register takes the clock net of the nearest register on the core
# clock's rising edge, and a place in the nearest chain.
proc core_clock_net {flop} {
  set clock [pin_net $flop CLK]
  set source [clock_source [$flop findITerm CLK]]
  if {$source ne [list $::core_clock 0]} {
    return {}
  }
  return $clock
}
foreach count $counts {
  set best {}
  dict for {name flop} $registers {
    if {[$flop findITerm CLK] eq "NULL"} {
      continue
    }
    set length [distance [centre $flop] [centre $count]]
    if {$best ne "" && $length >= [lindex $best 1]} {
      continue
    }
    set clock [core_clock_net $flop]
    if {$clock ne ""} {
      set best [list $clock $length [$flop getName]]
    }
  }
  connect $count CLK [lindex $best 0]
  puts "eco: [$count getName] on clock net [[lindex $best 0] getName] of [lindex $best 2]"
}

# chains of the base, in shift order
set chains {}
set file [open $::env(BASE_BUILD)/place/scan_chains.txt]
while {[gets $file line] >= 0} {
  lassign $line chain name
  dict lappend chains $chain [$block findInst $name]
}
close $file

# The new registers go in as a group between the two neighbours of a core
# chain that add the least wire, nearest first.
set group_centre [list 0 0]
foreach count $counts {
  lassign [centre $count] x y
  set group_centre [list [expr {[lindex $group_centre 0] + $x / 3}] [expr {[lindex $group_centre 1] + $y / 3}]]
}
set best {}
dict for {chain order} $chains {
  if {$chain == $ring_chain} {
    continue
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    set before [centre [lindex $order [expr {$index - 1}]]]
    set after [centre [lindex $order $index]]
    set extra [expr {[distance $before $group_centre] + [distance $group_centre $after] - [distance $before $after]}]
    if {$best eq "" || $extra < [lindex $best 2]} {
      set best [list $chain $index $extra]
    }
  }
}
lassign $best chain index extra
set order [dict get $chains $chain]
set previous [lindex $order [expr {$index - 1}]]
set next [lindex $order $index]
set start [centre $previous]
set counts [lsort -command [list apply {{start a b} {
  expr {[distance [centre $a] $start] - [distance [centre $b] $start]}}} $start] $counts]

set roles [scan_pin_roles [get_lib_cells */$flop_master]]
set next_master [get_lib_cells */[[$next getMaster] getName]]
set next_roles [scan_pin_roles $next_master]
set scan_net [pin_net $next [dict get $next_roles test_scan_in]]
set shift_net [pin_net $next [dict get $next_roles test_scan_enable]]
[$next findITerm [dict get $next_roles test_scan_in]] disconnect
foreach count $counts {
  connect $count [dict get $roles test_scan_in] $scan_net
  connect $count [dict get $roles test_scan_enable] $shift_net
  set scan_net [pin_net $count Q]
}
connect $next [dict get $next_roles test_scan_in] $scan_net
dict set chains $chain [linsert $order $index {*}$counts]
puts [format "eco: chain %d takes the new registers between %s and %s, %.1f um more wire" \
  $chain [$previous getName] [$next getName] [um $extra]]

set file [open $dir/scan_chains.txt w]
dict for {chain order} $chains {
  foreach flop $order {
    puts $file "$chain [$flop getName]"
  }
}
close $file

# the new cells and the nets whose pins changed, for the route stage
set nets {}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
set file [open $dir/changes.txt w]
foreach cell $added {
  puts $file [list cell [$cell getName]]
}
foreach name [lsort [dict keys $nets]] {
  puts $file [list net $name]
}
close $file
puts "eco: [llength $added] cells added, [dict size $nets] nets changed"

global_connect
check_flow
save_stage edit def verilog
