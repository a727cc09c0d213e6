# SRAM paths, the top's own clock figures and the timing of each mode, on the
# extracted parasitics

source scripts/sram_paths.tcl
source scripts/top_clock_report.tcl
set sram_faults [report_sram_paths $build_dir/6_final.sram.rpt]
report_top_clocks $build_dir/6_final.top_clock.rpt

# Each mode in a session of its own, so that one mode's exceptions do not
# stay behind in the other's. The netlist is that of the routed stage.
foreach mode {func shift} {
  exec env MODE=$mode SOURCE_STAGE=5_3_eco [info nameofexecutable] -no_init -no_splash -exit \
    -threads $::env(THREADS) scripts/top_mode_timing.tcl > $build_dir/6_final.$mode.log 2>@1
  puts [exec grep -E "^$mode " $build_dir/6_final.$mode.log]
}

set checks [open $build_dir/6_final.top_checks.txt w]
puts $checks "sram_path_faults $sram_faults"
close $checks
