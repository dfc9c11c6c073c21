source [file join [file dirname [info script]] common.tcl]

load_stage groute
load_corners $func_sdc
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set dir [stage_dir route]

detailed_route -output_drc $dir/violations.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $dir/violations.rpt]} {
  set file [open $dir/violations.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "route: $violations violations after detailed routing"

check_flow
save_stage route def
