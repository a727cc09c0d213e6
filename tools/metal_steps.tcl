# Router steps of the metal-only stages that use the router's own options.
# With another router, these procs are rewritten.

# Detailed routing that cures antennas with metal bridges only, so that no
# diode or other cell is added
proc route_metal_only {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -bridge_antennas -verbose 1
}

# Antenna repair on the global routes by layer jumps alone
proc repair_antennas_metal_only {} {
  repair_antennas -jumper_only
}
