source [file join [file dirname [info script]] .. flow common.tcl]

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# registers by their RTL name
proc registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> name]} {
      dict set found $name $inst
    }
  }
  return $found
}

proc register {registers name} {
  if {![dict exists $registers $name]} {
    error "no register $name in the base netlist"
  }
  return [dict get $registers $name]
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
  # with both corners read, each cell is found once per library
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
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

# The net ahead of the buffers and inverters that drive a net, and whether
# the net is inverted from it.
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

# new cells and nets
proc new_cell {master name} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $found $name]
  if {$inst eq "NULL"} {
    error "the block has an instance $name already"
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "the block has a net $name already"
  }
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# The clock net of the register nearest a cell whose clock comes from the
# given port on the given edge (inverted 0 for the rising one), and that
# register.
proc nearest_clock_net {registers inst clock inverted} {
  set best {}
  dict for {name flop} $registers {
    if {$flop eq $inst} {
      continue
    }
    set length [distance [centre $flop] [centre $inst]]
    if {$best ne "" && $length >= [lindex $best 1]} {
      continue
    }
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked] && [$iterm getNet] ne "NULL"
          && [clock_source $iterm] eq [list $clock $inverted]} {
        set best [list [$iterm getNet] $length $flop]
        break
      }
    }
  }
  if {$best eq ""} {
    error "no register on clock $clock"
  }
  return [list [lindex $best 0] [lindex $best 2]]
}

# scan chains in shift order, by chain
proc read_scan_chains {path} {
  set block [ord::get_db_block]
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line chain name
    dict lappend chains $chain [$block findInst $name]
  }
  close $file
  return $chains
}

proc write_scan_chains {chains path} {
  set file [open $path w]
  dict for {chain order} $chains {
    foreach flop $order {
      puts $file "$chain [$flop getName]"
    }
  }
  close $file
}

# gap of least added wire for registers at a point: {chain index extra}
proc scan_chain_gap {chains point skipped} {
  set best {}
  dict for {chain order} $chains {
    if {$chain in $skipped} {
      continue
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
      set before [centre [lindex $order [expr {$index - 1}]]]
      set after [centre [lindex $order $index]]
      set extra [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
      if {$best eq "" || $extra < [lindex $best 2]} {
        set best [list $chain $index $extra]
      }
    }
  }
  return $best
}

# New scan registers go into a chain ahead of the register at index, nearest
# the one before it first. Returns the chains with them.
proc join_scan_chain {chains chain index flops} {
  set order [dict get $chains $chain]
  set previous [lindex $order [expr {$index - 1}]]
  set next [lindex $order $index]
  set start [centre $previous]
  set flops [lsort -command [list apply {{start a b} {
    expr {[distance [centre $a] $start] - [distance [centre $b] $start]}}} $start] $flops]

  set next_roles [scan_pin_roles [lindex [get_lib_cells */[[$next getMaster] getName]] 0]]
  set scan_net [pin_net $next [dict get $next_roles test_scan_in]]
  set shift_net [pin_net $next [dict get $next_roles test_scan_enable]]
  [$next findITerm [dict get $next_roles test_scan_in]] disconnect
  foreach flop $flops {
    set roles [scan_pin_roles [lindex [get_lib_cells */[[$flop getMaster] getName]] 0]]
    if {![dict exists $roles test_scan_in]} {
      error "[$flop getName] is no scan register"
    }
    connect $flop [dict get $roles test_scan_in] $scan_net
    connect $flop [dict get $roles test_scan_enable] $shift_net
    set scan_net [pin_net $flop Q]
  }
  connect $next [dict get $next_roles test_scan_in] $scan_net
  puts "eco: chain $chain takes [llength $flops] registers between [$previous getName] and [$next getName]"
  return [dict replace $chains $chain [linsert $order $index {*}$flops]]
}

# Fill cells within a window of {x y} um either way of each point are taken
# out, so that the legalizer finds room there. Fill comes back after
# routing.
proc remove_fill {points window} {
  set window_x [dbu [lindex $window 0]]
  set window_y [dbu [lindex $window 1]]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_masters} {
      continue
    }
    lassign [centre $inst] x y
    foreach point $points {
      if {abs($x - [lindex $point 0]) < $window_x && abs($y - [lindex $point 1]) < $window_y} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# New cells start at their targets ({cell point} pairs) and the legalizer
# moves only them, every other cell locked.
proc place_new_cells {targets} {
  set block [ord::get_db_block]
  set cells [dict keys $targets]
  set statuses {}
  foreach inst [$block getInsts] {
    if {$inst ni $cells} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {cell point} $targets {
    $cell setLocation {*}$point
    $cell setPlacementStatus PLACED
  }
  apply_padding
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  dict for {cell point} $targets {
    puts [format "eco: %s (%s) at %.2f %.2f um, %.1f um from its target" [$cell getName] [[$cell getMaster] getName] \
      [um [lindex [centre $cell] 0]] [um [lindex [centre $cell] 1]] [um [distance [centre $cell] $point]]]
  }
}

# nets on the pins of cells, supplies left out
proc cell_nets {cells} {
  set nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# new cells and changed nets, from one stage to the next and for the record
proc write_changes {cells nets path} {
  set file [open $path w]
  foreach cell $cells {
    puts $file [list cell [$cell getName] [[$cell getMaster] getName]]
  }
  foreach net $nets {
    puts $file [list net [$net getName]]
  }
  close $file
}

proc read_changes {path} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line kind name
    if {$kind eq "cell"} {
      lappend cells [$block findInst $name]
    } else {
      lappend nets [$block findNet $name]
    }
  }
  close $file
  return [list $cells $nets]
}

# the base's vias into macro pins
proc base_pin_vias {base} {
  file mkdir $::build/groute
  file copy -force $base/groute/pin_vias.txt $::build/groute/pin_vias.txt
  return [read_pin_vias]
}

# Extracted wires at both corners. The constraints are read again on them,
# because the port budgets count from the register whose clock arrival is
# nearest the mean.
proc extract {dir tag} {
  foreach corner {slow fast} spef [extract_routed $dir $tag {slow fast}] {
    read_spef -corner $corner $spef
  }
  read_sdc_checked $::func_sdc
  check_annotation
}

# Every path through a changed net is the ECO's own: its worst slack at
# either corner, and the slew and load misses on those nets.
proc eco_figures {nets label} {
  set nets [get_nets [lmap net $nets {$net getName}]]
  set figures {}
  foreach kind {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $kind -through $nets -format end -group_path_count 1
    set report [sta::redirect_string_end]
    set slacks [lmap {- slack} [regexp -all -line -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $report] {set slack}]
    if {[llength $slacks] == 0} {
      error "no $kind path through the changed nets"
    }
    lappend figures [tcl::mathfunc::min {*}$slacks]
  }

  # test_mode is held still by the constraints, and the timer would skip its net
  set misses 0
  unset_case_analysis [get_ports test_mode]
  foreach net $nets {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -net $net
    set report [sta::redirect_string_end]
    incr misses [regexp -all -line {\(VIOLATED\)} $report]
  }
  set_case_analysis 0 [get_ports test_mode]
  lappend figures $misses
  puts [format "eco: %s, ECO paths setup %.3f ns, hold %.3f ns, %d slew or load misses; whole block setup %.3f ns, hold %.3f ns" \
    $label {*}$figures [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  return $figures
}

# The changed nets lose their wires inside the router's incremental mode,
# and a pin of each is joined again, which marks the net for it. A changed
# net into a macro pin on a reserved track takes its via first, as in the
# base's routes.
proc route_changed {nets pin_vias dir tag} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental

  set drawn [draw_pin_vias $pin_vias]
  detailed_route_around_trunk $dir $tag -output_drc $dir/violations_$tag.rpt -droute_end_iter 64 -verbose 1
  release_pin_vias $drawn
  set violations [route_violations $dir/violations_$tag.rpt]
  puts "eco: [dict size $drawn] changed nets took vias into macro pins, $violations violations after routing"
  if {$violations} {
    error "the router left $violations violations on the changed nets"
  }
}

# One repair round on the ECO's own paths, for what misses the margins
# (figures as eco_figures gives them). Base cells and nets are held still
# and locked, so that repairs add cells only on the changed nets, and fill
# within the window of each added cell is taken out for it. Returns the new
# cells and changed nets with the round's own.
proc repair_changed {cells nets figures window} {
  lassign $figures setup hold misses
  set block [ord::get_db_block]

  # Base cells and nets are held. Fill is left free, because a dont_touch
  # cell cannot be destroyed to make room.
  set names {}
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $cells && ![$inst isDoNotTouch] && [[$inst getMaster] getName] ni $::fill_masters} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $names [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {$inst ni $cells} {
      $inst setPlacementStatus LOCKED
    }
  }

  set masters [lmap cell $cells {[$cell getMaster] getName}]
  if {$misses > 0} {
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  }
  if {$setup < $::setup_margin} {
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
  }
  if {$hold < $::hold_margin} {
    repair_timing -hold -hold_margin $::hold_margin -setup_margin 0 -skip_pin_swap
  }

  foreach object $held {
    $object setDoNotTouch 0
  }

  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $statuses [$inst getName]]} {
      lappend added $inst
    }
  }
  if {[llength $added]} {
    set removed [remove_fill [lmap inst $added {centre $inst}] $window]
    puts "eco: $removed fill cells taken out near [llength $added] repair cells"
  }
  detailed_placement
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
  foreach cell $cells master $masters {
    if {[[$cell getMaster] getName] ne $master} {
      puts "eco: repair resized [$cell getName] from $master to [[$cell getMaster] getName]"
    }
  }
  foreach inst $added {
    lappend cells $inst
    foreach net [cell_nets [list $inst]] {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    puts "eco: repair added [$inst getName] ([[$inst getMaster] getName])"
  }
  check_placement -verbose
  global_connect
  return [list $cells $nets]
}

# The open antenna checker, which sign-off runs, on the whole layout. It
# looks for its own script beside the running one, so the flow's folder
# stands in for the caller's while it runs.
proc eco_antenna_check {dir tag} {
  set script [info script]
  info script [file join $::flow_dir route.tcl]
  set failed [catch {open_antenna_pins $dir $tag} pins]
  info script $script
  if {$failed} {
    error $pins
  }
  puts "eco: open antenna check, [llength $pins] pins"
  if {[llength $pins]} {
    error "the open antenna check fails [llength $pins] pins: [lrange $pins 0 9]"
  }
}

# no trunk wire may differ from the snapshot taken before routing
proc check_trunk {before} {
  set after [trunk_wires]
  set moved [moved_trunk_nets $before $after]
  if {[llength $moved]} {
    error "the ECO moved clock trunk nets: [lrange $moved 0 9]"
  }
  puts [format "eco: clock trunk unchanged, %d nets with %.1f um below met4 beyond the pin allowance" \
    {*}[trunk_low_length $after]]
}

proc restore_fill {} {
  filler_placement $::fill_masters
  global_connect
  check_placement -verbose
}
