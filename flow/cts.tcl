source [file join [file dirname [info script]] common.tcl]

load_stage detail
load_corners $func_sdc
apply_padding

set block [ord::get_db_block]
set dir [stage_dir cts]

# columns: the end strips and the channels between the macros of the south row
set macros [find_macros]
set core [$block getCoreArea]
set row_boxes [macro_row_boxes $macros]
set columns [lmap gap [row_gaps [lindex $row_boxes 0]] {expr {([lindex $gap 0] + [lindex $gap 1]) / 2}}]

# bands: below, between and above the rows, split at the rows' middles
set band_y {}
foreach name $band_names span [band_spans $macros] {
  dict set band_y $name [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
}
set band_split [lmap boxes $row_boxes {
  expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]) / 2}
}]

proc band_of {y} {
  set index 0
  foreach split $::band_split {
    if {$index == 0 ? $y < $split : $y <= $split} {
      break
    }
    incr index
  }
  lindex $::band_names $index
}

proc nearest_column {x} {
  set best 0
  for {set i 1} {$i < [llength $::columns]} {incr i} {
    if {abs($x - [lindex $::columns $i]) < abs($x - [lindex $::columns $best])} {
      set best $i
    }
  }
  return $best
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc db_inst {sta_inst} {
  [ord::get_db_block] findInst [get_property $sta_inst full_name]
}

# The SRAM clock pins leave the net while the tree is built, since the tree
# builder would give them a branch of their own, clocked well before the
# registers. They are hung on the register tree afterwards.
set clock_net [[$block findBTerm $core_clock] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# A gate that drives a macro clock pin (an SRAM port's gate) is no register
# gate to the tree. It is neither copied nor moved to a band, since the
# balance would count its branch without the macro pin and hang delay
# buffers ahead of it. It stands beside its pin, off the net while the tree
# is built, and joins the leaf level afterwards as the SRAM pins did.
set sram_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set pins {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]
        && [[$load getMTerm] getName] in $macro_clock_pins} {
      lappend pins $load
    }
  }
  if {[llength $pins] == 1} {
    dict set sram_gates $inst [lindex $pins 0]
  } elseif {[llength $pins] > 1} {
    error "clock gate [$inst getName] drives [llength $pins] macro clock pins"
  }
}
# each gate outside the halo next to its pin, where the address drivers stand
dict for {gate pin} $sram_gates {
  [$gate findITerm CLK] disconnect
  $gate swapMaster [[ord::get_db] findMaster $clock_gate_master]
  set box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set reach [expr {$macro_halo + $sram_driver_gap}]
  if {[$pin_box xMin] <= [$box xMin]} {
    set x [expr {[um [$box xMin]] - $reach - [um [[$gate getMaster] getWidth]]}]
  } elseif {[$pin_box xMax] >= [$box xMax]} {
    set x [expr {[um [$box xMax]] + $reach}]
  } elseif {[$pin_box yMin] <= [$box yMin]} {
    set y [expr {[um [$box yMin]] - $reach - [um [[$gate getMaster] getHeight]]}]
  } else {
    set y [expr {[um [$box yMax]] + $reach}]
  }
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
  puts [format "cts: %s beside %s/%s at (%.1f, %.1f) um" [$gate getName] [[$pin getInst] getName] \
    [[$pin getMTerm] getName] $x $y]
}
puts "cts: [dict size $sram_gates] SRAM port gates stay beside their macro clock pins"

proc key_of {inst} {
  lassign [centre $inst] x y
  return "[band_of $y] [nearest_column $x]"
}

proc pin_of {inst pin} {
  sta::db_to_sta_pin [$inst findITerm $pin]
}

# A region with more sinks than one tap serves well is cut into strips of
# equal count from west to east, each with its own root at its middle. Gated
# strips of the core clock are kept smaller, since the gate is one cell more
# on their way.
proc split_region {pins limit} {
  set parts [expr {int(ceil(double([llength $pins]) / $limit))}]
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [centre [$pin getInst]] 0]}]]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $sorted] / $parts}]
    set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
    lappend pieces [lrange $sorted $first $last]
  }
  # A strip wider than the outline's clock_strip_span (0 for none) is cut
  # at its widest gap until none is: up a channel a region spans the whole
  # band, and a gate whose registers lay 770 um apart along it drove its
  # leaf buffers over the slew limit.
  set strips {}
  while {[llength $pieces]} {
    set pieces [lassign $pieces strip]
    set span [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]
    if {$::clock_strip_span > 0 && [llength $strip] > 1 && $span > [dbu $::clock_strip_span]} {
      set cut 1
      set widest -1
      for {set i 1} {$i < [llength $strip]} {incr i} {
        set gap [expr {[lindex $strip $i 1] - [lindex $strip [expr {$i - 1}] 1]}]
        if {$gap > $widest} {
          set widest $gap
          set cut $i
        }
      }
      set pieces [linsert $pieces 0 [lrange $strip 0 [expr {$cut - 1}]] [lrange $strip $cut end]]
      continue
    }
    set x [lindex $strip [expr {[llength $strip] / 2}] 1]
    lappend strips [list $x [lmap entry $strip {lindex $entry 0}]]
  }
  return $strips
}

# Each clock gate is copied once for every tap region that its registers lie
# in, and the copies hang on the drops beside the taps. A gated branch then
# starts at the same level as a tap and spans one region, so that it comes
# out about as deep as the free branches. The ring clock's gates are split
# alike and stay on that clock's own net.
set ring_net [[$block findBTerm $ring_clock] getNet]
set gates {}
foreach net [list $clock_net $ring_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
}
set gate_copies {}
set ring_copies {}
set copy_count 0
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach gate $gates {
  set on_ring [expr {[[$gate findITerm CLK] getNet] eq $ring_net}]
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set regions {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend regions [key_of [$iterm getInst]] $iterm
    }
  }
  set first 1
  set strips {}
  dict for {key pins} $regions {
    foreach strip [split_region $pins [expr {$on_ring ? $clock_tap_sinks : $clock_gate_sinks}]] {
      lappend strips [concat $key $strip]
    }
  }
  foreach strip $strips {
    lassign $strip band column x pins
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$copy_count]
      set net [odb::dbNet_create $block clock_gated_$copy_count]
      $net setSigType CLOCK
      incr copy_count
      foreach iterm [$gate getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "GCLK"} {
          [$copy findITerm GCLK] connect $net
        } elseif {[$iterm getNet] ne "NULL"} {
          [$copy findITerm $name] connect [$iterm getNet]
        }
      }
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
    }
    $copy setLocation $x [dict get $band_y $band]
    $copy setPlacementStatus PLACED
    if {$on_ring} {
      lappend ring_copies $copy
    } else {
      dict lappend gate_copies $column $copy
    }
  }
}
puts "cts: [llength $gates] clock gates become [expr {[llength $gates] + $copy_count}], one for each tap region"

# registers grouped by band and column
set groups {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
    continue
  }
  dict lappend groups [key_of [$iterm getInst]] $iterm
}

# Taps: one buffer for each band in each column. Their nets are the roots of
# the leaf trees.
set tap_buffers {}
set tap_count 0
dict for {key pins} $groups {
  lassign $key band column
  set y [dict get $band_y $band]
  foreach strip [split_region $pins $clock_tap_sinks] {
    lassign $strip x strip_pins
    set buffer [insert_buffer -buffer_cell $clock_tap_buffer -load_pins [lmap pin $strip_pins {sta::db_to_sta_pin $pin}] \
      -location [list [um $x] [um $y]] -buffer_name clock_tap_${band}_$column -net_name clock_tap_${band}_$column]
    dict lappend tap_buffers $column [db_inst $buffer]
    incr tap_count
  }
}

# Drops: buffers on the spine, one for each band in each column, feed the
# taps and gates of that band in that column. Along a band the drops stand
# where the spine meets each column, and their wires run down the channels on
# met4; up a channel they stand where the spine meets each band, and their
# wires run along the band on met5.
lassign $clock_spine spine_kind spine_index
if {$spine_kind eq "band"} {
  set spine_band [lindex $band_names $spine_index]
  set spine_y [dict get $band_y $spine_band]
} else {
  set spine_column [expr {$spine_index + 1}]
  set spine_x [lindex $columns $spine_column]
}
set drop_buffers {}
set drop_groups {}
set drop_of {}
set roots_by_drop {}
foreach column [lsort -integer [dict keys $tap_buffers]] {
  set members [dict get $tap_buffers $column]
  if {[dict exists $gate_copies $column]} {
    lappend members {*}[dict get $gate_copies $column]
  }
  foreach member $members {
    dict lappend roots_by_drop "$column [band_of [lindex [centre $member] 1]]" $member
  }
}
dict for {key members} $roots_by_drop {
  lassign $key column band
  set loads {}
  foreach member $members {
    if {[$member findITerm GCLK] ne "NULL"} {
      lappend loads [pin_of $member CLK]
    } else {
      lappend loads [sta::db_to_sta_pin [input_of $member]]
    }
  }
  if {$spine_kind eq "band"} {
    set place [list [lindex $columns $column] $spine_y]
    set group $column
  } else {
    set place [list $spine_x [dict get $band_y $band]]
    set group $band
  }
  set buffer [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $loads -load_pins_on_diff_nets \
    -location [lmap value $place {um $value}] -buffer_name clock_drop_${band}_$column \
    -net_name clock_drop_${band}_$column]
  lappend drop_buffers [db_inst $buffer]
  dict lappend drop_groups $group [db_inst $buffer]
  dict set drop_of $key [db_inst $buffer]

  # Up a channel, the drop of an end column stands on the spine while its
  # loads lie along the band toward the die's edge, and its wire missed the
  # slew limit at 800 um. A buffer at the loads' middle takes them over, one
  # stage more on a branch that the balance pads anyway.
  if {$spine_kind eq "channel" && $column != $spine_column} {
    set middle_x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex [centre $member] 0}]] / double([llength $members]))}]
    if {abs($middle_x - $spine_x) > [dbu $clock_side_reach]} {
      set side [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $loads -load_pins_on_diff_nets \
        -location [list [um $middle_x] [um [dict get $band_y $band]]] -buffer_name clock_side_${band}_$column \
        -net_name clock_side_${band}_$column]
      lappend drop_buffers [db_inst $side]
    }
  }
}

# Spine: from where it meets the channel or band nearest the middle of the
# die, one buffer for each column (or band) drives its own wire to that
# column's (or band's) drops, since one net along the whole spine is too
# slow at the ends.
if {$spine_kind eq "band"} {
  set clock_column [nearest_column [expr {([$core xMin] + [$core xMax]) / 2}]]
  set trunk_place [list [lindex $columns $clock_column] $spine_y]
} else {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set clock_band [lindex $band_names 0]
  dict for {name y} $band_y {
    if {abs($y - $middle) < abs([dict get $band_y $clock_band] - $middle)} {
      set clock_band $name
    }
  }
  set trunk_place [list $spine_x [dict get $band_y $clock_band]]
}
lassign $trunk_place trunk_x trunk_y
set spine_buffers {}
set spine_roots {}
dict for {group drops} $drop_groups {
  set loads [lmap drop $drops {sta::db_to_sta_pin [input_of $drop]}]
  if {$spine_kind eq "band"} {
    set far [list [lindex $columns $group] $spine_y]
    set root_place [list $trunk_x [expr {$spine_y + [dbu 10.0]}]]
  } else {
    set far [list $spine_x [dict get $band_y $group]]
    set root_place [list [expr {$spine_x + [dbu 10.0]}] $trunk_y]
  }
  # a repeater halfway along the longer spine wires keeps their slew in bounds
  set length [expr {abs([lindex $far 0] - $trunk_x) + abs([lindex $far 1] - $trunk_y)}]
  if {$length > [dbu $clock_repeater_distance]} {
    set halfway [list [expr {([lindex $far 0] + $trunk_x) / 2}] [expr {([lindex $far 1] + $trunk_y) / 2}]]
    set repeater [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $loads -load_pins_on_diff_nets \
      -location [lmap value $halfway {um $value}] -buffer_name clock_spine_repeater \
      -net_name clock_spine_repeater]
    lappend spine_buffers [db_inst $repeater]
    set loads [list [sta::db_to_sta_pin [input_of [db_inst $repeater]]]]
  }
  set buffer [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $loads -load_pins_on_diff_nets \
    -location [lmap value $root_place {um $value}] -buffer_name clock_spine -net_name clock_spine]
  lappend spine_buffers [db_inst $buffer]
  lappend spine_roots [db_inst $buffer]
}

# root beside the pin on the south edge; its net climbs the clock channel to the spine
set pin_box [[lindex [[$block findBTerm $core_clock] getBPins] 0] getBBox]
set root [insert_buffer -buffer_cell $clock_root_buffer \
  -load_pins [lmap spine $spine_roots {sta::db_to_sta_pin [input_of $spine]}] -load_pins_on_diff_nets \
  -location [list [um [$pin_box xMin]] [um [expr {[$core yMin] + [dbu 5.0]}]]] \
  -buffer_name clock_root -net_name clock_trunk]

set trunk_cells [concat [list [db_inst $root]] $spine_buffers $drop_buffers [concat {*}[dict values $tap_buffers]]]
puts "cts: $core_clock trunk of [llength $trunk_cells] buffers, $tap_count taps over [llength $columns] columns and [dict size $band_y] bands"

# leaf trees under the taps and the gates, and the ring clock's own tree
set branch_roots {}
set leaf_nets {}
foreach inst [concat {*}[dict values $tap_buffers] {*}[dict values $gate_copies]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend branch_roots $inst
      lappend leaf_nets [[$iterm getNet] getName]
    }
  }
}

# The ring clock reaches a few registers directly and the segment through its
# gate, so the direct ones get a tap of their own, to be balanced against the
# gate's branch.
set ring_roots $ring_copies
set ring_direct {}
foreach copy $ring_copies {
  lappend leaf_nets [[[$copy findITerm GCLK] getNet] getName]
}
foreach iterm [$ring_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL"} {
    lappend ring_direct $iterm
  }
}
lassign [centre [[lindex $ring_direct 0] getInst]] x y
set ring_tap [db_inst [insert_buffer -buffer_cell $clock_tap_buffer \
  -load_pins [lmap pin $ring_direct {sta::db_to_sta_pin $pin}] -location [list [um $x] [um $y]] \
  -buffer_name clock_ring_tap -net_name clock_ring_tap]]
lappend ring_roots $ring_tap
lappend leaf_nets [[[$ring_tap findITerm X] getNet] getName]

# Ring trunk: the ring's gates and tap lie along the whole north band, too
# far apart for one tree below the pin. A buffer in each column drives that
# column's gates and tap, and a buffer beside the ring_clk pin drives each
# column's own wire, through a repeater where the way along the band is long,
# as the core clock's spine does.
set ring_columns {}
foreach root $ring_roots {
  dict lappend ring_columns [nearest_column [lindex [centre $root] 0]] $root
}
set ring_pin [[lindex [[$block findBTerm $ring_clock] getBPins] 0] getBBox]
set ring_x [expr {([$ring_pin xMin] + [$ring_pin xMax]) / 2}]
set ring_root_y [expr {[$core yMax] - [dbu 5.0]}]
set ring_trunk_y [dict get $band_y [lindex $band_names end]]
set ring_buffers {}
# The column wires' drivers stand one above the other below the pin. Put in
# one place, legalizing spread them 74 um along the crowded north edge, and
# the pin's net then missed the slew limit at the slow corner.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set ring_spine_y [expr {$ring_root_y - $row_height}]
set ring_spines {}
dict for {column members} $ring_columns {
  set loads {}
  set xs 0
  foreach member $members {
    if {[$member findITerm GCLK] ne "NULL"} {
      lappend loads [pin_of $member CLK]
    } else {
      lappend loads [sta::db_to_sta_pin [input_of $member]]
    }
    incr xs [lindex [centre $member] 0]
  }
  set x [expr {$xs / [llength $members]}]
  set buffer [db_inst [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $loads -load_pins_on_diff_nets \
    -location [list [um $x] [um $ring_trunk_y]] -buffer_name clock_ring_column_$column -net_name clock_ring_column_$column]]
  lappend ring_buffers $buffer
  set input [sta::db_to_sta_pin [input_of $buffer]]
  if {abs($x - $ring_x) > [dbu $clock_repeater_distance]} {
    set repeater [db_inst [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [list $input] -load_pins_on_diff_nets \
      -location [list [um [expr {($x + $ring_x) / 2}]] [um $ring_trunk_y]] -buffer_name clock_ring_repeater \
      -net_name clock_ring_repeater]]
    lappend ring_buffers $repeater
    set input [sta::db_to_sta_pin [input_of $repeater]]
  }
  set spine [db_inst [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [list $input] -load_pins_on_diff_nets \
    -location [list [um $ring_x] [um $ring_spine_y]] -buffer_name clock_ring_spine -net_name clock_ring_spine]]
  lappend ring_buffers $spine
  lappend ring_spines $spine
  set ring_spine_y [expr {$ring_spine_y - $row_height}]
}
# A root beside the pin drives the column wires' drivers. With the pin's
# own net on them, spread 100 um along the north edge, their inputs reached
# 0.506 ns of slew at ss (layout run C).
lappend ring_buffers [db_inst [insert_buffer -buffer_cell $clock_root_buffer \
  -load_pins [lmap spine $ring_spines {sta::db_to_sta_pin [input_of $spine]}] -load_pins_on_diff_nets \
  -location [list [um $ring_x] [um $ring_root_y]] -buffer_name clock_ring_root -net_name clock_ring_trunk]]
puts "cts: $ring_clock trunk of [llength $ring_buffers] buffers over [dict size $ring_columns] columns"
source tools/layout_hooks.tcl
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -root_buf $clock_tap_buffer \
  {*}[clock_tree_options $clock_max_skew] -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter -apply_ndr none

# The tree builder starts each leaf tree with a root buffer of its own, right
# beside the tap that drives it. That buffer only repeats the edge, so it is
# taken out and its loads join the tap's net. A gate keeps its own, since it
# drives less.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
set removed 0
foreach root [concat $branch_roots $ring_copies] {
  if {[$root findITerm GCLK] ne "NULL"} {
    continue
  }
  set net [output_net $root]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set repeat [[lindex $loads 0] getInst]
  set cell [lindex [get_lib_cells -quiet */[[$repeat getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    continue
  }
  set below [output_net $repeat]
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $repeat
  odb::dbNet_destroy $below
  incr removed
}
puts "cts: $removed root buffers of leaf trees taken out"

set far_macro_pins {}

# each SRAM clock pin joins the net of the free-running leaf buffer nearest
# to it, one that clocks registers
proc behind_tap {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return 1
    }
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return 0
    }
    set net [[input_of $inst] getNet]
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isClocked] && [$master isSequential] && ![$master isBlock]} {
      if {[behind_tap $net]} {
        lappend leaves [list $net [centre [$driver getInst]]]
      }
      break
    }
  }
}
proc nearest_leaf {x y} {
  set best ""
  set distance 1e18
  foreach leaf $::leaves {
    lassign $leaf net place
    set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  return [list $best $distance]
}
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_leaf $x $y] best distance
  $iterm connect $best
  if {$distance > [dbu $sram_clock_reach]} {
    lappend far_macro_pins $iterm
  }
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [um $distance]]
}

# Each SRAM gate takes the place of a leaf buffer: it joins the input net
# of a leaf buffer, the one whose driver is nearest, so that the macro pin
# behind it keeps the registers' depth. On a leaf's own net the pins came a
# gate's delay, 0.35 to 0.45 ns, after the registers. A net that drives
# registers itself is no feed, since a gate on it ends a gate's delay after
# them, which left a tap's registers 0.64 ns early.
set feeds {}
foreach leaf $leaves {
  set driver [[[lindex $leaf 0] getFirstOutput] getInst]
  if {[string match clock_tap_* [$driver getName]]} {
    continue
  }
  set feed [[input_of $driver] getNet]
  set registers 0
  foreach iterm [$feed getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$iterm isClocked] && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      incr registers
    }
  }
  if {$registers == 0} {
    dict set feeds [$feed getName] [list $feed [centre [[$feed getFirstOutput] getInst]]]
  }
}
dict for {gate pin} $sram_gates {
  lassign [centre $gate] x y
  set distance 1e18
  dict for {name entry} $feeds {
    lassign $entry net place
    set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set feed $net
    }
  }
  if {$distance > [dbu $sram_clock_reach]} {
    lappend far_macro_pins [$gate findITerm CLK]
    continue
  }
  [$gate findITerm CLK] connect $feed
  puts [format "cts: %s on %s, %.0f um from its driver %s" [$gate getName] [$feed getName] [um $distance] \
    [[[$feed getFirstOutput] getInst] getName]]
}

# An SRAM gate or clock pin far from every leaf buffer gets a branch of its
# own: a buffer beside the drop of its band in its column, on the drop's net,
# whose long wire runs down the channel to the gate. The branch starts at a
# tap's level, carries no registers, and is balanced like a tap by delay
# buffers ahead of its buffer, in the centre band. Hung below a tap, the
# buffer's wire and the gate came 0.4 to 0.85 ns after the tap's registers
# (layout run i16), and a tap padded for the pin would have made its
# registers late instead.
foreach iterm $far_macro_pins {
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  set column [nearest_column $x]
  set band [band_of $y]
  if {![dict exists $drop_of "$column $band"]} {
    if {$spine_kind eq "band"} {
      set band $spine_band
    } else {
      set column $spine_column
    }
  }
  if {![dict exists $drop_of "$column $band"]} {
    error "no drop serves [$inst getName] in column $column, band $band"
  }
  set drop [dict get $drop_of "$column $band"]
  set feed [output_net $drop]
  # the net's name differs from the buffer's, or the parasitics file reads
  # the net's nodes as the buffer's pins
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] [free_name clock_sram]]
  set net [odb::dbNet_create $block [free_name clock_sram_wire]]
  $net setSigType CLOCK
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  [$buffer findITerm A] connect $feed
  $feed setDoNotTouch $held
  [$buffer findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation {*}[$drop getLocation]
  $buffer setPlacementStatus PLACED
  lappend trunk_cells $buffer
  lappend branch_roots $buffer
  puts [format "cts: %s/%s on %s, a branch from %s, %.0f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$drop getName] [um [expr {abs([lindex [centre $drop] 0] - $x) + abs([lindex [centre $drop] 1] - $y)}]]]
}

# Balance: every branch is brought to the latest one at the slow corner by
# delay buffers ahead of its root, one step at a time. A branch counts the
# macro pin behind each SRAM gate on it as a sink.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc branch_latency {root} {
  set latest 0.0
  set output ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set nets [list $output]
  set seen 0
  while {[llength $nets] && $seen < 2000} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[dict exists $::sram_gates [$iterm getInst]]} {
        set pin [dict get $::sram_gates [$iterm getInst]]
        set latest [expr {max($latest, [get_property [sta::db_to_sta_pin $pin] arrival_max_rise])}]
        incr seen
      } elseif {[$iterm isClocked] && [$master isSequential] && ![$master isBlock]} {
        set latest [expr {max($latest, [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise])}]
        incr seen
      } elseif {![$master isSequential]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $latest
}
proc balance {clock roots} {
  set target 0.0
  for {set pass 0} {$pass < 16} {incr pass} {
    set latencies [lmap root $roots {branch_latency $root}]
    if {$pass == 0} {
      set target [tcl::mathfunc::max {*}$latencies]
      foreach entry [lrange [lsort -real -decreasing -index 1 [lmap root $roots latency $latencies {list [$root getName] $latency}]] 0 2] {
        puts [format "cts: %s, latest branch %s %.3f ns" $clock {*}$entry]
      }
    }
    set added 0
    foreach root $roots latency $latencies {
      if {$target - $latency < $::clock_balance_step} {
        continue
      }
      set input [expr {[$root findITerm GCLK] ne "NULL" ? [$root findITerm CLK] : [input_of $root]}]
      lassign [centre $root] x y
      set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [sta::db_to_sta_pin $input] \
        -location [list [um $x] [um $y]] -buffer_name clock_delay -net_name clock_delay]
      set_dont_touch $buffer
      incr added
    }
    puts [format "cts: %s, balance pass %d, branches from %.3f to %.3f ns, %d delay buffers added" \
      $clock $pass [tcl::mathfunc::min {*}$latencies] $target $added]
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
balance $core_clock $branch_roots
balance $ring_clock $ring_roots

# Way from each SRAM gate up to its drop. A gate on a tap's branch has no
# delay buffer between it and the tap; a far gate's branch has its own
# ahead of its buffer.
dict for {gate pin} $sram_gates {
  set net [[$gate findITerm CLK] getNet]
  set way {}
  set below 0
  set above 0
  set root ""
  for {set depth 0} {$depth < 32 && [$net getFirstOutput] ne "NULL"} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    set name [$inst getName]
    lappend way $name
    if {[regexp {^clock_(drop|spine)} $name]} {
      break
    }
    if {[string match clock_delay* $name]} {
      incr [expr {$root eq "" ? "below" : "above"}]
    } elseif {[regexp {^clock_(tap|sram)} $name]} {
      set root $name
    }
    set net [[input_of $inst] getNet]
  }
  puts [format "cts: %s/%s at %.3f ns, %s %s, %d delay buffers between gate and root, %d above it, through %s" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [get_property [sta::db_to_sta_pin $pin] arrival_max_rise] \
    [expr {[string match clock_sram* $root] ? "own branch" : "tap's branch"}] $root $below $above [join $way " < "]]
}

lappend trunk_cells $ring_tap {*}$ring_buffers

foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc_checked $func_sdc
estimate_parasitics -placement
report_clock_skew -digits 3 > $dir/skew_built.txt
puts "cts: before repair, setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"

# A buffer stands between every switching port and its logic, since the
# chip's wire then sees one known load or driver.
proc is_buffer_cell {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in [list $core_clock $ring_clock]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [dbu 5.0]), [$core xMax] - [dbu 5.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu 5.0]), [$core yMax] - [dbu 5.0])}]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer_cell [$iterm getInst]]} {
        set loads [lmap load [$net getITerms] {sta::db_to_sta_pin $load}]
        break
      }
    }
    if {[llength $loads]} {
      set_dont_touch [insert_buffer -buffer_cell $port_buffer -load_pins $loads -location [list [um $x] [um $y]] \
        -buffer_name port_buffer -net_name port_wire]
      incr port_buffers
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_buffer_cell [$driver getInst]]} {
      continue
    }
    set inputs 0
    foreach iterm [[$driver getInst] getITerms] {
      incr inputs [$iterm isInputSignal]
    }
    # a tie cell's constant never switches
    if {$inputs == 0} {
      continue
    }
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list [um $x] [um $y]] \
      -buffer_name port_buffer -net_name port_wire]
    incr port_buffers
  }
}
puts "cts: $port_buffers ports get a buffer"

# repair at both corners, then legal places for every new cell
global_connect

# The constraints hold test_mode still in either mode, and the timer then
# skips its net, which still crosses the die to the reset bypasses and must
# meet the slew limit. It is freed for the repair of slew and load alone.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc_checked $func_sdc
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap
detailed_placement

# trunk pins over free met4 tracks
align_trunk_cells [trunk_cells]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew -digits 3 > $dir/skew.txt
report_clock_skew -hold -digits 3 >> $dir/skew.txt
report_utilization $dir
report_placed_timing $dir 0.0
report_worst_slack -min -digits 3 > $dir/hold.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $dir/hold_paths.txt
puts "cts: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"

check_flow
save_stage cts def verilog
