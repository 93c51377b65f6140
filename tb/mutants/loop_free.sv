// Tracking loop with free samples and read data, for checks that need the lane's control but none of its numbers.
module mfta_loop
  import mfta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_write,
  input  logic        host_gain,
  input  logic        host_phase_high,
  input  logic        host_phase_low,
  input  logic        host_flow_status,
  input  logic [1:0]  host_class,
  input  logic [4:0]  host_kp,
  input  logic [4:0]  host_kd,

  input  logic [4:0]  offset_flow,
  input  logic [4:0]  l0_flow,
  input  logic [11:0] l0_gap,
  input  logic [47:0] l0_measured,
  input  logic        l1_host,
  input  logic        l1_state_write,
  input  loop_mode_t  l1_loop_mode,
  input  logic [4:0]  l1_flow,
  input  logic [1:0]  l1_class,
  input  logic        l2_state_write,
  input  logic [4:0]  l2_flow,

  output logic [63:0] bin_wander,
  output logic [15:0] bin_drift,
  output logic [47:0] bin_latency,
  output logic [31:0] read_data
);

  (* anyseq *) logic [63:0] free_wander;
  (* anyseq *) logic [15:0] free_drift;
  (* anyseq *) logic [47:0] free_latency;
  (* anyseq *) logic [31:0] free_read;

  assign bin_wander = free_wander;
  assign bin_drift = free_drift;
  assign bin_latency = free_latency;
  assign read_data = free_read;

endmodule
