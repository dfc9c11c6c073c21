source [file join [file dirname [info script]] common.tcl]

load_stage place
load_timing $::env(CHECK_SDC)

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
puts -nonewline $report
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count] && $count > 0} {
  error "[file tail $::env(CHECK_SDC)]: $count unconstrained endpoints"
}
puts "check: [file tail $::env(CHECK_SDC)] matches the netlist and leaves no endpoint unconstrained"
