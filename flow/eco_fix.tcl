source flow/settings.tcl
source flow/reports.tcl
source flow/routed_timing.tcl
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
# The ECO stage repaired on placement estimates. Here the routed wires are extracted with the fill laid on this
# same layout (flow/routed_timing.tcl), each corner read as sign-off and the models read it, and the misses that
# they show are repaired on the new cells and buffers alone: every base cell stays held where it is and at its
# size. New loads on long base nets lose most to the corner's factor: read nominally, a register read path
# passed by 0.48 ns that sign-off failed by 0.03 ns.
read_routed_parasitics $build_dir/eco $build_dir/repair_fill/boxes.txt
report_routed "eco fix" before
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
repair_timing -setup -setup_margin $routed_setup_margin
hold_drift_reserve 0

# BASE CELLS ON FAILING PATHS
# New loads and rerouted wires slow some base paths past their slack, and the new cells alone can't win it
# back: a register read path of nothing but base cells failed sign-off by 22 ps. The combinational base
# cells of the paths still under the margin are freed to be resized and legalized, which the bound on
# changed base cells allows. Buffers are neither removed nor pins swapped, so the base logic stays as it is.
set freed {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $routed_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {![llength $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isSequential] || $inst in $freed} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} continue
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        lappend freed $inst
    }
}
puts "eco fix: [llength $freed] base cells freed on paths under the setup margin"
repair_timing -setup -setup_margin $routed_setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement
report_drift_slack $reports/eco_fix_after.rpt
report_routed "eco fix" after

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
