name,figure,value
ciu_tile,bench_tile_lone_step_max_cycles,74
ciu_tile,bench_tile_lone_step_min_cycles,63
ciu_tile,bench_tile_step_latency_cycles,83
ciu_tile,bench_tile_steps_per_12_cycles,1
ciu_tile,cell_area_um2,12863.3
ciu_tile,core_area_um2,23997
ciu_tile,die_area_um2,24683.8
ciu_tile,excepted_endpoints,0
ciu_tile,exceptions,1
ciu_tile,hold_slack_ns,0.004915
ciu_tile,period_ns,0.888888
ciu_tile,power_mw,37.4887
ciu_tile,setup_slack_ns,0.008242
ciu_tile,synth_cells,91598
ciu_tile,timed_endpoints,34255
ciu_tile,wire_length_um,557347
ciu_top,bench_centred_clip_steps_per_12_cycles,16
ciu_top,bench_clip_steps_per_12_cycles,16
ciu_top,bench_hit_out_records_per_cycle,1
ciu_top,bench_lone_job_cycles,77
ciu_top,bench_lost_crossings_t0,0
ciu_top,bench_lost_crossings_t10,0
ciu_top,bench_mixed_spread_clip_steps_per_12_cycles,16
ciu_top,bench_result_chain_cycles,5
ciu_top,bench_row_spread_cycles,6
ciu_top,bench_short_job_clip_steps_per_12_cycles,16
ciu_top,bench_stalled_clip_steps_per_12_cycles,16
ciu_top,bench_work_chain_cycles,5
ciu_top,cell_area_um2,9287.02
ciu_top,core_area_um2,470642
ciu_top,die_area_um2,476759
ciu_top,excepted_endpoints,0
ciu_top,exceptions,2
ciu_top,hold_slack_ns,0.005361
ciu_top,period_ns,0.888888
ciu_top,power_mw,704.542
ciu_top,setup_slack_ns,-7.71129
ciu_top,synth_cells,52790
ciu_top,timed_endpoints,73180
ciu_top,wire_length_um,1.05474e+06
