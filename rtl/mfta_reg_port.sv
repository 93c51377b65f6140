// Register port on reg_clk: host handshake and the request side of the crossing.
module mfta_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        done_level,
  input  logic [31:0] rdata_hold
);

  logic done_sync;
  logic take;
  logic complete;

  sync_2ff #(
    .WIDTH(1)
  ) u_done_sync (
    .clk  (reg_clk),
    .rst_n(rst_n),
    .d    (done_level),
    .q    (done_sync)
  );

  // A new request waits until the done of the previous one has fallen.
  assign take = reg_req & ~reg_ack & ~req_level & ~done_sync;
  assign complete = req_level & done_sync;

  // HELD FIELDS
  // No reset, so a port reset cannot change what the core may be sampling.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        req_level <= 1'b1;
      end else if (complete) begin
        req_level <= 1'b0;
      end

      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // READ DATA
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule
