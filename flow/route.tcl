source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads
read_corners
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The guides bring the global routes of the last stage.
read_guides $build_dir/global_route.guide

# ANTENNAS
set reports $build_dir/reports
file mkdir $reports
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/antenna_global_route.rpt
detailed_placement
check_placement

# FILL
filler_placement $fill_cells
global_connect

# DETAILED ROUTING
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/antenna_route.rpt

write_db $build_dir/detailed_route.odb
write_def $build_dir/detailed_route.def
