source flow/settings.tcl
set_thread_count $threads
read_views
read_db $build_dir/pdn.odb
read_timing

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/global_place.odb
report_design_area
