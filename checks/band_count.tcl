source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(COUNT_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set macros [find_macros]
set spans [band_spans $macros]
set boxes [macro_row_boxes $macros]
set columns [llength [lindex $boxes 0]]

proc band_at {y} {
  set index 0
  foreach span $::spans {
    if {$y <= [lindex $span 1]} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
}

# Each macro pin on a net with another pin leaves its macro into the band
# that its edge faces, or, from a side edge, along the gap beside the row
# into the nearer band. A net counts once in each band and column.
set counts {}
set sides {}
dict for {position inst} $macros {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column 0
  foreach other [lindex $boxes 0] {
    if {$centre_x > [lindex $other 1]} {
      incr column
    }
  }
  set row [band_at [$box yMin]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin yMax] >= [$box yMax]} {
      set band [expr {$row + 1}]
      set side edge
    } elseif {[$pin yMin] <= [$box yMin]} {
      set band $row
      set side edge
    } else {
      set below [expr {$y - [$box yMin]}]
      set above [expr {[$box yMax] - $y}]
      set band [expr {$below < $above ? $row : $row + 1}]
      # a side edge faces the die's edge at the ends of a row, a channel elsewhere
      set west [expr {[$pin xMin] <= [$box xMin]}]
      set side [expr {($west && $column == 0) || (!$west && $column == $columns - 1) ? "outer" : "inner"}]
    }
    dict set counts "$band $column" [$net getName] 1
    dict set sides "$band $column $side" [$net getName] 1
  }
}

# the pass-through crosses every column in its band
set trace_index [lsearch -exact $band_names $trace_band]
set trace_nets 0
foreach bterm [$block getBTerms] {
  if {[string match trace_in_* [$bterm getName]]} {
    incr trace_nets
  }
}

set file [open $::env(COUNT_REPORT) w]
puts $file [format "%-8s %8s %6s %6s %6s %6s %6s %6s %10s %10s" band height column nets edge inner outer pass met3_um both_um]
set total 0
set index -1
foreach name $band_names span $spans {
  incr index
  set height [um [expr {[lindex $span 1] - [lindex $span 0]}]]
  for {set column 0} {$column < $columns} {incr column} {
    set nets [expr {[dict exists $counts "$index $column"] ? [dict size [dict get $counts "$index $column"]] : 0}]
    set edge [expr {[dict exists $sides "$index $column edge"] ? [dict size [dict get $sides "$index $column edge"]] : 0}]
    set inner [expr {[dict exists $sides "$index $column inner"] ? [dict size [dict get $sides "$index $column inner"]] : 0}]
    set outer [expr {[dict exists $sides "$index $column outer"] ? [dict size [dict get $sides "$index $column outer"]] : 0}]
    set pass [expr {$index == $trace_index ? $trace_nets : 0}]
    set all [expr {$nets + $pass}]
    # horizontal tracks a um of band: met3 alone, and met3 with met1 at
    # the router's adjustments
    set met3 [expr {$all * 0.68}]
    set both [expr {$all / ((1 - 0.1) / 0.68 + (1 - 0.3) / 0.34)}]
    puts $file [format "%-8s %8.2f %6d %6d %6d %6d %6d %6d %10.1f %10.1f" $name $height $column $nets $edge $inner $outer $pass $met3 $both]
    incr total $nets
  }
}
close $file
puts "count: $total macro nets over [llength $band_names] bands and $columns columns, $trace_nets pass-through nets in the $trace_band band"
if {$total == 0} {
  error "no macro net found"
}
