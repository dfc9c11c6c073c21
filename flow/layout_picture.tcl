source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# die with a strip below it for the caption
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set pixel [expr {$width / ($::env(PICTURE_WIDTH) - 8)}]
set margin [expr {4 * $pixel}]
set caption [expr {24 * $pixel}]
set area [list [expr {-$margin}] [expr {-$caption}] [expr {$width + $margin}] [expr {$height + $margin}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# At this width a standard cell is under a pixel high and the GUI skips it,
# so the cells show as a density map in which every bin that holds one is at
# full colour.
foreach {option value} [list Taps 0 Filler 0 IO 0 GridX $pixel GridY $pixel DisplayMin 0 DisplayMax 1 \
    Alpha 70 ShowLegend 0] {
  gui::set_heatmap Placement $option $value
}
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

# With PICTURE_SPARES set, the spare cells take the place of the clock tree.
set spares [expr {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)}]
if {$spares} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 1
      incr count
    }
  }
  if {$count == 0} {
    error "no spare cell in $::env(PICTURE_DEF)"
  }
}

# clock trunk, spine, drops and taps with their buffers
# Highlight groups are drawn in order, each over the one before, and only
# the first three colours (green, yellow, cyan) stand out against the map.
# The macros take the last group, blue, which only tints them.
# A placed design before the tree (PICTURE_PLACED) shows its cells alone.
set placed_only [expr {[info exists ::env(PICTURE_PLACED)] && $::env(PICTURE_PLACED)}]
set groups [expr {$spares || $placed_only ? {} : [list $core_clock 2 clock_trunk* 2 clock_spine* 2 clock_drop_* 1 clock_tap_* 0]}]
set found {}
foreach net [$block getNets] {
  foreach {pattern group} $groups {
    if {[string match $pattern [$net getName]]} {
      gui::highlight_net [$net getName] $group
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        gui::highlight_inst [[$driver getInst] getName] $group
      }
      dict incr found $pattern
      break
    }
  }
}
foreach {pattern group} $groups {
  if {![dict exists $found $pattern]} {
    error "no net matches $pattern"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 7
  }
}

# caption and key
set text_y [expr {-$caption + 4 * $pixel}]
gui::add_label 0 $text_y "pfit, $::env(PICTURE_RUN)" "bottom left" white 9
set x [expr {$width * 0.45}]
set key [expr {$spares ? {"spare groups" yellow cells "#c04040" SRAM "#8080ff"}
  : $placed_only ? {cells "#c04040" SRAM "#8080ff"}
  : {"trunk, spine" cyan drops yellow taps green cells "#c04040" SRAM "#8080ff"}}]
foreach {label colour} $key {
  gui::add_label $x $text_y $label "bottom left" $colour 9
  set x [expr {$x + (15 + 7 * [string length $label]) * $pixel}]
}

save_image -area $area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE)]
