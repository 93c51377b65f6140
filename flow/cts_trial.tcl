source flow/settings.tcl
set_thread_count $threads
read_views
read_db $build_dir/place.odb
read_timing

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp*}

# TREE
# A trial tree on the placed design, to measure insertion and skew before the floorplan is settled.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew
detailed_placement

# Port delays now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# INSERTION AND SKEW
# Late latency at every flop's clock pin, and at the SRAMs' apart; macros are no sinks of the balance.
set reports $build_dir/reports
file mkdir $reports
set channel [open $reports/cts_latency.rpt w]
foreach clock {clk reg_clk} {
    foreach kind {flops srams} {
        set latencies {}
        foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
            set is_macro [string match RM_* [get_property [get_property $pin instance] ref_name]]
            if {($kind eq "srams") != $is_macro} continue
            lappend latencies [get_property $pin arrival_max_rise]
        }
        if {![llength $latencies]} continue
        set latest [tcl::mathfunc::max {*}$latencies]
        set earliest [tcl::mathfunc::min {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set line [format "%-8s %-6s %6d pins  insertion %.3f ns (limit %.1f)  earliest %.3f  mean %.3f  skew %.3f ns (limit %.1f)" \
            $clock $kind [llength $latencies] $latest $insertion_limit $earliest $mean [expr {$latest - $earliest}] $skew_limit]
        puts $line
        puts $channel $line
    }
}
close $channel
report_clock_latency -clock clk -digits 3
report_clock_skew -clock clk -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/cts_hold.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
