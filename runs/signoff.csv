name,figure,value
dcmp,bench_cycles,7604
dcmp,bench_far_latency_write_beats_per_kcycle,984
dcmp,bench_incompressible_write_beats_per_kcycle,949
dcmp,bench_steady_end_ns,7295.17
dcmp,bench_steady_start_ns,348.049
dcmp,bench_write_beats_per_kcycle,1000
dcmp,cell_area_um2,16107.3
dcmp,core_area_um2,172399
dcmp,die_area_um2,172717
dcmp,excepted_endpoints,1088
dcmp,exceptions,17
dcmp,hold_slack_ns,0.001818
dcmp,max_delays_ns,15.0667
dcmp,period_ns,1.0667
dcmp,power_mw,260.631
dcmp,setup_slack_ns,-0.014225
dcmp,synth_cells,101909
dcmp,timed_endpoints,137321
dcmp,wire_length_um,1.29428e+06
dcmp_lane,bench_cycles,7604
dcmp_lane,bench_incompressible_write_beats_per_kcycle,949
dcmp_lane,bench_steady_end_ns,7295.17
dcmp_lane,bench_steady_start_ns,348.049
dcmp_lane,bench_write_beats_per_kcycle,1000
dcmp_lane,cell_area_um2,4074.16
dcmp_lane,core_area_um2,16355.7
dcmp_lane,die_area_um2,16428.7
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,2
dcmp_lane,hold_slack_ns,0.011701
dcmp_lane,period_ns,1.0667
dcmp_lane,power_mw,24.066
dcmp_lane,setup_slack_ns,0.01499
dcmp_lane,synth_cells,32582
dcmp_lane,timed_endpoints,15518
dcmp_lane,wire_length_um,207740
