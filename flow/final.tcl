source flow/settings.tcl
source flow/reports.tcl
source flow/routed_timing.tcl
set_thread_count $threads
read_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_timing

# VIEWS
# The DEF and the database are written ahead of the extraction, which drops the router's patches.
set final $build_dir/final
file mkdir $final
write_db $build_dir/final.odb
write_def $final/$design.def
write_verilog -remove_cells [concat $fill_cells $antenna_diode] $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v

# CHECKS
set reports $build_dir/reports
file mkdir $reports
check_antennas -report_file $reports/final_antenna.rpt
check_placement

# EXTRACTED TIMING
# With the kit's via resistance (flow/routed_timing.tcl)
kit_via_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $final/$design.spef
read_spef $final/$design.spef
report_insertion $reports/final_insertion.rpt
report_sram_branch $reports/final_sram_branch.rpt
report_clock_corners $reports/final_clock_corners.rpt
report_drift_slack $reports/final_drift.rpt
report_units $reports/final_units.rpt
foreach name [dict keys $corner_liberty] {
    report_checks -path_delay max -corner $name -group_path_count 5 -sort_by_slack -digits 3 > $reports/final_setup_$name.rpt
    report_checks -path_delay min -corner $name -group_path_count 5 -sort_by_slack -digits 3 > $reports/final_hold_$name.rpt
    foreach check {max min} {
        set path [lindex [find_timing_paths -path_delay $check -corner $name -sort_by_slack -group_path_count 1] 0]
        puts [format "%s %s worst slack %.3f ns at %s" $name $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
