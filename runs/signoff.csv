name,figure,value
sambre_snc,bench_lane_cycles,1128
sambre_snc,cell_area_um2,827476
sambre_snc,core_area_um2,4.34948e+06
sambre_snc,die_area_um2,4.40241e+06
sambre_snc,excepted_endpoints,1138
sambre_snc,exceptions,11
sambre_snc,hold_slack_ns,0.130691
sambre_snc,max_delays_ns,30
sambre_snc,period_ns,10
sambre_snc,power_mw,114.822
sambre_snc,setup_slack_ns,0.195302
sambre_snc,synth_cells,73689
sambre_snc,timed_endpoints,41457
sambre_snc,wire_length_um,5.74456e+06
sambre_snc_b,bench_lane_cycles,1128
sambre_snc_b,cell_area_um2,827476
sambre_snc_b,core_area_um2,4.34948e+06
sambre_snc_b,die_area_um2,4.40241e+06
sambre_snc_b,excepted_endpoints,1142
sambre_snc_b,exceptions,13
sambre_snc_b,hold_slack_ns,0.125886
sambre_snc_b,max_delays_ns,30
sambre_snc_b,multicycles,3
sambre_snc_b,period_ns,10
sambre_snc_b,power_mw,114.843
sambre_snc_b,setup_slack_ns,0.182942
sambre_snc_b,synth_cells,73710
sambre_snc_b,timed_endpoints,41461
sambre_snc_b,wire_length_um,5.75105e+06
