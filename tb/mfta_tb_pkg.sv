package mfta_tb_pkg;

  import mfta_model_pkg::*;

  // GLOBAL REGISTERS
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONFIG = 16'h0001;
  localparam bit [15:0] ADDR_CONTROL = 16'h0002;
  localparam bit [15:0] ADDR_DROP_COUNT = 16'h0004;
  localparam bit [15:0] ADDR_EVT_DROP_COUNT = 16'h0005;
  localparam bit [15:0] ADDR_REC_COUNT = 16'h0006;
  localparam bit [15:0] ADDR_SCRATCH = 16'h0007;

  localparam bit [31:0] ID_SPEC = 32'h4D46_5441;
  localparam bit [31:0] STATUS_RESET = 32'h0008_0000;

  // CLASS AND FLOW OFFSETS
  localparam int RATE_LO = 0;
  localparam int RATE_HI = 1;
  localparam int GAIN = 2;
  localparam int SHIFT = 3;
  localparam int THRESH = 4;
  localparam int FLOW_CONFIG = 0;
  localparam int PHASE_HI = 1;
  localparam int PHASE_LO = 2;
  localparam int FLOW_STATUS = 3;

  localparam int WANDER = 0;
  localparam int DRIFT = 1;
  localparam int LATENCY = 2;

  // media clocks in Hz
  localparam longint unsigned HZ_90K = 90000;
  localparam longint unsigned HZ_48K = 48000;
  localparam longint unsigned HZ_96K = 96000;

  // about 1.8e18 ns from the PTP epoch
  localparam bit [63:0] EPOCH_NOW = 64'd1_800_000_000_000_000_000;

  // ADDRESSES

  function automatic bit [15:0] lane_base(int lane);
    return 16'h1000 + 16'(lane) * 16'h0100;
  endfunction

  function automatic bit [15:0] class_addr(int lane, int class_number, int offset);
    return lane_base(lane) + 16'h0010 + 16'(8 * class_number + offset);
  endfunction

  function automatic bit [15:0] flow_addr(int lane, int flow, int offset);
    return lane_base(lane) + 16'h0080 + 16'(4 * flow + offset);
  endfunction

  function automatic bit [15:0] hist_addr(int lane, int engine, int flow, int bin);
    return {1'b1, 3'(lane), 2'(engine), 5'(flow), 5'(bin)};
  endfunction

  // REGISTER WORDS

  function automatic bit [31:0] gain_word(int kp, int kd);
    return {19'd0, 5'(kd), 3'd0, 5'(kp)};
  endfunction

  function automatic bit [31:0] shift_word(int wander, int drift, int latency);
    return {10'd0, 6'(latency), 2'd0, 6'(drift), 2'd0, 6'(wander)};
  endfunction

  function automatic bit [31:0] thresh_word(int wander_set, int wander_clear, int drift_set, int drift_clear,
                                            int latency_set, int latency_clear);
    return {8'd0, 4'(latency_clear), 4'(latency_set), 4'(drift_clear), 4'(drift_set), 4'(wander_clear),
            4'(wander_set)};
  endfunction

  function automatic bit [31:0] clear_word(bit [2:0] engines, bit all, int flow);
    return {11'd0, 5'(flow), 7'd0, all, 5'd0, engines};
  endfunction

  // EXACT ARITHMETIC

  // round(hz * 2^64 / 10^9)
  function automatic bit [63:0] rate_of(longint unsigned hz);
    bit [127:0] numerator;
    numerator = (128'(hz) << 64) + 128'd500_000_000;
    return 64'(numerator / 128'd1_000_000_000);
  endfunction

  // Media clock ticks of a source running at micro_hz (Hz times 10^6), as 32.16, truncated
  function automatic bit [47:0] exact_ticks(bit [63:0] arrival, longint unsigned micro_hz);
    bit [127:0] product;
    product = (128'(arrival) * 128'(micro_hz)) << 16;
    return 48'(product / 128'd1_000_000_000_000_000);
  endfunction

  function automatic bit [31:0] exact_rtp(bit [63:0] arrival, longint unsigned micro_hz);
    bit [47:0] ticks;
    ticks = exact_ticks(arrival, micro_hz);
    return ticks[47:16];
  endfunction

  function automatic bit [111:0] make_record(int lane, int flow, bit [63:0] arrival, bit [31:0] rtp_ts, bit ts_first);
    return {3'(lane), 5'(flow), arrival, rtp_ts, 7'd0, ts_first};
  endfunction

  function automatic int record_lane(bit [111:0] rec);
    return int'(rec[111:109]);
  endfunction

  function automatic int record_flow(bit [111:0] rec);
    return int'(rec[108:104]);
  endfunction

  // Inverse of an odd number modulo 2^64; each step of Newton's iteration doubles the correct low bits
  function automatic bit [63:0] inverse64(bit [63:0] value);
    bit [63:0] inverse;
    inverse = value;
    for (int i = 0; i < 5; i++)
      inverse = inverse * (64'd2 - value * inverse);
    return inverse;
  endfunction

  // CRC-32, reflected, one bit at a time from bit 0
  function automatic bit [31:0] crc32(bit [31:0] crc, bit [63:0] data, int bits);
    bit feedback;
    for (int i = 0; i < bits; i++) begin
      feedback = crc[0] ^ data[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 32'hEDB8_8320;
    end
    return crc;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // xorshift64*, so that every simulator draws the same stimulus
  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // FLOW SOURCE
  // Packets of one RTP timestamp leave together: the first at the instant the source clock reaches the stamp,
  // the rest at the packet spacing. The first carries ts_first.
  class flow_source;
    longint unsigned micro_hz;  // Hz times 10^6
    longint          ticks_per_stamp;
    longint          spacing_ns;
    int              per_stamp;
    longint          delay_ns;
    bit [63:0]       stamp;
    bit [63:0]       group_start;
    bit [63:0]       group_end;
    int              index;

    function new(longint unsigned source_micro_hz, bit [63:0] start_ns, longint stamp_ticks, longint packet_ns,
                 int packets, longint path_ns);
      bit [127:0] ticks;
      micro_hz = source_micro_hz;
      ticks_per_stamp = stamp_ticks;
      spacing_ns = packet_ns;
      per_stamp = packets;
      delay_ns = path_ns;
      ticks = (128'(start_ns) * 128'(micro_hz)) / 128'd1_000_000_000_000_000;
      stamp = 64'(ticks) + 1;
      start_group();
    endfunction

    // First ns at which the source clock reaches a tick
    function bit [63:0] stamp_time(bit [63:0] tick);
      return 64'((128'(tick) * 128'd1_000_000_000_000_000 + 128'(micro_hz) - 1) / 128'(micro_hz));
    endfunction

    function void start_group();
      group_start = stamp_time(stamp);
      group_end = stamp_time(stamp + 64'(ticks_per_stamp));
      index = 0;
    endfunction

    function void next(output bit [63:0] arrival, output bit [31:0] rtp_ts, output bit ts_first);
      bit [63:0] send_time;
      if (per_stamp == 0) begin
        send_time = group_start + 64'(index) * 64'(spacing_ns);
        if (index > 0 && send_time >= group_end) begin
          stamp = stamp + 64'(ticks_per_stamp);
          start_group();
          send_time = group_start;
        end
      end else begin
        if (index >= per_stamp) begin
          stamp = stamp + 64'(ticks_per_stamp);
          start_group();
        end
        send_time = group_start + 64'(index) * 64'(spacing_ns);
      end
      arrival = send_time + 64'(delay_ns);
      rtp_ts = stamp[31:0];
      ts_first = (index == 0);
      index++;
    endfunction
  endclass

  // SCOREBOARD
  // Records and lane operations are handed to the model in the order the lane issues them. An event candidate is
  // matched against the next event seen from its lane, and one that does not match was dropped, which is only
  // possible when the lane's eight queued events all left after the candidate's record reached the queue stage.

  typedef enum int {
    ITEM_RECORD,
    ITEM_READ,
    ITEM_WRITE
  } item_kind_t;

  class lane_item;
    item_kind_t   kind = ITEM_RECORD;
    bit [111:0]   rec = 0;
    longint       cycle = 0;
    longint       min_issue = 0;
    bit [15:0]    addr = 0;
    bit [31:0]    data = 0;
    bit           started = 0;
    mfta_result_t result = '0;
  endclass

  typedef enum int {
    CALL_RECORD,
    CALL_RESOLVE,
    CALL_WRITE,
    CALL_RESET
  } call_kind_t;

  typedef struct {
    call_kind_t kind;
    bit [111:0] rec;
    int         lane;
    bit         queued;
    bit [15:0]  addr;
    bit [31:0]  data;
  } model_call_t;

  class scoreboard;
    mfta_model   model;
    int          lanes = 0;
    longint      cycle = 0;
    int          errors = 0;
    int          error_limit = 20;
    bit          logging = 0;
    model_call_t calls[$];
    mfta_model   base = null;

    lane_item    items[8][$];
    lane_item    held[8][$];
    lane_item    recent[8][$];
    bit          hold[8] = '{default: 0};
    bit [63:0]   observed[8][$];
    longint      observed_cycle[8][$];
    longint      matched_cycle[8][$];
    bit [2:0]    event_alarms[8][32] = '{default: '{default: 0}};
    int          flow_events[8][32] = '{default: '{default: 0}};
    bit [63:0]   flow_last_event[8][32] = '{default: '{default: 0}};

    // statistics
    int          records = 0;
    int          records_dropped = 0;
    int          events_matched = 0;
    int          events_dropped = 0;
    int          event_changes[3] = '{default: 0};
    int          lost_seen = 0;
    int          steps = 0;
    int          coasts = 0;

    // windows of dropped events, for reads of EVT_DROP_COUNT under traffic
    longint      drop_low[$];
    longint      drop_high[$];

    function new(int lane_count);
      lanes = lane_count;
      model = new(lane_count);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR: cycle %0d: %s", cycle, text);
    endfunction

    // MODEL CALLS, logged so that a race can replay them into a copy

    function model_call_t new_call(call_kind_t kind);
      model_call_t call;
      call.kind = kind;
      call.rec = 0;
      call.lane = 0;
      call.queued = 0;
      call.addr = 0;
      call.data = 0;
      return call;
    endfunction

    function mfta_result_t model_record(bit [111:0] rec);
      model_call_t call;
      if (logging) begin
        call = new_call(CALL_RECORD);
        call.rec = rec;
        calls.push_back(call);
      end
      return model.record(rec);
    endfunction

    function void model_resolve(int lane, bit queued);
      model_call_t call;
      if (logging) begin
        call = new_call(CALL_RESOLVE);
        call.lane = lane;
        call.queued = queued;
        calls.push_back(call);
      end
      model.resolve_event(lane, queued);
    endfunction

    function void model_write(bit [15:0] addr, bit [31:0] data);
      model_call_t call;
      if (logging) begin
        call = new_call(CALL_WRITE);
        call.addr = addr;
        call.data = data;
        calls.push_back(call);
      end
      model.reg_write(addr, data);
    endfunction

    // Starts the call log from a copy of the model as it stands
    function void checkpoint();
      base = new model;
      calls.delete();
      logging = 1;
    endfunction

    function mfta_model clone();
      mfta_model copy;
      mfta_result_t unused;
      if (!logging)
        fail("bench error: model copy without a call log");
      if (base != null)
        copy = new base;
      else
        copy = new(lanes);
      foreach (calls[i]) begin
        case (calls[i].kind)
          CALL_RECORD: unused = copy.record(calls[i].rec);
          CALL_RESOLVE: copy.resolve_event(calls[i].lane, calls[i].queued);
          CALL_WRITE: copy.reg_write(calls[i].addr, calls[i].data);
          default: copy.core_reset();
        endcase
      end
      return copy;
    endfunction

    // TRAFFIC

    function void accept(bit [111:0] rec, longint at);
      int lane;
      lane_item item;
      mfta_result_t result;
      lane = record_lane(rec);
      records++;
      if (lane >= lanes) begin
        result = model_record(rec);
        records_dropped++;
        if (!result.dropped)
          fail($sformatf("model kept a record of lane %0d", lane));
        return;
      end
      item = new;
      item.kind = ITEM_RECORD;
      item.rec = rec;
      item.cycle = at;
      item.min_issue = at;
      recent[lane].push_back(item);
      while (recent[lane][0].cycle < at - 1500)
        void'(recent[lane].pop_front());
      if (hold[lane]) begin
        held[lane].push_back(item);
        return;
      end
      items[lane].push_back(item);
      advance(lane, 0);
    endfunction

    function void observe(bit [63:0] data, longint at);
      int lane;
      lane = int'(data[63:61]);
      if (lane >= lanes) begin
        fail($sformatf("event %h names lane %0d", data, lane));
        return;
      end
      observed[lane].push_back(data);
      observed_cycle[lane].push_back(at);
      event_alarms[lane][int'(data[60:56])] = data[52:50];
      flow_events[lane][int'(data[60:56])]++;
      flow_last_event[lane][int'(data[60:56])] = data;
      advance(lane, 0);
    endfunction

    // A host operation of a lane, placed after every record accepted so far
    function void lane_access(int lane, bit we, bit [15:0] addr, bit [31:0] data);
      items[lane].push_back(make_op(we, addr, data));
      advance(lane, 0);
    endfunction

    function lane_item make_op(bit we, bit [15:0] addr, bit [31:0] data);
      lane_item item;
      item = new;
      item.kind = we ? ITEM_WRITE : ITEM_READ;
      item.addr = addr;
      item.data = data;
      item.cycle = cycle;
      return item;
    endfunction

    // Records waiting behind a host operation issue after it
    function void op_completed(int lane, longint at);
      for (int i = 0; i < recent[lane].size(); i++)
        if (recent[lane][i].cycle <= at && recent[lane][i].min_issue < at)
          recent[lane][i].min_issue = at;
    endfunction

    // Latest cycle in which the last accepted record of the lane, or of one flow, can issue: one frame a
    // record and one a long-gap step, after the queue and any host operation ahead of it
    function longint issue_bound(int lane, int flow);
      longint bound;
      longint result;
      int     step_count;
      bound = -1_000_000;
      result = -1_000_000;
      for (int i = 0; i < recent[lane].size(); i++) begin
        step_count = recent[lane][i].started ? recent[lane][i].result.steps : 32;
        if (bound + 2 < recent[lane][i].cycle + 3)
          bound = recent[lane][i].cycle + 3;
        else
          bound = bound + 2;
        if (bound < recent[lane][i].min_issue + 3)
          bound = recent[lane][i].min_issue + 3;
        bound = bound + 2 * step_count;
        if (flow < 0 || record_flow(recent[lane][i].rec) == flow)
          result = bound;
      end
      return result;
    endfunction

    function void check_drop(int lane, lane_item item, string seen);
      int count;
      count = matched_cycle[lane].size();
      if (count < 8 || matched_cycle[lane][count - 8] <= item.cycle + 11)
        fail($sformatf("lane %0d: event of the record accepted in cycle %0d is missing (queue not full): expected %h, %s",
                       lane, item.cycle, item.result.event_word, seen));
      events_dropped++;
      drop_low.push_back(item.cycle + 12);
      drop_high.push_back(cycle);
    endfunction

    function void advance(int lane, bit flush);
      lane_item item;
      bit [31:0] expected;
      while (items[lane].size() > 0) begin
        item = items[lane][0];
        case (item.kind)
          ITEM_RECORD: begin
            if (!item.started) begin
              item.result = model_record(item.rec);
              item.started = 1;
              steps += item.result.steps;
              if (item.result.sample_valid == 3'b100)
                coasts++;
            end
            if (item.result.has_event) begin
              if (observed[lane].size() > 0) begin
                if (observed[lane][0] == item.result.event_word) begin
                  model_resolve(lane, 1);
                  matched_cycle[lane].push_back(observed_cycle[lane][0]);
                  if (matched_cycle[lane].size() > 8)
                    void'(matched_cycle[lane].pop_front());
                  void'(observed[lane].pop_front());
                  void'(observed_cycle[lane].pop_front());
                  events_matched++;
                  for (int kind = 0; kind < 3; kind++)
                    if (item.result.event_word[53 + kind])
                      event_changes[kind]++;
                  if (item.result.event_word[49])
                    lost_seen++;
                end else begin
                  check_drop(lane, item, $sformatf("next event seen %h", observed[lane][0]));
                  model_resolve(lane, 0);
                end
              end else if (flush) begin
                check_drop(lane, item, "no later event seen");
                model_resolve(lane, 0);
              end else begin
                return;
              end
            end
          end
          ITEM_READ: begin
            expected = model.reg_read(item.addr);
            if (expected !== item.data)
              fail($sformatf("read of %h: expected %h, seen %h", item.addr, expected, item.data));
          end
          default:
            model_write(item.addr, item.data);
        endcase
        void'(items[lane].pop_front());
      end
      if (observed[lane].size() > 0 && !hold[lane] && held[lane].size() == 0) begin
        fail($sformatf("lane %0d: event %h seen in cycle %0d has no record", lane, observed[lane][0],
                       observed_cycle[lane][0]));
        void'(observed[lane].pop_front());
        void'(observed_cycle[lane].pop_front());
      end
    endfunction

    function void flush_all();
      for (int lane = 0; lane < lanes; lane++) begin
        if (hold[lane] || held[lane].size() > 0)
          fail($sformatf("bench error: lane %0d still holds records at a flush", lane));
        advance(lane, 1);
      end
    endfunction

    // Core reset: match what was seen, forget the rest
    function void core_reset();
      model_call_t call;
      for (int lane = 0; lane < lanes; lane++) begin
        hold[lane] = 0;
        held[lane].delete();
        advance(lane, 0);
        items[lane].delete();
        recent[lane].delete();
        observed[lane].delete();
        observed_cycle[lane].delete();
        matched_cycle[lane].delete();
        for (int flow = 0; flow < 32; flow++)
          event_alarms[lane][flow] = 0;
      end
      drop_low.delete();
      drop_high.delete();
      if (logging) begin
        call = new_call(CALL_RESET);
        calls.push_back(call);
      end
      model.core_reset();
    endfunction

    // Racing operation: the first `position` held records go ahead of the operations
    function void release_hold(int lane, int position, lane_item ops[$]);
      for (int i = 0; i < held[lane].size(); i++) begin
        if (i == position)
          foreach (ops[j])
            items[lane].push_back(ops[j]);
        items[lane].push_back(held[lane][i]);
      end
      if (position >= held[lane].size())
        foreach (ops[j])
          items[lane].push_back(ops[j]);
      held[lane].delete();
      hold[lane] = 0;
      advance(lane, 0);
    endfunction

    // Dropped events that certainly happened in (after, position), and that may have happened in [from, to]
    function int drops_certain(longint after, longint position);
      int count;
      count = 0;
      foreach (drop_low[i])
        if (drop_low[i] > after && drop_high[i] < position)
          count++;
      return count;
    endfunction

    function int drops_possible(longint from, longint to);
      int count;
      count = 0;
      foreach (drop_low[i])
        if (drop_high[i] >= from && drop_low[i] <= to)
          count++;
      return count;
    endfunction
  endclass

endpackage
