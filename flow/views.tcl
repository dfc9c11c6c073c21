source [file join [file dirname [info script]] common.tcl]

set kind $::env(VIEW_KIND)
set dir $::env(VIEW_DIR)
set stage $::env(VIEW_STAGE)
file mkdir $dir
load_stage $stage
set block [ord::get_db_block]

# The writers' title lines, which carry the tool's name and version, give way
# to our own, so that a rebuilt view equals the committed one byte for byte.
proc retitle {path title open close} {
  set file [open $path.part]
  set text [read $file]
  close $file
  file delete $path.part
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {generated-by:|^# libraries:|Created by write_sdc|^#{20,}$|Early times stand in} $line]} {
      continue
    }
    lappend kept $line
  }
  set file [open $path w]
  foreach line $title {
    puts $file "$open$line$close"
  }
  puts -nonewline $file [join $kept \n]
  close $file
}

proc corner_libraries {corner} {
  read_liberty [expr {$corner eq "slow" ? $::slow_lib : $::fast_lib}]
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

# parasitics from the same extraction as the ECO stage's, which agrees with
# sign-off's
proc read_parasitics {corner path} {
  set work [file dirname $path]/extract
  file mkdir $work
  file rename -force [lindex [extract_routed $work parasitics [list $corner]] 0] $path
  read_spef $path
}

# constraints of one mode as literal commands
if {$kind eq "sdc"} {
  set mode $::env(VIEW_MODE)
  corner_libraries slow
  if {$stage in {cts groute route eco final}} {
    set ::clock_tree_built 1
    read_parasitics slow $dir/pfit_$mode.spef
  }
  read_sdc_checked $::env(VIEW_SDC)
  write_sdc -digits 4 $dir/pfit_$mode.sdc.part
  file delete $dir/pfit_$mode.spef
  retitle $dir/pfit_$mode.sdc [list \
    "constraints of mode $mode as [file tail $::env(VIEW_SDC)] resolves them on the $stage database," \
    "with the cells' ss_100C_1v60 and the SRAMs' typical Liberty"] "# " ""
  puts "views: $mode constraints written from the $stage database"
  exit
}

# timing model and parasitics, one corner to a session
if {$kind eq "model"} {
  set corner $::env(VIEW_CORNER)
  set conditions [dict get {slow "ss_100C_1v60 with maximum RC" fast "ff_n40C_1v95 with minimum RC"} $corner]
  corner_libraries $corner
  read_parasitics $corner $dir/pfit_$corner.spef
  read_sdc_checked $::env(VIEW_SDC)

  write_timing_model -library_name pfit_$corner $dir/pfit_$corner.lib.part
  retitle $dir/pfit_$corner.lib [list \
    "pfit at $conditions, written by 'make handoff' from the routed block" \
    "each output arc comes twice: the group with an sdf_cond holds the early delays" \
    "arcs through the SRAMs rest on their typical-only view, derated by 10%"] "/* " " */"

  # insertion and skew of each clock, over its registers and SRAM clock pins
  foreach clock [list $core_clock $ring_clock] {
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    set registers [llength $sinks]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach name $macro_clock_pins {
          set iterm [$inst findITerm $name]
          if {[lindex [clock_source $iterm] 0] eq $clock} {
            lappend sinks [sta::db_to_sta_pin $iterm]
          }
        }
      }
    }
    set late [lmap pin $sinks {get_property $pin arrival_max_rise}]
    set early [lmap pin $sinks {get_property $pin arrival_min_rise}]
    set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $sinks])}]
    set skew [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late],
                        [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
    puts [format "views: %s %s, %d registers and %d macro clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $corner $clock $registers [expr {[llength $sinks] - $registers}] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean $skew]
  }
  puts "views: $corner timing model and parasitics written"
  exit
}

# Abstract: the pins as the layout has them, and every layer blocked over
# the die but the reserved met4 tracks that cross the block clear of every
# macro. A track that meets a macro stays closed from edge to edge, since the
# macro's own met4 blocks it and the block has short stubs on some of these
# tracks at SRAM pins.
if {$kind eq "abstract"} {
  write_abstract_lef $dir/pfit.lef.raw
  set file [open $dir/pfit.lef.raw]
  set text [read $file]
  close $file
  file delete $dir/pfit.lef.raw
  set obs [string first "\n  OBS\n" $text]
  set end [string first "\nEND pfit" $text]

  set die [$block getDieArea]
  set met4 [[ord::get_db_tech] findLayer $reserved_layer]
  set clear [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set open_tracks {}
  foreach track [reserved_tracks] {
    set free 1
    foreach box $macros {
      if {[$box xMin] < $track + $clear && [$box xMax] > $track - $clear} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend open_tracks $track
    }
  }

  set rects {}
  set height [um [$die yMax]]
  foreach layer {li1 met1 met2 met3 met5} {
    lappend rects "    LAYER $layer ;" [format "      RECT 0.000 0.000 %.3f %.3f ;" [um [$die xMax]] $height]
  }
  # The technology spaces wires from an obstruction by its drawn width, and a
  # closed stretch 3 um wide would keep a chip wire 0.4 um off the open track
  # beside it. Minimum width is true of the routed block, whose widest met4
  # within 0.4 um of an open track is a 2.76 um strap (held by the lef check).
  lappend rects [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $reserved_layer [um [$met4 getWidth]]]
  set x [$die xMin]
  foreach track [concat $open_tracks [list [expr {[$die xMax] + $clear}]]] {
    if {$track - $clear > $x} {
      lappend rects [format "      RECT %.3f 0.000 %.3f %.3f ;" [um $x] [um [expr {$track - $clear}]] $height]
    }
    set x [expr {$track + $clear}]
  }

  set file [open $dir/pfit.lef.part w]
  puts -nonewline $file [string range $text 0 $obs]
  puts $file "  OBS"
  puts $file [join $rects \n]
  puts $file "  END"
  puts -nonewline $file [string range $text [expr {$end + 1}] end]
  close $file
  retitle $dir/pfit.lef [list \
    "abstract of pfit, written by 'make handoff' from the routed block" \
    [format "met4 is open only on the %d reserved tracks that cross the block clear of the SRAMs" [llength $open_tracks]]] "# " ""
  puts [format "views: abstract written, %d of %d reserved %s tracks open" \
    [llength $open_tracks] [llength [reserved_tracks]] $reserved_layer]
  exit
}

# Scan chains as the netlist has them, from scan_in through each flop's scan
# data pin to scan_out, held to the stitch list that the shift test reads.
if {$kind eq "chains"} {
  corner_libraries slow
  set roles {}
  proc scan_data_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {![dict exists $::roles [$master getName]]} {
      set cell [get_lib_cells -quiet */[$master getName]]
      dict set ::roles [$master getName] [expr {$cell eq "" ? {} : [scan_pin_roles $cell]}]
    }
    set role [dict get $::roles [$master getName]]
    expr {[dict exists $role test_scan_in] && [dict get $role test_scan_in] eq [[$iterm getMTerm] getName]}
  }

  # next scan flop or scan_out port on a net, through the buffers and
  # inverters that repair put in, with the number of inversions on the way
  proc next_stage {net chain} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
      set nets [lassign $nets entry]
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[scan_data_pin $iterm]} {
          lappend found [list flop [$iterm getInst] $inverted]
          continue
        }
        set inst [$iterm getInst]
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {$cell eq ""} {
          continue
        }
        set inverter [get_property $cell is_inverter]
        if {[get_property $cell is_buffer] || $inverter} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [list [$output getNet] [expr {$inverted + $inverter}]]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend found [list port $bterm $inverted]
        }
      }
    }
    return $found
  }

  set stitched {}
  set file [open $::env(VIEW_CHAINS)]
  foreach line [split [string trim [read $file]] \n] {
    regexp {^(\d+) (.*)$} $line -> chain name
    dict lappend stitched $chain $name
  }
  close $file

  set faults 0
  set table [open $dir/scan_chains.txt w]
  puts $table [format "%-6s %-12s %-12s %-9s %6s %11s  %-45s %s" chain in out clock flops "inverting" first last]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set limit [expr {[llength [dict get $stitched $chain]] + 1}]
    set inversions 0
    while {[llength $order] <= $limit} {
      set next [next_stage $net $chain]
      if {[llength $next] != 1} {
        puts "views: chain $chain forks or ends after [llength $order] flops"
        incr faults
        break
      }
      lassign [lindex $next 0] what element inverted
      incr inversions [expr {$inverted % 2}]
      if {$what eq "port"} {
        break
      }
      lappend order $element
      set net [[$element findITerm Q] getNet]
    }
    set names [lmap flop $order {$flop getName}]
    if {$names ne [dict get $stitched $chain]} {
      puts "views: chain $chain differs from the stitch list"
      incr faults
    }
    set clock {}
    foreach iterm [[lindex $order 0] getITerms] {
      if {[$iterm isClocked]} {
        set clock [lindex [clock_source $iterm] 0]
      }
    }
    puts $table [format "%-6d %-12s %-12s %-9s %6d %11d  %-45s %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $clock \
      [llength $order] $inversions [string map {\\ {}} [lindex $names 0]] [string map {\\ {}} [lindex $names end]]]
  }
  close $table
  if {$faults} {
    error "$faults chains of the $stage netlist differ from the stitch list"
  }
  puts "views: $scan_chains chains of the $stage netlist follow the stitch list"
  exit
}

error "unknown view kind $kind"
