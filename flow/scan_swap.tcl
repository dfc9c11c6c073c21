source [file join [file dirname [info script]] common.tcl]

load_stage rules
read_liberty $slow_lib

set db [ord::get_db]
set block [ord::get_db_block]

# scan twin of a flop master: the kit's name with an s before the function,
# with every pin of the flop and two more, the scan data and scan enable
proc scan_twin {master} {
  if {![regexp {^(.*__)(.*)$} [$master getName] -> prefix function]} {
    return {}
  }
  set twin [$::db findMaster ${prefix}s$function]
  if {$twin eq "NULL"} {
    return {}
  }
  set lib_cell [get_lib_cells -quiet */[$twin getName]]
  if {$lib_cell eq ""} {
    return {}
  }
  set roles [scan_pin_roles $lib_cell]
  if {[dict size $roles] != 2} {
    return {}
  }
  set pins {}
  foreach mterm [$twin getMTerms] {
    lappend pins [$mterm getName]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni $pins} {
      return {}
    }
  }
  return [list $twin [dict get $roles test_scan_in] [dict get $roles test_scan_enable]]
}

set twins {}
set kept {}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $twins $name]} {
    dict set twins $name [scan_twin $master]
  }
  set twin [dict get $twins $name]
  if {$twin eq ""} {
    dict incr kept $name
    continue
  }
  set scan_master [lindex $twin 0]
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master scan_swap_$swapped]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# what stays unswapped must be a scan flop already, or a clock gate, whose
# output reaches clock pins alone
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || ![dict exists $kept [$master getName]]} {
    continue
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell ne "" && [dict size [scan_pin_roles $cell]] == 2} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![$load isClocked]} {
        lappend unknown [$master getName]
      }
    }
  }
}
dict for {name count} $kept {
  puts "scan: kept $count of $name"
}
if {[llength $unknown]} {
  error "sequential masters without a scan twin: [lsort -unique $unknown]"
}
puts "scan: $swapped flops swapped"

save_stage scan
