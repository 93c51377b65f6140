source flow/settings.tcl
set view_dir $::env(VIEW_DIR)
set reading $::env(SLACK_READING)
set sdc $::env(SLACK_SDC)
set table $::env(SLACK_TABLE)
set tolerance 0.001                    ;# ns
if {[info exists ::env(SLACK_TOLERANCE)]} { set tolerance $::env(SLACK_TOLERANCE) }

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# Each corner of the flow with the extraction that the hand-off gives for it
set spef_files {}
dict for {name files} $corner_liberty {
    if {![regexp {sg13g2_stdcell_(\w+)\.lib$} [lindex $files 0] -> view_corner]} {
        error "no corner in [lindex $files 0]"
    }
    dict set spef_files $name $view_dir/${design}_$view_corner.spef
}

# LAYOUT AND PARASITICS
# The flow's reading takes the final database, or the netlist in a timer that can't read the database,
# with the sign-off helper that the constraints source. The stand-alone reading takes what an integrator
# gets: the netlist and the parasitics of each corner, and no file outside the constraints.
if {$reading ni {flow standalone}} {
    error "SLACK_READING is $reading, where flow or standalone is expected"
}
if {$reading eq "flow" && [info exists ::env(VIEW_DB)]} {
    read_corners
    read_db $::env(VIEW_DB)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_corners
    read_verilog $view_dir/$design.v
    link_design $design
}
dict for {name file} $spef_files {
    read_spef -corner $name $file
}

# CONSTRAINTS
# The flow reads the constraints after the parasitics with the tree built, so the helper measures the
# mean arrival on the extracted wires. The stand-alone file must set everything itself, with no variable
# set beforehand. The helper is installed on this machine, so every file that the constraints source is
# refused here, as it would be missing at the chip.
if {$reading eq "flow"} {
    set ::clock_tree_built 1
    read_sdc $sdc
} else {
    unset -nocomplain ::clock_tree_built
    rename ::source ::source_checked
    proc ::source {args} {
        set file [lindex $args end]
        if {[file normalize $file] ne [file normalize $::sdc]} {
            error "the constraints source $file"
        }
        uplevel 1 [list ::source_checked {*}$args]
    }
    if {[catch {read_sdc $sdc} message]} {
        fail "[file tail $sdc] does not read alone: $message"
    }
    rename ::source {}
    rename ::source_checked ::source
    foreach name {at_mean_arrival mean_clock_arrival} {
        if {[llength [info procs ::$name]]} { fail "[file tail $sdc] defines $name, so it sourced a file" }
    }
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} { fail "[get_name $clock] is not propagated by [file tail $sdc]" }
    }
}
if {$failures} {
    puts "HANDOFF SDC CHECK FAIL: $failures faults"
    exit 1
}

# Reference registers, as the helper chose them with both corners loaded
if {$reading eq "flow"} {
    set channel [open $::env(SLACK_PINS) w]
    foreach clock {clk reg_clk} {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        if {$at < 0} { error "no reference pin for $clock: $words" }
        set pin [get_full_name [lindex $words $at+1]]
        puts $channel [list $clock $pin]
        foreach corner [dict keys $spef_files] {
            puts [format "handoff sdc: %s %s mean arrival at the registers %.4f ns at %s, reference %s" [file tail $sdc] \
                $clock [mean_clock_arrival $clock $corner] $corner $pin]
        }
    }
    close $channel
}

# PORT SLACKS
# The worst setup and hold slack of every path that starts at an input or ends at an output, each corner
# apart. A port without such a path is written as none.
proc worst_slack {port corner check} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $port -corner $corner -path_delay $check -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [format %.6f $worst]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set slacks {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach corner [dict keys $spef_files] {
        dict set slacks [list $corner $name] [list [worst_slack $port $corner max] [worst_slack $port $corner min]]
    }
}
set channel [open $table w]
dict for {key values} $slacks { puts $channel [join [concat $key $values]] }
close $channel
set timed [llength [lsearch -all -not [dict values $slacks] {none none}]]
puts "handoff sdc[expr {$reading eq "flow" ? "" : " check"}]: [file tail $sdc] $timed port and corner pairs timed of [dict size $slacks], in [file tail $table]"
if {!$timed} { fail "no port of [file tail $sdc] is timed" }

# COMPARISON
# The stand-alone file must give every port the slack that the project's constraints give it.
if {$reading eq "standalone"} {
    set channel [open $::env(SLACK_REFERENCE)]
    set reference {}
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != 4} { fail "unread line in the reference table: $line"; continue }
        dict set reference [list [lindex $line 0] [lindex $line 1]] [lrange $line 2 3]
    }
    close $channel
    # Supply ports are in the database and not in the netlist, and have no slack in either.
    dict for {key values} $reference {
        if {![dict exists $slacks $key] && $values ne {none none}} { fail "[join $key] is timed by the project's constraints only" }
    }
    foreach corner [dict keys $spef_files] {
        foreach check {setup hold} index {0 1} {
            set largest 0.0
            set differing {}
            dict for {key values} $slacks {
                if {[lindex $key 0] ne $corner} continue
                if {![dict exists $reference $key]} {
                    if {$values ne {none none}} { fail "[join $key] is timed by [file tail $sdc] only" }
                    continue
                }
                set own [lindex [dict get $reference $key] $index]
                set alone [lindex $values $index]
                if {$own eq "none" || $alone eq "none"} {
                    if {$own ne $alone} { lappend differing "[lindex $key 1] ($alone, not $own)" }
                    continue
                }
                set difference [expr {abs($alone - $own)}]
                set largest [expr {max($largest, $difference)}]
                if {$difference > $tolerance} { lappend differing [format "%s (%.4f, not %.4f ns)" [lindex $key 1] $alone $own] }
            }
            puts [format "handoff sdc check: %s %s %s slacks within %.4f ns of the project's constraints (%.4f allowed)" \
                [file tail $sdc] $corner $check $largest $tolerance]
            if {[llength $differing]} {
                fail "[file tail $sdc]: [llength $differing] ports differ in $check slack at $corner, such as [lrange $differing 0 2]"
            }
        }
    }
}

if {$failures} {
    puts "HANDOFF SDC CHECK FAIL: $failures faults"
    exit 1
}
if {$reading eq "standalone"} { puts "HANDOFF SDC CHECK PASS" }
