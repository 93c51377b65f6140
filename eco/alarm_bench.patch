diff --git a/model/mfta_model_pkg.sv b/model/mfta_model_pkg.sv
--- a/model/mfta_model_pkg.sv
+++ b/model/mfta_model_pkg.sv
@@ -61,6 +61,9 @@
     // HISTOGRAMS, index ((lane * ENGINES + engine) * FLOWS + flow) * BINS + bin
     bit [31:0] counts[];
 
+    // STATISTICS
+    int        off_clears = 0;             // samples that clear an alarm only because its kind is off
+
     function new(int lanes = 4);
       lane_count = lanes;
       rate_hold = new[lanes];
@@ -199,11 +202,11 @@
         counts[index] = counts[index] + 1;
     endfunction
 
-    // Alarm rule for one kind with a sample
+    // Alarm rule for one kind with a sample. A set level of 0 turns the kind off, and its sample clears the alarm.
     static function bit alarm_next(bit state, bit [3:0] level, bit [3:0] set_level, bit [3:0] clear_level);
       if (!state && set_level != 0 && level >= set_level)
         return 1;
-      if (state && level < clear_level)
+      if (state && (set_level == 0 || level < clear_level))
         return 0;
       return state;
     endfunction
@@ -323,9 +326,12 @@
       levels = class_thresh[class_entry];
       next_alarms = alarms[index];
       for (int kind = 0; kind < ENGINES; kind++)
-        if (valid[kind])
+        if (valid[kind]) begin
           next_alarms[kind] = alarm_next(alarms[index][kind], sample_bins[kind][3:0], levels[8 * kind +: 4],
                                          levels[8 * kind + 4 +: 4]);
+          if (alarms[index][kind] && !next_alarms[kind] && sample_bins[kind][3:0] >= levels[8 * kind + 4 +: 4])
+            off_clears++;
+        end
       changed = next_alarms ^ alarms[index];
       if (changed != 0) begin
         result.has_event = 1;
diff --git a/tb/mfta_tb_pkg.sv b/tb/mfta_tb_pkg.sv
--- a/tb/mfta_tb_pkg.sv
+++ b/tb/mfta_tb_pkg.sv
@@ -286,6 +286,8 @@
     longint      observed_cycle[8][$];
     longint      matched_cycle[8][$];
     bit [2:0]    event_alarms[8][32] = '{default: '{default: 0}};
+    int          flow_events[8][32] = '{default: '{default: 0}};
+    bit [63:0]   flow_last_event[8][32] = '{default: '{default: 0}};
 
     // statistics
     int          records = 0;
@@ -425,6 +427,8 @@
       observed[lane].push_back(data);
       observed_cycle[lane].push_back(at);
       event_alarms[lane][int'(data[60:56])] = data[52:50];
+      flow_events[lane][int'(data[60:56])]++;
+      flow_last_event[lane][int'(data[60:56])] = data;
       advance(lane, 0);
     endfunction
 
diff --git a/tb/mfta_tb.sv b/tb/mfta_tb.sv
--- a/tb/mfta_tb.sv
+++ b/tb/mfta_tb.sv
@@ -826,6 +826,8 @@
     errors = bench_errors + ((sb != null) ? sb.errors : 0);
     $display("run %s: %0d clk cycles, %0d records, %0d events (%0d dropped), %0d errors", key, cycle, rec_total, evt_total,
              (sb != null) ? sb.events_dropped : 0, errors);
+    if (sb != null)
+      $display("model: %0d samples cleared an alarm only because its kind is off", sb.model.off_clears);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -1046,6 +1048,107 @@
 
 
 
+  // KIND OFF
+  // Flows of the alarm_off run stay at one arrival time in classes with kp 0 and kd 31. A record of latency L then
+  // has a latency sample of L and a wander sample of L less that of the flow's last tracked record, and it moves
+  // the drift by twice the wander sample. Each kind's class shifts the other two kinds' samples down to level 0.
+
+  localparam int GROUP_ON = 0;           // each group has a flow of each kind at its base plus the kind
+  localparam int GROUP_CLEAR_0 = 3;
+  localparam int GROUP_CLEAR_15 = 6;
+  localparam int GROUP_STOPPED = 9;
+  localparam int GROUP_REENABLED = 12;
+  localparam int GROUP_FULL = 15;
+  localparam int FILLER_FLOW = 31;       // class 3, its latency alarm toggles at every record
+
+  string     kind_names[3] = '{"wander", "drift", "latency"};
+  longint    off_latency[8][32] = '{default: '{default: 0}};
+  longint    off_drift[8][32] = '{default: '{default: 0}};
+  bit [2:0]  off_alarms[8][32] = '{default: '{default: 0}};
+  int        off_set[8][3] = '{default: '{default: 0}};
+  int        off_clear[8][3] = '{default: '{default: 0}};
+  bit        off_lost[8] = '{default: 0};
+  int        off_drops = 0;
+  string     off_case = "";
+
+  // Alarm bit after a sample by the rule of release 1.2, or by that of release 1.1 with kind_off clear
+  function automatic bit rule_alarm(bit state, int level, int set_level, int clear_level, bit kind_off);
+    if (!state && set_level != 0 && level >= set_level)
+      return 1;
+    if (state && ((kind_off && set_level == 0) || level < clear_level))
+      return 0;
+    return state;
+  endfunction
+
+  // The other two kinds are off while this one is on, and on at set level 8, which their samples never reach,
+  // while it is off, so that each kind is seen to follow its own set level alone
+  function automatic bit [31:0] kind_thresh(int kind, int set_level, int clear_level);
+    int levels[6];
+    int others;
+    others = (set_level == 0) ? 8 : 0;
+    levels = '{others, 0, others, 0, others, 0};
+    levels[2 * kind] = set_level;
+    levels[2 * kind + 1] = clear_level;
+    return thresh_word(levels[0], levels[1], levels[2], levels[3], levels[4], levels[5]);
+  endfunction
+
+  function automatic bit [31:0] kind_shift(int kind);
+    case (kind)
+      WANDER: return shift_word(32, 15, 47);
+      DRIFT: return shift_word(63, 0, 47);
+      default: return shift_word(63, 15, 16);
+    endcase
+  endfunction
+
+  // Record whose sample of `kind` is at `level`. Level -1 gives a record without a sample of the kind: a coast
+  // record, which has a latency sample alone, or for latency a record without ts_first 100 ms after the last, which
+  // waits for a first record and has no sample. A first record has latency 0. With `keep` the bench's state of
+  // the flow stays as it is, as for a stopped flow.
+  function automatic bit [111:0] off_record(int lane, int flow, int kind, int level, bit first = 0, bit keep = 0);
+    bit [111:0] rec;
+    bit [63:0]  arrival;
+    int         class_number;
+    longint     target;
+    longint     latency;
+    longint     drift;
+    arrival = stim_arrival[lane][flow];
+    class_number = int'(ctl.flow_config_shadow[lane][flow][2:1]);
+    if (level < 0 && kind == LATENCY)
+      return make_record(lane, flow, arrival + 64'd100_000_000, 32'd0, 0);
+    if (level < 0) begin
+      rec = latency_record(lane, flow, arrival, class_number, off_latency[lane][flow]);
+      rec[0] = 1'b0;
+      return rec;
+    end
+
+    // drift level 1 is taken at -2, so that every drift stays even
+    target = (level == 0) ? 0 : 64'sd1 <<< (level - 1);
+    if (first)
+      latency = 0;
+    else if (kind == WANDER)
+      latency = off_latency[lane][flow] + target;
+    else if (kind == DRIFT)
+      latency = off_latency[lane][flow] + (((level == 1) ? -2 : target) - off_drift[lane][flow]) / 2;
+    else
+      latency = target;
+    drift = first ? 0 : off_drift[lane][flow] + 2 * (latency - off_latency[lane][flow]);
+    if (drift > 32767)
+      drift = 32767;
+    if (drift < -32768)
+      drift = -32768;
+    if (!keep) begin
+      off_latency[lane][flow] = latency;
+      off_drift[lane][flow] = drift;
+    end
+    return latency_record(lane, flow, arrival, class_number, latency);
+  endfunction
+
+  function automatic bit run_case(string name);
+    return off_case == "" || off_case == name;
+  endfunction
+
+
+
   // SUSTAINED WORKLOAD
 
 
@@ -2854,6 +2957,241 @@
                core_sweep_outcomes[1]);
     endtask
 
+    task kind_levels(int set_level, int clear_level);
+      for (int lane = 0; lane < lanes; lane++)
+        for (int kind = 0; kind < 3; kind++) begin
+          reg_write(class_addr(lane, kind, THRESH), kind_thresh(kind, set_level, clear_level));
+          off_set[lane][kind] = set_level;
+          off_clear[lane][kind] = clear_level;
+        end
+    endtask
+
+    function void off_report(string what, int errors_before);
+      int errors;
+      errors = sb.errors + bench_errors - errors_before;
+      if (errors == 0)
+        $display("alarm_off: %s: as the rule gives", what);
+      else
+        $display("alarm_off: %s: %0d errors", what, errors);
+    endfunction
+
+    // One record for the flow of each kind of each group in every lane, then every flow's alarm bits and events
+    // against the model and against the rule. `distinct` names the kinds whose sample must give another alarm bit
+    // by the rule of release 1.1, so that a case which does not tell the rules apart fails.
+    task off_step(string what, int groups[$], int level, bit [2:0] distinct, bit first = 0);
+      int        flow;
+      int        sample;
+      int        errors_before;
+      int        count;
+      bit        old_rule;
+      bit [2:0]  expected[8][32];
+      int        samples[8][32];
+      int        events[8][32];
+      bit [2:0]  changed;
+      bit [31:0] status;
+      bit [63:0] word;
+
+      errors_before = sb.errors + bench_errors;
+      for (int lane = 0; lane < lanes; lane++)
+        foreach (groups[group])
+          for (int kind = 0; kind < 3; kind++) begin
+            flow = groups[group] + kind;
+            sample = level;
+            if (first)
+              sample = (kind == LATENCY) ? 0 : -1;
+            samples[lane][flow] = sample;
+            events[lane][flow] = sb.flow_events[lane][flow];
+            expected[lane][flow] = off_alarms[lane][flow];
+            if (!ctl.flow_config_shadow[lane][flow][0]) begin
+              send(off_record(lane, flow, kind, level, 0, 1));
+              continue;
+            end
+            if (sample >= 0) begin
+              expected[lane][flow][kind] = rule_alarm(off_alarms[lane][flow][kind], sample, off_set[lane][kind],
+                                                      off_clear[lane][kind], 1);
+              old_rule = rule_alarm(off_alarms[lane][flow][kind], sample, off_set[lane][kind], off_clear[lane][kind], 0);
+              if ((expected[lane][flow][kind] != old_rule) != distinct[kind])
+                fail($sformatf("bench error: %s, lane %0d flow %0d: a %s sample at level %0d gives %0d by both rules",
+                               what, lane, flow, kind_names[kind], sample, old_rule));
+            end
+            send(off_record(lane, flow, kind, level, first));
+          end
+      quiesce();
+
+      // the lane's first event after a drop carries lost
+      for (int lane = 0; lane < lanes; lane++)
+        foreach (groups[group])
+          for (int kind = 0; kind < 3; kind++) begin
+            flow = groups[group] + kind;
+            reg_read(flow_addr(lane, flow, FLOW_STATUS), status);
+            if (status[18:16] != expected[lane][flow])
+              fail($sformatf("%s, lane %0d flow %0d (%s): alarms %b, the rule gives %b", what, lane, flow,
+                             kind_names[kind], status[18:16], expected[lane][flow]));
+            if (sb.model.alarms[sb.model.flow_index(lane, flow)] != expected[lane][flow])
+              fail($sformatf("%s, lane %0d flow %0d (%s): the model gives alarms %b, the rule %b", what, lane, flow,
+                             kind_names[kind], sb.model.alarms[sb.model.flow_index(lane, flow)],
+                             expected[lane][flow]));
+            changed = expected[lane][flow] ^ off_alarms[lane][flow];
+            count = sb.flow_events[lane][flow] - events[lane][flow];
+            if (count != int'(changed != 0)) begin
+              fail($sformatf("%s, lane %0d flow %0d (%s): %0d events, the rule gives %0d", what, lane, flow,
+                             kind_names[kind], count, changed != 0));
+            end else if (count == 1) begin
+              word = sb.flow_last_event[lane][flow];
+              if (word[55:53] != changed || word[52:50] != expected[lane][flow] || word[49] != off_lost[lane])
+                fail($sformatf("%s, lane %0d flow %0d (%s): event %h, the rule gives changed %b, alarms %b, lost %b",
+                               what, lane, flow, kind_names[kind], word, changed, expected[lane][flow],
+                               off_lost[lane]));
+              if (int'(word[44 - 5 * kind +: 4]) != samples[lane][flow])
+                fail($sformatf("bench error: %s, lane %0d flow %0d: the %s sample is at level %0d, planned %0d", what,
+                               lane, flow, kind_names[kind], word[44 - 5 * kind +: 4], samples[lane][flow]));
+              off_lost[lane] = 0;
+            end
+            off_alarms[lane][flow] = expected[lane][flow];
+          end
+      off_report(what, errors_before);
+    endtask
+
+    // Nine toggles of the filler's alarm fill the output register and the lane's eight queue entries while
+    // evt_ready is low, so the clear of each kind that follows is dropped
+    task off_full_queue(string what, int level);
+      int        errors_before;
+      int        filler_events;
+      int        events[3];
+      int        flow;
+      bit [31:0] status;
+
+      errors_before = sb.errors + bench_errors;
+      for (int lane = 0; lane < lanes; lane++) begin
+        filler_events = sb.flow_events[lane][FILLER_FLOW];
+        ctl.evt_mode = EVT_LOW;
+        for (int i = 0; i < 9; i++)
+          send(off_record(lane, FILLER_FLOW, LATENCY, (i % 2 == 0) ? 7 : 1));
+        for (int kind = 0; kind < 3; kind++) begin
+          flow = GROUP_FULL + kind;
+          events[kind] = sb.flow_events[lane][flow];
+          if (!off_alarms[lane][flow][kind] ||
+              rule_alarm(1, level, off_set[lane][kind], off_clear[lane][kind], 1) ==
+              rule_alarm(1, level, off_set[lane][kind], off_clear[lane][kind], 0))
+            fail($sformatf("bench error: %s, lane %0d flow %0d: no clear that the rules tell apart", what, lane,
+                           flow));
+          send(off_record(lane, flow, kind, level));
+        end
+        wait_sent();
+        wait_clk(100);
+        quiesce();
+
+        // every clear dropped and counted, the alarms still set
+        off_drops += 3;
+        reg_expect(ADDR_EVT_DROP_COUNT, off_drops);
+        if (sb.flow_events[lane][FILLER_FLOW] - filler_events != 9)
+          fail($sformatf("%s, lane %0d: %0d filler events, expected 9", what, lane,
+                         sb.flow_events[lane][FILLER_FLOW] - filler_events));
+        for (int kind = 0; kind < 3; kind++) begin
+          flow = GROUP_FULL + kind;
+          reg_read(flow_addr(lane, flow, FLOW_STATUS), status);
+          if (status[18:16] != off_alarms[lane][flow])
+            fail($sformatf("%s, lane %0d flow %0d (%s): alarms %b after the drop, the rule gives %b", what, lane, flow,
+                           kind_names[kind], status[18:16], off_alarms[lane][flow]));
+          if (sb.flow_events[lane][flow] != events[kind])
+            fail($sformatf("%s, lane %0d flow %0d (%s): an event left from a full queue", what, lane, flow,
+                           kind_names[kind]));
+        end
+        off_lost[lane] = 1;
+      end
+      off_report(what, errors_before);
+    endtask
+
+    // Alarms of kinds whose set level is 0, in every lane and for each kind
+    task test_alarm_off();
+      int     all_groups[$];
+      int     stopped[$];
+      int     errors_before;
+      longint released;
+
+      void'($value$plusargs("case=%s", off_case));
+      all_groups = '{GROUP_ON, GROUP_CLEAR_0, GROUP_CLEAR_15, GROUP_STOPPED, GROUP_REENABLED, GROUP_FULL};
+      stopped = '{GROUP_STOPPED, GROUP_REENABLED};
+
+      // a class for each kind and one for the filler, a flow of each kind in every group
+      for (int lane = 0; lane < lanes; lane++) begin
+        for (int kind = 0; kind < 3; kind++) begin
+          set_class(lane, kind, HZ_90K, gain_word(0, 31), kind_shift(kind), kind_thresh(kind, 6, 3));
+          off_set[lane][kind] = 6;
+          off_clear[lane][kind] = 3;
+          foreach (all_groups[group])
+            set_flow(lane, all_groups[group] + kind, 1, kind);
+        end
+        set_class(lane, 3, HZ_90K, gain_word(0, 31), kind_shift(LATENCY), kind_thresh(LATENCY, 5, 5));
+        set_flow(lane, FILLER_FLOW, 1, 3);
+        send(off_record(lane, FILLER_FLOW, LATENCY, 0, 1));
+      end
+      reg_expect(ADDR_EVT_DROP_COUNT, 0);
+      off_step("first records", all_groups, 0, 3'b000, 1);
+
+      // set levels 1 to 15 as in release 1.1
+      off_step("set level 6: sample at 7 sets", all_groups, 7, 3'b000);
+      off_step("set level 6, clear 3: sample at 4 keeps", '{GROUP_ON}, 4, 3'b000);
+      off_step("set level 6, clear 3: sample at 2 clears", '{GROUP_ON}, 2, 3'b000);
+      off_step("set level 6: sample at 7 sets again", '{GROUP_ON}, 7, 3'b000);
+      kind_levels(1, 0);
+      off_step("set level 1, clear 0: sample at 1 keeps", '{GROUP_ON}, 1, 3'b000);
+      kind_levels(8, 2);
+      off_step("set level 8, clear 2: sample at 8 keeps", '{GROUP_ON}, 8, 3'b000);
+      off_step("set level 8, clear 2: sample at 1 clears", '{GROUP_ON}, 1, 3'b000);
+      off_step("set level 8, clear 2: sample at 9 sets", '{GROUP_ON}, 9, 3'b000);
+      off_step("set level 8, clear 2: sample at 1 clears again", '{GROUP_ON}, 1, 3'b000);
+      kind_levels(2, 9);
+      off_step("set level 2, clear 9: sample at 4 sets", '{GROUP_ON}, 4, 3'b000);
+      off_step("set level 2, clear 9: sample at 4 clears", '{GROUP_ON}, 4, 3'b000);
+
+      // stopped flows keep their alarms through records of every kind
+      for (int lane = 0; lane < lanes; lane++)
+        for (int kind = 0; kind < 3; kind++) begin
+          set_flow(lane, GROUP_STOPPED + kind, 0, kind);
+          set_flow(lane, GROUP_REENABLED + kind, 0, kind);
+        end
+      off_step("stopped flows, set level 2, clear 9: sample at 4", stopped, 4, 3'b000);
+
+      // set level 0
+      kind_levels(0, 0);
+      if (run_case("clear_level_0")) begin
+        off_step("set level 0, clear 0: record without a sample keeps", '{GROUP_CLEAR_0, GROUP_STOPPED}, -1, 3'b000);
+        off_step("set level 0, clear 0: sample at 5 clears", '{GROUP_CLEAR_0, GROUP_STOPPED}, 5, 3'b111);
+      end
+      if (run_case("reenabled")) begin
+        for (int lane = 0; lane < lanes; lane++)
+          for (int kind = 0; kind < 3; kind++)
+            set_flow(lane, GROUP_REENABLED + kind, 1, kind);
+        off_step("set level 0, clear 0: first record after re-enable", '{GROUP_REENABLED}, 0, 3'b100, 1);
+        off_step("set level 0, clear 0: sample at 6 after it", '{GROUP_REENABLED}, 6, 3'b011);
+      end
+      kind_levels(0, 15);
+      if (run_case("clear_level_15")) begin
+        off_step("set level 0, clear 15: record without a sample keeps", '{GROUP_CLEAR_15}, -1, 3'b000);
+        off_step("set level 0, clear 15: sample at 15 clears", '{GROUP_CLEAR_15, GROUP_STOPPED}, 15, 3'b111);
+      end
+      kind_levels(0, 0);
+      if (run_case("full_queue")) begin
+        off_full_queue("set level 0, clear 0: sample at 3 into a full queue", 3);
+        off_step("set level 0, clear 0: sample at 3 after the drop", '{GROUP_FULL}, 3, 3'b111);
+      end
+
+      // set level back to 6: alarms cleared above set again, the stopped flows still keep theirs
+      kind_levels(6, 3);
+      off_step("set level 6 again: sample at 7", '{GROUP_CLEAR_0, GROUP_CLEAR_15, GROUP_REENABLED, GROUP_FULL,
+               GROUP_STOPPED}, 7, 3'b000);
+
+      // the core reset clears the alarms of the stopped flows
+      errors_before = sb.errors + bench_errors;
+      core_reset_assert(4, released);
+      wait_ready(released);
+      for (int lane = 0; lane < lanes; lane++)
+        for (int kind = 0; kind < 3; kind++)
+          reg_expect(flow_addr(lane, GROUP_STOPPED + kind, FLOW_STATUS), STATUS_RESET);
+      off_report("stopped flows after the core reset", errors_before);
+    endtask
+
     task measure(gen_mode_t mode, int warmup, int window, output real rate);
       ctl.gen_mode = mode;
       wait_clk(warmup);
@@ -2926,6 +3264,7 @@
       "reg_reset": run.test_reg_reset();
       "reset_min": run.test_reset_min();
       "workload": run.test_workload();
+      "alarm_off": run.test_alarm_off();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     run.end_run();
