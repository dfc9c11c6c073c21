source [file join [file dirname [info script]] common.tcl]

load_stage gplace
load_timing $func_sdc

set block [ord::get_db_block]

# U-shaped order: down the west half of a group, back up the east half
proc snake {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lsort -integer [lmap flop $flops {lindex [centre $flop] 0}]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set band [dbu $::scan_band]
  set order {}
  foreach half {west east} {
    set keyed {}
    foreach flop $flops {
      lassign [centre $flop] x y
      if {($half eq "west") != ($x < $median)} {
        continue
      }
      set row [expr {$y / $band}]
      if {$half eq "west"} {
        set row [expr {-$row}]
      }
      set along [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $row $along $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# scan flops, their pins and their clock domains
set roles {}
set domains {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $roles $name]} {
    set cell [get_lib_cells -quiet */$name]
    dict set roles $name [expr {$cell eq "" ? {} : [scan_pin_roles $cell]}]
  }
  set role [dict get $roles $name]
  if {[dict size $role] != 2} {
    continue
  }
  set clock {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set clock [clock_source $iterm]
    }
  }
  if {$clock eq ""} {
    error "no clock port found for scan flop [$inst getName]"
  }
  dict lappend domains $clock $inst
}
dict for {clock members} $domains {
  puts "stitch: [llength $members] flops on [lindex $clock 0][expr {[lindex $clock 1] ? " (falling)" : ""}]"
}
foreach clock [dict keys $domains] {
  if {[lindex $clock 0] ni [list $core_clock $ring_clock]} {
    error "scan flops on an unexpected clock: $clock"
  }
}

# chains: the ring domain alone on its chain, the core domain split into
# strips of equal count from west to east; falling-edge flops lead each
# chain, so that no bit is lost where the chain meets a rising-edge flop
set core_flops {}
set ring_flops {}
dict for {clock members} $domains {
  if {[lindex $clock 0] eq $ring_clock} {
    lappend ring_flops {*}[lmap flop $members {list $flop [lindex $clock 1]}]
  } else {
    lappend core_flops {*}[lmap flop $members {list $flop [lindex $clock 1]}]
  }
}
set core_chains [expr {$scan_chains - 1}]
set sorted [lsort -integer -index 1 [lmap entry $core_flops {
  list $entry [lindex [centre [lindex $entry 0]] 0]}]]
set chains {}
set count [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
}
dict set chains $ring_chain $ring_flops

set sync_pattern "(^|\[./\])([join $sync_first_stage |])(\[\$\\\[\]|$)"
foreach chain [dict keys $chains] {
  set falling {}
  set rising {}
  foreach entry [dict get $chains $chain] {
    lassign $entry flop inverted
    if {$inverted} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set order [concat [snake $falling] [snake $rising]]
  # a synchronizer's first stage never drives the scan output
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [regexp $sync_pattern [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }
  dict set chains $chain $order
}

# disconnect the RTL's constant from a scan output, with the buffers and tie
# cell that served only it
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr outputs
      }
    }
    if {$outputs > 1 || [llength $inputs] > 1} {
      break
    }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# stitch
set enable_port [$block findBTerm $scan_enable]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable
}
set file [open [stage_dir place]/scan_chains.txt w]
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    set role [dict get $roles [[$flop getMaster] getName]]
    set data [$flop findITerm [dict get $role test_scan_in]]
    set shift [$flop findITerm [dict get $role test_scan_enable]]
    if {[$data getNet] ne "NULL" || [$shift getNet] ne "NULL"} {
      error "scan pins of [$flop getName] are connected already"
    }
    $data connect $net
    $shift connect $enable
    set net [output_net $flop]
    puts $file "$chain [$flop getName]"
  }
  release_port $scan_out
  $scan_out connect $net
  puts "stitch: chain $chain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $file

# scan enable tree
set loads {}
dict for {chain order} $chains {
  foreach flop $order {
    lappend loads [$flop findITerm [dict get [dict get $roles [[$flop getMaster] getName]] test_scan_enable]]
  }
}
set sizes [buffer_tree $loads $tree_leaf_buffer $tree_buffer scan_enable]
puts "stitch: scan enable tree of [join $sizes {, }] buffers from the port down"

global_connect
check_flow

save_stage place def verilog
