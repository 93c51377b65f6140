source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads
read_corners
read_db $build_dir/place.odb
read_timing

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# TREE
# Both clocks, through the lane and engine gates and the gates that synthesis inferred.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_tool_options
detailed_placement

# SRAM BRANCHES
# The SRAM read leaves about 0.35 ns of the period and the SRAM inputs need about 1 ns of hold, so each
# SRAM is clocked ahead of its engine's capture flops. Its clock pin gets a buffer of its own on the
# net three buffers above their leaves, the one with room whose driver lies nearest to the pin. The
# buffer stands beside that driver, so the tree's net gains a short stub only, and it leads the flops
# by about two buffer delays. The split lies next to the SRAM, where the derate of a long branch of
# its own cannot eat the lead. Buffers that drove the SRAM alone are removed.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set block [ord::get_db_block]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach inst [lmap cell [get_cells -filter "ref_name == $sram_master" *] { sta::sta_to_db_inst $cell }] {
    set name [$inst getName]
    set engine [string range $name 0 [string first u_sram $name]-1]
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] - pin_x pin_y
    set best ""
    set best_distance inf
    foreach flop [$block getInsts] {
        if {[string first "${engine}capture_q" [$flop getName]] != 0} continue
        set feed [[$flop findITerm CLK] getNet]
        for {set level 0} {$level < $sram_clock_levels} {incr level} {
            set buffer [driver_inst $feed]
            if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} break
            set feed [[$buffer findITerm A] getNet]
        }
        if {$level < $sram_clock_levels} continue
        if {[llength [$feed getITerms]] > $cts_cluster_size} continue
        set driver [driver_inst $feed]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $feed
            set best_distance $distance
            set best_location [list $x $y]
        }
    }
    if {$best eq ""} {
        puts "SRAM branch: $name keeps the branch of the tree builder, no net with room was found"
        continue
    }
    set old [$pin getNet]
    $pin disconnect
    while {[llength [$old getITerms]] == 1} {
        set buffer [driver_inst $old]
        if {$buffer eq ""} break
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $input
    }
    set buffer_name "sram_clock_buffer_[regsub -all {[^0-9]+} [string range $name 0 [string first u_sram $name]] _]"
    set buffer [odb::dbInst_create $block $sram_buffer_master [string trim $buffer_name _]]
    $buffer setLocation {*}$best_location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    puts [format "SRAM branch: %s from %s, %.0f um away" $name [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
}
detailed_placement

# Port delays now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
report_insertion $reports/cts_insertion_tree.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SETUP REPAIR
hold_drift_reserve 1
repair_timing -setup -setup_margin $setup_margin
hold_drift_reserve 0

# HOLD REPAIR
# Each SRAM clock pin gets a hold uncertainty that makes the repair keep the SRAM's margin there and
# the ordinary margin elsewhere. It lives in this session only.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "lib_pin_name == A_CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold $hold_uncertainty $sram_clock_pins
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_insertion $reports/cts_insertion.rpt
report_sram_branch $reports/cts_sram_branch.rpt
report_clock_corners $reports/cts_clock_corners.rpt
report_units $reports/cts_units.rpt
report_drift_slack $reports/cts_drift.rpt
foreach name [dict keys $corner_liberty] {
    report_checks -path_delay max -corner $name -group_path_count 5 -digits 3 > $reports/cts_setup_$name.rpt
    report_checks -path_delay min -corner $name -group_path_count 5 -digits 3 > $reports/cts_hold_$name.rpt
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
