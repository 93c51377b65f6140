// Rate converter in its unmutated and its mutated form, fed alike, one step a lane clock edge. The host fields
// name at most one rate word, are zero in reset and change only into a host slot or into fields that name no
// rate, and the edge after a host write slot has no slot, frame_phase high and the same host fields. rate_lane_check proves these of the lane.
module rate_unit_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_phase,
  input  logic        issue_host,
  input  logic        host_write,
  input  logic        host_rate_low,
  input  logic        host_rate_high,
  input  logic [1:0]  host_class,
  input  logic [31:0] host_data,
  input  logic [1:0]  issue_class,
  input  logic [63:0] issue_arrival,
  input  logic [31:0] issue_rtp
);

  logic [47:0] unmutated_measured;
  logic [31:0] unmutated_read;
  logic [47:0] mutated_measured;
  logic [31:0] mutated_read;

  mfta_rate_conv_unmutated unmutated (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_phase    (frame_phase),
    .issue_host     (issue_host),
    .host_write     (host_write),
    .host_rate_low  (host_rate_low),
    .host_rate_high (host_rate_high),
    .host_class     (host_class),
    .host_data      (host_data),
    .issue_class    (issue_class),
    .issue_arrival  (issue_arrival),
    .issue_rtp      (issue_rtp),
    .l0_measured    (unmutated_measured),
    .read_data      (unmutated_read)
  );

  mfta_rate_conv_mutated mutated (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_phase    (frame_phase),
    .issue_host     (issue_host),
    .host_write     (host_write),
    .host_rate_low  (host_rate_low),
    .host_rate_high (host_rate_high),
    .host_class     (host_class),
    .host_data      (host_data),
    .issue_class    (issue_class),
    .issue_arrival  (issue_arrival),
    .issue_rtp      (issue_rtp),
    .l0_measured    (mutated_measured),
    .read_data      (mutated_read)
  );

  // LANE CONTRACT
  logic        started = 1'b0;
  logic        write_slot;
  logic        held_write;
  logic        held_low;
  logic        held_high;
  logic [1:0]  held_class;
  logic [31:0] held_data;

  always @(posedge clk) begin
    started <= 1'b1;
    held_write <= host_write;
    held_low <= host_rate_low;
    held_high <= host_rate_high;
    held_class <= host_class;
    held_data <= host_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= issue_host & host_write;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!(host_rate_low && host_rate_high));
    if (!rst_n) begin
      assume (!host_write && !host_rate_low && !host_rate_high);
    end
    if (started && rst_n && !issue_host && (host_rate_low || host_rate_high)) begin
      assume (host_write == held_write && host_rate_low == held_low && host_rate_high == held_high);
      assume (host_class == held_class && host_data == held_data);
    end
    if (write_slot && rst_n) begin
      assume (!issue_host && frame_phase);
      assume (host_write == held_write && host_rate_low == held_low && host_rate_high == held_high);
      assume (host_class == held_class && host_data == held_data);
    end
  end

  // CHECKS
  // The class rates reach the rest of the converter only through the multiply operand and the host read data, so
  // these two equal at every edge mean that every later register and output equal too.
  always_comb begin
    assert (mutated.multiply_rate == unmutated.multiply_rate);
    assert (mutated_read == unmutated_read);
    if (!write_slot) begin
      assert (mutated.rate == unmutated.rate);
      assert (mutated.rate_holding == unmutated.rate_holding);
    end
  end

endmodule
