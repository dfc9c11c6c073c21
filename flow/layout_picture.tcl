source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and the upper metal, where the grid and the clock trunk run
set options {}
foreach control {Layers/li1 Layers/met1 Layers/met2 Layers/met3
    Blockages/Placement Blockages/Routing Misc/Instances/Names Misc/Instances/Blockages
} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
