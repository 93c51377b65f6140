# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
# Placement and the trial tree are judged at the slow corner, where setup binds.
set corner slow_1p08V_125C
set liberty_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
    $kit/sg13g2_sram/lib/${sram_master}_$corner.lib]
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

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
set core_rows 564
set core_sites 6646
set halo_pin_edge 20.0                 ;# room for the SRAM's pin fan-out and hold buffers
set halo_other 10.0                    ;# the SRAM's Metal1 to Metal3 obstruction needs no more
set sram_channel 80.0                  ;# between the SRAMs of a row, for north-south routes
set west_corridor 360.0                ;# intake and its routes to lanes 0 and 3
set target_utilization 0.62            ;# standard cells and SRAMs over the core
set utilization_tolerance 0.05         ;# the placed design, before the tree and final repairs
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set track_pitch_x 0.48                 ;# the cells' grid, not the LEF's layer pitches
set track_pitch_y 0.42

# ROUTING
set signal_layers Metal1-Metal5
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# POWER GRID
set rail_width 0.44                    ;# the cells' own rail width
set strap_layer Metal5
set strap_width 1.6
set strap_pitch 15.12                  ;# two crossings of each SRAM's VDD! pins, which span 38.8 um
set top_layer TopMetal1
set top_width 4.0
set top_pitch 100.8

# PLACEMENT
set place_density 0.62                 ;# the logic's own share of the free rows, below the 70% kept for the ECO

# CLOCK TREE
set cts_cluster_size 8                 ;# the kit's fanout limit of 8 binds the tree too
set cts_cluster_diameter 60
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.3                    ;# half the budget, the rest for routing and derates
set insertion_limit 3.0
set skew_limit 0.6

# SCAN
set scan_chains 16
set scan_port_chains {14 15}           ;# the register port's flops, alone on their chains
set scan_buffer sg13g2_buf_4
set scan_fanout 8

# VIEWS
proc read_views {} {
    foreach file $::liberty_files { read_liberty $file }
}

proc read_timing {} {
    read_sdc $::sdc_file
    source $::rc_file
}
