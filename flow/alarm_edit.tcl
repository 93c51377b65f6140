# OFF-KIND ALARM CLEAR
# The edit of release 1.2 on a netlist or a layout: for each lane and kind, the new clear term
# samples & old & (set level 0) is formed from nets that the start already holds, as alarm_nets.py found them,
# and ORed into the old clear net, whose loads move to the OR's output. The old clear logic stays as it is.
# alarm_cell makes each gate: a spare of the lane's cluster (alarm_reach.tcl) or a new cell.

proc alarm_find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "alarm edit: no net $name" }
    return $net
}

proc alarm_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "alarm edit: net [$net getName] has no driver"
}

proc alarm_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The plan as a dict lane -> kind -> role -> {polarity net}. Of the nets that carry a role, the one whose driver
# stands nearest to the point that anchor returns for the lane and kind is taken; without placement the first.
proc alarm_plan {file anchor} {
    set plan [dict create]
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set placed [expr {$anchor ne ""}]
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line lane kind role sense name
        set net [alarm_find_net $name]
        set distance 0.0
        if {$placed} {
            lassign [alarm_centre [[alarm_driver $net] getInst]] x y
            lassign [{*}$anchor $lane $kind] anchor_x anchor_y
            set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        }
        if {![dict exists $plan $lane $kind $role] || $distance < [lindex [dict get $plan $lane $kind $role] 2]} {
            dict set plan $lane $kind $role [list $sense $net $distance]
        }
    }
    if {![dict size $plan]} { error "alarm edit: the plan $file is empty" }
    return $plan
}

# One gate, alarm_cell_NAME: its inputs connected, its output on the new net alarm_net_NAME
proc alarm_gate {lane kind master inputs name} {
    set inst [alarm_cell $lane $kind $master alarm_cell_$name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    if {[llength $pins] != [llength $inputs]} { error "alarm edit: $master takes [llength $pins] inputs" }
    foreach iterm $pins net $inputs {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    set net [odb::dbNet_create [ord::get_db_block] alarm_net_$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
    }
    return $net
}

# A role's net in the wanted polarity, through an inverter where the start holds the other
proc alarm_tap {lane kind roles role wanted} {
    lassign [dict get $roles $role] sense net
    if {$sense eq $wanted} { return $net }
    return [alarm_gate $lane $kind sg13g2_inv_1 [list $net] ${lane}_${kind}_${role}_inverted]
}

# Returns {lane kind old-clear-net term joined} for each kind
proc alarm_edit {plan} {
    set edits {}
    dict for {lane kinds} $plan {
        dict for {kind roles} $kinds {
            set tag ${lane}_$kind
            lassign [dict get $roles clear] clear_sense clear
            if {$clear_sense ne "+"} { error "alarm edit: lane $lane $kind: the clear net is inverted" }
            set samples [alarm_tap $lane $kind $roles samples +]
            set old_n [alarm_tap $lane $kind $roles old -]

            # The zero test, inverted, from its own net or from the four set-level bits
            if {[dict exists $roles set_zero]} {
                set zero_n [alarm_tap $lane $kind $roles set_zero -]
            } else {
                set bits {}
                foreach bit {0 1 2 3} { lappend bits [alarm_tap $lane $kind $roles set_level$bit +] }
                set low [alarm_gate $lane $kind sg13g2_nor2_1 [lrange $bits 0 1] ${tag}_zero_low]
                set high [alarm_gate $lane $kind sg13g2_nor2_1 [lrange $bits 2 3] ${tag}_zero_high]
                set zero_n [alarm_gate $lane $kind sg13g2_nand2_1 [list $low $high] ${tag}_zero_n]
            }
            set partial [alarm_gate $lane $kind sg13g2_nor2_1 [list $zero_n $old_n] ${tag}_partial]
            set term [alarm_gate $lane $kind sg13g2_and2_1 [list $partial $samples] ${tag}_term]

            set loads {}
            foreach iterm [$clear getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            set joined [alarm_gate $lane $kind sg13g2_or2_1 [list $clear $term] ${tag}_clear]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $joined
            }
            lappend edits [list $lane $kind $clear $term $joined]
        }
    }
    return $edits
}
