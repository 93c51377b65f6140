source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads
read_corners
read_db $::env(ALARM_START)/route.odb
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set start_count [llength [$block getInsts]]

# FILL
# The filler cells come back after routing. Every start cell is held where it stands and at its size, so that
# only the new cells move and only their nets and the rewired ones are routed again.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
global_route -start_incremental

# LOADS WITH FILL
# The drivers that alarm_loads.tcl found over their load limit with the start's fill take the next drive
# strength, and are legalized with the new cells.
set resized {}
set channel [open $::env(ALARM_LOADS)]
foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "alarm eco: no instance $name to resize" }
    $inst swapMaster [$db findMaster $master]
    $inst setPlacementStatus PLACED
    lappend resized $inst
}
close $channel
puts "alarm eco: [llength $resized] drivers resized for their load with fill"

# CHANGE
# The new cells tap, for each role, the net whose driver stands nearest to the old clear term's driver, which
# sits in the bin stage beside the event flops.
source flow/alarm_edit.tcl
set first [alarm_plan $::env(ALARM_PLAN) ""]
set anchors [dict create]
dict for {lane kinds} $first {
    dict for {kind roles} $kinds {
        set clear [lindex [dict get $roles clear] 1]
        dict set anchors $lane $kind [alarm_centre [[alarm_driver $clear] getInst]]
    }
}
proc clear_driver {lane kind} { return [dict get $::anchors $lane $kind] }
set plan [alarm_plan $::env(ALARM_PLAN) clear_driver]

set new_cells {}
proc alarm_cell {lane kind master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lappend ::new_cells $inst
    return $inst
}
set edits [alarm_edit $plan]
puts "alarm eco: [llength $edits] clear terms changed, [llength $new_cells] cells added"

set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
    }
}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
    }
}
set touched [lsort -unique $touched]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} { $net setDoNotTouch 1 }
}
foreach name $touched { [$block findNet $name] setDoNotTouch 0 }

# PLACEMENT
# Each new cell starts at the mean of the start cells that it connects to (at the old clear driver where it
# connects to new cells only), then at the mean of its neighbours' places, and is legalized with the start cells
# held.
set places [dict create]
foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[[$other getInst] getPlacementStatus] eq "LOCKED"} {
                lassign [alarm_centre [$other getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {$count} {
        dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } elseif {[regexp {^alarm_cell_(\d+)_([a-z]+)_} [$inst getName] -> lane kind]} {
        dict set places $inst [dict get $anchors $lane $kind]
    } else {
        error "alarm eco: [$inst getName] connects to no start cell"
    }
}
for {set round 0} {$round < 10} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $places $neighbour]} {
                    lassign [dict get $places $neighbour] x y
                } else {
                    lassign [alarm_centre $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set places $next
}
foreach inst $new_cells {
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# REPAIR
# Only the new cells and the buffers that repair adds may change. The start cells are held by dont_touch.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
with_output_to_variable text {
    foreach edit $edits {
        set joined [lindex $edit 4]
        report_checks -through [get_nets [$joined getName]] -path_delay max -corner slow -format end
    }
}
set channel [open $reports/alarm_placed.rpt w]
puts $channel $text
close $channel

# ROUTING
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
    }
}
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "alarm eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/antenna_route.rpt
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

puts "alarm eco: start cells $start_count, now [llength [$block getInsts]] with fill"
file mkdir $build_dir/eco
set channel [open $build_dir/eco/held.txt w]
foreach name $held {
    if {[$block findInst $name] ne "NULL"} { puts $channel $name }
}
close $channel
write_db $build_dir/eco_route.odb
