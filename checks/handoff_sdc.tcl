set sdc $::env(HANDOFF_SDC)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set name [file tail $sdc]

proc fail {message} {
  puts "sdc: $::name: $message"
  exit 1
}

# Literal form: the file runs in an interpreter that knows only the SDC
# commands below, and neither variables nor Tcl's own commands, so that a
# sourced file, a procedure or a computed value stops it.
set commands {
  create_clock create_generated_clock current_design set_case_analysis set_clock_groups
  set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing
  set_driving_cell set_false_path set_input_delay set_input_transition set_load
  set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
  set_multicycle_path set_output_delay set_propagated_clock set_timing_derate set_units
}
set queries {get_cells get_clocks get_lib_cells get_nets get_pins get_ports}
set literal [interp create -safe]
foreach command [$literal eval {info commands}] {
  $literal hide $command
}
foreach command $commands {
  $literal alias $command string cat
}
foreach command $queries {
  $literal alias $command list $command
}
$literal alias list list
set file [open $sdc]
set text [read $file]
close $file
if {[catch {$literal eval $text} message]} {
  fail "not literal: $message"
}
interp delete $literal

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $::env(HANDOFF_NETLIST)
link_design pfit

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$failed} {
  fail "read_sdc stops: $message"
}
if {[regexp -line {^(Warning|Error).*$} $report line]} {
  fail "read_sdc: $line"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set report [sta::redirect_string_end]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count] && $count > 0} {
  fail "$count unconstrained endpoints"
}
if {[regexp {(\d+) register/latch pins? with no clock} $report -> count] && $count > 0} {
  fail "$count register pins without a clock"
}
if {[regexp {combinational loop} $report]} {
  fail "a combinational loop"
}

# an input without a delay must be an asynchronous one, bounded by a maximum delay
set bounded {}
foreach line [split [regsub -all {\\\n\s*} $text { }] \n] {
  if {[regexp {^set_max_delay .*-from (.*?)(?: -to |$)} $line -> from]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend bounded $port
    }
  }
}
set unbounded {}
if {[regexp {input ports? missing set_input_delay\.\n((?:  \S+\n)+)} $report -> ports]} {
  foreach port [string trim $ports] {
    if {$port ni $bounded} {
      lappend unbounded $port
    }
  }
}
if {[llength $unbounded]} {
  fail "inputs with neither an input delay nor a maximum delay: $unbounded"
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "sdc: $name reads as literal constraints into a fresh session, clocks [join $clocks {, }], no endpoint unconstrained"
