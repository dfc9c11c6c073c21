source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 2

# a failed run leaves no report behind
proc fail {message} {
  if {[info exists ::file]} {
    catch {close $::file}
    file delete $::env(WAYS_OUT)
  }
  puts stderr "clock ways: $message"
  exit 1
}

foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER WAYS_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
file delete $::env(WAYS_OUT)
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  fail "CHECK_CORNER is $corner, not slow or fast"
}
foreach name {CHECK_DB CHECK_SPEF} {
  if {![file exists $::env($name)]} {
    fail "$name names no file ($::env($name))"
  }
}

# timing as the clock check loads it
read_db $::env(CHECK_DB)
read_liberty [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
foreach lib $macro_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(CHECK_SPEF)
if {[catch check_annotation message]} {
  fail $message
}

proc pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
  string map {\\ {}} $name
}

proc arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {$value eq ""} {
    fail "[pin_name $iterm] has no arrival of $::core_clock"
  }
  return $value
}

proc cell_delay {input output} {
  set edges [get_timing_edges -from [sta::db_to_sta_pin $input] -to [sta::db_to_sta_pin $output]]
  if {[llength $edges] == 0} {
    fail "the timer has no arc from [pin_name $input] to [pin_name $output]"
  }
  set delay [get_property [lindex $edges 0] delay_max_rise]
  if {$delay eq ""} {
    fail "the arc from [pin_name $input] to [pin_name $output] has no rising delay"
  }
  return $delay
}

proc location {box} {
  format "%8.2f %7.2f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set repeaters {}
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeaters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::repeaters $name [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $::repeaters $name
}

# the input that carries the clock: a gate's clock pin or a repeater's input
proc clock_input {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  if {[is_repeater $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return NULL
}

# the port and the cells from it to a clock pin, each cell as {inst input output}
proc way_to {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      fail "the way to [pin_name $iterm] ends on an open pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::core_clock && [$bterm getIoType] eq "INPUT"} {
        return [list $bterm $cells]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "the way to [pin_name $iterm] ends on net [plain [$net getName]], which has no driver"
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      fail "the way to [pin_name $iterm] ends on [plain [$inst getName]] ([[$inst getMaster] getName]), neither a repeater nor a gate"
    }
    set cells [linsert $cells 0 [list $inst $input $driver]]
    set net [$input getNet]
  }
  fail "the way to [pin_name $iterm] reaches no $::core_clock port within 64 cells"
}

# Routed length by layer along the wire's centre line, from the point
# before each step to the point after it, in um, and the vias by name
proc wire_lengths {net} {
  set lengths {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set places {}
  set last {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        set last {}
      }
      1 - 2 - 3 {
        set last [dict get $places [$decoder getJunctionValue]]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y
        }
        if {[llength $last]} {
          dict incr lengths [[$decoder getLayer] getName] \
            [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
        dict set places [$decoder getJunctionId] $last
      }
      6 {
        dict incr vias [[$decoder getVia] getName]
        dict set places [$decoder getJunctionId] $last
      }
      7 {
        dict incr vias [[$decoder getTechVia] getName]
        dict set places [$decoder getJunctionId] $last
      }
      12 {
        break
      }
    }
  }
  $decoder -delete
  dict for {layer length} $lengths {
    dict set lengths $layer [um $length]
  }
  return [list $lengths $vias]
}

proc describe_wire {net} {
  lassign [wire_lengths $net] lengths vias
  if {[dict size $lengths] == 0 && [dict size $vias] == 0} {
    return "no routed wire"
  }
  set words {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend words [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  set count 0
  set names {}
  foreach name [lsort [dict keys $vias]] {
    incr count [dict get $vias $name]
    lappend names "$name [dict get $vias $name]"
  }
  lappend words "vias $count ([join $names {, }])"
  return [join $words {, }]
}

proc layer_length {net layer} {
  set lengths [lindex [wire_lengths $net] 0]
  if {[dict exists $lengths $layer]} {
    return [dict get $lengths $layer]
  }
  return 0.0
}

# registers in the tree below a net, through repeaters and gates, macros left out
proc clocked_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master findMTerm GCLK] ne "NULL"} {
        set output [[$inst findITerm GCLK] getNet]
        if {[[$iterm getMTerm] getName] eq "CLK" && $output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$iterm isClocked] && [$master isSequential]} {
        lappend found $iterm
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc slew {iterm} {
  get_property [sta::db_to_sta_pin $iterm] slew_max_rise
}

proc net_load {iterm} {
  get_property [get_nets -of_objects [sta::db_to_sta_pin $iterm]] capacitance
}

# One line for each net and cell from the port to the pin. A cell's delay is
# the difference of its arrivals, which carry the constraints' late derate,
# and beside it stands the timer's own arc delay. The line of the cell after
# which the other way goes on its own is marked.
proc write_way {file way end parting note} {
  lassign $way port cells
  set from [get_property [get_ports $::core_clock] arrival_max_rise]
  if {$from eq ""} {
    fail "the $::core_clock port has no arrival"
  }
  puts $file [format "    %-52s %-28s %s %7s %7.3f" "port [$port getName]" "" \
    [location [[lindex [$port getBPins] 0] getBBox]] "" $from]
  set index 0
  set cell_total 0.0
  set wire_total 0.0
  foreach cell $cells {
    lassign $cell inst input output
    set in [arrival $input]
    set out [arrival $output]
    set wire_total [expr {$wire_total + $in - $from}]
    set cell_total [expr {$cell_total + $out - $in}]
    puts $file [format "      net %-48s %s, load %.3f pF, wire %.3f" [plain [[$input getNet] getName]] \
      [describe_wire [$input getNet]] [net_load $input] [expr {$in - $from}]]
    puts $file [format "    %-52s %-28s %s %7.3f %7.3f  cell %.3f (arc %.3f, slew in %.3f)%s" [plain [$inst getName]] \
      [[$inst getMaster] getName] [location [$inst getBBox]] $in $out [expr {$out - $in}] [cell_delay $input $output] \
      [slew $input] [expr {$index == $parting ? "  <- $note" : ""}]]
    set from $out
    incr index
  }
  set at [arrival $end]
  set wire_total [expr {$wire_total + $at - $from}]
  puts $file [format "      net %-48s %s, load %.3f pF, wire %.3f" [plain [[$end getNet] getName]] \
    [describe_wire [$end getNet]] [net_load $end] [expr {$at - $from}]]
  puts $file [format "    %-52s %-28s %s %7.3f  slew %.3f" "pin [pin_name $end]" "" [location [$end getBBox]] $at [slew $end]]
  puts $file [format "    cells %.3f and wires %.3f from the port" $cell_total $wire_total]
}

# delays on a way after the cell where it parts from another: wires up to
# its last cell, leaf tree cells, feed buffers, the last cell, the last wire
proc branch_delays {way end parting} {
  set cells [lindex $way 1]
  set from [arrival [lindex $cells $parting 2]]
  set wires 0.0
  set tree 0.0
  set buffers 0.0
  set last 0.0
  set count [llength $cells]
  for {set index [expr {$parting + 1}]} {$index < $count} {incr index} {
    lassign [lindex $cells $index] inst input output
    set in [arrival $input]
    set out [arrival $output]
    set wires [expr {$wires + $in - $from}]
    if {$index == $count - 1} {
      set last [expr {$out - $in}]
    } elseif {[string match clock_sram* [$inst getName]]} {
      set buffers [expr {$buffers + $out - $in}]
    } else {
      set tree [expr {$tree + $out - $in}]
    }
    set from $out
  }
  list $wires $tree $buffers $last [expr {[arrival $end] - $from}]
}

# Registers that launch into the pin's port or capture from it, as the clock
# check finds them, and the pin's skew to them: the largest difference of
# late or of early arrivals. Returns the skew, the register that sets it,
# which arrivals do, and the number of registers.
proc partner_skew {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set inst [get_cells -of_objects $pin]
  set port [string index [get_property $pin lib_pin_name] end]
  set inputs {}
  set outputs {}
  foreach other [get_pins -of_objects $inst] {
    set name [get_property $other lib_pin_name]
    if {[regexp "^(csb|web|wmask|addr|din)$port" $name]} {
      lappend inputs $other
    } elseif {[regexp "^dout$port" $name]} {
      lappend outputs $other
    }
  }
  set ends {}
  if {[llength $inputs]} {
    lappend ends {*}[get_fanin -to $inputs -startpoints_only]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanout -from $outputs -endpoints_only]
  }
  set partners {}
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq ""} {
      continue
    }
    foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      if {[get_full_name $clock] ne [get_full_name $pin] && [get_property $clock arrival_max_rise] ne ""} {
        dict set partners [get_full_name $clock] $clock
      }
    }
  }
  if {[dict size $partners] == 0} {
    fail "[pin_name $iterm] reaches no clocked register"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set skew -1.0
  dict for {name clock} $partners {
    set late_gap [expr {abs([get_property $clock arrival_max_rise] - $late)}]
    set early_gap [expr {abs([get_property $clock arrival_min_rise] - $early)}]
    if {$late_gap > $skew} {
      lassign [list $late_gap $clock late] skew worst kind
    }
    if {$early_gap > $skew} {
      lassign [list $early_gap $clock early] skew worst kind
    }
  }
  list $skew [sta::sta_to_db_pin $worst] $kind [dict size $partners]
}

proc last_common {a b} {
  set index -1
  foreach first [lindex $a 1] second [lindex $b 1] {
    if {$first eq "" || $second eq "" || [lindex $first 0] ne [lindex $second 0]} {
      break
    }
    incr index
  }
  return $index
}

# every SRAM clock pin has an arrival of the core clock before the report is opened
set pins {}
set missing {}
dict for {position inst} [find_macros] {
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend missing "$position $name (not connected)"
      continue
    }
    # the timer gives arrivals from the port even with no clock on it
    set sta_pin [sta::db_to_sta_pin $iterm]
    if {[get_property $sta_pin arrival_max_rise] eq ""
        || $core_clock ni [lmap clock [get_property $sta_pin clocks] {get_name $clock}]} {
      lappend missing "$position $name ([pin_name $iterm])"
      continue
    }
    lappend pins [list $position $name $iterm]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] SRAM clock pins have no arrival of $core_clock: [join $missing {; }]"
}

set file [open $::env(WAYS_OUT) w]
puts $file "Ways of $core_clock to the SRAM clock pins at the $corner corner, late rising arrivals in ns, places in um"
puts $file "layout [file normalize $::env(CHECK_DB)]"
puts $file "parasitics [file normalize $::env(CHECK_SPEF)]"
set summary {}
foreach entry $pins {
  lassign $entry position name pin
  set way [way_to $pin]
  set cells [lindex $way 1]

  # tap or drop nearest the pin
  set tap -1
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    if {[regexp {^clock_(tap|drop)_} [[lindex $cells $index 0] getName]]} {
      set tap $index
      break
    }
  }
  if {$tap < 0} {
    fail "the way to [pin_name $pin] passes no tap or drop"
  }
  set tap_inst [lindex $cells $tap 0]
  set registers {}
  foreach register [clocked_registers [[lindex $cells $tap 2] getNet]] {
    set value [get_property [sta::db_to_sta_pin $register] arrival_max_rise]
    if {$value ne ""} {
      lappend registers [list $register $value]
    }
  }
  if {[llength $registers] == 0} {
    fail "[plain [$tap_inst getName]] on the way to [pin_name $pin] clocks no register"
  }
  set registers [lsort -real -index 1 $registers]
  lassign [lindex $registers end] latest latest_arrival
  set earliest_arrival [lindex $registers 0 1]
  set register_way [way_to $latest]
  set parting [last_common $way $register_way]
  if {$parting < 0} {
    fail "the ways to [pin_name $pin] and [pin_name $latest] share no cell"
  }

  puts $file ""
  puts $file [format "%s %s, %s, arrival %.3f" $position $name [pin_name $pin] [arrival $pin]]
  write_way $file $way $pin $parting "the latest register's way leaves here"
  puts $file [format "  %s (%s): %d registers, latest %.3f, earliest %.3f" [plain [$tap_inst getName]] \
    [[$tap_inst getMaster] getName] [llength $registers] $latest_arrival $earliest_arrival]
  puts $file "  latest register [pin_name $latest]"
  write_way $file $register_way $latest $parting "the pin's way leaves here"

  # Lateness in parts, from the cell where the two ways part. The gate
  # stands in the place of the latest register's last cell, so the gate and
  # its output wire are set against that cell and its output wire, the wires
  # before the gate against those before that cell, and any leaf tree cells
  # between the parting and the feed against those on the register's way.
  set pin_arrival [arrival $pin]
  set lateness [expr {$pin_arrival - $latest_arrival}]
  if {$parting >= [llength $cells] - 1} {
    fail "the latest register of [plain [$tap_inst getName]] sits behind the cell that drives [pin_name $pin]"
  }
  set own [branch_delays $way $pin $parting]
  set other [branch_delays $register_way $latest $parting]
  lassign [lindex $cells end] gate gate_input
  set feed [$gate_input getNet]
  set feed_driver [[$feed getFirstOutput] getInst]
  puts $file [format "  feed net %s from %s: %s" [plain [$feed getName]] [plain [$feed_driver getName]] [describe_wire $feed]]
  puts $file [format "  lateness %.3f against the latest register, from the output of %s" $lateness \
    [plain [[lindex $cells $parting 0] getName]]]
  puts $file [format "    %-20s %8s %8s %8s" part pin register lateness]
  set total 0.0
  set shares {}
  foreach part {"feed wire" "leaf tree" "feed buffer" "gate" "gate's output wire"} mine $own theirs $other {
    set share [expr {$mine - $theirs}]
    set total [expr {$total + $share}]
    lappend shares $share
    puts $file [format "    %-20s %8.3f %8.3f %8.3f" $part $mine $theirs $share]
  }
  if {abs($total - $lateness) > 0.0005} {
    fail [format "the parts of [pin_name $pin] add up to %.3f, not its lateness %.3f" $total $lateness]
  }

  # the skew that the clock check finds for the pin, and where it comes from
  lassign [partner_skew $pin] skew partner kind partners
  set partner_way [way_to $partner]
  set partner_tap ""
  foreach cell [lreverse [lindex $partner_way 1]] {
    if {[regexp {^clock_(tap|drop)_} [[lindex $cell 0] getName]]} {
      set partner_tap [plain [[lindex $cell 0] getName]]
      break
    }
  }
  set partner_late [arrival $partner]
  puts $file [format "  port partners: %d registers, skew %.3f on the %s arrivals, set by %s (late %.3f, under %s)" \
    $partners $skew $kind [pin_name $partner] $partner_late $partner_tap]
  if {$kind eq "late" && $pin_arrival > $partner_late} {
    puts $file [format "    %.3f lateness against the tap's latest register and %.3f from that register to the partner" \
      $lateness [expr {$latest_arrival - $partner_late}]]
  }

  lappend summary [list $position $name [plain [$gate getName]] [plain [$feed getName]] [plain [$feed_driver getName]] \
    $pin_arrival [plain [$tap_inst getName]] [llength $registers] $latest_arrival $earliest_arrival $lateness \
    {*}$shares [layer_length $feed met4] [layer_length $feed met5] $skew $kind $partner_late $partner_tap]
}

puts $file ""
puts $file "Summary"
puts $file "  pin, gate, feed net, feed driver, pin arrival, tap or drop, its registers, their latest and"
puts $file "  earliest arrival, lateness and its parts (feed wire, leaf tree, feed buffer, gate, output wire),"
puts $file "  feed net's met4 and met5 (um), the clock check's skew, its kind, the partner's late arrival and tap"
foreach row $summary {
  puts $file [format "%-5s %s %s %s %s %.3f %s %d %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.1f %.1f %.3f %s %.3f %s" {*}$row]
}
close $file
puts "clock ways: [llength $summary] SRAM clock pins traced at the $corner corner, written to $::env(WAYS_OUT)"
