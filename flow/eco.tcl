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
source $build_dir/eco/cones.tcl
set eco_new_register {u_reg_core.truncate$_DFFE_PN0P_}
set eco_new_master sg13g2_sdfrbpq_1
set eco_twin {u_reg_core.freeze$_DFFE_PN0P_}
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Database names escape the brackets of the flattened hierarchy.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [plain_name [$inst getName]] $inst
    }
}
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

# ENDPOINTS
# The changed registers leave their old data nets, and the logic left without loads is swept.
set old_nets {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin -
    if {![dict exists $registers $name]} { error "eco: no register $name in the base" }
    set iterm [[dict get $registers $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $iterm disconnect
        lappend old_nets $net
    }
}

proc sweep {nets} {
    global touched
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[$net getBTerms] ne ""} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} {
            lappend touched [$net getName]
            continue
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [$driver getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} {
            lappend touched [$net getName]
            continue
        }
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                if {[llength [[$other getNet] getITerms]] > 1} { set driver "" }
            }
        }
        if {$driver eq ""} {
            lappend touched [$net getName]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        foreach input $inputs {
            if {$input ni $nets} { lappend nets $input }
        }
    }
    return $removed
}
set removed [sweep [lsort -unique $old_nets]]
puts "eco: $removed cells of the old cones removed"

# CONE CELLS
set new_nets [dict create]
proc eco_net {reference} {
    global block registers new_nets
    set kind [string index $reference 0]
    set name [string range $reference 2 end]
    switch -- $kind {
        n {
            if {![dict exists $new_nets $name]} { dict set new_nets $name [odb::dbNet_create $block $name] }
            return [dict get $new_nets $name]
        }
        q {
            set colon [string last : $name]
            set register [string range $name 0 $colon-1]
            if {![dict exists $registers $register]} { error "eco: cone input $register is not in the base" }
            return [[[dict get $registers $register] findITerm [string range $name $colon+1 end]] getNet]
        }
        default { error "eco: cone input $reference is not handled" }
    }
}

set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $pins {
        set net [eco_net $reference]
        [$inst findITerm $pin] connect $net
        if {[string index $reference 0] eq "q"} { lappend touched [$net getName] }
    }
    lappend new_cells $inst
}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    [[dict get $registers $name] findITerm $pin] connect [eco_net $reference]
}
puts "eco: [llength $new_cells] cone cells added"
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
write_db $build_dir/route.odb
