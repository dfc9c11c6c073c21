source [file join [file dirname [info script]] procedures.tcl]

read_db $::env(BASE_BUILD)/final/pfit.odb
load_timing $func_sdc

set block [ord::get_db_block]
set dir [stage_dir edit]
set registers [registers]
set spare_pool [free_spares]
set spares_used {}
set changed {}

# ECO limits
set max_slew 0.5
set max_slew_target 0.37
set eco_repeater_rounds 4
set eco_local_reach 60.0
# a buffer that takes the spare loads off a net of the base stands this near its driver
set eco_buffer_reach 120.0
# a repeater on a new net stands within this detour of the straight way,
# at most this far along it
set eco_repeater_detour 60.0
# a stage of a chain is at most this over the drive resistance of its driver, in um
set eco_reach_kohm_um 800.0
# a new load counts as this much more wire on the copy that it joins
set eco_stub 50.0
# a spare flop's clock pin stands at most this far from a leaf buffer, since
# sign-off holds clock pins to 150 ps at the typical corner
set eco_leaf_reach 60.0
dict for {kind cells} $spare_pool {
  puts "eco: [llength $cells] free spares $kind"
}

proc q {name} {
  pin_net [register $::registers $name] Q
}

# A spare gate joined to its inputs ({pin net} pairs, each net taken at its
# strongest copy for the way) and driving a new net, which it returns
proc spare_gate {kind inputs output purpose {loads {}}} {
  set points [concat [lmap {pin net} $inputs {net_anchor $net}] $loads]
  set inst [pick_spare $kind $points $purpose]
  foreach {pin net} $inputs {
    join_pin $inst $pin [strong_copy $net [centre $inst]]
  }
  set net [odb::dbNet_create $::block $output]
  join_pin $inst [lindex [lindex [cell_ports $inst] 1] 0 0] $net
  return $net
}

# drive resistance of a net's driver, from the library
proc drive_resistance {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1.0
  }
  set pin [lindex [get_lib_pins -quiet */[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]] 0]
  if {$pin eq ""} {
    return 1.0
  }
  return [get_property $pin drive_resistance]
}

# The copy of a signal, of the same sense, that a new load far away slows
# least: the least drive resistance times the way to the copy's nearest pin
# and a stub's worth more
proc strong_copy {net point} {
  lassign [signal_root $net] root sense
  set copies [signal_copies $root]
  set best {}
  foreach copy $copies {
    lassign $copy candidate inverted
    if {$inverted != $sense || ([llength [$candidate getBTerms]] && [llength $copies] > 1)} {
      continue
    }
    set nearest {}
    foreach iterm [$candidate getITerms] {
      set length [distance [centre [$iterm getInst]] $point]
      if {$nearest eq "" || $length < $nearest} {
        set nearest $length
      }
    }
    set cost [expr {[drive_resistance $candidate] * ($nearest + [dbu $::eco_stub])}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $candidate $cost]
    }
  }
  if {$best eq ""} {
    error "no copy of [$net getName] to join"
  }
  return [lindex $best 0]
}

proc load_points {loads} {
  lmap load $loads {centre [[lindex $load 0] getInst]}
}

# kind decode
# A kind-10 record must decode as a pulse record and kind 11 stay unknown,
# so the decode reads tuser[7] AND tuser[6] where it read tuser[7]: kinds 00
# and 10 then read as 00, 01 as 01 and 11 as 11. The registered copy feeds
# the decode at the first beat, the port's copy the ready rule. Register
# pins (the beat register and scan inputs) keep the plain bit.
proc kind_decode {bit7 bit6 label {source {}}} {
  set loads [lmap load [logic_loads $bit7] {
    if {[dict exists $::spares_used [[[lindex $load 0] getInst] getName]]} continue
    set load
  }]
  if {[llength $loads] == 0} {
    error "no decode reads $label"
  }
  set points [load_points $loads]
  set read [[lindex $loads 0 0] getNet]
  if {[lindex $loads 0 1]} {
    error "[$read getName] carries $label bit 7 inverted"
  }
  set nand [spare_gate nand2 [list A $read B $bit6] single_pass_${label}_nand "NAND of $label bits 7 and 6" $points]

  # bit 7 from the net that the decode read, or a buffer on it, since a copy
  # behind the decode's own buffers would close a loop
  join_pin [[$nand getFirstOutput] getInst] A [expr {$source eq "" ? $read : $source}]
  set and {}
  foreach load $loads {
    lassign $load iterm inverted
    if {$inverted} {
      set net $nand
    } else {
      if {$and eq ""} {
        set and [spare_gate inv [list A $nand] single_pass_${label}_and "AND of $label bits 7 and 6" $points]
      }
      set net $and
    }
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads $label bit 7 AND bit 6[expr {$inverted ? ", inverted" : ""}]"
    dict set ::changed [[$iterm getNet] getName] 1
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
}

# The beat register's bit 7 is a weak flop output, so its new loads share
# one spare buffer.
set user_bit [q u_ingest.beat_user\[7\]]
set user_buffered [spare_gate buf [list A $user_bit] single_pass_beat_user_7 "beat_user\[7\] for the new loads"]

# The scan input on the flop's output follows it to the buffer, since the
# buffer's stub leaves the flop no slack for it.
foreach iterm [$user_bit getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_register $inst] && [spare_group $inst] eq ""} {
    set roles [scan_pin_roles [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]]
    if {[dict exists $roles test_scan_in] && [[$iterm getMTerm] getName] eq [dict get $roles test_scan_in]} {
      join_pin $inst [[$iterm getMTerm] getName] $user_buffered
      puts "eco: [$inst getName] shifts from beat_user\[7\] through its buffer"
    }
  }
}
kind_decode $user_bit [q u_ingest.beat_user\[6\]] beat_user $user_buffered
kind_decode [$block findNet s_axis_tuser\[7\]] [$block findNet s_axis_tuser\[6\]] tuser

# kind per record-store buffer
# sel_single takes tuser[7] at the first beat, as sel_pixel takes the pixel,
# and rec_single of the buffer being filled takes it where rec_pixel of that
# buffer takes the pixel. The enables are found by their function in front
# of those registers.
proc register_bits {names} {
  lmap name $names {list $name [q $name]}
}

proc table_of {count body} {
  set table {}
  for {set row 0} {$row < (1 << $count)} {incr row} {
    lappend table [apply [list row $body] $row]
  }
  return $table
}

set pins [lmap index {0 1 2 3 4 5} {[register $registers u_ingest.sel_pixel\[$index\]] findITerm D}]
lassign [find_function_net $pins [register_bits {u_ingest.beat_take u_ingest.active}] \
  [table_of 2 {expr {($row & 1) && !($row & 2)}}]] first_beat first_inverted
puts "eco: [$first_beat getName] is the first beat[expr {$first_inverted ? ", inverted" : ""}]"

set enables {}
foreach buffer {0 1} {
  set pins [lmap index {0 1 2 3 4 5} {
    [register $registers u_ingest.rec_pixel\[[expr {6 * $buffer + $index}]\]] findITerm D
  }]
  lassign [find_function_net $pins [register_bits {u_ingest.capture_meta u_ingest.write_buf}] \
    [table_of 2 [list expr "(\$row & 1) && ((\$row >> 1) & 1) == $buffer"]]] enable inverted
  puts "eco: [$enable getName] writes the settings of buffer $buffer[expr {$inverted ? ", inverted" : ""}]"
  lappend enables $enable $inverted
}

# leaf nets of the core clock behind no gate, and the way from each free
# spare flop to the nearest leaf buffer
set leaves [clock_leaf_nets $core_clock]
set leaf_ways {}
foreach flop [dict get $spare_pool flop] {
  set nearest {}
  dict for {name driver} $leaves {
    set length [distance [centre $driver] [centre $flop]]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  dict set leaf_ways [lindex [spare_group $flop] 0] $nearest
}

# A register that loads its data with an enable, from a spare flop and
# mux. The flop's output is weak, so the buffer of its own group drives its
# loads beyond the mux; the flop comes from a group whose buffer is free.
# Its clock pin adds a stub to a balanced leaf net, so only flops near a
# leaf buffer are taken.
proc spare_register {name data enable inverted anchors} {
  set groups [lmap inst [dict get $::spare_pool buf] {
    set group [lindex [spare_group $inst] 0]
    if {![dict exists $::leaf_ways $group] || [dict get $::leaf_ways $group] > [dbu $::eco_leaf_reach]} continue
    set group
  }]
  set flop [pick_spare flop $anchors "register $name" $groups]
  set state [odb::dbNet_create $::block [string map {. _ [ _ ] {}} single_pass_$name]]
  join_pin $flop Q $state
  set buffer [pick_spare buf [list [centre $flop]] "output of $name" [list [lindex [spare_group $flop] 0]]]
  join_pin $buffer A $state
  join_pin $buffer X [odb::dbNet_create $::block [$state getName]_out]
  if {$inverted} {
    set inputs [list S $enable A0 $data A1 $state]
  } else {
    set inputs [list S $enable A0 $state A1 $data]
  }
  set next [spare_gate mux2 $inputs [$state getName]_next "next state of $name" [list [centre $flop]]]
  join_pin $flop D $next
  return $flop
}

set flop_select [spare_register sel_single $user_buffered $first_beat $first_inverted \
  [list [net_anchor $user_buffered] [net_anchor $first_beat]]]
set select_state [$::block findNet single_pass_sel_single_out]
set flags {}
foreach {enable inverted} $enables index {0 1} {
  lappend flags [spare_register rec_single\[$index\] $select_state $enable $inverted \
    [list [net_anchor $enable] [net_anchor $enable] [net_anchor [q u_seq.record_buf]]]]
}
lassign $flags flop_0 flop_1
set flag_0 [$block findNet single_pass_rec_single_0_out]
set flag_1 [$block findNet single_pass_rec_single_1_out]

# re-detect decision
# The term that stops a re-detect (table full, iterations used up, or not
# the last subtract pass) is found by its function in front of every
# register that issue_detect feeds, and a single-pass record forces it.
set bits {}
foreach name {step[0] step[1] step[2] iteration[0] iteration[1] count[0] count[1] count[2]} {
  lappend bits [list $name [q u_seq.$name]]
}
set table {}
for {set row 0} {$row < 256} {incr row} {
  set step [expr {$row & 7}]
  set iteration [expr {($row >> 3) & 3}]
  set count [expr {($row >> 5) & 7}]
  lappend table [expr {!($step == 3 && $iteration != 3 && $count != 4)}]
}
set consumers {u_seq.det_start u_seq.det_wait u_seq.pass_detect u_seq.pass_cmd[64]}
set pins [lmap name $consumers {[register $registers $name] findITerm D}]
lassign [find_function_net $pins $bits $table] stop inverted
puts "eco: [$stop getName] is the term that stops a re-detect[expr {$inverted ? ", inverted" : ""}]"
set reached [lsort [dict keys [fanout_registers $stop]]]
set expected [lsort [lmap pin $pins {[$pin getInst] getName}]]
if {$reached ne $expected} {
  error "[$stop getName] reaches registers other than those of issue_detect: $reached"
}

set stop_loads [lmap iterm [$stop getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set single [spare_gate mux2 [list S [q u_seq.record_buf] A0 $flag_0 A1 $flag_1] single_pass_record \
  "kind of the record being fitted" [load_points [lmap iterm $stop_loads {list $iterm 0}]]]
set forced [pick_spare mux2 [concat [list [net_anchor $stop] [net_anchor $single]] \
  [load_points [lmap iterm $stop_loads {list $iterm 0}]]] "re-detect stopped for a single-pass record"]
join_pin $forced S $single
join_pin $forced A0 $stop
if {$inverted} {
  join_pin $forced A1 [$block findNet [format spare_g%03d_lo [lindex [spare_group $forced] 0]]]
} else {
  join_pin $forced A1 [spare_high $forced]
}
set stop_forced [odb::dbNet_create $block single_pass_stop]
join_pin $forced X $stop_forced
foreach iterm $stop_loads {
  if {[$iterm getInst] ne $forced} {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $stop_forced
  }
}

# clock and scan of the new registers
# Each register joins the nearest leaf net of the core clock that has no
# gate in front of it, and a chain between the two neighbours that add the
# least wire.
set chains [read_scan_chains $::env(BASE_BUILD)/place/scan_chains.txt]
set lengths_before [dict map {chain order} $chains {llength $order}]
foreach flop [list $flop_select $flop_0 $flop_1] {
  set best {}
  dict for {name driver} $leaves {
    set length [distance [centre $driver] [centre $flop]]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $name $length]
    }
  }
  join_pin $flop CLK [$block findNet [lindex $best 0]]
  puts [format "eco: %s clocked by leaf net %s, its buffer %.1f um away" [$flop getName] [lindex $best 0] \
    [um [lindex $best 1]]]

  lassign [scan_chain_gap $chains [centre $flop] [list $ring_chain]] chain index extra
  set roles [scan_pin_roles [lindex [get_lib_cells */[[$flop getMaster] getName]] 0]]
  foreach role {test_scan_in test_scan_enable} {
    drop_pin $flop [dict get $roles $role]
  }
  set chains [join_scan_chain $chains $chain $index [list $flop]]
  puts [format "eco: chain %d, %.1f um more scan wire" $chain [um $extra]]

  # the next register of the chain takes the flop's buffered output
  set next [lindex [dict get $chains $chain] [expr {$index + 1}]]
  set next_roles [scan_pin_roles [lindex [get_lib_cells */[[$next getMaster] getName]] 0]]
  join_pin $next [dict get $next_roles test_scan_in] [$block findNet [[pin_net $flop Q] getName]_out]
}
dict for {chain order} $chains {
  if {[llength $order] != [dict get $lengths_before $chain]} {
    puts "eco: chain $chain grows from [dict get $lengths_before $chain] to [llength $order] registers"
  }
}
write_scan_chains $chains $dir/scan_chains.txt

# slew and load
# Wires are estimated from the placement against a limit 0.13 ns inside
# the design's, since routed wires come out longer. A new net that misses
# drives its far loads through a chain of spare buffers on the way to them.
# A net of the base, whose driver is sized for its own loads, hands its
# spare loads to one buffer near that driver.
proc electrical_misses {names} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports test_mode]
  set misses {}
  foreach name $names {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -net [get_nets $name]
    if {[regexp {VIOLATED} [sta::redirect_string_end]]} {
      lappend misses $name
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  return $misses
}

proc spare_nets {} {
  set names {}
  foreach name [dict keys $::spares_used] {
    foreach net [cell_nets [list [$::block findInst $name]]] {
      if {![string match spare_g*_lo [$net getName]] && [$net getName] ni $names} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# The spare buffer on the way from a point to another, at most a reach
# along it, farthest first, else the nearest to the point, that comes
# nearer the end by more than the local reach
proc repeater_on_way {from to reach purpose} {
  set direct [distance $from $to]
  set best {}
  set nearest {}
  foreach inst [dict get $::spare_pool buf] {
    set along [distance $from [centre $inst]]
    set left [distance [centre $inst] $to]
    set detour [expr {$along + $left - $direct}]
    if {$detour > [dbu $::eco_repeater_detour] || $left > $direct - [dbu $::eco_local_reach]} {
      continue
    }
    if {$along <= $reach && ($best eq "" || $along > [lindex $best 1])} {
      set best [list $inst $along]
    }
    if {$nearest eq "" || $along < [lindex $nearest 1]} {
      set nearest [list $inst $along]
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  if {$best eq ""} {
    return {}
  }
  return [pick_spare buf [list [centre [lindex $best 0]]] $purpose]
}

# loads of a net, other than its driver, farther than a reach from it
proc far_loads {net reach} {
  set driver [[$net getFirstOutput] getInst]
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $driver
        || [distance [centre [$iterm getInst]] [centre $driver]] <= $reach} continue
    set iterm
  }
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] px py
    set x [expr {$x + $px / double([llength $iterms])}]
    set y [expr {$y + $py / double([llength $iterms])}]
  }
  list [expr {round($x)}] [expr {round($y)}]
}

# loads move behind a spare buffer, on a net of its own
proc buffer_loads {net loads buffer} {
  set output [odb::dbNet_create $::block [format single_pass_repeater_%d [incr ::repeaters]]]
  join_pin $buffer A $net
  join_pin $buffer X $output
  foreach iterm $loads {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $output
  }
  puts [format "eco: %s drives %d loads of %s, %.1f um from its driver" [$buffer getName] [llength $loads] \
    [$net getName] [um [distance [centre $buffer] [centre [[$net getFirstOutput] getInst]]]]]
  return $output
}

# A new net drives its far loads through a chain of spare buffers, each
# stage no longer than its driver can take, by its drive resistance.
proc repeat_new_net {net} {
  set local [dbu $::eco_local_reach]
  while {1} {
    set from [centre [[$net getFirstOutput] getInst]]
    set reach [dbu [expr {$::eco_reach_kohm_um / [drive_resistance $net]}]]
    set far [far_loads $net [expr {max($local, $reach)}]]
    if {[llength $far] == 0} {
      return
    }
    set buffer [repeater_on_way $from [centroid $far] $reach "repeater on [$net getName]"]
    if {$buffer eq "" && [llength $far] > 1} {
      # loads that lie apart take a chain each
      foreach iterm $far {
        set buffer [repeater_on_way $from [centre [$iterm getInst]] $reach "repeater on [$net getName]"]
        if {$buffer ne ""} {
          repeat_new_net [buffer_loads $net [list $iterm] $buffer]
        }
      }
      return
    }
    if {$buffer eq ""} {
      puts "eco: no spare buffer on the way from [$net getName] to its far load"
      return
    }
    set net [buffer_loads $net $far $buffer]
  }
}

set_max_transition [expr {$max_slew_target}] [current_design]
set repeaters 0
set buffered {}
for {set round 1} {$round <= $eco_repeater_rounds} {incr round} {
  set misses [electrical_misses [spare_nets]]
  puts "eco: round $round of repeaters, [llength $misses] nets miss slew or load: $misses"
  if {[llength $misses] == 0} {
    break
  }
  foreach name $misses {
    if {[dict exists $buffered $name]} {
      error "$name misses slew or load after its repeaters"
    }
    dict set buffered $name 1
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    if {[dict exists $spares_used [$driver getName]]} {
      repeat_new_net $net
      continue
    }

    # a net of the base: its spare loads move behind one buffer by its driver
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $spares_used [[$iterm getInst] getName]]} continue
      set iterm
    }]
    set buffer [pick_spare buf [list [centre $driver]] "repeater on $name"]
    if {[distance [centre $buffer] [centre $driver]] > [dbu $eco_buffer_reach]} {
      error [format "%s misses slew or load, and the nearest spare buffer is %.1f um from its driver" $name \
        [um [distance [centre $buffer] [centre $driver]]]]
    }
    repeat_new_net [buffer_loads $net $loads $buffer]
  }
}
if {[llength $misses]} {
  error "[llength $misses] nets still miss slew or load after $eco_repeater_rounds rounds: $misses"
}
set_max_transition $max_slew [current_design]

# record
report_spares
# a used spare's group tie net lost pins, and its wire must leave them
foreach name [dict keys $spares_used] {
  foreach net [cell_nets [list [$block findInst $name]]] {
    dict set changed [$net getName] 1
  }
  dict set changed [format spare_g%03d_lo [lindex [dict get $spares_used $name] 1]] 1
}
foreach net [list $stop] {
  dict set changed [$net getName] 1
}
set file [open $dir/changes.txt w]
foreach name [lsort [dict keys $spares_used]] {
  puts $file [list spare $name {*}[dict get $spares_used $name]]
}
foreach name [lsort [dict keys $changed]] {
  puts $file [list net $name]
}
close $file
puts "eco: [dict size $spares_used] spares used, [dict size $changed] nets changed"

check_flow
save_stage edit def

# the netlist without the fill cells, as the base's final netlist is written
write_verilog -remove_cells $fill_masters $dir/pfit.v
