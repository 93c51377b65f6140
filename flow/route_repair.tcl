source flow/settings.tcl
source flow/reports.tcl
source flow/routed_timing.tcl
set_thread_count $threads
read_corners
read_db $build_dir/detailed_route.odb
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# EXTRACTED TIMING
# The repairs up to global routing work on estimates. On the routed layout these read the lane loops about
# 0.1 ns better than the extraction, the slow corner's factor of 1.12 takes about 0.2 ns more, and the metal
# fill, which is laid after routing, up to 0.3 ns on long wires (runs r040 and r044). Here the routed wires are
# extracted with the fill laid on this same layout (flow/routed_timing.tcl), so that the repair sees the
# bound that make fill-timing and the slow model read.
read_routed_parasitics $build_dir/route_repair $build_dir/repair_fill/boxes.txt
report_routed "route repair" before
report_drift_slack $reports/route_repair_drift_before.rpt
report_units $reports/route_repair_units_before.rpt

# REPAIR
# Fillers out, so that resized and new cells find room; the spare clusters keep their dont_touch. Loads are
# repaired with the flow's margins, setup to the routed margin, which the new cells' wires and the fill laid
# again after them need, and hold as before.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
hold_drift_reserve 1
repair_timing -setup -setup_margin $routed_setup_margin
hold_drift_reserve 0
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "lib_pin_name == A_CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold $hold_uncertainty $sram_clock_pins
detailed_placement
check_placement
report_routed "route repair" after

# ROUTING
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr rerouted }
}
puts "route repair: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/antenna_route.rpt

write_db $build_dir/route.odb
