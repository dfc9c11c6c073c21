# Floorplan study of the square slot, arrangement A: both columns in the
# kit's orientation or mirrored in x, and the pass-through in the north
# band beside the ring. Otherwise as the square outline.

# die and core
set core_sites 4076
set core_rows 721
set core_margin_x 10.12
set core_margin_y 10.88
set aspect_ratio_min 0.95
set aspect_ratio_max 1.05

# macro rows from south to north
set macro_rows {
  {R0 rec0 rec1}
  {R0 tmpl0 tmpl1}
  {MX tmpl2 tmpl3}
  {MX res0 res1}
}
set band_names {south lower middle upper north}
set band_heights {56.0 62.0 * 62.0 72.0}
set end_margin 31.28
set blocked_gaps {0 2}

# pins at the centre channel's ends
set pin_rows {
  records south {0 -155.0} 1
  events  south {0 110.0} 1
  clock   south {0 -80.0} 4
  ring    north {0 -160.0} 1
  test    north {0 -90.0} 4
}
set scan_pin_span {0 -60.0 220.0}
set trace_band north
set trace_pin_top 2.0
set corridor_width 120.0
set band_units {
  ring  north {u_ring u_ring_reset}
  south south {u_event}
}

# The core clock climbs the centre channel on met4 from its pin to the
# middle band, where one buffer for each band drives its own wire up or
# down the channel to that band's drops.
set clock_spine {channel 0}

# spare groups: a row along each band, and a grid over the centre channel
set spare_bands {
  south  {rows 1 pitch 170.0}
  lower  {rows 1 pitch 170.0}
  middle {rows 1 pitch 170.0}
  upper  {rows 1 pitch 170.0}
  north  {rows 2 pitch 200.0}
}
set spare_column_groups 4
set spare_column_pitch 120.0
set spare_gaps {1}
set clock_side_reach 300
set spare_strip_groups 4
