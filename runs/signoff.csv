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
