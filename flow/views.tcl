source [file join [file dirname [info script]] common.tcl]

# One session for each corner, with only that corner's libraries loaded, so
# that the timing model of one corner cannot take delays from another.
set kind $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
file mkdir $dir

load_stage eco
read_liberty [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
foreach lib $macro_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $dir/pfit_$corner.spef.part
read_spef $dir/pfit_$corner.spef.part

# constraints of one mode as the layout resolves them, the port budgets
# against this tree's mean arrival
if {$kind eq "sdc"} {
  write_sdc $dir/pfit_$::env(VIEW_MODE).sdc
  file delete $dir/pfit_$corner.spef.part
  puts "views: $::env(VIEW_MODE) constraints written"
  exit
}

# The model is written from constraints without the drivers of the inputs,
# or each arc would count the slow corner's driving cell.
file rename -force $dir/pfit_$corner.spef.part $dir/pfit_$corner.spef
write_timing_model -library_name pfit_$corner $dir/pfit_$corner.lib
puts "views: $corner timing model and parasitics written"
if {$corner ne "slow"} {
  exit
}

# Abstract: the pins as the layout has them, every layer blocked over the
# die but met4, where the reserved tracks stay open outside the macros.
write_abstract_lef $dir/pfit.lef.part
set file [open $dir/pfit.lef.part]
set text [read $file]
close $file
file delete $dir/pfit.lef.part
set obs [string first "\n  OBS\n" $text]
set end [string first "\nEND pfit" $text]
set block [ord::get_db_block]
set die [$block getDieArea]
set met4 [[ord::get_db_tech] findLayer $reserved_layer]
set clear [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set rects {}
foreach layer {li1 met1 met2 met3 met5} {
  lappend rects "    LAYER $layer ;" [format "      RECT %.3f %.3f %.3f %.3f ;" 0 0 [um [$die xMax]] [um [$die yMax]]]
}
lappend rects "    LAYER $reserved_layer ;"
set x [$die xMin]
foreach track [concat [reserved_tracks] [list [expr {[$die xMax] + $clear}]]] {
  if {$track - $clear > $x} {
    lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [um $x] 0 [um [expr {$track - $clear}]] [um [$die yMax]]]
  }
  set x [expr {$track + $clear}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set file [open $dir/pfit.lef w]
puts -nonewline $file [string range $text 0 $obs]
puts $file "  OBS"
puts $file [join $rects \n]
puts $file "  END"
puts -nonewline $file [string range $text [expr {$end + 1}] end]
close $file
puts "views: abstract written, [llength [reserved_tracks]] reserved $reserved_layer tracks open outside the macros"
