source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads
read_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use

# ROUTES
# Overflow of the real tracks ends the stage with an error, so a congested placement never goes on to
# detailed routing. Edges over the adjusted capacity alone are reported.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "TIMING ON THE ROUTES"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# REPAIR ON THE ROUTES
# The routes' wires replace the placement's estimates. Hold at the SRAM clock pins keeps its own margin.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "lib_pin_name == A_CLK"]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
hold_drift_reserve 1
repair_timing -setup -setup_margin $setup_margin
hold_drift_reserve 0
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold $hold_uncertainty $sram_clock_pins
# Setup repair buffers without the margins, and one of its inverters drove a wire across the SRAM
# pair that sign-off read at 309 fF against 300, so the margins are applied once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement
global_route -end_incremental
check_placement

# REPORTS
estimate_parasitics -global_routing
puts "TIMING AFTER REPAIR"
report_insertion $reports/global_route_insertion.rpt
report_drift_slack $reports/global_route_drift.rpt
report_units $reports/global_route_units.rpt
foreach name [dict keys $corner_liberty] {
    report_checks -path_delay max -corner $name -group_path_count 5 -sort_by_slack -digits 3 > $reports/global_route_setup_$name.rpt
    report_checks -path_delay min -corner $name -group_path_count 5 -sort_by_slack -digits 3 > $reports/global_route_hold_$name.rpt
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/global_route.odb
write_guides $build_dir/global_route.guide
