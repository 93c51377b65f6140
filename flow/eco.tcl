source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads
read_corners
read_db $::env(ECO_BASE)/route.odb
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CHANGE
# The cones of the changed registers, copied from the resynthesized netlist
source $build_dir/eco/patch.tcl
set eco_new_register {u_reg_core.truncate$_DFFE_PN0P_}
set eco_new_master sg13g2_sdfrbpq_1
set eco_twin {u_reg_core.freeze$_DFFE_PN0P_}
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

source flow/eco_edit.tcl
set registers [base_registers]
set start_count [llength [$block getInsts]]

# FILL
# The fill comes back after routing. Every cell of the routed base is held where it stands and at its size,
# so that only the new cells move and only their nets and the rewired ones are routed again.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
global_route -start_incremental

# NEW REGISTER
# CONTROL's truncate bit is the only new register. It stands beside the freeze bit of the same word, on the
# same clock leaf, reset and scan enable, and follows it in its scan chain.
set twin [dict get $registers $eco_twin]
set new_register [odb::dbInst_create $block [$db findMaster $eco_new_master] $eco_new_register]
foreach pin {CLK RESET_B SCE} {
    [$new_register findITerm $pin] connect [[$twin findITerm $pin] getNet]
}
lassign [$twin getLocation] twin_x twin_y
$new_register setLocation $twin_x $twin_y
$new_register setPlacementStatus PLACED
dict set registers [plain_name $eco_new_register] $new_register

proc scan_successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $iterm
        } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend found {*}[scan_successors [[[$iterm getInst] findITerm X] getNet]]
        }
    }
    return $found
}

set twin_q [[$twin findITerm Q] getNet]
set successors [scan_successors $twin_q]
if {[llength $successors] != 1 || [$twin_q getBTerms] ne ""} {
    error "eco: $eco_twin has [llength $successors] scan successors and [llength [$twin_q getBTerms]] ports"
}
# The new register takes the place of the successor at the end of the hold buffers, if any.
set successor [lindex $successors 0]
set scan_net [$successor getNet]
set new_q [odb::dbNet_create $block eco_net_truncate_q]
[$new_register findITerm Q] connect $new_q
$successor disconnect
[$new_register findITerm SCD] connect $scan_net
$successor connect $new_q
set touched [list [$scan_net getName] [$new_q getName]]
foreach pin {CLK RESET_B SCE} { lappend touched [[[$twin findITerm $pin] getNet] getName] }

# ENDPOINTS AND CONES
set new_cells [apply_patch]
set touched [lsort -unique $touched]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![string match eco_net_* [$net getName]]} { $net setDoNotTouch 1 }
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
}

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, found by repeated averaging from the
# registers at the cones' edges, and is then legalized with the base cells held. Taking the removed cells'
# places instead scattered the cones and lost 3.6 ns on the drift update.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points [dict create]
foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[[$other getInst] getPlacementStatus] eq "LOCKED"} {
                lassign [pin_point $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    dict set points $inst [list $sum_x $sum_y $count]
}
set core [$block getCoreArea]
set places [dict create]
foreach inst $new_cells {
    dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        lassign [dict get $points $inst] sum_x sum_y count
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $places $neighbour]} {
                    lassign [dict get $places $neighbour] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        dict set next $inst [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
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
# Only the new cells and the buffers that repair adds may change. The base cells are held by dont_touch.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
hold_drift_reserve 0
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
report_drift_slack $reports/eco_placed_drift.rpt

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
puts "eco: $rerouted nets routed again"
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

puts "eco: base cells $start_count, now [llength [$block getInsts]] with fill"
set channel [open $build_dir/eco/held.txt w]
foreach name $held {
    if {[$block findInst $name] ne "NULL"} { puts $channel $name }
}
close $channel
write_db $build_dir/eco_route.odb
write_def $build_dir/eco_route.def
