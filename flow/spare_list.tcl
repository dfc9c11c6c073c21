read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set unit [expr {double([[ord::get_db] getDbuPerMicron])}]
set path $::env(SPARE_LIST)

# what an ECO made of the spares it used, from its list of changes
set uses {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set file [open $::env(SPARE_USED)]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "spare"} {
      dict set uses [lindex $line 1] [lindex $line 4]
    }
  }
  close $file
}

# orientations by their DEF names
set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set lines {}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    continue
  }
  dict incr groups $group
  set clock -
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock $name
    } elseif {$name ni $inputs} {
      lappend inputs $name
    }
  }

  set ties {}
  foreach name $inputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend ties [[$driver getInst] getName]
      }
    }
  }
  if {[llength $inputs] == 0} {
    set inputs -
  }
  if {[llength $ties] == 0} {
    set ties -
  }

  set box [$inst getBBox]
  set use free
  if {[dict exists $uses [$inst getName]]} {
    set use "used: [dict get $uses [$inst getName]]"
  }
  lappend lines [format "%-22s %-26s %10.3f %10.3f %-6s %-40s %-22s %-22s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [dict get $orients [$inst getOrient]] \
    $clock [join $inputs ,] [join [lsort -unique $ties] ,] $use]
}
if {[llength $lines] == 0} {
  error "no spare cell in $::env(SPARE_DB)"
}

set file [open $path.part w]
puts $file [format "%-22s %-26s %10s %10s %-6s %-40s %-22s %-22s %s" instance master x_um y_um orient clock input_net tie use]
puts $file [join [lsort -dictionary $lines] \n]
close $file
file rename -force $path.part $path
puts "spares: [llength $lines] cells of [dict size $groups] groups listed, [dict size $uses] of them used"
