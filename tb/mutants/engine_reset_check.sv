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

  logic [63:0] memory_word;
  logic [31:0] mutated_rdata;

  free_word u_memory (
    .value (memory_word)
  );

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
  // only a write of one form alone, or of different data, can cause. The mark starts free, so the memories may
  // differ anywhere at the reset.
  logic [8:0] watch_word;
  logic unmutated_write;
  logic mutated_write;
  logic watch_differs;

  free_address u_watch (
    .value (watch_word)
  );

  assign unmutated_write = unmutated.sram_men & unmutated.sram_write & (unmutated.sram_addr == watch_word);
  assign mutated_write = mutated.sram_men & mutated.sram_write & (mutated.sram_addr == watch_word);

  always @(posedge clk) begin
    if (unmutated_write && mutated_write && unmutated.write_data_q == mutated.write_data_q) begin
      watch_differs <= 1'b0;
    end else if (unmutated_write || mutated_write) begin
      watch_differs <= 1'b1;
    end
  end

  // Every register and the gate latch alike in both forms
  logic forms_equal;

  assign forms_equal = unmutated.gate_enable_q == mutated.gate_enable_q
                       && unmutated.u_clock_gate.u_cell.enable_latch == mutated.u_clock_gate.u_cell.enable_latch
                       && unmutated.op_busy_q == mutated.op_busy_q
                       && unmutated.op_write_q == mutated.op_write_q
                       && unmutated.op_clear_q == mutated.op_clear_q
                       && unmutated.op_half_q == mutated.op_half_q
                       && unmutated.op_word_q == mutated.op_word_q
                       && unmutated.capture_q == mutated.capture_q
                       && unmutated.forward_q == mutated.forward_q
                       && unmutated.write_word_q == mutated.write_word_q
                       && unmutated.write_data_q == mutated.write_data_q
                       && unmutated.write_pending_q == mutated.write_pending_q
                       && rdata == mutated_rdata;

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
//
// The proof is a k-induction in two runs. With STEP 0 a bounded check starts from the reset, with every register
// that has no reset free in each form, and asserts the invariant from cycle SYNC on, through the induction depth.
// With STEP 1 the reset is over and the induction step alone is checked from any state.
module engine_reset_proof
  import mfta_pkg::*;
#(
  parameter int LANE = 0,
  parameter int STEP = 0,
  parameter int SYNC = 24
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

  // CLOCK
  // Steps without an edge add no behaviour but would break the induction.
  clock_toggle u_clock (
    .clk (clk)
  );

  // RESET
  logic started = 1'b0;
  logic [7:0] cycles = '0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (cycles != 8'hFF) begin
      cycles <= cycles + 8'd1;
    end
  end

  always_comb begin
    if (STEP == 0 && !started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
  end

  always_comb begin
    if (!u_lane.clear_done) begin
      assume (!queue_valid);
      assume (!host_valid);
    end
  end

  // CLEAR PROGRESS
  // Words of the clear after reset that have left cycle 9
  logic [9:0] passed;
  logic [9:0] in_flight;

  always_ff @(posedge u_lane.lane_clk or negedge u_lane.lane_rst_n) begin
    if (!u_lane.lane_rst_n) begin
      passed <= '0;
    end else if (!u_lane.clear_done && u_lane.stage_clear[9]) begin
      passed <= passed + 10'd1;
    end
  end

  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < 10; stage++) begin
      in_flight = in_flight + 10'(u_lane.stage_clear[stage]);
    end
  end

  // INVARIANT
  // From the third word of the clear on both forms hold the same state. Until the clear ends the lane carries
  // only clear words, one a frame and in order, and the memories may differ only at words that have not left
  // cycle 9 or left it at most three words before. The induction depth covers the rest of their way to the SRAM.
  logic [2:0]  forms_equal;
  logic [2:0]  swept;
  logic [13:0] stage_ordered;
  logic [9:0]  stage_word;
  logic        clear_counted;
  logic        clear_only;
  logic        invariant;

  for (genvar engine = 0; engine < 3; engine++) begin : gen_invariant
    assign forms_equal[engine] = u_lane.gen_engine[engine].u_engine.forms_equal;
    assign swept[engine] = !u_lane.gen_engine[engine].u_engine.watch_differs
                           || (!u_lane.clear_done
                               && {1'b0, u_lane.gen_engine[engine].u_engine.watch_word} + 10'd3 >= passed);
  end

  assign clear_counted = u_lane.clear_done
                         || (u_lane.u_issue.clear_all
                             && passed + in_flight == (u_lane.u_issue.clear_active ? {1'b0, u_lane.u_issue.clear_word}
                                                                                   : 10'd512));

  assign clear_only = u_lane.clear_done
                      || (u_lane.gate_enable && u_lane.stage_host == '0 && !u_lane.u_issue.queue_slot
                          && u_lane.stage_samples == '0 && u_lane.u_bin.engine_read == '0
                          && u_lane.u_bin.engine_count == '0
                          && (!u_lane.u_issue.clear_active || u_lane.stage_valid[1:0] != '0)
                          && (passed != 10'd512 || in_flight != '0 || u_lane.stage_clear_last[13:10] != '0));

  // Each word in flight follows the words ahead of it, and the last word is 511
  always_comb begin
    for (int stage = 0; stage < 14; stage++) begin
      stage_word = passed;
      for (int ahead = stage + 1; ahead < 10; ahead++) begin
        stage_word = stage_word + 10'(u_lane.stage_clear[ahead]);
      end
      stage_ordered[stage] = 1'b1;
      if (!u_lane.clear_done && u_lane.stage_valid[stage] && u_lane.frame_phase != stage[0]) begin
        stage_ordered[stage] = 1'b0;
      end
      if (stage < 10 && !u_lane.clear_done) begin
        if (u_lane.stage_clear[stage] && {u_lane.stage_flow[stage], u_lane.stage_word_low[stage]} != stage_word[8:0]) begin
          stage_ordered[stage] = 1'b0;
        end
        if (u_lane.stage_valid[stage] != u_lane.stage_clear[stage]) begin
          stage_ordered[stage] = 1'b0;
        end
        if (u_lane.stage_clear_last[stage] != (u_lane.stage_clear[stage] && stage_word == 10'd511)) begin
          stage_ordered[stage] = 1'b0;
        end
      end
      if (!u_lane.clear_done && u_lane.stage_clear_last[stage] && !u_lane.stage_valid[stage]) begin
        stage_ordered[stage] = 1'b0;
      end
      if (stage < 12 && !u_lane.clear_done && u_lane.stage_valid[stage] && !u_lane.stage_valid[stage + 2]) begin
        stage_ordered[stage] = 1'b0;
      end
      if (stage >= 10 && !u_lane.clear_done && u_lane.stage_clear_last[stage] && !(passed == 10'd512 && in_flight == '0)) begin
        stage_ordered[stage] = 1'b0;
      end
    end
  end

  assign invariant = u_lane.u_reset.stage1_q && u_lane.u_reset.stage2_q && (&forms_equal) && (&swept)
                     && clear_counted && clear_only && (&stage_ordered);

  always_comb begin
    if (STEP == 1 || cycles >= 8'(SYNC)) begin
      assert (invariant);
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
