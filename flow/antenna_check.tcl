source [file join [file dirname [info script]] settings.tcl]

# the platform's views, which sign-off's antenna check reads, since the kit's
# cell LEF gives other diffusion areas
foreach lef [concat $antenna_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
