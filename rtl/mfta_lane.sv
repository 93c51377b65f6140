// One lane: issue, rate converter, tracking loop, bin stage and three histogram engines.
module mfta_lane
  import mfta_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  input  logic                  queue_valid,
  input  logic [HEAD_WIDTH-1:0] queue_head,
  input  logic                  lane_pending,
  output logic                  queue_pop,

  input  logic                  host_valid,
  input  logic                  host_we,
  input  logic [15:0]           host_addr,
  input  logic [31:0]           host_wdata,
  output logic                  host_accept,
  output logic                  host_done,
  output logic [31:0]           host_rdata,

  input  logic                  freeze,
  output logic                  clear_done,

  output logic                  evt_push,
  output logic [63:0]           evt_word,
  input  logic                  evt_full
);

  // RESET
  logic lane_rst_n;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (lane_rst_n)
  );

  // FRAMES
  // Frames start in the first cycle after reset and run on the free clock.
  logic frame_phase;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      frame_phase <= 1'b0;
    end else begin
      frame_phase <= ~frame_phase;
    end
  end

  // LANE CLOCK GATE
  // The enable looks one cycle ahead. A record in the intake register reaches the queue at the
  // next edge, and every operation in flight keeps the clock running until it has left cycle 13.
  logic lane_clk;
  logic gate_enable;
  logic activity;
  logic clear_active;
  logic pipeline_busy;

  assign activity = lane_pending | queue_valid | host_valid | clear_active | pipeline_busy;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= activity;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ISSUE
  host_op_t    host_op;
  logic        issue_valid;
  logic        issue_host;
  logic        issue_clear;
  logic        issue_clear_last;
  logic        issue_state_write;
  loop_mode_t  issue_loop_mode;
  logic [2:0]  issue_samples;
  logic [4:0]  issue_flow;
  logic [1:0]  issue_class;
  logic [3:0]  issue_word_low;
  logic [11:0] issue_gap;
  logic [63:0] issue_arrival;
  logic [31:0] issue_rtp;
  logic [31:0] issue_read;

  mfta_issue #(
    .LANE_INDEX (LANE_INDEX)
  ) u_issue (
    .clk               (lane_clk),
    .rst_n             (lane_rst_n),
    .frame_phase       (frame_phase),
    .clock_on          (gate_enable),
    .queue_valid       (queue_valid),
    .queue_head        (queue_head),
    .queue_pop         (queue_pop),
    .host_valid        (host_valid),
    .host_we           (host_we),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_accept       (host_accept),
    .host_op           (host_op),
    .clear_active      (clear_active),
    .issue_valid       (issue_valid),
    .issue_host        (issue_host),
    .issue_clear       (issue_clear),
    .issue_clear_last  (issue_clear_last),
    .issue_state_write (issue_state_write),
    .issue_loop_mode   (issue_loop_mode),
    .issue_samples     (issue_samples),
    .issue_flow        (issue_flow),
    .issue_class       (issue_class),
    .issue_word_low    (issue_word_low),
    .issue_gap         (issue_gap),
    .issue_arrival     (issue_arrival),
    .issue_rtp         (issue_rtp),
    .read_data         (issue_read)
  );

  // OPERATION PIPELINE
  // Indexed by the cycle of the operation. Each field runs as far as its last reader.
  logic [13:0]           stage_valid;
  logic [13:0]           stage_host;
  logic [13:0]           stage_clear_last;
  logic [9:0]            stage_clear;
  logic [9:0][3:0]       stage_word_low;
  logic [9:0][4:0]       stage_flow;
  logic [9:0][1:0]       stage_class;
  logic [9:0][2:0]       stage_samples;
  logic [7:0]            stage_state_write;
  loop_mode_t [6:0]      stage_loop_mode;
  logic [5:0][11:0]      stage_gap;
  logic [9:0][33:0]      stage_time;

  assign stage_valid[0] = issue_valid;
  assign stage_host[0] = issue_host;
  assign stage_clear_last[0] = issue_clear_last;
  assign stage_clear[0] = issue_clear;
  assign stage_word_low[0] = issue_word_low;
  assign stage_flow[0] = issue_flow;
  assign stage_class[0] = issue_class;
  assign stage_samples[0] = issue_samples;
  assign stage_state_write[0] = issue_state_write;
  assign stage_loop_mode[0] = issue_loop_mode;
  assign stage_gap[0] = issue_gap;
  assign stage_time[0] = issue_arrival[33:0];

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      stage_valid[13:1] <= '0;
      stage_host[13:1] <= '0;
      stage_clear_last[13:1] <= '0;
      stage_clear[9:1] <= '0;
      stage_word_low[9:1] <= '0;
      stage_flow[9:1] <= '0;
      stage_class[9:1] <= '0;
      stage_samples[9:1] <= '0;
      stage_state_write[7:1] <= '0;
      stage_loop_mode[6:1] <= {6{LOOP_TRACK}};
      stage_gap[5:1] <= '0;
      stage_time[9:1] <= '0;
    end else begin
      stage_valid[13:1] <= stage_valid[12:0];
      stage_host[13:1] <= stage_host[12:0];
      stage_clear_last[13:1] <= stage_clear_last[12:0];
      stage_clear[9:1] <= stage_clear[8:0];
      stage_word_low[9:1] <= stage_word_low[8:0];
      stage_flow[9:1] <= stage_flow[8:0];
      stage_class[9:1] <= stage_class[8:0];
      stage_samples[9:1] <= stage_samples[8:0];
      stage_state_write[7:1] <= stage_state_write[6:0];
      stage_loop_mode[6:1] <= stage_loop_mode[5:0];
      stage_gap[5:1] <= stage_gap[4:0];
      stage_time[9:1] <= stage_time[8:0];
    end
  end

  assign pipeline_busy = |stage_valid;

  // RATE CONVERTER
  logic [47:0] l0_measured;
  logic [31:0] rate_read;

  mfta_rate_conv u_rate_conv (
    .clk           (lane_clk),
    .rst_n         (lane_rst_n),
    .frame_phase   (frame_phase),
    .issue_host    (issue_host),
    .host_write    (host_op.write),
    .host_rate_low (host_op.rate_low),
    .host_rate_high(host_op.rate_high),
    .host_class    (host_op.rate_class),
    .host_data     (host_op.data),
    .issue_class   (issue_class),
    .issue_arrival (issue_arrival),
    .issue_rtp     (issue_rtp),
    .l0_measured   (l0_measured),
    .read_data     (rate_read)
  );

  // TRACKING LOOP
  logic [63:0] bin_wander;
  logic [15:0] bin_drift;
  logic [47:0] bin_latency;
  logic [31:0] loop_read;

  mfta_loop u_loop (
    .clk            (lane_clk),
    .rst_n          (lane_rst_n),
    .host_write       (host_op.write),
    .host_gain        (host_op.gain),
    .host_phase_high  (host_op.phase_high),
    .host_phase_low   (host_op.phase_low),
    .host_flow_status (host_op.flow_status),
    .host_class       (host_op.rate_class),
    .host_kp          (host_op.data[4:0]),
    .host_kd          (host_op.data[12:8]),
    .offset_flow    (stage_flow[4]),
    .l0_flow        (stage_flow[5]),
    .l0_gap         (stage_gap[5]),
    .l0_measured    (l0_measured),
    .l1_host        (stage_host[6]),
    .l1_state_write (stage_state_write[6]),
    .l1_loop_mode   (stage_loop_mode[6]),
    .l1_flow        (stage_flow[6]),
    .l1_class       (stage_class[6]),
    .l2_state_write (stage_state_write[7]),
    .l2_flow        (stage_flow[7]),
    .bin_wander     (bin_wander),
    .bin_drift      (bin_drift),
    .bin_latency    (bin_latency),
    .read_data      (loop_read)
  );

  // BIN STAGE
  logic [2:0]      clear_mask;
  logic [2:0]      engine_next_valid;
  logic [2:0]      engine_valid;
  logic [2:0]      engine_count;
  logic [2:0]      engine_read;
  logic [2:0]      engine_clear;
  logic [2:0][8:0] engine_word;
  logic [2:0]      engine_half;
  logic [31:0]     bin_read;

  // The clear after reset covers every engine, a host clear the engines of its mask.
  assign clear_mask = clear_done ? host_op.data[2:0] : 3'b111;

  mfta_bin #(
    .LANE_INDEX (LANE_INDEX)
  ) u_bin (
    .clk               (lane_clk),
    .rst_n             (lane_rst_n),
    .host_write        (host_op.write),
    .host_shift        (host_op.shift),
    .host_thresh       (host_op.thresh),
    .host_flow_status  (host_op.flow_status),
    .host_histogram    (host_op.histogram),
    .host_engine       (host_op.engine),
    .host_class        (host_op.rate_class),
    .host_flow         (host_op.flow),
    .host_bin          (host_op.bin),
    .host_data         (host_op.data[23:0]),
    .clear_mask        (clear_mask),
    .bin_host          (stage_host[8]),
    .bin_samples       (stage_samples[8]),
    .bin_clear         (stage_clear[8]),
    .bin_class         (stage_class[8]),
    .bin_wander        (bin_wander),
    .bin_drift         (bin_drift),
    .bin_latency       (bin_latency),
    .alarm_host        (stage_host[9]),
    .alarm_samples     (stage_samples[9]),
    .alarm_clear       (stage_clear[9]),
    .alarm_flow        (stage_flow[9]),
    .alarm_class       (stage_class[9]),
    .alarm_word_low    (stage_word_low[9]),
    .alarm_time        (stage_time[9]),
    .evt_full          (evt_full),
    .evt_push          (evt_push),
    .evt_word          (evt_word),
    .engine_next_valid (engine_next_valid),
    .engine_valid      (engine_valid),
    .engine_count      (engine_count),
    .engine_read       (engine_read),
    .engine_clear      (engine_clear),
    .engine_word       (engine_word),
    .engine_half       (engine_half),
    .read_data         (bin_read)
  );

  // HISTOGRAM ENGINES
  logic [2:0][31:0] engine_rdata;

  for (genvar engine = 0; engine < 3; engine++) begin : gen_engine
    mfta_hist_engine u_engine (
      .clk           (clk),
      .rst_n         (lane_rst_n),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .frame_phase   (frame_phase),
      .op_next_valid (engine_next_valid[engine]),
      .op_valid      (engine_valid[engine]),
      .op_count      (engine_count[engine]),
      .op_read       (engine_read[engine]),
      .op_clear      (engine_clear[engine]),
      .op_word       (engine_word[engine]),
      .op_half       (engine_half[engine]),
      .freeze        (freeze),
      .rdata         (engine_rdata[engine])
    );
  end

  // HOST READ DATA
  // One host operation is in flight at a time, so the owning stages share one holder.
  logic [31:0] read_holder;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      read_holder <= '0;
    end else if (issue_host) begin
      read_holder <= issue_read | rate_read;
    end else begin
      read_holder <= read_holder | loop_read | bin_read;
    end
  end

  always_comb begin
    case (host_op.engine)
      2'd0:    host_rdata = engine_rdata[0];
      2'd1:    host_rdata = engine_rdata[1];
      2'd2:    host_rdata = engine_rdata[2];
      default: host_rdata = '0;
    endcase
    if (!host_op.histogram) begin
      host_rdata = read_holder;
    end
  end

  // CYCLE 13: COMPLETION
  // The last word of the clear after reset ends that clear, and the last word of any later clear
  // completes a host access.
  assign host_done = stage_host[13] | (stage_clear_last[13] & clear_done);

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      clear_done <= 1'b0;
    end else if (stage_clear_last[13]) begin
      clear_done <= 1'b1;
    end
  end

endmodule
