name,figure,value
mfta,bench_lane_mrecords_per_s,65.003
mfta,bench_mrecords_per_s,130.005
mfta,cell_area_um2,2.89473e+06
mfta,core_area_um2,6.41041e+06
mfta,die_area_um2,6.52286e+06
mfta,excepted_endpoints,544
mfta,exceptions,14
mfta,hold_slack_ns,0.072459
mfta,max_delays_ns,7.692
mfta,period_ns,7.692
mfta,power_mw,83.04
mfta,setup_slack_ns,-13.4443
mfta,synth_cells,108464
mfta,timed_endpoints,183095
mfta,wire_length_um,9.31452e+06
mfta_eco,bench_lane_mrecords_per_s,65.003
mfta_eco,bench_mrecords_per_s,130.005
mfta_eco,cell_area_um2,2.89938e+06
mfta_eco,cells_changed,20
mfta_eco,core_area_um2,6.41041e+06
mfta_eco,die_area_um2,6.52286e+06
mfta_eco,excepted_endpoints,544
mfta_eco,exceptions,14
mfta_eco,hold_slack_ns,0.072459
mfta_eco,max_delays_ns,7.692
mfta_eco,period_ns,7.692
mfta_eco,power_mw,83.1416
mfta_eco,setup_slack_ns,-13.4753
mfta_eco,synth_cells,108592
mfta_eco,timed_endpoints,183102
mfta_eco,wire_length_um,9.35069e+06
