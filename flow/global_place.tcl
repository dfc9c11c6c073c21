source [file join [file dirname [info script]] common.tcl]

load_stage pdn
load_timing $func_sdc
apply_padding

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

save_stage gplace
