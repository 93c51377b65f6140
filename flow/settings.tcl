# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
# Placement is judged at the slow corner, where setup binds. From the clock tree on, the fast corner is
# loaded too for hold; the SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set corner slow_1p08V_125C
set liberty_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
    $kit/sg13g2_sram/lib/${sram_master}_$corner.lib]
set corner_liberty [dict create \
    slow $liberty_files \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# RUN
set design mfta
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
# Eight threads, so that two flows can share the machine.
set threads 8

# FLOORPLAN
set site CoreSite
set row_height 3.78
set site_width 0.48
# Core and die are derived in floorplan.tcl. The margins are whole sites across and whole rows upright.
set die_margin_x 10.08
set die_margin_y 11.34
set core_rows 547
set core_sites 6459
set halo_pin_edge 20.0                 ;# room for the SRAM's pin fan-out and hold buffers
set halo_other 10.0                    ;# the SRAM's Metal1 to Metal4 obstruction needs no more
set sram_channel 80.0                  ;# between the SRAMs of a row, for north-south routes
set west_corridor 320.0                ;# intake and its routes to lane 2
set target_utilization 0.66            ;# standard cells and SRAMs over the core, final layout
set utilization_tolerance 0.03
set placed_growth 0.18                 ;# cell area that the tree, repair and hold cells add after placement
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set track_pitch_x 0.48                 ;# the cells' grid, not the LEF's layer pitches
set track_pitch_y 0.42

# POWER GRID
set rail_width 0.44                    ;# the cells' own rail width
set strap_layer Metal5
set strap_width 1.6
set strap_pitch 15.12                  ;# two crossings of each SRAM's VDD! pins, which span 38.8 um
set top_layer TopMetal1
set top_width 4.0
set top_pitch 100.8

# SCAN
set scan_chains 16
set scan_port_chains {14 15}           ;# the register port's flops, alone on their chains
set scan_buffer sg13g2_buf_4
set scan_fanout 8

# PLACEMENT
set dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp*}
set place_density 0.62                 ;# the logic's own share of the free rows, below the 70% kept for the ECO

# CLOCK TREE
set cts_cluster_size 8                 ;# the kit's fanout limit of 8 binds the tree too
set cts_cluster_diameter 100
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_max_slew 0.15                  ;# at the slow corner, about 0.1 ns at the typical one
set cts_max_skew 0.2                   ;# a third of the budget, the rest for the SRAM lead and routing
set sram_clock_levels 2                ;# buffers between an SRAM's split and its capture flops
set sram_clock_buffer sg13g2_buf_16
set insertion_limit 3.0
set skew_limit 0.6

# TIMING REPAIR
set setup_margin 0.1
set slew_margin 10                     ;# percent, for the extracted wires to come
set cap_margin 35                     ;# a flop output read 305 fF against 300 in sign-off at 20
set max_wire_length 800                ;# um; routed detours round the SRAMs doubled a net's load
set hold_margin 0.05
set routed_setup_margin 0.1            ;# on the routed extraction with fill, for the new wires and the fill laid again
set sram_hold_margin 0.1               ;# the SRAM's hold time of about 1 ns moves most across corners
set hold_uncertainty 0.05              ;# as the constraints give it for both clocks
set setup_uncertainty 0.23             ;# as the constraints give it for clk
set drift_reserve 0.8                  ;# setup slack kept at the L2 drift update for the ECO's rounding

# The repairs see the drift update's reserve as clock uncertainty at the drift registers, in their own
# session only, so that they keep the slack that the ECO will spend.
proc drift_registers {} {
    set pins {}
    foreach cell [all_registers -cells] {
        if {[regexp {\.u_loop\.(flow|bypass)_drift} [get_full_name $cell]]} {
            lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        }
    }
    return $pins
}

proc hold_drift_reserve {held} {
    set uncertainty [expr {$::setup_uncertainty + ($held ? $::drift_reserve : 0.0)}]
    set_clock_uncertainty -setup $uncertainty [drift_registers]
}

# SPARE GATES
# One cluster a lane beside its loop, added at global routing for later metal-only changes
set spare_cells {
    sg13g2_inv_1 8 sg13g2_buf_2 6 sg13g2_nand2_1 8 sg13g2_nor2_1 8 sg13g2_and2_1 4 sg13g2_or2_1 4
    sg13g2_xor2_1 4 sg13g2_mux2_1 4 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 6                 ;# below the kit's fanout limit of 8
set spare_columns 8                    ;# cells a row of the cluster before legalization

# ROUTING
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5         ;# clock nets above the leaves, off the resistive lower layers
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ANTENNAS, FILL AND DETAILED ROUTING
set antenna_diode sg13g2_antennanp
set antenna_margin 10                  ;# percent below the allowed ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}  ;# no decap cells
set route_iterations 64

# VIEWS
proc read_views {} {
    foreach file $::liberty_files { read_liberty $file }
}

proc read_corners {} {
    define_corners {*}[dict keys $::corner_liberty]
    dict for {name files} $::corner_liberty {
        foreach file $files { read_liberty -corner $name $file }
    }
}

proc read_timing {} {
    read_sdc $::sdc_file
    source $::rc_file
}

# TOOL HOOKS
# Options and steps that only the layout tool of tools/ takes. Without its hook file the flow runs on
# plain OpenROAD commands.
set cts_tool_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
