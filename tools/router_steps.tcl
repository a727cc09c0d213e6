# Steps that use the router's own commands and options beyond OpenROAD's,
# sourced by flow/common.tcl. With another router, these procs are rewritten.

# Clock tree with its skew bounded (-max_skew), so that the builder spends
# none of it on timing
proc build_clock_tree {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew
}

# Open or dangling wires of the routed design
proc count_wiring_faults {} {
  return [check_wiring]
}

# Router design-rule check of the routed design, without routing
proc write_route_drc {report} {
  detailed_route -check_only -output_drc $report
}
