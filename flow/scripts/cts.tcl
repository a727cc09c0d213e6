# Clock tree stage: tree, constraints against the built tree, setup and hold
# repair at the slow and fast corners

source flow/common.tcl
source flow/scripts/report.tcl
source scripts/clock_report.tcl
set corners {slow fast}
load_stage 4_1_stitch

run_hook cts_pre

# Liberty's fanout limit of 8 binds the clock pins too, so the clusters stay
# within it
build_clock_tree $cts_cluster_size $cts_max_skew
report_cts -out_file $build_dir/4_2_cts.cts.rpt

# The port budgets count from the tree's mean arrival from here on
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

adopt_region_cells
detailed_placement
optimize_mirroring
check_placement -verbose

run_hook cts_post

estimate_parasitics -placement
report_stage 4_2_cts
report_corners 4_2_cts
report_clocks $build_dir/4_2_cts.clock.rpt
save_stage 4_2_cts
