// Histogram engine in its unmutated and its mutated form, fed alike. Both read one free SRAM word, which stands for
// both memories as long as they agree at every word that is read.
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

  (* anyseq *) logic [63:0] memory_word;
  logic [31:0] mutated_rdata;

  mfta_hist_engine_unmutated unmutated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .frame_phase   (frame_phase),
    .op_next_valid (op_next_valid),
    .op_valid      (op_valid),
    .op_count      (op_count),
    .op_read       (op_read),
    .op_clear      (op_clear),
    .op_word       (op_word),
    .op_half       (op_half),
    .freeze        (freeze),
    .memory_word   (memory_word),
    .rdata         (rdata)
  );

  mfta_hist_engine_mutated mutated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .frame_phase   (frame_phase),
    .op_next_valid (op_next_valid),
    .op_valid      (op_valid),
    .op_count      (op_count),
    .op_read       (op_read),
    .op_clear      (op_clear),
    .op_word       (op_word),
    .op_half       (op_half),
    .freeze        (freeze),
    .memory_word   (memory_word),
    .rdata         (mutated_rdata)
  );

  // WATCHED WORD
  // One word, free but fixed, stands for every word. It is marked while the two memories may differ there, which
  // only a write of one form alone, or of different data, can cause. Memories are not reset, so neither is the mark.
  (* anyconst *) logic [8:0] watch_word;
  logic unmutated_write;
  logic mutated_write;
  logic watch_differs = 1'b0;

  assign unmutated_write = unmutated.sram_men & unmutated.sram_write & (unmutated.sram_addr == watch_word);
  assign mutated_write = mutated.sram_men & mutated.sram_write & (mutated.sram_addr == watch_word);

  always @(posedge clk) begin
    if (unmutated_write && mutated_write && unmutated.write_data_q == mutated.write_data_q) begin
      watch_differs <= 1'b0;
    end else if (unmutated_write || mutated_write) begin
      watch_differs <= 1'b1;
    end
  end

  // Both forms start from one power-up state. The mutated flop starts free in the mutated form.
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (mutated.op_clear_q == unmutated.op_clear_q);
      assume (mutated.op_half_q == unmutated.op_half_q);
      assume (mutated.op_word_q == unmutated.op_word_q);
      assume (mutated.write_word_q == unmutated.write_word_q);
      assume (mutated.write_data_q == unmutated.write_data_q);
      assume (mutated.capture_q == unmutated.capture_q);
      assume (mutated_rdata == rdata);
    end
  end

  // CHECKS
  // Reads are alike in both forms and never meet a word where the memories differ. Every write of the unmutated
  // form is made alike by the mutated one.
  always_comb begin
    assert ((mutated.sram_men & mutated.sram_read) == (unmutated.sram_men & unmutated.sram_read));
    if (unmutated.sram_men && unmutated.sram_read) begin
      assert (mutated.sram_addr == unmutated.sram_addr);
      assert (!(watch_differs && unmutated.sram_addr == watch_word));
    end
    if (unmutated.sram_men && unmutated.sram_write) begin
      assert (mutated.sram_men && mutated.sram_write);
      assert (mutated.sram_addr == unmutated.sram_addr);
      assert (mutated.write_data_q == unmutated.write_data_q);
    end
  end

endmodule

// One lane with every input free, functional mode, from a core reset. The loop's samples are free, so the engines
// see any operation that the bin stage can make. As in the block, no record or host operation reaches the lane
// before its clear after the reset has ended.
module engine_reset_proof
  import mfta_pkg::*;
#(
  parameter int LANE = 0
) (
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

  always_comb begin
    if (!u_lane.clear_done) begin
      assume (!queue_valid);
      assume (!host_valid);
    end
  end

  // The host takes the read data of the engine that its operation names when the lane finishes it.
  logic [2:0] engine_agrees;

  for (genvar engine = 0; engine < 3; engine++) begin : gen_agree
    assign engine_agrees[engine] = u_lane.gen_engine[engine].u_engine.mutated_rdata ==
                                   u_lane.gen_engine[engine].u_engine.rdata;
  end

  always_comb begin
    if (u_lane.host_done && u_lane.host_op.histogram && u_lane.host_op.engine != 2'd3) begin
      assert (engine_agrees[u_lane.host_op.engine]);
    end
  end

  mfta_lane #(
    .LANE_INDEX (LANE)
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
