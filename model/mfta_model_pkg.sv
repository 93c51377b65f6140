package mfta_model_pkg;

  localparam int FLOWS = 32;
  localparam int CLASSES = 4;
  localparam int ENGINES = 3;
  localparam int BINS = 32;

  localparam bit [31:0] ID_VALUE = 32'h4D46_5441;
  localparam bit [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  // issue table limits, in 512 ns units
  localparam longint STEP_GAP = 4095;
  localparam longint RESTART_DIFF = 64'sd1 <<< 17;
  localparam longint LATE_WINDOW = 64'sd1 <<< 17;

  // rate conversion columns left out
  localparam int LOW_COLUMNS = 44;

  typedef struct packed {
    bit        dropped;
    bit        has_event;
    bit [63:0] event_word;
    bit [2:0]  sample_valid;
    bit [4:0]  wander_bin, drift_bin, latency_bin;
    int        steps;
  } mfta_result_t;

  class mfta_model;

    int lane_count;

    // GLOBAL REGISTERS
    bit        freeze;
    bit [31:0] scratch;
    bit [31:0] drop_count;
    bit [31:0] evt_drop_count;
    bit [31:0] rec_count;

    // LANE STATE
    bit [31:0] rate_hold[];
    bit        lost[];
    bit        pending[];                  // event formed, not yet resolved
    int        pending_flow[];
    bit [2:0]  pending_alarms[];

    // CLASS TABLE, index lane * CLASSES + class
    bit [63:0] class_rate[];
    bit [31:0] class_gain[];
    bit [31:0] class_shift[];
    bit [31:0] class_thresh[];

    // FLOW STATE, index lane * FLOWS + flow
    bit        enable[];
    bit [1:0]  flow_class[];
    bit        first[];
    bit [54:0] last[];
    bit [63:0] phase[];
    bit [15:0] drift[];
    bit [2:0]  alarms[];

    // HISTOGRAMS, index ((lane * ENGINES + engine) * FLOWS + flow) * BINS + bin
    bit [31:0] counts[];

    // STATISTICS
    int        off_clears = 0;             // samples that clear an alarm only because its kind is off

    function new(int lanes = 4);
      lane_count = lanes;
      rate_hold = new[lanes];
      lost = new[lanes];
      pending = new[lanes];
      pending_flow = new[lanes];
      pending_alarms = new[lanes];
      class_rate = new[lanes * CLASSES];
      class_gain = new[lanes * CLASSES];
      class_shift = new[lanes * CLASSES];
      class_thresh = new[lanes * CLASSES];
      enable = new[lanes * FLOWS];
      flow_class = new[lanes * FLOWS];
      first = new[lanes * FLOWS];
      last = new[lanes * FLOWS];
      phase = new[lanes * FLOWS];
      drift = new[lanes * FLOWS];
      alarms = new[lanes * FLOWS];
      counts = new[lanes * ENGINES * FLOWS * BINS];
      core_reset();
    endfunction

    function void core_reset();
      freeze = 0;
      scratch = 0;
      drop_count = 0;
      evt_drop_count = 0;
      rec_count = 0;
      foreach (rate_hold[i]) begin
        rate_hold[i] = 0;
        lost[i] = 0;
        pending[i] = 0;
        pending_flow[i] = 0;
        pending_alarms[i] = 0;
      end
      foreach (class_rate[i]) begin
        class_rate[i] = 0;
        class_gain[i] = 0;
        class_shift[i] = 0;
        class_thresh[i] = 0;
      end
      foreach (enable[i]) begin
        enable[i] = 0;
        flow_class[i] = 0;
        first[i] = 1;
        last[i] = 0;
        phase[i] = 0;
        drift[i] = 0;
        alarms[i] = 0;
      end
      foreach (counts[i])
        counts[i] = 0;
    endfunction

    // ARITHMETIC

    static function bit [47:0] ticks(bit [63:0] arrival, bit [63:0] rate);
      bit [127:0] product;
      bit [127:0] low;
      bit [127:0] wide_rate;
      bit [127:0] mask;
      wide_rate = {64'b0, rate};
      product = {64'b0, arrival} * wide_rate;
      low = 0;
      for (int i = 0; i < LOW_COLUMNS; i++) begin
        if (arrival[i]) begin
          mask = (128'b1 << (LOW_COLUMNS - i)) - 128'b1;
          low = low + ((wide_rate & mask) << i);
        end
      end
      product = product - low;
      return product[95:48];
    endfunction

    static function bit [4:0] bin_of(bit [63:0] sample, int width, int shift);
      longint value;
      bit [63:0] magnitude;
      bit sign;
      int level;
      value = longint'(sample << (64 - width)) >>> (64 - width);
      value = value >>> shift;
      sign = value < 0;
      magnitude = sign ? ~value : value;
      level = 0;
      for (int i = 0; i < 64; i++)
        if (magnitude[i])
          level = i + 1;
      if (level > 15)
        level = 15;
      return {sign, 4'(level)};
    endfunction

    static function longint sign_extend16(bit [15:0] value);
      return longint'({{48{value[15]}}, value});
    endfunction

    // Saturates the exact sum. error >>> 0 can reach 2^63, so the sum is not taken in 64 bits.
    static function bit [15:0] drift_update(bit [15:0] old_drift, longint step);
      longint sum;
      if (step > 65535)
        return 16'h7FFF;
      if (step < -65536)
        return 16'h8000;
      sum = sign_extend16(old_drift) + step;
      if (sum > 32767)
        return 16'h7FFF;
      if (sum < -32768)
        return 16'h8000;
      return sum[15:0];
    endfunction

    static function bit [63:0] advance(bit [63:0] old_phase, bit [15:0] old_drift, bit [11:0] gap);
      return old_phase + 64'(sign_extend16(old_drift) * longint'(gap));
    endfunction

    // INDEXING

    function int flow_index(int lane, int flow);
      return lane * FLOWS + flow;
    endfunction

    function int class_index(int lane, int class_number);
      return lane * CLASSES + class_number;
    endfunction

    function int count_index(int lane, int engine, int flow, int bin);
      return ((lane * ENGINES + engine) * FLOWS + flow) * BINS + bin;
    endfunction

    function void count_sample(int lane, int engine, int flow, bit [4:0] bin);
      int index;
      if (freeze)
        return;
      index = count_index(lane, engine, flow, int'(bin));
      if (counts[index] != COUNT_MAX)
        counts[index] = counts[index] + 1;
    endfunction

    // Alarm rule for one kind with a sample. A set level of 0 turns the kind off, and its sample clears the alarm.
    static function bit alarm_next(bit state, bit [3:0] level, bit [3:0] set_level, bit [3:0] clear_level);
      if (!state && set_level != 0 && level >= set_level)
        return 1;
      if (state && (set_level == 0 || level < clear_level))
        return 0;
      return state;
    endfunction

    // RECORDS

    // flags bits 7:1 are not used
    /* verilator lint_off UNUSEDSIGNAL */
    function mfta_result_t record(bit [111:0] rec);
      mfta_result_t result;
      bit [7:0]  flow_field;
      bit [63:0] arrival;
      bit [31:0] rtp_ts;
      bit        ts_first;
      int        lane;
      int        flow;
      int        index;
      int        class_entry;
      bit [54:0] now;
      longint    diff;
      bit [11:0] gap;
      bit [47:0] measured;
      bit [63:0] offset;
      bit [63:0] predicted;
      longint    error;
      bit [4:0]  kp;
      bit [4:0]  kd;
      bit [2:0]  valid;
      bit [4:0]  sample_bins[3];
      bit [2:0]  next_alarms;
      bit [2:0]  changed;
      bit [31:0] levels;

      result = '0;
      flow_field = rec[111:104];
      arrival = rec[103:40];
      rtp_ts = rec[39:8];
      ts_first = rec[0];
      lane = int'(flow_field[7:5]);
      flow = int'(flow_field[4:0]);

      rec_count = rec_count + 1;
      if (lane >= lane_count) begin
        if (drop_count != COUNT_MAX)
          drop_count = drop_count + 1;
        result.dropped = 1;
        return result;
      end

      if (pending[lane])
        $error("mfta_model: record of lane %0d before resolve_event", lane);

      index = flow_index(lane, flow);
      if (!enable[index])
        return result;

      class_entry = class_index(lane, int'(flow_class[index]));
      kp = class_gain[class_entry][4:0];
      kd = class_gain[class_entry][12:8];

      measured = ticks(arrival, class_rate[class_entry]) - {rtp_ts, 16'b0};
      offset = {measured, 16'b0};
      valid = 3'b000;
      error = 0;

      // issue table
      // Both counts are below 2^55, so the signed 64-bit difference is exact.
      now = arrival[63:9];
      diff = longint'({9'd0, now}) - longint'({9'd0, last[index]});
      if (first[index] || diff >= RESTART_DIFF || diff < -LATE_WINDOW) begin
        if (!ts_first)
          return result;
        first[index] = 0;
        last[index] = now;
        phase[index] = offset;
        drift[index] = 0;
        valid = 3'b100;
      end else begin
        if (diff < 0) begin
          gap = 0;
        end else begin
          while (diff > STEP_GAP) begin
            phase[index] = advance(phase[index], drift[index], 12'(STEP_GAP));
            last[index] = last[index] + 55'(STEP_GAP);
            result.steps = result.steps + 1;
            diff = diff - STEP_GAP;
          end
          gap = 12'(diff);
          last[index] = now;
        end

        // tracking loop
        predicted = advance(phase[index], drift[index], gap);
        if (ts_first) begin
          error = longint'(offset - predicted);
          phase[index] = predicted + 64'(error >>> kp);
          drift[index] = drift_update(drift[index], error >>> kd);
          valid = 3'b111;
        end else begin
          phase[index] = predicted;
          valid = 3'b100;
        end
      end

      // bins
      sample_bins[0] = valid[0] ? bin_of(64'(error), 64, int'(class_shift[class_entry][5:0])) : 5'd0;
      sample_bins[1] = valid[1] ? bin_of(64'(drift[index]), 16, int'(class_shift[class_entry][13:8])) : 5'd0;
      sample_bins[2] = valid[2] ? bin_of(64'(measured), 48, int'(class_shift[class_entry][21:16])) : 5'd0;
      result.sample_valid = valid;
      result.wander_bin = sample_bins[0];
      result.drift_bin = sample_bins[1];
      result.latency_bin = sample_bins[2];
      for (int engine = 0; engine < ENGINES; engine++)
        if (valid[engine])
          count_sample(lane, engine, flow, sample_bins[engine]);

      // alarms
      levels = class_thresh[class_entry];
      next_alarms = alarms[index];
      for (int kind = 0; kind < ENGINES; kind++)
        if (valid[kind]) begin
          next_alarms[kind] = alarm_next(alarms[index][kind], sample_bins[kind][3:0], levels[8 * kind +: 4],
                                         levels[8 * kind + 4 +: 4]);
          if (alarms[index][kind] && !next_alarms[kind] && sample_bins[kind][3:0] >= levels[8 * kind + 4 +: 4])
            off_clears++;
        end
      changed = next_alarms ^ alarms[index];
      if (changed != 0) begin
        result.has_event = 1;
        result.event_word = {flow_field, changed, next_alarms, lost[lane], sample_bins[0], sample_bins[1], sample_bins[2],
                             arrival[33:0]};
        pending[lane] = 1;
        pending_flow[lane] = index;
        pending_alarms[lane] = next_alarms;
      end
      return result;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function void resolve_event(int lane, bit queued);
      if (lane < 0 || lane >= lane_count || !pending[lane]) begin
        $error("mfta_model: resolve_event of lane %0d without an event", lane);
        return;
      end
      pending[lane] = 0;
      if (queued) begin
        alarms[pending_flow[lane]] = pending_alarms[lane];
        lost[lane] = 0;
      end else begin
        if (evt_drop_count != COUNT_MAX)
          evt_drop_count = evt_drop_count + 1;
        lost[lane] = 1;
      end
    endfunction

    // REGISTER MAP

    function bit [31:0] reg_read(bit [15:0] addr);
      int lane;
      int offset;
      int entry;
      if (addr[15])
        return histogram_read(addr[14:0]);
      if (addr[15:12] == 4'h0) begin
        case (addr)
          16'h0000: return ID_VALUE;
          16'h0001: return {8'd0, 8'(CLASSES), 8'(FLOWS), 5'd0, 3'(lane_count)};
          16'h0002: return {31'd0, freeze};
          16'h0004: return drop_count;
          16'h0005: return evt_drop_count;
          16'h0006: return rec_count;
          16'h0007: return scratch;
          default: return 0;
        endcase
      end
      if (addr[15:11] != 5'b00010)
        return 0;
      lane = int'(addr[10:8]);
      if (lane >= lane_count)
        return 0;
      offset = int'(addr[7:0]);
      if (offset >= 'h80) begin
        entry = flow_index(lane, int'(addr[6:2]));
        case (addr[1:0])
          2'd0: return {29'd0, flow_class[entry], enable[entry]};
          2'd1: return phase[entry][63:32];
          2'd2: return phase[entry][31:0];
          default: return {12'd0, first[entry], alarms[entry], drift[entry]};
        endcase
      end
      if (offset >= 'h10 && offset < 'h30) begin
        entry = class_index(lane, (offset - 'h10) / 8);
        case (addr[2:0])
          3'd0: return class_rate[entry][31:0];
          3'd1: return class_rate[entry][63:32];
          3'd2: return class_gain[entry];
          3'd3: return class_shift[entry];
          3'd4: return class_thresh[entry];
          default: return 0;
        endcase
      end
      return 0;
    endfunction

    function bit [31:0] histogram_read(bit [14:0] addr);
      int lane;
      int engine;
      lane = int'(addr[14:12]);
      engine = int'(addr[11:10]);
      if (lane >= lane_count || engine >= ENGINES)
        return 0;
      return counts[count_index(lane, engine, int'(addr[9:5]), int'(addr[4:0]))];
    endfunction

    function void reg_write(bit [15:0] addr, bit [31:0] data);
      int lane;
      int offset;
      int entry;
      if (addr[15])
        return;
      if (addr[15:12] == 4'h0) begin
        case (addr)
          16'h0002: freeze = data[0];
          16'h0004: drop_count = 0;
          16'h0005: evt_drop_count = 0;
          16'h0006: rec_count = 0;
          16'h0007: scratch = data;
          default: ;
        endcase
        return;
      end
      if (addr[15:11] != 5'b00010)
        return;
      lane = int'(addr[10:8]);
      if (lane >= lane_count)
        return;
      offset = int'(addr[7:0]);
      if (offset == 0) begin
        clear(lane, data);
        return;
      end
      if (offset >= 'h80) begin
        if (addr[1:0] == 2'd0)
          flow_config(flow_index(lane, int'(addr[6:2])), data[2:0]);
        return;
      end
      if (offset >= 'h10 && offset < 'h30) begin
        entry = class_index(lane, (offset - 'h10) / 8);
        case (addr[2:0])
          3'd0: rate_hold[lane] = data;
          3'd1: class_rate[entry] = {data, rate_hold[lane]};
          3'd2: class_gain[entry] = data & 32'h0000_1F1F;
          3'd3: class_shift[entry] = data & 32'h003F_3F3F;
          3'd4: class_thresh[entry] = data & 32'h00FF_FFFF;
          default: ;
        endcase
      end
    endfunction

    // Enable set initialises the flow. Alarm bits and the last arrival are kept in both cases.
    function void flow_config(int index, bit [2:0] data);
      enable[index] = data[0];
      flow_class[index] = data[2:1];
      if (data[0]) begin
        first[index] = 1;
        phase[index] = 0;
        drift[index] = 0;
      end
    endfunction

    // Engine mask applies to both forms
    function void clear(int lane, bit [31:0] data);
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (!data[engine])
          continue;
        for (int flow = 0; flow < FLOWS; flow++) begin
          if (!data[8] && flow != int'(data[20:16]))
            continue;
          for (int bin = 0; bin < BINS; bin++)
            counts[count_index(lane, engine, flow, bin)] = 0;
        end
      end
    endfunction

  endclass

endpackage
