source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set misses 0

proc miss {message} {
  puts "miss: $message"
  incr ::misses
}

# abstract as written: size, pins with their shapes, obstructions by layer
set file [open $::env(CHECK_LEF)]
set lines [split [read $file] \n]
close $file
set macro {}
set size {}
set pins {}
set obstructions {}
set pin {}
set layer {}
set in_obs 0
set rule_widths {}
foreach line $lines {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    SIZE { set size [list [dbu [lindex $words 1]] [dbu [lindex $words 3]]] }
    PIN { set pin [lindex $words 1]; dict set pins $pin {direction {} use {} shapes {}} }
    DIRECTION { dict set pins $pin direction [lindex $words 1] }
    USE { if {$pin ne ""} { dict set pins $pin use [lindex $words 1] } }
    OBS { set in_obs 1; set pin {} }
    LAYER {
      set layer [lindex $words 1]
      set at [lsearch $words DESIGNRULEWIDTH]
      if {$in_obs && $at >= 0} {
        dict set rule_widths $layer [dbu [lindex $words [expr {$at + 1}]]]
      }
    }
    RECT {
      set box [lmap value [lrange $words 1 4] {dbu $value}]
      if {$in_obs} {
        dict lappend obstructions $layer $box
      } elseif {$pin ne ""} {
        dict with pins $pin {
          lappend shapes [list $layer {*}$box]
        }
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin {}
      } elseif {$in_obs && [llength $words] == 1} {
        set in_obs 0
      }
    }
  }
}

# outline
if {$macro ne [$block getName]} {
  miss "the abstract is of '$macro', the layout of [$block getName]"
}
if {$size ne [list $width $height] || [$die xMin] != 0 || [$die yMin] != 0} {
  miss [format "size %s against the die's %.3f x %.3f um" $size [um $width] [um $height]]
}

# Pins: the same names, directions and uses as the layout's ports, each
# shape on the layout's layer and rectangle, and every signal pin on an edge.
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    miss "port $name has no pin"
    continue
  }
  set lef [dict get $pins $name]
  if {[dict get $lef direction] ne [$bterm getIoType]} {
    miss "$name is [dict get $lef direction], the layout's port [$bterm getIoType]"
  }
  if {[dict get $lef use] ne [$bterm getSigType]} {
    miss "$name is used as [dict get $lef use], the layout's port as [$bterm getSigType]"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes $shape
      if {[$bterm getSigType] ni {POWER GROUND}} {
        lassign $shape layer x0 y0 x1 y1
        set edge [expr {$y0 == 0 ? "south" : $y1 == $height ? "north" : $x0 == 0 ? "west" : $x1 == $width ? "east" : ""}]
        if {$edge eq ""} {
          miss "$name has a shape off the die's edges"
        }
        dict lappend edges "$edge $layer" $name
      }
    }
  }
  if {[lsort $shapes] ne [lsort [dict get $lef shapes]]} {
    miss "$name: the pin's shapes differ from the layout's"
  }
  dict unset pins $name
}
foreach name [dict keys $pins] {
  miss "pin $name is no port of the layout"
}

# Openings: the parts of the die that a layer's obstructions leave free,
# found column by column between the rectangles' edges.
proc openings {boxes} {
  set xs [list 0 $::width]
  foreach box $boxes {
    lappend xs [expr {max(0, min($::width, [lindex $box 0]))}] [expr {max(0, min($::width, [lindex $box 2]))}]
  }
  set xs [lsort -integer -unique $xs]
  set found {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} {
        lappend spans [list $by0 $by1]
      }
    }
    set y 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend found [list $x0 $y $x1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $::height} {
      lappend found [list $x0 $y $x1 $::height]
    }
  }
  return $found
}

set met4 [$tech findLayer $reserved_layer]
set clear [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set holes {}
set open_tracks {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  foreach hole [openings $boxes] {
    lassign $hole x0 y0 x1 y1
    set where [format "%s from x %.3f to %.3f um" $name [um $x0] [um $x1]]
    dict lappend holes $name $hole
    if {$name ne $reserved_layer} {
      miss "$where is open, and $name has no reserved tracks"
      continue
    }
    set track {}
    foreach x [reserved_tracks] {
      if {$x0 >= $x - $clear && $x1 <= $x + $clear} {
        set track $x
        break
      }
    }
    if {$track eq ""} {
      miss "$where is open beyond a reserved track's width and spacing"
      continue
    }
    if {$y0 > 0 || $y1 < $height} {
      miss "$where is open over part of the height only"
    }
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] < $track + $clear && [$box xMax] > $track - $clear} {
        miss [format "the reserved track at %.3f um is open and meets %s" [um $track] [$inst getName]]
        break
      }
    }
    lappend open_tracks $track
  }
}

# Rule widths. Where the obstructions of a layer carry DESIGNRULEWIDTH, a
# chip wire comes as close to them as that width allows, so no block shape
# within the wide spacing of the chip's metal may be wide itself. The shapes
# on such a layer are collected with the probe below and measured after it.
set wide_rules {}
dict for {name rule} $rule_widths {
  set layer [$tech findLayer $name]
  set spacing [$layer getSpacing]
  set reach $spacing
  set wide {}
  if {[$layer hasV55SpacingRules]} {
    set spacing [$layer findV55Spacing $rule 0]
    set reach [tcl::mathfunc::max $spacing {*}[concat {*}[$layer getV55SpacingTable]]]
    foreach threshold [lindex [$layer getV55SpacingWidthsAndLengths] 0] {
      if {$threshold > $rule && ($wide eq "" || $threshold < $wide)} {
        set wide $threshold
      }
    }
  }
  if {$wide eq ""} {
    puts [format "lef: %s obstructions carry a rule width of %.3f um, and no wider shape needs more spacing" $name [um $rule]]
    continue
  }
  dict set wide_rules $name [list $rule $wide $reach $spacing]
}
set rule_shapes {}

# Block shapes on an open layer: wires, vias and straps of every net, the
# ports' pins, and the cells' and macros' own shapes. None may reach into an
# opening.
set step [dbu 20.0]
set buckets {}
dict for {name list} $holes {
  foreach hole $list {
    for {set k [expr {[lindex $hole 0] / $step}]} {$k <= [lindex $hole 2] / $step} {incr k} {
      dict lappend buckets "$name $k" $hole
    }
  }
}
set hits 0
set probed 0
proc probe {layer x0 y0 x1 y1 what} {
  incr ::probed
  if {[dict exists $::wide_rules $layer]} {
    lappend ::rule_shapes [list $layer $x0 $y0 $x1 $y1 [string map {" (special)" ""} $what]]
  }
  for {set k [expr {$x0 / $::step}]} {$k <= $x1 / $::step} {incr k} {
    if {![dict exists $::buckets "$layer $k"]} {
      continue
    }
    foreach hole [dict get $::buckets "$layer $k"] {
      lassign $hole hx0 hy0 hx1 hy1
      if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
        incr ::hits
        if {$::hits <= 20} {
          miss [format "%s on %s at x %.3f to %.3f, y %.3f to %.3f um lies in the opening from x %.3f to %.3f um" \
            $what $layer [um $x0] [um $x1] [um $y0] [um $y1] [um $hx0] [um $hx1]]
        }
        return
      }
    }
  }
}
proc probe_via {via x y what} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      probe [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $what
    }
  }
}

set open_layers [lsort -unique [concat [dict keys $holes] [dict keys $wide_rules]]]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set what "net [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        probe_via $via {*}[$shape getViaXY] $what
      } elseif {[[$shape getTechLayer] getName] in $open_layers} {
        probe [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $what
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
        probe_via $via {*}[$box getViaXY] "$what (special)"
      } elseif {[[$box getTechLayer] getName] in $open_layers} {
        probe [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "$what (special)"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      probe [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"
    }
  }
}

# a master's shapes on the open layers, placed by each instance's transform
set master_shapes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set key [$master getName]
  if {![dict exists $master_shapes $key]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set kept {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $open_layers} {
        lappend kept [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set master_shapes $key $kept
  }
  set kept [dict get $master_shapes $key]
  if {![llength $kept]} {
    continue
  }
  set transform [$inst getTransform]
  foreach entry $kept {
    lassign $entry layer x0 y0 x1 y1
    set rect [odb::Rect $x0 $y0 $x1 $y1]
    $transform apply $rect
    probe $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "instance [$inst getName]"
  }
}
if {$hits > 20} {
  miss "[expr {$hits - 20}] more shapes lie in openings"
}

# The chip's metal keeps the rule width's spacing to the obstructions, so
# it lies in each opening narrowed by that spacing, or that far outside the
# die. A block shape within the wide spacing of that metal must be narrower
# than the wide rule's width, where width is the smaller side of the box
# around the shapes of one net or instance that touch it.
proc chip_gap {x0 y0 x1 y1 spacing regions} {
  set gap [expr {min($x0, $y0, $::width - $x1, $::height - $y1) + $spacing}]
  foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    set gap [expr {min($gap, max(0, $rx0 - $x1, $x0 - $rx1, $ry0 - $y1, $y0 - $ry1))}]
  }
  return $gap
}

proc root {i} {
  set top $i
  while {[lindex $::parent $top] != $top} {
    set top [lindex $::parent $top]
  }
  lset ::parent $i $top
  return $top
}

set cell [dbu 2.0]
dict for {name rule} $wide_rules {
  lassign $rule rule_width wide reach spacing
  set regions {}
  if {[dict exists $holes $name]} {
    foreach hole [dict get $holes $name] {
      lassign $hole x0 y0 x1 y1
      if {$x1 - $x0 > 2 * $spacing} {
        lappend regions [list [expr {$x0 + $spacing}] $y0 [expr {$x1 - $spacing}] $y1]
      }
    }
  }

  set kept {}
  set near {}
  foreach entry $rule_shapes {
    lassign $entry layer x0 y0 x1 y1 owner
    if {$layer ne $name} {
      continue
    }
    set gap [chip_gap $x0 $y0 $x1 $y1 $spacing $regions]
    if {$gap < $reach + $wide} {
      lappend near [expr {$gap < $reach}]
      lappend kept [list $x0 $y0 $x1 $y1 $owner]
    }
  }

  # shapes of one owner that touch, joined through a grid of cells
  set parent {}
  for {set i 0} {$i < [llength $kept]} {incr i} {
    lappend parent $i
  }
  set grid {}
  set index 0
  foreach entry $kept {
    lassign $entry x0 y0 x1 y1 owner
    for {set gx [expr {$x0 / $cell}]} {$gx <= $x1 / $cell} {incr gx} {
      for {set gy [expr {$y0 / $cell}]} {$gy <= $y1 / $cell} {incr gy} {
        set key "$owner $gx $gy"
        if {[dict exists $grid $key]} {
          foreach other [dict get $grid $key] {
            lassign [lindex $kept $other] ox0 oy0 ox1 oy1
            if {$x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1} {
              set a [root $index]
              set b [root $other]
              if {$a != $b} {
                lset parent $a $b
              }
            }
          }
        }
        dict lappend grid $key $index
      }
    }
    incr index
  }

  set groups {}
  set index 0
  foreach entry $kept close $near {
    lassign $entry x0 y0 x1 y1 owner
    set group [root $index]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] gx0 gy0 gx1 gy1 group_close
      dict set groups $group [list [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] \
        [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}] [expr {$close || $group_close}] $owner]
    } else {
      dict set groups $group [list $x0 $y0 $x1 $y1 $close $owner]
    }
    incr index
  }
  set widest 0
  set wide_groups 0
  dict for {group box} $groups {
    lassign $box x0 y0 x1 y1 close owner
    if {!$close} {
      continue
    }
    set size [expr {min($x1 - $x0, $y1 - $y0)}]
    set widest [expr {max($widest, $size)}]
    if {$size >= $wide} {
      incr wide_groups
      if {$wide_groups <= 20} {
        miss [format "%s of %s at x %.3f to %.3f, y %.3f to %.3f um is %.3f um wide within %.3f um of the chip's metal, against a rule width of %.3f um" \
          $name $owner [um $x0] [um $x1] [um $y0] [um $y1] [um $size] [um $reach] [um $rule_width]]
      }
    }
  }
  if {$wide_groups > 20} {
    miss "[expr {$wide_groups - 20}] more wide shapes on $name near the chip's metal"
  }
  puts [format "lef: %s obstructions carry a rule width of %.3f um, and the widest of %d block shapes within %.3f um of the chip's metal is %.3f um (%.3f um would need more spacing)" \
    $name [um $rule_width] [llength [lsearch -all $near 1]] [um $reach] [um $widest] [um $wide]]
}

# summary for the integration notes
dict for {key names} $edges {
  puts "lef: [llength $names] signal pins on the $key"
}
set groups {}
foreach track [lsort -integer -unique $open_tracks] {
  if {[llength $groups] && $track - [lindex $groups end 1] == [$met4 getPitchX] * $reserved_period} {
    lset groups end 1 $track
    lset groups end 2 [expr {[lindex $groups end 2] + 1}]
  } else {
    lappend groups [list $track $track 1]
  }
}
foreach group $groups {
  puts [format "lef: open %s tracks from x %.3f to %.3f um (%d)" $reserved_layer [um [lindex $group 0]] [um [lindex $group 1]] [lindex $group 2]]
}
if {$misses} {
  puts "lef: [file tail $::env(CHECK_LEF)] misses the layout in $misses places"
  exit 1
}
puts [format "lef: [file tail $::env(CHECK_LEF)] is true of the layout: pins and outline agree, every layer is closed but %d of %d reserved %s tracks, and none of %d block shapes reaches into them" \
  [llength [lsort -unique $open_tracks]] [llength [reserved_tracks]] $reserved_layer $probed]
