# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC LANES THREADS
lassign $argv out_dir file_list sdc lanes threads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

set_thread_count $threads

# LIBRARIES
# Cells first, since the first library sets the units; the SRAM last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib
# Wires come from the technology LEF, which keeps the library's wire load model out of the estimate.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Scan flops come in by the layout's swap, and the kit's special cells stay out of the logic.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dl*}

# DESIGN RULES
# Registers keep the source's value and name, since equivalence and the RTL check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set files {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
read_rtl -top mfta -parameter LANES=$lanes -unit_per_file {*}$files
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# Instantiated gates stay as written, the lane gate too, whose enable is a flop held high after reset.
set_dont_touch [get_cells *u_clock_gate.u_cell]
# Banks that load under an enable (flow entries, last arrivals, queues) take gates in place of load multiplexers.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

synthesize -effort medium -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/mfta.v

# COUNTS
# Buffers and inverters are counted apart, since placement rebuilds their trees.
set counts [dict create cells 0 area 0.0 buffers 0 buffer_area 0.0 flops 0 flop_area 0.0 gates 0 srams 0 sram_area 0.0]
set channel [open $out_dir/cells.txt]
foreach line [split [read $channel] "\n"] {
    if {[scan $line " %d %f %s" count area cell] != 3} continue
    if {[string match sg13g2_* $cell] || [string match RM_* $cell]} {
        dict incr counts cells $count
        dict set counts area [expr {[dict get $counts area] + $area}]
    }
    foreach {kind pattern} {buffers {sg13g2_buf_* sg13g2_inv_*} flops {sg13g2_dfrbp*} gates {sg13g2_*lgcp_1} srams {RM_*}} {
        foreach each $pattern {
            if {[string match $each $cell]} {
                dict incr counts $kind $count
                set key [dict get {buffers buffer_area flops flop_area gates {} srams sram_area} $kind]
                if {$key ne ""} { dict set counts $key [expr {[dict get $counts $key] + $area}] }
            }
        }
    }
}
close $channel
set channel [open $out_dir/summary.txt w]
foreach {label cells area} [list \
    cells [dict get $counts cells] [dict get $counts area] \
    "buffers and inverters" [dict get $counts buffers] [dict get $counts buffer_area] \
    "without them" [expr {[dict get $counts cells] - [dict get $counts buffers]}] [expr {[dict get $counts area] - [dict get $counts buffer_area]}] \
    flops [dict get $counts flops] [dict get $counts flop_area] \
    SRAMs [dict get $counts srams] [dict get $counts sram_area] \
    "cells without SRAMs" [expr {[dict get $counts cells] - [dict get $counts srams]}] [expr {[dict get $counts area] - [dict get $counts sram_area]}]] {
    puts $channel [format "%-22s %7d %12.1f um2" $label $cells $area]
}
puts $channel [format "%-22s %7d" "clock gates" [dict get $counts gates]]
close $channel
