source flow/settings.tcl
set_thread_count $threads
read_views
read_db $build_dir/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin traces back to, through buffers, inverters and gates.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domain_flops [dict create clk {} reg_clk {}]
set stage2 {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $port]} { error "[$inst getName] is clocked from '$port'" }
    set name [$inst getName]
    if {[string match *stage2_q* $name]} {
        dict set stage2 $name $inst
        continue
    }
    lassign [centre $inst] x y
    dict lappend domain_flops $port [list $x $y $inst]
}

# CHAIN ORDER
# The core's flops are cut into stripes of equal count from west to east, one chain each; the register
# port's flops make two stripes of their own. A chain climbs the west half of its stripe and comes back
# down the east half, so that it starts and ends near its pins on the south edge. A synchronizer's second
# stage always follows its first, so no chain ends on a first stage and the first stage feeds no other flop.
proc stripes {flops count} {
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        lappend result [lmap flop [concat $up $down] { lindex $flop 2 }]
    }
    return $result
}

set core_chains [expr {$scan_chains - [llength $scan_port_chains]}]
set chains [stripes [dict get $domain_flops clk] $core_chains]
lappend chains {*}[stripes [dict get $domain_flops reg_clk] [llength $scan_port_chains]]

set ordered {}
foreach chain $chains {
    set list {}
    foreach inst $chain {
        lappend list $inst
        set name [$inst getName]
        if {[string match *stage1_q* $name]} {
            set second [string map {stage1_q stage2_q} $name]
            if {![dict exists $stage2 $second]} { error "$name has no second stage" }
            lappend list [dict get $stage2 $second]
            dict unset stage2 $second
        }
    }
    lappend ordered $list
}
if {[dict size $stage2]} { error "second stages without a first: [dict keys $stage2]" }

# STITCH
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
        $q connect $net
    }
    return $net
}

set chain 0
foreach list $ordered {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $list {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    if {[string match *stage1_q* [[lindex $list end] getName]]} { error "chain $chain ends on a first stage" }

    # The output was tied low in the source; the chain's last flop drives it now.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    foreach iterm [$old getITerms] { $iterm disconnect }
    $port connect $net
    odb::dbNet_destroy $old
    puts [format "scan chain %2d: %5d flops" $chain [llength $list]]
    incr chain
}

# SCAN ENABLE
# Every scan flop and every clock gate takes the enable, those gates that synthesis tied low too. The tree
# is built by location with at most eight loads a buffer, level by level, and starts with a buffer at the port.
set buffer_master [$db findMaster $scan_buffer]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]

proc add_buffer {name x y input_net} {
    set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    $inst setLocation [expr {$x - $::buffer_width / 2}] [expr {$y - $::buffer_height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create [ord::get_db_block] "${name}_x"]
    [$inst findITerm X] connect $output
    return $inst
}

set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdfrbp* $master] && ![string match sg13g2_*lgcp_1 $master]} continue
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne "NULL"} { $sce disconnect }
    lassign [centre $inst] x y
    lappend sinks [list $x $y $sce]
}
puts "scan enable: [llength $sinks] loads"

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set level 0
while {[llength $sinks] > $scan_fanout} {
    set band [expr {int(sqrt($core_area / [llength $sinks] * $scan_fanout))}]
    set keyed {}
    foreach sink $sinks {
        lassign $sink x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$row * 1000000000 + $along}] {*}$sink]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set next {}
    for {set first 0} {$first < [llength $keyed]} {incr first $scan_fanout} {
        set group [lrange $keyed $first [expr {$first + $scan_fanout - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        set name "scan_en_tree_${level}_[llength $next]"
        set input [odb::dbNet_create $block "${name}_a"]
        set buffer [add_buffer $name $x $y $input]
        set output [[$buffer findITerm X] getNet]
        foreach sink $group { [lindex $sink 3] connect $output }
        lappend next [list $x $y [$buffer findITerm A]]
    }
    puts "scan enable: level $level, [llength $next] buffers"
    set sinks $next
    incr level
}

proc buffer_at_port {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    set loads [$net getITerms]
    set buffer [add_buffer "${port_name}_port_buffer" $x $y $net]
    set output [[$buffer findITerm X] getNet]
    foreach iterm $loads { $iterm disconnect; $iterm connect $output }
    return $output
}

set scan_en_net [[$block findBTerm scan_en] getNet]
foreach sink $sinks { [lindex $sink 2] connect $scan_en_net }
buffer_at_port scan_en

# The test mode input is held constant in every mode, so the port buffering later leaves it out.
buffer_at_port scan_mode

# DEAD CELLS
# Tie cells and buffers that fed the scan outputs and the gates' test enables now drive nothing.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+|inv_\d+)$} $master]} continue
        set output [expr {$master in {sg13g2_tielo sg13g2_tiehi} ? [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] : [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]}]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts "scan stitch: $removed dead cells removed"

write_db $build_dir/scan_stitch.odb
