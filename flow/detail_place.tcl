source [file join [file dirname [info script]] common.tcl]

load_stage place
load_timing $func_sdc
apply_padding

set block [ord::get_db_block]
set dir [stage_dir detail]

# The regions have served global placement. The legalizer keeps every cell
# outside a group out of its region, repair buffers and repeaters too, so the
# regions go before any cell is added.
set stage_two {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[$group getName] eq "corridor_east" && [[$inst getMaster] isSequential]} {
      lappend stage_two $inst
    }
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# A strong buffer beside each address and mask pin drives it over the halo,
# since the pins need a slew that a register across the band cannot give.
set driver_master [[ord::get_db] findMaster $sram_driver]
set driver_w [um [$driver_master getWidth]]
set driver_h [um [$driver_master getHeight]]
set drivers {}
dict for {position inst} [find_macros] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^([A-Za-z]+[0-9]*)} $pin -> group] || $group ni $sram_driven_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    # a tie cell's constant never switches
    set inputs 0
    foreach other [[[$net getFirstOutput] getInst] getITerms] {
      incr inputs [$other isInputSignal]
    }
    if {$inputs == 0} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set reach [expr {$macro_halo + $sram_driver_gap}]
    if {[$pin_box xMin] <= [$box xMin]} {
      set x [expr {[um [$box xMin]] - $reach - $driver_w}]
    } elseif {[$pin_box xMax] >= [$box xMax]} {
      set x [expr {[um [$box xMax]] + $reach}]
    } elseif {[$pin_box yMin] <= [$box yMin]} {
      set y [expr {[um [$box yMin]] - $reach - $driver_h}]
    } else {
      set y [expr {[um [$box yMax]] + $reach}]
    }
    set buffer [insert_buffer -buffer_cell $sram_driver -load_pins [sta::db_to_sta_pin $iterm] \
      -location [list $x $y] -buffer_name sram_driver -net_name sram_drive]
    set_dont_touch $buffer
    lappend drivers $iterm
  }
}
puts "detail: [llength $drivers] SRAM address and mask pins get their own driver"

# The pass-through runs from stage 1 at the west edge to stage 2 at the east
# edge along its corridor. Placement buffers each bit wherever it finds room,
# often in the channels, so every bit is rebuilt here as a straight chain of
# repeaters at its pin's height.
proc buffer_like {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq "" || [$inst isDoNotTouch]} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

proc strip_buffers {net} {
  set loads {}
  set removed {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [buffer_like $inst]
      if {$kind eq ""} {
        lappend loads [list $iterm $inverted]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
      lappend removed $inst
    }
  }
  foreach load $loads {
    if {[lindex $load 1]} {
      return 0
    }
  }
  foreach inst $removed {
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
        $iterm disconnect
        if {[llength [$other getITerms]] + [llength [$other getBTerms]] == 0} {
          odb::dbNet_destroy $other
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne $net} {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  return 1
}

set repeaters 0
foreach last $stage_two {
  set data [$last findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [buffer_like [$driver getInst]] ne ""} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || ![strip_buffers $net]} {
    continue
  }
  lassign [centre $last] x_end y
  lassign [centre [$driver getInst]] x_start
  set output [[$last findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]]} {
    set y [[lindex [$output getBTerms] 0] getBBox]
    set y [expr {([$y yMin] + [$y yMax]) / 2}]
  }
  set load $data
  set chain {}
  set steps [expr {int(ceil(double($x_end - $x_start) / [dbu $trace_repeater_pitch]))}]
  for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
    set x [expr {$x_start + ($x_end - $x_start) * $step / $steps}]
    set buffer [insert_buffer -buffer_cell $trace_repeater -load_pins [sta::db_to_sta_pin $load] \
      -location [list [um $x] [um $y]] -buffer_name trace_repeater -net_name trace_wire]
    lappend chain $buffer
    set inst [$block findInst [get_property $buffer full_name]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    incr repeaters
  }
  foreach buffer $chain {
    set_dont_touch $buffer
  }
}
puts "detail: the pass-through is carried by $repeaters repeaters along its corridor"

# Asynchronous set and reset nets reach registers all over the die, and
# placement buffers them as long chains, so each is rebuilt from its driver
# as a tree.
set controls {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq "" || [$master isBlock]} {
    continue
  }
  set role [scan_pin_roles $cell]
  if {[dict size $role] != 2} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"
        || $pin in [concat $flop_data_pins [dict values $role]]} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [buffer_like [$driver getInst]] eq "buffer"} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
      set driver [$net getFirstOutput]
    }
    dict incr controls [$net getName]
  }
}
dict for {name count} $controls {
  set net [$block findNet $name]
  if {$count < $tree_min_loads || ![strip_buffers $net]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set sizes [buffer_tree $loads $tree_leaf_buffer $tree_buffer reset]
  puts "detail: [llength $loads] loads of $name get a tree of [join $sizes {, }] buffers"
}

# Synthesis lets one tie cell serve loads anywhere on the die, and a tie net
# 590 um long broke the antenna rule at its far gate, so every load gets a
# tie of its own beside it.
set tie_master sky130_fd_sc_hd__conb_1
repair_tie_fanout -separation 1 $tie_master/HI
repair_tie_fanout -separation 1 $tie_master/LO

global_connect
repair_design
detailed_placement
check_placement -verbose

# electrical state of the SRAM pins
set file [open $dir/sram_pins.txt w]
set worst 0.0
foreach iterm $drivers {
  set pin [sta::db_to_sta_pin $iterm]
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  puts $file [format "%-60s %.3f" [get_full_name $pin] $slew]
}
close $file

report_utilization $dir
report_placed_timing $dir $setup_limit
puts [format "detail: worst slew at an SRAM address or mask pin %.3f ns" $worst]

check_flow
save_stage detail def

# trial global route, and its overflow by region of the floorplan
set_global_routing_layer_adjustment $signal_layers $trial_route_adjustment
file delete $dir/congestion.rpt
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose

# regions: the bands, the gaps beside each macro row, and the macros
set macros [find_macros]
set macro_boxes [lmap inst [dict values $macros] {$inst getBBox}]
set row_spans [lmap boxes [macro_row_boxes $macros] {
  list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}]
set region_names {}
foreach name $band_names {
  lappend region_names "$name band"
}
for {set row 0} {$row < [llength $row_spans]} {incr row} {
  lappend region_names "row $row gaps"
}
lappend region_names "over macros"
proc region {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return "over macros"
    }
  }
  set index 0
  foreach span $::row_spans {
    lassign $span low high
    if {$y < $low} {
      return "[lindex $::band_names $index] band"
    }
    if {$y <= $high} {
      return "row $index gaps"
    }
    incr index
  }
  return "[lindex $::band_names end] band"
}
set regions {}
if {[file exists $dir/congestion.rpt]} {
  set file [open $dir/congestion.rpt]
  set capacity 0
  set usage 0
  while {[gets $file line] >= 0} {
    regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set where [region [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]]]
      dict incr regions "$where edges"
      dict incr regions "$where tracks" [expr {max(0, $usage - $capacity)}]
    }
  }
  close $file
}
set file [open $dir/congestion_regions.txt w]
puts $file [format "%-16s %8s %8s" region edges tracks]
foreach where $region_names {
  set edges [expr {[dict exists $regions "$where edges"] ? [dict get $regions "$where edges"] : 0}]
  set tracks [expr {[dict exists $regions "$where tracks"] ? [dict get $regions "$where tracks"] : 0}]
  puts $file [format "%-16s %8d %8d" $where $edges $tracks]
}
close $file
