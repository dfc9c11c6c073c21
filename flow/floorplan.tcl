source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design pfit

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
  set site_obj [$lib findSite $site]
  if {$site_obj ne "NULL"} {
    break
  }
}
set site_width [um [$site_obj getWidth]]
set row_height [um [$site_obj getHeight]]

# outline
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks from the technology's pitches and offsets
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set pitch_x [um [$layer getPitchX]]
  set pitch_y [um [$layer getPitchY]]
  set offset_x [um [$layer getOffsetX]]
  set offset_y [um [$layer getOffsetY]]
  make_tracks [$layer getName] -x_pitch $pitch_x -y_pitch $pitch_y -x_offset $offset_x -y_offset $offset_y
}

# macro columns: end margins, then channels that share what the macros leave
set macros [find_macros]
set rows [macro_row_positions]
set columns [llength [lindex $rows 0]]
set column_widths {}
for {set column 0} {$column < $columns} {incr column} {
  set widest 0
  foreach row $rows {
    set master [[dict get $macros [lindex $row $column]] getMaster]
    set widest [expr {max($widest, [um [$master getWidth]])}]
  }
  lappend column_widths $widest
}
set macro_width [tcl::mathop::+ {*}$column_widths]
set channel [expr {($core_width - $macro_width - 2 * $end_margin) / ($columns - 1)}]
puts [format "floorplan: core %.2f x %.2f um, channels %.2f um, end margins %.2f um" \
  $core_width $core_height $channel $end_margin]

# Each macro moves by up to half a reserved-track period on the site grid, to
# the offset that puts the fewest used met4 pins on reserved tracks.
set reserved [reserved_tracks]
set reserved_layer_obj [$tech findLayer $reserved_layer]
set track_half_width [expr {[$reserved_layer_obj getWidth] / 2}]
set period_sites [expr {round([um [expr {[$reserved_layer_obj getPitchX] * $reserved_period}]] / $site_width)}]
proc pins_on_reserved {inst x orient} {
  upvar reserved reserved track_half_width half
  set count 0
  set offset [dbu $x]
  set width [[$inst getMaster] getWidth]
  set flipped [expr {$orient in {MY R180}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $::reserved_layer} {
          continue
        }
        if {$flipped} {
          set x0 [expr {$offset + $width - [$box xMax]}]
          set x1 [expr {$offset + $width - [$box xMin]}]
        } else {
          set x0 [expr {$offset + [$box xMin]}]
          set x1 [expr {$offset + [$box xMax]}]
        }
        foreach track $reserved {
          if {$track + $half > $x0 && $track - $half < $x1} {
            incr count
          }
        }
      }
    }
  }
  return $count
}

set column_x {}
set x [expr {$core_x0 + $end_margin}]
foreach width $column_widths {
  lappend column_x $x
  set x [expr {$x + $width + $channel}]
}

# Rows: the read side of each row lines up, and every top edge sits 0.8 um
# above a multiple of 6.9 um, where these macros routed well before. Rows
# below the band that takes what is left stack up from the core's south
# edge, the others down from its north edge.
proc snap_top {top} {
  set steps [expr {round(($top - $::macro_top_offset) / $::macro_top_step)}]
  return [expr {$steps * $::macro_top_step + $::macro_top_offset}]
}
set row_tall {}
foreach row $rows {
  lappend row_tall [tcl::mathfunc::max {*}[lmap position $row {um [[[dict get $macros $position] getMaster] getHeight]}]]
}
if {[llength $band_heights] != [llength $rows] + 1 || [llength $band_names] != [llength $band_heights]} {
  error "the outline needs a band name and height below, between and above its [llength $rows] macro rows"
}
set elastic [lsearch -exact $band_heights *]
set row_top [lrepeat [llength $rows] 0]
set y $core_y0
for {set row 0} {$row < $elastic} {incr row} {
  set y [snap_top [expr {$y + [lindex $band_heights $row] + [lindex $row_tall $row]}]]
  lset row_top $row $y
}
set y $core_y1
for {set row [expr {[llength $rows] - 1}]} {$row >= $elastic} {incr row -1} {
  set top [snap_top [expr {$y - [lindex $band_heights [expr {$row + 1}]]}]]
  lset row_top $row $top
  set y [expr {$top - [lindex $row_tall $row]}]
}

set placed {}
foreach row $rows top $row_top tall $row_tall {
  foreach position $row nominal $column_x width $column_widths {
    set inst [dict get $macros $position]
    set orient [macro_orientation $position]
    set master [$inst getMaster]
    set macro_w [um [$master getWidth]]
    set macro_h [um [$master getHeight]]
    set nominal [expr {$nominal + ($width - $macro_w) / 2}]
    set nominal [expr {$core_x0 + round(($nominal - $core_x0) / $site_width) * $site_width}]
    set macro_top [expr {[reads_north $orient] ? $top : [snap_top [expr {$top - $tall + $macro_h}]]}]
    set best_x $nominal
    set best_count [pins_on_reserved $inst $nominal $orient]
    set best_shift 0
    for {set shift [expr {1 - $period_sites / 2}]} {$shift <= $period_sites / 2} {incr shift} {
      set trial [expr {$nominal + $shift * $site_width}]
      set count [pins_on_reserved $inst $trial $orient]
      if {$count < $best_count || ($count == $best_count && abs($shift) < abs($best_shift))} {
        set best_x $trial
        set best_count $count
        set best_shift $shift
      }
    }
    set y [expr {$macro_top - $macro_h}]
    $inst setOrient $orient
    $inst setLocation [dbu $best_x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %-6s %-40s %s x %8.2f y %8.2f, %d used met4 pins on reserved tracks" \
      $position [$inst getName] $orient $best_x $y $best_count]
    lappend placed $inst
  }
}
set band_spans [band_spans $macros]
foreach name $band_names span $band_spans {
  puts [format "floorplan: band %-7s %8.2f to %8.2f um, %6.2f um high" $name [um [lindex $span 0]] \
    [um [lindex $span 1]] [um [expr {[lindex $span 1] - [lindex $span 0]}]]]
}

# halos, and soft blockages over the end strips and channels beside the macros
set halo [dbu $macro_halo]
foreach inst $placed {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach boxes [macro_row_boxes $macros] {
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set gap 0
  foreach span [row_gaps $boxes] {
    lassign $span x0 x1
    set x0 [expr {$gap == 0 ? $x0 : $x0 + $halo}]
    set x1 [expr {$gap == [llength $boxes] ? $x1 : $x1 - $halo}]
    if {$gap in $blocked_gaps && $x1 > $x0} {
      set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      $blockage setSoft
    }
    incr gap
  }
}

# pins
suppress_message PPL 70

proc track_near {layer_name axis value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$axis eq "x"} {
    set pitch [$layer getPitchX]
    set offset [$layer getOffsetX]
  } else {
    set pitch [$layer getPitchY]
    set offset [$layer getOffsetY]
  }
  set steps [expr {round(([dbu $value] - $offset) / double($pitch))}]
  return [um [expr {$offset + $steps * $pitch}]]
}

proc edge_pin {name edge position} {
  switch $edge {
    south { place_pin -pin_name $name -layer $::pin_layer_vertical -location [list [track_near $::pin_layer_vertical x $position] 0] -force_to_die_boundary }
    north { place_pin -pin_name $name -layer $::pin_layer_vertical -location [list [track_near $::pin_layer_vertical x $position] $::die_y1] -force_to_die_boundary }
    west  { place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0 [track_near $::pin_layer_horizontal y $position]] -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $::die_x1 [track_near $::pin_layer_horizontal y $position]] -force_to_die_boundary }
  }
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# a row of pins centred on a point of an edge, in bit order from west to east
proc pin_row {names edge centre pitch} {
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    edge_pin $name $edge $start
    set start [expr {$start + $pitch}]
  }
}

set channel_centres {}
foreach x [lrange $column_x 1 end] {
  lappend channel_centres [expr {$x - $channel / 2}]
}
proc anchor_x {anchor} {
  lassign $anchor channel offset
  expr {[lindex $::channel_centres $channel] + $offset}
}

# ports of each row of pins, in bit order from west to east
set pin_groups [dict create \
  records [concat [port_bits s_axis_tdata*] [port_bits s_axis_tuser*] \
    [port_bits s_axis_tvalid] [port_bits s_axis_tlast] [port_bits s_axis_tready]] \
  events [concat [port_bits evt_data*] [port_bits evt_valid] [port_bits evt_ready]] \
  clock {rst_n clk} \
  ring [concat [port_bits ring_din*] ring_shift ring_update ring_rst_n ring_clk \
    [port_bits ring_dout*] scan_in\[$ring_chain\] scan_out\[$ring_chain\]] \
  test {test_mode scan_en}]
foreach {group edge anchor spacing} $pin_rows {
  pin_row [dict get $pin_groups $group] $edge [anchor_x $anchor] [expr {$spacing * $bus_pin_pitch}]
}

# core chains over their strips of the core or of a channel
if {$scan_pin_span eq "core"} {
  set span_x0 $core_x0
  set span_width $core_width
} else {
  lassign $scan_pin_span span_channel span_from span_to
  set span_x0 [anchor_x [list $span_channel $span_from]]
  set span_width [expr {$span_to - $span_from}]
}
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set centre [expr {$span_x0 + ($chain + 0.5) * $span_width / $core_chains}]
  pin_row [list scan_in\[$chain\] scan_out\[$chain\]] north $centre [expr {4 * $bus_pin_pitch}]
}

# pass-through corridor along its band, bit 0 on top, both edges at equal heights
set band_index [lsearch -exact $band_names $trace_band]
set trace_top [um [lindex $band_spans $band_index 1]]
set trace_bits [concat [port_bits trace_in_data*] [port_bits trace_in_valid]]
set y [expr {$trace_top - $trace_pin_top}]
foreach name $trace_bits {
  edge_pin $name west $y
  edge_pin [string map {trace_in trace_out} $name] east $y
  set y [expr {$y - $trace_pin_pitch}]
}

# Regions keep cells to their places in the plan during global placement:
# the pass-through's first stage by its west pins and its second by its east
# pins, found by the ports they reach, and the ring unit with its threshold
# copy in the north band, so that the copy's wide bus never crosses a macro
# row. Detailed placement removes them.
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lappend found $inst
        continue
      }
      set cell [get_lib_cells -quiet */[$master getName]]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isInputSignal] != [$iterm isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc region_group {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: region %s (%.1f %.1f) (%.1f %.1f) holds %d cells" $name $x0 $y0 $x1 $y1 [llength $insts]]
}

set first_stage {}
set second_stage {}
foreach bterm [$block getBTerms] {
  if {[string match trace_in_* [$bterm getName]]} {
    lappend first_stage {*}[port_registers $bterm]
  } elseif {[string match trace_out_* [$bterm getName]]} {
    lappend second_stage {*}[port_registers $bterm]
  }
}
set corridor_bottom [expr {$trace_top - $trace_pin_top - [llength $trace_bits] * $trace_pin_pitch}]
region_group corridor_west $core_x0 $corridor_bottom [expr {$core_x0 + $corridor_width}] $trace_top \
  [lsort -unique $first_stage]
region_group corridor_east [expr {$core_x1 - $corridor_width}] $corridor_bottom $core_x1 $trace_top \
  [lsort -unique $second_stage]

# The ring unit with its threshold copy keeps to the north band, so that
# the copy's wide bus never crosses a macro row. The event queue is held to
# the south band by its ports: placed for 10 ns without a region, two
# thirds of it moved to the centre band of the wide outline, and its own
# nets crossed the south row through the middle channel, which global
# routing then overflowed from end to end.
foreach {name band units} $band_units {
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^\\\\?([join $units |])\[./\]" [$inst getName]]} {
      lappend cells $inst
    }
  }
  set index [lsearch -exact $band_names $band]
  lassign [lindex $band_spans $index] y0 y1
  set y0 [expr {$index == 0 ? [um $y0] : [um $y0] + $macro_halo}]
  set y1 [expr {$index == [llength $band_names] - 1 ? [um $y1] : [um $y1] - $macro_halo}]
  set x0 $core_x0
  set x1 $core_x1
  if {$band eq $trace_band} {
    set x0 [expr {$core_x0 + $corridor_width}]
    set x1 [expr {$core_x1 - $corridor_width}]
  }
  region_group $name $x0 $y0 $x1 $y1 $cells
}

# every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}

save_stage floorplan def
