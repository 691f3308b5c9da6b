name,figure,value
tcam_part,bench_hdr_bus_cycles,2
tcam_part,bench_key_to_result_cycles,11
tcam_part,bench_lookups_per_mcycle,992187
tcam_part,cell_area_um2,3588.49
tcam_part,core_area_um2,90704.9
tcam_part,die_area_um2,103403
tcam_part,excepted_endpoints,34816
tcam_part,exceptions,6
tcam_part,hold_slack_ns,0.014807
tcam_part,multicycles,4
tcam_part,period_ns,0.8695
tcam_part,power_mw,176.177
tcam_part,setup_slack_ns,0.05243
tcam_part,synth_cells,16437
tcam_part,timed_endpoints,28450
tcam_part,wire_length_um,1.84589e+06
tcam_part.b0,bench_hdr_bus_cycles,2
tcam_part.b0,bench_key_to_result_cycles,11
tcam_part.b0,bench_lookups_per_mcycle,992187
tcam_part.b0,cell_area_um2,3588.49
tcam_part.b0,core_area_um2,90704.9
tcam_part.b0,die_area_um2,103403
tcam_part.b0,eco_changed_pct,0.0139806
tcam_part.b0,excepted_endpoints,34816
tcam_part.b0,exceptions,6
tcam_part.b0,hold_slack_ns,0.014807
tcam_part.b0,multicycles,4
tcam_part.b0,period_ns,0.8333
tcam_part.b0,power_mw,180.865
tcam_part.b0,setup_slack_ns,0.03216
tcam_part.b0,synth_cells,16437
tcam_part.b0,timed_endpoints,28450
tcam_part.b0,wire_length_um,1.84589e+06
tcam_part.b1,bench_hdr_bus_cycles,2
tcam_part.b1,bench_key_to_result_cycles,11
tcam_part.b1,bench_lookups_per_mcycle,992187
tcam_part.b1,cell_area_um2,3629.87
tcam_part.b1,core_area_um2,90704.9
tcam_part.b1,die_area_um2,103403
tcam_part.b1,eco_changed_pct,1.16738
tcam_part.b1,excepted_endpoints,34816
tcam_part.b1,exceptions,6
tcam_part.b1,hold_slack_ns,0.014807
tcam_part.b1,multicycles,4
tcam_part.b1,period_ns,0.8333
tcam_part.b1,power_mw,180.865
tcam_part.b1,setup_slack_ns,0.032164
tcam_part.b1,synth_cells,16437
tcam_part.b1,timed_endpoints,28450
tcam_part.b1,wire_length_um,1.84606e+06
tcam_part.c0,bench_hdr_bus_cycles,2
tcam_part.c0,bench_key_to_result_cycles,11
tcam_part.c0,bench_lookups_per_mcycle,992187
tcam_part.c0,cell_area_um2,3588.49
tcam_part.c0,core_area_um2,90704.9
tcam_part.c0,die_area_um2,103403
tcam_part.c0,eco_changed_pct,0.020971
tcam_part.c0,excepted_endpoints,34816
tcam_part.c0,exceptions,6
tcam_part.c0,hold_slack_ns,0.014807
tcam_part.c0,multicycles,4
tcam_part.c0,period_ns,0.8
tcam_part.c0,power_mw,185.565
tcam_part.c0,setup_slack_ns,0.041604
tcam_part.c0,synth_cells,16437
tcam_part.c0,timed_endpoints,28450
tcam_part.c0,wire_length_um,1.84589e+06
tcam_top,bench_hdr_bus_cycles,2
tcam_top,bench_key_to_result_cycles,11
tcam_top,bench_lookups_per_mcycle,992187
tcam_top,cell_area_um2,3459.83
tcam_top,core_area_um2,481953
tcam_top,die_area_um2,487979
tcam_top,excepted_endpoints,10808
tcam_top,exceptions,14
tcam_top,hold_slack_ns,0.010436
tcam_top,max_delays_ns,14.8695
tcam_top,multicycles,3
tcam_top,period_ns,0.8695
tcam_top,power_mw,764.394
tcam_top,setup_slack_ns,0.040982
tcam_top,synth_cells,9638
tcam_top,timed_endpoints,23812
tcam_top,wire_length_um,664096
tcam_top.b0,bench_hdr_bus_cycles,2
tcam_top.b0,bench_key_to_result_cycles,11
tcam_top.b0,bench_lookups_per_mcycle,992187
tcam_top.b0,cell_area_um2,3459.83
tcam_top.b0,core_area_um2,481953
tcam_top.b0,die_area_um2,487979
tcam_top.b0,eco_changed_pct,0.946052
tcam_top.b0,excepted_endpoints,10808
tcam_top.b0,exceptions,14
tcam_top.b0,hold_slack_ns,0.010436
tcam_top.b0,max_delays_ns,14.8333
tcam_top.b0,multicycles,3
tcam_top.b0,period_ns,0.8333
tcam_top.b0,power_mw,785.156
tcam_top.b0,setup_slack_ns,0.015896
tcam_top.b0,synth_cells,9638
tcam_top.b0,timed_endpoints,23812
tcam_top.b0,wire_length_um,664096
tcam_top.b1,b1_changed_pct,1.23143
tcam_top.b1,bench_hdr_bus_cycles,2
tcam_top.b1,bench_key_to_result_cycles,11
tcam_top.b1,bench_lookups_per_mcycle,992187
tcam_top.b1,cell_area_um2,3500.86
tcam_top.b1,core_area_um2,481953
tcam_top.b1,die_area_um2,487979
tcam_top.b1,excepted_endpoints,10828
tcam_top.b1,exceptions,14
tcam_top.b1,hold_slack_ns,0.010436
tcam_top.b1,max_delays_ns,14.8333
tcam_top.b1,multicycles,3
tcam_top.b1,period_ns,0.8333
tcam_top.b1,power_mw,785.175
tcam_top.b1,setup_slack_ns,0.015893
tcam_top.b1,synth_cells,9703
tcam_top.b1,timed_endpoints,23852
tcam_top.b1,wire_length_um,664777
tcam_top.c0,bench_hdr_bus_cycles,2
tcam_top.c0,bench_key_to_result_cycles,11
tcam_top.c0,bench_lookups_per_mcycle,992187
tcam_top.c0,cell_area_um2,3459.83
tcam_top.c0,core_area_um2,481953
tcam_top.c0,die_area_um2,487979
tcam_top.c0,eco_changed_pct,4.30805
tcam_top.c0,excepted_endpoints,10808
tcam_top.c0,exceptions,14
tcam_top.c0,hold_slack_ns,0.010436
tcam_top.c0,max_delays_ns,14.8
tcam_top.c0,multicycles,3
tcam_top.c0,period_ns,0.8
tcam_top.c0,power_mw,806.206
tcam_top.c0,setup_slack_ns,0.005923
tcam_top.c0,synth_cells,9638
tcam_top.c0,timed_endpoints,23812
tcam_top.c0,wire_length_um,664096
