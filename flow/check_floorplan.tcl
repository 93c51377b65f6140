source flow/settings.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set passes 0

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passes
    } else {
        incr ::failures
        puts "FAIL $text"
    }
}

proc um {value} { expr {$value / $::dbu} }

# PINS
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set mid_x [expr {$die_x1 / 2.0}]
set mid_y [expr {$die_y1 / 2.0}]
proc side {bterm} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] <= 0} { return [list west $x $y] }
    if {[$box xMax] >= $::die_x1} { return [list east $x $y] }
    if {[$box yMin] <= 0} { return [list south $x $y] }
    if {[$box yMax] >= $::die_y1} { return [list north $x $y] }
    return [list inside $x $y]
}

set band [expr {0.15 * $die_y1}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [side $bterm] edge x y
    switch -glob -- $name {
        rec_* {
            check {$edge eq "west" && abs($y - $mid_y) < $band} "$name is on the $edge edge at [format %.0f [um $y]] um, not west at mid height"
        }
        evt_* {
            check {$edge eq "east" && abs($y - $mid_y) < $band} "$name is on the $edge edge at [format %.0f [um $y]] um, not east at mid height"
        }
        clk {
            check {$edge eq "north" && abs($x - $mid_x) < 20 * $dbu} "clk is on the $edge edge at [format %.0f [um $x]] um, not at the middle of the north edge"
        }
        reg_clk - reg_* {
            check {$edge eq "north" && $x < $mid_x} "$name is on the $edge edge at [format %.0f [um $x]] um, not north and west of centre"
        }
        rst_n {
            check {$edge eq "north"} "rst_n is on the $edge edge, not north"
        }
        scan_* {
            check {$edge eq "south"} "$name is on the $edge edge, not south"
        }
        default {
            check 0 "$name is a port that the floorplan does not know"
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            check {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} "$name has a pin on $layer"
        }
    }
}

# ROUTING LAYERS
check {$signal_layers eq "Metal1-Metal5"} "the flow routes signals on $signal_layers"
set tech [ord::get_db_tech]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                    check 0 "[$net getName] has a supply wire on TopMetal2"
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
            check 0 "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# MACROS
# Three SRAMs a lane, in R0 or MX only, each with its pin edge towards its engine's capture flops.
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
}
set lanes {}
foreach inst $macros {
    if {[regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} { dict incr lanes $lane }
}
check {[dict size $lanes] == 3 && [llength $macros] == 9} "[llength $macros] SRAMs in [dict size $lanes] lanes, not 9 in 3"
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    check {$orient in {R0 MX}} "$name is $orient, not R0 or MX"
    set engine [string range $name 0 [string first u_sram $name]-1]
    set capture_y {}
    foreach flop [$block getInsts] {
        if {[string first "${engine}capture_q" [$flop getName]] == 0} { lappend capture_y [lindex [$flop getLocation] 1] }
    }
    if {[llength $capture_y]} {
        set mean_y [expr {[tcl::mathop::+ {*}$capture_y] / double([llength $capture_y])}]
        if {$orient eq "MX"} {
            check {$mean_y >= [$box yMax]} "$name has its pins up, but its capture flops lie below it"
        } else {
            check {$mean_y < [$box yMin]} "$name has its pins down, but its capture flops lie above it"
        }
    } else {
        check 0 "$name has no capture flops"
    }
    lassign [$inst getLocation] x y
    check {$x % $grid == 0 && $y % $grid == 0} "$name is off the manufacturing grid"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name is outside the core"
    set halo [expr {round($halo_other * $dbu)}]
    set pin_halo [expr {round($halo_pin_edge * $dbu)}]
    dict set keepouts $name [list $inst \
        [expr {[$box xMin] - $halo}] \
        [expr {[$box yMin] - ($orient eq "R0" ? $pin_halo : $halo)}] \
        [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + ($orient eq "R0" ? $halo : $pin_halo)}]]
}

# Halos: no cell overlaps a keep-out, 20 um on the pin edge and 10 um elsewhere.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {name keepout} $keepouts {
        lassign $keepout macro x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {$intruders < 5} { puts "  [$inst getName] lies in the halo of $name" }
            incr intruders
        }
    }
}
check {$intruders == 0} "$intruders cells lie in SRAM halos"

# UTILIZATION
# Standard cells (no fill or decap) and macros over the core area, counted here rather than by the tools.
# The final layout must sit at the target. A placed one must lie below it by no more than the growth
# that the tree, repair and hold cells will bring.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$::env(CHECK_STAGE) eq "final"} {
    check {abs($utilization - $target_utilization) <= $utilization_tolerance} \
        [format "utilization %.1f%% is not within %.0f points of %.0f%%" [expr {100 * $utilization}] \
            [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
} else {
    set least [expr {$target_utilization - $placed_growth * $cell_area / $core_area}]
    check {$utilization <= $target_utilization && $utilization >= $least - $utilization_tolerance} \
        [format "placed utilization %.1f%% is outside %.1f%% to %.0f%%" [expr {100 * $utilization}] \
            [expr {100 * ($least - $utilization_tolerance)}] [expr {100 * $target_utilization}]]
}

# SCAN CHAINS
# Each chain is followed from its scan input through scan data pins and buffers to its scan output.
proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Repair may put buffers or pairs of inverters into a link, so both are followed, counting inversions.
proc next_link {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# The reset synchronizers' flops stay plain flops off the chains, cleared from their reset port through
# buffers alone; every other flop is a scan flop.
proc reset_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set scan_flops 0
set synchronizer_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
        incr scan_flops
    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match *lgcp* $master]} {
        set name [$inst getName]
        set port [reset_port [[$inst findITerm RESET_B] getNet]]
        if {[string match {*stage[12]_q*} $name] && $port in {rst_n reg_rst_n}} {
            incr synchronizer_flops
        } else {
            check 0 "$name is a $master, neither a scan flop nor a reset synchronizer stage"
        }
    }
}
check {$synchronizer_flops == 10} "$synchronizer_flops reset synchronizer flops, not the two of each of five synchronizers"
set chained 0
set chains_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { check 0 "scan_in\[$chain\] is missing"; continue }
    set net [$port getNet]
    set domains {}
    set length 0
    set last ""
    set ok 1
    while 1 {
        set links [next_link $net]
        if {[llength $links] != 1} {
            check 0 "chain $chain forks or stops after [expr {$last eq "" ? "its input" : [$last getName]}]"
            set ok 0
            break
        }
        lassign [lindex $links 0] kind object inverted
        if {$inverted} {
            check 0 "chain $chain inverts before $object"
            set ok 0
            break
        }
        if {$kind eq "port"} {
            check {$object eq "scan_out\[$chain\]"} "chain $chain ends at $object"
            break
        }
        set last $object
        incr length
        dict incr domains [clock_port [[$object findITerm CLK] getNet]]
        set net [[$object findITerm Q] getNet]
        if {$length > $scan_flops} { check 0 "chain $chain loops"; set ok 0; break }
    }
    if {!$ok} continue
    incr chains_found
    incr chained $length
    if {$last ne ""} {
        check {![string match *stage1_q* [$last getName]]} "chain $chain ends on the first stage [$last getName]"
    }
    set wanted [expr {$chain in $scan_port_chains ? "reg_clk" : "clk"}]
    check {[dict keys $domains] eq $wanted} "chain $chain holds flops of [dict keys $domains], not $wanted alone"
    puts [format "chain %2d: %5d flops of %s" $chain $length [dict keys $domains]]
}
check {$chains_found == $scan_chains} "$chains_found chains of $scan_chains"
check {$chained == $scan_flops} "$chained of $scan_flops scan flops are on a chain"

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
