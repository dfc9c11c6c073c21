# settings only, so that the thread count stays the one given on the command line
source [file join [file dirname [info script]] .. flow settings.tcl]

set limit $::env(SPARE_REACH_UM)
if {![string is double -strict $limit] || $limit <= 0} {
  error "SPARE_REACH_UM must be a distance in um, not '$limit'"
}

set misses 0
proc miss {message} {
  puts "miss: $message"
  incr ::misses
}

set database $::env(SPARE_DB)
if {![file exists $database]} {
  miss "no database $database"
  exit 1
}
read_db $database

# Spares that an ECO used, from its list of changes, are left out, and the
# distances to the free ones are reported only, since the limit binds the
# placement of the base.
set used {}
set binding 1
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file exists $::env(SPARE_USED)]} {
    miss "no list of used spares $::env(SPARE_USED)"
    exit 1
  }
  set file [open $::env(SPARE_USED)]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "spare"} {
      dict set used [lindex $line 1] 1
    }
  }
  close $file
  if {[dict size $used] == 0} {
    miss "$::env(SPARE_USED) lists no spare"
    exit 1
  }
  set binding 0
}
read_liberty $slow_lib
set block [ord::get_db_block]
set unit [expr {double([[ord::get_db] getDbuPerMicron])}]

set spare_kinds {
  flop  sky130_fd_sc_hd__sdfxtp_1
  mux2  sky130_fd_sc_hd__mux2_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2  sky130_fd_sc_hd__nor2_2
  xor2  sky130_fd_sc_hd__xor2_1
  aoi21 sky130_fd_sc_hd__a21oi_2
  oai21 sky130_fd_sc_hd__o21ai_2
  inv   sky130_fd_sc_hd__inv_4
  buf   sky130_fd_sc_hd__buf_4
  tie   sky130_fd_sc_hd__conb_1
}

# groups by name
set groups {}
set strays {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)$} [$inst getName] -> number kind]
      || ![dict exists $spare_kinds $kind]} {
    lappend strays [$inst getName]
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $spare_kinds $kind]} {
    miss "[$inst getName] is a $master, not a [dict get $spare_kinds $kind]"
  }
  if {[dict exists $used [$inst getName]]} {
    dict set groups $number used $kind 1
    continue
  }
  dict set groups $number $kind $inst
}
if {[llength $strays]} {
  miss "[llength $strays] cells named spare_* fit no group and kind, the first [lindex $strays 0]"
}
if {[dict size $groups] == 0} {
  miss "no spare cell in $database"
  exit 1
}

# every group complete, every input on its own tie's LO
set cells 0
set untied {}
foreach number [lsort -dictionary [dict keys $groups]] {
  set group [dict get $groups $number]
  set lacking {}
  foreach kind [dict keys $spare_kinds] {
    if {![dict exists $group $kind] && ![dict exists $group used $kind]} {
      lappend lacking $kind
    }
  }
  set group [dict remove $group used]
  if {[llength $lacking]} {
    miss "group g$number lacks [join $lacking {, }]"
  }
  set tie_net [$block findNet [format spare_g%s_lo $number]]
  dict for {kind inst} $group {
    incr cells
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $tie_net eq "NULL" || $net ne $tie_net} {
        lappend untied [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $untied]} {
  miss "[llength $untied] spare inputs are not on their group's tie LO, the first [lindex $untied 0]"
}

# cell centres, in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance from each point to the nearest target. The targets are
# sorted by x, and the search walks out both ways from the point's x until
# the x distance alone exceeds the best found.
proc nearest {points targets} {
  set targets [lsort -integer -index 0 $targets]
  set xs [lmap target $targets {lindex $target 0}]
  set count [llength $targets]
  set distances {}
  foreach point $points {
    lassign $point x y
    set start [lsearch -sorted -integer -bisect $xs $x]
    set best [expr {1 << 60}]
    for {set i $start} {$i >= 0} {incr i -1} {
      lassign [lindex $targets $i] tx ty
      if {$x - $tx >= $best} {
        break
      }
      set best [expr {min($best, $x - $tx + abs($y - $ty))}]
    }
    for {set i [expr {$start + 1}]} {$i < $count} {incr i} {
      lassign [lindex $targets $i] tx ty
      if {$tx - $x >= $best} {
        break
      }
      set best [expr {min($best, $tx - $x + abs($y - $ty))}]
    }
    lappend distances $best
  }
  return $distances
}

# Registers are the cells with an ff group in their Liberty, so latches and
# clock gates are left out. Spare flops are not counted.
set registers {}
set points {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  lappend registers [$inst getName]
  lappend points [centre $inst]
}
if {[llength $registers] == 0} {
  miss "no register in $database"
  exit 1
}

set numbers [lsort -dictionary [dict keys $groups]]
puts [format "spares: %d groups (g%s to g%s), %d free spare cells, %d used, %d registers measured" \
  [dict size $groups] [lindex $numbers 0] [lindex $numbers end] $cells [dict size $used] [llength $registers]]

foreach kind [dict keys $spare_kinds] {
  set targets {}
  dict for {number group} $groups {
    if {[dict exists $group $kind] && $kind ne "used"} {
      lappend targets [centre [dict get $group $kind]]
    }
  }
  if {[llength $targets] == 0} {
    miss "no spare $kind"
    continue
  }
  set distances [nearest $points $targets]
  set worst_index 0
  set index 0
  foreach distance $distances {
    if {$distance > [lindex $distances $worst_index]} {
      set worst_index $index
    }
    incr index
  }
  set worst [expr {[lindex $distances $worst_index] / $unit}]
  set sorted [lsort -integer $distances]
  set percentile [expr {[lindex $sorted [expr {int(ceil(0.95 * [llength $sorted])) - 1}]] / $unit}]
  set register [string map {\\ {}} [lindex $registers $worst_index]]
  puts [format "spares: %s worst %.2f um at %s, 95th percentile %.2f um" $kind $worst $register $percentile]
  if {$worst > $limit && $binding} {
    miss [format "%s is %.2f um from %s, over %g um" $kind $worst $register $limit]
  } elseif {$worst > $limit} {
    puts [format "spares: %s is %.2f um from %s, over the base's %g um" $kind $worst $register $limit]
  }
}

if {$misses} {
  puts "spares: $misses misses"
  exit 1
}
if {$binding} {
  puts [format "spares: every register within %g um of a spare of each kind" $limit]
} else {
  puts "spares: the free spares' reach is reported only"
}
