source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

proc stage_dir {stage} {
  set dir $::build/$stage
  file mkdir $dir
  return $dir
}

proc load_stage {stage} {
  read_db $::build/$stage/pfit.odb
}

proc save_stage {stage args} {
  set dir [stage_dir $stage]
  write_db $dir/pfit.odb
  if {"def" in $args} {
    write_def $dir/pfit.def
  }
  if {"verilog" in $args} {
    write_verilog $dir/pfit.v
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db] getDbuPerMicron])}]
}

# macros found by master and instance path, keyed by floorplan position
proc find_macros {} {
  set block [ord::get_db_block]
  set found {}
  foreach {position path master index} $::macro_stores {
    set matches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      if {[regexp "^\\\\?${path}\[./\]" [$inst getName]]} {
        lappend matches [$inst getName]
      }
    }
    set matches [lsort -dictionary $matches]
    if {$index >= [llength $matches]} {
      error "no macro $index of $path ($master) for $position"
    }
    dict set found $position [$block findInst [lindex $matches $index]]
  }
  return $found
}

# x of every reserved track in the die, from the technology's track grid
proc reserved_tracks {} {
  set layer [[ord::get_db_tech] findLayer $::reserved_layer]
  set pitch [$layer getPitchX]
  set offset [$layer getOffsetX]
  set die [[ord::get_db_block] getDieArea]
  set step [expr {$pitch * $::reserved_period}]
  set tracks {}
  for {set x [expr {[$die xMin] + $offset + $pitch * $::reserved_phase}]} {$x < [$die xMax]} {incr x $step} {
    lappend tracks $x
  }
  return $tracks
}

# masters padded by the rules, from the libraries read
proc padded_masters {} {
  set padded {}
  foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    set inputs {}
    set outputs {}
    set scan 0
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      if {[$port scan_signal_type] ne "none"} {
        set scan 1
      }
      switch [sta::liberty_port_direction $port] {
        input { lappend inputs [$port name] }
        output { lappend outputs [list [$port name] [$port function]] }
      }
    }
    $ports finish
    if {[$cell test_cell] ne "NULL"} {
      set scan 1
    }
    if {$scan} {
      lappend padded $name
    } elseif {[is_full_adder $inputs $outputs]} {
      lappend padded $name
    } elseif {[is_mux4 $inputs $outputs]} {
      lappend padded $name
    } elseif {[llength $inputs] == 4 && [llength $outputs] == 1
              && [regexp {__[ao][0-9b]+(oi|ai)_[0-9]+$} $name]} {
      # AOI and OAI are told apart from AO and OA by the kit's naming only,
      # since with inverted inputs the two families share their functions
      lappend padded $name
    }
  }
  return [lsort -unique $padded]
}

# truth table of a Liberty function over the given inputs
proc truth_table {function inputs} {
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {$name ni $inputs} {
      return {}
    }
  }
  set expression $function
  foreach input $inputs {
    regsub -all "\\m${input}\\M" $expression "\$v($input)" expression
  }
  set expression [string map {* && + || ^ ^ ! !} $expression]
  set table {}
  set count [llength $inputs]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set v([lindex $inputs $bit]) [expr {($row >> $bit) & 1}]
    }
    lappend table [expr $expression ? 1 : 0]
  }
  return $table
}

proc is_full_adder {inputs outputs} {
  if {[llength $inputs] != 3 || [llength $outputs] != 2} {
    return 0
  }
  foreach output $outputs {
    set function [lindex $output 1]
    if {$function eq ""} {
      continue
    }
    set table [truth_table $function $inputs]
    if {$table eq {0 1 1 0 1 0 0 1} || $table eq {1 0 0 1 0 1 1 0}} {
      return 1
    }
  }
  return 0
}

proc is_mux4 {inputs outputs} {
  if {[llength $inputs] != 6 || [llength $outputs] != 1} {
    return 0
  }
  set function [lindex $outputs 0 1]
  if {$function eq ""} {
    return 0
  }
  set table [truth_table $function $inputs]
  foreach select0 {0 1 2 3 4 5} {
    foreach select1 {0 1 2 3 4 5} {
      if {$select1 <= $select0} {
        continue
      }
      set chosen {}
      foreach code {0 1 2 3} {
        set follows {}
        foreach data {0 1 2 3 4 5} {
          if {$data == $select0 || $data == $select1} {
            continue
          }
          set copies 1
          for {set row 0} {$row < 64} {incr row} {
            if {(($row >> $select0) & 1) != ($code & 1) || (($row >> $select1) & 1) != ($code >> 1)} {
              continue
            }
            if {[lindex $table $row] != (($row >> $data) & 1)} {
              set copies 0
              break
            }
          }
          if {$copies} {
            lappend follows $data
          }
        }
        if {[llength $follows] != 1} {
          break
        }
        lappend chosen [lindex $follows 0]
      }
      if {[llength [lsort -unique $chosen]] == 4} {
        return 1
      }
    }
  }
  return 0
}

proc apply_padding {} {
  set masters [padded_masters]
  set present {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[$cell getName] in $masters} {
        lappend present [$cell getName]
      }
    }
  }
  set_placement_padding -masters $present -left $::padding_sites -right $::padding_sites
  # these cells beside some others break npc.2 of the kit's rules, and the
  # antenna diodes, which the legalizer would put into a padded cell's free
  # site, keep one of their own
  foreach name [concat $::npc_masters [list $::diode_master]] {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      set_placement_padding -masters $name -left 1 -right 1
    }
  }
  return $present
}

# scan data and scan enable pins of a Liberty cell, by role
proc scan_pin_roles {lib_cell} {
  set roles {}
  set test_cell [$lib_cell test_cell]
  set ports [$lib_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set role [$port scan_signal_type]
    if {$role eq "none" && $test_cell ne "NULL"} {
      set test_port [$test_cell find_liberty_port [$port name]]
      if {$test_port ne "NULL"} {
        set role [$test_port scan_signal_type]
      }
    }
    if {$role in {test_scan_in test_scan_enable}} {
      dict set roles $role [$port name]
    }
  }
  $ports finish
  return $roles
}

# SDC read with its warnings kept: a constraint that matches nothing stops the flow
proc read_sdc_checked {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    error $message
  }
  set empty {}
  foreach line [split $report \n] {
    if {[regexp {not found|is empty|no valid objects|does nothing} $line]} {
      lappend empty $line
    }
  }
  if {[llength $empty]} {
    error "[llength $empty] constraints of [file tail $sdc] match nothing"
  }
}

proc load_timing {sdc} {
  read_liberty $::slow_lib
  foreach lib $::macro_libs {
    read_liberty $lib
  }
  read_sdc_checked $sdc
  set_dont_use $::dont_use
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# both corners in one session, for repair after the tree: the cells at each
# corner, and the macros' typical view in both
proc load_corners {sdc} {
  define_corners slow fast
  read_liberty -corner slow $::slow_lib
  read_liberty -corner fast $::fast_lib
  foreach lib $::macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
  read_sdc_checked $sdc
  set_dont_use $::dont_use
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Routed wires are extracted by the open extractor that sign-off runs, on the
# stage's DEF with the kit's views, because the router's own extraction reads
# long clock wires on met5 up to 15% light. Each corner has a session of its
# own, and the sessions run side by side.
proc extract_routed {dir tag corners} {
  write_def $dir/extract.def
  set lefs [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]
  set sessions {}
  foreach corner $corners {
    set spef $dir/${tag}_$corner.spef
    file delete $spef
    set script [open $dir/${tag}_$corner.tcl w]
    puts $script [list foreach lef $lefs {read_lef $lef}]
    puts $script [list read_def $dir/extract.def]
    puts $script [list foreach {layer ohms} $::via_resistances {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
    puts $script [list extract_parasitics -ext_model_file $::rcx_rules($corner)]
    puts $script [list write_spef $spef]
    close $script
    lappend sessions $corner [open "|[list $::env(OPENROAD) -no_init -no_splash -threads 1 -exit $dir/${tag}_$corner.tcl] >& [list $dir/${tag}_$corner.log]" w]
  }
  set spefs {}
  foreach {corner session} $sessions {
    if {[catch {close $session} message]} {
      error "extraction at the $corner corner failed ($message), see $dir/${tag}_$corner.log"
    }
    lappend spefs $dir/${tag}_$corner.spef
  }

  # the corners come from one DEF, so they must name the same nets
  set counts [lsort -unique [lmap spef $spefs {exec grep -c {^\*D_NET} $spef}]]
  if {[llength $counts] != 1} {
    error "the extracted corners hold different numbers of nets ($counts)"
  }
  return $spefs
}

# Every net with a load must have parasitics, or the timer would take an
# estimate or no wire at all. The report covers the first corner only.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {[regexp -all {Found \d+ } $report] != 2} {
    error "the parasitic annotation report cannot be read"
  }
  set block [ord::get_db_block]
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "the parasitic annotation report names $name, which the design lacks"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set net [$block findNet [get_full_name $net]]
    if {$net eq "NULL"} {
      error "the net of $name is not in the database"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
      incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    if {$loads} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] nets with loads have no parasitics, the first driven by [lindex $missing 0]"
  }
}

# the flow stops on an open supply pin, an illegal macro or an unconstrained endpoint
proc check_flow {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }

  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count] && $count > 0} {
    error "$count unconstrained endpoints"
  }
  puts "check: supplies, [llength $macros] macros and endpoints pass"
}

# unit of a pin: the top-level instance it belongs to, or the port
proc unit_of {name} {
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return pfit
}

# placed timing: totals, the worst path between each pair of units, the worst paths in full
proc report_placed_timing {dir limit} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3 > $dir/wns.txt
  report_tns -digits 3 > $dir/tns.txt
  report_worst_slack -min -digits 3 > $dir/hold.txt
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set pairs {}
  set wns [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e9 : 0.0}]
  set tns 0.0
  set failing 0
  set beyond 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    set start [get_full_name [$end startpoint]]
    set finish [get_full_name [$end endpoint]]
    set key "[unit_of $start] [unit_of $finish]"
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list $slack 0 0 $start $finish]
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
      dict set pairs $key [lreplace [dict get $pairs $key] 1 1 [expr {[lindex [dict get $pairs $key] 1] + 1}]]
    }
    if {$slack < -$limit} {
      incr beyond
      dict set pairs $key [lreplace [dict get $pairs $key] 2 2 [expr {[lindex [dict get $pairs $key] 2] + 1}]]
    }
  }
  set file [open $dir/units.txt w]
  puts $file [format "%-14s %-14s %9s %7s %7s  %s" from to worst failing beyond "worst path"]
  foreach key [lsort -real -index {1 0} [lmap {key entry} $pairs {list $key $entry}]] {
    lassign $key pair entry
    lassign $pair from to
    lassign $entry slack count over start finish
    puts $file [format "%-14s %-14s %9.3f %7d %7d  %s -> %s" $from $to $slack $count $over $start $finish]
  }
  close $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $dir/paths.txt
  file delete $dir/paths_beyond.txt
  dict for {key entry} $pairs {
    if {[lindex $entry 0] < -$limit} {
      report_checks -path_delay max -to [lindex $entry 4] -fields {slew cap fanout} -digits 3 >> $dir/paths_beyond.txt
    }
  }
  puts [format "timing: setup WNS %.3f ns, TNS %.1f ns, %d endpoints failing, %d beyond -%.3f ns" \
    $wns $tns $failing $beyond $limit]
  return [list $wns $tns $failing $beyond]
}

# utilization as planned: cells with taps over rows outside the channel blockages
proc report_utilization {dir} {
  set block [ord::get_db_block]
  set rows 0.0
  set boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    lappend boxes $box
  }
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    foreach box $boxes {
      set dx [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
      set dy [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
      if {$dx > 0 && $dy > 0} {
        set blocked [expr {$blocked + double($dx) * $dy}]
      }
    }
  }
  set cells 0
  set area 0.0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq $::tap_master} {
      incr taps
    }
  }
  set scale [expr {pow([[ord::get_db] getDbuPerMicron], 2)}]
  set placeable [expr {($rows - $blocked) / $scale}]
  set area [expr {$area / $scale}]
  set core [$block getCoreArea]
  set ratio [expr {double([$core dx]) / [$core dy]}]
  set line [format "utilization: %.1f%% with %d cells (%d taps), %.0f um2 over %.0f um2 placeable; core %.2f x %.2f um, aspect ratio %.2f" \
    [expr {100 * $area / $placeable}] $cells $taps $area $placeable [um [$core dx]] [um [$core dy]] $ratio]
  puts $line
  set file [open $dir/utilization.txt w]
  puts $file $line
  close $file
}

# clock port and polarity behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
  set inverted [string match *_N [[$iterm getMTerm] getName]]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
      break
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      # through a buffer or inverter, or along the clock input of a gate
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [$input isClocked]} {
        set next [$input getNet]
      }
    }
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set net $next
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer trees for nets with loads all over the die: the loads are split in
# halves across the longer side until a group fits one buffer, level by level
# up to the driver. Each buffer stands on the member nearest its group's
# centre, where there is always a row.
proc bisect {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [centre [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [centre [$pin getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [centre [$pin getInst]] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [bisect $low $fanout] [bisect $high $fanout]]
}

proc buffer_group {pins master name} {
  set xs 0
  set ys 0
  foreach pin $pins {
    lassign [centre [$pin getInst]] x y
    incr xs $x
    incr ys $y
  }
  set cx [expr {$xs / [llength $pins]}]
  set cy [expr {$ys / [llength $pins]}]
  set nearest [lindex $pins 0]
  set distance 1e18
  foreach pin $pins {
    lassign [centre [$pin getInst]] x y
    if {abs($x - $cx) + abs($y - $cy) < $distance} {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      set nearest $pin
    }
  }
  lassign [centre [$nearest getInst]] x y
  set buffer [insert_buffer -buffer_cell $master -load_pins [lmap pin $pins {sta::db_to_sta_pin $pin}] \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_property $buffer full_name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# builds the tree over the given load pins of one net and returns the number
# of buffers at each level, from the driver down
proc buffer_tree {loads leaf_master master name} {
  set level 0
  set sizes {}
  while {[llength $loads] > $::tree_fanout} {
    set inputs {}
    set fanout [expr {$level == 0 ? $::tree_leaf_fanout : $::tree_fanout}]
    foreach group [bisect $loads $fanout] {
      lappend inputs [buffer_group $group [expr {$level == 0 ? $leaf_master : $master}] ${name}_$level]
    }
    lappend sizes [llength $inputs]
    set loads $inputs
    incr level
  }
  return [lreverse $sizes]
}

# Nets of the clock network above the leaf buffers: traced from the clock
# ports through buffers, inverters and the clock inputs of gates, keeping
# every net that reaches no register or macro clock pin.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set frontier [lmap name [list $::core_clock $::ring_clock] {[$block findBTerm $name] getNet}]
  set seen {}
  set trunk {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter] || $gate)} {
        if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {[$iterm isClocked] || [$master isBlock]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

# wires of the clock trunk's own routing pass, written as the operations of
# the database's wire encoding, back into the design
proc read_clock_wires {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $path]
  set nets 0
  while {[gets $file line] >= 0} {
    set args [lassign $line op]
    switch $op {
      net {
        set net [$block findNet [lindex $args 0]]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
          error "clock trunk net [lindex $args 0] is missing or already routed"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set ids {}
        incr nets
      }
      path {
        $encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1]
      }
      junction {
        $encoder newPath [dict get $ids [lindex $args 0]] [lindex $args 1]
      }
      point {
        lassign $args id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      end {
        $encoder end
      }
      default {
        error "unknown wire operation $op"
      }
    }
  }
  close $file
  return $nets
}
