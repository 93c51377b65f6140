source flow/settings.tcl

# INPUTS
# LOOP_STAGE names the stage and LOOP_INPUT its netlist or database. LOOP_SPEF is the extraction of a
# routed stage. Stage signoff_table reads the endpoint slacks of the sign-off's own timing table instead.
set stage $::env(LOOP_STAGE)
set input $::env(LOOP_INPUT)
set spef [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
set lanes $::env(LANES)
foreach file [concat $input $spef] {
    if {![file exists $file]} { error "loop slack: $file is missing" }
}

# LOOP GROUPS
# The L1 side ends in the L2 registers, after the bypass select, drift times gap and the phase compare. The
# L2 side ends in the 32 entries and the bypass register. Its write enables end at the entries' clock gates,
# so they are timed from the l2_write flops. The drift update takes the drift entries alone, as the flow's
# drift report does. The read-ahead from the entries into L1 lies outside the two-cycle recursion.
set groups {
    read_ahead   to   {(l1_phase_read|l1_drift_read)\[}
    l1           to   {(l2_predicted|l2_error|l2_drift)\[}
    l2_update    to   {(flow_phase|flow_drift|bypass_phase|bypass_drift)\[}
    l2_enable    from {l2_write\[}
    drift        to   {flow_drift\[}
}
if {[info exists ::env(LOOP_GROUPS)] && $::env(LOOP_GROUPS) ne ""} {
    set groups $::env(LOOP_GROUPS)
}

proc loop_groups {name} {
    if {![regexp {^gen_lane\[(\d+)\]\.u_lane\.u_loop\.(.*)$} $name -> lane local]} { return {} }
    set found {}
    foreach {group direction pattern} $::groups {
        if {[regexp "^$pattern" $local]} { lappend found $lane $group $direction }
    }
    return $found
}

# WORST PATHS
# worst holds {lane group} -> {slack startpoint endpoint pins}.
set worst {}
proc keep_worst {key slack from to pins} {
    if {![dict exists $::worst $key] || $slack < [lindex [dict get $::worst $key] 0]} {
        dict set ::worst $key [list $slack $from $to $pins]
    }
}

if {$stage eq "signoff_table"} {
    # One line an endpoint: slack, max, check, ..., slack in ns, endpoint pin, startpoint pin.
    set wires "the sign-off's own timing table"
    set pins {}
    set channel [open $input]
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            close $channel
            error "loop slack: unread line in $input: $line"
        }
        lassign $fields - - check - slack to from
        if {$check ne "setup"} continue
        set found {}
        if {[regexp {^(.*)/D$} $to -> cell]} {
            foreach {lane group direction} [loop_groups $cell] {
                if {$direction eq "to"} { lappend found "$lane $group" }
            }
        }
        if {[regexp {^(.*)/Q$} $from -> cell]} {
            foreach {lane group direction} [loop_groups $cell] {
                if {$direction eq "from"} { lappend found "$lane $group" }
            }
        }
        foreach key $found {
            dict incr pins $key
            keep_worst $key $slack $from $to [dict get $pins $key]
        }
    }
    close $channel
    dict for {key count} $pins {
        dict set worst $key [lreplace [dict get $worst $key] 3 3 $count]
    }
} else {
    # Setup binds at the slow corner, so the session loads that corner alone.
    read_views
    if {$stage eq "synth"} {
        read_verilog $input
        link_design $design
        read_sdc $sdc_file
        set wires "ideal clocks, no wires"
    } else {
        read_db $input
        if {$stage ne "place"} { set ::clock_tree_built 1 }
        read_timing
        switch $stage {
            place - cts - eco_place {
                estimate_parasitics -placement
                set wires "placement estimate"
            }
            global_route {
                # The database keeps no routes, so the guides that the stage wrote beside it are read back.
                read_guides [file rootname $input].guide
                estimate_parasitics -global_routing
                set wires "global routes"
            }
            default {
                if {$spef eq ""} { error "loop slack: stage $stage needs an extraction" }
                read_spef $spef
                set wires "extraction [file tail $spef]"
            }
        }
    }

    set members {}
    foreach cell [all_registers -cells] {
        foreach {lane group direction} [loop_groups [get_full_name $cell]] {
            dict lappend members "$lane $group" $cell
        }
    }
    dict for {key cells} $members {
        set direction [lindex $groups [expr {[lsearch -exact $groups [lindex $key 1]] + 1}]]
        if {$direction eq "to"} {
            set pins [get_pins -of_objects $cells -filter "lib_pin_name==D"]
            set path [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0]
        } else {
            set pins [get_pins -of_objects $cells -filter "direction==output"]
            set path [lindex [find_timing_paths -from $pins -path_delay max -sort_by_slack] 0]
        }
        if {$path eq ""} continue
        keep_worst $key [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [llength $pins]
    }
}

# REPORT
# A lane's L2 side is the worse of its updates and its write enables.
set channel [open $::env(LOOP_OUTPUT) w]
puts $channel "stage $stage: $wires, [file tail $input]"
set failures 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set summary {}
    foreach {group direction pattern} $groups {
        set key "$lane $group"
        if {![dict exists $worst $key]} {
            puts $channel "FAIL lane $lane $group: no timed path into or from a register that matches $pattern"
            incr failures
            continue
        }
        lassign [dict get $worst $key] slack from to pins
        if {![string is double -strict $slack] || abs($slack) > 1e3} {
            puts $channel "FAIL lane $lane $group: slack $slack"
            incr failures
            continue
        }
        puts $channel [format "lane %d %-10s %5d pins %7.3f ns  %s -> %s" $lane $group $pins $slack $from $to]
        dict set summary $group $slack
    }
    if {[dict exists $summary l1] && [dict exists $summary l2_update] && [dict exists $summary l2_enable] \
            && [dict exists $summary drift]} {
        puts $channel [format "summary %s lane %d  l1 %7.3f  l2 %7.3f  drift %7.3f" $stage $lane [dict get $summary l1] \
            [expr {min([dict get $summary l2_update], [dict get $summary l2_enable])}] [dict get $summary drift]]
    }
}
if {$stage ne "signoff_table"} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    puts $channel [format "block worst %7.3f ns  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
puts [exec cat $::env(LOOP_OUTPUT)]
if {$failures} { error "loop slack: $failures groups failed" }
