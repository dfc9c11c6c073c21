source [file join [file dirname [info script]] common.tcl]

load_stage route
load_corners $func_sdc
apply_padding
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set block [ord::get_db_block]
set dir [stage_dir eco]

# Extracted wires at both corners. The constraints are read again on them,
# because the port budgets count from the register whose clock arrival is
# nearest the mean, which sign-off picks on its extracted wires too.
proc extract {dir tag} {
  foreach corner {slow fast} spef [extract_routed $dir $tag {slow fast}] {
    read_spef -corner $corner $spef
  }
  read_sdc_checked $::func_sdc
  check_annotation
}

# test_mode is held still by the constraints, and the timer would skip its
# net, so it is freed while the limits are read
proc slew_misses {} {
  unset_case_analysis [get_ports test_mode]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  set_case_analysis 0 [get_ports test_mode]
  return [regexp -all -line {\(VIOLATED\)} $report]
}

# cells that drive a pin over its slew limit
proc slew_miss_drivers {} {
  unset_case_analysis [get_ports test_mode]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_case_analysis 0 [get_ports test_mode]
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
    if {[catch {pin_iterm $name} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getInst] 1
    }
  }
  return [dict keys $drivers]
}

proc antenna_misses {} {
  sta::redirect_string_begin
  check_antennas
  set report [sta::redirect_string_end]
  if {[regexp {Found (\d+) net violations} $report -> count]} {
    return $count
  }
  return 0
}

proc figures {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slews [slew_misses]
  set antennas [antenna_misses]
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew or load misses, %d antenna nets" \
    $label $setup $hold $slews $antennas]
  return [list $setup $hold $slews $antennas]
}

extract $dir before
lassign [figures "routed"] setup hold slews antennas

# The trunk was balanced and routed alone before the signal nets, and no
# round here may move its wires.
set trunk_before [trunk_wires]
# A net into a macro pin that a round changes is routed again whole, and
# takes its via into the pin again first.
set pin_vias [read_pin_vias]
proc pin_via_nets {} {
  set nets {}
  foreach entry $::pin_vias {
    set net [[lindex $entry 0] getNet]
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $nets
}
proc redraw_pin_vias {} {
  set block [ord::get_db_block]
  dict for {name pins} [pin_via_nets] {
    if {![dict exists $::pin_via_pins $name] || [dict get $::pin_via_pins $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return [draw_pin_vias $::pin_vias]
}
set pin_via_pins [pin_via_nets]
puts [format "eco: clock trunk before, %d nets with %.1f um below met4 beyond the pin allowance" {*}[trunk_low_length $trunk_before]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/paths_before.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/hold_before.txt

# Rounds on the routed database, up to eco_rounds, while anything misses
# the margins on setup, slew, load and hold that the earlier stages aimed
# at. The balance on the routed tree moves launch and capture by up to
# 0.3 ns after the last placed repair, which left the detector 0.23 ns
# above zero against the 0.35 aimed at (layout run D). Cells
# that stand are locked, so that only new and resized cells move, and the
# router takes up the nets that the repair touched.
source tools/layout_hooks.tcl

set rounds 0
while {$rounds < $eco_rounds && ($setup < $setup_margin || $hold < $hold_margin || $slews > 0 || $antennas > 0)} {
  incr rounds
  # A slew miss that a round of buffering left stands at its driver's own
  # output (a nor4_1 at 0.66 ns in the square layout), so from the second
  # round such drivers stay free for the repair to resize.
  set free {}
  if {$rounds > 1 && $slews > 0} {
    foreach inst [slew_miss_drivers] {
      dict set free $inst 1
    }
    puts "eco: round $rounds, [dict size $free] drivers of slew misses left free to be resized"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  # repairs only for what misses, since every cell they add makes the router
  # move wires
  if {$slews > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_pin_swap
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # a new cell beside a locked one can leave that one short of its padding,
  # which only a free pass of the legalizer mends
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  # antenna repair would take the trunk's nets too, so it runs while they
  # stand aside
  set drawn [redraw_pin_vias]
  with_trunk_aside $dir eco_$rounds {
    if {$antennas > 0} {
      repair_antennas $diode_master -ratio_margin $antenna_margin
      detailed_placement
      global_connect
    }
    detailed_route -output_drc $dir/violations_$rounds.rpt -droute_end_iter 64 -verbose 0
  }
  release_pin_vias $drawn
  set pin_via_pins [pin_via_nets]
  if {[route_violations $dir/violations_$rounds.rpt]} {
    detailed_route -output_drc $dir/violations_${rounds}_mended.rpt -droute_end_iter 64 -verbose 0
  }
  extract $dir round_$rounds
  set before [list $setup $hold $slews $antennas]
  lassign [figures "round $rounds"] setup hold slews antennas
  if {[list $setup $hold $slews $antennas] eq $before} {
    break
  }
}

# The router's antenna check passes long met5 clock wires into small gates
# that the open checker, which sign-off runs, fails on the side-area ratio.
# The clock balance stage mends the trunk's nets, so a pin here lies on a
# signal net.
set diodes 0
set resized 0
for {set pass 0} {$pass <= $antenna_passes} {incr pass} {
  set pins [open_antenna_pins $dir antenna_open]
  puts "eco: open antenna check, [llength $pins] pins"
  if {[llength $pins] == 0 || $pass == $antenna_passes} {
    break
  }
  set trunk {}
  foreach net [clock_trunk_nets] {
    dict set trunk [$net getName] 1
  }
  foreach name $pins {
    set net [[[pin_iterm $name] getNet] getName]
    if {[dict exists $trunk $net]} {
      error "the open antenna check fails clock trunk net $net, which the clock balance stage did not mend"
    }
  }
  global_route -start_incremental
  lassign [mend_antenna_pins $pins] changed added
  incr resized [expr {[llength $changed] - $added}]
  incr diodes $added
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  set drawn [redraw_pin_vias]
  detailed_route_around_trunk $dir antenna_$pass -output_drc $dir/violations_antenna_$pass.rpt -droute_end_iter 64 -verbose 0
  release_pin_vias $drawn
  set pin_via_pins [pin_via_nets]
  if {[route_violations $dir/violations_antenna_$pass.rpt]} {
    detailed_route -output_drc $dir/violations_antenna_${pass}_mended.rpt -droute_end_iter 64 -verbose 0
  }
}
puts "eco: $resized cells resized or buffered and $diodes diodes for the open antenna check"
if {$diodes || $resized} {
  extract $dir antenna
  figures "after the antenna fixes"
}

# The router accepts some ways into a macro pin along the macro's edge that
# the layout-wide rule check, which sign-off runs, finds too close to the
# macro's obstruction (at macros mirrored in y in the square layout). Each
# such net is routed again with the place of its marker closed on its
# layer. Markers against the flow's own obstructions are left out, since
# the final layout does not carry them, and so are the clock trunk's nets,
# whose wires stay as the balance left them: the other net of the marker
# is routed again.
proc signal_drc_markers {report} {
  drt::check_drc -output_file $report
  set trunk {}
  foreach net [clock_trunk_nets] {
    dict set trunk [$net getName] 1
  }
  set markers {}
  set file [open $report]
  set sources ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      if {[string match *obstruction:* $sources]} {
        continue
      }
      set found 0
      set on_trunk 0
      foreach name [regexp -all -inline {net:\S+} $sources] {
        set net [[ord::get_db_block] findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[dict exists $trunk [$net getName]]} {
          set on_trunk 1
          continue
        }
        lappend markers [list $net $layer $x0 $y0 $x1 $y1]
        set found 1
      }
      if {$on_trunk && !$found} {
        puts "eco: layout rule check, a marker on $layer at ($x0, $y0) has no net to route again ($sources)"
      }
    }
  }
  close $file
  return $markers
}

set mended 0
for {set pass 0} {$pass < $drc_passes} {incr pass} {
  set markers [signal_drc_markers $dir/drc_$pass.rpt]
  puts "eco: layout rule check, [llength $markers] markers on signal nets"
  if {[llength $markers] == 0} {
    break
  }
  global_route -start_incremental
  set closed {}
  foreach marker $markers {
    lassign $marker net layer x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer]
    # closed by the spacing to a wide shape around the marker, short of the
    # net's own pins, so that the way in must come straight onto the pin
    set grow [$layer findV55Spacing [dbu 10.0] 0]
    set box [list [expr {[dbu $x0] - $grow}] [expr {[dbu $y0] - $grow}] [expr {[dbu $x1] + $grow}] [expr {[dbu $y1] + $grow}]]
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      lassign $box bx0 by0 bx1 by1
      if {[$pin xMin] >= $bx1 || [$pin xMax] <= $bx0 || [$pin yMin] >= $by1 || [$pin yMax] <= $by0} {
        continue
      }
      if {[$pin xMin] >= [dbu $x1]} {
        lset box 2 [$pin xMin]
      } elseif {[$pin xMax] <= [dbu $x0]} {
        lset box 0 [$pin xMax]
      } elseif {[$pin yMin] >= [dbu $y1]} {
        lset box 3 [$pin yMin]
      } else {
        lset box 1 [$pin yMax]
      }
    }
    lappend closed [odb::dbObstruction_create $block $layer {*}$box]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] routed again clear of [$layer getName] at ($x0, $y0)"
    incr mended
  }
  global_route -end_incremental
  set drawn [redraw_pin_vias]
  detailed_route_around_trunk $dir drc_$pass -output_drc $dir/violations_drc_$pass.rpt -droute_end_iter 64 -verbose 0
  release_pin_vias $drawn
  set pin_via_pins [pin_via_nets]
  foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
  }
}
if {$mended} {
  extract $dir drc
  figures "after the rule check"
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
check_antennas > $dir/antennas.txt
puts "eco: $rounds rounds"

set trunk_after [trunk_wires]
puts [format "eco: clock trunk after, %d nets with %.1f um below met4 beyond the pin allowance" {*}[trunk_low_length $trunk_after]]
set moved [moved_trunk_nets $trunk_before $trunk_after]
if {[llength $moved]} {
  error "the ECO moved clock trunk wires: [llength $moved] nets changed, the first [lrange $moved 0 4]"
}

check_flow
save_stage eco def verilog
