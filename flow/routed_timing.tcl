# ROUTED TIMING
# Procedures that the repairs on a routed layout and the extraction with fill share.

# The platform's RC script gives the vias a tenth of the resistance that the kit's technology LEF gives,
# which sign-off's extraction reads. The extraction takes the kit's values.
proc kit_via_resistance {} {
    foreach {layer resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.0040 TopVia2 0.0022} {
        set_layer_rc -via $layer -resistance $resistance
    }
}

# FILL AS A GROUNDED NET
# The extraction sees only nets of the database, so the fill rectangles of FILE (layer x0 y0 x1 y1 in database
# units, as flow/fill.py writes them) join it as the wires of one ground net, which the procedure returns.
# A grounded piece takes at least the charge of a floating one, so the figures bound the fill's load.
proc add_fill_net {file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set net [odb::dbNet_create $block FILL]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set channel [open $file]
    set squares 0
    set layers {}
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
            error "fill extraction: unread line in $file: $line"
        }
        lassign $line name x0 y0 x1 y1
        if {![dict exists $layers $name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL" || $layer eq ""} { error "fill extraction: no layer $name in the technology" }
            dict set layers $name $layer
        }
        odb::dbSBox_create $wire [dict get $layers $name] $x0 $y0 $x1 $y1 NONE
        incr squares
    }
    close $channel
    if {$squares == 0} { error "fill extraction: $file holds no rectangle" }
    puts "fill extraction: $squares rectangles on [dict keys $layers]"
    return $net
}

# PARASITICS FOR A REPAIR ON THE ROUTES
# The routed wires extracted twice, into FOLDER: as the final report extracts them (extracted.spef), and with
# the metal fill of FILL_BOXES, laid on this same layout, as a grounded net (filled.spef), the bound that
# make fill-timing times. The extraction rules are nominal; sign-off and the delivered models take the slow
# corner's capacitance times 1.12 and the fast corner's times 0.88. The slow corner, where setup binds, reads the
# filled capacitance times 1.12, and the fast corner, where hold binds, the unfilled one times 0.88. The fill net
# leaves the database again before any repair.
proc read_routed_parasitics {folder fill_boxes} {
    file mkdir $folder
    kit_via_resistance
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $folder/extracted.spef
    set fill [add_fill_net $fill_boxes]
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $folder/filled.spef
    odb::dbNet_destroy $fill
    exec python3 flow/spef_scale.py $folder/filled.spef $folder/filled_slow.spef 1.12
    exec python3 flow/spef_scale.py $folder/extracted.spef $folder/extracted_fast.spef 0.88
    read_spef -corner slow $folder/filled_slow.spef
    read_spef -corner fast $folder/extracted_fast.spef
}

# The worst slack of each corner and check, the total negative slack and the limits, marked with STAGE
proc report_routed {label stage} {
    foreach name [dict keys $::corner_liberty] {
        foreach check {max min} {
            set path [lindex [find_timing_paths -path_delay $check -corner $name -sort_by_slack -group_path_count 1] 0]
            puts [format "%s %s: %s %s worst slack %.3f ns at %s" $label $stage $name $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
