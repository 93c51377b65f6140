# ONE SRAM CLOCKED LATE, CLOCK SLEW LIMITED
# Six delay cells ahead of the lane 1 drift SRAM's clock pin, and a clock slew limit that the tree does not meet.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set sram [$block findInst {gen_lane\[1\].u_lane.gen_engine\[1\].u_engine.u_sram.u_macro}]
set clock_pin [$sram findITerm A_CLK]
set net [$clock_pin getNet]
set box [$sram getBBox]
$clock_pin disconnect
for {set index 0} {$index < 6} {incr index} {
    set cell [odb::dbInst_create $block $delay_master "late_sram_clock_$index"]
    $cell setLocation [$box xMin] [expr {[$box yMin] - 20000}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "late_sram_clock_$index"]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net

set_max_transition 0.1 -clock_path [get_clocks clk]
