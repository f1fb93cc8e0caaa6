name,figure,value
dcmp_lane,bench_cycles,7537
dcmp_lane,bench_incompressible_write_beats_per_kcycle,976
dcmp_lane,bench_steady_end_ns,7018.01
dcmp_lane,bench_steady_start_ns,136.981
dcmp_lane,bench_write_beats_per_kcycle,1000
dcmp_lane,cell_area_um2,4067.35
dcmp_lane,core_area_um2,15807.1
dcmp_lane,die_area_um2,15878.9
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,2
dcmp_lane,hold_slack_ns,0.009882
dcmp_lane,period_ns,1.0667
dcmp_lane,power_mw,24.1027
dcmp_lane,setup_slack_ns,0.011698
dcmp_lane,synth_cells,32582
dcmp_lane,timed_endpoints,15518
dcmp_lane,wire_length_um,208792
