# WORST SETUP SLACK BY UNIT
# Units come from the endpoints' hierarchy, to the depth of the engines.
proc report_units {file} {
    set units {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.5] {
        set pin [get_full_name [get_property $path endpoint]]
        set unit [join [lrange [split [regsub {\$.*$} $pin ""] .] 0 end-1] .]
        set slack [get_property $path slack]
        if {![dict exists $units $unit] || $slack < [dict get $units $unit]} { dict set units $unit $slack }
    }
    set channel [open $file w]
    foreach {unit slack} [lsort -stride 2 -index 1 -real $units] {
        puts $channel [format "%9.3f  %s" $slack $unit]
    }
    close $channel
}

# L2 DRIFT UPDATE
# Worst setup slack into each lane's drift entries, the path that the ECO's rounding lengthens.
proc report_drift_slack {file} {
    set channel [open $file w]
    set lanes {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_loop\.flow_drift} $name -> lane]} {
            dict lappend lanes $lane $cell
        }
    }
    dict for {lane cells} $lanes {
        set pins [get_pins -of_objects $cells -filter "lib_pin_name==D"]
        set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
        set line [format "lane %d drift update: %d endpoints, worst setup slack %.3f ns from %s" $lane \
            [llength $pins] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        puts $line
        puts $channel $line
    }
    close $channel
}

# CLOCK INSERTION AND SKEW
# Rising-edge arrival at every register clock pin, at each corner, early and late with the derates of
# the constraints. Nominal figures take the uniform 5% derate back out. Skew counts the SRAM pins too,
# whose lead is on purpose.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    list $early $late
}

proc report_insertion {file} {
    set channel [open $file w]
    foreach corner [dict keys $::corner_liberty] {
        foreach clock {clk reg_clk} {
            set flops {}
            set srams {}
            foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
                set arrival [clock_arrival $pin $corner]
                if {$arrival eq ""} continue
                if {[string match RM_* [get_property [get_property $pin instance] ref_name]]} {
                    lappend srams $arrival
                } else {
                    lappend flops $arrival
                }
            }
            set late [lmap arrival $flops { lindex $arrival 1 }]
            set early [lmap arrival [concat $flops $srams] { lindex $arrival 0 }]
            set insertion [tcl::mathfunc::max {*}$late]
            set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
            set skew [expr {$insertion - [tcl::mathfunc::min {*}$early]}]
            set nominal_skew [expr {$insertion / 1.05 - [tcl::mathfunc::min {*}$early] / 0.95}]
            set flop_spread [expr {($insertion - [tcl::mathfunc::min {*}$late]) / 1.05}]
            set line [format "%-5s %-8s %6d flops  insertion %.3f ns (nominal %.3f)  mean %.3f  skew %.3f ns (nominal %.3f, flops alone %.3f)" \
                $corner $clock [llength $flops] $insertion [expr {$insertion / 1.05}] $mean $skew $nominal_skew $flop_spread]
            if {[llength $srams]} {
                set sram_late [lmap arrival $srams { lindex $arrival 1 }]
                set sram_mean [expr {[tcl::mathop::+ {*}$sram_late] / [llength $sram_late]}]
                append line [format "  %d SRAMs mean %.3f, lead %.3f ns" [llength $srams] $sram_mean [expr {$mean - $sram_mean}]]
            }
            puts $line
            puts $channel $line
        }
    }
    close $channel
}

# SRAM CLOCK BRANCH
# For each SRAM, where its clock leaves the path to its engine's capture flops, how far that is from
# the SRAM's clock pin, and how far the SRAM's clock leads the capture flops' mean.
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend path $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

proc report_sram_branch {file} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set channel [open $file w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        set name [$inst getName]
        set engine [string range $name 0 [string first u_sram $name]-1]
        set sram_pin [$inst findITerm A_CLK]
        set sram_path [clock_path $sram_pin]
        set captures {}
        set latencies {}
        foreach flop [$block getInsts] {
            if {[string first "${engine}capture_q" [$flop getName]] != 0} continue
            lappend captures $flop
            lappend latencies [get_property [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name==CLK"] arrival_max_rise]
        }
        set split ""
        foreach flop $captures {
            foreach candidate [clock_path [$flop findITerm CLK]] {
                if {$candidate in $sram_path} {
                    set depth [lsearch $sram_path $candidate]
                    if {$split eq "" || $depth < [lsearch $sram_path $split]} { set split $candidate }
                    break
                }
            }
        }
        lassign [$sram_pin getAvgXY] - px py
        lassign [$split getLocation] sx sy
        set distance [expr {(abs($px - $sx) + abs($py - $sy)) / $dbu}]
        set sram_latency [get_property [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==A_CLK"] arrival_max_rise]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set line [format "%s: split at %s, %.0f um from A_CLK, %d levels above it; SRAM %.3f ns, capture flops mean %.3f ns, lead %.3f ns" \
            $name [$split getName] $distance [lsearch $sram_path $split] $sram_latency $mean [expr {$mean - $sram_latency}]]
        puts $line
        puts $channel $line
    }
    close $channel
}

# CLOCKS BY CORNER
proc report_clock_corners {file} {
    set channel [open $file w]
    foreach corner [dict keys $::corner_liberty] {
        foreach clock {clk reg_clk} {
            puts $channel "CORNER $corner CLOCK $clock"
            with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -digits 3 }
            puts $channel $text
            with_output_to_variable text { report_clock_skew -clock $clock -corner $corner -digits 3 }
            puts $channel $text
        }
    }
    close $channel
}
