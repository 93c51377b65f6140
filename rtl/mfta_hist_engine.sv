// Histogram engine: read-modify-write of one 512x64 SRAM of saturating bin counts.
module mfta_hist_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        frame_phase,

  input  logic        op_next_valid,
  input  logic        op_valid,
  input  logic        op_count,
  input  logic        op_read,
  input  logic        op_clear,
  input  logic [8:0]  op_word,
  input  logic        op_half,
  input  logic        freeze,

  output logic [31:0] rdata
);

  // CLOCK GATE
  // The gated clock ticks at the end of cycles 10 and 12 of every operation.
  logic gated_clk;
  logic gate_enable_q;
  logic op_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= op_next_valid | (frame_phase & op_busy_q);
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CYCLE 10: SRAM READ
  logic       op_read_now;
  logic       op_write_now;
  logic       sram_read;
  logic       sram_write;
  logic       sram_men;
  logic [8:0] sram_addr;
  logic [8:0] write_word_q;
  logic       write_pending_q;

  assign op_read_now = op_valid & (op_read | (op_count & ~freeze));
  assign op_write_now = op_valid & (op_clear | (op_count & ~freeze));

  // Reads take the first cycle of a frame and writes the second, so they never meet.
  assign sram_read = ~frame_phase & op_read_now;
  assign sram_write = frame_phase & write_pending_q;
  // Scan mode keeps the array and its outputs still through shift and capture
  assign sram_men = (sram_read | sram_write) & ~scan_mode;
  assign sram_addr = frame_phase ? write_word_q : op_word;

  // Operation register, loaded at the end of cycle 10 and held for the frame
  logic       op_write_q;
  logic       op_clear_q;
  logic       op_half_q;
  logic [8:0] op_word_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy_q <= 1'b0;
      op_write_q <= 1'b0;
    end else begin
      op_busy_q <= op_read_now | op_write_now;
      op_write_q <= op_write_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    op_clear_q <= op_clear;
    op_half_q <= op_half;
    op_word_q <= op_word;
  end

  // CYCLE 11: CAPTURE
  // DOUT only holds a new word after a read, so the capture flops run on the free clock without an enable.
  logic [63:0] sram_dout;
  logic [63:0] capture_q;

  always_ff @(posedge clk) begin
    capture_q <= sram_dout;
  end

  // Forward decision, taken a cycle early to keep the compare off the increment path.
  // The write of the frame before lands after this operation's read.
  logic forward_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= write_pending_q & (write_word_q == op_word_q);
    end
  end

  // CYCLE 12: FORWARD AND INCREMENT
  logic [63:0] word_now;
  logic [31:0] count_now;
  logic [31:0] count_next;
  logic [63:0] word_next;
  logic [63:0] write_data_q;

  assign word_now = forward_q ? write_data_q : capture_q;
  assign count_now = op_half_q ? word_now[63:32] : word_now[31:0];
  assign count_next = (&count_now) ? count_now : count_now + 32'd1;

  always_comb begin
    if (op_clear_q) begin
      word_next = '0;
    end else if (op_half_q) begin
      word_next = {count_next, word_now[31:0]};
    end else begin
      word_next = {word_now[63:32], count_next};
    end
  end

  always_ff @(posedge gated_clk) begin
    write_word_q <= op_word_q;
    write_data_q <= word_next;
    rdata <= count_now;
  end

  // Write flag, loaded at frame starts so that it holds through the forward check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else if (!frame_phase) begin
      write_pending_q <= op_write_q;
    end
  end

  // CYCLE 13: SRAM WRITE
  sram_512x64 u_sram (
    .clk  (clk),
    .men  (sram_men),
    .wen  (sram_write),
    .ren  (sram_read),
    .addr (sram_addr),
    .din  (write_data_q),
    .bm   ({64{1'b1}}),
    .dout (sram_dout)
  );

endmodule
