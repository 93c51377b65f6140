source flow/settings.tcl
read_corners

# INPUTS
# REACH_DB is a revision's routed database, REACH_PLAN the nets that alarm_nets.py found in its netlist.
# Nothing is written back: the edit lives in this session only.
set reach_db $::env(REACH_DB)
set plan_file $::env(REACH_PLAN)
set output $::env(REACH_OUTPUT)
foreach file [list $reach_db $plan_file] {
    if {![file exists $file]} { error "alarm reach: $file is missing" }
}
read_db $reach_db
read_timing

# WIRE LOAD
# The estimate takes the wire capacitance as sign-off reads it at the slow corner (1.12 times the nominal
# extraction) and adds the fill's bound of 12.4% (run r030), so that the new wires are judged with fill.
set cap_scale [expr {1.12 * 1.124}]
set channel [open $rc_file]
set rc_text [read $channel]
close $channel
if {![regexp -line {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
    error "alarm reach: no signal wire RC in $rc_file"
}
set_wire_rc -signal -resistance $wire_r -capacitance [expr {$wire_c * $cap_scale}]
estimate_parasitics -placement

set report [open $output w]
proc out {text} {
    puts $text
    puts $::report $text
}

# PLAN
# Of the nets that carry a role, the one whose driver stands nearest to the lane's spare cluster is tapped.
source flow/alarm_edit.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc plain {name} { return [string map {\\ ""} $name] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_lane(\d+)_} [$inst getName] -> lane]} { dict lappend clusters $lane [alarm_centre $inst] }
}
if {![dict size $clusters]} { error "alarm reach: no spare gates in $reach_db" }
dict for {lane points} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set clusters $lane [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc cluster_of {lane kind} { return [dict get $::clusters $lane] }
set plan [alarm_plan $plan_file cluster_of]

proc pin_slack {pin} {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow -group_path_count 1] 0]
    if {$path eq ""} { return "none" }
    return [format %.3f [get_property $path slack]]
}

proc pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        if {[catch {set value [get_property [get_pins $pin] $property]} message]} {
            error "alarm reach: no slew of $pin ($message)"
        }
        set worst [expr {max($worst, $value)}]
    }
    return [format %.3f $worst]
}

proc net_length {net} {
    # Half the perimeter of the pins' box, in um
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [format %.0f [expr {($x1 - $x0 + $y1 - $y0) / $::dbu}]]
}

# BEFORE
# Each tapped net's driver: its slew, the worst setup slack through it and the net's span, before the edit
set tapped {}
dict for {lane kinds} $plan {
    dict for {kind roles} $kinds {
        dict for {role entry} $roles {
            lassign $entry sense net distance
            lappend tapped [list $lane $kind $role $sense $net [alarm_driver $net] $distance]
        }
    }
}
set before [dict create]
foreach entry $tapped {
    lassign $entry lane kind role sense net driver distance
    dict set before [pin_name $driver] [list [pin_slew [pin_name $driver]] [pin_slack [pin_name $driver]] [net_length $net]]
}
with_output_to_variable violations_before { report_check_types -max_slew -max_capacitance -violators -corner slow }

# EDIT
# The intended change on each lane's spare cluster. A spare buffer drives the new clear back to its loads.
set used [dict create]
proc alarm_cell {lane kind master name} {
    foreach inst [$::block getInsts] {
        set spare [$inst getName]
        if {[regexp "^spare_lane${lane}_\\d+\$" $spare] && [[$inst getMaster] getName] eq $master &&
            ![dict exists $::used $spare]} {
            dict set ::used $spare $lane
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
            }
            return $inst
        }
    }
    error "alarm reach: lane $lane has no $master left"
}

set edits {}
foreach edit [alarm_edit $plan] {
    lassign $edit lane kind clear term joined
    set loads {}
    foreach iterm [$joined getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set driven [alarm_gate $lane $kind sg13g2_buf_2 [list $joined] ${lane}_${kind}_driven]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    lappend edits [list $lane $kind $term $joined $driven]
}
estimate_parasitics -placement

# AFTER
out "# alarm reach: $reach_db, slow corner, placement estimate, wire capacitance x [format %.3f $cap_scale]"
out [format "%-4s %-8s %-11s %1s %-44s %-16s %7s %7s %7s %7s %9s %9s" lane kind role "" driver master span0 span1 \
    slew0 slew1 slack0 slack1]
foreach entry $tapped {
    lassign $entry lane kind role sense net driver distance
    set pin [pin_name $driver]
    lassign [dict get $before $pin] slew0 slack0 length0
    out [format "%-4s %-8s %-11s %1s %-44s %-16s %7s %7s %7s %7s %9s %9s" $lane $kind $role $sense [plain $pin] \
        [[[$driver getInst] getMaster] getName] $length0 [net_length $net] $slew0 [pin_slew $pin] $slack0 [pin_slack $pin]]
}
out ""
out [format "%-4s %-8s %-32s %7s %7s %9s" lane kind "new net" span slew slack]
foreach edit $edits {
    lassign $edit lane kind term joined driven
    foreach net [list $term $joined $driven] {
        set pin [pin_name [alarm_driver $net]]
        out [format "%-4s %-8s %-32s %7s %7s %9s" $lane $kind [$net getName] [net_length $net] [pin_slew $pin] [pin_slack $pin]]
    }
}
out ""
dict for {lane cluster} $clusters {
    set count 0
    dict for {name owner} $used {
        if {$owner == $lane} { incr count }
    }
    out "spares: lane $lane, $count used"
}
with_output_to_variable violations_after { report_check_types -max_slew -max_capacitance -violators -corner slow }
out "\n# limit violations before the edit\n$violations_before"
out "\n# limit violations after the edit\n$violations_after"
close $report
