name,figure,value
sambre_snc,bench_lane_cycles,1128
sambre_snc,cell_area_um2,817944
sambre_snc,core_area_um2,4.34948e+06
sambre_snc,die_area_um2,4.40241e+06
sambre_snc,excepted_endpoints,1454
sambre_snc,exceptions,11
sambre_snc,hold_slack_ns,0.08515
sambre_snc,max_delays_ns,30
sambre_snc,period_ns,10
sambre_snc,power_mw,115.117
sambre_snc,setup_slack_ns,0.314551
sambre_snc,synth_cells,72460
sambre_snc,timed_endpoints,42482
sambre_snc,wire_length_um,5.49061e+06
sambre_snc_b,bench_lane_cycles,1128
sambre_snc_b,cell_area_um2,817944
sambre_snc_b,core_area_um2,4.34948e+06
sambre_snc_b,die_area_um2,4.40241e+06
sambre_snc_b,excepted_endpoints,1458
sambre_snc_b,exceptions,13
sambre_snc_b,hold_slack_ns,0.082015
sambre_snc_b,max_delays_ns,30
sambre_snc_b,multicycles,3
sambre_snc_b,period_ns,10
sambre_snc_b,power_mw,115.139
sambre_snc_b,setup_slack_ns,0.31664
sambre_snc_b,synth_cells,72483
sambre_snc_b,timed_endpoints,42488
sambre_snc_b,wire_length_um,5.49685e+06
