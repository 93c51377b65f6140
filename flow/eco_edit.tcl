# Database names escape the brackets of the flattened hierarchy.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc base_registers {} {
    set registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential]} {
            dict set registers [plain_name [$inst getName]] $inst
        }
    }
    return $registers
}

# The logic left without loads is removed, back to registers and ports. Nets that only lose loads are noted
# in touched, by name, since a later pass may remove them.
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

# The changed registers leave their old data nets, the logic left without loads is removed, and the copied
# cones are added and connected to the registers at their edges.
proc apply_cones {} {
    global block db registers eco_cells eco_endpoints touched new_nets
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
    set removed [sweep [lsort -unique $old_nets]]
    puts "eco: $removed cells of the old cones removed"

    set new_nets [dict create]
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
    return $new_cells
}
