# The requirements' outline: 2,770.12 x 1,360.00 um, two rows of four
# macros with their read ports facing a centre band.

# die and core
set core_sites 5978
set core_rows 492
set core_margin_x 10.12
set core_margin_y 10.88
set aspect_ratio_min 1.9
set aspect_ratio_max 2.4

# Macro rows from south to north, each an orientation and its positions
# from west to east (position:ORIENT turns one macro alone). The read ports
# face the centre band: the south row upright, the north row mirrored.
set macro_rows {
  {R0 rec0 rec1 tmpl0 res0}
  {MX tmpl1 tmpl2 tmpl3 res1}
}
# Bands from south to north, one below, between and above the rows. A
# band's height runs from the core's edge or a row's aligned edge, halos
# inside; the band given as * takes what the others leave.
set band_names {south centre north}
set band_heights {52.0 * 95.0}
set end_margin 31.28
# gaps beside each row under soft blockages, 0 the west end strip
set blocked_gaps {0 1 2 3 4}

# pins: ports, edge, the channel whose centre they stand on (0 between the
# first two columns) with an offset in um, and spacing in bus pitches
set pin_rows {
  records south {0 0.0} 1
  events  south {2 0.0} 1
  clock   south {1 0.0} 4
  ring    north {0 0.0} 1
  test    north {1 0.0} 4
}
# the core chains' pins spread over the core's width, or over a channel
set scan_pin_span core
# The pass-through runs along the north band, bit 0 at the top, its pins
# at equal heights on the west and east edges.
set trace_band north
set trace_pin_top 2.0
set corridor_width 120.0
# units held to a band during global placement
set band_units {
  ring  north {u_ring u_ring_reset}
  south south {u_event}
}

# Clock trunk: the spine runs along a band (drops at each column) or up a
# channel (drops at each band), and its buffers stand where it meets the
# channel or band nearest the middle of the die.
set clock_spine {band 1}
# A tap's or gate copy's registers within 500 um along a band. The ingest's
# beat gate took 74 registers across 580 um of the centre band in one
# region, under a three-level tree 0.34 ns later than any other branch
# (layout run W4).
set clock_strip_span 500

# Spare groups along each band: rows of groups, their greatest spacing in
# um, and, for rows spread to a band's edges, how far inside them. The
# centre band's rows also get a group a quarter step from one end.
set spare_bands {
  south  {rows 1 pitch 170.0}
  centre {rows 4 pitch 190.0 margin 30.0 end_groups 1}
  north  {rows 2 pitch 200.0}
}
# groups in each gap beside a macro row and in each end strip, spread over
# its height, and the greatest spacing of groups across a gap
set spare_column_groups 2
set spare_strip_groups 2
set spare_column_pitch 170.0
set spare_gaps {0 1 2 3 4}
