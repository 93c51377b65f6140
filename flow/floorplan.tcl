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
# Cells: about 2.2 mm2 at synthesis with scan flops, 2.4 mm2 on the final layout with the tree and repair
# buffers. SRAMs: 12 x 784.48 x 191.34 um = 1.80 mm2. At 62% the core is (2.40 + 1.80) / 0.62 = 6.77 mm2,
# and at 3:2 it is 3187 x 2125 um. Rounded up to whole sites and rows: 6646 x 0.48 = 3190.08 um and
# 564 x 3.78 = 2131.92 um (6.80 mm2). The block has no ring of its own, so the die is 10.08 um larger on
# each side, on the site grid across and on the row grid upright: 3210.24 x 2154.60 um (6.92 mm2, within
# the 7 mm2 allowed).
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
align_tracks
set_routing_layers -signal $signal_layers

# SRAM ROWS
# Each lane has one row of three SRAMs. Even lanes sit below their row, which is in R0 with its pins down;
# odd lanes sit above their row, which is mirrored (MX) with its pins up. The rows of lanes 0 and 1, and
# of 2 and 3, are therefore back to back, and lanes 1 and 2 share the middle band. Band heights are what
# the core height leaves after the rows and their halos, shared out equally to the lanes.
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
set lanes [dict size $srams]
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

set fixed_height 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set fixed_height [expr {$fixed_height + $sram_height + $halo_pin_edge}]
    if {$lane % 2 == 1 || $lane == $lanes - 1} {
        set fixed_height [expr {$fixed_height + $halo_other}]
    }
}
set band [expr {($core_height - $fixed_height) / $lanes}]
puts "floorplan: $lanes lanes, lane band [format %.1f $band] um"

proc snap {value origin pitch} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

# Rows from the bottom: band, R0 row, MX row, band, band, R0 row, ...
set y $core_y0
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane % 2 == 0} {
        set y [expr {$y + $band + $halo_pin_edge}]
        set orient R0
    } else {
        set y [expr {$y + $halo_other}]
        set orient MX
    }
    set row_y [snap $y $core_y0 $row_height]
    for {set engine 0} {$engine < 3} {incr engine} {
        set x [expr {$core_x0 + $west_corridor + $engine * ($sram_width + $sram_channel)}]
        set x [snap $x $core_x0 $site_width]
        set inst [dict get $srams $lane $engine]
        place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
    set y [expr {$row_y + $sram_height}]
    if {$lane % 2 == 1} {
        set y [expr {$y + $halo_pin_edge + $band}]
    }
}

# HALOS AND CHANNELS
# Hard blockages keep cells off the halos; soft ones keep global placement out of the channels between
# SRAMs, which the north-south routes need, and still let repair buffers in.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other
dict for {lane row} $srams {
    set boxes {}
    dict for {engine inst} $row {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {[$inst getOrient] eq "R0"} {
            set below $halo_pin_edge
            set above $halo_other
        } else {
            set below $halo_other
            set above $halo_pin_edge
        }
        set left [expr {max($core_x0, $x0 - $halo_other)}]
        set right [expr {min($core_x1, $x1 + $halo_other)}]
        set bottom [expr {max($core_y0, $y0 - $below)}]
        set top [expr {min($core_y1, $y1 + $above)}]
        create_blockage -region [list $left $bottom $right $top]
        lappend boxes [list $left $bottom $right $top]
    }
    set boxes [lsort -real -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes [expr {$i - 1}]] - bottom left_edge top
        lassign [lindex $boxes $i] right_edge
        create_blockage -soft -region [list $left_edge $bottom $right_edge $top]
    }
}

# PINS
# Records enter at mid height on the west edge and events leave at mid height on the east edge. The
# clocks and resets sit at the middle of the north edge with the register port west of them, and the
# test pins are on the south edge with each chain's pair over its stretch of the core.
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

set slot [expr {$core_width / $scan_chains}]
set position 0
foreach chain {0 1 2 3 4 5 6 14 15 7 8 9 10 11 12 13} {
    set x [expr {$core_x0 + ($position + 0.5) * $slot}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x - 4}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + 4}] 0] -force_to_die_boundary
    incr position
}
place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [expr {$mid_x - 10}] 0] -force_to_die_boundary
place_pin -pin_name scan_mode -layer $pin_layer_vertical -location [list [expr {$mid_x + 10}] 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
report_design_area
