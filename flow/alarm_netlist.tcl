source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_views
read_verilog $::env(ALARM_START_NETLIST)
link_design $design

# The start's synthesized netlist with the same change as the layout, which the sign-off's equivalence compares
# with it. The tapped nets are the first of each role that alarm_nets.py found in this netlist.
source flow/alarm_edit.tcl
set db [ord::get_db]
set block [ord::get_db_block]
proc alarm_cell {lane kind master name} {
    return [odb::dbInst_create $::block [$::db findMaster $master] $name]
}
set plan [alarm_plan $::env(ALARM_PLAN) ""]
set edits [alarm_edit $plan]
puts "alarm netlist: [llength $edits] clear terms changed"
write_verilog $build_dir/eco/$design.v
