// Bin stage: sample shifts, log-scale bins, alarm thresholds, events and engine operations.
module mfta_bin
  import mfta_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 host_write,
  input  logic                 host_shift,
  input  logic                 host_thresh,
  input  logic                 host_flow_status,
  input  logic                 host_histogram,
  input  logic [1:0]           host_engine,
  input  logic [1:0]           host_class,
  input  logic [4:0]           host_flow,
  input  logic [4:0]           host_bin,
  input  logic [23:0]          host_data,
  input  logic [2:0]           clear_mask,

  input  logic                 bin_host,
  input  logic [2:0]           bin_samples,
  input  logic                 bin_clear,
  input  logic [1:0]           bin_class,
  input  logic [63:0]          bin_wander,
  input  logic [15:0]          bin_drift,
  input  logic [47:0]          bin_latency,

  input  logic                 alarm_host,
  input  logic [2:0]           alarm_samples,
  input  logic                 alarm_clear,
  input  logic [4:0]           alarm_flow,
  input  logic [1:0]           alarm_class,
  input  logic [3:0]           alarm_word_low,
  input  logic [33:0]          alarm_time,

  input  logic                 evt_full,
  output logic                 evt_push,
  output logic [63:0]          evt_word,

  output logic [2:0]           engine_next_valid,
  output logic [2:0]           engine_valid,
  output logic [2:0]           engine_count,
  output logic [2:0]           engine_read,
  output logic [2:0]           engine_clear,
  output logic [2:0][8:0]      engine_word,
  output logic [2:0]           engine_half,

  output logic [31:0]          read_data
);

  localparam logic [2:0] LANE_FIELD = 3'(LANE_INDEX);

  // Sign and level of a shifted sample
  function automatic logic [4:0] bin_of(logic [63:0] shifted);
    logic [63:0] magnitude;
    logic [3:0]  level;
    magnitude = shifted[63] ? ~shifted : shifted;
    level = 4'd0;
    for (int position = 0; position < 14; position++) begin
      if (magnitude[position]) begin
        level = 4'(position + 1);
      end
    end
    if (|magnitude[63:14]) begin
      level = 4'd15;
    end
    return {shifted[63], level};
  endfunction

  // CLASS TABLES
  logic [CLASSES-1:0][2:0][5:0] shift_table;
  logic [CLASSES-1:0][23:0]     thresh_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_table <= '0;
    end else if (bin_host && host_write && host_shift) begin
      shift_table[host_class][WANDER] <= host_data[5:0];
      shift_table[host_class][DRIFT] <= host_data[13:8];
      shift_table[host_class][LATENCY] <= host_data[21:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_table <= '0;
    end else if (alarm_host && host_write && host_thresh) begin
      thresh_table[host_class] <= host_data[23:0];
    end
  end

  // CYCLE 8: SHIFTS AND BINS
  logic [2:0][5:0] shift;
  logic [63:0]     wander_shifted;
  logic [15:0]     drift_shifted;
  logic [47:0]     latency_shifted;
  logic [2:0][4:0] bin;

  assign shift = shift_table[bin_class];
  assign wander_shifted = $signed(bin_wander) >>> shift[WANDER];
  assign drift_shifted = $signed(bin_drift) >>> shift[DRIFT];
  assign latency_shifted = $signed(bin_latency) >>> shift[LATENCY];
  assign bin[WANDER] = bin_of(wander_shifted);
  assign bin[DRIFT] = bin_of(64'($signed(drift_shifted)));
  assign bin[LATENCY] = bin_of(64'($signed(latency_shifted)));

  logic [2:0]      next_read;
  logic [2:0][4:0] alarm_bin;

  always_comb begin
    for (int engine = 0; engine < 3; engine++) begin
      next_read[engine] = host_histogram & (host_engine == 2'(engine));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_bin <= '0;
      engine_next_valid <= '0;
    end else begin
      alarm_bin <= bin;
      engine_next_valid <= bin_samples | ({3{bin_clear}} & clear_mask) | ({3{bin_host}} & next_read);
    end
  end

  // CYCLE 9: THRESHOLDS AND EVENT
  logic [FLOWS-1:0][2:0] alarm_bits;
  logic [2:0]            alarm_old;
  logic [2:0]            alarm_new;
  logic [2:0]            changed;
  logic [2:0][3:0]       set_level;
  logic [2:0][3:0]       clear_level;
  logic [2:0]            set_hit;
  logic [2:0]            clear_hit;
  logic [2:0]            kind_off;
  logic [2:0][4:0]       event_bin;

  assign alarm_old = alarm_bits[alarm_flow];

  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      set_level[kind] = thresh_table[alarm_class][8 * kind +: 4];
      clear_level[kind] = thresh_table[alarm_class][8 * kind + 4 +: 4];
      set_hit[kind] = alarm_samples[kind] & ~alarm_old[kind] & (set_level[kind] != 4'd0) & (alarm_bin[kind][3:0] >= set_level[kind]);
      kind_off[kind] = set_level[kind] == 4'd0;
      clear_hit[kind] = alarm_samples[kind] & alarm_old[kind] & (kind_off[kind] | (alarm_bin[kind][3:0] < clear_level[kind]));
      alarm_new[kind] = (alarm_old[kind] | set_hit[kind]) & ~clear_hit[kind];
      event_bin[kind] = alarm_samples[kind] ? alarm_bin[kind] : 5'd0;
    end
  end

  assign changed = alarm_new ^ alarm_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_push <= 1'b0;
      evt_word <= '0;
    end else begin
      evt_push <= |changed;
      evt_word <= {LANE_FIELD, alarm_flow, changed, alarm_new, 1'b0,
                   event_bin[WANDER], event_bin[DRIFT], event_bin[LATENCY], alarm_time};
    end
  end

  // Engine operations, all from flops in cycle 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid <= '0;
      engine_count <= '0;
      engine_read <= '0;
      engine_clear <= '0;
      engine_word <= '0;
      engine_half <= '0;
    end else begin
      for (int engine = 0; engine < 3; engine++) begin
        engine_count[engine] <= alarm_samples[engine];
        engine_read[engine] <= alarm_host & next_read[engine];
        engine_clear[engine] <= alarm_clear & clear_mask[engine];
        engine_valid[engine] <= alarm_samples[engine]
                                | (alarm_host & next_read[engine])
                                | (alarm_clear & clear_mask[engine]);
        if (alarm_host) begin
          engine_word[engine] <= {host_flow, host_bin[4:1]};
          engine_half[engine] <= host_bin[0];
        end else if (alarm_clear) begin
          engine_word[engine] <= {alarm_flow, alarm_word_low};
          engine_half[engine] <= 1'b0;
        end else begin
          engine_word[engine] <= {alarm_flow, alarm_bin[engine][4:1]};
          engine_half[engine] <= alarm_bin[engine][0];
        end
      end
    end
  end

  // CYCLE 10: ALARM COMMIT
  // The change stands only if its event enters the queue.
  logic       commit;
  logic [4:0] commit_flow;

  assign commit = evt_push & ~evt_full;
  assign commit_flow = evt_word[60:56];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_bits <= '0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (commit && commit_flow == 5'(flow)) begin
          alarm_bits[flow] <= evt_word[52:50];
        end
      end
    end
  end

  // HOST READS
  always_comb begin
    read_data = '0;
    if (bin_host && host_shift) begin
      read_data[5:0] = shift_table[host_class][WANDER];
      read_data[13:8] = shift_table[host_class][DRIFT];
      read_data[21:16] = shift_table[host_class][LATENCY];
    end
    if (alarm_host && host_thresh) begin
      read_data[23:0] = thresh_table[host_class];
    end
    if (alarm_host && host_flow_status) begin
      read_data[18:16] = alarm_bits[host_flow];
    end
  end

endmodule
