source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set dir $::env(CHECK_DIR)
file mkdir $dir

read_db $::env(CHECK_DB)
read_liberty [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
foreach lib $macro_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]

# Parasitics: sign-off's own extraction where it is at hand, else the
# flow's extraction with the kit's rules for the corner.
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} {
  set spef [lindex [extract_routed $dir ${mode}_$corner [list $corner]] 0]
}
read_spef $spef

set report [open $dir/clock_${mode}_$corner.txt w]
set misses 0
proc say {line} {
  puts $line
  puts $::report $line
}

proc arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $early $late]
}

# skew: the larger spread of the late and of the early arrivals
proc spread {early late} {
  expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late],
            [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}
}

# core registers and every SRAM clock pin
# The timer counts the macros among the registers, so their pins are taken
# out of that list to be counted once.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set sta_pin [get_pins [get_full_name [sta::db_to_sta_pin [$inst findITerm $pin]]]]
    # the timer gives an arrival even where no clock reaches
    if {[get_property $sta_pin arrival_max_rise] eq ""
        || $core_clock ni [lmap clock [get_property $sta_pin clocks] {get_name $clock}]} {
      say "miss: [get_full_name $sta_pin] has no arrival of $core_clock"
      incr misses
      continue
    }
    lappend macro_pins $sta_pin
  }
}
set registers {}
foreach pin [all_registers -clock [get_clocks $core_clock] -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend registers $pin
  }
}
set sinks [concat $registers $macro_pins]
lassign [arrivals $sinks] early late
set insertion [tcl::mathfunc::max {*}$late]
set skew [spread $early $late]
say [format "clock: %s %s, %d registers and %d macro clock pins on %s, insertion %.3f ns, skew %.3f ns" \
  $mode $corner [llength $registers] [llength $macro_pins] $core_clock $insertion $skew]
if {$insertion > $clock_insertion_limit} {
  say [format "miss: insertion %.3f ns over %.3f ns" $insertion $clock_insertion_limit]
  incr misses
}
if {$skew > $clock_skew_limit} {
  say [format "miss: skew %.3f ns over %.3f ns" $skew $clock_skew_limit]
  incr misses
}
foreach pin [lrange [lsort -real -index 1 [lmap pin $sinks arrival $late {list [get_full_name $pin] $arrival}]] end-4 end] {
  puts $report [format "  latest  %-60s %.3f" {*}$pin]
}
foreach pin [lrange [lsort -real -index 1 [lmap pin $sinks arrival $early {list [get_full_name $pin] $arrival}]] 0 4] {
  puts $report [format "  earliest %-60s %.3f" {*}$pin]
}

# Each SRAM clock pin with the cell that drives it, its insertion, and its
# skew: the largest difference between its arrival and that of a register
# which launches into its port or captures from it.
proc clocked_registers {pins direction} {
  set found {}
  foreach pin $pins {
    if {$direction eq "in"} {
      set ends [get_fanin -to $pin -startpoints_only]
    } else {
      set ends [get_fanout -from $pin -endpoints_only]
    }
    foreach end $ends {
      set inst [get_cells -quiet -of_objects $end]
      if {$inst ne ""} {
        lappend found {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
      }
    }
  }
  return $found
}
foreach pin $macro_pins {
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
  set partners {}
  foreach register [concat [clocked_registers $inputs in] [clocked_registers $outputs out]] {
    if {[get_full_name $register] ne [get_full_name $pin] && [get_property $register arrival_max_rise] ne ""} {
      lappend partners $register
    }
  }
  set partners [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $partners]
  if {[llength $partners] == 0} {
    say "miss: [get_full_name $pin] reaches no clocked register"
    incr misses
    continue
  }
  set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  lassign [arrivals [list $pin]] pin_early pin_late
  lassign [arrivals $partners] partner_early partner_late
  set pin_skew 0.0
  foreach early $partner_early late $partner_late {
    set pin_skew [expr {max($pin_skew, abs($late - $pin_late), abs($early - $pin_early))}]
  }
  say [format "clock: %s %s, %s through %s (%s), insertion %.3f ns, skew %.3f ns to %d registers" $mode $corner \
    [get_full_name $pin] [$driver getName] [[$driver getMaster] getName] $pin_late $pin_skew [llength $partners]]
  if {$pin_late > $clock_insertion_limit || $pin_skew > $clock_skew_limit} {
    say [format "miss: %s insertion %.3f ns, skew %.3f ns" [get_full_name $pin] $pin_late $pin_skew]
    incr misses
  }
}

# registers on each port interface, first behind the inputs and last before
# the outputs
foreach {interface patterns} $port_interfaces {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    continue
  }
  set pins {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      foreach end [get_fanout -from $port -endpoints_only] {
        set inst [get_cells -quiet -of_objects $end]
        if {$inst ne ""} {
          lappend pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
        }
      }
    } else {
      foreach start [get_fanin -to $port -startpoints_only] {
        set inst [get_cells -quiet -of_objects $start]
        if {$inst ne ""} {
          lappend pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
        }
      }
    }
  }
  set pins [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins]
  # Each clock of an interface counts apart, since a port's budget counts
  # from the mean arrival of its own clock (scan chain 7 and the ring ports
  # are on the ring clock).
  set by_clock {}
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] eq ""} {
      continue
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    dict lappend by_clock [join $clocks ,] $pin
  }
  if {[dict size $by_clock] == 0} {
    say "clock: $mode $corner, $interface reaches no clocked register"
    continue
  }
  dict for {clock clocked} $by_clock {
    set name [expr {[dict size $by_clock] > 1 ? "$interface on $clock" : $interface}]
    lassign [arrivals $clocked] early late
    set spread [spread $early $late]
    say [format "clock: %s %s, %s, %d registers, skew %.3f ns" $mode $corner $name [llength $clocked] $spread]
    if {$spread > $clock_skew_limit} {
      say [format "miss: %s skew %.3f ns over %.3f ns" $name $spread $clock_skew_limit]
      incr misses
    }
  }
}

close $report
if {$misses} {
  exit 1
}
