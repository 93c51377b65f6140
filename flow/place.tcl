source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads
read_views
read_db $build_dir/scan_stitch.odb
read_timing

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
hold_drift_reserve 1
repair_timing -setup
hold_drift_reserve 0
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 3 > $reports/place_endpoints.rpt
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

report_units $reports/place_units.rpt
report_drift_slack $reports/place_drift.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
