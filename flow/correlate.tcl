source flow/settings.tcl
source flow/reports.tcl

# CORNER AND MODE
# One session a corner and mode, as sign-off times them, so that no figure mixes two libraries.
set mode $::env(CORRELATION_MODE)
set corner_libraries {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $::env(CORRELATION_CORNER)] cell_corner sram_corner
set cell_folder $kit/sg13g2_stdcell/lib
if {[info exists ::env(CORRELATION_CELLS)] && $::env(CORRELATION_CELLS) ne ""} {
    set cell_folder $::env(CORRELATION_CELLS)
}
read_liberty $cell_folder/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
read_db $::env(CORRELATION_DB)

# PARASITICS
# The flow's one nominal extraction serves every corner, as in its final report, unless the session is
# given a scaled copy. It goes in ahead of the constraints, whose port delays refer to a register's clock
# pin, and again after them, because their output loads are not timed until the parasitics are reread.
set spef $::env(CORRELATION_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef
set_cmd_units -time ns -capacitance fF

# The flow's extraction takes via resistance from the database, where the layer settings for estimates
# can replace the kit's values, so the values are printed beside the figures.
set vias {}
foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend vias "$layer [[[ord::get_db_tech] findLayer $layer] getResistance]"
}
puts "correlation: via resistance in the database (ohm): [join $vias {, }]"

set folder $::env(CORRELATION_DIR)
file mkdir $folder
set results [open $folder/$mode.$cell_corner.txt w]
proc result {args} {
    puts $::results [join $args " "]
    puts "correlation: [join $args " "]"
}
result corner $mode $cell_corner

# WORST SLACK
# Every check of its kind, recovery and removal and the output ports too.
foreach {check name} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { error "correlation: no $name path in $mode mode at $cell_corner" }
    result $name [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

# SCAN ENABLE OF REG_CLK
# In mode shift, scan_en's paths to the scan enable pins of reg_clk's flops and clock gates are crossings, held
# to the bound of one clk period that its port budget alone exceeds: signoff/pending holds them open. Each such
# endpoint is written apart, with that slack and with the worst slack of its paths from elsewhere, or none.
set aside [open $folder/$mode.$cell_corner.aside w]
if {$mode eq "shift"} {
    foreach path [find_timing_paths -path_delay max -from [get_ports scan_en] -to [get_clocks reg_clk] \
            -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set other none
        foreach other_path [find_timing_paths -path_delay max -to $pin -sort_by_slack -group_path_count 100 \
                -endpoint_path_count 100] {
            if {[get_full_name [get_property $other_path startpoint]] ne "scan_en"} {
                set other [format %.4f [get_property $other_path slack]]
                break
            }
        }
        puts $aside "[format %.4f [get_property $path slack]] $other [get_full_name $pin]"
    }
}
close $aside

# CAPACITANCE AND SLEW
# The pin with the least slack against the Liberty limit, as the timer's own check ranks them.
foreach kind {capacitance slew} {
    with_output_to_variable text { report_check_types -max_$kind -digits 4 }
    if {![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((?:MET|VIOLATED)\)$} $text -> pin limit value]} {
        error "correlation: no worst $kind pin in the report:\n$text"
    }
    result $kind $value $limit $pin
}

# EVERY ENDPOINT
# The worst slack of each endpoint, to be set against sign-off's endpoint by endpoint.
set endpoints [open $folder/$mode.$cell_corner.endpoints w]
foreach {check name} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
        puts $endpoints "$name [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
    }
}
close $endpoints

# L2 DRIFT UPDATE
report_drift_slack $folder/$mode.$cell_corner.drift

# SRAM READ PATHS
# The worst path from each SRAM's read data, setup and hold.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {![llength $srams]} { error "correlation: no SRAM in the design" }
foreach sram $srams {
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    foreach {check name} {max setup min hold} {
        set path [lindex [find_timing_paths -through $outputs -path_delay $check -group_path_count 1] 0]
        if {$path eq ""} { error "correlation: no $name path from [get_full_name $sram]" }
        result sram_read $name [format %.4f [get_property $path slack]] [get_full_name $sram] \
            [get_full_name [get_property $path endpoint]]
    }
}

# FARTHEST LOADS
# The repairs bound the distance from a driver to each of its loads. For every signal net, the largest
# such distance between pin centres, and for the farthest one its routed length.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set farthest 0.0
set farthest_net ""
set over 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [$driver getAvgXY] - x y
    set distance 0
    foreach load $loads {
        lassign [$load getAvgXY] - load_x load_y
        set distance [expr {max($distance, abs($load_x - $x) + abs($load_y - $y))}]
    }
    set distance [expr {$distance / $dbu}]
    if {$distance > $max_wire_length} { incr over }
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_net $net
    }
}
set routed [expr {[$farthest_net getWire] eq "NULL" ? 0.0 : [[$farthest_net getWire] getLength] / $dbu}]
result wire [format %.1f $farthest] $over $max_wire_length [format %.1f $routed] [$farthest_net getName]

puts $results end
close $results
