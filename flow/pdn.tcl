source [file join [file dirname [info script]] common.tcl]

load_stage tap

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supplies: the macros' vccd1 and vssd1 join the cells' nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# The met4 straps repeat at a whole number of reserved-track periods and are
# centred between two reserved tracks, so that none of them touches one. The
# grid builder puts a strap's centre, not its edge, at the offset.
set met4 [$tech findLayer met4]
set period [expr {[$met4 getPitchX] * $reserved_period}]
set strap_pitch [expr {$period * $met4_strap_periods}]
set core [$block getCoreArea]
set first_reserved [lindex [reserved_tracks] 0]
set centre [expr {$first_reserved + $period / 2}]
while {$centre - [dbu $met4_strap_width] / 2 < [$core xMin]} {
  incr centre $period
}
set met4_offset [um [expr {$centre - [$core xMin]}]]

# Horizontal met5 straps cross the macros and end at the west and east edges,
# where the chip grid joins them.
set met5 [$tech findLayer met5]
set met5_track [expr {[$met5 getOffsetY] + [$met5 getPitchY] * int(ceil(double([$core yMin] - [$met5 getOffsetY]) / [$met5 getPitchY]))}]
set met5_offset [um [expr {$met5_track - [$core yMin]}]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width \
  -pitch [um $strap_pitch] -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width \
  -pitch $met5_strap_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer met4]
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $macro_grid_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins sit only on the met5 strap ends at the west and east edges, so
# that grid analysis feeds the block where the chip grid meets it.
set die [$block getDieArea]
set pin_length [dbu [expr {2 * $met5_strap_width}]]
foreach name {VPWR VGND} type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      set edges {}
      if {[$box xMin] == [$die xMin]} {
        lappend edges [list [$box xMin] [expr {[$box xMin] + $pin_length}]]
      }
      if {[$box xMax] == [$die xMax]} {
        lappend edges [list [expr {[$box xMax] - $pin_length}] [$box xMax]]
      }
      foreach edge $edges {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 [lindex $edge 0] [$box yMin] [lindex $edge 1] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "pdn: $name enters at $ends met5 strap ends"
  if {$ends == 0} {
    error "$name has no pin"
  }
}

# every met4 strap in place, and none on a reserved track
set reserved [reserved_tracks]
set half_width [expr {[$met4 getWidth] / 2}]
set centres {}
foreach net [list [$block findNet VPWR] [$block findNet VGND]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach x $reserved {
        if {$x + $half_width > [$box xMin] && $x - $half_width < [$box xMax]} {
          error "[$net getName] met4 strap at [um [$box xMin]] um lies on the reserved track at [um $x] um"
        }
      }
    }
  }
}
set expected [expr {2 * int(([$core xMax] - $centre) / $strap_pitch)}]
set found [llength [lsort -unique -integer $centres]]
puts "pdn: met4 straps at $found places, $expected expected at least"
if {$found < $expected} {
  error "the grid builder left out met4 straps"
}

# every supply pin on its net, and each net whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}
check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn def
