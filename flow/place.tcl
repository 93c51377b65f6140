source flow/settings.tcl
set_thread_count $threads
read_views
read_db $build_dir/scan_stitch.odb
read_timing

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp*}

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 3 > $reports/place_endpoints.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

# Worst setup slack by unit, from the endpoints' hierarchy.
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.5] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [join [lrange [split [regsub {\$.*$} $pin ""] .] 0 end-1] .]
    set slack [get_property $path slack]
    if {![dict exists $units $unit] || $slack < [dict get $units $unit]} { dict set units $unit $slack }
}
set channel [open $reports/place_units.rpt w]
foreach {unit slack} [lsort -stride 2 -index 1 -real $units] {
    puts $channel [format "%9.3f  %s" $slack $unit]
}
close $channel

write_db $build_dir/place.odb
write_def $build_dir/place.def
