name,figure,value
inari_trg,bench_readout_cycles,3072
inari_trg,bench_samples_per_cycle,2
inari_trg,bench_trigger_latency,35
inari_trg,cell_area_um2,249747
inari_trg,core_area_um2,4.08029e+06
inari_trg,die_area_um2,4.11522e+06
inari_trg,excepted_endpoints,6698
inari_trg,exceptions,16
inari_trg,hold_slack_ns,0.080766
inari_trg,max_delays_ns,66.667
inari_trg,period_ns,6.667
inari_trg,power_mw,212.769
inari_trg,setup_slack_ns,0.205698
inari_trg,synth_cells,6168
inari_trg,timed_endpoints,18236
inari_trg,wire_length_um,1.55012e+06
inari_trg_eco,bench_readout_cycles,3072
inari_trg_eco,bench_samples_per_cycle,2
inari_trg_eco,bench_trigger_latency,35
inari_trg_eco,cell_area_um2,261377
inari_trg_eco,core_area_um2,4.08029e+06
inari_trg_eco,die_area_um2,4.11522e+06
inari_trg_eco,eco_cells_per_patch_cell,1.05882
inari_trg_eco,excepted_endpoints,6980
inari_trg_eco,exceptions,16
inari_trg_eco,hold_slack_ns,0.057034
inari_trg_eco,max_delays_ns,66.667
inari_trg_eco,period_ns,6.667
inari_trg_eco,power_mw,215.07
inari_trg_eco,setup_slack_ns,0.231386
inari_trg_eco,synth_cells,6395
inari_trg_eco,timed_endpoints,18900
inari_trg_eco,wire_length_um,1.64936e+06
inari_trg_fix,bench_readout_cycles,3072
inari_trg_fix,bench_samples_per_cycle,2
inari_trg_fix,bench_status_core_reset_cases,370
inari_trg_fix,bench_trigger_latency,35
inari_trg_fix,cell_area_um2,268197
inari_trg_fix,core_area_um2,4.08029e+06
inari_trg_fix,die_area_um2,4.11522e+06
inari_trg_fix,excepted_endpoints,6992
inari_trg_fix,exceptions,18
inari_trg_fix,hold_slack_ns,0.074556
inari_trg_fix,max_delays_ns,66.667
inari_trg_fix,period_ns,6.667
inari_trg_fix,power_mw,215.128
inari_trg_fix,setup_slack_ns,0.212586
inari_trg_fix,synth_cells,6397
inari_trg_fix,timed_endpoints,18920
inari_trg_fix,wire_length_um,1.66033e+06
inari_trg_metal,bench_readout_cycles,3072
inari_trg_metal,bench_samples_per_cycle,2
inari_trg_metal,bench_trigger_latency,35
inari_trg_metal,cell_area_um2,267702
inari_trg_metal,core_area_um2,4.08029e+06
inari_trg_metal,die_area_um2,4.11522e+06
inari_trg_metal,excepted_endpoints,6980
inari_trg_metal,exceptions,16
inari_trg_metal,hold_slack_ns,0.072426
inari_trg_metal,max_delays_ns,66.667
inari_trg_metal,period_ns,6.667
inari_trg_metal,power_mw,215.116
inari_trg_metal,setup_slack_ns,0.229277
inari_trg_metal,synth_cells,6366
inari_trg_metal,timed_endpoints,18900
inari_trg_metal,wire_length_um,1.65716e+06
inari_trg_metal_held,bench_readout_cycles,3072
inari_trg_metal_held,bench_samples_per_cycle,2
inari_trg_metal_held,bench_trigger_latency,35
inari_trg_metal_held,cell_area_um2,267702
inari_trg_metal_held,core_area_um2,4.08029e+06
inari_trg_metal_held,die_area_um2,4.11522e+06
inari_trg_metal_held,excepted_endpoints,6980
inari_trg_metal_held,exceptions,16
inari_trg_metal_held,hold_slack_ns,0.057043
inari_trg_metal_held,max_delays_ns,66.667
inari_trg_metal_held,period_ns,6.667
inari_trg_metal_held,power_mw,215.117
inari_trg_metal_held,setup_slack_ns,0.229109
inari_trg_metal_held,synth_cells,6366
inari_trg_metal_held,timed_endpoints,18900
inari_trg_metal_held,wire_length_um,1.65717e+06
inari_trg_spare,bench_readout_cycles,3072
inari_trg_spare,bench_samples_per_cycle,2
inari_trg_spare,bench_trigger_latency,35
inari_trg_spare,cell_area_um2,267702
inari_trg_spare,core_area_um2,4.08029e+06
inari_trg_spare,die_area_um2,4.11522e+06
inari_trg_spare,excepted_endpoints,6980
inari_trg_spare,exceptions,16
inari_trg_spare,hold_slack_ns,0.057043
inari_trg_spare,max_delays_ns,66.667
inari_trg_spare,period_ns,6.667
inari_trg_spare,power_mw,215.116
inari_trg_spare,setup_slack_ns,0.229109
inari_trg_spare,synth_cells,6395
inari_trg_spare,timed_endpoints,18900
inari_trg_spare,wire_length_um,1.65484e+06
trg_tile,bench_readout_cycles,3072
trg_tile,bench_samples_per_cycle,2
trg_tile,bench_trigger_latency,35
trg_tile,cell_area_um2,490481
trg_tile,core_area_um2,682721
trg_tile,die_area_um2,696289
trg_tile,excepted_endpoints,6494
trg_tile,exceptions,6
trg_tile,hold_slack_ns,0.081501
trg_tile,max_delays_ns,23.3335
trg_tile,period_ns,6.667
trg_tile,power_mw,47.6825
trg_tile,setup_slack_ns,0.223385
trg_tile,synth_cells,29965
trg_tile,timed_endpoints,19243
trg_tile,wire_length_um,1.09075e+06
trg_tile_spare,bench_readout_cycles,3072
trg_tile_spare,bench_samples_per_cycle,2
trg_tile_spare,bench_trigger_latency,35
trg_tile_spare,cell_area_um2,497107
trg_tile_spare,core_area_um2,682721
trg_tile_spare,die_area_um2,696289
trg_tile_spare,excepted_endpoints,6494
trg_tile_spare,exceptions,6
trg_tile_spare,hold_slack_ns,0.081507
trg_tile_spare,max_delays_ns,23.3335
trg_tile_spare,period_ns,6.667
trg_tile_spare,power_mw,47.6926
trg_tile_spare,setup_slack_ns,0.232085
trg_tile_spare,synth_cells,29965
trg_tile_spare,timed_endpoints,19243
trg_tile_spare,wire_length_um,1.09796e+06
