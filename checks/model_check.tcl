set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set table $::env(MODEL_TABLE)

# Both sides count from the clock edge at the pin, with no uncertainty, so
# that the figures are the model's arcs. The SRAMs' own derates are in the
# model's arcs and stay on the block side only.
set file [open $::env(MODEL_SDC)]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text { } text
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
regsub -all -line {^set_clock_uncertainty .*$} $text {} text
if {$side eq "model"} {
  regsub -all -line {^(set_timing_derate .*get_lib_cells.*|current_design .*)$} $text {} text
}
set sdc [file rootname $table]_$side.sdc
set file [open $sdc w]
puts $file $text
close $file

# An asynchronous input is bounded by a maximum delay that ignores the
# clock's latency inside the block, which a model can't carry, so only its
# load is compared.
set asynchronous {}
foreach line [split $text \n] {
  if {[regexp {^set_max_delay .*-from (.*?)(?: -to |$)} $line -> from]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend asynchronous $port
    }
  }
}

# the routed block flat with its parasitics, or the model alone in a wrapper
if {$side eq "block"} {
  foreach lib $::env(MODEL_LIBERTY) {
    read_liberty $lib
  }
  read_verilog $::env(MODEL_NETLIST)
  link_design pfit
  read_spef $::env(MODEL_SPEF)
} else {
  read_liberty $::env(MODEL_LIB)
  # wrapper with the block's ports, from the netlist's port declarations
  set file [open $::env(MODEL_NETLIST)]
  set header {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range port]} {
      lappend header [list $direction $range $port]
    } elseif {[llength $header] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  set wrapper [file rootname $table]_wrapper.v
  set file [open $wrapper w]
  puts $file "module pfit_model ([join [lmap entry $header {lindex $entry 2}] {, }]);"
  foreach entry $header {
    lassign $entry direction range port
    puts $file "  $direction $range$port;"
  }
  puts $file "  pfit block ([join [lmap entry $header {format .%s(%s) [lindex $entry 2] [lindex $entry 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design pfit_model
}
read_sdc $sdc

proc worst {paths figure pick} {
  set values [lmap path $paths {expr {[$path $figure] * 1e9}}]
  if {![llength $values]} {
    return ""
  }
  format %.4f [tcl::mathfunc::$pick {*}$values]
}

proc total_load {port} {
  sta::redirect_string_begin
  report_net -digits 6 $port
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "no capacitance for $port"
  }
  format %.6f [expr {$high eq "" ? $low : $high}]
}

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
# each port's load, an input's worst setup and hold slack, and an output's
# latest and earliest arrival
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set row [list $name [total_load $name]]
  if {$name in $clocks} {
    lappend row {} {} {} {}
  } elseif {[get_property $port direction] eq "input"} {
    lappend row [worst [find_timing_paths -from $port -path_delay max -group_path_count 1] slack min] \
      [worst [find_timing_paths -from $port -path_delay min -group_path_count 1] slack min] {} {}
  } else {
    lappend row {} {} [worst [find_timing_paths -to $port -path_delay max -group_path_count 1] data_arrival_time max] \
      [worst [find_timing_paths -to $port -path_delay min -group_path_count 1] data_arrival_time min]
  }
  lappend rows $row
}

if {$side eq "block"} {
  set file [open $table w]
  puts $file [format "%-22s %9s %9s %9s %9s %9s" port load_pf setup_ns hold_ns late_ns early_ns]
  foreach row $rows {
    puts $file [format "%-22s %9s %9s %9s %9s %9s" {*}[lmap value $row {expr {$value eq "" ? "-" : $value}}]]
  }
  close $file
  puts "model: $corner block figures of [llength $rows] ports written"

  # Timing at the pins by interface, counted from the clock's edge at its
  # pin: how long before and after it an input must be stable, and when an
  # output changes into 10 fF.
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set periods {}
  foreach {match clock period} [regexp -all -line -inline {^create_clock -name (\S+) -period (\S+)} $text] {
    dict set periods $clock $period
  }
  set budgets {}
  foreach {match kind delay clock bound port} [regexp -all -line -inline \
      {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $text] {
    dict set budgets $port $bound [list $delay $clock]
  }
  proc matches {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }
  set summary [open [file rootname $table]_pins.txt w]
  puts $summary [format "%-10s %-14s %9s %9s %9s %9s" interface clocks setup_ns hold_ns early_ns late_ns]
  dict for {interface patterns} $port_interfaces {
    set setup {}
    set hold {}
    set late {}
    set early {}
    set used {}
    foreach row $rows {
      lassign $row name load setup_slack hold_slack late_arrival early_arrival
      if {![matches $name $patterns] || ![dict exists $budgets $name max]} {
        continue
      }
      lassign [dict get $budgets $name max] delay clock
      lappend used $clock
      if {$setup_slack ne ""} {
        lappend setup [expr {[dict get $periods $clock] - $delay - $setup_slack}]
      }
      if {$hold_slack ne ""} {
        lappend hold [expr {-[lindex [dict get $budgets $name min] 0] - $hold_slack}]
      }
      if {$late_arrival ne ""} {
        lappend late $late_arrival
        lappend early $early_arrival
      }
    }
    set figures [list $interface [join [lsort -unique $used] ,]]
    foreach values [list $setup $hold $early $late] pick {max max min max} {
      if {[llength $values]} {
        lappend figures [format %.3f [tcl::mathfunc::$pick {*}$values]]
      } else {
        lappend figures -
      }
    }
    puts $summary [format "%-10s %-14s %9s %9s %9s %9s" {*}$figures]
  }
  close $summary
  exit
}

# Timing figures agree within 1% of the value or 5 ps, loads within 2% or
# 0.1 fF. A figure on one side only is a miss too.
set block {}
set file [open $table]
gets $file
while {[gets $file line] >= 0} {
  dict set block [lindex $line 0] [lmap value [lrange $line 1 end] {expr {$value eq "-" ? "" : $value}}]
}
close $file
set misses 0
set worst_time 0.0
set worst_load 0.0
foreach row $rows {
  set name [lindex $row 0]
  if {![dict exists $block $name]} {
    puts "miss: $name is not a port of the block"
    incr misses
    continue
  }
  foreach figure {load setup hold late early} value [lrange $row 1 end] reference [dict get $block $name] {
    if {($value eq "" && $reference eq "") || ($figure ne "load" && $name in $asynchronous)} {
      continue
    }
    if {$value eq "" || $reference eq ""} {
      puts "miss: $name $figure is '$value' in the model and '$reference' in the block"
      incr misses
      continue
    }
    set difference [expr {abs($value - $reference)}]
    if {$figure eq "load"} {
      set worst_load [expr {max($worst_load, $difference)}]
      set allowed [expr {max(0.02 * abs($reference), 0.0001)}]
    } else {
      set worst_time [expr {max($worst_time, $difference)}]
      set allowed [expr {max(0.01 * abs($reference), 0.005)}]
    }
    if {$difference > $allowed} {
      puts "miss: $name $figure is $value in the model and $reference in the block"
      incr misses
    }
  }
}
set summary [format "%d ports, timing within %.1f ps and loads within %.2f fF of the block's, %s by load only" \
  [llength $rows] [expr {$worst_time * 1e3}] [expr {$worst_load * 1e3}] [join $asynchronous { and }]]
if {$misses} {
  puts "model: $corner model misses the block in $misses figures; $summary"
  exit 1
}
puts "model: $corner model agrees with the routed block: $summary"
