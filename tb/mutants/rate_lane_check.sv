// Checks, on the inputs of lane 1's rate converter, what rate_unit_check assumes of them.
module mfta_rate_conv
  import mfta_pkg::*;
(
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
  input  logic [31:0] issue_rtp,

  output logic [47:0] l0_measured,
  output logic [31:0] read_data
);

  assign l0_measured = '0;
  assign read_data = '0;

  logic        write_slot;
  logic        held_write;
  logic        held_low;
  logic        held_high;
  logic [1:0]  held_class;
  logic [31:0] held_data;
  logic        held_valid;

  always @(posedge clk) begin
    held_write <= host_write;
    held_low <= host_rate_low;
    held_high <= host_rate_high;
    held_class <= host_class;
    held_data <= host_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      write_slot <= issue_host & host_write;
      held_valid <= 1'b1;
    end
  end

  // CHECKS
  always_comb begin
    assert (!(host_rate_low && host_rate_high));
    if (!rst_n) begin
      assert (!host_write && !host_rate_low && !host_rate_high);
    end
    if (held_valid && rst_n && !issue_host && (host_rate_low || host_rate_high)) begin
      assert (host_write == held_write && host_rate_low == held_low && host_rate_high == held_high);
      assert (host_class == held_class && host_data == held_data);
    end
    if (write_slot && rst_n) begin
      assert (!issue_host && frame_phase);
      assert (host_write == held_write && host_rate_low == held_low && host_rate_high == held_high);
      assert (host_class == held_class && host_data == held_data);
    end
  end

endmodule

// Lane 1 with every input free, functional mode, from a core reset.
module rate_lane_proof
  import mfta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  queue_valid,
  input  logic [HEAD_WIDTH-1:0] queue_head,
  input  logic                  lane_pending,
  input  logic                  host_valid,
  input  logic                  host_we,
  input  logic [15:0]           host_addr,
  input  logic [31:0]           host_wdata,
  input  logic                  freeze,
  input  logic                  evt_full
);

  logic started = 1'b0;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always @(posedge clk) begin
    started <= 1'b1;
  end

  mfta_lane #(
    .LANE_INDEX (1)
  ) u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .queue_valid  (queue_valid),
    .queue_head   (queue_head),
    .lane_pending (lane_pending),
    .queue_pop    (),
    .host_valid   (host_valid),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_accept  (),
    .host_done    (),
    .host_rdata   (),
    .freeze       (freeze),
    .clear_done   (),
    .evt_push     (),
    .evt_word     (),
    .evt_full     (evt_full)
  );

endmodule
