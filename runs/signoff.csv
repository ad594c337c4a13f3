name,figure,value
patch_classifier-base,bench_latency_max,12288
patch_classifier-base,bench_latency_min,12288
patch_classifier-base,bench_mac_lanes,12
patch_classifier-base,bench_pair_cycles,9560
patch_classifier-base,cell_area_um2,17072.1
patch_classifier-base,core_area_um2,44417.1
patch_classifier-base,die_area_um2,45351.4
patch_classifier-base,excepted_endpoints,0
patch_classifier-base,exceptions,2
patch_classifier-base,hold_slack_ns,-0.011931
patch_classifier-base,lane_cycles_per_pair,114720
patch_classifier-base,period_ns,1
patch_classifier-base,power_mw,96.7901
patch_classifier-base,setup_slack_ns,-0.017442
patch_classifier-base,synth_cells,115343
patch_classifier-base,timed_endpoints,69048
patch_classifier-base,wire_length_um,828098
