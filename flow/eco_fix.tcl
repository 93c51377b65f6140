source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads
read_corners
read_db $build_dir/eco_route.odb
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $build_dir/reports

# EXTRACTED TIMING
# The ECO stage repaired on placement estimates. Here the routed wires are extracted, and the misses that they
# show are repaired on the new cells and buffers alone: every base cell stays held where it is and at its size.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco/extracted.spef
read_spef $build_dir/eco/extracted.spef
report_drift_slack $reports/eco_fix_before.rpt

remove_fillers
global_route -start_incremental
set channel [open $build_dir/eco/held.txt]
set held [split [string trim [read $channel]] "\n"]
close $channel
foreach name $held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco fix: base cell $name is missing" }
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}

# The drift registers get an extra setup margin, as the estimate of the repaired nets is not an extraction.
# Hold is repaired only where it fails: the base's own margin is not reached on some scan paths, which the base
# flow left as they are.
set drift_reserve 0.15
hold_drift_reserve 1
repair_timing -setup -setup_margin $setup_margin
hold_drift_reserve 0
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement
report_drift_slack $reports/eco_fix_after.rpt

# ROUTING
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr rerouted }
}
puts "eco fix: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_fix_congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
filler_placement $fill_cells
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
global_connect
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/antenna_route.rpt
foreach name $held { [$block findInst $name] setPlacementStatus PLACED }
write_db $build_dir/route.odb
