source [file join [file dirname [info script]] procedures.tcl]

set metal_route_script [file normalize [info script]]

# layers that a metal-only revision may remake
set metal_eco_layers {li1 mcon met1 via met2 via2 met3 via3 met4}

# boxes of a via placed at x y, by layer, cut layers included
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# every shape of a net, routed and special, as {layer x0 y0 x1 y1}
proc net_wiring {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[via_boxes $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[via_boxes $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# wiring of every net: net name -> layer -> sorted boxes
proc wire_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    set layers {}
    foreach shape [net_wiring $net] {
      dict lappend layers [lindex $shape 0] [lrange $shape 1 end]
    }
    dict for {layer boxes} $layers {
      dict set layers $layer [lsort $boxes]
    }
    dict set snapshot [$net getName] $layers
  }
  return $snapshot
}

# nets whose wiring differs between two snapshots: {net {layers}}
proc wire_changes {before after} {
  set changes {}
  dict for {name layers} $after {
    if {![dict exists $before $name]} {
      if {[dict size $layers]} {
        lappend changes [list $name [lsort [dict keys $layers]]]
      }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $layers} {
      continue
    }
    set differ {}
    foreach layer [lsort -unique [concat [dict keys $old] [dict keys $layers]]] {
      set a [expr {[dict exists $old $layer] ? [dict get $old $layer] : {}}]
      set b [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : {}}]
      if {$a ne $b} {
        lappend differ $layer
      }
    }
    lappend changes [list $name $differ]
  }
  dict for {name layers} $before {
    if {![dict exists $after $name] && [dict size $layers]} {
      lappend changes [list $name [lsort [dict keys $layers]]]
    }
  }
  return [lsort -index 0 $changes]
}

# boxes of one layer in the second list and not in the first
proc new_boxes {before after} {
  set old {}
  foreach box $before {
    dict set old $box 1
  }
  lmap box $after {
    if {[dict exists $old $box]} continue
    set box
  }
}

# New met4 of the given nets that lies on a reserved track outside the
# macros, counted as the rule report counts it: {net box}
proc reserved_track_shapes {before after names} {
  set block [ord::get_db_block]
  set met4 [[ord::get_db_tech] findLayer $::reserved_layer]
  set half_width [expr {[$met4 getWidth] / 2}]
  set tracks [reserved_tracks]
  set first [lindex $tracks 0]
  set step [expr {[$met4 getPitchX] * $::reserved_period}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach name $names {
    set old [expr {[dict exists $before $name $::reserved_layer] ? [dict get $before $name $::reserved_layer] : {}}]
    set new [expr {[dict exists $after $name $::reserved_layer] ? [dict get $after $name $::reserved_layer] : {}}]
    foreach box [new_boxes $old $new] {
      lassign $box x0 y0 x1 y1
      set k [expr {int(floor(double($x0 - $half_width - $first) / $step))}]
      for {} {$first + $k * $step - $half_width < $x1} {incr k} {
        set x [expr {$first + $k * $step}]
        if {$k < 0 || $x + $half_width <= $x0} {
          continue
        }
        set covered 0
        foreach macro $macros {
          lassign $macro mx0 my0 mx1 my1
          if {$x >= $mx0 && $x <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend found [list $name $box]
        }
      }
    }
  }
  return $found
}

# The wiring of a metal-only ECO: only the given nets may differ, only on
# the layers that the revision remakes, with no new met4 on a reserved
# track. Returns the nets that differ with their layers.
proc check_metal_eco {before after names} {
  set changes [wire_changes $before $after]
  set others {}
  set layers {}
  foreach change $changes {
    lassign $change name differ
    if {$name ni $names} {
      lappend others $name
    }
    foreach layer $differ {
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  if {[llength $others]} {
    error "the wiring of [llength $others] nets outside the ECO changed: [lrange $others 0 9]"
  }
  set outside [lmap layer $layers {
    if {$layer in $::metal_eco_layers} continue
    set layer
  }]
  if {[llength $outside]} {
    error "the ECO changed layers that a metal-only revision keeps: $outside"
  }
  set reserved [reserved_track_shapes $before $after $names]
  if {[llength $reserved]} {
    error "[llength $reserved] new $::reserved_layer shapes lie on reserved tracks, the first [lindex $reserved 0]"
  }
  puts "eco: [llength $changes] nets rerouted on [lsort $layers], none on a reserved track"
  return $changes
}

# every cell with its master, place, orientation and status
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc check_cells {before after} {
  set changed {}
  dict for {name cell} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
      lappend changed $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "[llength $changed] cells were added, removed, moved or resized: [lrange $changed 0 9]"
  }
  puts "eco: [dict size $after] cells as before"
}

# Pins that a net's wire touches on their own layer, from a grid of the
# cells for speed. A pin of another net, or of none, means the wire still
# runs to a pin that the edit took from the net.
proc cell_grid {size} {
  set grid {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $size}]} {$i <= [$box xMax] / $size} {incr i} {
      for {set j [expr {[$box yMin] / $size}]} {$j <= [$box yMax] / $size} {incr j} {
        dict lappend grid "$i $j" $inst
      }
    }
  }
  return $grid
}

proc foreign_pins {net grid size} {
  set shapes {}
  foreach shape [net_wiring $net] {
    if {[lindex $shape 0] in {li1 met1}} {
      lappend shapes $shape
    }
  }
  set insts {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
      for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
        if {[dict exists $grid "$i $j"]} {
          foreach inst [dict get $grid "$i $j"] {
            dict set insts $inst 1
          }
        }
      }
    }
  }
  set foreign {}
  foreach inst [dict keys $insts] {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin [$mpin getGeometry] {
          set rect [odb::Rect [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
          $transform apply $rect
          set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          set layer [[$pin getTechLayer] getName]
          foreach shape $shapes {
            if {[lindex $shape 0] eq $layer && [touches [lrange $shape 1 end] $box]} {
              lappend foreign "[$inst getName]/[[$iterm getMTerm] getName]"
            }
          }
        }
      }
    }
  }
  return [lsort -unique $foreign]
}

# A held net becomes special, with its routed shapes as special wires, so
# that the router neither moves it nor routes it, and dont_touch, so that
# antenna repair leaves it alone.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  $net setDoNotTouch 1
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

proc special_box_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}

# Scratch session, from the DEF of the edited design. Every net but the
# changed ones is held, the changed nets named in the list of rerouted
# nets lose their wires, and the changed nets are routed on the signal
# layers. Their wires are written out for the design.
proc route_apart {def changed rerouted jumpers wires report} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]

  set routed {}
  foreach name $changed {
    dict set routed $name 1
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    hold_net $net
    incr held
  }
  set special_boxes [special_box_count]
  set nets {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the scratch design"
    }
    lappend nets $net
    if {$name in $rerouted && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $held nets held as special wiring, [llength $nets] routed, [llength $rerouted] of them anew"

  # a rerouted net into a macro pin on or beside a reserved track takes
  # its via into the pin first, as in the base
  set pin_vias {}
  if {[llength $rerouted]} {
    set pin_vias [lmap entry [read_pin_vias] {
      set net [[lindex $entry 0] getNet]
      if {$net eq "NULL" || [$net getName] ni $rerouted} continue
      set entry
    }]
  }
  set drawn [draw_pin_vias $pin_vias]

  lassign [split $::signal_layers -] bottom top
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  global_route -critical_nets_percentage 0
  set options [list -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas -no_timing \
    -droute_end_iter 64 -verbose 1]
  detailed_route -output_drc $report {*}$options
  # The open checker reads other diffusion areas than the router, so a net
  # that it fails takes bridges up to a higher layer with the flow's margin.
  if {$jumpers} {
    repair_antennas $::diode_master -jumper_only -ratio_margin $::antenna_margin
    detailed_route -output_drc $report {*}$options
  }
  release_pin_vias $drawn

  if {[llength [$block getInsts]] != $cells} {
    error "the scratch route changed the number of cells from $cells to [llength [$block getInsts]]"
  }
  if {[special_box_count] != $special_boxes} {
    error "the scratch route changed the held wiring from $special_boxes to [special_box_count] shapes"
  }
  write_clock_wires $nets $wires
  puts "eco: [llength $nets] nets routed apart, [route_violations $report] violations"
}

# The changed nets are routed in a scratch session in which every other
# net is special wiring, and their wires replace their own in the design.
# A net whose wire still touches a pin that the edit took away is routed
# anew, and with jumpers every net is. Returns the nets routed anew.
proc route_metal {nets dir tag {jumpers 0}} {
  set block [ord::get_db_block]
  set size [dbu 20.0]
  set grid [cell_grid $size]
  set rerouted {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {$jumpers || [llength [foreign_pins $net $grid $size]]} {
      lappend rerouted [$net getName]
    }
  }

  write_def $dir/$tag.def
  set wires $dir/$tag.wires
  set report $dir/violations_$tag.rpt
  file delete $wires $report
  set script [open $dir/$tag.tcl w]
  puts $script [list source $::metal_route_script]
  puts $script [list route_apart $dir/$tag.def [lmap net $nets {$net getName}] $rerouted $jumpers $wires $report]
  close $script
  set start [clock seconds]
  if {[catch {exec {*}$::env(LAYOUT_COMMAND) $dir/$tag.tcl > $dir/$tag.log 2>@1} message]} {
    error "the scratch route failed ($message), see $dir/$tag.log"
  }
  file delete $dir/$tag.def

  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_clock_wires $wires
  set violations [route_violations $report]
  puts "eco: [llength $nets] nets routed apart in [expr {[clock seconds] - $start}] s, [llength $rerouted] anew, $violations violations"
  if {$violations} {
    error "the router left $violations violations on the changed nets, see $report"
  }
  return $rerouted
}

# pins that the open antenna checker fails on the whole layout
proc antenna_pins {dir tag} {
  set script [info script]
  info script [file join $::flow_dir route.tcl]
  set failed [catch {open_antenna_pins $dir $tag} pins]
  info script $script
  if {$failed} {
    error $pins
  }
  return $pins
}

# A changed net that the open checker fails is routed again with bridges
# up to a higher layer, since no cell may be added. Returns the nets
# mended.
proc mend_antennas_by_layer {nets dir tag} {
  set names [lmap net $nets {$net getName}]
  set failing {}
  set others {}
  foreach pin [antenna_pins $dir $tag] {
    set net [[pin_iterm $pin] getNet]
    if {[$net getName] in $names} {
      if {$net ni $failing} {
        lappend failing $net
      }
    } else {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    error "the open antenna check fails [llength $others] pins off the changed nets: [lrange $others 0 9]"
  }
  puts "eco: open antenna check, [llength $failing] changed nets fail"
  if {[llength $failing] == 0} {
    return {}
  }
  route_metal $failing $dir ${tag}_bridged 1
  set left [antenna_pins $dir ${tag}_after]
  if {[llength $left]} {
    error "the open antenna check still fails [llength $left] pins after bridging: [lrange $left 0 9]"
  }
  puts "eco: open antenna check passes after bridging [llength $failing] nets"
  return $failing
}
