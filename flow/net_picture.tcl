source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Pins named in PICTURE_PINS (instance/pin, as the DEF writes them) are each
# drawn in a window of their own, in place of the nets' picture.
set pin_names {}
if {[info exists ::env(PICTURE_PINS)]} {
  set pin_names [regexp -all -inline {\S+} $::env(PICTURE_PINS)]
}
if {[llength $pin_names]} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set access [expr {round($rule_pin_access * $dbu)}]
  set low_layers {li1 met1 met2 met3}
  set met4 [$tech findLayer met4]
  set pitch [$met4 getPitchX]
  set reserved_first [expr {[[$block getDieArea] xMin] + [$met4 getOffsetX] + $pitch * $reserved_phase}]
  set reserved_step [expr {$pitch * $reserved_period}]
  set halo [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
  foreach box [[$tech findVia M3M4_PR] getBoxes] {
    if {[[$box getTechLayer] getName] eq "met3"} {
      set landing_half [expr {[$box getDX] / 2}]
    }
  }

  set pins {}
  foreach name $pin_names {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
      error "no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no connected pin $name"
    }
    dict set pins $name $iterm
  }

  # windows of 10 x 6 um on the pins' centres
  set windows {}
  dict for {name iterm} $pins {
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set windows $name [list [expr {$cx - 5 * $dbu}] [expr {$cy - 3 * $dbu}] [expr {$cx + 5 * $dbu}] [expr {$cy + 3 * $dbu}]]
  }

  # met4 straps, obstructions and macros near the windows, out to 20 um on
  # each side for the nearest free track
  set reach_out [expr {20 * $dbu}]
  proc near_windows {x0 y0 x1 y1} {
    set found {}
    dict for {name window} $::windows {
      lassign $window a0 b0 a1 b1
      if {$x0 < $a1 + $::reach_out && $x1 > $a0 - $::reach_out && $y0 < $b1 && $y1 > $b0} {
        lappend found $name
      }
    }
    return $found
  }
  set obstacles {}
  set power_nets {}
  foreach net [$block getNets] {
    if {![llength [$net getSWires]]} {
      continue
    }
    lappend power_nets $net
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $met4} {
          continue
        }
        foreach name [near_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          dict lappend obstacles $name [list "[$net getName] strap" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4} {
      foreach name [near_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        dict lappend obstacles $name [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach name [near_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        dict lappend obstacles $name [list "macro [$inst getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # what keeps a met4 wire on the track at x off the span y0..y1
  proc track_blocks {obstacles x y0 y1} {
    set found {}
    if {($x - $::reserved_first) % $::reserved_step == 0} {
      lappend found reserved
    }
    foreach obstacle $obstacles {
      lassign $obstacle kind a0 b0 a1 b1
      if {$a0 < $x + $::halo && $a1 > $x - $::halo && $b0 < $y1 && $b1 > $y0 && $kind ni $found} {
        lappend found $kind
      }
    }
    return $found
  }

  # shapes of a net, vias by the boxes of their routing layers
  proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "ROUTING"} {
              lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] "via [$via getName]"]
            }
          }
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
        }
      }
    }

    # The path iterator leaves out patches (RECT), and the decoder cannot
    # hand out their offsets to Tcl, so they are read from the wire's raw
    # data (opcode 14 and three operands) in the order the decoder meets them.
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 0x1f) == 14} {
        lappend rects [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        set rects [lassign $rects rect]
        lassign $rect a0 b0 a1 b1
        lappend shapes [list [[$decoder getLayer] getName] [expr {$x + $a0}] [expr {$y + $b0}] \
          [expr {$x + $a1}] [expr {$y + $b1}] patch]
      }
    }
    $decoder -delete
    return $shapes
  }

  proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }

  proc gap {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other a0 b0 a1 b1
    return [expr {hypot(max(0, max($a0 - $x1, $x0 - $a1)), max(0, max($b0 - $y1, $y0 - $b1)))}]
  }

  # pieces outside the allowance, by nearest pin
  set text "li1 to met3 outside the $rule_pin_access um allowance, in um, from $::env(PICTURE_DEF)\n"
  set summaries {}
  dict for {name iterm} $pins {
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    lassign $box p0 q0 p1 q1
    set boxes {}
    foreach other [$net getITerms] {
      set other_box [$other getBBox]
      dict set boxes "[[$other getInst] getName]/[[$other getMTerm] getName]" \
        [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set other_box [$bpin getBBox]
        dict set boxes [$bterm getName] [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
      }
    }
    append text "\n$name ([[[$iterm getInst] getMaster] getName]), net [$net getName]\n"
    append text "  pin box [um $p0] [um $q0] [um $p1] [um $q1]\n"

    set pieces {}
    set entries {}
    set landing {}
    set total 0
    foreach shape [net_shapes $net] {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$kind eq "via M3M4_PR" && $layer eq "met4"} {
        set distance [gap [lrange $shape 1 4] $box]
        if {![llength $landing] || $distance < [lindex $landing 0]} {
          set landing [list $distance [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
      if {$layer ni $low_layers} {
        continue
      }
      if {$x0 < $p1 && $x1 > $p0 && $y0 < $q1 && $y1 > $q0 && $layer in {li1 met1} && [string match via* $kind]} {
        lappend entries "[lindex $kind 1] at [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]"
      }
      set nearest {}
      dict for {other other_box} $boxes {
        lassign $other_box a0 b0 a1 b1
        if {$x0 >= $a0 - $access && $x1 <= $a1 + $access && $y0 >= $b0 - $access && $y1 <= $b1 + $access} {
          set nearest {}
          break
        }
        set distance [gap [lrange $shape 1 4] $other_box]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $other]
        }
      }
      if {[lindex $nearest 1] ne $name} {
        continue
      }
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      incr total $length
      lappend pieces [format "    %-5s %10s %10s %10s %10s %6s  %s" $layer [um $x0] [um $y0] [um $x1] [um $y1] [um $length] $kind]
    }
    set points {}
    foreach point [$iterm getPrefAccessPoints] {
      lappend points "[um [[$point getPoint] getX]] [um [[$point getPoint] getY]]"
    }
    append text "  access points: [expr {[llength $points] ? [join $points ", "] : "none in the DEF"}]\n"
    append text "  vias on the pin: [expr {[llength $entries] ? [join [lsort -unique $entries] ", "] : "none"}]\n"
    append text [format "  %d pieces, %s um outside the allowance (layer, box, length, kind):\n" [llength $pieces] [um $total]]
    if {[llength $pieces]} {
      append text "[join $pieces \n]\n"
    }

    # met4 tracks whose via landing fits in the allowance
    set obstacles_here [expr {[dict exists $obstacles $name] ? [dict get $obstacles $name] : {}}]
    set reach {}
    set k [expr {int(ceil(double($p0 - $access + $landing_half - $reserved_first) / $pitch))}]
    for {} {$reserved_first + $k * $pitch + $landing_half <= $p1 + $access} {incr k} {
      set x [expr {$reserved_first + $k * $pitch}]
      set blocks [track_blocks $obstacles_here $x [expr {$q0 - $access}] [expr {$q1 + $access}]]
      lappend reach "[um $x] [expr {[llength $blocks] ? [join $blocks ", "] : "free"}]"
    }
    append text "  met4 tracks within reach: [join $reach "; "]\n"
    set cx [expr {($p0 + $p1) / 2}]
    set free {}
    foreach step {-1 1} side {left right} {
      set k [expr {int(floor(double($cx - $reserved_first) / $pitch)) + ($step > 0)}]
      set passed {}
      for {set i 0} {$i < 20} {incr i; incr k $step} {
        set x [expr {$reserved_first + $k * $pitch}]
        set blocks [track_blocks $obstacles_here $x $q0 $q1]
        if {![llength $blocks]} {
          lappend free [list [expr {abs($x - $cx)}] $x $side $passed]
          break
        }
        lappend passed "[um $x] [join $blocks ", "]"
      }
    }
    set free [lsort -integer -index 0 $free]
    foreach entry $free {
      lassign $entry distance x side passed
      append text "  nearest free met4 track on the $side: [um $x], [um $distance] from the pin centre"
      append text [expr {[llength $passed] ? ", past [join $passed "; "]\n" : "\n"}]
    }
    if {[llength $landing]} {
      append text "  nearest via to met4 of the net: [um [lindex $landing 1]] [um [lindex $landing 2]], [um [lindex $landing 0]] from the pin\n"
    }
    dict set summaries $name [format "%d pieces, %s um outside the allowance, nearest free met4 track %s um off" \
      [llength $pieces] [format %.2f [expr {double($total) / $dbu}]] \
      [expr {[llength $free] ? [format %.2f [expr {double([lindex $free 0 0]) / $dbu}]] : "beyond 18"}]]
  }
  puts -nonewline $text
  set file [open [file rootname $::env(PICTURE)].txt w]
  puts -nonewline $file $text
  close $file

  # pin's net, power nets, cells, pins and obstructions
  gui::set_display_controls "Misc/Background" color "#303030"
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  set colours {li1 "#9a6fc0" met1 "#1f5fff" met2 "#e8201a" met3 "#20b028" met4 "#e0780090" met5 "#c010c070"}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
      gui::set_display_controls "Layers/[$layer getName]" color black
    }
  }
  dict for {layer colour} $colours {
    gui::set_display_controls "Layers/$layer" color $colour
  }

  # A title strip is saved from an empty area above the die, so that its
  # text stands on plain background, and stacked on the window.
  set columns [expr {[dict size $pins] > 1 ? 2 : 1}]
  set width [expr {$::env(PICTURE_WIDTH) / $columns}]
  set pixel [expr {10.0 / $width}]
  set strip_bottom [expr {[[$block getDieArea] yMax] / double($dbu) + 50}]
  set strip [list 0 $strip_bottom 10 [expr {$strip_bottom + 72 * $pixel}]]
  set run [expr {[info exists ::env(PICTURE_RUN)] ? "$::env(PICTURE_RUN), " : ""}]
  set tiles {}
  set index 0
  dict for {name iterm} $pins {
    incr index
    set net [$iterm getNet]
    set window [lmap value [dict get $windows $name] {expr {double($value) / $dbu}}]
    lassign $window x0 y0 x1 y1
    lassign [lmap value [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] [[$iterm getBBox] xMax] [[$iterm getBBox] yMax]] \
      {expr {double($value) / $dbu}}] p0 q0 p1 q1
    set a [expr {double($access) / $dbu}]

    gui::clear_focus_nets
    gui::clear_labels
    gui::focus_net $net
    foreach power_net $power_nets {
      gui::focus_net $power_net
    }
    set category [odb::dbMarkerCategory_createOrReplace $block "allowance $index"]
    set marker [odb::dbMarker_create $category]
    set corners [list [expr {$p0 - $a}] [expr {$q0 - $a}] [expr {$p1 + $a}] [expr {$q0 - $a}] \
      [expr {$p1 + $a}] [expr {$q1 + $a}] [expr {$p0 - $a}] [expr {$q1 + $a}]]
    foreach {u v} $corners {u1 v1} [concat [lrange $corners 2 end] [lrange $corners 0 1]] {
      $marker addShape [odb::new_Line [odb::new_Point [expr {round($u * $dbu)}] [expr {round($v * $dbu)}]] \
        [odb::new_Point [expr {round($u1 * $dbu)}] [expr {round($v1 * $dbu)}]]]
    }
    gui::select_marker_category $category
    gui::add_label [expr {$p0 - $a}] [expr {$q1 + $a}] "allowance" "bottom left" white 8
    gui::add_label $p0 $q1 [[$iterm getMTerm] getName] "bottom right" white 8

    # strap and reserved track names along the bottom edge
    set named {}
    foreach obstacle [expr {[dict exists $obstacles $name] ? [dict get $obstacles $name] : {}}] {
      lassign $obstacle kind a0 b0 a1 b1
      set x [expr {($a0 + $a1) / 2.0 / $dbu}]
      if {$x < $x0 || $x > $x1 || $b0 / $dbu > $y1 || $b1 / $dbu < $y0 || [string match macro* $kind] || $x in $named} {
        continue
      }
      lappend named $x
      set label [expr {$kind eq "obstruction" ? "reserved" : [lindex $kind 0]}]
      gui::add_label $x [expr {$y0 + 4 * $pixel}] $label "bottom center" white 8
    }
    set window_picture [file rootname $::env(PICTURE)]_$index.png
    save_image -area $window -width $width [file normalize $window_picture]

    gui::clear_labels
    lassign $strip s0 t0 s1 t1
    set master [regsub {^.*__} [[[$iterm getInst] getMaster] getName] ""]
    set left [expr {$s0 + 6 * $pixel}]
    gui::add_label $left [expr {$t1 - 4 * $pixel}] "$name ($master)" "top left" white 10
    gui::add_label $left [expr {$t1 - 22 * $pixel}] "${run}net [$net getName]" "top left" white 8
    gui::add_label $left [expr {$t1 - 38 * $pixel}] [dict get $summaries $name] "top left" white 8
    set x $left
    dict for {layer colour} $colours {
      gui::add_label $x [expr {$t1 - 54 * $pixel}] $layer "top left" [string range $colour 0 6] 8
      set x [expr {$x + (12 + 7 * [string length $layer]) * $pixel}]
    }
    gui::add_label $x [expr {$t1 - 54 * $pixel}] "white box: $rule_pin_access um allowance around the pin" "top left" white 8
    set strip_picture [file rootname $::env(PICTURE)]_${index}_title.png
    save_image -area $strip -width $width [file normalize $strip_picture]
    lappend tiles "$strip_picture,$window_picture"
  }

  exec python3 [file join [file dirname [info script]] tile_pictures.py] $columns $::env(PICTURE) {*}$tiles
  foreach tile $tiles {
    file delete {*}[split $tile ,]
  }
  return
}

# net names or glob patterns, from PICTURE_NETS and from a file of them
set patterns {}
if {[info exists ::env(PICTURE_NETS)]} {
  set patterns [regexp -all -inline {\S+} $::env(PICTURE_NETS)]
}
if {[info exists ::env(PICTURE_NET_FILE)] && $::env(PICTURE_NET_FILE) ne ""} {
  set file [open $::env(PICTURE_NET_FILE)]
  foreach line [split [read $file] \n] {
    lappend patterns {*}[regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  }
  close $file
}
if {![llength $patterns]} {
  error "no nets named in PICTURE_NETS or PICTURE_NET_FILE"
}

set nets {}
foreach pattern $patterns {
  set net [$block findNet $pattern]
  if {$net ne "NULL"} {
    dict set nets $pattern $net
    continue
  }
  set matched 0
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]]} {
      dict set nets [$net getName] $net
      incr matched
    }
  }
  if {!$matched} {
    error "no net matches $pattern"
  }
}
set names [lsort -dictionary [dict keys $nets]]

# Walks the routed wire of a net and returns its bounding box and its
# length on each layer, in microns. Patches (RECT) are left out.
proc wire_extent {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "[$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set box {}
  set lengths {}
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        set length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set last [list $x $y]
      if {![llength $box]} {
        set box [list $x $y $x $y]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  $decoder -delete
  dict for {layer length} $lengths {
    dict set lengths $layer [ord::dbu_to_microns $length]
  }
  return [list [lmap value $box {ord::dbu_to_microns $value}] $lengths]
}

# lengths by layer, in the log and in a table beside the picture
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set table [format "%-40s" net]
foreach layer $routing_layers {
  append table [format " %9s" $layer]
}
append table "\n"
set box {}
set totals {}
foreach name $names {
  lassign [wire_extent [dict get $nets $name]] net_box lengths
  append table [format "%-40s" $name]
  foreach layer $routing_layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    append table [format " %9.1f" $length]
    dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
  }
  append table "\n"
  if {![llength $box]} {
    set box $net_box
  }
  lassign $box x0 y0 x1 y1
  lassign $net_box a0 b0 a1 b1
  set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}
puts -nonewline $table
set file [open [file rootname $::env(PICTURE)].txt w]
puts -nonewline $file "lengths in um, from $::env(PICTURE_DEF)\n$table"
close $file

# The area is the nets' box with a margin, widened to at least its height
# and heightened to at least a quarter of its width, so that a long straight
# net still gives a picture of usable size. A strip above it holds the title
# and key.
lassign $box x0 y0 x1 y1
set dx [expr {max($x1 - $x0, 10.0) * 1.1}]
set dy [expr {max($y1 - $y0, 10.0) * 1.1}]
set dx [expr {max($dx, $dy)}]
set dy [expr {max($dy, $dx / 4)}]
set cx [expr {($x0 + $x1) / 2}]
set cy [expr {($y0 + $y1) / 2}]
set pixel [expr {$dx / $::env(PICTURE_WIDTH)}]
set top [expr {$cy + $dy / 2 + 44 * $pixel}]
set area [list [expr {$cx - $dx / 2}] [expr {$cy - $dy / 2}] [expr {$cx + $dx / 2}] $top]

# Only the chosen nets are drawn, each layer in its own colour. Cell and
# macro outlines come in a fixed grey, which a background close to it leaves
# faint.
gui::set_display_controls "Misc/Background" color "#b4b4b4"
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set colours {li1 "#6a3f90" met1 "#1f5fff" met2 "#e8201a" met3 "#0f8f17" met4 "#e07800" met5 "#c010c0"}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    gui::set_display_controls "Layers/[$layer getName]" color black
  }
}
dict for {layer colour} $colours {
  gui::set_display_controls "Layers/$layer" color $colour
}
foreach name $names {
  gui::focus_net [dict get $nets $name]
}

# title, and a key of the layers the nets use with their length
set left [expr {$cx - $dx / 2 + 6 * $pixel}]
set title [expr {[info exists ::env(PICTURE_RUN)] ? "$::env(PICTURE_RUN): " : ""}]
if {[llength $names] > 6} {
  append title "[join [lrange $names 0 5] ", "] and [expr {[llength $names] - 6}] more"
} else {
  append title [join $names ", "]
}
gui::add_label $left [expr {$top - 4 * $pixel}] $title "top left" black 10
set x $left
dict for {layer colour} $colours {
  if {[dict exists $totals $layer] && [dict get $totals $layer] > 0} {
    set label [format "%s %.0f um" $layer [dict get $totals $layer]]
    gui::add_label $x [expr {$top - 24 * $pixel}] $label "top left" $colour 10
    set x [expr {$x + (20 + 8 * [string length $label]) * $pixel}]
  }
}

# cells named in PICTURE_CELLS, as "name:label" or name, marked with their label
if {[info exists ::env(PICTURE_CELLS)]} {
  foreach entry [regexp -all -inline {\S+} $::env(PICTURE_CELLS)] {
    lassign [split $entry :] name label
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name to mark"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y "x [expr {$label eq "" ? $name : $label}]" "left center" black 9
  }
}

save_image -area $area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE)]
