# options of the tree builder that OpenROAD lacks; another layout tool
# returns its own here, or nothing
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}
