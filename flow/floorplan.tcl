source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_timing

# OUTLINE
# Synthesis of three lanes (run r005) gives 1.957 mm2 of cells without the SRAMs. The scan swap puts a
# sg13g2_sdfrbpq_1 (63.5 um2) in place of each sg13g2_dfrbpq_1 (49.0 um2), 14.5 um2 more on each of the
# 23,602 flops outside the reset synchronizers, so the netlist holds 2.300 mm2 of cells after the swap.
# The scan enable tree, the clock tree, repair and the hold cells add to that. The first outline took
# 18% and ended at 2.612 mm2 on the final layout (+13.6%, run r008), so we take 14%: 2.622 mm2.
# Nine SRAMs are 9 x 784.48 x 191.34 um = 1.351 mm2. At 62% the core is (2.622 + 1.351) / 0.62 =
# 6.408 mm2, which is 3100 x 2067 um at 3:2. Rounded up to whole sites and rows it is
# 6459 x 0.48 = 3100.32 um by 547 x 3.78 = 2067.66 um (6.410 mm2). The block has no ring of its own,
# so the die is about 10 um larger on each side, on the site grid across and the row grid upright:
# 3120.48 x 2090.34 um (6.523 mm2, within the 7 mm2 allowed).
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $die_margin_x}]
set die_height [expr {$core_y1 + $die_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# SRAMS BY LANE AND ENGINE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {gen_lane\\?\[(\d+)\\?\].*gen_engine\\?\[(\d+)\\?\]} $name -> lane engine]} {
        error "SRAM $name is not in a lane's engine"
    }
    dict set srams $lane $engine $inst
}
if {[lsort [dict keys $srams]] ne {0 1 2}} {
    error "the floorplan is drawn for lanes 0 to 2, the netlist has lanes [dict keys $srams]"
}
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# SRAM ROWS
# Each lane has one row of three SRAMs with their pin edge towards the lane's logic. From the south:
# row 0 on the core's south edge (MX, pins up), the middle band with lane 0 below lane 1, row 1 (R0,
# pins down), row 2 back to back with it (MX, pins up), and lane 2's band along the north edge. The
# single row goes south because the north edge holds the clock and register port pins, whose logic must
# sit close to them, while the south edge holds only the scan pins. The three bands share what the
# core height leaves after the rows and their halos: the pin-edge halos of all three rows and the
# 10 um halos between rows 1 and 2; row 0 lies flush with the core's edge.
set fixed_height [expr {3 * ($sram_height + $halo_pin_edge) + 2 * $halo_other}]
set band [expr {($core_height - $fixed_height) / 3}]
puts [format "floorplan: lane bands %.1f um, middle band %.1f um" $band [expr {2 * $band}]]

proc snap {value origin pitch} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

set row_y(0) $core_y0
set row_y(1) [snap [expr {$core_y0 + $sram_height + $halo_pin_edge + 2 * $band + $halo_pin_edge}] $core_y0 $row_height]
set row_y(2) [snap [expr {$row_y(1) + $sram_height + 2 * $halo_other}] $core_y0 $row_height]
set row_orient(0) MX
set row_orient(1) R0
set row_orient(2) MX

for {set lane 0} {$lane < 3} {incr lane} {
    for {set engine 0} {$engine < 3} {incr engine} {
        set x [expr {$core_x0 + $west_corridor + $engine * ($sram_width + $sram_channel)}]
        set x [snap $x $core_x0 $site_width]
        set inst [dict get $srams $lane $engine]
        place_macro -macro_name [$inst getName] -location [list $x $row_y($lane)] \
            -orientation $row_orient($lane) -exact
        $inst setPlacementStatus FIRM
    }
}
set row_right [expr {[[[dict get $srams 0 2] getBBox] xMax] / double($dbu)}]
puts [format "floorplan: west corridor %.1f um, east corridor %.1f um" $west_corridor [expr {$core_x1 - $row_right}]]

# HALOS AND CHANNELS
# Hard blockages keep cells off the halos. Soft ones keep global placement out of the channels between
# the SRAMs of a row, and of the back-to-back pair, since the north-south routes need them, and still
# let repair buffers in.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other
proc keepout {inst} {
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
    if {[$inst getOrient] eq "R0"} {
        set below $::halo_pin_edge
        set above $::halo_other
    } else {
        set below $::halo_other
        set above $::halo_pin_edge
    }
    list [expr {max($::core_x0, [$box xMin] / $dbu - $::halo_other)}] \
        [expr {max($::core_y0, [$box yMin] / $dbu - $below)}] \
        [expr {min($::core_x1, [$box xMax] / $dbu + $::halo_other)}] \
        [expr {min($::core_y1, [$box yMax] / $dbu + $above)}]
}

foreach lane {0 1 2} {
    foreach engine {0 1 2} {
        create_blockage -region [keepout [dict get $srams $lane $engine]]
    }
}
foreach rows {{0} {1 2}} {
    set bottom [lindex [keepout [dict get $srams [lindex $rows 0] 0]] 1]
    set top [lindex [keepout [dict get $srams [lindex $rows end] 0]] 3]
    foreach engine {1 2} {
        set left [lindex [keepout [dict get $srams [lindex $rows 0] [expr {$engine - 1}]]] 2]
        set right [lindex [keepout [dict get $srams [lindex $rows 0] $engine]] 0]
        create_blockage -soft -region [list $left $bottom $right $top]
    }
}

# PINS
# Records enter at mid height on the west edge and events leave at mid height on the east edge. The
# clocks and resets sit at the middle of the north edge with the register port west of them.
set mid_y [expr {$die_height / 2}]
set mid_x [expr {$die_width / 2}]
set record_pins [list rec_valid rec_ready]
for {set bit 0} {$bit < 112} {incr bit} { lappend record_pins "rec_data\[$bit\]" }
set event_pins [list evt_valid evt_ready]
for {set bit 0} {$bit < 64} {incr bit} { lappend event_pins "evt_data\[$bit\]" }
set register_pins [list reg_req reg_we reg_ack]
for {set bit 0} {$bit < 16} {incr bit} { lappend register_pins "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend register_pins "reg_wdata\[$bit\]" "reg_rdata\[$bit\]" }

set_io_pin_constraint -pin_names $record_pins \
    -region left:[expr {$mid_y - 120}]-[expr {$mid_y + 120}]
set_io_pin_constraint -pin_names $event_pins \
    -region right:[expr {$mid_y - 80}]-[expr {$mid_y + 80}]
set_io_pin_constraint -pin_names $register_pins \
    -region top:[expr {$mid_x - 440}]-[expr {$mid_x - 60}]

place_pin -pin_name clk -layer $pin_layer_vertical -location [list $mid_x $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$mid_x + 20}] $die_height] -force_to_die_boundary
place_pin -pin_name reg_clk -layer $pin_layer_vertical -location [list [expr {$mid_x - 40}] $die_height] -force_to_die_boundary
place_pin -pin_name reg_rst_n -layer $pin_layer_vertical -location [list [expr {$mid_x - 50}] $die_height] -force_to_die_boundary

# Scan pins sit on the south edge, where row 0 covers most of the width, so they go into the west
# corridor, the two channels and the east corridor. Each chain's pair goes to the gap nearest to its
# stretch of the core, and the pins of one gap are spread evenly across it.
set gaps [list [list $core_x0 [lindex [keepout [dict get $srams 0 0]] 0]]]
foreach engine {1 2} {
    lappend gaps [list [lindex [keepout [dict get $srams 0 [expr {$engine - 1}]]] 2] \
        [lindex [keepout [dict get $srams 0 $engine]] 0]]
}
lappend gaps [list [lindex [keepout [dict get $srams 0 2]] 2] $core_x1]

set slot [expr {$core_width / $scan_chains}]
set position 0
set gap_pins {}
foreach chain {0 1 2 3 4 5 6 14 15 7 8 9 10 11 12 13} {
    set x [expr {$core_x0 + ($position + 0.5) * $slot}]
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $gaps]} {incr index} {
        lassign [lindex $gaps $index] left right
        set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    dict lappend gap_pins $best "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr position
}
set centre_gap [expr {$mid_x < [lindex [lindex $gaps 2] 0] ? 1 : 2}]
dict lappend gap_pins $centre_gap scan_en scan_mode
dict for {index pins} $gap_pins {
    lassign [lindex $gaps $index] left right
    set step [expr {($right - $left) / ([llength $pins] + 1)}]
    set x $left
    foreach pin $pins {
        set x [expr {$x + $step}]
        place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
report_design_area
