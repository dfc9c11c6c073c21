source [file join [file dirname [info script]] .. flow common.tcl]

load_stage edit
load_corners $func_sdc
apply_padding
set ::clock_tree_built 1
read_sdc_checked $func_sdc

set block [ord::get_db_block]
set dir [stage_dir final]
source tools/layout_hooks.tcl

# The vias into macro pins are the base's, and the trunk must come through
# unchanged.
file mkdir $build/groute
file copy -force $::env(BASE_BUILD)/groute/pin_vias.txt $build/groute/pin_vias.txt
set pin_vias [read_pin_vias]
set trunk_before [trunk_wires]
puts [format "eco: clock trunk before, %d nets with %.1f um below met4 beyond the pin allowance" {*}[trunk_low_length $trunk_before]]

proc extract {dir tag} {
  foreach corner {slow fast} spef [extract_routed $dir $tag {slow fast}] {
    read_spef -corner $corner $spef
  }
  read_sdc_checked $::func_sdc
  check_annotation
}

# the new cells and every net that the edit changed, from its list
set new_cells {}
set changed {}
set file [open $build/edit/changes.txt]
while {[gets $file line] >= 0} {
  lassign $line kind name
  if {$kind eq "cell"} {
    lappend new_cells [$block findInst $name]
  } else {
    lappend changed [$block findNet $name]
  }
}
close $file
puts "eco: [llength $new_cells] new cells, [llength $changed] nets to route again"

# Every path through a changed net is the ECO's own: its worst slack at
# either corner, and the slew and load misses on those nets
proc eco_figures {label} {
  set nets [get_nets [lmap net $::changed {$net getName}]]
  set figures {}
  foreach kind {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $kind -through $nets -format end -group_path_count 1
    set report [sta::redirect_string_end]
    set slacks [lmap {- slack} [regexp -all -line -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $report] {set slack}]
    if {[llength $slacks] == 0} {
      error "no $kind path through the changed nets"
    }
    lappend figures [tcl::mathfunc::min {*}$slacks]
  }
  set misses 0
  unset_case_analysis [get_ports test_mode]
  foreach net $nets {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -net $net
    set report [sta::redirect_string_end]
    incr misses [regexp -all -line {\(VIOLATED\)} $report]
  }
  set_case_analysis 0 [get_ports test_mode]
  lappend figures $misses
  puts [format "eco: %s, ECO paths setup %.3f ns, hold %.3f ns, %d slew or load misses; whole block setup %.3f ns, hold %.3f ns" \
    $label {*}$figures [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  return $figures
}

# The changed nets lose their wires inside the router's incremental mode,
# and a pin of each is joined again, which marks the net for it. A changed
# net into a macro pin on a reserved track takes its via first, as in the
# base's routes.
proc route_changed {dir tag} {
  global_route -start_incremental
  foreach net $::changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  set drawn [draw_pin_vias $::pin_vias]
  detailed_route_around_trunk $dir $tag -output_drc $dir/violations_$tag.rpt -droute_end_iter 64 -verbose 1
  release_pin_vias $drawn
  set violations [route_violations $dir/violations_$tag.rpt]
  puts "eco: [dict size $drawn] changed nets took vias into macro pins, $violations violations after routing"
  if {$violations} {
    error "the router left $violations violations on the changed nets"
  }
}

route_changed $dir route
extract $dir routed
lassign [eco_figures "routed"] setup hold slews

# Rounds on the ECO's own paths, up to eco_rounds, while one misses the
# margins of the base's ECO stage. Base cells and nets are held still and
# locked, so that repairs add cells only on the changed nets.
set rounds 0
while {$rounds < $eco_rounds && ($setup < $setup_margin || $hold < $hold_margin || $slews > 0)} {
  incr rounds
  set changed_names [lmap net $changed {$net getName}]
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getName] ni $changed_names && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {$inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
    }
  }
  set before [dict keys $statuses]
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
  foreach object $held {
    $object setDoNotTouch 0
  }
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst [$block getInsts] {
    if {![dict exists $statuses [$inst getName]]} {
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ni $changed && [$net getSigType] ni {POWER GROUND}} {
          lappend changed $net
        }
      }
      puts "eco: round $rounds added [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  check_placement -verbose
  global_connect
  route_changed $dir round_$rounds
  extract $dir round_$rounds
  lassign [eco_figures "round $rounds"] setup hold slews
}
puts "eco: $rounds repair rounds, [llength $new_cells] new cells, [llength $changed] changed nets"

# The open antenna checker, which sign-off runs, on the whole layout. The
# changed nets are short, and a miss stops the stage.
# The check looks for its own script beside the running one, which here
# stands among the flow's.
set script [info script]
info script [file join [file dirname $script] .. flow route.tcl]
set pins [open_antenna_pins $dir antenna]
info script $script
puts "eco: open antenna check, [llength $pins] pins"
if {[llength $pins]} {
  error "the open antenna check fails [llength $pins] pins: [lrange $pins 0 9]"
}

set trunk_after [trunk_wires]
set moved [moved_trunk_nets $trunk_before $trunk_after]
if {[llength $moved]} {
  error "the ECO moved clock trunk nets: $moved"
}
puts [format "eco: clock trunk after, %d nets with %.1f um below met4 beyond the pin allowance" {*}[trunk_low_length $trunk_after]]

set through [get_pins -of_objects [get_nets [lmap net $changed {$net getName}]]]
report_checks -path_delay max -through $through -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $dir/eco_paths.txt
report_checks -path_delay min -through $through -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $dir/eco_hold_paths.txt

# what the ECO added and changed, for its record
set file [open $dir/changes.txt w]
foreach cell $new_cells {
  puts $file [list cell [$cell getName] [[$cell getMaster] getName]]
}
foreach net $changed {
  puts $file [list net [$net getName]]
}
close $file

# the netlist as handed over, before the fill cells join it
write_verilog $dir/pfit.v

filler_placement $fill_masters
global_connect
check_placement -verbose
report_utilization $dir
check_flow

save_stage final def
