source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_views
read_verilog $::env(ECO_BASE)/synth/$design.v
link_design $design

# The base's synthesized netlist with the same change as the layout: the new flop beside freeze, the changed
# registers' old logic removed and the copied cones added. Its unchanged logic keeps the structure of the base
# layout's, which the equivalence of the ECO layout with this netlist rests on.
source $build_dir/eco/patch_synth.tcl
source flow/eco_edit.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set registers [base_registers]
set touched {}

set twin [dict get $registers {u_reg_core.freeze$_DFFE_PN0P_}]
set new_register [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] {u_reg_core.truncate$_DFFE_PN0P_}]
foreach pin {CLK RESET_B} {
    [$new_register findITerm $pin] connect [[$twin findITerm $pin] getNet]
}
[$new_register findITerm Q] connect [odb::dbNet_create $block {u_reg_core.truncate}]
dict set registers [plain_name [$new_register getName]] $new_register

apply_patch
write_verilog $build_dir/eco/$design.v
