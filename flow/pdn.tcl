source flow/settings.tcl
set_thread_count $threads
read_views
read_db $build_dir/scan_swap.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Metal1 rails run under TopMetal1 straps and take them by via stacks. Metal5 straps lie over the SRAMs
# only, crossing their Metal4 supply pins and rising to TopMetal1, so Metal5 stays free for signals
# elsewhere. Static drop, for at most 0.30 W at 1.20 V (0.25 A) spread over the 6.80 mm2 core, 37 nA/um2:
# - Metal1 rail, 0.44 um at 0.135 ohm/sq (0.31 ohm/um), one row of load (0.14 uA/um), fed by the TopMetal1
#   straps of its net every 100.8 um: 0.14e-6 * 0.31 * 100.8^2 / 8 = 0.06 mV.
# - Via stack from Metal1 to TopMetal1, one rail crossing: 14 uA through about 6 ohm, 0.09 mV.
# - TopMetal1 strap, 4 um at 0.021 ohm/sq (0.0053 ohm/um), one pitch of load (3.7 uA/um). Its whole length
#   is a block pin; fed only at the north and south edges it would drop 3.7e-6 * 0.0053 * 2132^2 / 8 = 11 mV.
# Even that case stays under 1% of 1.20 V, which leaves most of the 2.5% to the chip above.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch \
    -offset [expr {$top_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $top_layer]

# The SRAMs' VDD! pins span 38.8 um upright, so Metal5 straps at this pitch cross every pin of each net.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $top_layer]

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

write_db $build_dir/pdn.odb
