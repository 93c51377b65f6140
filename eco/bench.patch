diff --git a/model/mfta_model_pkg.sv b/model/mfta_model_pkg.sv
--- a/model/mfta_model_pkg.sv
+++ b/model/mfta_model_pkg.sv
@@ -31,6 +31,7 @@
 
     // GLOBAL REGISTERS
     bit        freeze;
+    bit        truncate;
     bit [31:0] scratch;
     bit [31:0] drop_count;
     bit [31:0] evt_drop_count;
@@ -88,6 +89,7 @@
 
     function void core_reset();
       freeze = 0;
+      truncate = 0;
       scratch = 0;
       drop_count = 0;
       evt_drop_count = 0;
@@ -175,6 +177,15 @@
       return sum[15:0];
     endfunction
 
+    // Round half up by adding the last bit shifted out; truncate keeps the floor of the shift
+    static function longint drift_step(longint error, bit [4:0] kd, bit truncating);
+      longint step;
+      step = error >>> kd;
+      if (!truncating && kd != 0 && error[kd - 1])
+        step = step + 1;
+      return step;
+    endfunction
+
     static function bit [63:0] advance(bit [63:0] old_phase, bit [15:0] old_drift, bit [11:0] gap);
       return old_phase + 64'(sign_extend16(old_drift) * longint'(gap));
     endfunction
@@ -303,7 +314,7 @@
         if (ts_first) begin
           error = longint'(offset - predicted);
           phase[index] = predicted + 64'(error >>> kp);
-          drift[index] = drift_update(drift[index], error >>> kd);
+          drift[index] = drift_update(drift[index], drift_step(error, kd, truncate));
           valid = 3'b111;
         end else begin
           phase[index] = predicted;
@@ -374,7 +385,7 @@
         case (addr)
           16'h0000: return ID_VALUE;
           16'h0001: return {8'd0, 8'(CLASSES), 8'(FLOWS), 5'd0, 3'(lane_count)};
-          16'h0002: return {31'd0, freeze};
+          16'h0002: return {30'd0, truncate, freeze};
           16'h0004: return drop_count;
           16'h0005: return evt_drop_count;
           16'h0006: return rec_count;
@@ -429,7 +440,10 @@
         return;
       if (addr[15:12] == 4'h0) begin
         case (addr)
-          16'h0002: freeze = data[0];
+          16'h0002: begin
+            freeze = data[0];
+            truncate = data[1];
+          end
           16'h0004: drop_count = 0;
           16'h0005: evt_drop_count = 0;
           16'h0006: rec_count = 0;
diff --git a/tb/mfta_tb.sv b/tb/mfta_tb.sv
--- a/tb/mfta_tb.sv
+++ b/tb/mfta_tb.sv
@@ -52,6 +52,7 @@
   );
 
   // RUN SETTINGS
+  localparam string SIGNATURE_FILE = "eco/signatures.txt";
   string       test_name;
   int unsigned seed = 0;
   real         period_ns = 0.0;
@@ -799,10 +800,10 @@
     if (print_signature)
       $display("SIGNATURE %s %08h", key, signature);
     found = 0;
-    file = $fopen("tests/cases/signatures.txt", "r");
+    file = $fopen(SIGNATURE_FILE, "r");
     if (file == 0) begin
       if (!print_signature)
-        fail("cannot open tests/cases/signatures.txt");
+        fail($sformatf("cannot open %s", SIGNATURE_FILE));
     end else begin
       while (!$feof(file)) begin
         line = "";
@@ -817,7 +818,7 @@
       $fclose(file);
       if (!print_signature) begin
         if (!found)
-          fail($sformatf("no signature for run '%s' in tests/cases/signatures.txt", key));
+          fail($sformatf("no signature for run '%s' in %s", key, SIGNATURE_FILE));
         else if (expected != signature)
           fail($sformatf("port signature %08h differs from the expected %08h", signature, expected));
       end
@@ -899,6 +900,131 @@
     return make_record(lane, flow, arrival, ticks[47:16], 1);
   endfunction
 
+  // DRIFT ROUNDING
+
+  typedef struct {
+    int     kd;
+    longint low;       // step range, error >>> kd
+    longint high;
+    int     rounding;  // error bit kd-1 wanted, or -1 for either
+    longint from;      // drift before the record
+    bit     distinct;  // the two modes give different drifts
+  } rounding_case_t;
+
+  typedef struct {
+    bit [63:0] phase;
+    bit [15:0] drift;
+    bit [63:0] arrival;
+  } track_state_t;
+
+  // Drift after one tracking error by the rule of each mode, from the error alone
+  function automatic longint rule_drift(bit [15:0] drift, longint error, int kd, bit truncating);
+    longint step;
+    longint sum;
+    step = error >>> kd;
+    if (!truncating && kd != 0)
+      step = step + longint'(error[kd - 1]);
+    sum = longint'($signed(drift)) + step;
+    if (sum > 32767)
+      return 32767;
+    if (sum < -32768)
+      return -32768;
+    return sum;
+  endfunction
+
+  // Arrival of the first record after `state` whose error has its step (error >>> kd) in [low, high] and bit kd-1
+  // equal to `rounding` (-1 for either). The class runs at rate 2^48, so the offset is {arrival[47:0], 16'b0}: bits
+  // 63:32 follow the RTP timestamp, bits 24:16 the arrival within its 512 ns unit and bits 31:25 the unit. Bits 15:0
+  // are 0, so the error's low bits are those of -predicted, and gaps are tried until one fits.
+  function automatic bit find_error(track_state_t state, int kd, longint low, longint high, int rounding,
+                                    output bit [63:0] arrival, output bit [63:0] offset, output longint error);
+    bit [63:0] predicted;
+    bit [63:0] target;
+    bit [63:0] unit;
+    bit [63:0] base;
+    longint    low_error;
+    longint    high_error;
+    longint    distance;
+    int        first_x;
+    low_error = low <<< kd;
+    high_error = ((high + 1) <<< kd) - 1;
+    for (int gap = 0; gap < 4096; gap++) begin
+      predicted = mfta_model::advance(state.phase, state.drift, 12'(gap));
+      target = predicted + 64'(low_error);
+      unit = {state.arrival[63:9], 9'd0} + 64'(gap) * 64'd512;
+      base = {target[63:32], unit[15:9], 25'd0};
+      distance = longint'(target - base);
+      if (distance > 511 * 65536) begin
+        base = base + 64'h1_0000_0000;
+        distance = distance - 64'sh1_0000_0000;
+      end
+      first_x = (distance > 0) ? int'((distance + 65535) >>> 16) : 0;
+      for (int x = first_x; x < 512; x++) begin
+        offset = base + (64'(x) << 16);
+        error = longint'(offset - predicted);
+        if (error > high_error)
+          break;
+        if (kd > 0 && rounding >= 0 && error[kd - 1] != rounding[0]) begin
+          if (kd <= 16)
+            break;
+          continue;
+        end
+        arrival = unit + 64'(x);
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Two records of a flow: the first moves the drift to `from` with a step of kd 31 and no rounding bit, and sets the
+  // phase's low bits through kp 14. The second is the case's. The first is chosen among many, which spread the
+  // phase's low bits, so that the second can be found.
+  function automatic bit plan_case(int lane, int flow, rounding_case_t entry, output bit [111:0] records[2],
+                                   output longint errors[2]);
+    track_state_t state;
+    track_state_t next_state;
+    bit [63:0]    predicted;
+    bit [63:0]    target;
+    bit [63:0]    unit;
+    bit [63:0]    offset;
+    bit [63:0]    arrival;
+    longint       step;
+    longint       low_error;
+    int           tried;
+    state.phase = sb.model.phase[lane * 32 + flow];
+    state.drift = sb.model.drift[lane * 32 + flow];
+    state.arrival = stim_arrival[lane][flow];
+    step = entry.from - longint'($signed(state.drift));
+    low_error = step <<< 31;
+    tried = 0;
+    for (int gap = 0; gap < 4096; gap++) begin
+      predicted = mfta_model::advance(state.phase, state.drift, 12'(gap));
+      target = predicted + 64'(low_error);
+      unit = {state.arrival[63:9], 9'd0} + 64'(gap) * 64'd512;
+      for (int x = 0; x < 512; x += 61) begin
+        offset = {target[63:32], unit[15:9], 9'(x), 16'd0};
+        if (longint'(offset - target) < 0)
+          offset = offset + 64'h1_0000_0000;
+        errors[0] = longint'(offset - predicted);
+        if (errors[0] - low_error >= 64'sd1 <<< 30)
+          continue;
+        next_state.phase = predicted + 64'(errors[0] >>> 14);
+        next_state.drift = 16'(entry.from);
+        next_state.arrival = unit + 64'(x);
+        records[0] = make_record(lane, flow, next_state.arrival, next_state.arrival[47:16] - offset[63:32], 1);
+        if (find_error(next_state, entry.kd, entry.low, entry.high, entry.rounding, arrival, offset, errors[1])) begin
+          records[1] = make_record(lane, flow, arrival, arrival[47:16] - offset[63:32], 1);
+          stim_arrival[lane][flow] = arrival;
+          return 1;
+        end
+        tried++;
+        if (tried == 2048)
+          return 0;
+      end
+    end
+    return 0;
+  endfunction
+
   // RANDOM TRAFFIC AND HOST OPERATIONS
 
   // Draws are taken one statement at a time: simulators order the arguments of a call differently.
@@ -1468,9 +1594,13 @@
       reg_expect(ADDR_SCRATCH, 32'h5A3C_F069);
       reg_expect(ADDR_CONTROL, 0);
       reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
-      reg_expect(ADDR_CONTROL, 0);
-      reg_write(ADDR_CONTROL, 32'h0000_0003);
+      reg_expect(ADDR_CONTROL, 2);
+      reg_write(ADDR_CONTROL, 32'hFFFF_FFFD);
       reg_expect(ADDR_CONTROL, 1);
+      reg_write(ADDR_CONTROL, 32'h0000_0003);
+      reg_expect(ADDR_CONTROL, 3);
+      reg_write(ADDR_CONTROL, 32'h0000_0002);
+      reg_expect(ADDR_CONTROL, 2);
       reg_write(ADDR_CONTROL, 0);
       reg_expect(ADDR_CONTROL, 0);
       reg_expect(ADDR_EVT_DROP_COUNT, 0);
@@ -1892,6 +2022,99 @@
       reg_expect(ADDR_SCRATCH, 32'h5A3C_F069);
     endtask
 
+    // The drift read back is checked against the model and against the rule of the mode
+    task rounding_case(int lane, int flow, rounding_case_t entry, bit truncating);
+      bit [111:0] records[2];
+      longint     errors[2];
+      longint     drifts[2];
+      bit [31:0]  status;
+      string      mode;
+      mode = "rounding";
+      if (truncating)
+        mode = "truncating";
+      if (!plan_case(lane, flow, entry, records, errors)) begin
+        fail($sformatf("bench error: no record gives kd %0d a step in [%0d, %0d] with rounding bit %0d", entry.kd,
+                       entry.low, entry.high, entry.rounding));
+        return;
+      end
+      reg_write(class_addr(lane, 1, GAIN), gain_word(14, 31));
+      send(records[0]);
+      quiesce();
+      reg_write(class_addr(lane, 1, GAIN), gain_word(3, entry.kd));
+      send(records[1]);
+      quiesce();
+      drifts[0] = rule_drift(16'(entry.from), errors[1], entry.kd, 0);
+      drifts[1] = rule_drift(16'(entry.from), errors[1], entry.kd, 1);
+      if (entry.distinct != (drifts[0] != drifts[1]))
+        fail($sformatf("bench error: kd %0d, step in [%0d, %0d] from drift %0d gives %0d rounding and %0d truncating",
+                       entry.kd, entry.low, entry.high, entry.from, drifts[0], drifts[1]));
+      reg_read(flow_addr(lane, flow, FLOW_STATUS), status);
+      if (drift_of(status) != drifts[truncating])
+        fail($sformatf("%s, kd %0d, error %0d, drift %0d before: drift reads %0d, expected %0d", mode, entry.kd,
+                       errors[1], entry.from, drift_of(status), drifts[truncating]));
+    endtask
+
+    // Drift update with CONTROL.truncate clear (round half up) and set, switched between records
+    task features_rounding();
+      rounding_case_t cases[$];
+      bit             truncating;
+      bit [31:0]      data;
+      cases = '{
+        '{17, 3, 3, 1, 100, 1},
+        '{17, -3, -3, 1, 100, 1},
+        '{8, -1, -1, 1, 7, 1},
+        '{1, 5, 20000, 1, -20000, 1},
+        '{1, -20000, -5, 1, 20000, 1},
+        '{16, 10, 1000, 1, -301, 1},
+        '{24, -70, -60, 1, 1000, 1},
+        '{31, 0, 0, 1, -5, 1},
+        '{31, -1, -1, 1, 5, 1},
+        '{9, 100, 200, 0, 50, 0},
+        // kd 0 has no bit to add, though the error's bit 31 is set
+        '{0, -40000, -1, -1, 20000, 0},
+        '{0, 1, 30000, -1, -20000, 0},
+        // saturation at both ends
+        '{17, -1, -1, 1, 32767, 1},
+        '{17, 0, 0, 1, 32767, 0},
+        '{17, 0, 0, 1, -32768, 1},
+        '{17, -1, -1, 1, -32768, 0},
+        // edges of the 17-bit step, and steps that round across them
+        '{17, -65535, -65535, 1, 32767, 1},
+        '{17, 65534, 65534, 1, -32768, 1},
+        '{17, -65537, -65537, 1, 32767, 0},
+        '{17, 65535, 65535, 1, -32768, 0},
+        '{5, 64'sd1 <<< 36, 64'sd1 <<< 37, 1, 0, 0},
+        '{5, -(64'sd1 <<< 37), -(64'sd1 <<< 36), 1, 0, 0}
+      };
+
+      // rate 2^48, drift alarm from level 13
+      for (int lane = 0; lane < lanes; lane++) begin
+        set_rate(lane, 1, 64'h0001_0000_0000_0000);
+        reg_write(class_addr(lane, 1, SHIFT), shift_word(40, 0, 24));
+        reg_write(class_addr(lane, 1, THRESH), thresh_word(0, 0, 13, 12, 0, 0));
+        set_flow(lane, 20, 1, 1);
+        stim_arrival[lane][20] = {EPOCH_NOW[63:9], 9'd0} + 64'(lane) * 64'd1_000_000_000;
+        send(make_record(lane, 20, stim_arrival[lane][20], stim_arrival[lane][20][47:16] - 32'd7, 1));
+      end
+      quiesce();
+
+      // all cases rounding, all truncating, then the bit switched at every case
+      for (int pass = 0; pass < 3; pass++)
+        foreach (cases[i]) begin
+          truncating = (pass == 2) ? i % 2 == 1 : pass == 1;
+          if ((pass < 2 && i == 0) || pass == 2) begin
+            reg_write(ADDR_CONTROL, {30'd0, truncating, 1'b0});
+            reg_read(ADDR_CONTROL, data);
+          end
+          rounding_case((i + pass) % lanes, 20, cases[i], truncating);
+        end
+      reg_write(ADDR_CONTROL, 0);
+      for (int lane = 0; lane < lanes; lane++) begin
+        check_flow_state(lane, 20);
+        check_flow_bins(lane, 20);
+      end
+    endtask
+
     task test_features();
       features_registers();
       features_rates();
@@ -1904,6 +2127,7 @@
       features_clear();
       features_reenable();
       features_counters();
+      features_rounding();
 
       // The sign-off command takes at most twelve runs, so this run carries the long silences too.
       test_long_silence();
@@ -2048,6 +2272,8 @@
       bit [31:0] data;
       longint    stalls;
       int        lane;
+      bit        freeze;
+      bit        truncate;
       quiesce();
       reg_read(ADDR_REC_COUNT, data);
       reg_read(ADDR_DROP_COUNT, data);
@@ -2057,7 +2283,9 @@
         reg_write(ADDR_REC_COUNT, 0);
         reg_write(ADDR_DROP_COUNT, 0);
       end
-      reg_write(ADDR_CONTROL, rng.chance(30) ? 32'h1 : 32'h0);
+      freeze = rng.chance(30);
+      truncate = rng.chance(50);
+      reg_write(ADDR_CONTROL, {30'd0, truncate, freeze});
       reg_read(ADDR_CONTROL, data);
       for (int i = 0; i < 2; i++) begin
         lane = rng.below(lanes);
@@ -2441,6 +2669,8 @@
       // freeze against records: a wider window, since the control register crosses without the lane
       for (int trial = 0; trial < 8; trial++)
         race_trial(0, 1, 1, ADDR_CONTROL, trial % 2 ? 32'h0 : 32'h1, trial % 8 - 6, 4, 2, "freeze", 30);
+      for (int trial = 0; trial < 8; trial++)
+        race_trial(0, 1, 1, ADDR_CONTROL, trial % 2 ? 32'h0 : 32'h2, trial % 8 - 6, 4, 2, "truncate", 30);
       reg_write(ADDR_CONTROL, 0);
 
       // counters read and cleared under traffic, checked against their windows
@@ -2745,6 +2975,7 @@
       int        length;
 
       // mid-traffic, then a histogram read of a last cleared word in the first cycle after the reset
+      reg_write(ADDR_CONTROL, 32'h2);
       random_setup(8);
 
       // every flow of every lane holds state before the reset
@@ -2922,6 +3153,7 @@
       int        length;
 
       // rst_n alone at four cycles, with a write in flight
+      reg_write(ADDR_CONTROL, 32'h2);
       random_setup(8);
       random_start();
       value = rng.next32();
@@ -2942,6 +3174,7 @@
 
       // reg_rst_n alone at two cycles: the core keeps its state and the traffic goes on
       quiesce();
+      reg_write(ADDR_CONTROL, 32'h2);
       random_setup(8);
       random_start();
       old_value = sb.model.reg_read(ADDR_SCRATCH);
@@ -2958,6 +3191,7 @@
       else if (data !== old_value)
         fail($sformatf("SCRATCH reads %h after reg_rst_n, neither %h nor %h", data, old_value, value));
       account(0, ADDR_SCRATCH, 0, data);
+      reg_expect(ADDR_CONTROL, 32'h2);
       run_random(10, 0);
       quiesce();
       for (int lane = 0; lane < lanes; lane++) begin
diff --git a/tb/update_signatures.sh b/tb/update_signatures.sh
--- a/tb/update_signatures.sh
+++ b/tb/update_signatures.sh
@@ -1,14 +1,21 @@
 #!/bin/sh
 set -e
-cd "$(dirname "$0")/.."
+
+# Run from the project's root after make REVISION=eco eco-sources: the ECO copy's runs start there and read
+# eco/signatures.txt.
+design=build/mfta_eco/src/design.json
+if [ ! -f $design ] || [ ! -d eco ]; then
+    echo "run from the project's root, after make REVISION=eco eco-sources"
+    exit 1
+fi
 
 kit=$PDK_ROOT/ihp-sg13g2/libs.ref
-work=build/bench_signatures
+work=build/mfta_eco/bench_signatures
 mkdir -p $work
 
-files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
-period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
-python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $work/runs.txt
+files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $design)
+period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design)
+python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design > $work/runs.txt
 
 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module mfta_tb -Mdir $work/obj -j 4 \
     $files \
@@ -32,12 +39,13 @@
 
 # a failing run leaves the expected signatures alone
 if [ $status -ne 0 ]; then
-    echo "tests/cases/signatures.txt left as it was"
+    echo "eco/signatures.txt left as it was"
     exit 1
 fi
 {
-    echo "# Expected port signatures of the testbench runs: test, seed, CRC-32 of every port in every cycle."
-    echo "# Generated by tb/update_signatures.sh from the testbench's +print_signature output. Do not edit."
+    echo "# Expected port signatures of the ECO revision's testbench runs: test, seed, CRC-32 of every port in every cycle."
+    echo "# Generated by tb/update_signatures.sh of the ECO copy (eco/bench.patch applied) from the testbench's"
+    echo "# +print_signature output. Do not edit."
     cat $work/signatures.txt
-} > tests/cases/signatures.txt
-cat tests/cases/signatures.txt
+} > eco/signatures.txt
+cat eco/signatures.txt
