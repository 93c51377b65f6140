module mfta_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import mfta_model_pkg::*;
  import mfta_tb_pkg::*;

  // PORTS
  // Clocks start at 0 without an edge at time 0, which a four-state simulator would otherwise see
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         rec_valid = 0;
  logic [111:0] rec_data = 0;
  wire          rec_ready;
  wire          evt_valid;
  wire  [63:0]  evt_data;
  logic         evt_ready = 1;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [15:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  mfta dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .rec_valid(rec_valid),
    .rec_data (rec_data),
    .rec_ready(rec_ready),
    .evt_valid(evt_valid),
    .evt_data (evt_data),
    .evt_ready(evt_ready),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  int unsigned seed = 0;
  real         period_ns = 0.0;
  bit          print_signature = 0;

  tb_random    rng;
  tb_random    clk_rng;
  tb_random    reg_rng;
  scoreboard   sb;
  int          lanes = 4;
  int          bench_errors = 0;

  // CLOCKS
  // Half periods are whole picoseconds, so that every simulator places the edges alike. reg_clk edges fall on odd
  // picoseconds and clk edges on even ones, so the two never coincide.
  int half_period_ps = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.692;
    half_period_ps = $rtoi(period_ns * 500.0 + 0.5);
    if (half_period_ps % 2 == 1)
      half_period_ps++;
    forever #(half_period_ps) clk = ~clk;
  end

  initial begin
    #1001;
    forever #10000 reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  longint reg_posedge_cycle = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge reg_clk)
    reg_posedge_cycle = cycle;

  function automatic void fail(string text);
    if (sb != null) begin
      sb.cycle = cycle;
      sb.fail(text);
    end else begin
      bench_errors++;
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endfunction

  // CLOCK SIDE
  // Outputs are sampled and inputs driven at the falling edge, so every transfer is decided half a cycle ahead
  // of the rising edge that makes it.

  typedef struct {
    bit [111:0] rec;
    int         idle;
  } send_t;

  typedef enum int {
    GEN_NONE,
    GEN_RANDOM,
    GEN_ALL_LANES,
    GEN_ONE_LANE,
    GEN_EIGHT_PORT
  } gen_mode_t;

  typedef enum int {
    EVT_HIGH,
    EVT_LOW,
    EVT_RANDOM
  } evt_mode_t;

  // Settings that the tests change while the edge processes read them. They sit in an object because one simulator
  // drops a store to a module variable that is made before a waiting loop and overwritten after it.
  class controls;
    longint          watchdog_cycles = 400_000;
    bit              rst_cmd = 0;
    bit              reg_rst_cmd = 0;
    gen_mode_t       gen_mode = GEN_NONE;
    evt_mode_t       evt_mode = EVT_HIGH;
    int              evt_ready_percent = 100;
    int              retract_percent = 0;
    longint          throughput_count = 0;
    bit              host_start = 0;
    bit              host_busy = 0;
    bit              host_aborted = 0;
    bit              cmd_we = 0;
    bit [15:0]       cmd_addr = 0;
    bit [31:0]       cmd_wdata = 0;
    int              cmd_hold = 0;
    int              req_hold_max = 0;
    int              random_idle_percent = 10;
    int              random_far_lane_percent = 3;
    int              workload_lane = 0;
    bit              log_events = 0;
    bit              flow_blocked[8][32] = '{default: '{default: 0}};
    bit              lane_blocked[8] = '{default: 0};
    longint unsigned class_hz[8][4] = '{default: '{default: 0}};
    bit [2:0]        flow_config_shadow[8][32] = '{default: '{default: 0}};
  endclass

  controls ctl = new;

  bit         clk_checks_on = 0;
  bit         reg_checks_on = 0;
  send_t      send_q[$];
  bit         rec_have = 0;
  bit [111:0] rec_current = 0;
  int         rec_idle = 0;
  longint     rec_total = 0;
  longint     drop_total = 0;
  longint     rec_total_ring[64] = '{default: 0};
  longint     drop_total_ring[64] = '{default: 0};
  longint     last_accept_cycle = -1;
  longint     flushed_cycle = 0;
  longint     evt_total = 0;
  longint     evt_stall_cycles = 0;
  longint     rec_stall_cycles = 0;
  bit         evt_pending_last = 0;
  bit [63:0]  evt_data_last = 0;
  bit         rec_ready_seen = 0;
  bit         evt_valid_seen = 0;
  longint     clear_end_cycle = 0;
  bit [31:0]  crc_clk = 32'hFFFF_FFFF;
  bit [31:0]  crc_reg = 32'hFFFF_FFFF;
  longint     clk_steps = 0;
  int         event_log_lane[$];
  longint     event_log_cycle[$];

  // bounds of the RC counters
  longint     rec_low = 0;
  longint     rec_high = 0;
  longint     drop_low = 0;
  longint     drop_high = 0;
  bit         rec_exact = 0;
  bit         drop_exact = 0;
  bit         evt_exact = 0;

  always @(negedge clk) begin : clk_side
    logic        seen_ready;
    logic        seen_valid;
    logic [63:0] seen_data;
    logic [63:0] chunk;
    bit          valid;
    bit          ready_draw;
    bit          retract_draw;
    bit [111:0]  noise;

    seen_ready = rec_ready;
    seen_valid = evt_valid;
    seen_data = evt_data;
    if (sb != null)
      sb.cycle = cycle;

    // checks on what the last edge produced
    if (clk_checks_on) begin
      if ($isunknown(seen_ready) || $isunknown(seen_valid))
        fail($sformatf("unknown control output: rec_ready %b evt_valid %b", seen_ready, seen_valid));
      if (seen_valid === 1'b1 && $isunknown(seen_data))
        fail("unknown evt_data while evt_valid is high");
      if (rst_n && evt_pending_last && (seen_valid !== 1'b1 || seen_data !== evt_data_last))
        fail($sformatf("event %h withdrawn or changed before its transfer (now %b %h)", evt_data_last, seen_valid,
                       seen_data));
    end
    rec_ready_seen = (seen_ready === 1'b1);
    evt_valid_seen = (seen_valid === 1'b1);

    // resets
    rst_n = ctl.rst_cmd;

    // every draw of the step, whether used or not
    ready_draw = clk_rng.chance(ctl.evt_ready_percent);
    retract_draw = clk_rng.chance(ctl.retract_percent);
    noise = noise_record(clk_rng);

    // events
    case (ctl.evt_mode)
      EVT_HIGH: evt_ready = 1;
      EVT_LOW: evt_ready = 0;
      default: evt_ready = ready_draw;
    endcase
    evt_pending_last = 0;
    if (rst_n && seen_valid === 1'b1) begin
      if (evt_ready) begin
        sb.observe(seen_data, cycle + 1);
        evt_total++;
        if (ctl.log_events) begin
          event_log_lane.push_back(int'(seen_data[63:61]));
          event_log_cycle.push_back(cycle + 1);
        end
      end else begin
        evt_pending_last = 1;
        evt_data_last = seen_data;
        evt_stall_cycles++;
      end
    end

    // records
    if (!rec_have)
      next_record();
    valid = 0;
    if (rec_have) begin
      if (rec_idle > 0)
        rec_idle--;
      else if (!retract_draw)
        valid = 1;
    end
    rec_valid = valid;
    if (valid)
      rec_data = rec_current;
    else
      rec_data = noise;
    if (rst_n && valid && seen_ready === 1'b1) begin
      sb.accept(rec_current, cycle + 1);
      rec_have = 0;
      rec_total++;
      rec_low++;
      rec_high++;
      if (record_lane(rec_current) >= lanes) begin
        drop_total++;
        drop_low++;
        drop_high++;
      end
      last_accept_cycle = cycle + 1;
      ctl.throughput_count++;
    end else if (rst_n && valid) begin
      rec_stall_cycles++;
    end
    rec_total_ring[(cycle + 1) & 63] = rec_total;
    drop_total_ring[(cycle + 1) & 63] = drop_total;

    // port signature; scan_out is left out because the chains are stitched after placement
    if (clk_checks_on) begin
      chunk = rec_data[63:0];
      crc_clk = crc32(crc_clk, chunk, 64);
      chunk = {16'd0, rec_data[111:64]};
      crc_clk = crc32(crc_clk, chunk, 48);
      chunk = (seen_valid === 1'b1) ? seen_data : 64'd0;
      crc_clk = crc32(crc_clk, chunk, 64);
      chunk = {41'd0, scan_in, scan_mode, scan_en, evt_ready, seen_valid === 1'b1, seen_ready === 1'b1, rec_valid,
               rst_n};
      crc_clk = crc32(crc_clk, chunk, 23);
    end
    if (!rst_n)
      clk_checks_on = 1;
    if (clk_steps > ctl.watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", ctl.watchdog_cycles));
      finish_now();
    end
    clk_steps++;
  end

  // REGISTER SIDE

  typedef enum int {
    HOST_IDLE,
    HOST_REQ,
    HOST_ACKED
  } host_state_t;

  host_state_t host_state = HOST_IDLE;
  bit [31:0]   cmd_rdata = 0;
  bit          cmd_acked = 0;
  int          hold_left = 0;
  longint      cmd_rq_cycle = 0;
  longint      cmd_ack_cycle = 0;
  longint      cmd_rq_rec_total = 0;
  longint      cmd_rq_drop_total = 0;
  longint      reg_steps = 0;

  always @(negedge reg_clk) begin : reg_side
    logic        seen_ack;
    logic [31:0] seen_rdata;
    logic [63:0] chunk;
    bit          read_open;
    bit [31:0]   noise_word;
    bit [31:0]   noise_data;
    bit [15:0]   noise_addr;
    bit          noise_we;

    seen_ack = reg_ack;
    seen_rdata = reg_rdata;

    // Noise for idle fields is drawn in every step: drawing only where it is used lets one simulator, which
    // hoists calls out of branches, run ahead of the other.
    noise_word = reg_rng.next32();
    noise_we = noise_word[0];
    noise_word = reg_rng.next32();
    noise_addr = noise_word[15:0];
    noise_data = reg_rng.next32();
    if (sb != null)
      sb.cycle = cycle;
    read_open = (host_state != HOST_IDLE) && !ctl.cmd_we;
    if (reg_checks_on) begin
      if ($isunknown(seen_ack))
        fail("unknown reg_ack");
      if (seen_ack === 1'b1 && read_open && $isunknown(seen_rdata))
        fail("unknown reg_rdata while reg_ack is high");
      if (seen_ack === 1'b1 && host_state == HOST_IDLE && reg_rst_n)
        fail("reg_ack without a request");
      if (seen_ack === 1'b1 && cmd_acked && !ctl.cmd_we && seen_rdata !== cmd_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack is high", cmd_rdata, seen_rdata));
    end

    reg_rst_n = ctl.reg_rst_cmd;
    if (!reg_rst_n) begin
      if (host_state != HOST_IDLE) begin
        ctl.host_aborted = 1;
        ctl.host_busy = 0;
        host_state = HOST_IDLE;
      end
      cmd_acked = 0;
      reg_req = 0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (ctl.host_start && seen_ack !== 1'b1) begin
            ctl.host_start = 0;
            reg_req = 1;
            reg_we = ctl.cmd_we;
            reg_addr = ctl.cmd_addr;
            reg_wdata = ctl.cmd_we ? ctl.cmd_wdata : noise_data;
            host_state = HOST_REQ;
            cmd_acked = 0;
            hold_left = ctl.cmd_hold;
            cmd_rq_cycle = cycle;
            cmd_rq_rec_total = rec_total_ring[(cycle - 2) & 63];
            cmd_rq_drop_total = drop_total_ring[(cycle - 2) & 63];
          end else begin
            reg_req = 0;
            reg_we = noise_we;
            reg_addr = noise_addr;
            reg_wdata = noise_data;
          end
        end
        // A slow host keeps the request up for a while after the acknowledge
        HOST_REQ: begin
          if (seen_ack === 1'b1 && !cmd_acked) begin
            cmd_rdata = seen_rdata;
            cmd_ack_cycle = reg_posedge_cycle;
            cmd_acked = 1;
          end
          if (cmd_acked && hold_left > 0) begin
            hold_left--;
          end else if (cmd_acked) begin
            reg_req = 0;
            host_state = HOST_ACKED;
          end
        end
        default: begin
          if (seen_ack !== 1'b1) begin
            host_state = HOST_IDLE;
            cmd_acked = 0;
            ctl.host_busy = 0;
          end
        end
      endcase
    end

    if (reg_checks_on) begin
      chunk = {11'd0, seen_ack === 1'b1, reg_wdata, reg_addr, reg_we, reg_req, reg_rst_n};
      crc_reg = crc32(crc_reg, chunk, 53);
      chunk = {32'd0, (seen_ack === 1'b1 && read_open) ? seen_rdata : 32'd0};
      crc_reg = crc32(crc_reg, chunk, 32);
    end
    if (!reg_rst_n)
      reg_checks_on = 1;
    reg_steps++;
  end

  // WAITING



  // RECORD SOURCE

  int         workload_index = 0;

  // stimulus state of each flow
  bit [63:0]       stim_arrival[8][32] = '{default: '{default: 0}};
  bit [31:0]       stim_rtp[8][32] = '{default: '{default: 0}};
  longint          stim_delay[8][32] = '{default: '{default: 0}};
  longint          stim_ppm[8][32] = '{default: '{default: 0}};
  flow_source      sources[8][32];

  function automatic longint unsigned flow_micro_hz(int lane, int flow);
    longint unsigned hz;
    hz = ctl.class_hz[lane][ctl.flow_config_shadow[lane][flow][2:1]];
    if (hz == 0)
      hz = HZ_90K;
    return hz * longint'(1_000_000 + stim_ppm[lane][flow]);
  endfunction

  function automatic void next_record();
    send_t entry;
    if (send_q.size() > 0) begin
      entry = send_q.pop_front();
      rec_current = entry.rec;
      rec_idle = entry.idle;
      rec_have = 1;
      return;
    end
    case (ctl.gen_mode)
      GEN_RANDOM: gen_random();
      GEN_ALL_LANES: gen_source(workload_index % lanes, (workload_index / lanes) % 32, 0);
      GEN_ONE_LANE: gen_source(ctl.workload_lane, workload_index % 32, 0);
      GEN_EIGHT_PORT: gen_source(workload_index % lanes, (workload_index / lanes) % 32, (workload_index % 12) == 11);
      default: ;
    endcase
  endfunction

  // Record of a flow's source; idle cycles before it shape the offered rate
  function automatic void gen_source(int lane, int flow, bit idle_before);
    bit [63:0] arrival;
    bit [31:0] rtp;
    bit        ts_first;
    sources[lane][flow].next(arrival, rtp, ts_first);
    rec_current = make_record(lane, flow, arrival, rtp, ts_first);
    rec_idle = idle_before ? 1 : 0;
    rec_have = 1;
    workload_index++;
  endfunction

  function automatic void gen_random();
    int        lane;
    int        flow;
    int        kind;
    int        tries;
    bit [63:0] arrival;
    bit [31:0] rtp;
    bit        ts_first;
    bit        keep;
    bit        idle;
    int        idle_length;
    bit        far;
    int        far_lane;
    bit [111:0] far_rec;
    int        lane_draw[16];
    bit        hot[16];
    int        hot_flow[16];
    int        any_flow[16];
    int        gap_short;
    int        gap_zero;
    int        gap_step;
    int        gap_restart;
    int        gap_back;
    int        gap_coast;
    bit        jitter;
    int        jitter_ticks;

    // every draw first, in a fixed order
    idle = clk_rng.chance(ctl.random_idle_percent);
    idle_length = clk_rng.range(1, 3);
    far = clk_rng.chance(ctl.random_far_lane_percent);
    far_lane = clk_rng.range(lanes, 7);
    far_rec = far_record(clk_rng, far_lane);
    for (int i = 0; i < 16; i++) begin
      lane_draw[i] = clk_rng.below(lanes);
      hot[i] = clk_rng.chance(50);
      hot_flow[i] = clk_rng.below(4);
      any_flow[i] = clk_rng.below(32);
    end
    kind = clk_rng.below(100);
    gap_short = clk_rng.range(500, 40_000);
    gap_zero = clk_rng.below(300);
    gap_step = clk_rng.range(2_100_000, 40_000_000);
    gap_restart = clk_rng.range(68_000_000, 400_000_000);
    gap_back = clk_rng.range(600, 60_000);
    gap_coast = clk_rng.range(500, 20_000);
    jitter = clk_rng.chance(10);
    jitter_ticks = clk_rng.range(-3, 3);

    rec_idle = idle ? idle_length : 0;
    if (far && lanes < 8) begin
      rec_current = far_rec;
      rec_have = 1;
      return;
    end
    tries = 0;
    do begin
      lane = lane_draw[tries];
      flow = hot[tries] ? hot_flow[tries] : any_flow[tries];
      tries++;
    end while ((ctl.lane_blocked[lane] || ctl.flow_blocked[lane][flow]) && tries < 16);
    if (ctl.lane_blocked[lane] || ctl.flow_blocked[lane][flow])
      return;

    arrival = stim_arrival[lane][flow];
    keep = 1;
    ts_first = 1;
    if (kind < 66) begin
      arrival = arrival + 64'(gap_short);
    end else if (kind < 74) begin
      arrival = arrival + 64'(gap_zero);
    end else if (kind < 78) begin
      arrival = arrival + 64'(gap_step);
    end else if (kind < 80) begin
      arrival = arrival + 64'(gap_restart);
    end else if (kind < 84) begin
      arrival = arrival - 64'(gap_back);
      keep = 0;
    end else begin
      arrival = arrival + 64'(gap_coast);
      ts_first = 0;
    end
    if (ts_first) begin
      rtp = exact_rtp(arrival - 64'(stim_delay[lane][flow]), flow_micro_hz(lane, flow));
      if (jitter)
        rtp = rtp + 32'(jitter_ticks);
    end else begin
      rtp = stim_rtp[lane][flow];
    end
    if (keep) begin
      stim_arrival[lane][flow] = arrival;
      stim_rtp[lane][flow] = rtp;
    end
    rec_current = make_record(lane, flow, arrival, rtp, ts_first);
    rec_have = 1;
  endfunction



  // Next record of a flow's source
  function automatic bit [111:0] source_record(int lane, int flow);
    bit [63:0] arrival;
    bit [31:0] rtp;
    bit        ts_first;
    sources[lane][flow].next(arrival, rtp, ts_first);
    return make_record(lane, flow, arrival, rtp, ts_first);
  endfunction

  // REGISTER ACCESS




  typedef struct {
    bit        we;
    longint    rq;
    longint    ack;
    bit [31:0] value;
  } count_access_t;

  count_access_t evt_log[$];

  function automatic int addr_lane(bit [15:0] addr);
    if (addr[15])
      return int'(addr[14:12]);
    if (addr[15:11] == 5'b00010)
      return int'(addr[10:8]);
    return -1;
  endfunction

  // A record drawn before its lane or flow was blocked, not yet taken by the port
  function automatic bit waiting_at_port(int lane, int flow);
    return rec_have && record_lane(rec_current) == lane && (flow < 0 || record_flow(rec_current) == flow);
  endfunction

  function automatic bit traffic_quiet();
    return ctl.gen_mode == GEN_NONE && send_q.size() == 0 && !rec_have && last_accept_cycle < flushed_cycle;
  endfunction

  // Checks a finished access against the model, in the order the block serves it
  function automatic void account(bit we, bit [15:0] addr, bit [31:0] wdata, bit [31:0] rdata);
    int        lane;
    bit        quiet;
    bit [31:0] expected;
    longint    recent;
    count_access_t entry;

    quiet = traffic_quiet();
    lane = addr_lane(addr);
    if (lane >= 0) begin
      if (lane < lanes) begin
        sb.lane_access(lane, we, addr, we ? wdata : rdata);
      end else if (!we) begin
        if (rdata !== 0)
          fail($sformatf("read of %h in lane %0d (not built) returned %h", addr, lane, rdata));
        if (sb.model.reg_read(addr) !== 0)
          fail($sformatf("model returned %h for %h in lane %0d", sb.model.reg_read(addr), addr, lane));
      end
      return;
    end

    case (addr)
      ADDR_REC_COUNT, ADDR_DROP_COUNT: begin
        if (addr == ADDR_REC_COUNT)
          recent = rec_total - cmd_rq_rec_total;
        else
          recent = drop_total - cmd_rq_drop_total;
        if (we) begin
          if (addr == ADDR_REC_COUNT) begin
            rec_low = 0;
            rec_high = recent;
            rec_exact = quiet;
          end else begin
            drop_low = 0;
            drop_high = recent;
            drop_exact = quiet;
          end
          sb.model_write(addr, wdata);
        end else begin
          check_count(addr, rdata, recent, quiet);
        end
      end
      ADDR_EVT_DROP_COUNT: begin
        entry.we = we;
        entry.rq = cmd_rq_cycle;
        entry.ack = cmd_ack_cycle;
        entry.value = rdata;
        evt_log.push_back(entry);
        if (we) begin
          sb.model_write(addr, wdata);
          evt_exact = quiet;
        end else if (quiet && evt_exact) begin
          expected = sb.model.reg_read(addr);
          if (rdata !== expected)
            fail($sformatf("EVT_DROP_COUNT read %0d, model %0d", rdata, expected));
        end
      end
      default: begin
        if (we) begin
          if (addr == ADDR_CONTROL && !quiet)
            fail("bench error: CONTROL written while records are in flight");
          sb.model_write(addr, wdata);
        end else begin
          expected = sb.model.reg_read(addr);
          if (rdata !== expected)
            fail($sformatf("read of %h: expected %h, seen %h", addr, expected, rdata));
        end
      end
    endcase
  endfunction

  function automatic void check_count(bit [15:0] addr, bit [31:0] value, longint recent, bit quiet);
    longint low;
    longint high;
    longint seen;
    bit [31:0] expected;
    seen = longint'(value);
    if (addr == ADDR_REC_COUNT) begin
      low = rec_low - recent;
      high = rec_high;
    end else begin
      low = drop_low - recent;
      high = drop_high;
    end
    if (low < 0)
      low = 0;
    if (seen < low || seen > high)
      fail($sformatf("%s read %0d, allowed %0d to %0d", addr == ADDR_REC_COUNT ? "REC_COUNT" : "DROP_COUNT", seen, low,
                     high));
    if (addr == ADDR_REC_COUNT) begin
      rec_low = (seen > rec_low) ? seen : rec_low;
      rec_high = (seen + recent < rec_high) ? seen + recent : rec_high;
    end else begin
      drop_low = (seen > drop_low) ? seen : drop_low;
      drop_high = (seen + recent < drop_high) ? seen + recent : drop_high;
    end
    if (quiet && ((addr == ADDR_REC_COUNT) ? rec_exact : drop_exact)) begin
      expected = sb.model.reg_read(addr);
      if (value !== expected)
        fail($sformatf("counter %h read %0d, model %0d", addr, value, expected));
    end
  endfunction

  // Windows of EVT_DROP_COUNT against the dropped events, once every event is resolved
  function automatic void check_evt_log();
    longint clear_rq;
    longint clear_ack;
    int     low;
    int     high;
    clear_rq = -1_000_000;
    clear_ack = -1_000_000;
    foreach (evt_log[i]) begin
      if (evt_log[i].we) begin
        clear_rq = evt_log[i].rq;
        clear_ack = evt_log[i].ack;
      end else begin
        low = sb.drops_certain(clear_ack, evt_log[i].rq);
        high = sb.drops_possible(clear_rq, evt_log[i].ack);
        if (int'(evt_log[i].value) < low || int'(evt_log[i].value) > high)
          fail($sformatf("EVT_DROP_COUNT read %0d in cycles %0d to %0d, allowed %0d to %0d", evt_log[i].value,
                         evt_log[i].rq, evt_log[i].ack, low, high));
      end
    end
    evt_log.delete();
  endfunction





  // CONFIGURATION HELPERS






  // QUIESCING



  // RESETS


  // Forgets the scoreboard's lane state at a core reset
  function automatic void reset_scoreboard();
    sb.core_reset();
    rec_low = 0;
    rec_high = 0;
    drop_low = 0;
    drop_high = 0;
    rec_exact = 1;
    drop_exact = 1;
    evt_exact = 1;
    evt_log.delete();
    for (int lane = 0; lane < 8; lane++) begin
      for (int class_number = 0; class_number < 4; class_number++)
        ctl.class_hz[lane][class_number] = 0;
      for (int flow = 0; flow < 32; flow++)
        ctl.flow_config_shadow[lane][flow] = 0;
    end
  endfunction


  // START AND END


  function automatic void finish_now();
    string     key;
    string     line;
    string     name;
    int        file;
    int        found;
    int        line_seed;
    bit [31:0] expected;
    bit [31:0] signature;
    int        errors;

    signature = crc32(crc_clk, {32'd0, crc_reg}, 32);
    key = $sformatf("%s %0d", test_name, seed);
    if (print_signature)
      $display("SIGNATURE %s %08h", key, signature);
    found = 0;
    file = $fopen("tests/cases/signatures.txt", "r");
    if (file == 0) begin
      if (!print_signature)
        fail("cannot open tests/cases/signatures.txt");
    end else begin
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() == 0 || line[0] == "#")
          continue;
        if ($sscanf(line, "%s %d %h", name, line_seed, expected) == 3 && name == test_name && line_seed == int'(seed))
          found = 1;
        if (found)
          break;
      end
      $fclose(file);
      if (!print_signature) begin
        if (!found)
          fail($sformatf("no signature for run '%s' in tests/cases/signatures.txt", key));
        else if (expected != signature)
          fail($sformatf("port signature %08h differs from the expected %08h", signature, expected));
      end
    end

    errors = bench_errors + ((sb != null) ? sb.errors : 0);
    $display("run %s: %0d clk cycles, %0d records, %0d events (%0d dropped), %0d errors", key, cycle, rec_total, evt_total,
             (sb != null) ? sb.events_dropped : 0, errors);
    if (sb != null)
      $display("model: %0d samples cleared an alarm only because its kind is off", sb.model.off_clears);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction


  // TESTS

  // SOURCES AND SHARED STEPS

  function automatic void set_source(int lane, int flow, longint unsigned hz, longint ppm, longint ticks_per_stamp,
                                     longint spacing_ns, int per_stamp, longint delay_ns);
    stim_ppm[lane][flow] = ppm;
    sources[lane][flow] = new(hz * longint'(1_000_000 + ppm), stim_arrival[lane][flow], ticks_per_stamp, spacing_ns,
                              per_stamp, delay_ns);
  endfunction




  function automatic longint signed48(bit [47:0] value);
    return longint'({{16{value[47]}}, value});
  endfunction

  function automatic longint drift_of(bit [31:0] status);
    return longint'($signed(status[15:0]));
  endfunction

  // FEATURES






  // Records at one arrival time have a gap of 0, so with kp = 0 each wander sample is the change of latency
  function automatic bit [111:0] latency_record(int lane, int flow, bit [63:0] arrival, int class_number,
                                                 longint latency);
    bit [47:0] ticks;
    ticks = mfta_model::ticks(arrival, rate_of(ctl.class_hz[lane][class_number]));
    return make_record(lane, flow, arrival, ticks[47:16] - 32'(latency), 1);
  endfunction








  // Record at a random arrival time that the rate puts just above a whole tick, with that tick as its RTP timestamp.
  // Its latency sample then falls in bins 0 to 3, and every error of the product from column 51 up, and most from
  // column 48 up, move it to another bin. The low 64 bits of arrival x rate are drawn and the arrival solved from
  // them, which needs an odd rate.
  function automatic bit [111:0] product_record(int lane, int flow, bit [63:0] rate, bit [63:0] inverse);
    bit [63:0] low_word;
    bit [63:0] arrival;
    bit [47:0] ticks;
    for (int tries = 0; tries < 8; tries++) begin
      low_word = rng.next64();
      low_word[63:48] = 16'(rng.range(2, 6));
      arrival = low_word * inverse;
      ticks = mfta_model::ticks(arrival, rate);
      if (ticks[15:0] < 4)
        break;
    end
    return make_record(lane, flow, arrival, ticks[47:16], 1);
  endfunction

  // RANDOM TRAFFIC AND HOST OPERATIONS

  // Draws are taken one statement at a time: simulators order the arguments of a call differently.
  function automatic bit [31:0] random_thresh();
    bit [31:0] word;
    for (int field = 0; field < 6; field++)
      word[4 * field +: 4] = 4'(rng.range(0, 15));
    return {8'd0, word[23:0]};
  endfunction

  function automatic bit [31:0] random_gain();
    int kp;
    kp = rng.range(1, 4);
    return gain_word(kp, rng.range(9, 14));
  endfunction

  function automatic bit [111:0] noise_record(tb_random source);
    bit [63:0] low;
    bit [63:0] high;
    low = source.next64();
    high = source.next64();
    return {high[47:0], low};
  endfunction

  // Record of a lane that is not built, with random fields
  function automatic bit [111:0] far_record(tb_random source, int lane);
    int        flow;
    bit [63:0] arrival;
    bit [31:0] rtp_ts;
    flow = source.below(32);
    arrival = source.next64();
    rtp_ts = source.next32();
    return make_record(lane, flow, arrival, rtp_ts, source.next32() >= 32'h8000_0000);
  endfunction

  function automatic bit [31:0] random_shift(int wander_low, int wander_high, int drift_high, int latency_low,
                                              int latency_high);
    int wander;
    int drift;
    int latency;
    wander = rng.range(wander_low, wander_high);
    drift = rng.range(0, drift_high);
    latency = rng.range(latency_low, latency_high);
    return shift_word(wander, drift, latency);
  endfunction






  // SAME FLOW IN CONSECUTIVE FRAMES

  // RACES
  // The held records of a lane may issue on either side of a host operation. Each order the interface allows is
  // replayed into a copy of the model; the block must show one of them.

  function automatic bit replay_branch(mfta_model copy, int lane, int position, lane_item ops[$], output bit [63:0] events[$]);
    lane_item     held[$];
    mfta_result_t result;
    bit           ok;
    held = sb.held[lane];
    events.delete();
    ok = 1;
    for (int i = 0; i <= held.size(); i++) begin
      if (i == position)
        foreach (ops[j]) begin
          if (ops[j].kind == ITEM_READ) begin
            if (copy.reg_read(ops[j].addr) !== ops[j].data)
              ok = 0;
          end else begin
            copy.reg_write(ops[j].addr, ops[j].data);
          end
        end
      if (i < held.size()) begin
        result = copy.record(held[i].rec);
        if (result.has_event) begin
          events.push_back(result.event_word);
          copy.resolve_event(lane, 1);
        end
      end
    end
    return ok;
  endfunction

  function automatic bit same_events(bit [63:0] a[$], bit [63:0] b[$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  // Latest issue cycle of each held record. A record within 2 ms of the flow's previous one needs no long-gap step.
  function automatic void held_bounds(int lane, output longint bounds[$]);
    longint    bound;
    int        step_count;
    bit [31:0] diff;
    bounds.delete();
    bound = -1_000_000;
    for (int i = 0; i < sb.recent[lane].size(); i++) begin
      step_count = 32;
      for (int j = i - 1; j >= 0; j--)
        if (record_flow(sb.recent[lane][j].rec) == record_flow(sb.recent[lane][i].rec)) begin
          diff = sb.recent[lane][i].rec[80:49] - sb.recent[lane][j].rec[80:49];
          if (diff < 4096)
            step_count = 0;
          break;
        end
      if (bound + 2 < sb.recent[lane][i].cycle + 3)
        bound = sb.recent[lane][i].cycle + 3;
      else
        bound = bound + 2;
      if (bound < sb.recent[lane][i].min_issue + 3)
        bound = sb.recent[lane][i].min_issue + 3;
      bound = bound + 2 * step_count;
      for (int j = 0; j < sb.held[lane].size(); j++)
        if (sb.held[lane][j] == sb.recent[lane][i])
          bounds.push_back(bound);
    end
  endfunction


  int race_orders[4] = '{default: 0};



  // EVENT BACK PRESSURE



  // RESETS



  longint core_released = 0;




  int core_sweep_outcomes[2] = '{default: 0};







  // KIND OFF
  // Flows of the alarm_off run stay at one arrival time in classes with kp 0 and kd 31. A record of latency L then
  // has a latency sample of L and a wander sample of L less that of the flow's last tracked record, and it moves
  // the drift by twice the wander sample. Each kind's class shifts the other two kinds' samples down to level 0.

  localparam int GROUP_ON = 0;           // each group has a flow of each kind at its base plus the kind
  localparam int GROUP_CLEAR_0 = 3;
  localparam int GROUP_CLEAR_15 = 6;
  localparam int GROUP_STOPPED = 9;
  localparam int GROUP_REENABLED = 12;
  localparam int GROUP_FULL = 15;
  localparam int FILLER_FLOW = 31;       // class 3, its latency alarm toggles at every record

  string     kind_names[3] = '{"wander", "drift", "latency"};
  longint    off_latency[8][32] = '{default: '{default: 0}};
  longint    off_drift[8][32] = '{default: '{default: 0}};
  bit [2:0]  off_alarms[8][32] = '{default: '{default: 0}};
  int        off_set[8][3] = '{default: '{default: 0}};
  int        off_clear[8][3] = '{default: '{default: 0}};
  bit        off_lost[8] = '{default: 0};
  int        off_drops = 0;
  string     off_case = "";

  // Alarm bit after a sample by the rule of release 1.2, or by that of release 1.1 with kind_off clear
  function automatic bit rule_alarm(bit state, int level, int set_level, int clear_level, bit kind_off);
    if (!state && set_level != 0 && level >= set_level)
      return 1;
    if (state && ((kind_off && set_level == 0) || level < clear_level))
      return 0;
    return state;
  endfunction

  // The other two kinds are off while this one is on, and on at set level 8, which their samples never reach,
  // while it is off, so that each kind is seen to follow its own set level alone
  function automatic bit [31:0] kind_thresh(int kind, int set_level, int clear_level);
    int levels[6];
    int others;
    others = (set_level == 0) ? 8 : 0;
    levels = '{others, 0, others, 0, others, 0};
    levels[2 * kind] = set_level;
    levels[2 * kind + 1] = clear_level;
    return thresh_word(levels[0], levels[1], levels[2], levels[3], levels[4], levels[5]);
  endfunction

  function automatic bit [31:0] kind_shift(int kind);
    case (kind)
      WANDER: return shift_word(32, 15, 47);
      DRIFT: return shift_word(63, 0, 47);
      default: return shift_word(63, 15, 16);
    endcase
  endfunction

  // Record whose sample of `kind` is at `level`. Level -1 gives a record without a sample of the kind: a coast
  // record, which has a latency sample alone, or for latency a record without ts_first 100 ms after the last, which
  // waits for a first record and has no sample. A first record has latency 0. With `keep` the bench's state of
  // the flow stays as it is, as for a stopped flow.
  function automatic bit [111:0] off_record(int lane, int flow, int kind, int level, bit first = 0, bit keep = 0);
    bit [111:0] rec;
    bit [63:0]  arrival;
    int         class_number;
    longint     target;
    longint     latency;
    longint     drift;
    arrival = stim_arrival[lane][flow];
    class_number = int'(ctl.flow_config_shadow[lane][flow][2:1]);
    if (level < 0 && kind == LATENCY)
      return make_record(lane, flow, arrival + 64'd100_000_000, 32'd0, 0);
    if (level < 0) begin
      rec = latency_record(lane, flow, arrival, class_number, off_latency[lane][flow]);
      rec[0] = 1'b0;
      return rec;
    end

    // drift level 1 is taken at -2, so that every drift stays even
    target = (level == 0) ? 0 : 64'sd1 <<< (level - 1);
    if (first)
      latency = 0;
    else if (kind == WANDER)
      latency = off_latency[lane][flow] + target;
    else if (kind == DRIFT)
      latency = off_latency[lane][flow] + (((level == 1) ? -2 : target) - off_drift[lane][flow]) / 2;
    else
      latency = target;
    drift = first ? 0 : off_drift[lane][flow] + 2 * (latency - off_latency[lane][flow]);
    if (drift > 32767)
      drift = 32767;
    if (drift < -32768)
      drift = -32768;
    if (!keep) begin
      off_latency[lane][flow] = latency;
      off_drift[lane][flow] = drift;
    end
    return latency_record(lane, flow, arrival, class_number, latency);
  endfunction

  function automatic bit run_case(string name);
    return off_case == "" || off_case == name;
  endfunction

  // LONG SILENCES
  // One flow a lane in class 0 at 90 kHz with kp 3 and kd 9, whose RTP timestamp is the 90 kHz ticks of its arrival
  // plus 1000. Each record names the row of the issue table that it must take, and the state read after it is
  // checked against that row, computed from the state read before it. The drift of a tracked record is left to the
  // model, since the ECO revision rounds it.

  typedef enum int {
    ROW_NONE,                            // waits for a first record, changes nothing
    ROW_FIRST,
    ROW_LATE,                            // gap 0, last kept
    ROW_TRACK
  } issue_row_t;

  localparam int SILENCE_KP = 3;
  localparam int SILENCE_KD = 9;
  localparam longint LATE_WINDOW_UNITS = 64'sd1 <<< 17;

  bit [63:0] silence_stream[8];          // arrival of the flow's latest record in order
  bit [54:0] silence_last[8];            // last arrival of the issue table, in 512 ns units
  bit [63:0] silence_phase[8];
  bit [31:0] silence_status[8];

  function automatic int silence_flow(int lane);
    return (5 + 9 * lane) % 32;
  endfunction

  function automatic bit [111:0] silence_record(int lane, bit [63:0] arrival, bit ts_first);
    return make_record(lane, silence_flow(lane), arrival, exact_rtp(arrival, HZ_90K * 1_000_000) + 32'd1000,
                       ts_first);
  endfunction

  function automatic bit [63:0] measured_offset(bit [111:0] rec);
    bit [47:0] measured;
    measured = mfta_model::ticks(rec[103:40], rate_of(HZ_90K)) - {rec[39:8], 16'b0};
    return {measured, 16'b0};
  endfunction



  // SUSTAINED WORKLOAD



  // BENCH TASKS
  // The tasks that wait sit in a class, so that each is built once rather than at every call.
  class bench;

    // A test waits on the step counters, which move at the end of each side's falling-edge step, so that its
    // next action is taken up at the following step.
    task wait_clk(int count);
      longint target;
      target = clk_steps + count;
      wait (clk_steps >= target);
    endtask

    task wait_reg(int count);
      longint target;
      target = reg_steps + count;
      wait (reg_steps >= target);
    endtask

    task send(bit [111:0] rec, int idle = 0);
      send_t entry;
      entry.rec = rec;
      entry.idle = idle;
      send_q.push_back(entry);
    endtask

    task wait_sent();
      int count;
      count = 0;
      while (send_q.size() > 0 || rec_have) begin
        wait_clk(1);
        count++;
        if (count > 200_000) begin
          fail("records not taken by the port");
          finish_now();
        end
      end
    endtask

    task host_begin(bit we, bit [15:0] addr, bit [31:0] wdata);
      ctl.cmd_we = we;
      ctl.cmd_addr = addr;
      ctl.cmd_wdata = wdata;
      ctl.cmd_hold = (ctl.req_hold_max > 0) ? rng.below(ctl.req_hold_max + 1) : 0;
      ctl.host_aborted = 0;
      ctl.host_busy = 1;
      ctl.host_start = 1;
    endtask

    task wait_raised();
      int count;
      count = 0;
      while (ctl.host_start && ctl.host_busy) begin
        wait_reg(1);
        count++;
        if (count > 100_000) begin
          fail("request never raised");
          finish_now();
        end
      end
    endtask

    task host_finish(output bit [31:0] rdata, output bit ok);
      int count;
      count = 0;
      while (ctl.host_busy) begin
        wait_reg(1);
        count++;
        if (count > 20_000) begin
          fail($sformatf("no acknowledge for the access of %h", ctl.cmd_addr));
          finish_now();
        end
      end
      rdata = cmd_rdata;
      ok = !ctl.host_aborted;
    endtask

    task reg_access(bit we, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
      bit ok;
      host_begin(we, addr, wdata);
      host_finish(rdata, ok);
      if (!ok) begin
        fail($sformatf("access of %h aborted", addr));
        return;
      end
      account(we, addr, wdata, rdata);
    endtask

    task reg_write(bit [15:0] addr, bit [31:0] data);
      bit [31:0] unused;
      reg_access(1, addr, data, unused);
    endtask

    task reg_read(bit [15:0] addr, output bit [31:0] data);
      reg_access(0, addr, 0, data);
    endtask

    // Read checked against the model and against a value the specification gives
    task reg_expect(bit [15:0] addr, bit [31:0] expected);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("read of %h: specification gives %h, seen %h", addr, expected, data));
    endtask

    task set_rate(int lane, int class_number, bit [63:0] rate);
      reg_write(class_addr(lane, class_number, RATE_LO), rate[31:0]);
      reg_write(class_addr(lane, class_number, RATE_HI), rate[63:32]);
    endtask

    task set_class(int lane, int class_number, longint unsigned hz, bit [31:0] gain, bit [31:0] shift,
                             bit [31:0] thresh);
      ctl.class_hz[lane][class_number] = hz;
      set_rate(lane, class_number, rate_of(hz));
      reg_write(class_addr(lane, class_number, GAIN), gain);
      reg_write(class_addr(lane, class_number, SHIFT), shift);
      reg_write(class_addr(lane, class_number, THRESH), thresh);
    endtask

    task set_flow(int lane, int flow, bit enable, int class_number);
      ctl.flow_config_shadow[lane][flow] = {2'(class_number), enable};
      reg_write(flow_addr(lane, flow, FLOW_CONFIG), {29'd0, 2'(class_number), enable});
    endtask

    // Reads every bin of a flow that the model counts, and a few that it does not
    task check_flow_bins(int lane, int flow, int engines = 7, int empty_reads = 2);
      bit [31:0] data;
      int        empty;
      for (int engine = 0; engine < 3; engine++) begin
        if (!engines[engine])
          continue;
        empty = 0;
        for (int bin = 0; bin < 32; bin++) begin
          if (sb.model.reg_read(hist_addr(lane, engine, flow, bin)) != 0) begin
            reg_read(hist_addr(lane, engine, flow, bin), data);
          end else if (empty < empty_reads && rng.chance(30)) begin
            reg_read(hist_addr(lane, engine, flow, bin), data);
            empty++;
          end
        end
      end
    endtask

    task check_flow_state(int lane, int flow);
      bit [31:0] data;
      reg_read(flow_addr(lane, flow, FLOW_STATUS), data);
      reg_read(flow_addr(lane, flow, PHASE_HI), data);
      reg_read(flow_addr(lane, flow, PHASE_LO), data);
    endtask

    // Waits until every accepted record of the lane (or of one flow) has certainly issued
    // Events flow meanwhile, so that the model learns the step counts of the records it waits on.
    task drain_lane(int lane, int flow = -1);
      int        count;
      evt_mode_t saved;
      saved = ctl.evt_mode;
      ctl.evt_mode = EVT_HIGH;
      count = 0;
      while (cycle < sb.issue_bound(lane, flow) + 12 || waiting_at_port(lane, flow)) begin
        wait_clk(1);
        count++;
        if (count > 100_000) begin
          fail("lane never drained");
          finish_now();
        end
      end
      ctl.evt_mode = saved;
    endtask

    // Stops the records, drains every lane and resolves every event
    task quiesce();
      int quiet_steps;
      ctl.gen_mode = GEN_NONE;
      wait_sent();
      ctl.evt_mode = EVT_HIGH;
      for (int lane = 0; lane < lanes; lane++)
        drain_lane(lane);
      wait_clk(16);
      quiet_steps = 0;
      while (quiet_steps < 24) begin
        wait_clk(1);
        quiet_steps = evt_valid_seen ? 0 : quiet_steps + 1;
      end
      sb.flush_all();
      flushed_cycle = cycle;
    endtask

    // Waits for rec_ready after a core reset and checks the memory clear before it
    task wait_ready(longint released);
      int count;
      count = 0;
      while (!rec_ready_seen) begin
        wait_clk(1);
        count++;
        if (count > 5000) begin
          fail("rec_ready did not rise after the core reset");
          finish_now();
        end
      end
      clear_end_cycle = cycle;
      if (clear_end_cycle - released < 1024)
        fail($sformatf("rec_ready rose %0d cycles after the reset, before 512 clear frames", clear_end_cycle - released));
    endtask

    task start_run();
      bit [31:0] data;
      bit        ok;
      longint    released;

      ctl.rst_cmd = 0;
      ctl.reg_rst_cmd = 0;
      wait_clk(8);
      ctl.rst_cmd = 1;
      released = cycle;
      wait_reg(2);
      ctl.reg_rst_cmd = 1;
      wait_ready(released);

      host_begin(0, ADDR_CONFIG, 0);
      host_finish(data, ok);
      lanes = int'(data[2:0]);
      if (lanes < 2 || lanes > 5 || data[31:3] != {8'd0, 8'd4, 8'd32, 5'd0}) begin
        fail($sformatf("CONFIG reads %h", data));
        lanes = 4;
      end
      sb = new(lanes);
      sb.cycle = cycle;
      reset_scoreboard();
      flushed_cycle = cycle;
      reg_expect(ADDR_CONFIG, data);
      reg_expect(ADDR_ID, ID_SPEC);
    endtask

    task end_run();
      quiesce();
      check_evt_log();
      finish_now();
    endtask

    task send_source(int lane, int flow, int count);
      for (int i = 0; i < count; i++)
        send(source_record(lane, flow));
    endtask

    // Records of several flows taken in turn
    task send_interleaved(int lane_list[$], int flow_list[$], int count);
      for (int i = 0; i < count; i++)
        foreach (lane_list[j])
          send(source_record(lane_list[j], flow_list[j]));
    endtask

    // Four classes a lane: 90 kHz, 48 kHz, 96 kHz and a second 90 kHz class
    task standard_classes(int lane, bit [31:0] thresh);
      set_class(lane, 0, HZ_90K, gain_word(3, 13), shift_word(24, 6, 16), thresh);
      set_class(lane, 1, HZ_48K, gain_word(2, 11), shift_word(22, 4, 14), thresh);
      set_class(lane, 2, HZ_96K, gain_word(4, 15), shift_word(26, 8, 18), thresh);
      set_class(lane, 3, HZ_90K, gain_word(1, 16), shift_word(20, 2, 12), thresh);
    endtask

    task features_registers();
      bit [31:0] data;
      bit [15:0] holes[$];

      // the rate holding register starts at 0
      reg_write(class_addr(0, 2, RATE_HI), 32'h0000_ABCD);
      reg_expect(class_addr(0, 2, RATE_LO), 0);
      reg_expect(class_addr(0, 2, RATE_HI), 32'h0000_ABCD);

      reg_write(ADDR_ID, 32'h1234_5678);
      reg_expect(ADDR_ID, ID_SPEC);
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
      reg_expect(ADDR_CONFIG, {8'd0, 8'd4, 8'd32, 5'd0, 3'(lanes)});
      reg_expect(ADDR_SCRATCH, 0);
      reg_write(ADDR_SCRATCH, 32'hA5C3_0F96);
      reg_expect(ADDR_SCRATCH, 32'hA5C3_0F96);
      reg_write(ADDR_SCRATCH, 32'h5A3C_F069);
      reg_expect(ADDR_SCRATCH, 32'h5A3C_F069);
      reg_expect(ADDR_CONTROL, 0);
      reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
      reg_expect(ADDR_CONTROL, 0);
      reg_write(ADDR_CONTROL, 32'h0000_0003);
      reg_expect(ADDR_CONTROL, 1);
      reg_write(ADDR_CONTROL, 0);
      reg_expect(ADDR_CONTROL, 0);
      reg_expect(ADDR_EVT_DROP_COUNT, 0);
      reg_expect(ADDR_DROP_COUNT, 0);
      reg_expect(ADDR_REC_COUNT, 0);

      // unmapped addresses and holes of the lane window
      holes = '{16'h0003, 16'h0008, 16'h00FF, 16'h0800, 16'h0FFF, 16'h1800, 16'h4000, 16'h7FFF, 16'h1001, 16'h100F,
                16'h1015, 16'h1017, 16'h1030, 16'h107F, 16'h1135, 16'h103D};
      foreach (holes[i]) begin
        reg_write(holes[i], rng.next32());
        reg_expect(holes[i], 0);
      end
      reg_expect(lane_base(0), 0);
      reg_expect(hist_addr(0, 3, 0, 0), 0);
      reg_expect(hist_addr(1, 3, 31, 31), 0);
      reg_write(hist_addr(0, 0, 0, 0), 32'h0000_0005);
      reg_expect(hist_addr(0, 0, 0, 0), 0);

      // lanes that are not built
      for (int lane = lanes; lane < 8; lane++) begin
        reg_write(class_addr(lane, 0, GAIN), 32'h0000_0101);
        reg_expect(class_addr(lane, 0, GAIN), 0);
        reg_write(flow_addr(lane, 5, FLOW_CONFIG), 32'h1);
        reg_expect(flow_addr(lane, 5, FLOW_CONFIG), 0);
        reg_expect(flow_addr(lane, 5, FLOW_STATUS), 0);
        reg_write(lane_base(lane), clear_word(3'b111, 1, 0));
        reg_expect(hist_addr(lane, 1, 5, 3), 0);
      end

      // class table bits
      reg_write(class_addr(1, 2, GAIN), 32'hFFFF_FFFF);
      reg_expect(class_addr(1, 2, GAIN), 32'h0000_1F1F);
      reg_write(class_addr(1, 2, SHIFT), 32'hFFFF_FFFF);
      reg_expect(class_addr(1, 2, SHIFT), 32'h003F_3F3F);
      reg_write(class_addr(1, 2, THRESH), 32'hFFFF_FFFF);
      reg_expect(class_addr(1, 2, THRESH), 32'h00FF_FFFF);
      reg_write(class_addr(1, 3, RATE_LO), 32'h1111_2222);
      reg_expect(class_addr(1, 3, RATE_LO), 0);
      reg_expect(class_addr(1, 3, RATE_HI), 0);
      reg_write(class_addr(1, 3, RATE_HI), 32'h3333_4444);
      reg_expect(class_addr(1, 3, RATE_LO), 32'h1111_2222);
      reg_expect(class_addr(1, 3, RATE_HI), 32'h3333_4444);

      // one holding register for the four classes of a lane
      reg_write(class_addr(1, 0, RATE_LO), 32'h5555_6666);
      reg_write(class_addr(1, 1, RATE_HI), 32'h7777_8888);
      reg_expect(class_addr(1, 1, RATE_LO), 32'h5555_6666);
      reg_expect(class_addr(1, 1, RATE_HI), 32'h7777_8888);
      reg_expect(class_addr(1, 0, RATE_LO), 0);

      // flow registers
      reg_expect(flow_addr(2, 7, FLOW_STATUS), STATUS_RESET);
      reg_write(flow_addr(2, 7, FLOW_CONFIG), 32'hFFFF_FFFF);
      reg_expect(flow_addr(2, 7, FLOW_CONFIG), 32'h7);
      reg_write(flow_addr(2, 7, PHASE_HI), 32'hFFFF_FFFF);
      reg_write(flow_addr(2, 7, FLOW_STATUS), 32'hFFFF_FFFF);
      reg_expect(flow_addr(2, 7, PHASE_HI), 0);
      reg_expect(flow_addr(2, 7, PHASE_LO), 0);
      reg_expect(flow_addr(2, 7, FLOW_STATUS), STATUS_RESET);
      reg_write(flow_addr(2, 7, FLOW_CONFIG), 0);
      reg_read(flow_addr(2, 7, FLOW_CONFIG), data);

      // spec constant of the 90 kHz rate
      if (rate_of(HZ_90K) != 64'h0005_E5F3_0E7F_F584)
        fail($sformatf("bench rate for 90 kHz is %h", rate_of(HZ_90K)));
    endtask

    // Exact offsets at today's epoch for 90, 48 and 96 kHz
    task features_rates();
      longint unsigned rates_hz[3];
      bit [63:0] arrival;
      bit [31:0] rtp;
      bit [31:0] high;
      bit [31:0] low;
      bit [47:0] exact;
      bit [47:0] model_ticks;
      longint    error;

      rates_hz = '{HZ_90K, HZ_48K, HZ_96K};
      standard_classes(0, 0);
      for (int r = 0; r < 3; r++) begin
        reg_read(class_addr(0, r, RATE_LO), low);
        reg_read(class_addr(0, r, RATE_HI), high);
        if ({high, low} != rate_of(rates_hz[r]))
          fail($sformatf("rate of class %0d reads %h", r, {high, low}));
      end

      // the model's truncated product against exact integers
      for (int r = 0; r < 3; r++)
        for (int i = 0; i < 40; i++) begin
          arrival = 64'd1_700_000_000_000_000_000 + rng.next64() % 64'd200_000_000_000_000_000;
          exact = exact_ticks(arrival, rates_hz[r] * 1_000_000);
          model_ticks = mfta_model::ticks(arrival, rate_of(rates_hz[r]));
          error = signed48(model_ticks - exact);
          if (error > 6554 || error < -6554)
            fail($sformatf("model ticks at %0d ns and %0d Hz are %0d units of 2^-16 off", arrival, rates_hz[r], error));
        end

      // first records: the phase is the measured offset
      for (int trial = 0; trial < 3; trial++)
        for (int r = 0; r < 3; r++) begin
          set_flow(0, r, 1, r);
          arrival = EPOCH_NOW - 64'd60_000_000_000_000_000 + 64'(trial) * 64'd60_000_000_000_000_000
                    + 64'(rng.next32()) * 64'd997;
          rtp = exact_rtp(arrival, rates_hz[r] * 1_000_000) - 32'd100 - 32'(trial * 1000);
          send(make_record(0, r, arrival, rtp, 1));
          quiesce();
          reg_read(flow_addr(0, r, PHASE_HI), high);
          reg_read(flow_addr(0, r, PHASE_LO), low);
          reg_read(flow_addr(0, r, FLOW_STATUS), high);
          reg_read(flow_addr(0, r, PHASE_HI), high);
          exact = exact_ticks(arrival, rates_hz[r] * 1_000_000) - {rtp, 16'd0};
          error = signed48({high, low[31:16]} - exact);
          if (error > 6554 || error < -6554 || low[15:0] != 0)
            fail($sformatf("offset at %0d Hz is %0d units of 2^-16 from the exact value", rates_hz[r], error));
        end

      // steady flows: 1 ms packets of 90, 48 and 96 ticks
      for (int r = 0; r < 3; r++) begin
        set_source(0, r, rates_hz[r], 0, longint'(rates_hz[r] / 1000), 1_000_000, 1, 150_000);
        set_flow(0, r, 1, r);
      end
      send_interleaved('{0, 0, 0}, '{0, 1, 2}, 40);
      quiesce();
      for (int r = 0; r < 3; r++) begin
        check_flow_state(0, r);
        check_flow_bins(0, r);
      end
    endtask

    // 1 ppm and 50 ppm flows at 90 kHz, 4.4 us spacing
    task features_drift();
      bit [31:0] status[2];
      longint    drift;
      set_class(1, 0, HZ_90K, gain_word(3, 13), shift_word(24, 6, 16), 0);
      set_class(2 % lanes, 0, HZ_90K, gain_word(3, 13), shift_word(24, 6, 16), 0);
      set_source(1, 0, HZ_90K, 1, 1, 4400, 0, 2000);
      set_source(2 % lanes, 0, HZ_90K, 50, 1, 4400, 0, 2000);
      set_flow(1, 0, 1, 0);
      set_flow(2 % lanes, 0, 1, 0);
      send_interleaved('{1, 2 % lanes}, '{0, 0}, 600);
      quiesce();
      reg_read(flow_addr(1, 0, FLOW_STATUS), status[0]);
      reg_read(flow_addr(2 % lanes, 0, FLOW_STATUS), status[1]);
      check_flow_bins(1, 0);
      check_flow_bins(2 % lanes, 0);
      drift = drift_of(status[0]);
      if (drift > -120 || drift < -280)
        fail($sformatf("1 ppm flow: drift %0d, expected about -198", drift));
      drift = drift_of(status[1]);
      if (drift > -9400 || drift < -10400)
        fail($sformatf("50 ppm flow: drift %0d, expected about -9895", drift));
      $display("drift: 1 ppm %0d, 50 ppm %0d (2^-32 ticks per 512 ns)", drift_of(status[0]), drift_of(status[1]));
    endtask

    // A video flow with one timestamp a frame, and a flow with one packet a frame
    task features_video_and_frames();
      bit [31:0] status;
      int        coasts_before;
      int        steps_before;
      int        lane_two;
      longint    drift;
      lane_two = 2 % lanes;
      set_class(lane_two, 1, HZ_90K, gain_word(1, 16), shift_word(24, 0, 16), 0);
      set_source(lane_two, 4, HZ_90K, 0, 1500, 1_041_666, 16, 30_000);
      set_source(lane_two, 5, HZ_90K, 10, 1500, 0, 1, 30_000);
      set_flow(lane_two, 4, 1, 1);
      set_flow(lane_two, 5, 1, 1);
      coasts_before = sb.coasts;
      steps_before = sb.steps;
      for (int frame = 0; frame < 60; frame++) begin
        if (frame < 12)
          send_source(lane_two, 4, 16);
        send_source(lane_two, 5, 1);
      end
      quiesce();
      reg_read(flow_addr(lane_two, 4, FLOW_STATUS), status);
      drift = drift_of(status);
      if (drift > 8 || drift < -8)
        fail($sformatf("video flow: drift %0d, expected near 0", drift));
      if (sb.coasts - coasts_before < 180)
        fail($sformatf("video flow: %0d coast records", sb.coasts - coasts_before));
      check_flow_bins(lane_two, 4);
      reg_read(flow_addr(lane_two, 5, FLOW_STATUS), status);
      drift = drift_of(status);
      if (drift > -1920 || drift < -2040)
        fail($sformatf("one packet a frame at 10 ppm: drift %0d, expected about -1979", drift));
      if (sb.steps - steps_before < 59 * 7)
        fail($sformatf("one packet a frame: %0d long-gap steps", sb.steps - steps_before));
      check_flow_bins(lane_two, 5);
      check_flow_state(lane_two, 5);
    endtask

    // Reordered packets, restart after a long silence
    task features_reorder_restart();
      bit [111:0] rec;
      bit [63:0]  arrival;
      set_class(1, 1, HZ_90K, gain_word(3, 13), shift_word(24, 6, 16), 0);
      set_source(1, 2, HZ_90K, 0, 90, 1_000_000, 1, 50_000);
      set_flow(1, 2, 1, 1);
      send_source(1, 2, 20);
      quiesce();
      check_flow_state(1, 2);

      // a packet 300 us late, behind its successor
      rec = source_record(1, 2);
      arrival = rec[103:40] - 64'd1_300_000;
      send(make_record(1, 2, arrival, rec[39:8] - 32'd117, 1));
      send(rec);
      quiesce();
      check_flow_state(1, 2);
      send_source(1, 2, 5);

      // silence of 100 ms: a coast record changes nothing, then a first record restarts
      sources[1][2].stamp += 64'd9000;
      sources[1][2].start_group();
      rec = source_record(1, 2);
      send(make_record(1, 2, rec[103:40], rec[39:8], 0));
      quiesce();
      check_flow_state(1, 2);
      send(rec);
      quiesce();
      check_flow_state(1, 2);
      send_source(1, 2, 10);
      quiesce();
      check_flow_state(1, 2);
      check_flow_bins(1, 2);
    endtask

    task send_latencies(int lane, int flow, int class_number, longint latencies[$]);
      bit [63:0] arrival;
      arrival = stim_arrival[lane][flow];
      foreach (latencies[i])
        send(latency_record(lane, flow, arrival, class_number, latencies[i]));
    endtask

    // Bins at their edges, drift saturation, shift extremes
    task features_edges();
      longint    edges[$];
      longint    walk[$];
      longint    level;
      longint    steps_list[$];
      int        expected_bins[$];
      longint    samples[$];

      // the model's bins against the specification's examples
      samples = '{0, 1, 2, 3, 4, 16383, 16384, 64'sd1 << 40, -1, -2, -3, -4, -5, -16384, -16385, -16386};
      expected_bins = '{0, 1, 2, 2, 3, 14, 15, 15, 16, 17, 18, 18, 19, 30, 31, 31};
      foreach (samples[i])
        if (mfta_model::bin_of(64'(samples[i]), 64, 0) != 5'(expected_bins[i]))
          fail($sformatf("model bin of %0d is %0d, specification gives %0d", samples[i],
                         mfta_model::bin_of(64'(samples[i]), 64, 0), expected_bins[i]));

      set_class(0, 3, HZ_90K, gain_word(0, 31), shift_word(32, 0, 16), 0);
      set_flow(0, 8, 1, 3);
      edges = '{0, 1, 2, 3, 4, 5, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 255, 256, 511, 512, 1023, 1024, 2047, 2048,
                4095, 4096, 8191, 8192, 16383, 16384, 16385, 1 << 20, 32'h7FFF_FFFF, -1, -2, -3, -4, -5, -8, -9, -16,
                -17, -32, -33, -1024, -1025, -8192, -8193, -16384, -16385, -16386, -(1 << 20), -(64'sd1 << 31), 0};
      send_latencies(0, 8, 3, edges);

      // wander edges as changes of latency, drift walking to both limits
      level = 0;
      steps_list = '{1, 2, 3, 4, 5, 8, 9, 16, 17, 2048, 4096, 8192, 16383, 16384, 16385, 20000};
      walk.delete();
      foreach (steps_list[i]) begin
        level = level + steps_list[i];
        walk.push_back(level);
        level = level - 2 * steps_list[i];
        walk.push_back(level);
        level = level + steps_list[i];
        walk.push_back(level);
      end
      for (int i = 0; i < 4; i++) begin
        level = level + 30000;
        walk.push_back(level);
      end
      for (int i = 0; i < 8; i++) begin
        level = level - 30000;
        walk.push_back(level);
      end
      send_latencies(0, 8, 3, walk);

      // largest shifts leave 0 and -1
      set_class(1, 3, HZ_90K, gain_word(0, 31), shift_word(63, 15, 47), 0);
      set_flow(1, 8, 1, 3);
      send_latencies(1, 8, 3, edges);
      quiesce();
      check_flow_bins(0, 8, 7, 32);
      check_flow_bins(1, 8);
      check_flow_state(0, 8);
    endtask

    // Alarm set and clear levels
    task features_thresholds();
      longint walk[$];
      int     events_before;
      events_before = sb.events_matched;
      set_class(2 % lanes, 3, HZ_90K, gain_word(0, 31), shift_word(32, 0, 16),
                thresh_word(3, 2, 12, 10, 5, 4));
      set_class(2 % lanes, 2, HZ_90K, gain_word(0, 31), shift_word(32, 0, 16),
                thresh_word(0, 5, 12, 0, 5, 0));
      set_flow(2 % lanes, 8, 1, 3);
      set_flow(2 % lanes, 9, 1, 2);
      // latency 1 to 20, wander changes of 4, 0, 2, 3, -4, -5, 0, and a drift climb to 2^11 and back
      walk = '{1, 5, 5, 7, 10, 6, 1, 1, 20, 20, 9, 3, 1, 1100, 1100, 2200, 2200, 1, 1, 2, 30, 30, 1};
      send_latencies(2 % lanes, 8, 3, walk);
      send_latencies(2 % lanes, 9, 2, walk);
      quiesce();
      check_flow_state(2 % lanes, 8);
      check_flow_state(2 % lanes, 9);
      check_flow_bins(2 % lanes, 8);
      if (sb.events_matched - events_before < 8)
        fail($sformatf("thresholds: only %0d events", sb.events_matched - events_before));
    endtask

    // Histograms hold still under freeze, events go on
    task features_freeze();
      longint walk[$];
      int     events_before;
      reg_write(ADDR_CONTROL, 1);
      events_before = sb.events_matched;
      walk = '{40, 1, 40, 1, 3};
      send_latencies(2 % lanes, 8, 3, walk);
      send_source(0, 0, 10);
      quiesce();
      check_flow_bins(2 % lanes, 8);
      check_flow_bins(0, 0);
      if (sb.events_matched == events_before)
        fail("freeze: no events");
      reg_write(ADDR_CONTROL, 0);
      send_latencies(2 % lanes, 8, 3, walk);
      quiesce();
      check_flow_bins(2 % lanes, 8);
    endtask

    task features_clear();
      bit [31:0] data;
      reg_write(lane_base(0), clear_word(3'b101, 0, 8));
      check_flow_bins(0, 8, 7, 4);
      reg_write(lane_base(0), clear_word(3'b000, 1, 0));
      check_flow_bins(0, 0);
      reg_write(lane_base(0), clear_word(3'b010, 1, 0));
      for (int flow = 0; flow < 3; flow++)
        check_flow_bins(0, flow, 7, 2);
      reg_read(hist_addr(0, 1, 31, 31), data);
      reg_read(hist_addr(0, 1, 0, 0), data);
      check_flow_bins(0, 8, 7, 4);
      reg_write(lane_base(1), clear_word(3'b111, 1, 0));
      check_flow_bins(1, 0, 7, 2);
      check_flow_bins(1, 8, 7, 2);
    endtask

    // A flow re-enabled with old state
    task features_reenable();
      bit [31:0] status;
      int        wander_before;
      set_class(1, 2, HZ_90K, gain_word(3, 13), shift_word(8, 6, 16), thresh_word(15, 0, 0, 0, 12, 0));
      set_source(1, 3, HZ_90K, 0, 90, 1_000_000, 1, 64'd11_111_111_111);
      set_flow(1, 3, 1, 2);
      send_source(1, 3, 10);
      quiesce();
      check_flow_state(1, 3);

      // stopped: records change nothing
      set_flow(1, 3, 0, 2);
      send_source(1, 3, 4);
      quiesce();
      check_flow_state(1, 3);

      // re-enabled with a far smaller offset and another class
      wander_before = sb.event_changes[WANDER];
      sources[1][3].delay_ns = 55_555_555;
      set_flow(1, 3, 1, 2);
      reg_read(flow_addr(1, 3, FLOW_STATUS), status);
      send_source(1, 3, 1);
      quiesce();
      reg_read(flow_addr(1, 3, FLOW_STATUS), status);
      if (status[19] || status[15:0] != 0)
        fail($sformatf("re-enabled flow after its first record: status %h", status));
      send_source(1, 3, 6);
      quiesce();
      check_flow_state(1, 3);
      check_flow_bins(1, 3);
      if (sb.event_changes[WANDER] != wander_before)
        fail("re-enabled flow changed a wander alarm");
    endtask

    task features_counters();
      bit [31:0] data;
      longint    stalls;
      longint    first_cycle;
      reg_read(ADDR_REC_COUNT, data);
      reg_read(ADDR_DROP_COUNT, data);

      // records for lanes that are not built never stall the port
      stalls = rec_stall_cycles;
      first_cycle = cycle;
      for (int i = 0; i < 64; i++)
        send(far_record(rng, lanes + (i % (8 - lanes))));
      wait_sent();
      if (rec_stall_cycles != stalls)
        fail($sformatf("records of lanes not built stalled the port for %0d cycles", rec_stall_cycles - stalls));
      quiesce();
      reg_read(ADDR_DROP_COUNT, data);
      reg_read(ADDR_REC_COUNT, data);
      reg_write(ADDR_DROP_COUNT, 32'h1234);
      reg_expect(ADDR_DROP_COUNT, 0);
      reg_write(ADDR_REC_COUNT, 0);
      reg_expect(ADDR_REC_COUNT, 0);
      send_source(0, 0, 3);
      send(make_record(lanes, 1, 0, 0, 1));
      quiesce();
      reg_expect(ADDR_REC_COUNT, 4);
      reg_expect(ADDR_DROP_COUNT, 1);
      reg_expect(ADDR_EVT_DROP_COUNT, 0);
      reg_write(ADDR_EVT_DROP_COUNT, 0);
      reg_expect(ADDR_EVT_DROP_COUNT, 0);
      reg_expect(ADDR_SCRATCH, 32'h5A3C_F069);
    endtask

    task test_features();
      features_registers();
      features_rates();
      features_drift();
      features_video_and_frames();
      features_reorder_restart();
      features_edges();
      features_thresholds();
      features_freeze();
      features_clear();
      features_reenable();
      features_counters();

      // The sign-off command takes at most twelve runs, so this run carries the long silences too.
      test_long_silence();
    endtask

    task random_setup(int flows_on);
      bit [31:0] shift;
      for (int lane = 0; lane < lanes; lane++) begin
        set_class(lane, 0, HZ_90K, gain_word(3, 13), random_shift(16, 30, 8, 8, 20),
                  thresh_word(12, 8, 12, 9, 9, 7));
        set_class(lane, 1, HZ_48K, gain_word(2, 10), random_shift(16, 30, 8, 8, 20),
                  thresh_word(11, 10, 0, 0, 10, 8));
        shift = random_shift(16, 30, 8, 8, 20);
        set_class(lane, 2, HZ_96K, gain_word(4, 15), shift, random_thresh());
        shift = random_shift(16, 30, 8, 8, 20);
        set_class(lane, 3, HZ_90K, gain_word(0, 20), shift, random_thresh());
        for (int flow = 0; flow < flows_on; flow++)
          set_flow(lane, flow, 1, rng.below(4));
      end
    endtask

    // One random register operation. Operations on a flow's or lane's state wait until its records are out of the
    // queues and hold new ones back until the operation is done, so that the model knows their order.
    task random_operation();
      int        kind;
      int        lane;
      int        flow;
      int        class_number;
      bit [31:0] data;
      bit [63:0] rate;
      bit        enable;
      bit        hot;
      int        hot_flow;
      int        engine;
      int        bin;
      int        far_lane;
      longint unsigned hz[3];

      hz = '{HZ_90K, HZ_48K, HZ_96K};
      kind = rng.below(100);
      lane = rng.below(lanes);
      hot = rng.chance(50);
      hot_flow = rng.below(4);
      flow = hot ? hot_flow : rng.below(32);
      class_number = rng.below(4);
      if (kind < 8) begin
        reg_read(class_addr(lane, class_number, rng.below(5)), data);
      end else if (kind < 14) begin
        ctl.lane_blocked[lane] = 1;
        drain_lane(lane);
        case (rng.below(4))
          0: begin
            ctl.class_hz[lane][class_number] = hz[rng.below(3)];
            rate = rate_of(ctl.class_hz[lane][class_number]) + 64'(rng.range(-3, 3));
            set_rate(lane, class_number, rate);
          end
          1: reg_write(class_addr(lane, class_number, GAIN), rng.next32());
          2: reg_write(class_addr(lane, class_number, SHIFT), rng.next32());
          default: reg_write(class_addr(lane, class_number, THRESH), random_thresh());
        endcase
        sb.op_completed(lane, cycle);
        ctl.lane_blocked[lane] = 0;
      end else if (kind < 24) begin
        ctl.flow_blocked[lane][flow] = 1;
        drain_lane(lane, flow);
        enable = !rng.chance(15);
          set_flow(lane, flow, enable, rng.below(4));
        sb.op_completed(lane, cycle);
        ctl.flow_blocked[lane][flow] = 0;
      end else if (kind < 28) begin
        reg_read(flow_addr(lane, flow, FLOW_CONFIG), data);
      end else if (kind < 46) begin
        ctl.flow_blocked[lane][flow] = 1;
        drain_lane(lane, flow);
        case (rng.below(3))
          0: reg_read(flow_addr(lane, flow, 1 + rng.below(3)), data);
          1: check_flow_bins(lane, flow, 1 << rng.below(3), 1);
          default: begin
              engine = rng.below(3);
              reg_read(hist_addr(lane, engine, flow, rng.below(32)), data);
            end
        endcase
        sb.op_completed(lane, cycle);
        ctl.flow_blocked[lane][flow] = 0;
      end else if (kind < 50) begin
        ctl.flow_blocked[lane][flow] = 1;
        drain_lane(lane, flow);
        reg_write(lane_base(lane), clear_word(3'(rng.range(1, 7)), 0, flow));
        sb.op_completed(lane, cycle);
        ctl.flow_blocked[lane][flow] = 0;
      end else if (kind < 51) begin
        ctl.lane_blocked[lane] = 1;
        drain_lane(lane);
        reg_write(lane_base(lane), clear_word(3'(rng.range(1, 7)), 1, 0));
        sb.op_completed(lane, cycle);
        ctl.lane_blocked[lane] = 0;
      end else if (kind < 54) begin
        engine = rng.below(3);
        bin = rng.below(32);
        reg_write(hist_addr(lane, engine, flow, bin), rng.next32());
      end else if (kind < 58) begin
        far_lane = rng.range(lanes, 7);
        engine = rng.below(3);
        bin = rng.below(32);
        if (rng.chance(50))
          reg_write(class_addr(far_lane, class_number, GAIN), rng.next32());
        else
          reg_read(hist_addr(far_lane, engine, flow, bin), data);
      end else if (kind < 66) begin
        reg_write(ADDR_SCRATCH, rng.next32());
      end else if (kind < 74) begin
        reg_read(ADDR_SCRATCH, data);
      end else if (kind < 78) begin
        reg_read(rng.chance(50) ? ADDR_ID : ADDR_CONFIG, data);
      end else if (kind < 80) begin
        reg_read(ADDR_CONTROL, data);
      end else if (kind < 88) begin
        reg_read(rng.chance(50) ? ADDR_REC_COUNT : ADDR_DROP_COUNT, data);
      end else if (kind < 91) begin
        data[15:0] = rng.chance(50) ? ADDR_REC_COUNT : ADDR_DROP_COUNT;
        reg_write(data[15:0], rng.next32());
      end else if (kind < 95) begin
        if (rng.chance(25))
          reg_write(ADDR_EVT_DROP_COUNT, 0);
        else
          reg_read(ADDR_EVT_DROP_COUNT, data);
      end else if (kind < 97) begin
        reg_read(hist_addr(lane, 3, flow, rng.below(32)), data);
      end else begin
        hot = rng.chance(50);
        hot_flow = rng.range(8, 16'h0FFF);
        data = {16'd0, 16'(hot ? hot_flow : rng.range(16'h1800, 16'h7FFF))};
        if (rng.chance(50))
          reg_write(data[15:0], rng.next32());
        else
          reg_read(data[15:0], data);
      end
    endtask

    // Quiet section: freeze, counters and event drops against the model
    task random_quiet_section();
      bit [31:0] data;
      longint    stalls;
      int        lane;
      quiesce();
      reg_read(ADDR_REC_COUNT, data);
      reg_read(ADDR_DROP_COUNT, data);
      reg_read(ADDR_EVT_DROP_COUNT, data);
      if (rng.chance(50)) begin
        reg_write(ADDR_EVT_DROP_COUNT, 0);
        reg_write(ADDR_REC_COUNT, 0);
        reg_write(ADDR_DROP_COUNT, 0);
      end
      reg_write(ADDR_CONTROL, rng.chance(30) ? 32'h1 : 32'h0);
      reg_read(ADDR_CONTROL, data);
      for (int i = 0; i < 2; i++) begin
        lane = rng.below(lanes);
        check_flow_state(lane, rng.below(4));
        lane = rng.below(lanes);
        check_flow_bins(lane, rng.below(4), 7, 1);
      end

      // a burst for lanes that are not built takes one cycle a record
      stalls = rec_stall_cycles;
      for (int i = 0; i < 24; i++)
        send(far_record(rng, rng.range(lanes, 7)));
      wait_sent();
      if (rec_stall_cycles != stalls)
        fail($sformatf("records of lanes not built stalled the port for %0d cycles", rec_stall_cycles - stalls));
    endtask

    task run_random(int operations, int quiet_every);
      bit low;
      bit random_ready;
      int percent;
      ctl.gen_mode = GEN_RANDOM;
      for (int i = 0; i < operations; i++) begin
        low = rng.chance(12);
        random_ready = rng.chance(30);
        percent = rng.range(20, 90);
        if (low) begin
          ctl.evt_mode = EVT_LOW;
        end else if (random_ready) begin
          ctl.evt_mode = EVT_RANDOM;
          ctl.evt_ready_percent = percent;
        end else begin
          ctl.evt_mode = EVT_HIGH;
        end
        random_operation();
        wait_clk(rng.below(40));
        if (quiet_every > 0 && i % quiet_every == quiet_every - 1) begin
          random_quiet_section();
          ctl.gen_mode = GEN_RANDOM;
        end
      end
    endtask

    task test_random();
      ctl.retract_percent = 3;
      random_setup(12);
      run_random(360, 60);
      quiesce();
      reg_write(ADDR_CONTROL, 0);
      for (int lane = 0; lane < lanes; lane++)
        for (int flow = 0; flow < 4; flow++) begin
          check_flow_state(lane, flow);
          check_flow_bins(lane, flow, 7, 1);
        end
      ctl.retract_percent = 0;
    endtask

    // Random rates in every class of every lane, renewed every batch, against arrival times spread over all 64 bits
    task test_product();
      bit [63:0] rates[8][4];
      bit [63:0] inverses[8][4];
      int        flow;
      int        kp;
      int        kd;

      for (int lane = 0; lane < lanes; lane++) begin
        for (int class_number = 0; class_number < 4; class_number++) begin
          // Simulators differ in the order in which they evaluate a call's arguments, so each draw is taken alone.
          kd = rng.range(8, 14);
          kp = rng.range(0, 3);
          reg_write(class_addr(lane, class_number, GAIN), gain_word(kp, kd));
          reg_write(class_addr(lane, class_number, SHIFT), random_shift(14, 18, 3, 0, 0));
          reg_write(class_addr(lane, class_number, THRESH), random_thresh());
        end
        for (flow = 0; flow < 4; flow++)
          set_flow(lane, flow, 1, flow);
      end

      for (int batch = 0; batch < 16; batch++) begin
        for (int lane = 0; lane < lanes; lane++)
          for (int class_number = 0; class_number < 4; class_number++) begin
            rates[lane][class_number] = rng.next64() | 64'd1;
            inverses[lane][class_number] = inverse64(rates[lane][class_number]);
            set_rate(lane, class_number, rates[lane][class_number]);
          end
        for (int i = 0; i < 64; i++)
          for (int lane = 0; lane < lanes; lane++) begin
            flow = rng.below(4);
            send(product_record(lane, flow, rates[lane][flow], inverses[lane][flow]));
          end
        quiesce();
      end

      for (int lane = 0; lane < lanes; lane++)
        for (flow = 0; flow < 4; flow++) begin
          check_flow_state(lane, flow);
          check_flow_bins(lane, flow, flow == 0 ? 7 : 4, 1);
        end
    endtask

    task test_sameflow();
      longint    walk[$];
      bit [31:0] data;
      bit        ok;
      bit [63:0] arrival;
      longint    rq;
      lane_item  ops[$];

      sb.logging = 1;
      for (int lane = 0; lane < 2; lane++) begin
        set_class(lane, 0, HZ_90K, gain_word(2, 9), shift_word(26, 4, 16), thresh_word(4, 3, 9, 7, 0, 0));
        set_class(lane, 1, HZ_90K, gain_word(0, 31), shift_word(32, 0, 16), thresh_word(3, 2, 0, 0, 0, 0));
      end

      // runs of one flow every two cycles, alone and with a second flow between runs
      for (int lane = 0; lane < 2; lane++) begin
        set_source(lane, 5, HZ_90K, 40, 1, 3000, 0, 5_000);
        set_source(lane, 6, HZ_90K, -25, 1, 2500, 0, 3_000);
        set_flow(lane, 5, 1, 0);
        set_flow(lane, 6, 1, 0);
      end
      send_source(0, 5, 60);
      for (int run = 0; run < 20; run++) begin
        send_source(0, 5, 3 + run % 4);
        send_source(0, 6, 1 + run % 2);
      end
      // two lanes in turn, each one record every two cycles
      send_interleaved('{0, 1}, '{5, 5}, 80);
      send_interleaved('{0, 1, 0, 1}, '{5, 6, 6, 5}, 30);
      quiesce();
      for (int lane = 0; lane < 2; lane++)
        for (int flow = 5; flow < 7; flow++) begin
          check_flow_state(lane, flow);
          check_flow_bins(lane, flow);
        end

      // one bin twice, then adjacent bins of one word, in consecutive frames
      set_flow(0, 9, 1, 1);
      arrival = stim_arrival[0][9];
      walk = '{0, 2048, 2048, 2048, 4096, 2048, 4096, 2, 3, 2, 3, -1, -2, 1, 0, 1, 16384, 8192};
      send_latencies(0, 9, 1, walk);
      walk = '{0, 2048, 6144, 8192, 8193, 8195, 8191, 8192};
      send_latencies(0, 9, 1, walk);
      quiesce();
      check_flow_bins(0, 9, 7, 32);

      // a host read of the neighbour bin in the frames around a record of bin 12
      for (int offset = 0; offset < 16; offset++) begin
        host_begin(0, hist_addr(0, LATENCY, 9, 13), 0);
        wait_raised();
        wait_clk(offset);
        send(latency_record(0, 9, arrival, 1, 2048));
        host_finish(data, ok);
        account(0, hist_addr(0, LATENCY, 9, 13), 0, data);
        sb.op_completed(0, cmd_ack_cycle);
        quiesce();
      end

      // a read of the bin itself racing the record
      for (int offset = 0; offset < 16; offset++) begin
        sb.hold[0] = 1;
        host_begin(0, hist_addr(0, LATENCY, 9, 12), 0);
        wait_raised();
        rq = cmd_rq_cycle;
        wait_clk(offset);
        send(latency_record(0, 9, arrival, 1, 2048));
        host_finish(data, ok);
        ops = '{sb.make_op(0, hist_addr(0, LATENCY, 9, 12), data)};
        resolve_race(0, 9, ops, rq, cmd_ack_cycle, $sformatf("bin read at offset %0d", offset));
      end

      // an initialisation followed at once by records of the flow
      for (int offset = 0; offset < 14; offset++) begin
        sb.hold[0] = 1;
        host_begin(1, flow_addr(0, 5, FLOW_CONFIG), 32'h1);
        wait_raised();
        rq = cmd_rq_cycle;
        wait_clk(offset);
        send_source(0, 5, 2);
        host_finish(data, ok);
        ops = '{sb.make_op(1, flow_addr(0, 5, FLOW_CONFIG), 32'h1)};
        resolve_race(0, 5, ops, rq, cmd_ack_cycle, $sformatf("initialisation at offset %0d", offset));
      end
      sb.logging = 0;
    endtask

    task resolve_race(int lane, int flow, lane_item ops[$], longint rq, longint ack, string what,
                                int before_margin = 9);
      longint       bounds[$];
      int           low;
      int           high;
      int           count;
      bit           valid[$];
      mfta_model    copies[$];
      bit [63:0]    events[$];
      bit [63:0]    seen[$];
      bit [15:0]    probes[$];
      bit [31:0]    values[$];
      bit [31:0]    data;
      bit [31:0]    first_value;
      bit           ok;
      bit           differs;
      bit [15:0]    addr;
      int           chosen;
      string        orders;

      // the held records may take longer than the bound when they need long-gap steps, so the race cases avoid them
      wait_sent();
      held_bounds(lane, bounds);
      count = sb.held[lane].size();
      low = 0;
      while (low < count && bounds[low] <= rq - before_margin)
        low++;
      high = 0;
      while (high < count && sb.held[lane][high].cycle <= ack)
        high++;
      if (high < low)
        high = low;

      // every record's events out of the block
      ctl.gen_mode = GEN_NONE;
      ctl.evt_mode = EVT_HIGH;
      drain_lane(lane);
      wait_clk(40);
      while (evt_valid_seen)
        wait_clk(1);
      wait_clk(20);
      seen = sb.observed[lane];

      // orders the interface allows, and those that also give the events seen
      for (int position = 0; position <= count; position++) begin
        copies.push_back(sb.clone());
        valid.push_back(replay_branch(copies[position], lane, position, ops, events));
        if (!same_events(events, seen))
          valid[position] = 0;
      end

      // read back what tells the remaining orders apart
      for (int reg_index = 0; reg_index < 4 + 96; reg_index++) begin
        addr = (reg_index < 4) ? flow_addr(lane, flow, reg_index) :
               hist_addr(lane, (reg_index - 4) / 32, flow, (reg_index - 4) % 32);
        differs = 0;
        first_value = 0;
        chosen = -1;
        for (int position = low; position <= high; position++) begin
          if (!valid[position])
            continue;
          if (chosen < 0) begin
            first_value = copies[position].reg_read(addr);
            chosen = position;
          end else if (copies[position].reg_read(addr) != first_value) begin
            differs = 1;
          end
        end
        if (differs || reg_index == FLOW_STATUS) begin
          host_begin(0, addr, 0);
          host_finish(data, ok);
          probes.push_back(addr);
          values.push_back(data);
        end
      end

      chosen = -1;
      orders = "";
      for (int position = 0; position <= count; position++) begin
        ok = valid[position];
        foreach (probes[i])
          if (copies[position].reg_read(probes[i]) !== values[i])
            ok = 0;
        if (ok) begin
          orders = {orders, $sformatf(" %0d", position)};
          if (chosen < 0 && position >= low && position <= high)
            chosen = position;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("%s: lane %0d flow %0d, no order of the %0d held records fits (allowed %0d to %0d records before the operation, fitting:%s)",
                       what, lane, flow, count, low, high, orders.len() > 0 ? orders : " none"));
        chosen = low;
      end
      race_orders[chosen - low < 3 ? chosen - low : 3]++;
      sb.release_hold(lane, chosen, ops);
      sb.op_completed(lane, ack);
      foreach (probes[i])
        sb.lane_access(lane, 0, probes[i], values[i]);
      quiesce();
    endtask

    // One racing operation against records of one flow, sent at an offset from the request
    task race_trial(int lane, int flow, bit we, bit [15:0] addr, bit [31:0] wdata, int offset, int count,
                              int spacing, string what, int before_margin = 9);
      bit [31:0] data;
      bit        ok;
      longint    rq;
      lane_item  ops[$];
      sb.checkpoint();
      if (offset < 0) begin
        sb.hold[lane] = 1;
        for (int i = 0; i < count; i++)
          send(source_record(lane, flow), i == 0 ? 0 : spacing);
        wait_clk(-offset);
        host_begin(we, addr, wdata);
        wait_raised();
      end else begin
        sb.hold[lane] = 1;
        host_begin(we, addr, wdata);
        wait_raised();
        wait_clk(offset);
        for (int i = 0; i < count; i++)
          send(source_record(lane, flow), i == 0 ? 0 : spacing);
      end
      rq = cmd_rq_cycle;
      host_finish(data, ok);
      if (!ok)
        fail("racing access aborted");
      ops = '{sb.make_op(we, addr, we ? wdata : data)};
      resolve_race(lane, flow, ops, rq, cmd_ack_cycle, what, before_margin);
    endtask

    task test_races();
      bit [31:0] data;
      int        offset;

      sb.logging = 1;
      set_class(0, 0, HZ_90K, gain_word(2, 10), shift_word(24, 5, 16), thresh_word(9, 6, 0, 0, 0, 0));
      set_class(0, 1, HZ_48K, gain_word(3, 12), shift_word(22, 4, 14), thresh_word(0, 0, 8, 5, 0, 0));
      set_source(0, 1, HZ_90K, 30, 1, 4000, 0, 20_000);
      set_flow(0, 1, 1, 0);
      send_source(0, 1, 30);
      quiesce();

      // reads of a bin and of the state, a clear, an initialisation and class writes, each racing records
      for (int trial = 0; trial < 30; trial++) begin
        offset = trial % 10 - 5;
        case (trial / 10)
          0: race_trial(0, 1, 0, hist_addr(0, LATENCY, 1, 5 + rng.below(4)), 0, offset, 4, 3, "bin read");
          1: race_trial(0, 1, 0, flow_addr(0, 1, 1 + rng.below(3)), 0, offset, 3, 1, "state read");
          default: race_trial(0, 1, 1, lane_base(0), clear_word(3'b111, 0, 1), offset, 4, 2, "flow clear");
        endcase
      end
      for (int trial = 0; trial < 24; trial++) begin
        offset = trial % 8 - 4;
        case (trial / 8)
          0: race_trial(0, 1, 1, flow_addr(0, 1, FLOW_CONFIG), rng.chance(80) ? 32'h1 : 32'h0, offset, 3, 2,
                        "flow configuration");
          1: race_trial(0, 1, 1, class_addr(0, 0, GAIN), random_gain(), offset, 3, 2,
                        "gain write");
          default: race_trial(0, 1, 1, class_addr(0, 0, THRESH), thresh_word(rng.range(5, 10), 4, 6, 3, 0, 0), offset,
                              3, 2, "threshold write");
        endcase
        reg_write(flow_addr(0, 1, FLOW_CONFIG), 32'h1);
      end
      for (int trial = 0; trial < 8; trial++) begin
        reg_write(class_addr(0, 0, RATE_LO), rate_of(HZ_90K + 1)[31:0] + 32'(trial));
        race_trial(0, 1, 1, class_addr(0, 0, RATE_HI), rate_of(HZ_90K + 1)[63:32], trial % 8 - 4, 3, 2, "rate write");
        race_trial(0, 1, 1, class_addr(0, 0, SHIFT), random_shift(20, 28, 8, 12, 18),
                   trial % 8 - 4, 3, 2, "shift write");
      end

      // rate writes and reads on lane 1 against its own records, every record with its own RTP timestamp
      set_class(1, 1, HZ_48K, gain_word(3, 12), shift_word(22, 4, 14), thresh_word(0, 0, 8, 5, 0, 0));
      set_source(1, 4, HZ_48K, 20, 1, 4000, 1, 20_000);
      set_flow(1, 4, 1, 1);
      send_source(1, 4, 6);
      quiesce();
      for (int trial = 0; trial < 8; trial++) begin
        reg_write(class_addr(1, 1, RATE_LO), rate_of(HZ_48K + 1 + trial)[31:0]);
        race_trial(1, 4, 1, class_addr(1, 1, RATE_HI), rate_of(HZ_48K + 1 + trial)[63:32], trial - 4, 3, 2,
                   "lane 1 rate write");
        race_trial(1, 4, 0, class_addr(1, 1, trial % 2 ? RATE_LO : RATE_HI), 0, 3 - trial, 3, 2, "lane 1 rate read");
      end
      for (int trial = 0; trial < 4; trial++)
        race_trial(1, 4, 1, class_addr(1, 1, RATE_LO), rng.next32(), trial * 2 - 4, 3, 2, "lane 1 rate holding write");
      set_rate(1, 1, rate_of(HZ_48K));

      // a whole-lane clear holds the queue behind 512 clear words
      for (int trial = 0; trial < 2; trial++)
        race_trial(0, 1, 1, lane_base(0), clear_word(trial ? 3'b101 : 3'b111, 1, 0), trial * 6 - 3, 4, 2,
                   "lane clear");

      // freeze against records: a wider window, since the control register crosses without the lane
      for (int trial = 0; trial < 8; trial++)
        race_trial(0, 1, 1, ADDR_CONTROL, trial % 2 ? 32'h0 : 32'h1, trial % 8 - 6, 4, 2, "freeze", 30);
      reg_write(ADDR_CONTROL, 0);

      // counters read and cleared under traffic, checked against their windows
      set_source(1, 2, HZ_90K, 0, 1, 3000, 0, 2000);
      set_flow(1, 2, 1, 0);
      set_class(1, 0, HZ_90K, gain_word(3, 13), shift_word(8, 0, 16), thresh_word(10, 10, 0, 0, 0, 0));
      for (int trial = 0; trial < 12; trial++) begin
        for (int i = 0; i < 40; i++)
          if (i % 3 == 0)
            send(make_record(lanes + i % (8 - lanes), i, 0, 0, 1), i % 2);
          else
            send(source_record(1, 2), i % 2);
        if (trial % 4 == 3)
          ctl.evt_mode = EVT_LOW;
        wait_clk(trial * 3);
        case (trial % 6)
          0: reg_read(ADDR_REC_COUNT, data);
          1: reg_read(ADDR_DROP_COUNT, data);
          2: reg_write(ADDR_REC_COUNT, 0);
          3: reg_write(ADDR_DROP_COUNT, 0);
          4: reg_read(ADDR_EVT_DROP_COUNT, data);
          default: reg_write(ADDR_EVT_DROP_COUNT, 0);
        endcase
        reg_read(ADDR_REC_COUNT, data);
        ctl.evt_mode = EVT_HIGH;
        wait_sent();
      end
      quiesce();
      reg_read(ADDR_REC_COUNT, data);
      reg_read(ADDR_DROP_COUNT, data);
      $display("race orders: %0d at the earliest allowed place, %0d one later, %0d two later, %0d further",
               race_orders[0], race_orders[1], race_orders[2], race_orders[3]);
      sb.logging = 0;
    endtask

    // Every flow of every lane steps by +100 us and back, records at the eight-port rate
    task step_all_flows(int phase_rounds, bit hold_ready_low);
      int index;
      index = 0;
      for (int round = 0; round < phase_rounds; round++) begin
        if (round == 3 || round == 6)
          for (int lane = 0; lane < lanes; lane++)
            for (int flow = 0; flow < 32; flow++)
              sources[lane][flow].delay_ns += (round == 3) ? 100_000 : -100_000;
        for (int flow = 0; flow < 32; flow++)
          for (int lane = 0; lane < lanes; lane++) begin
            send(source_record(lane, flow), (index % 12 == 11) ? 1 : 0);
            index++;
          end
        if (round == 2 && hold_ready_low) begin
          wait_sent();
          ctl.evt_mode = EVT_LOW;
        end
        if (round == 5 && hold_ready_low) begin
          wait_sent();
          wait_clk(60);
          ctl.log_events = 1;
          ctl.evt_mode = EVT_HIGH;
        end
      end
      wait_sent();
      wait_clk(100);
      ctl.evt_mode = EVT_HIGH;
      if (hold_ready_low)
        check_round_robin();
      quiesce();
    endtask

    // Full queues drain one event a cycle, each lane once in every run of as many events as lanes
    task check_round_robin();
      int  count;
      bit  seen[8];
      count = 6 * lanes;
      ctl.log_events = 0;
      if (event_log_lane.size() < count) begin
        fail($sformatf("only %0d events after evt_ready rose on full queues", event_log_lane.size()));
        return;
      end
      for (int i = 1; i < count; i++)
        if (event_log_cycle[i] != event_log_cycle[i - 1] + 1)
          fail($sformatf("full queues: no event in cycle %0d", event_log_cycle[i - 1] + 1));
      for (int start = 0; start + lanes <= count; start++) begin
        seen = '{default: 0};
        for (int i = start; i < start + lanes; i++) begin
          if (seen[event_log_lane[i]])
            fail($sformatf("full queues: lane %0d served twice in %0d events from cycle %0d", event_log_lane[i], lanes,
                           event_log_cycle[start]));
          seen[event_log_lane[i]] = 1;
        end
      end
      event_log_lane.delete();
      event_log_cycle.delete();
    endtask

    task check_alarms_against_events();
      bit [31:0] status;
      for (int lane = 0; lane < lanes; lane++)
        for (int flow = 0; flow < 32; flow++) begin
          reg_read(flow_addr(lane, flow, FLOW_STATUS), status);
          if (status[18:16] != sb.event_alarms[lane][flow])
            fail($sformatf("lane %0d flow %0d: alarms %b, the last event carried %b", lane, flow, status[18:16],
                           sb.event_alarms[lane][flow]));
        end
    endtask

    task test_events();
      bit [31:0] data;
      int        dropped;
      for (int lane = 0; lane < lanes; lane++) begin
        set_class(lane, 0, HZ_90K, gain_word(0, 31), shift_word(32, 0, 16), thresh_word(3, 2, 0, 0, 5, 5));
        for (int flow = 0; flow < 32; flow++) begin
          set_source(lane, flow, HZ_90K, 0, 90, 1_000_000, 1, 100_000);
          set_flow(lane, flow, 1, 0);
        end
      end

      // ready high: the round-robin share carries one event a record
      step_all_flows(9, 0);
      reg_expect(ADDR_EVT_DROP_COUNT, 0);
      if (sb.events_dropped != 0)
        fail($sformatf("%0d events dropped with evt_ready high at the eight-port rate", sb.events_dropped));
      if (sb.events_matched < 4 * 32 * lanes)
        fail($sformatf("only %0d events from %0d flows", sb.events_matched, 32 * lanes));
      check_alarms_against_events();

      // ready low through the steps: queues fill, events drop, alarms stay, lost flags follow
      step_all_flows(9, 1);
      reg_read(ADDR_EVT_DROP_COUNT, data);
      dropped = sb.events_dropped;
      if (dropped == 0 || sb.lost_seen == 0)
        fail($sformatf("ready held low: %0d events dropped, %0d lost flags", dropped, sb.lost_seen));
      check_alarms_against_events();

      // random ready
      ctl.evt_mode = EVT_RANDOM;
      ctl.evt_ready_percent = 30;
      step_all_flows(9, 0);
      reg_read(ADDR_EVT_DROP_COUNT, data);
      check_alarms_against_events();
      reg_write(ADDR_EVT_DROP_COUNT, 0);
      reg_expect(ADDR_EVT_DROP_COUNT, 0);
      $display("events: %0d matched, %0d dropped, %0d lost flags", sb.events_matched, sb.events_dropped, sb.lost_seen);
    endtask

    // Asserts rst_n at the next falling edge for `length` cycles, and forgets the lane state with it
    task core_reset_assert(int length, output longint released);
      ctl.rst_cmd = 0;
      wait_clk(1);
      reset_scoreboard();
      for (int i = 1; i < length; i++) begin
        wait_clk(1);
        if (rec_ready_seen || evt_valid_seen)
          fail($sformatf("rst_n low for %0d cycles: rec_ready %b evt_valid %b", i, rec_ready_seen, evt_valid_seen));
      end
      ctl.rst_cmd = 1;
      wait_clk(1);
      released = cycle;
    endtask

    task reg_reset_assert(int length);
      ctl.reg_rst_cmd = 0;
      wait_reg(length);
      ctl.reg_rst_cmd = 1;
    endtask

    // Both resets at their minimum lengths, overlapping
    task both_resets();
      fork
        reg_reset_assert(2);
        core_reset_assert(4, core_released);
      join
    endtask

    // Reset values of the global registers, of every class register, of the state of the first `flows` flows of
    // each lane, and of the first and last words of every memory. Each flow's and class's entry is a register of
    // its own, so every entry that carried traffic before the reset is read.
    task check_reset_values(int flows);
      reg_expect(ADDR_SCRATCH, 0);
      reg_expect(ADDR_CONTROL, 0);
      reg_expect(ADDR_EVT_DROP_COUNT, 0);
      reg_expect(ADDR_ID, ID_SPEC);
      for (int lane = 0; lane < lanes; lane++) begin
        for (int class_number = 0; class_number < 4; class_number++)
          for (int offset = RATE_LO; offset <= THRESH; offset++)
            reg_expect(class_addr(lane, class_number, offset), 0);
        for (int flow = 0; flow < flows; flow++) begin
          reg_expect(flow_addr(lane, flow, FLOW_CONFIG), 0);
          reg_expect(flow_addr(lane, flow, PHASE_HI), 0);
          reg_expect(flow_addr(lane, flow, PHASE_LO), 0);
          reg_expect(flow_addr(lane, flow, FLOW_STATUS), STATUS_RESET);
        end
        reg_expect(flow_addr(lane, rng.below(32), FLOW_STATUS), STATUS_RESET);
        for (int engine = 0; engine < 3; engine++) begin
          reg_expect(hist_addr(lane, engine, 0, rng.below(2)), 0);
          reg_expect(hist_addr(lane, engine, 31, 30 + rng.below(2)), 0);
        end
      end
    endtask

    // rst_n placed in each cycle of an access. The access completes with the value from before the reset when its
    // acknowledge comes before the memories are cleared, otherwise it is served again with the value after it.
    task core_reset_sweep(bit we, bit [15:0] addr, int length, int stride, int offsets);
      bit [31:0] old_value;
      bit [31:0] value;
      bit [31:0] data;
      bit        ok;
      longint    released;
      for (int offset = 0; offset < offsets; offset += stride) begin
        value = rng.next32() | 32'h1;
        data = rng.next32();
        if (addr == ADDR_SCRATCH)
          reg_write(ADDR_SCRATCH, we ? data : value);
        else
          set_flow(1, 3, 1, 2);
        old_value = sb.model.reg_read(addr);
        host_begin(we, addr, value);
        wait_raised();
        wait_clk(offset);
        core_reset_assert(length, released);
        wait_ready(released);
        host_finish(data, ok);
        if (!ok)
          fail("access lost at a core reset");
        if (cmd_ack_cycle < clear_end_cycle) begin
          if (!we && data !== old_value)
            fail($sformatf("rst_n at offset %0d: read of %h acknowledged before the clear returned %h, before the reset %h",
                           offset, addr, data, old_value));
          if (we)
            reg_expect(addr, 0);
        end else begin
          if (cmd_ack_cycle < clear_end_cycle + 3)
            fail("access served before the clear ended");
          if (!we && data !== sb.model.reg_read(addr))
            fail($sformatf("rst_n at offset %0d: read of %h served after the reset returned %h", offset, addr, data));
          if (we) begin
            sb.model_write(addr, value);
            reg_expect(addr, value);
          end
        end
        core_sweep_outcomes[cmd_ack_cycle < clear_end_cycle]++;
      end
    endtask

    // Length of an access from the request to the acknowledge falling, in clk cycles
    task access_length(bit [15:0] addr, output int length);
      bit [31:0] data;
      bit        ok;
      longint    start;
      host_begin(0, addr, 0);
      wait_raised();
      start = cycle;
      host_finish(data, ok);
      account(0, addr, 0, data);
      length = int'(cycle - start) + 2;
    endtask

    // Every bin of one flow in each engine of every lane
    task read_flow_all_bins(int flow);
      bit [31:0] data;
      for (int lane = 0; lane < lanes; lane++)
        for (int engine = 0; engine < 3; engine++)
          for (int bin = 0; bin < 32; bin++)
            reg_read(hist_addr(lane, engine, flow, bin), data);
    endtask

    // rst_n in each cycle of the histogram read-modify-write of one record a lane. The flows then carry traffic
    // again and every bin of them is read, so a count that the cut write left behind the clear would show.
    task core_reset_in_engines();
      longint released;
      ctl.gen_mode = GEN_NONE;
      for (int offset = 10; offset < 18; offset++) begin
        for (int lane = 0; lane < lanes; lane++) begin
          set_class(lane, 0, HZ_90K, gain_word(3, 13), shift_word(20, 2, 12), 0);
          set_source(lane, 5, HZ_90K, 30, 1, 4000, 1, 20_000 + 3000 * lane);
          set_flow(lane, 5, 1, 0);
          send_source(lane, 5, 2);
        end
        quiesce();

        // one tracked record a lane, the reset while its engines are busy
        for (int lane = 0; lane < lanes; lane++)
          send(source_record(lane, 5));
        wait_sent();
        wait_clk(offset);
        core_reset_assert(4, released);
        wait_ready(released);

        for (int lane = 0; lane < lanes; lane++) begin
          set_class(lane, 0, HZ_90K, gain_word(3, 13), shift_word(20, 2, 12), 0);
          set_flow(lane, 5, 1, 0);
          send_source(lane, 5, 3);
        end
        quiesce();
        read_flow_all_bins(5);
      end
    endtask

    task test_core_reset();
      longint    released;
      bit [31:0] data;
      bit        ok;
      int        length;

      // mid-traffic, then a histogram read of a last cleared word in the first cycle after the reset
      random_setup(8);

      // every flow of every lane holds state before the reset
      for (int lane = 0; lane < lanes; lane++)
        for (int flow = 8; flow < 32; flow++)
          set_flow(lane, flow, 1, rng.below(4));
      for (int round = 0; round < 2; round++)
        for (int flow = 0; flow < 32; flow++)
          for (int lane = 0; lane < lanes; lane++)
            send(source_record(lane, flow));
      wait_sent();

      ctl.gen_mode = GEN_RANDOM;
      ctl.evt_mode = EVT_RANDOM;
      ctl.evt_ready_percent = 70;
      run_random(30, 0);
      wait_clk(rng.below(50));
      core_reset_assert(6, released);
      host_begin(0, hist_addr(lanes - 1, 2, 31, 31), 0);
      wait_ready(released);
      host_finish(data, ok);
      if (!ok || data !== 0)
        fail($sformatf("first read after the core reset returned %h", data));
      if (cmd_ack_cycle < clear_end_cycle)
        fail("access served before the memory clear ended");
      account(0, hist_addr(lanes - 1, 2, 31, 31), 0, data);
      ctl.evt_mode = EVT_HIGH;
      check_reset_values(32);

      // traffic goes on after the reset, as after power-up
      quiesce();
      random_setup(6);
      run_random(30, 0);
      quiesce();

      core_reset_in_engines();

      // reset during an access to the core register file, then to a lane register
      ctl.gen_mode = GEN_NONE;
      access_length(ADDR_SCRATCH, length);
      core_reset_sweep(0, ADDR_SCRATCH, 6, 1, length);
      access_length(flow_addr(1, 3, FLOW_CONFIG), length);
      core_reset_sweep(0, flow_addr(1, 3, FLOW_CONFIG), 6, 2, length);
      $display("core reset sweeps: %0d served again after the reset, %0d completed before it", core_sweep_outcomes[0],
               core_sweep_outcomes[1]);
    endtask

    // reg_rst_n in each register-side cycle of a write: the write takes effect or not, and once the core has
    // certainly taken it, it must
    task reg_reset_sweep(int length, int offsets);
      bit [31:0] value;
      bit [31:0] old_value;
      bit [31:0] data;
      bit        ok;
      for (int offset = 0; offset < offsets; offset++) begin
        old_value = sb.model.reg_read(ADDR_SCRATCH);
        value = rng.next32();
        host_begin(1, ADDR_SCRATCH, value);
        wait_raised();
        wait_reg(offset);
        reg_reset_assert(length);
        host_finish(data, ok);
        host_begin(0, ADDR_SCRATCH, 0);
        host_finish(data, ok);
        if (data === value)
          sb.model_write(ADDR_SCRATCH, value);
        else if (data !== old_value || offset >= 4)
          fail($sformatf("reg_rst_n %0d cycles into a write of %h: SCRATCH reads %h, before %h", offset, value, data,
                         old_value));
        account(0, ADDR_SCRATCH, 0, data);

        // a read cut short, then a read in the first cycle after the reset
        host_begin(0, class_addr(0, 1, GAIN), 0);
        wait_raised();
        wait_reg(offset);
        ctl.reg_rst_cmd = 0;
        wait_reg(length - 1);
        host_finish(data, ok);
        host_begin(0, class_addr(0, 1, SHIFT), 0);
        wait_reg(1);
        ctl.reg_rst_cmd = 1;
        host_finish(data, ok);
        if (!ok)
          fail("read after reg_rst_n aborted");
        account(0, class_addr(0, 1, SHIFT), 0, data);
      end
    endtask

    task test_reg_reset();
      bit [31:0] data;
      bit [31:0] value;
      bit        ok;
      longint    rq;
      int        lane;

      // a slow host, which keeps the request up to eight cycles past the acknowledge
      ctl.req_hold_max = 8;
      random_setup(8);
      ctl.gen_mode = GEN_RANDOM;
      run_random(20, 0);

      // alone in mid-traffic, with an access in the first cycle after it
      ctl.reg_rst_cmd = 0;
      wait_reg(3);
      host_begin(0, ADDR_SCRATCH, 0);
      wait_reg(1);
      ctl.reg_rst_cmd = 1;
      host_finish(data, ok);
      if (!ok)
        fail("access after reg_rst_n aborted");
      account(0, ADDR_SCRATCH, 0, data);
      run_random(10, 0);

      // in each cycle of a write and of a read, traffic on
      reg_reset_sweep(3, 10);

      // in the cycle after the request, at several phases of the two clocks, so that the request also falls in
      // the cycle in which the core starts the access
      for (int phase = 0; phase < 8; phase++) begin
        wait_clk(phase);
        reg_reset_sweep(2, 1);
      end

      // during a whole-lane clear; the next write must be served on its own after the clear
      lane = lanes - 1;
      ctl.lane_blocked[lane] = 1;
      drain_lane(lane);
      host_begin(1, lane_base(lane), clear_word(3'b111, 1, 0));
      wait_raised();
      rq = cmd_rq_cycle;
      wait_clk(300);
      ctl.reg_rst_cmd = 0;
      wait_reg(3);
      host_finish(data, ok);
      if (ok)
        fail("whole-lane clear acknowledged within 300 cycles");
      value = rng.next32();
      host_begin(1, ADDR_SCRATCH, value);
      wait_reg(1);
      ctl.reg_rst_cmd = 1;
      host_finish(data, ok);
      if (!ok)
        fail("write after reg_rst_n aborted");
      if (cmd_ack_cycle < rq + 1024)
        fail($sformatf("write after reg_rst_n acknowledged %0d cycles after the clear began, before it ended",
                       cmd_ack_cycle - rq));
      sb.lane_access(lane, 1, lane_base(lane), clear_word(3'b111, 1, 0));
      sb.op_completed(lane, cmd_ack_cycle);
      account(1, ADDR_SCRATCH, value, 0);
      reg_expect(ADDR_SCRATCH, value);
      ctl.lane_blocked[lane] = 0;
      run_random(20, 0);
      quiesce();
      for (int flow = 0; flow < 4; flow++) begin
        check_flow_bins(lane, flow, 7, 1);
        check_flow_state(lane, flow);
      end
    endtask

    // Random start state: traffic and register activity stopped at a random point
    task random_start();
      ctl.evt_mode = EVT_RANDOM;
      ctl.evt_ready_percent = rng.range(40, 100);
      ctl.gen_mode = GEN_RANDOM;
      run_random(rng.range(4, 16), 0);
      wait_clk(rng.below(200));
    endtask

    task test_reset_min();
      longint    released;
      bit [31:0] data;
      bit [31:0] value;
      bit [31:0] old_value;
      bit        ok;
      int        length;

      // rst_n alone at four cycles, with a write in flight
      random_setup(8);
      random_start();
      value = rng.next32();
      host_begin(1, ADDR_SCRATCH, value);
      wait_raised();
      wait_clk(rng.below(12));
      core_reset_assert(4, released);
      wait_ready(released);
      host_finish(data, ok);
      if (cmd_ack_cycle < clear_end_cycle) begin
        reg_expect(ADDR_SCRATCH, 0);
      end else begin
        sb.model_write(ADDR_SCRATCH, value);
        reg_expect(ADDR_SCRATCH, value);
      end
      reg_write(ADDR_SCRATCH, 0);
      check_reset_values(4);

      // reg_rst_n alone at two cycles: the core keeps its state and the traffic goes on
      quiesce();
      random_setup(8);
      random_start();
      old_value = sb.model.reg_read(ADDR_SCRATCH);
      value = rng.next32();
      host_begin(1, ADDR_SCRATCH, value);
      wait_raised();
      wait_reg(rng.below(6));
      reg_reset_assert(2);
      host_finish(data, ok);
      host_begin(0, ADDR_SCRATCH, 0);
      host_finish(data, ok);
      if (data === value)
        sb.model_write(ADDR_SCRATCH, value);
      else if (data !== old_value)
        fail($sformatf("SCRATCH reads %h after reg_rst_n, neither %h nor %h", data, old_value, value));
      account(0, ADDR_SCRATCH, 0, data);
      run_random(10, 0);
      quiesce();
      for (int lane = 0; lane < lanes; lane++) begin
        check_flow_state(lane, rng.below(4));
        check_flow_bins(lane, rng.below(4), 7, 1);
      end

      // both together: the write in flight is forgotten on both sides
      random_start();
      host_begin(1, ADDR_SCRATCH, rng.next32() | 32'h1);
      wait_raised();
      wait_reg(rng.below(5));
      both_resets();
      host_finish(data, ok);
      wait_ready(core_released);
      reg_expect(ADDR_SCRATCH, 0);
      check_reset_values(4);

      // each cycle of a read and of a write, at the minimum lengths
      ctl.gen_mode = GEN_NONE;
      ctl.evt_mode = EVT_HIGH;
      access_length(ADDR_SCRATCH, length);
      core_reset_sweep(0, ADDR_SCRATCH, 4, 1, length);
      core_reset_sweep(1, ADDR_SCRATCH, 4, 2, length);
      reg_reset_sweep(2, 8);
      for (int offset = 0; offset < length; offset += 3) begin
        reg_write(ADDR_SCRATCH, 32'h0000_00FF);
        host_begin(1, ADDR_SCRATCH, 32'hABCD_0000 | 32'(offset));
        wait_raised();
        wait_clk(offset);
        both_resets();
        host_finish(data, ok);
        wait_ready(core_released);
        reg_expect(ADDR_SCRATCH, 0);
      end
      $display("core reset sweeps: %0d served again after the reset, %0d completed before it", core_sweep_outcomes[0],
               core_sweep_outcomes[1]);
    endtask

    task kind_levels(int set_level, int clear_level);
      for (int lane = 0; lane < lanes; lane++)
        for (int kind = 0; kind < 3; kind++) begin
          reg_write(class_addr(lane, kind, THRESH), kind_thresh(kind, set_level, clear_level));
          off_set[lane][kind] = set_level;
          off_clear[lane][kind] = clear_level;
        end
    endtask

    function void off_report(string what, int errors_before);
      int errors;
      errors = sb.errors + bench_errors - errors_before;
      if (errors == 0)
        $display("alarm_off: %s: as the rule gives", what);
      else
        $display("alarm_off: %s: %0d errors", what, errors);
    endfunction

    // One record for the flow of each kind of each group in every lane, then every flow's alarm bits and events
    // against the model and against the rule. `distinct` names the kinds whose sample must give another alarm bit
    // by the rule of release 1.1, so that a case which does not tell the rules apart fails.
    task off_step(string what, int groups[$], int level, bit [2:0] distinct, bit first = 0);
      int        flow;
      int        sample;
      int        errors_before;
      int        count;
      bit        old_rule;
      bit [2:0]  expected[8][32];
      int        samples[8][32];
      int        events[8][32];
      bit [2:0]  changed;
      bit [31:0] status;
      bit [63:0] word;

      errors_before = sb.errors + bench_errors;
      for (int lane = 0; lane < lanes; lane++)
        foreach (groups[group])
          for (int kind = 0; kind < 3; kind++) begin
            flow = groups[group] + kind;
            sample = level;
            if (first)
              sample = (kind == LATENCY) ? 0 : -1;
            samples[lane][flow] = sample;
            events[lane][flow] = sb.flow_events[lane][flow];
            expected[lane][flow] = off_alarms[lane][flow];
            if (!ctl.flow_config_shadow[lane][flow][0]) begin
              send(off_record(lane, flow, kind, level, 0, 1));
              continue;
            end
            if (sample >= 0) begin
              expected[lane][flow][kind] = rule_alarm(off_alarms[lane][flow][kind], sample, off_set[lane][kind],
                                                      off_clear[lane][kind], 1);
              old_rule = rule_alarm(off_alarms[lane][flow][kind], sample, off_set[lane][kind], off_clear[lane][kind], 0);
              if ((expected[lane][flow][kind] != old_rule) != distinct[kind])
                fail($sformatf("bench error: %s, lane %0d flow %0d: a %s sample at level %0d gives %0d by both rules",
                               what, lane, flow, kind_names[kind], sample, old_rule));
            end
            send(off_record(lane, flow, kind, level, first));
          end
      quiesce();

      // the lane's first event after a drop carries lost
      for (int lane = 0; lane < lanes; lane++)
        foreach (groups[group])
          for (int kind = 0; kind < 3; kind++) begin
            flow = groups[group] + kind;
            reg_read(flow_addr(lane, flow, FLOW_STATUS), status);
            if (status[18:16] != expected[lane][flow])
              fail($sformatf("%s, lane %0d flow %0d (%s): alarms %b, the rule gives %b", what, lane, flow,
                             kind_names[kind], status[18:16], expected[lane][flow]));
            if (sb.model.alarms[sb.model.flow_index(lane, flow)] != expected[lane][flow])
              fail($sformatf("%s, lane %0d flow %0d (%s): the model gives alarms %b, the rule %b", what, lane, flow,
                             kind_names[kind], sb.model.alarms[sb.model.flow_index(lane, flow)],
                             expected[lane][flow]));
            changed = expected[lane][flow] ^ off_alarms[lane][flow];
            count = sb.flow_events[lane][flow] - events[lane][flow];
            if (count != int'(changed != 0)) begin
              fail($sformatf("%s, lane %0d flow %0d (%s): %0d events, the rule gives %0d", what, lane, flow,
                             kind_names[kind], count, changed != 0));
            end else if (count == 1) begin
              word = sb.flow_last_event[lane][flow];
              if (word[55:53] != changed || word[52:50] != expected[lane][flow] || word[49] != off_lost[lane])
                fail($sformatf("%s, lane %0d flow %0d (%s): event %h, the rule gives changed %b, alarms %b, lost %b",
                               what, lane, flow, kind_names[kind], word, changed, expected[lane][flow],
                               off_lost[lane]));
              if (int'(word[44 - 5 * kind +: 4]) != samples[lane][flow])
                fail($sformatf("bench error: %s, lane %0d flow %0d: the %s sample is at level %0d, planned %0d", what,
                               lane, flow, kind_names[kind], word[44 - 5 * kind +: 4], samples[lane][flow]));
              off_lost[lane] = 0;
            end
            off_alarms[lane][flow] = expected[lane][flow];
          end
      off_report(what, errors_before);
    endtask

    // Nine toggles of the filler's alarm fill the output register and the lane's eight queue entries while
    // evt_ready is low, so the clear of each kind that follows is dropped
    task off_full_queue(string what, int level);
      int        errors_before;
      int        filler_events;
      int        events[3];
      int        flow;
      bit [31:0] status;

      errors_before = sb.errors + bench_errors;
      for (int lane = 0; lane < lanes; lane++) begin
        filler_events = sb.flow_events[lane][FILLER_FLOW];
        ctl.evt_mode = EVT_LOW;
        for (int i = 0; i < 9; i++)
          send(off_record(lane, FILLER_FLOW, LATENCY, (i % 2 == 0) ? 7 : 1));
        for (int kind = 0; kind < 3; kind++) begin
          flow = GROUP_FULL + kind;
          events[kind] = sb.flow_events[lane][flow];
          if (!off_alarms[lane][flow][kind] ||
              rule_alarm(1, level, off_set[lane][kind], off_clear[lane][kind], 1) ==
              rule_alarm(1, level, off_set[lane][kind], off_clear[lane][kind], 0))
            fail($sformatf("bench error: %s, lane %0d flow %0d: no clear that the rules tell apart", what, lane,
                           flow));
          send(off_record(lane, flow, kind, level));
        end
        wait_sent();
        wait_clk(100);
        quiesce();

        // every clear dropped and counted, the alarms still set
        off_drops += 3;
        reg_expect(ADDR_EVT_DROP_COUNT, off_drops);
        if (sb.flow_events[lane][FILLER_FLOW] - filler_events != 9)
          fail($sformatf("%s, lane %0d: %0d filler events, expected 9", what, lane,
                         sb.flow_events[lane][FILLER_FLOW] - filler_events));
        for (int kind = 0; kind < 3; kind++) begin
          flow = GROUP_FULL + kind;
          reg_read(flow_addr(lane, flow, FLOW_STATUS), status);
          if (status[18:16] != off_alarms[lane][flow])
            fail($sformatf("%s, lane %0d flow %0d (%s): alarms %b after the drop, the rule gives %b", what, lane, flow,
                           kind_names[kind], status[18:16], off_alarms[lane][flow]));
          if (sb.flow_events[lane][flow] != events[kind])
            fail($sformatf("%s, lane %0d flow %0d (%s): an event left from a full queue", what, lane, flow,
                           kind_names[kind]));
        end
        off_lost[lane] = 1;
      end
      off_report(what, errors_before);
    endtask

    // Alarms of kinds whose set level is 0, in every lane and for each kind
    task test_alarm_off();
      int     all_groups[$];
      int     stopped[$];
      int     errors_before;
      longint released;

      void'($value$plusargs("case=%s", off_case));
      all_groups = '{GROUP_ON, GROUP_CLEAR_0, GROUP_CLEAR_15, GROUP_STOPPED, GROUP_REENABLED, GROUP_FULL};
      stopped = '{GROUP_STOPPED, GROUP_REENABLED};

      // a class for each kind and one for the filler, a flow of each kind in every group
      for (int lane = 0; lane < lanes; lane++) begin
        for (int kind = 0; kind < 3; kind++) begin
          set_class(lane, kind, HZ_90K, gain_word(0, 31), kind_shift(kind), kind_thresh(kind, 6, 3));
          off_set[lane][kind] = 6;
          off_clear[lane][kind] = 3;
          foreach (all_groups[group])
            set_flow(lane, all_groups[group] + kind, 1, kind);
        end
        set_class(lane, 3, HZ_90K, gain_word(0, 31), kind_shift(LATENCY), kind_thresh(LATENCY, 5, 5));
        set_flow(lane, FILLER_FLOW, 1, 3);
        send(off_record(lane, FILLER_FLOW, LATENCY, 0, 1));
      end
      reg_expect(ADDR_EVT_DROP_COUNT, 0);
      off_step("first records", all_groups, 0, 3'b000, 1);

      // set levels 1 to 15 as in release 1.1
      off_step("set level 6: sample at 7 sets", all_groups, 7, 3'b000);
      off_step("set level 6, clear 3: sample at 4 keeps", '{GROUP_ON}, 4, 3'b000);
      off_step("set level 6, clear 3: sample at 2 clears", '{GROUP_ON}, 2, 3'b000);
      off_step("set level 6: sample at 7 sets again", '{GROUP_ON}, 7, 3'b000);
      kind_levels(1, 0);
      off_step("set level 1, clear 0: sample at 1 keeps", '{GROUP_ON}, 1, 3'b000);
      kind_levels(8, 2);
      off_step("set level 8, clear 2: sample at 8 keeps", '{GROUP_ON}, 8, 3'b000);
      off_step("set level 8, clear 2: sample at 1 clears", '{GROUP_ON}, 1, 3'b000);
      off_step("set level 8, clear 2: sample at 9 sets", '{GROUP_ON}, 9, 3'b000);
      off_step("set level 8, clear 2: sample at 1 clears again", '{GROUP_ON}, 1, 3'b000);
      kind_levels(2, 9);
      off_step("set level 2, clear 9: sample at 4 sets", '{GROUP_ON}, 4, 3'b000);
      off_step("set level 2, clear 9: sample at 4 clears", '{GROUP_ON}, 4, 3'b000);

      // stopped flows keep their alarms through records of every kind
      for (int lane = 0; lane < lanes; lane++)
        for (int kind = 0; kind < 3; kind++) begin
          set_flow(lane, GROUP_STOPPED + kind, 0, kind);
          set_flow(lane, GROUP_REENABLED + kind, 0, kind);
        end
      off_step("stopped flows, set level 2, clear 9: sample at 4", stopped, 4, 3'b000);

      // set level 0
      kind_levels(0, 0);
      if (run_case("clear_level_0")) begin
        off_step("set level 0, clear 0: record without a sample keeps", '{GROUP_CLEAR_0, GROUP_STOPPED}, -1, 3'b000);
        off_step("set level 0, clear 0: sample at 5 clears", '{GROUP_CLEAR_0, GROUP_STOPPED}, 5, 3'b111);
      end
      if (run_case("reenabled")) begin
        for (int lane = 0; lane < lanes; lane++)
          for (int kind = 0; kind < 3; kind++)
            set_flow(lane, GROUP_REENABLED + kind, 1, kind);
        off_step("set level 0, clear 0: first record after re-enable", '{GROUP_REENABLED}, 0, 3'b100, 1);
        off_step("set level 0, clear 0: sample at 6 after it", '{GROUP_REENABLED}, 6, 3'b011);
      end
      kind_levels(0, 15);
      if (run_case("clear_level_15")) begin
        off_step("set level 0, clear 15: record without a sample keeps", '{GROUP_CLEAR_15}, -1, 3'b000);
        off_step("set level 0, clear 15: sample at 15 clears", '{GROUP_CLEAR_15, GROUP_STOPPED}, 15, 3'b111);
      end
      kind_levels(0, 0);
      if (run_case("full_queue")) begin
        off_full_queue("set level 0, clear 0: sample at 3 into a full queue", 3);
        off_step("set level 0, clear 0: sample at 3 after the drop", '{GROUP_FULL}, 3, 3'b111);
      end

      // set level back to 6: alarms cleared above set again, the stopped flows still keep theirs
      kind_levels(6, 3);
      off_step("set level 6 again: sample at 7", '{GROUP_CLEAR_0, GROUP_CLEAR_15, GROUP_REENABLED, GROUP_FULL,
               GROUP_STOPPED}, 7, 3'b000);

      // the core reset clears the alarms of the stopped flows
      errors_before = sb.errors + bench_errors;
      core_reset_assert(4, released);
      wait_ready(released);
      for (int lane = 0; lane < lanes; lane++)
        for (int kind = 0; kind < 3; kind++)
          reg_expect(flow_addr(lane, GROUP_STOPPED + kind, FLOW_STATUS), STATUS_RESET);
      off_report("stopped flows after the core reset", errors_before);
    endtask

    // LONG SILENCES

    task silence_read(int lane);
      bit [31:0] high;
      bit [31:0] low;
      reg_read(flow_addr(lane, silence_flow(lane), PHASE_HI), high);
      reg_read(flow_addr(lane, silence_flow(lane), PHASE_LO), low);
      reg_read(flow_addr(lane, silence_flow(lane), FLOW_STATUS), silence_status[lane]);
      silence_phase[lane] = {high, low};
    endtask

    // One record in every lane, `units` of 512 ns after the stream's latest, plus the usual spacing when `spaced`.
    // With `in_order` the stream goes on from it.
    task silence_step(string what, longint units, bit spaced, bit in_order, bit ts_first, issue_row_t row);
      bit [111:0] rec[8];
      bit [63:0]  arrival;
      bit [63:0]  offset;
      bit [63:0]  predicted;
      bit [63:0]  phase[8];
      bit [31:0]  status[8];
      bit [54:0]  now;
      longint     diff;
      longint     error;
      int         flow;

      for (int lane = 0; lane < lanes; lane++) begin
        arrival = silence_stream[lane] + 64'(units * 512);
        if (spaced)
          arrival = arrival + 64'(rng.range(100 * 512, 200 * 512));
        rec[lane] = silence_record(lane, arrival, ts_first);
        if (in_order)
          silence_stream[lane] = arrival;
        send(rec[lane]);
      end
      quiesce();

      for (int lane = 0; lane < lanes; lane++) begin
        flow = silence_flow(lane);
        offset = measured_offset(rec[lane]);
        now = rec[lane][103:49];
        diff = longint'({9'd0, now}) - longint'({9'd0, silence_last[lane]});
        phase[lane] = silence_phase[lane];
        status[lane] = silence_status[lane];
        case (row)
          ROW_FIRST: begin
            phase[lane] = offset;
            status[lane][19] = 0;
            status[lane][15:0] = 0;
          end
          ROW_LATE, ROW_TRACK: begin
            if (row == ROW_LATE && (diff < -LATE_WINDOW_UNITS || diff >= 0))
              fail($sformatf("bench error: %s, lane %0d: %0d units from last is not in the late window", what, lane,
                             diff));
            if (row == ROW_TRACK && (diff < 0 || diff >= LATE_WINDOW_UNITS))
              fail($sformatf("bench error: %s, lane %0d: %0d units from last is not tracked", what, lane, diff));
            if (row == ROW_LATE)
              diff = 0;
            predicted = silence_phase[lane] + 64'(longint'($signed(silence_status[lane][15:0])) * diff);
            error = longint'(offset - predicted);
            phase[lane] = predicted + 64'(error >>> SILENCE_KP);
          end
          default: ;
        endcase
        if (row == ROW_FIRST || row == ROW_TRACK)
          silence_last[lane] = now;

        silence_read(lane);
        if (silence_phase[lane] != phase[lane])
          fail($sformatf("%s, lane %0d flow %0d: phase %h, the issue table gives %h", what, lane, flow,
                         silence_phase[lane], phase[lane]));
        if (silence_status[lane][19:16] != status[lane][19:16])
          fail($sformatf("%s, lane %0d flow %0d: first and alarms %b, the issue table gives %b", what, lane, flow,
                         silence_status[lane][19:16], status[lane][19:16]));
        if (row != ROW_LATE && row != ROW_TRACK && silence_status[lane][15:0] != status[lane][15:0])
          fail($sformatf("%s, lane %0d flow %0d: drift %0d, the issue table gives %0d", what, lane, flow,
                         drift_of(silence_status[lane]), drift_of(status[lane])));
      end
    endtask

    task silence_tracked(string what, int count);
      for (int i = 0; i < count; i++)
        silence_step(what, 0, 1, 1, 1, ROW_TRACK);
    endtask

    function void silence_report(string what, int errors_before);
      int errors;
      errors = sb.errors + bench_errors - errors_before;
      if (errors == 0)
        $display("long_silence: %s: as the issue table gives", what);
      else
        $display("long_silence: %s: %0d errors", what, errors);
    endfunction

    // The flow initialised and tracked again, so that every case starts alike whatever the one before it did
    task silence_start(string what);
      for (int lane = 0; lane < lanes; lane++) begin
        set_flow(lane, silence_flow(lane), 1, 0);
        silence_read(lane);
      end
      silence_step({what, ", first record"}, 0, 1, 1, 1, ROW_FIRST);
      silence_tracked({what, ", records after the first"}, 4);
    endtask

    // Silences of every length up to the 64-bit arrival range, late packets at both edges of the late window
    task test_long_silence();
      longint silences[$];
      string  names[$];
      string  what;
      int     errors_before;

      for (int lane = 0; lane < lanes; lane++) begin
        set_class(lane, 0, HZ_90K, gain_word(SILENCE_KP, SILENCE_KD), shift_word(24, 6, 16), 0);
        silence_stream[lane] = EPOCH_NOW + 64'(rng.below(1_000_000_000)) * 64'd37;
        silence_last[lane] = 0;
      end

      // one unit short of a silence, then silences; after two of them a coast record comes first
      silences = '{(64'sd1 <<< 17) - 1, 64'sd1 <<< 17, (64'sd1 <<< 17) + 100, (64'sd1 <<< 31) - 1, 64'sd1 <<< 31,
                   3 * (64'sd1 <<< 30), (64'sd1 <<< 32) + 5, (64'sd1 <<< 32) + (64'sd1 <<< 20)};
      names = '{"2^17 - 1", "2^17", "2^17 + 100", "2^31 - 1", "2^31", "3 x 2^30", "2^32 + 5", "2^32 + 2^20"};
      foreach (silences[i]) begin
        errors_before = sb.errors + bench_errors;
        what = $sformatf("silence of %s units", names[i]);
        silence_start(what);
        if (silences[i] == (64'sd1 <<< 31) || silences[i] == (64'sd1 <<< 32) + 5)
          silence_step({what, ", coast record"}, silences[i] - 2, 0, 0, 0, ROW_NONE);
        silence_step(what, silences[i], 0, 1, 1, silences[i] < LATE_WINDOW_UNITS ? ROW_TRACK : ROW_FIRST);
        silence_tracked({what, ", records after it"}, 9);
        silence_report(what, errors_before);
      end

      // late packets; the stream goes on from the last record in order
      errors_before = sb.errors + bench_errors;
      what = "packet 2^17 units late";
      silence_start(what);
      silence_step(what, -LATE_WINDOW_UNITS, 0, 0, 1, ROW_LATE);
      silence_tracked({what, ", records after it"}, 9);
      silence_report(what, errors_before);
      errors_before = sb.errors + bench_errors;
      what = "packet 2^17 + 1 units late";
      silence_start(what);
      silence_step(what, -LATE_WINDOW_UNITS - 1, 0, 0, 1, ROW_FIRST);
      silence_step({what, ", next record in order"}, 0, 1, 1, 1, ROW_FIRST);
      silence_tracked({what, ", records after it"}, 8);
      silence_report(what, errors_before);
      errors_before = sb.errors + bench_errors;
      what = "packet 2^32 + 50 units late";
      silence_start(what);
      silence_step(what, -(64'sd1 <<< 32) - 50, 0, 0, 1, ROW_FIRST);
      silence_step({what, ", next record in order"}, 0, 1, 1, 1, ROW_FIRST);
      silence_tracked({what, ", records after it"}, 8);
      silence_report(what, errors_before);

      // ends of the arrival range: a silence of nearly 2^55 units, a packet that much late, back to the present
      errors_before = sb.errors + bench_errors;
      silence_start("ends of the arrival range");
      what = "arrival 2000 units below 2^64 ns";
      for (int lane = 0; lane < lanes; lane++)
        silence_stream[lane] = {55'((64'sd1 <<< 55) - 2000), silence_stream[lane][8:0]};
      silence_step(what, 0, 0, 1, 1, ROW_FIRST);
      silence_tracked({what, ", records after it"}, 9);
      what = "arrival 100 units after 0";
      for (int lane = 0; lane < lanes; lane++)
        silence_stream[lane] = {55'd100, silence_stream[lane][8:0]};
      silence_step(what, 0, 0, 1, 1, ROW_FIRST);
      silence_tracked({what, ", records after it"}, 9);
      what = "arrival back at the present epoch";
      for (int lane = 0; lane < lanes; lane++)
        silence_stream[lane] = EPOCH_NOW + 64'(lane) * 64'd1_000_003;
      silence_step(what, 0, 0, 1, 1, ROW_FIRST);
      silence_tracked({what, ", records after it"}, 9);
      silence_report("ends of the arrival range", errors_before);

      errors_before = sb.errors + bench_errors;
      for (int lane = 0; lane < lanes; lane++)
        check_flow_bins(lane, silence_flow(lane));
      silence_report("histograms", errors_before);
    endtask

    task measure(gen_mode_t mode, int warmup, int window, output real rate);
      ctl.gen_mode = mode;
      wait_clk(warmup);
      ctl.throughput_count = 0;
      wait_clk(window);
      rate = real'(ctl.throughput_count) * 1000.0 / (real'(window) * period_ns);
    endtask

    task test_workload();
      real    all_lanes;
      real    one_lane;
      longint ppm;
      longint spacing;
      for (int lane = 0; lane < lanes; lane++) begin
        set_class(lane, 0, HZ_90K, gain_word(3, 13), shift_word(17, 6, 16), thresh_word(3, 2, 0, 0, 0, 0));
        set_class(lane, 1, HZ_48K, gain_word(2, 11), shift_word(22, 4, 14), thresh_word(0, 0, 9, 7, 0, 0));
        for (int flow = 0; flow < 32; flow++) begin
          ppm = rng.range(-60, 60);
          spacing = rng.range(3000, 9000);
          set_source(lane, flow, flow % 4 == 3 ? HZ_48K : HZ_90K, ppm, 1, spacing, 0, rng.range(2000, 60000));
          set_flow(lane, flow, 1, flow % 4 == 3 ? 1 : 0);
        end
      end
      measure(GEN_ALL_LANES, 400, 6000, all_lanes);
      measure(GEN_ONE_LANE, 400, 6000, one_lane);
      quiesce();
      $display("FIGURE mrecords_per_s %0.3f", all_lanes);
      $display("FIGURE lane_mrecords_per_s %0.3f", one_lane);
      if (all_lanes < 119.0)
        fail($sformatf("throughput with all lanes loaded is %0.3f M records/s, below 119", all_lanes));
      if (one_lane < 65.0)
        fail($sformatf("throughput of one lane is %0.3f M records/s, below 65", one_lane));
      for (int lane = 0; lane < lanes; lane++)
        for (int flow = 0; flow < 3; flow++) begin
          check_flow_state(lane, flow);
          check_flow_bins(lane, flow, 7, 1);
        end
    endtask

  endclass

  bench run;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "features";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    print_signature = $test$plusargs("print_signature");
    rng = new(64'(seed) * 64'd3 + 64'd1);
    clk_rng = new(64'(seed) * 64'd5 + 64'd2);
    reg_rng = new(64'(seed) * 64'd7 + 64'd3);
    for (int lane = 0; lane < 8; lane++)
      for (int flow = 0; flow < 32; flow++) begin
        stim_arrival[lane][flow] = EPOCH_NOW + 64'(rng.below(1_000_000_000)) * 64'd37;
        stim_delay[lane][flow] = 1000 + rng.below(200_000);
        sources[lane][flow] = new(HZ_90K * 1_000_000, stim_arrival[lane][flow], 1, 4400, 0, 2000);
      end

    run = new;
    run.start_run();
    case (test_name)
      "features": run.test_features();
      "random": run.test_random();
      "product": run.test_product();
      "sameflow": run.test_sameflow();
      "races": run.test_races();
      "events": run.test_events();
      "core_reset": run.test_core_reset();
      "reg_reset": run.test_reg_reset();
      "reset_min": run.test_reset_min();
      "workload": run.test_workload();
      "alarm_off": run.test_alarm_off();
      "long_silence": run.test_long_silence();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    run.end_run();
  end

endmodule
