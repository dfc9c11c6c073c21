source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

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

save_image -area $area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE)]
