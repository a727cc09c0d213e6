# Detailed routing stage: fill cells, then routes on the tracks within the
# global routes' guides

source flow/common.tcl
set corners {slow fast}
load_stage 5_1_groute
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_guides $build_dir/5_1_groute.guide

run_hook route_pre

# Fill cells only: decap cells next to some cells break rule M1.b
filler_placement $fill_cells
clear_keepout_fill
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/5_2_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -verbose 1

run_hook route_post

save_stage 5_2_route
