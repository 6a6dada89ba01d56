# Clock tree, then timing repair against the propagated clocks
source [file join [file dirname [info script]] common.tcl]
load_hooks cts
load_stage 4_place.odb
hook cts_setup

set cts_options [list -sink_clustering_size $::flow(cts_cluster_size) \
  -sink_clustering_max_diameter $::flow(cts_cluster_diameter) -buf_list $::flow(cts_buffers)]
lappend cts_options {*}[hook_values tool_cts_options]
clock_tree_synthesis {*}$cts_options

# The port budgets follow the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc [flow_sdc]
set_propagated_clock [all_clocks]
build_read_skew
hook balance_blocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $::flow(setup_margin)
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
stage_report 5_cts {*}[hook_values cts_figures]
save_stage 5_cts.odb
