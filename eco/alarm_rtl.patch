--- a/rtl/mfta_bin.sv
+++ b/rtl/mfta_bin.sv
@@ -134,6 +134,7 @@
   logic [2:0][3:0]       clear_level;
   logic [2:0]            set_hit;
   logic [2:0]            clear_hit;
+  logic [2:0]            kind_off;
   logic [2:0][4:0]       event_bin;
 
   assign alarm_old = alarm_bits[alarm_flow];
@@ -143,7 +144,8 @@
       set_level[kind] = thresh_table[alarm_class][8 * kind +: 4];
       clear_level[kind] = thresh_table[alarm_class][8 * kind + 4 +: 4];
       set_hit[kind] = alarm_samples[kind] & ~alarm_old[kind] & (set_level[kind] != 4'd0) & (alarm_bin[kind][3:0] >= set_level[kind]);
-      clear_hit[kind] = alarm_samples[kind] & alarm_old[kind] & (alarm_bin[kind][3:0] < clear_level[kind]);
+      kind_off[kind] = set_level[kind] == 4'd0;
+      clear_hit[kind] = alarm_samples[kind] & alarm_old[kind] & (kind_off[kind] | (alarm_bin[kind][3:0] < clear_level[kind]));
       alarm_new[kind] = (alarm_old[kind] | set_hit[kind]) & ~clear_hit[kind];
       event_bin[kind] = alarm_samples[kind] ? alarm_bin[kind] : 5'd0;
     end
