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

# SPARE GATES
# Each lane's cluster starts at the centre of its loop's cells and is legalized into the free sites around
# it after the repairs, with every other cell held, so that placement, tree and repairs stay as they were.
# Placed any earlier, the clusters changed the repairs' results and cost up to 0.24 ns of setup slack. The
# inputs are tied low in groups, and dont_touch keeps later repairs from resizing or removing the gates.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set loop_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_loop\.} [string map {\\ ""} [$inst getName]] -> lane]} {
        dict lappend loop_cells $lane [$inst getLocation]
    }
}
if {![dict size $loop_cells]} { error "no loop cells found for the spare gates" }
dict for {lane locations} $loop_cells {
    set x 0
    set y 0
    foreach location $locations {
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    set origin_x [expr {$x / [llength $locations]}]
    set origin_y [expr {$y / [llength $locations]}]

    set spares {}
    foreach {master_name number} $spare_cells {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $number} {incr index} {
            lappend spares [odb::dbInst_create $block $master spare_lane${lane}_[llength $spares]]
        }
    }
    set inputs {}
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_lane${lane}_tie_[llength $ties]]
        set net [odb::dbNet_create $block spare_lane${lane}_low_[llength $ties]]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
        $net setDoNotTouch 1
        lappend ties $tie
    }

    set index 0
    foreach inst [concat $spares $ties] {
        set column [expr {$index % $spare_columns}]
        set row [expr {$index / $spare_columns}]
        $inst setLocation [expr {$origin_x + round($column * 6 * $site_width * $dbu)}] \
            [expr {$origin_y + round($row * $row_height * $dbu)}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr index
    }
    puts [format "spares: lane %d, %d gates and %d tie cells at (%.1f, %.1f) um" $lane [llength $spares] \
        [llength $ties] [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}]]
}
global_connect
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental

# The incremental route of the tie nets detours some nets round the congestion, so their loads are repaired
# once more. One such net read 300.6 fF in sign-off against its limit of 300 without this pass.
estimate_parasitics -global_routing
global_route -start_incremental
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
