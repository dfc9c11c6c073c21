# The square slot: a die of 1,895.20 x 1,982.88 um, two columns of four
# macros against the end strips and the logic in a centre channel between
# them. The template bank's read ports face the middle band, and the east
# column is mirrored in y so that its read address faces the channel as the
# west column's does.

# die and core
set core_sites 4076
set core_rows 721
set core_margin_x 10.12
set core_margin_y 10.88
set aspect_ratio_min 0.95
set aspect_ratio_max 1.05

# macro rows from south to north
set macro_rows {
  {R0 rec0 rec1:MY}
  {R0 tmpl0 tmpl1:MY}
  {MX tmpl2 tmpl3:R180}
  {MX res0 res1:R180}
}
# The south band carries the pass-through beside the record and event pins,
# the north band the ring.
set band_names {south lower middle upper north}
set band_heights {72.0 56.0 * 56.0 72.0}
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
set trace_band south
set trace_pin_top 2.0
set corridor_width 120.0
set band_units {
  ring  north {u_ring u_ring_reset}
  south south {u_event}
}

# The core clock climbs the centre channel on met4 from its pin to the
# middle band, where one buffer for each band drives its own wire up or
# down the channel to that band's drops. The wires to the south and north
# bands run about 950 um to three drops each; a repeater halfway made their
# drops 0.36 ns later than the middle band's at the tree stage (floorplan
# study, arrangement B), so only longer wires take one.
set clock_spine {channel 0}
set clock_repeater_distance 1000
# an end column's drop whose loads lie farther along the band than this
# gets a buffer at their middle
set clock_side_reach 300
# a tap's or gate copy's registers within 600 um along a band
set clock_strip_span 600

# Spare groups: a row along each band and a grid over the centre channel.
# The end strips hold the write address registers by the macros' outer
# pins, 300 um from the nearest group, but with groups there (four a strip
# in run H, two in run I) beside the SRAM gates the routed clock balance
# stopped, so the strips have none (signoff/pending).
set spare_bands {
  south  {rows 1 pitch 170.0}
  lower  {rows 1 pitch 170.0}
  middle {rows 1 pitch 170.0}
  upper  {rows 1 pitch 170.0}
  north  {rows 2 pitch 200.0}
}
set spare_column_groups 4
set spare_strip_groups 2
set spare_column_pitch 120.0
set spare_gaps {1}
