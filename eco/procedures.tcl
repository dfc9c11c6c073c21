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

# Gap for registers at a point, between the two neighbours nearest it, so
# that no new scan net runs far: {chain index extra}, extra the wire added
proc scan_chain_gap {chains point skipped} {
  set best {}
  dict for {chain order} $chains {
    if {$chain in $skipped} {
      continue
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
      set before [centre [lindex $order [expr {$index - 1}]]]
      set after [centre [lindex $order $index]]
      set reach [expr {[distance $before $point] + [distance $point $after]}]
      if {$best eq "" || $reach < [lindex $best 3]} {
        set best [list $chain $index [expr {$reach - [distance $before $after]}] $reach]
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

# logic of the netlist, from the libraries' functions

# inputs and {output function} pairs of a cell's master
proc cell_ports {inst} {
  set master [[$inst getMaster] getName]
  if {[info exists ::cell_ports_cache($master)]} {
    return $::cell_ports_cache($master)
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set inputs {}
  set outputs {}
  if {$cell ne ""} {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      switch [sta::liberty_port_direction $port] {
        input { lappend inputs [$port name] }
        output { lappend outputs [list [$port name] [$port function]] }
      }
    }
    $ports finish
  }
  set ::cell_ports_cache($master) [list $inputs $outputs]
  return $::cell_ports_cache($master)
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

# A Liberty function as a Tcl expression over the array v
proc function_expression {function inputs} {
  set expression $function
  foreach input $inputs {
    regsub -all "\\m${input}\\M" $expression "\$v($input)" expression
  }
  set expression [string map {* & + |} $expression]
  if {[regexp {[A-Za-z_]} [regsub -all {\$v\([A-Za-z0-9_]+\)} $expression {}]] || [regexp {'} $expression]} {
    error "function $function is not understood"
  }
  return $expression
}

# Combinational logic in front of a net, up to registers, macros, tie cells
# and ports: {nets leaves}
proc fanin_cone {net} {
  set seen [dict create [$net getName] 1]
  set nets [list $net]
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || [is_register [$driver getInst]]
        || [llength [lindex [cell_ports [$driver getInst]] 0]] == 0} {
      lappend leaves $current
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $seen [$input getName]]} {
        dict set seen [$input getName] 1
        lappend nets $input
      }
    }
  }
  return [list $nets $leaves]
}

# value of a net, for values of the leaves of its cone (array named by values)
proc net_value {net values_name} {
  upvar #0 $values_name values
  set name [$net getName]
  if {[info exists values($name)]} {
    return $values($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net $name is a leaf without a value"
  }
  lassign [cell_ports [$driver getInst]] inputs outputs
  set function {}
  foreach output $outputs {
    if {[lindex $output 0] eq [[$driver getMTerm] getName]} {
      set function [lindex $output 1]
    }
  }
  if {$function eq ""} {
    error "no function for [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  set v() 0
  foreach input $inputs {
    set v($input) [net_value [pin_net [$driver getInst] $input] $values_name]
  }
  set values($name) [expr [function_expression $function $inputs] ? 1 : 0]
  return $values($name)
}

# Truth table of a net over register outputs ({name net} pairs, first bit
# lowest), or {} where its cone reads anything else
proc net_table {net bits} {
  lassign [fanin_cone $net] nets leaves
  set known [lmap bit $bits {[lindex $bit 1] getName}]
  foreach leaf $leaves {
    if {[$leaf getName] ni $known} {
      return {}
    }
  }
  set table {}
  for {set row 0} {$row < (1 << [llength $bits])} {incr row} {
    array unset ::cone_values
    set index 0
    foreach bit $bits {
      set ::cone_values([[lindex $bit 1] getName]) [expr {($row >> $index) & 1}]
      incr index
    }
    lappend table [net_value $net ::cone_values]
  }
  return $table
}

# Registers whose next state a net reaches through logic
proc fanout_registers {net} {
  set seen [dict create [$net getName] 1]
  set nets [list $net]
  set registers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set registers [$inst getName] [[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $registers
}

# The net, in front of every given pin, whose truth table over the given
# register bits is the one given or its inverse: {net inverted}. Copies
# through buffers count once, by their root.
proc find_function_net {pins bits table} {
  set common {}
  foreach iterm $pins {
    set names [lmap net [lindex [fanin_cone [$iterm getNet]] 0] {$net getName}]
    if {$common eq ""} {
      set common $names
    } else {
      set common [lmap name $common {expr {$name in $names ? $name : [continue]}}]
    }
  }
  set inverse [lmap value $table {expr {!$value}}]
  set found {}
  foreach name $common {
    set net [[ord::get_db_block] findNet $name]
    set candidate [net_table $net $bits]
    if {$candidate eq $table || $candidate eq $inverse} {
      lassign [signal_root $net] root sense
      dict set found [$root getName] [expr {$sense ^ ($candidate eq $inverse)}]
    }
  }
  if {[dict size $found] != 1} {
    error "[dict size $found] nets in front of [llength $pins] pins have the function sought: [dict keys $found]"
  }
  return [list [[ord::get_db_block] findNet [lindex [dict keys $found] 0]] [lindex [dict values $found] 0]]
}

# Loads of a signal and of its copies through repeaters, other than register
# pins, each with the sense in which it reads the signal: {iterm inverted}.
# A repeater whose loads are all such stands for them.
proc logic_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      continue
    }
    lassign [repeater $inst] kind
    if {$kind ne ""} {
      set output {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
          set output [$candidate getNet]
        }
      }
      if {$output ne "" && $output ne "NULL" && [dict size [fanout_registers_direct $output]] > 0} {
        lappend loads {*}[logic_loads $output [expr {$inverted ^ ($kind eq "inverter")}]]
        continue
      }
    }
    lappend loads [list $iterm $inverted]
  }
  return $loads
}

# register pins on a net or behind its repeaters
proc fanout_registers_direct {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set registers [$inst getName] [[$iterm getMTerm] getName]
      continue
    }
    lassign [repeater $inst] kind
    if {$kind eq ""} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set registers [dict merge $registers [fanout_registers_direct [$output getNet]]]
      }
    }
  }
  return $registers
}

# spare cells

proc spare_group {inst} {
  if {![regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group kind]} {
    return {}
  }
  return [list [scan $group %d] $kind]
}

# A spare is free while every input is on its group's tie net and no output
# is connected, but for the tie cell's low output.
proc spare_is_free {inst} {
  lassign [spare_group $inst] group kind
  set tie [format spare_g%03d_lo $group]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne $tie} {
        return 0
      }
    } elseif {$net ne "NULL" && !($kind eq "tie" && [$net getName] eq $tie)} {
      return 0
    }
  }
  return 1
}

# free spares by kind: kind -> cells
proc free_spares {} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [spare_group $inst] group kind
    if {$kind ne "" && [spare_is_free $inst]} {
      dict lappend free $kind $inst
    }
  }
  return $free
}

# points of the pins on a set of nets, without the given cells
proc net_points {nets {skipped {}}} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ni $skipped} {
        lappend points [centre [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

# where a net is driven: its driver's centre or its port pin
proc net_anchor {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  return [lindex [net_points [list $net]] end]
}

# The free spare of a kind whose distances to the given points add up least,
# of the given groups if any are given. It is marked used at once, with what
# it is for.
proc pick_spare {kind points purpose {groups {}}} {
  if {![dict exists $::spare_pool $kind] || [llength [dict get $::spare_pool $kind]] == 0} {
    error "no free spare $kind left for $purpose"
  }
  set best {}
  foreach inst [dict get $::spare_pool $kind] {
    if {[llength $groups] && [lindex [spare_group $inst] 0] ni $groups} {
      continue
    }
    set total 0
    foreach point $points {
      incr total [distance [centre $inst] $point]
    }
    if {$best eq "" || $total < [lindex $best 1]} {
      set best [list $inst $total]
    }
  }
  if {$best eq ""} {
    error "no free spare $kind in the groups allowed for $purpose"
  }
  set inst [lindex $best 0]
  $inst setDoNotTouch 0
  dict set ::spare_pool $kind [lsearch -all -inline -not -exact [dict get $::spare_pool $kind] $inst]
  dict set ::spares_used [$inst getName] [list $kind [lindex [spare_group $inst] 0] $purpose]
  return $inst
}

# A pin leaves its net and joins another. Spares and their tie nets are
# dont_touch, which the database enforces on connections too, so the flag
# is lifted for the change and set again.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set held {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# a pin leaves its net, which may be a dont_touch tie net
proc drop_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# the tie cell of a spare's group, and its high output on a net of its own
proc spare_high {inst} {
  lassign [spare_group $inst] group
  set block [ord::get_db_block]
  set name [format spare_g%03d_hi $group]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set tie [$block findInst [format spare_g%03d_tie $group]]
    if {$tie eq "NULL" || ![spare_is_free $tie] && ![dict exists $::spares_used [$tie getName]]} {
      error "group $group has no tie cell to give a high input"
    }
    set net [odb::dbNet_create $block $name]
    join_pin $tie HI $net
    dict set ::spares_used [$tie getName] [list tie $group "high input of [$inst getName]"]
  }
  return $net
}

# Each used spare, for the record, with the distance from each of its pins
# to the nearest other pin of the net that the pin joins, in um
proc report_spares {} {
  set block [ord::get_db_block]
  dict for {name entry} $::spares_used {
    lassign $entry kind group purpose
    set inst [$block findInst $name]
    set distances {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_g*_lo [$net getName]]} {
        continue
      }
      set nearest {}
      foreach point [net_points [list $net] [list $inst]] {
        set length [distance [centre $inst] $point]
        if {$nearest eq "" || $length < $nearest} {
          set nearest $length
        }
      }
      if {$nearest ne ""} {
        lappend distances [format "%s %s %.1f" [[$iterm getMTerm] getName] [$net getName] [um $nearest]]
      }
    }
    puts [format "eco: spare %s, %s of group %d, %s; %s" $name $kind $group $purpose [join $distances ", "]]
  }
}

# Leaf nets of a clock port on its rising edge, behind buffers alone (no
# gate), with their drivers: net -> driver cell
proc clock_leaf_nets {clock} {
  set leaves {}
  set skipped {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [spare_group $inst] ne ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $leaves [$net getName]] || [dict exists $skipped [$net getName]]} {
        continue
      }
      set free 1
      set inverted [string match *_N [[$iterm getMTerm] getName]]
      set trace $net
      while {[llength [$trace getBTerms]] == 0} {
        set driver [$trace getFirstOutput]
        if {$driver eq "NULL"} {
          set free 0
          break
        }
        lassign [repeater [$driver getInst]] kind input
        if {$kind eq ""} {
          set free 0
          break
        }
        set inverted [expr {$inverted ^ ($kind eq "inverter")}]
        set trace [$input getNet]
      }
      if {$free && !$inverted && [[lindex [$trace getBTerms] 0] getName] eq $clock} {
        dict set leaves [$net getName] [[$net getFirstOutput] getInst]
      } else {
        dict set skipped [$net getName] 1
      }
    }
  }
  return $leaves
}
