source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LENGTH_DEF)

set block [ord::get_db_block]

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# SRAM read buses: the nets on the read data pins, pin to every load
set longest 0
set longest_name ""
set count 0
dict for {position inst} [find_macros] {
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # the read register beside the macro, then its output net toward the logic
    set length [half_perimeter [$iterm getNet]]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        foreach other [[$load getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            incr length [half_perimeter [$other getNet]]
          }
        }
      }
    }
    incr count
    if {$length > $longest} {
      set longest $length
      set longest_name "$position [[$iterm getMTerm] getName]"
    }
  }
}
if {$count == 0} {
  error "no SRAM read data net found"
}
puts [format "lengths: longest of %d read data ways %.0f um, macro pin through its read register to the logic (%s)" $count [um $longest] $longest_name]

# pass-through bits: every net from the input pin through cells with one
# output to the output pin, added up
set worst 0
set worst_name ""
set bits 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match trace_in_* $name]} {
    continue
  }
  set net [$bterm getNet]
  set total 0
  set steps 0
  while {$net ne "NULL" && $steps < 64} {
    incr total [half_perimeter $net]
    incr steps
    if {[llength [$net getBTerms]] && [string match trace_out_* [[lindex [$net getBTerms] 0] getName]]} {
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      # the scan chain leaves the bit at a stage register's scan input
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set next [$other getNet]
        }
      }
      if {$next ne "NULL"} {
        break
      }
    }
    set net $next
  }
  incr bits
  if {$total > $worst} {
    set worst $total
    set worst_name $name
  }
}
if {$bits == 0} {
  error "no pass-through pin found"
}
puts [format "lengths: longest of %d pass-through bits %.0f um from pin to pin (%s)" $bits [um $worst] $worst_name]
