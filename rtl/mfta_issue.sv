// Lane issue: frame slots, flow table, last arrivals, long-gap steps and clear sequences.
module mfta_issue
  import mfta_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frame_phase,
  input  logic                  clock_on,

  input  logic                  queue_valid,
  input  logic [HEAD_WIDTH-1:0] queue_head,
  output logic                  queue_pop,

  input  logic                  host_valid,
  input  logic                  host_we,
  input  logic [15:0]           host_addr,
  input  logic [31:0]           host_wdata,
  output logic                  host_accept,
  output host_op_t              host_op,

  output logic                  clear_active,

  output logic                  issue_valid,
  output logic                  issue_host,
  output logic                  issue_clear,
  output logic                  issue_clear_last,
  output logic                  issue_state_write,
  output loop_mode_t            issue_loop_mode,
  output logic [2:0]            issue_samples,
  output logic [4:0]            issue_flow,
  output logic [1:0]            issue_class,
  output logic [3:0]            issue_word_low,
  output logic [11:0]           issue_gap,
  output logic [63:0]           issue_arrival,
  output logic [31:0]           issue_rtp,

  output logic [31:0]           read_data
);

  localparam logic [7:0] WINDOW = 8'(8'h10 + LANE_INDEX);
  localparam logic [2:0] LANE_FIELD = 3'(LANE_INDEX);
  localparam logic [11:0] LONG_GAP = 12'hFFF;

  // FLOW TABLE
  logic [FLOWS-1:0]       flow_enable;
  logic [FLOWS-1:0][1:0]  flow_class;
  logic [FLOWS-1:0]       flow_first;
  logic [FLOWS-1:0][31:0] flow_last;

  // SLOT
  // The issue register loads at the end of the second cycle of a frame.
  logic decide;
  logic take_clear;
  logic take_host;
  logic take_queue;

  assign decide = frame_phase & clock_on;
  assign take_clear = decide & clear_active;
  assign take_host = decide & ~clear_active & host_valid;
  assign take_queue = decide & ~clear_active & ~host_valid & queue_valid;

  // HEAD RECORD
  logic [4:0]  head_flow;
  logic [63:0] head_arrival;
  logic [31:0] head_rtp;
  logic        head_ts_first;
  logic        head_enable;
  logic [1:0]  head_class;
  logic        head_first;
  logic [31:0] head_last;
  logic [31:0] now;
  logic [31:0] diff;
  logic [31:0] last_stepped;

  assign head_flow = queue_head[HEAD_FLOW +: 5];
  assign head_arrival = queue_head[HEAD_ARRIVAL +: 64];
  assign head_rtp = queue_head[HEAD_RTP +: 32];
  assign head_ts_first = queue_head[0];

  assign head_enable = flow_enable[head_flow];
  assign head_class = flow_class[head_flow];
  assign head_first = flow_first[head_flow];
  assign head_last = flow_last[head_flow];

  assign now = head_arrival[40:9];
  assign diff = now - head_last;
  assign last_stepped = head_last + 32'(LONG_GAP);

  // Cases in order of precedence
  logic reordered;
  logic restart;
  logic long_gap;
  logic load_case;
  logic step_case;
  logic track_case;
  logic first_record;

  assign reordered = diff[31];
  assign restart = ~diff[31] & (|diff[30:17]);
  assign long_gap = ~diff[31] & ~(|diff[30:17]) & (|diff[16:12]);

  assign load_case = head_enable & (head_first | restart);
  assign step_case = head_enable & ~load_case & long_gap;
  assign track_case = head_enable & ~load_case & ~long_gap;
  assign first_record = load_case & head_ts_first;

  // A step leaves the record at the head of the queue.
  assign queue_pop = take_queue & ~step_case;

  // HOST DECODE
  logic       window_hit;
  logic       class_hit;
  logic       flow_hit;
  logic       histogram_hit;
  logic [7:0] offset;
  logic       decoded_clear;
  logic       decoded_flow_config;
  host_op_t   host_decoded;

  assign offset = host_addr[7:0];
  assign window_hit = (host_addr[15:8] == WINDOW);
  assign class_hit = window_hit & (offset[7:6] == 2'b00) & (offset[5] ^ offset[4]);
  assign flow_hit = window_hit & offset[7];
  assign histogram_hit = host_addr[15] & (host_addr[14:12] == LANE_FIELD) & (host_addr[11:10] != 2'd3) & ~host_we;

  always_comb begin
    host_decoded.write = host_we;
    host_decoded.rate_low = class_hit & (offset[2:0] == 3'd0);
    host_decoded.rate_high = class_hit & (offset[2:0] == 3'd1);
    host_decoded.gain = class_hit & (offset[2:0] == 3'd2);
    host_decoded.shift = class_hit & (offset[2:0] == 3'd3);
    host_decoded.thresh = class_hit & (offset[2:0] == 3'd4);
    host_decoded.phase_high = flow_hit & (offset[1:0] == 2'd1) & ~host_we;
    host_decoded.phase_low = flow_hit & (offset[1:0] == 2'd2) & ~host_we;
    host_decoded.flow_status = flow_hit & (offset[1:0] == 2'd3) & ~host_we;
    host_decoded.histogram = histogram_hit;
    host_decoded.rate_class = {offset[5], offset[3]};
    host_decoded.flow = host_addr[15] ? host_addr[9:5] : offset[6:2];
    host_decoded.engine = host_addr[11:10];
    host_decoded.bin = host_addr[4:0];
    host_decoded.data = host_wdata;
  end

  logic host_init;

  assign decoded_clear = window_hit & (offset == 8'h00) & host_we;
  assign decoded_flow_config = flow_hit & (offset[1:0] == 2'd0);
  assign host_init = decoded_flow_config & host_we & host_wdata[0];

  // Held until the next host operation, which comes only after this one is done
  logic held_flow_config;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_op <= '0;
      held_flow_config <= 1'b0;
    end else if (take_host) begin
      host_op <= host_decoded;
      held_flow_config <= decoded_flow_config;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_accept <= 1'b0;
    end else begin
      host_accept <= take_host;
    end
  end

  // CLEAR SEQUENCE
  // After reset every engine clears all 512 words, one a frame.
  logic       clear_all;
  logic [8:0] clear_word;
  logic [8:0] start_word;
  logic       clear_last;
  logic       clear_start;

  assign clear_last = clear_all ? (&clear_word) : (&clear_word[3:0]);
  assign clear_start = take_host & decoded_clear;
  assign start_word = host_wdata[8] ? 9'd0 : {host_wdata[20:16], 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_all <= 1'b1;
      clear_word <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_all <= host_wdata[8];
      clear_word <= start_word + 9'd1;
    end else if (take_clear) begin
      clear_active <= ~clear_last;
      clear_word <= clear_word + 9'd1;
    end
  end

  // ISSUE REGISTER
  logic       slot_valid;
  logic       slot_host;
  logic       slot_clear;
  logic       slot_clear_last;
  logic       slot_state_write;
  loop_mode_t slot_loop_mode;
  logic [2:0] slot_samples;
  logic [4:0] slot_flow;
  logic [1:0] slot_class;
  logic [3:0] slot_word_low;
  logic [11:0] slot_gap;

  always_comb begin
    slot_valid = 1'b0;
    slot_host = 1'b0;
    slot_clear = 1'b0;
    slot_clear_last = 1'b0;
    slot_state_write = 1'b0;
    slot_loop_mode = LOOP_TRACK;
    slot_samples = 3'b000;
    slot_flow = head_flow;
    slot_class = head_class;
    slot_word_low = clear_word[3:0];
    slot_gap = diff[11:0];

    if (take_clear) begin
      slot_valid = 1'b1;
      slot_clear = 1'b1;
      slot_clear_last = clear_last;
      slot_flow = clear_word[8:4];
    end else if (clear_start) begin
      slot_valid = 1'b1;
      slot_clear = 1'b1;
      slot_flow = start_word[8:4];
      slot_word_low = start_word[3:0];
    end else if (take_host) begin
      slot_valid = 1'b1;
      slot_host = 1'b1;
      slot_state_write = host_init;
      slot_loop_mode = LOOP_ZERO;
      slot_flow = host_decoded.flow;
      slot_class = host_decoded.rate_class;
    end else if (take_queue) begin
      if (first_record) begin
        slot_valid = 1'b1;
        slot_state_write = 1'b1;
        slot_loop_mode = LOOP_LOAD;
        slot_samples = 3'b100;
      end else if (step_case) begin
        slot_valid = 1'b1;
        slot_state_write = 1'b1;
        slot_loop_mode = LOOP_COAST;
        slot_gap = LONG_GAP;
      end else if (track_case) begin
        slot_valid = 1'b1;
        slot_state_write = 1'b1;
        slot_loop_mode = head_ts_first ? LOOP_TRACK : LOOP_COAST;
        slot_samples = head_ts_first ? 3'b111 : 3'b100;
        if (reordered) begin
          slot_gap = '0;
        end
      end
    end
  end

  // Flow table updates wait for cycle 0, from the issue register.
  logic        update_last;
  logic [31:0] update_last_value;
  logic        update_first_clear;
  logic        update_config;
  logic [2:0]  update_config_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_host <= 1'b0;
      issue_clear <= 1'b0;
      issue_clear_last <= 1'b0;
      issue_state_write <= 1'b0;
      issue_loop_mode <= LOOP_TRACK;
      issue_samples <= '0;
      issue_flow <= '0;
      issue_class <= '0;
      issue_word_low <= '0;
      issue_gap <= '0;
      update_last <= 1'b0;
      update_last_value <= '0;
      update_first_clear <= 1'b0;
      update_config <= 1'b0;
      update_config_value <= '0;
    end else begin
      issue_valid <= slot_valid;
      issue_host <= slot_host;
      issue_clear <= slot_clear;
      issue_clear_last <= slot_clear_last;
      issue_state_write <= slot_state_write;
      issue_loop_mode <= slot_loop_mode;
      issue_samples <= slot_samples;
      issue_flow <= slot_flow;
      issue_class <= slot_class;
      issue_word_low <= slot_word_low;
      issue_gap <= slot_gap;
      update_last <= take_queue & (first_record | (track_case & ~reordered) | step_case);
      update_last_value <= step_case ? last_stepped : now;
      update_first_clear <= take_queue & first_record;
      update_config <= take_host & decoded_flow_config & host_we;
      update_config_value <= host_wdata[2:0];
    end
  end

  // Arrival and timestamp only matter in the cycle after a record slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_arrival <= '0;
      issue_rtp <= '0;
    end else begin
      issue_arrival <= head_arrival;
      issue_rtp <= head_rtp;
    end
  end

  // FLOW TABLE WRITES (cycle 0)
  logic [FLOWS-1:0] issue_onehot;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      issue_onehot[flow] = (issue_flow == 5'(flow));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_last <= '0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (update_last && issue_onehot[flow]) begin
          flow_last[flow] <= update_last_value;
        end
      end
    end
  end

  // Reset and every initialisation set the first bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_first <= '1;
      flow_enable <= '0;
      flow_class <= '0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (update_config && issue_onehot[flow]) begin
          flow_enable[flow] <= update_config_value[0];
          flow_class[flow] <= update_config_value[2:1];
        end
        if (update_config && update_config_value[0] && issue_onehot[flow]) begin
          flow_first[flow] <= 1'b1;
        end else if (update_first_clear && issue_onehot[flow]) begin
          flow_first[flow] <= 1'b0;
        end
      end
    end
  end

  // HOST READS (cycle 0)
  always_comb begin
    read_data = '0;
    if (issue_host && held_flow_config) begin
      read_data[2:0] = {flow_class[host_op.flow], flow_enable[host_op.flow]};
    end
    if (issue_host && host_op.flow_status) begin
      read_data[19] = flow_first[host_op.flow];
    end
  end

endmodule
