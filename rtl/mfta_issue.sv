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
  localparam int UNITS = 55;                         // arrival_ns[63:9]

  // FLOW TABLE
  logic [FLOWS-1:0]       flow_enable;
  logic [FLOWS-1:0][1:0]  flow_class;
  logic [FLOWS-1:0]       flow_first;
  logic [FLOWS-1:0][UNITS-1:0] flow_last;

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
  logic [UNITS-1:0] head_last;
  logic [UNITS-1:0] now;

  assign head_flow = queue_head[HEAD_FLOW +: 5];
  assign head_arrival = queue_head[HEAD_ARRIVAL +: 64];
  assign head_rtp = queue_head[HEAD_RTP +: 32];
  assign head_ts_first = queue_head[0];

  assign head_enable = flow_enable[head_flow];
  assign head_class = flow_class[head_flow];
  assign head_first = flow_first[head_flow];
  assign head_last = flow_last[head_flow];
  assign now = head_arrival[63:9];

  // a is b + 1 exactly where a + ~b is zero with a zero bit on top of both, which needs no carry chain
  function automatic logic is_next(logic [UNITS-18:0] a, logic [UNITS-18:0] b);
    logic [UNITS-17:0] sum;
    logic [UNITS-17:0] carry;
    sum = {1'b0, a} ^ ~{1'b0, b};
    carry = {a | ~b, 1'b0};
    return sum == carry;
  endfunction

  // LONG-GAP TEST
  // The pop depends on this test and goes back to the intake in the same cycle, so the test
  // avoids a wide subtract. Bits 54:17 of now - last are zero when the upper parts differ by
  // exactly the borrow out of bits 16:0, and bits 16:12 come from a short subtract.
  logic        borrow_low;
  logic        borrow_mid;
  logic        upper_equal;
  logic        upper_next;
  logic        upper_zero;
  logic [4:0]  gap_high;
  logic        long_gap;
  logic        step_case;

  assign borrow_low = now[11:0] < head_last[11:0];
  assign borrow_mid = now[16:0] < head_last[16:0];
  assign upper_equal = (now[UNITS-1:17] == head_last[UNITS-1:17]);
  assign upper_next = is_next(now[UNITS-1:17], head_last[UNITS-1:17]);

  assign upper_zero = borrow_mid ? upper_next : upper_equal;
  assign gap_high = now[16:12] - head_last[16:12] - 5'(borrow_low);
  assign long_gap = upper_zero & (|gap_high);
  assign step_case = head_enable & ~head_first & long_gap;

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
  // The record is held with its flow's table entries, and its case is settled in cycle 0.
  logic        queue_slot;
  logic        queue_step;
  logic        queue_enable;
  logic        queue_first;
  logic        queue_ts_first;
  logic [UNITS-1:0] queue_last;
  logic        host_slot;
  logic        host_slot_init;
  logic        clear_slot;
  logic        update_config;
  logic [2:0]  update_config_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_slot <= 1'b0;
      queue_step <= 1'b0;
      queue_enable <= 1'b0;
      queue_first <= 1'b0;
      queue_ts_first <= 1'b0;
      queue_last <= '0;
      host_slot <= 1'b0;
      host_slot_init <= 1'b0;
      clear_slot <= 1'b0;
      issue_clear_last <= 1'b0;
      issue_flow <= '0;
      issue_class <= '0;
      issue_word_low <= '0;
      update_config <= 1'b0;
      update_config_value <= '0;
      issue_arrival <= '0;
      issue_rtp <= '0;
    end else begin
      queue_slot <= take_queue;
      queue_step <= take_queue & step_case;
      queue_enable <= head_enable;
      queue_first <= head_first;
      queue_ts_first <= head_ts_first;
      queue_last <= head_last;
      host_slot <= take_host & ~decoded_clear;
      host_slot_init <= take_host & host_init;
      clear_slot <= take_clear | clear_start;
      issue_clear_last <= take_clear & clear_last;
      issue_arrival <= head_arrival;
      issue_rtp <= head_rtp;
      update_config <= take_host & decoded_flow_config & host_we;
      update_config_value <= host_wdata[2:0];
      if (take_clear) begin
        issue_flow <= clear_word[8:4];
        issue_class <= head_class;
        issue_word_low <= clear_word[3:0];
      end else if (clear_start) begin
        issue_flow <= start_word[8:4];
        issue_class <= head_class;
        issue_word_low <= start_word[3:0];
      end else if (take_host) begin
        issue_flow <= host_decoded.flow;
        issue_class <= host_decoded.rate_class;
        issue_word_low <= clear_word[3:0];
      end else begin
        issue_flow <= head_flow;
        issue_class <= head_class;
        issue_word_low <= clear_word[3:0];
      end
    end
  end

  assign issue_host = host_slot;
  assign issue_clear = clear_slot;

  // CYCLE 0: CASE OF THE RECORD
  // With b the borrow out of bits 16:0, the upper part of the exact difference is u - v - b. It is
  // zero for a short gap and minus one for a packet in the late window; anything else restarts.
  logic [UNITS-1:0] issue_now;
  logic [11:0]      gap;
  logic             issue_borrow;
  logic             issue_equal;
  logic             issue_ahead;
  logic             issue_behind;
  logic             reordered;
  logic             restart;
  logic             load_case;
  logic             track_case;
  logic             first_record;

  assign issue_now = issue_arrival[63:9];
  assign gap = issue_now[11:0] - queue_last[11:0];
  assign issue_borrow = issue_now[16:0] < queue_last[16:0];
  assign issue_equal = (issue_now[UNITS-1:17] == queue_last[UNITS-1:17]);
  assign issue_ahead = is_next(issue_now[UNITS-1:17], queue_last[UNITS-1:17]);
  assign issue_behind = is_next(queue_last[UNITS-1:17], issue_now[UNITS-1:17]);
  assign reordered = issue_borrow ? issue_equal : issue_behind;
  assign restart = ~reordered & ~(issue_borrow ? issue_ahead : issue_equal);
  assign load_case = queue_enable & (queue_first | restart);
  assign track_case = queue_enable & ~load_case & ~queue_step;
  assign first_record = load_case & queue_ts_first;

  always_comb begin
    issue_valid = clear_slot | host_slot;
    issue_state_write = host_slot_init;
    issue_loop_mode = LOOP_ZERO;
    issue_samples = 3'b000;
    issue_gap = gap;
    if (queue_slot) begin
      if (first_record) begin
        issue_valid = 1'b1;
        issue_state_write = 1'b1;
        issue_loop_mode = LOOP_LOAD;
        issue_samples = 3'b100;
      end else if (queue_step) begin
        issue_valid = 1'b1;
        issue_state_write = 1'b1;
        issue_loop_mode = LOOP_COAST;
        issue_gap = LONG_GAP;
      end else if (track_case) begin
        issue_valid = 1'b1;
        issue_state_write = 1'b1;
        issue_loop_mode = queue_ts_first ? LOOP_TRACK : LOOP_COAST;
        issue_samples = queue_ts_first ? 3'b111 : 3'b100;
        if (reordered) begin
          issue_gap = '0;
        end
      end
    end
  end

  // Flow table updates at the end of cycle 0
  logic        update_last;
  logic [UNITS-1:0] update_last_value;
  logic        update_first_clear;

  assign update_last = queue_slot & (first_record | (track_case & ~reordered) | queue_step);
  assign update_last_value = queue_step ? queue_last + UNITS'(LONG_GAP) : issue_now;
  assign update_first_clear = queue_slot & first_record;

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
