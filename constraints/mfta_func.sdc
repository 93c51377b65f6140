# CLOCKS
set clk_period 7.692
set reg_clk_period 20.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Functional mode holds the scan enable and the test mode low, so the SRAMs are enabled.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# RECORDS
set_input_delay {*}$clk_edge -max 2.9 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$clk_edge -max 2.9 [get_ports rec_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports rec_ready]

# EVENTS
set_output_delay {*}$clk_edge -max 3.8 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$clk_edge -max 3.8 [get_ports evt_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports evt_ready]

# REGISTER PORT
set_input_delay {*}$reg_clk_edge -max 8.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clk_edge -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clk_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# TEST
set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$clk_edge -max [expr {0.3 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max [expr {0.3 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs

set_input_delay {*}$reg_clk_edge -max [expr {0.3 * $reg_clk_period}] [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$reg_clk_edge -max [expr {0.3 * $reg_clk_period}] [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_out[14] scan_out[15]}]

# CROSSINGS
# Requests and done levels pass through two-flop synchronizers, and the held address, data and read data
# are sampled only after the level that qualifies them has crossed. Such paths need no capture edge,
# only a bound that keeps them within one clk period of launch.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same handshake in the other direction: done level and held read data into the register port.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same for the reverse crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# Both resets assert asynchronously and release through a synchronizer in their own domain, so the
# pins need only a bounded delay to every flop they reach.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No clock launches the resets, so they have no hold relation.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
