source [file join [file dirname [info script]] common.tcl]

load_stage eco
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}

set dir [stage_dir final]

# the netlist as handed over, before the fill cells join it
write_verilog $dir/pfit.v

filler_placement $fill_masters
global_connect
check_placement -verbose
report_utilization $dir

save_stage final def
