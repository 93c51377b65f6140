# CLOCKS
set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# scan_en has no case value here, so that its port budget below times it to the scan enable of every flop
# and clock gate. At the flops of reg_clk its paths are crossings, held to the bound of one clk period below,
# which the budget alone exceeds.
# scan_mode high holds every SRAM disabled.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Every port budget is 30% of the shift period, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]
set budget [expr {0.3 * $shift_period}]

# RECORDS AND EVENTS
set clk_inputs [get_ports {rec_valid rec_data[*] evt_ready rst_n}]
set clk_outputs [get_ports {rec_ready evt_valid evt_data[*]}]
set_input_delay {*}$clk_edge -max $budget $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max $budget $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_edge -max $budget $reg_inputs
set_input_delay {*}$reg_clk_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_clk_edge -max $budget $reg_outputs
set_output_delay {*}$reg_clk_edge -min 0.0 $reg_outputs

# TEST
set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$clk_edge -max $budget $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max $budget $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs

set_input_delay {*}$reg_clk_edge -max $budget [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$reg_clk_edge -max $budget [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_out[14] scan_out[15]}]

# CROSSINGS
# No chain mixes the two clocks, so the only paths between them are the functional crossings through
# the handshake synchronizers. They keep the functional bound of one clk period.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same handshake in the other direction.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The tester clocks are not related in phase; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same for the reverse crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
