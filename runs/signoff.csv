name,figure,value
arendal_ogc,bench_bin_cycles,13944
arendal_ogc,bench_bin_end_ns,61975.6
arendal_ogc,bench_bin_points,6973
arendal_ogc,bench_bin_start_ns,6985.6
arendal_ogc,bench_idle_end_ns,39118.8
arendal_ogc,bench_idle_start_ns,9112.4
arendal_ogc,bench_label_cycles,16528
arendal_ogc,bench_label_merges,153
arendal_ogc,bench_load_end_ns,272410
arendal_ogc,bench_load_start_ns,128699
arendal_ogc,bench_moment_duty_pct,41.4
arendal_ogc,binning_cycles_per_point,1.99971
arendal_ogc,cell_area_um2,759983
arendal_ogc,core_area_um2,4.88569e+06
arendal_ogc,die_area_um2,5.02401e+06
arendal_ogc,excepted_endpoints,7379
arendal_ogc,exceptions,11
arendal_ogc,hold_slack_ns,0.068803
arendal_ogc,labeling_cycles,15610
arendal_ogc,max_delays_ns,8.695
arendal_ogc,period_ns,8.695
arendal_ogc,power_mw,77.2058
arendal_ogc,setup_slack_ns,0.799563
arendal_ogc,synth_cells,27757
arendal_ogc,timed_endpoints,52779
arendal_ogc,wire_length_um,3.48723e+06
arendal_ogc_125,bench_bin_cycles,13944
arendal_ogc_125,bench_bin_end_ns,57055.6
arendal_ogc_125,bench_bin_points,6973
arendal_ogc_125,bench_bin_start_ns,6465.6
arendal_ogc_125,bench_idle_end_ns,38416
arendal_ogc_125,bench_idle_start_ns,8416
arendal_ogc_125,bench_label_cycles,16528
arendal_ogc_125,bench_label_merges,153
arendal_ogc_125,bench_load_end_ns,250668
arendal_ogc_125,bench_load_start_ns,118444
arendal_ogc_125,bench_moment_duty_pct,41.4
arendal_ogc_125,binning_cycles_per_point,1.99971
arendal_ogc_125,cell_area_um2,759983
arendal_ogc_125,core_area_um2,4.88569e+06
arendal_ogc_125,die_area_um2,5.02401e+06
arendal_ogc_125,excepted_endpoints,7379
arendal_ogc_125,exceptions,11
arendal_ogc_125,hold_slack_ns,0.068803
arendal_ogc_125,labeling_cycles,15610
arendal_ogc_125,max_delays_ns,8
arendal_ogc_125,period_ns,8
arendal_ogc_125,power_mw,83.8976
arendal_ogc_125,setup_slack_ns,0.104563
arendal_ogc_125,synth_cells,27757
arendal_ogc_125,timed_endpoints,52779
arendal_ogc_125,wire_length_um,3.48723e+06
