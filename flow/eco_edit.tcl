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
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
                lappend diodes [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            lappend touched [$net getName]
            continue
        }
        if {$driver eq ""} {
            foreach diode $diodes { odb::dbInst_destroy $diode }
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
        foreach diode $diodes { odb::dbInst_destroy $diode }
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
        b {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: base net $name is missing" }
            return $net
        }
        p {
            set port [$block findBTerm $name]
            if {$port eq "NULL"} { error "eco: port $name is missing" }
            return [$port getNet]
        }
        default { error "eco: cone input $reference is not handled" }
    }
}

proc output_pin {master pin} {
    return [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
}

# The patch drives each cut base net in place of its old driver, whose logic is then swept as far as nothing
# else reads it. The base logic after the cuts stays as it is.
proc apply_patch {} {
    global block db registers eco_cells eco_drives eco_new_pins touched new_nets
    set new_nets [dict create]
    set cuts {}
    foreach cell $eco_cells {
        lassign $cell name master pins
        foreach {pin reference} $pins {
            if {[output_pin [$db findMaster $master] $pin] && [string index $reference 0] eq "b"} {
                lappend cuts [string range $reference 2 end]
            }
        }
    }
    foreach drive $eco_drives { lappend cuts [lindex $drive 2] }
    set old_drivers {}
    foreach name $cuts {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: cut net $name is missing" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "eco: cut net $name has no driver" }
        $driver disconnect
        lappend old_drivers [$driver getInst]
        lappend touched $name
    }

    set new_cells {}
    foreach cell $eco_cells {
        lassign $cell name master pins
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach {pin reference} $pins {
            set net [eco_net $reference]
            [$inst findITerm $pin] connect $net
            if {[string index $reference 0] in {q b p}} { lappend touched [$net getName] }
        }
        lappend new_cells $inst
    }
    foreach drive $eco_drives {
        lassign $drive name master root pin source
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        [$inst findITerm A] connect [eco_net $source]
        [$inst findITerm $pin] connect [$block findNet $root]
        lappend new_cells $inst
    }
    foreach item $eco_new_pins {
        lassign $item register pin reference
        set net [eco_net $reference]
        [[dict get $registers $register] findITerm $pin] connect $net
        lappend touched [$net getName]
    }

    set removed 0
    foreach inst [lsort -unique $old_drivers] {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set used 1 } elseif {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        if {$used} continue
        odb::dbInst_destroy $inst
        incr removed
        incr removed [sweep [lsort -unique $inputs]]
    }
    puts "eco: $removed base cells removed, [llength $new_cells] patch cells added"
    return $new_cells
}
