source [file join [file dirname [info script]] common.tcl]

load_stage scan

tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage tap
