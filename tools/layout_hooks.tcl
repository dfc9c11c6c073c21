# options of the tree builder that OpenROAD lacks; another layout tool
# returns its own here, or nothing
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# routing layers held for chosen nets through detailed routing; OpenROAD
# has only the global router's layer range by net class
proc keep_routing_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# options of the detailed router for the clock trunk's own pass, which
# leave its antenna cure to the flow; OpenROAD's router has none
proc trunk_route_options {} {
  return {-skip_antennas}
}
