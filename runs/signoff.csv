name,figure,value
mfta,bench_lane_mrecords_per_s,65.003
mfta,bench_mrecords_per_s,130.005
mfta,cell_area_um2,2.63834e+06
mfta,core_area_um2,6.41041e+06
mfta,die_area_um2,6.52286e+06
mfta,excepted_endpoints,352
mfta,exceptions,15
mfta,hold_slack_ns,0.055228
mfta,max_delays_ns,7.692
mfta,period_ns,7.692
mfta,power_mw,79.9808
mfta,setup_slack_ns,0.285113
mfta,synth_cells,103159
mfta,timed_endpoints,140522
mfta,wire_length_um,8.72806e+06
mfta_alarm,bench_lane_mrecords_per_s,65.003
mfta_alarm,bench_mrecords_per_s,130.005
mfta_alarm,cell_area_um2,2.64187e+06
mfta_alarm,cells_changed,4
mfta_alarm,core_area_um2,6.41041e+06
mfta_alarm,die_area_um2,6.52286e+06
mfta_alarm,excepted_endpoints,352
mfta_alarm,exceptions,15
mfta_alarm,hold_slack_ns,0.063343
mfta_alarm,max_delays_ns,7.692
mfta_alarm,period_ns,7.692
mfta_alarm,power_mw,79.9553
mfta_alarm,setup_slack_ns,0.298432
mfta_alarm,synth_cells,103194
mfta_alarm,timed_endpoints,140522
mfta_alarm,wire_length_um,8.74316e+06
mfta_eco,bench_lane_mrecords_per_s,65.003
mfta_eco,bench_mrecords_per_s,130.005
mfta_eco,cell_area_um2,2.6447e+06
mfta_eco,cells_changed,23
mfta_eco,core_area_um2,6.41041e+06
mfta_eco,die_area_um2,6.52286e+06
mfta_eco,excepted_endpoints,352
mfta_eco,exceptions,15
mfta_eco,hold_slack_ns,0.063344
mfta_eco,max_delays_ns,7.692
mfta_eco,period_ns,7.692
mfta_eco,power_mw,80.0287
mfta_eco,setup_slack_ns,0.298223
mfta_eco,synth_cells,103291
mfta_eco,timed_endpoints,140528
mfta_eco,wire_length_um,8.77183e+06
mfta_eco_alarm,bench_lane_mrecords_per_s,65.003
mfta_eco_alarm,bench_mrecords_per_s,130.005
mfta_eco_alarm,cell_area_um2,2.64529e+06
mfta_eco_alarm,cells_changed,4
mfta_eco_alarm,core_area_um2,6.41041e+06
mfta_eco_alarm,die_area_um2,6.52286e+06
mfta_eco_alarm,excepted_endpoints,352
mfta_eco_alarm,exceptions,15
mfta_eco_alarm,hold_slack_ns,0.063344
mfta_eco_alarm,max_delays_ns,7.692
mfta_eco_alarm,period_ns,7.692
mfta_eco_alarm,power_mw,80.0348
mfta_eco_alarm,setup_slack_ns,0.298177
mfta_eco_alarm,synth_cells,103326
mfta_eco_alarm,timed_endpoints,140528
mfta_eco_alarm,wire_length_um,8.77375e+06
