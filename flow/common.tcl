source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

source [file join [file dirname [info script]] clock_trunk.tcl]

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

# the outline's macro rows as lists of positions, from south to north
proc macro_row_positions {} {
  lmap row $::macro_rows {lmap entry [lrange $row 1 end] {lindex [split $entry :] 0}}
}

proc macro_orientation {position} {
  foreach row $::macro_rows {
    foreach entry [lrange $row 1 end] {
      lassign [split $entry :] name orient
      if {$name eq $position} {
        return [expr {$orient eq "" ? [lindex $row 0] : $orient}]
      }
    }
  }
  error "position $position is in no macro row"
}

# a macro's read port lies on its north edge upright and on its south edge
# when mirrored in x
proc reads_north {orient} {
  expr {$orient in {R0 MY}}
}

# each row's macro boxes as {xMin xMax yMin yMax}, from west to east
proc macro_row_boxes {macros} {
  lmap row [macro_row_positions] {
    lsort -integer -index 0 [lmap position $row {
      set box [[dict get $macros $position] getBBox]
      list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
    }]
  }
}

# bands below, between and above the rows as {yMin yMax}, halos inside
proc band_spans {macros} {
  set core [[ord::get_db_block] getCoreArea]
  set bottom [$core yMin]
  set spans {}
  foreach boxes [macro_row_boxes $macros] {
    lappend spans [list $bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]]
    set bottom [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  }
  lappend spans [list $bottom [$core yMax]]
  return $spans
}

# gaps of a row as {xMin xMax}: the west end strip, the channels between
# the macros and the east end strip
proc row_gaps {boxes} {
  set core [[ord::get_db_block] getCoreArea]
  set gaps {}
  set left [$core xMin]
  foreach box $boxes {
    lappend gaps [list $left [lindex $box 0]]
    set left [lindex $box 1]
  }
  lappend gaps [list $left [$core xMax]]
  return $gaps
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

proc pin_iterm {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  return [$inst findITerm $pin_name]
}

# pins that the open antenna checker, which sign-off runs, fails on the
# routed DEF
proc open_antenna_pins {dir tag} {
  write_def $dir/$tag.def
  exec env ANTENNA_DEF=$dir/$tag.def ANTENNA_REPORT=$dir/$tag.rpt \
    $::env(OPENROAD) -no_init -no_splash -exit [file join [file dirname [info script]] antenna_check.tcl] \
    > $dir/$tag.log 2>@1
  set pins {}
  set file [open $dir/$tag.rpt]
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend pins $pin
    }
  }
  close $file
  file delete $dir/$tag.def
  return [lsort -unique $pins]
}

# A clock buffer that fails the antenna check takes the largest clock
# buffer, whose input has four times the gate area, and a delay buffer the
# smallest clock buffer, since diodes raise the allowed ratio of a long met4
# wire too little. Any other pin gets diodes beside its cell. Returns the
# cells changed or added, and the number of diodes.
proc mend_antenna_pins {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_master]
  set largest [lindex $::clock_buffers end]
  set changed {}
  set added 0
  foreach name $pins {
    set iterm [pin_iterm $name]
    set inst [$iterm getInst]
    set size ""
    if {[[$inst getMaster] getName] eq $::clock_delay_buffer} {
      set size [lindex $::clock_buffers 0]
    } elseif {[[$inst getMaster] getName] in $::clock_buffers && [[$inst getMaster] getName] ne $largest} {
      set size $largest
    } elseif {[[$inst getMaster] getName] eq $largest} {
      # A buf_16's input gate is 1.74 times a clkbuf_16's. Diodes beside a
      # clkbuf_16 at a channel's end left its met4 piece at 697 against 400
      # through six passes of the mend (layout run G).
      set size [lindex $::clock_driver_sizes end]
    }
    if {$size ne ""} {
      # a locked cell keeps its master
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      $inst swapMaster [[ord::get_db] findMaster $size]
      $inst setDoNotTouch $held
      if {[[$inst getMaster] getName] ne $size} {
        error "[$inst getName] keeps [[$inst getMaster] getName] in place of $size"
      }
      lappend changed $inst
      continue
    }
    # A macro pin's gate is small and its met4 long, and diodes beside it
    # left the open checker's ratio where it was, so a buffer outside the
    # macro's nearest edge takes the pin on a short net of its own. A pin on
    # a side edge once got its buffer under the macro's corner, 230 um away,
    # and its new wire failed again, four times over.
    if {[[$inst getMaster] isBlock]} {
      set pin [$iterm getBBox]
      set box [$inst getBBox]
      set row_height [[[lindex [$block getRows] 0] getBBox] dy]
      set gaps [list \
        left [expr {[$pin xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin xMax]}] \
        below [expr {[$pin yMin] - [$box yMin]}] above [expr {[$box yMax] - [$pin yMax]}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      set x [$pin xMin]
      set y [$pin yMin]
      switch $edge {
        left { set x [expr {[$box xMin] - [dbu $::macro_halo] - 2 * $row_height}] }
        right { set x [expr {[$box xMax] + [dbu $::macro_halo]}] }
        below { set y [expr {[$box yMin] - 2 * $row_height}] }
        above { set y [expr {[$box yMax] + $row_height}] }
      }
      set net [$iterm getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $::antenna_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
        -location [list [um $x] [um $y]] -buffer_name antenna_buffer -net_name antenna_wire]
      $net setDoNotTouch $held
      lappend changed [$block findInst [get_full_name $buffer]]
      continue
    }

    # a dont_touch net also refuses a new pin
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    lassign [$inst getLocation] x y
    for {set copy 0} {$copy < $::antenna_diodes} {incr copy} {
      set diode [odb::dbInst_create $block $master [free_name antenna_diode]]
      [$diode findITerm DIODE] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend changed $diode
      incr added
    }
    $net setDoNotTouch $held
  }
  return [list $changed $added]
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

proc free_name {base} {
  set block [ord::get_db_block]
  for {set index 0} {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_$index] ne "NULL"} {incr index} {}
  return ${base}_$index
}

# vias into the macro pins on or beside reserved tracks, as the global route
# stage placed them: {iterm x y ...}, the points of a met4 path from the pin
# to its via, which is one point where the via stands on the pin
proc read_pin_vias {} {
  set block [ord::get_db_block]
  set pin_vias {}
  set file [open $::build/groute/pin_vias.txt]
  while {[gets $file line] >= 0} {
    set points [lassign $line inst_name pin_name]
    lappend pin_vias [list [[$block findInst $inst_name] findITerm $pin_name] {*}$points]
  }
  close $file
  return $pin_vias
}

# Each net without a wire takes its vias, and the jogs that lead to some of
# them, as fixed wire, which the router connects to and cannot move. Returns
# the vias drawn, by net.
proc draw_pin_vias {pin_vias} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$tech findVia $::reserved_via]
  set met4 [$tech findLayer $::reserved_layer]
  set by_net {}
  foreach entry $pin_vias {
    set net [[lindex $entry 0] getNet]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      dict lappend by_net [$net getName] $entry
    }
  }
  set drawn {}
  dict for {name vias} $by_net {
    set net [$block findNet $name]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach entry $vias {
      set points [lassign $entry iterm]
      $encoder newPath $met4 FIXED
      $encoder addPoint {*}[lrange $points 0 1]
      $encoder addITerm $iterm
      foreach {x y} [lrange $points 2 end] {
        $encoder addPoint $x $y
      }
      $encoder addTechVia $via
    }
    $encoder end
    dict set drawn $name $vias
  }
  return $drawn
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Each routed net is written again with its drawn vias as routed wire, so
# that antenna repair reaches it. A via that the router did not reach is
# left out, with its jog and the met3 patch on it. Returns the vias left out.
proc release_pin_vias {pin_vias} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$tech findVia $::reserved_via]
  set met3 [$tech findLayer met3]
  set met4 [$tech findLayer $::reserved_layer]
  foreach box [$via getBoxes] {
    set landing([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set unused 0
  dict for {name vias} $pin_vias {
    set net [$block findNet $name]

    # the wire's operations, by path, each point with its layer
    set groups {}
    set group {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      if {$op in {0 1 12} && [llength $group]} {
        lappend groups $group
        set group {}
      }
      switch $op {
        0 { lappend group [list path [$decoder getLayer] [$decoder getWireType]] }
        1 { lappend group [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
        4 { lappend group [list point [$decoder getJunctionId] {*}[$decoder getPoint] [$decoder getLayer]] }
        5 { lappend group [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext] [$decoder getLayer]] }
        7 { lappend group [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
        8 { lappend group [list rect {*}[$decoder getRect]] }
        9 { lappend group [list iterm [$decoder getITerm]] }
        10 { lappend group [list bterm [$decoder getBTerm]] }
        12 { break }
        default { error "net $name: wire operation $op is not handled" }
      }
    }
    $decoder -delete

    # met3 and met4 of each path that can join a via or a jog, by layer, and
    # the points each path starts from
    set reaches {}
    set starts {}
    set places {}
    foreach group $groups {
      set boxes {}
      set last {}
      foreach record $group {
        switch [lindex $record 0] {
          junction {
            lappend starts [lindex $record 1]
            set last [dict get $places [lindex $record 1]]
          }
          point - point_ext {
            lassign $record kind id x y
            set layer [lindex $record end]
            if {$layer in [list $met3 $met4] && [llength $last]} {
              lassign $last lx ly
              set half [expr {[$layer getWidth] / 2}]
              lappend boxes [list $layer [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
                [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]]
            }
            set last [list $x $y]
            dict set places $id $last
          }
          tech_via {
            dict set places [lindex $record 1] $last
            lassign $last x y
            foreach box [[lindex $record 2] getBoxes] {
              if {[$box getTechLayer] in [list $met3 $met4]} {
                lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
              }
            }
          }
        }
      }
      lappend reaches $boxes
    }

    # A drawn via is needed when a junction or another path's met3 reaches
    # it. The via stands at the last point of its path, and where a jog leads
    # to it, met4 that reaches the via or the stub joins it as well.
    set dropped {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[lindex $group 0 0] ne "path" || [lindex $group 0 2] ne "FIXED"} {
        continue
      }
      set points {}
      foreach record $group {
        if {[lindex $record 0] in {point point_ext}} {
          lappend points [lrange $record 2 3]
        }
      }
      lassign [lindex $points end] x y
      lassign $landing([$met3 getName]) lx0 ly0 lx1 ly1
      set ends [list $met3 [list [expr {$x + $lx0}] [expr {$y + $ly0}] [expr {$x + $lx1}] [expr {$y + $ly1}]]]
      if {[llength $points] > 1} {
        lassign $landing([$met4 getName]) lx0 ly0 lx1 ly1
        lassign [lindex $points end-1] sx sy
        set half [expr {[$met4 getWidth] / 2}]
        lappend ends $met4 [list [expr {$x + $lx0}] [expr {$y + $ly0}] [expr {$x + $lx1}] [expr {$y + $ly1}]] \
          $met4 [list [expr {min($x, $sx) - $half}] [expr {min($y, $sy) - $half}] \
          [expr {max($x, $sx) + $half}] [expr {max($y, $sy) + $half}]]
      }
      set needed 0
      foreach record $group {
        if {[lindex $record 0] in {point point_ext tech_via} && [lindex $record 1] in $starts} {
          set needed 1
        }
      }
      set patches {}
      for {set other 0} {$other < [llength $groups]} {incr other} {
        if {$other == $index} {
          continue
        }
        foreach reach [lindex $reaches $other] {
          foreach {layer box} $ends {
            if {[lindex $reach 0] eq $layer && [touches [lrange $reach 1 end] $box]} {
              set needed 1
            }
          }
        }
        set records [lindex $groups $other]
        set kinds [lsort -unique [lmap record [lrange $records 1 end] {lindex $record 0}]]
        if {[lindex $records 0 0] eq "path" && [lindex $records 0 1] eq $met3
            && [lindex $records 1 0] eq "point" && [lrange [lindex $records 1] 2 3] eq [list $x $y]
            && $kinds in {point {point rect}} && [llength [lsearch -all $records {point *}]] == 1} {
          lappend patches $other
          if {[lindex $records 1 1] in $starts} {
            set needed 1
          }
        }
      }
      if {!$needed} {
        lappend dropped $index {*}$patches
        incr unused
      }
    }

    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index in $dropped} {
        continue
      }
      foreach record [lindex $groups $index] {
        set args [lassign $record kind]
        switch $kind {
          path {
            lassign $args layer type
            $encoder newPath $layer [expr {$type eq "FIXED" ? "ROUTED" : $type}]
          }
          junction {
            lassign $args id type
            $encoder newPath [dict get $ids $id] $type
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
            lassign $args id tech_via
            dict set ids $id [$encoder addTechVia $tech_via]
          }
          rect {
            $encoder addRect {*}$args
          }
          iterm {
            $encoder addITerm [lindex $args 0]
          }
          bterm {
            $encoder addBTerm [lindex $args 0]
          }
        }
      }
    }
    $encoder end
  }
  return $unused
}
