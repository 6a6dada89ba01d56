# Router options beyond OpenROAD's, sourced by the layout stages (TOOL_HOOKS)

# the tree's skew limit
proc tool_cts_options {} {
  set options {}
  if {$::flow(cts_max_skew) ne ""} {
    lappend options -max_skew $::flow(cts_max_skew)
  }
  return $options
}
