source flow/settings.tcl

# CORNER AND MODE
# One session a corner and mode, so that no figure mixes two libraries.
set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set corner_libraries {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $corner] cell_corner sram_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
read_db $::env(CHECK_DB)

# CONSTRAINTS
# Clock slew limits are taken from the constraints as they are read, whatever form the objects take.
set clock_slew_limits [dict create]
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
        foreach object [lindex $args end] {
            if {[catch {get_name $object} names]} {
                set names [lmap clock [get_clocks -quiet $object] { get_name $clock }]
            }
            foreach name $names { dict set ::clock_slew_limits $name $value }
        }
    }
    uplevel 1 [list constraints_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}

# The insertion and skew limits are the tree's own figures, so the OCV derates are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "from [file tail $::env(CHECK_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ARRIVALS
# Earliest early and latest late arrival at the clock pins of flops and of SRAMs, for each clock.
set failures 0
puts "clocks in $mode mode at the $corner corner ($cell_corner), parasitics $parasitics, no derates"
puts [format "  %-8s %-6s %6s %9s %9s %7s  %s" clock sinks pins earliest latest skew limits]
foreach clock {clk reg_clk} {
    set groups [dict create flops {} srams {}]
    foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
        set macro [string match RM_* [get_property [get_property $pin instance] ref_name]]
        dict lappend groups [expr {$macro ? "srams" : "flops"}] $pin
    }
    dict set groups all [concat [dict get $groups flops] [dict get $groups srams]]
    foreach kind [expr {$clock eq "clk" ? {flops srams all} : {flops srams}}] {
        set pins [dict get $groups $kind]
        if {![llength $pins]} continue
        set early [lmap pin $pins { get_property $pin arrival_min_rise }]
        set late [lmap pin $pins { get_property $pin arrival_max_rise }]
        if {"" in $early || "" in $late} {
            puts "FAIL $clock $kind: a clock pin has no arrival"
            incr failures
            continue
        }
        set earliest [tcl::mathfunc::min {*}$early]
        set latest [tcl::mathfunc::max {*}$late]
        set skew [expr {$latest - $earliest}]
        set verdict ""
        if {$clock eq "clk" && $kind eq "all"} {
            set verdict [format "%.1f / %.1f" $insertion_limit $skew_limit]
            if {$latest > $insertion_limit} { append verdict "  insertion over" }
            if {$skew > $skew_limit} { append verdict "  skew over" }
            if {$latest > $insertion_limit || $skew > $skew_limit} { incr failures }
        }
        puts [format "  %-8s %-6s %6d %9.3f %9.3f %7.3f  %s" $clock $kind [llength $pins] $earliest $latest $skew $verdict]
    }
    if {![llength [dict get $groups flops]]} {
        puts "FAIL $clock has no register"
        incr failures
    }
}

# CLOCK TREE SLEW
# Every pin from the clock port to the sinks, through buffers, inverters, delay cells and clock gates.
proc tree_pins {port} {
    set pins [list $port]
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            lappend pins "[$inst getName]/$pin"
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            set output ""
            if {[regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $master] && $pin eq "A"} { set output X }
            if {[regexp {^sg13g2_inv_\d+$} $master] && $pin eq "A"} { set output Y }
            if {[regexp {^sg13g2_s?lgcp_\d+$} $master] && $pin eq "CLK"} { set output GCLK }
            if {$output ne ""} {
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} { lappend pending $next }
            }
        }
    }
    return $pins
}

foreach clock {clk reg_clk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set limit [expr {[dict exists $clock_slew_limits $clock] ? [dict get $clock_slew_limits $clock] : ""}]
    set names [tree_pins $clock]
    foreach name $names {
        set pin [expr {$name eq $clock ? [get_ports $clock] : [get_pins $name]}]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$limit ne "" && $slew > $limit} { incr over }
    }
    if {$limit eq ""} {
        set verdict "no clock slew limit in the constraints"
    } else {
        set verdict [format "limit %.3f ns, %d pins over" $limit $over]
        if {$over} { incr failures }
    }
    puts [format "  %-8s %6d tree pins, worst slew %.3f ns at %s, %s" $clock [llength $names] $worst $worst_pin $verdict]
}

if {$failures} {
    puts "CLOCK CHECK FAIL in $mode mode at the $corner corner"
    exit 1
}
puts "CLOCK CHECK PASS in $mode mode at the $corner corner"
