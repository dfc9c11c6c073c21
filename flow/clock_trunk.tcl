# clock port and polarity behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
  set inverted [string match *_N [[$iterm getMTerm] getName]]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
      break
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      # through a buffer or inverter, or along the clock input of a gate
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [$input isClocked]} {
        set next [$input getNet]
      }
    }
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set net $next
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer trees for nets with loads all over the die: the loads are split in
# halves across the longer side until a group fits one buffer, level by level
# up to the driver. Each buffer stands on the member nearest its group's
# centre, where there is always a row.
proc bisect {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [centre [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [centre [$pin getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [centre [$pin getInst]] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [bisect $low $fanout] [bisect $high $fanout]]
}

proc buffer_group {pins master name} {
  set xs 0
  set ys 0
  foreach pin $pins {
    lassign [centre [$pin getInst]] x y
    incr xs $x
    incr ys $y
  }
  set cx [expr {$xs / [llength $pins]}]
  set cy [expr {$ys / [llength $pins]}]
  set nearest [lindex $pins 0]
  set distance 1e18
  foreach pin $pins {
    lassign [centre [$pin getInst]] x y
    if {abs($x - $cx) + abs($y - $cy) < $distance} {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      set nearest $pin
    }
  }
  lassign [centre [$nearest getInst]] x y
  set buffer [insert_buffer -buffer_cell $master -load_pins [lmap pin $pins {sta::db_to_sta_pin $pin}] \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_property $buffer full_name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# builds the tree over the given load pins of one net and returns the number
# of buffers at each level, from the driver down
proc buffer_tree {loads leaf_master master name} {
  set level 0
  set sizes {}
  while {[llength $loads] > $::tree_fanout} {
    set inputs {}
    set fanout [expr {$level == 0 ? $::tree_leaf_fanout : $::tree_fanout}]
    foreach group [bisect $loads $fanout] {
      lappend inputs [buffer_group $group [expr {$level == 0 ? $leaf_master : $master}] ${name}_$level]
    }
    lappend sizes [llength $inputs]
    set loads $inputs
    incr level
  }
  return [lreverse $sizes]
}

# Nets of the clock network above the leaf buffers: traced from the clock
# ports through buffers, inverters and the clock inputs of gates, keeping
# every net that reaches no register or macro clock pin.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set frontier [lmap name [list $::core_clock $::ring_clock] {[$block findBTerm $name] getNet}]
  set seen {}
  set trunk {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter] || $gate)} {
        if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {[$iterm isClocked] || [$master isBlock]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

# wires of the clock trunk's own routing pass, written as the operations of
# the database's wire encoding, back into the design
proc read_clock_wires {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $path]
  set nets 0
  while {[gets $file line] >= 0} {
    set args [lassign $line op]
    switch $op {
      net {
        set net [$block findNet [lindex $args 0]]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
          error "clock trunk net [lindex $args 0] is missing or already routed"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set ids {}
        incr nets
      }
      path {
        $encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1]
      }
      junction {
        $encoder newPath [dict get $ids [lindex $args 0]] [lindex $args 1]
      }
      point {
        lassign $args id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      end {
        $encoder end
      }
      default {
        error "unknown wire operation $op"
      }
    }
  }
  close $file
  return $nets
}

# Met4 that a via landing keeps clear of: straps, obstructions and macros,
# as {x0 y0 x1 y1}
proc met4_blockages {} {
  set block [ord::get_db_block]
  set met4 [[ord::get_db_tech] findLayer met4]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $met4} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A pin box moved by dx has a landing when a met4 track clear of every
# blockage lies within the rule's allowance around it, less half a pad.
proc pin_has_landing {box dx blockages} {
  lassign $box x0 y0 x1 y1
  set met4 [[ord::get_db_tech] findLayer met4]
  set pitch [$met4 getPitchX]
  set offset [expr {[[[ord::get_db_block] getDieArea] xMin] + [$met4 getOffsetX]}]
  set reach [dbu $::rule_pin_access]
  set inset [dbu $::clock_landing_inset]
  set clear [expr {[dbu $::clock_landing_half_width] + [$met4 getSpacing]}]
  set low [expr {$x0 + $dx - $reach + $inset}]
  set high [expr {$x1 + $dx + $reach - $inset}]
  for {set track [expr {$offset + int(ceil(double($low - $offset) / $pitch)) * $pitch}]} {$track <= $high} {incr track $pitch} {
    set free 1
    foreach blockage $blockages {
      lassign $blockage bx0 by0 bx1 by1
      if {$by1 < $y0 - $reach || $by0 > $y1 + $reach} {
        continue
      }
      if {$track + $clear > $bx0 && $track - $clear < $bx1} {
        set free 0
        break
      }
    }
    if {$free} {
      return 1
    }
  }
  return 0
}

# Trunk cells move by whole sites until a free met4 track lies over each of
# their trunk pins, since a pin under a strap or beside a reserved track
# otherwise reaches its via stack on met1 to met3, beyond the allowance.
# They are then locked, and the legalizer moves the other cells around them.
proc align_trunk_cells {insts {extra {}}} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set all_blockages [concat [met4_blockages] $extra]
  set trunk {}
  foreach net [clock_trunk_nets] {
    dict set trunk [$net getName] 1
  }

  # places that stay taken: fixed and locked cells, and every trunk cell,
  # each with the sites that its padding keeps free
  set padded {}
  foreach name [concat [padded_masters] $::npc_masters [list $::diode_master]] {
    dict set padded $name $site
  }
  # cells locked by an earlier alignment are aligned again
  set movers {}
  foreach inst $insts {
    dict set movers [$inst getName] 1
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set taken {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getMaster] isBlock] || !($status in {FIXED LOCKED FIRM} || [dict exists $movers [$inst getName]])} {
      continue
    }
    set box [$inst getBBox]
    set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site : 0}]
    dict set taken [$box yMin] [$inst getName] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set kept 0
  set moved 0
  set missed {}
  foreach inst $insts {
    # a new cell takes the orientation of its row
    set y [[$inst getBBox] yMin]
    if {[dict exists $rows $y]} {
      set orient [lindex [dict get $rows $y] 0 2]
      if {[$inst getOrient] ni [expr {$orient eq "R0" ? {R0 MY} : {MX R180}}]} {
        set location [$inst getLocation]
        $inst setOrient $orient
        $inst setLocation {*}$location
      }
    }
    set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site : 0}]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $trunk [$net getName]]} {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set box [$inst getBBox]
    set y [$box yMin]
    set left [$box xMin]
    set right [$box xMax]
    set span [dbu 30.0]
    set blockages [lmap blockage $all_blockages {
      if {[lindex $blockage 2] < $left - $span || [lindex $blockage 0] > $right + $span} continue
      set blockage
    }]
    # A free place over a landing, or failing that the nearest free place.
    # Taps and locked trunk cells held every landing place of some cells in
    # their own row, so the rows above and below are tried after it.
    set found ""
    set landed 0
    set found_dy 0
    foreach dy [list 0 $row_height [expr {-$row_height}]] {
      set row_y [expr {$y + $dy}]
      set row_pins [lmap pin $pins {lassign $pin px0 py0 px1 py1; list $px0 [expr {$py0 + $dy}] $px1 [expr {$py1 + $dy}]}]
      for {set step 0} {$step <= 4 * $::clock_align_sites && !$landed} {incr step} {
        foreach sign [expr {$step ? "1 -1" : "1"}] {
          set dx [expr {$sign * $step * $site}]
          set x0 [expr {$left + $dx}]
          set x1 [expr {$right + $dx}]
          set inside 0
          foreach row [expr {[dict exists $rows $row_y] ? [dict get $rows $row_y] : {}}] {
            if {$x0 >= [lindex $row 0] && $x1 <= [lindex $row 1]} {
              set inside 1
            }
          }
          if {!$inside} {
            continue
          }
          set free 1
          dict for {name span_x} [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            if {$name ne [$inst getName] && $x0 - $pad < [lindex $span_x 1] && $x1 + $pad > [lindex $span_x 0]} {
              set free 0
              break
            }
          }
          if {!$free} {
            continue
          }
          if {$found eq "" && $dy == 0} {
            set found $dx
          }
          if {$step > $::clock_align_sites} {
            continue
          }
          set landed 1
          foreach pin $row_pins {
            if {![pin_has_landing $pin $dx $blockages]} {
              set landed 0
              break
            }
          }
          if {$landed} {
            set found $dx
            set found_dy $dy
            break
          }
        }
        if {$found ne "" && $step >= $::clock_align_sites} {
          break
        }
      }
      if {$landed || ![llength $pins]} {
        break
      }
    }
    if {!$landed} {
      lappend missed [$inst getName]
    } elseif {$found == 0 && $found_dy == 0} {
      incr kept
    } else {
      incr moved
    }
    # with no free place near, the legalizer finds one
    if {$found eq ""} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {$found_dy != 0} {
      dict unset taken $y [$inst getName]
      lassign [$inst getLocation] x y0
      $inst setOrient [lindex [dict get $rows [expr {$y + $found_dy}]] 0 2]
      $inst setLocation [expr {$x + $found}] [expr {$y0 + $found_dy}]
      dict set taken [expr {$y + $found_dy}] [$inst getName] [list [expr {$left + $found - $pad}] [expr {$right + $found + $pad}]]
    } elseif {$found != 0} {
      lassign [$inst getLocation] x y0
      $inst setLocation [expr {$x + $found}] $y0
      dict set taken $y [$inst getName] [list [expr {$left + $found - $pad}] [expr {$right + $found + $pad}]]
    }
    $inst setPlacementStatus LOCKED
  }
  puts "clock: [llength $insts] trunk cells, $kept over a free met4 track, $moved moved to one, [llength $missed] without"
  if {[llength $missed]} {
    puts "clock: without a free met4 track: [lrange $missed 0 9]"
  }
  return [llength $missed]
}

# cells with a pin on the clock trunk
proc trunk_cells {} {
  set cells {}
  foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# routed shapes of a net as {layer xMin yMin xMax yMax}, a via by the box
# of each of its routing layers
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# The trunk's wires, net by net, and its length below met4 beyond the
# allowance at its own pins, counted as the rule report counts it
proc trunk_wires {} {
  set wires {}
  foreach net [clock_trunk_nets] {
    dict set wires [$net getName] [lsort [wire_shapes $net]]
  }
  return $wires
}

# Trunk cells with a pin whose way in runs below met4 beyond the allowance,
# each found as the pin nearest to such a piece of its net
proc low_landing_cells {wires} {
  set block [ord::get_db_block]
  set access [dbu $::rule_pin_access]
  set cells {}
  dict for {name shapes} $wires {
    set iterms [[$block findNet $name] getITerms]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni {li1 met1 met2 met3}} {
        continue
      }
      set nearest ""
      set best 1e18
      foreach iterm $iterms {
        set box [$iterm getBBox]
        if {$x0 >= [$box xMin] - $access && $x1 <= [$box xMax] + $access
            && $y0 >= [$box yMin] - $access && $y1 <= [$box yMax] + $access} {
          set nearest ""
          break
        }
        set gap [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax]) + max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
        if {$gap < $best} {
          set best $gap
          set nearest [$iterm getInst]
        }
      }
      if {$nearest ne "" && ![[$nearest getMaster] isBlock]} {
        dict set cells [$nearest getName] $nearest
      }
    }
  }
  return [dict values $cells]
}

proc trunk_low_length {wires} {
  set block [ord::get_db_block]
  set access [dbu $::rule_pin_access]
  set nets 0
  set total 0
  dict for {name shapes} $wires {
    set net [$block findNet $name]
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend pins [$bpin getBBox]
      }
    }
    set length 0
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni {li1 met1 met2 met3}} {
        continue
      }
      set near 0
      foreach box $pins {
        if {$x0 >= [$box xMin] - $access && $x1 <= [$box xMax] + $access
            && $y0 >= [$box yMin] - $access && $y1 <= [$box yMax] + $access} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr length [expr {max($x1 - $x0, $y1 - $y0)}]
      }
    }
    if {$length} {
      incr nets
      incr total $length
    }
  }
  return [list $nets [um $total]]
}

# Trunk nets left without wires are routed alone in a copy of the design,
# as in the routing stage, and their wires written back.
proc route_clock_trunk {dir tag {antennas 0}} {
  set unrouted 0
  foreach net [clock_trunk_nets] {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted == 0} {
    return 0
  }
  write_db $dir/clock_$tag.odb
  exec env CLOCK_ROUTE_DB=$dir/clock_$tag.odb CLOCK_ROUTE_WIRES=$dir/clock_$tag.txt CLOCK_ROUTE_ANTENNAS=$antennas \
    {*}$::env(LAYOUT_COMMAND) [file join [file dirname [info script]] clock_route.tcl] > $dir/clock_$tag.log 2>@1
  file delete $dir/clock_$tag.odb
  foreach net [clock_trunk_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_clock_wires $dir/clock_$tag.txt
  puts "clock: $unrouted trunk nets routed alone, beside the others"
  return $unrouted
}

# wires of the given nets, written as the operations of the database's wire
# encoding, which read_clock_wires takes back
proc write_clock_wires {nets path} {
  set file [open $path w]
  set decoder [odb::dbWireDecoder]
  set operations 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "clock trunk net [$net getName] was not routed"
    }
    puts $file [list net [$net getName]]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      switch $op {
        0 { puts $file [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
        1 { puts $file [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
        4 { puts $file [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
        5 { puts $file [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
        7 { puts $file [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
        8 { puts $file [list rect {*}[$decoder getRect]] }
        9 {
          set iterm [$decoder getITerm]
          puts $file [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        10 { puts $file [list bterm [[$decoder getBTerm] getName]] }
        12 { break }
        default { error "clock trunk net [$net getName]: wire operation $op is not written" }
      }
      incr operations
    }
    puts $file [list end]
  }
  close $file
  return $operations
}

# The detailed router moves the wires of any net in its way, whatever their
# type, so the trunk leaves the design while the other nets are routed. Its
# wires stand in as obstructions of the same shapes, cut layers included,
# and its pins stay unconnected. The nets then take their pins and wires
# back, and the obstructions go.
proc detailed_route_around_trunk {dir tag args} {
  with_trunk_aside $dir $tag [list detailed_route {*}$args]
}

proc with_trunk_aside {dir tag body} {
  set block [ord::get_db_block]
  set trunk [lmap net [clock_trunk_nets] {
    if {[$net getWire] eq "NULL"} {
      error "clock trunk net [$net getName] has no wire"
    }
    set net
  }]
  write_clock_wires $trunk $dir/trunk_$tag.txt
  set before [trunk_wires]

  # a port's own pin keeps its wire's shapes off it, since the pin, left
  # without its net, would meet them
  set obstructions {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $trunk {
    set ports {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend ports [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set boxes {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach box $boxes {
      set on_port 0
      foreach port $ports {
        if {[touches [lrange $box 1 end] $port]} {
          set on_port 1
        }
      }
      if {!$on_port} {
        lappend obstructions [odb::dbObstruction_create $block {*}$box]
      }
    }
  }
  set connections {}
  set held_nets {}
  foreach net $trunk {
    lappend held_nets [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $held
      lappend connections iterm $iterm $net
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      lappend connections bterm $bterm $net
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "route: [llength $trunk] clock trunk nets stand aside as [llength $obstructions] obstructions"

  uplevel #0 $body

  foreach {kind term net} $connections {
    if {$kind eq "bterm"} {
      $term connect $net
      continue
    }
    set inst [$term getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term connect $net
    $inst setDoNotTouch $held
  }
  foreach net $trunk held $held_nets {
    if {[$net getWire] ne "NULL"} {
      error "the router gave clock trunk net [$net getName] a wire while it stood aside"
    }
    $net setDoNotTouch $held
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  read_clock_wires $dir/trunk_$tag.txt
  if {[trunk_wires] ne $before} {
    error "the clock trunk's wires did not come back unchanged"
  }
}

# violations in a report of the router
proc route_violations {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# trunk nets whose wires differ between two snapshots
proc moved_trunk_nets {before after} {
  set moved {}
  dict for {name shapes} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $shapes} {
      lappend moved $name
    }
  }
  dict for {name shapes} $before {
    if {![dict exists $after $name]} {
      lappend moved $name
    }
  }
  return $moved
}
