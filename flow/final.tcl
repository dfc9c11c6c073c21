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

# A trunk net routed on met4 can close a loop around a hole smaller than the
# deck's least hole area (m4.7, 0.2 um2). Each such hole is filled with the
# net's own metal, then the layout is searched again.
proc met4_holes {dir tag} {
  write_def $dir/$tag.def
  set lefs [lmap lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {file normalize $lef}]
  exec klayout -zz -r [file join [file dirname [info script]] met4_holes.py] -rd design=$dir/$tag.def \
    -rd tech=$::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -rd lefs=[join $lefs] \
    -rd out=$dir/$tag.txt > $dir/$tag.log 2>@1
  set file [open $dir/$tag.txt]
  set holes [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not $holes {}]
}
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set holes [met4_holes $dir holes]
foreach hole $holes {
  lassign $hole name x0 y0 x1 y1
  # a special wire needs an even width on the 5 nm grid, so the fill reaches
  # into the ring around the hole by up to 5 nm
  set x1 [expr {$x0 + int(ceil(($x1 - $x0) / 10.0)) * 10}]
  set y1 [expr {$y0 + int(ceil(($y1 - $y0) / 10.0)) * 10}]
  set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
  odb::dbSBox_create $wire $met4 $x0 $y0 $x1 $y1 NONE
}
set left [met4_holes $dir holes_after]
if {[llength $left]} {
  error "[llength $left] met4 holes left after the fill: [lindex $left 0]"
}
puts "final: [llength $holes] met4 holes filled with their nets' metal"

save_stage final def
