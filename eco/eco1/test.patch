--- a/model/hilo_fhm_model.sv
+++ b/model/hilo_fhm_model.sv
@@ -30,6 +30,7 @@
     case (radio_mode)
       1: return lane - lane % 2;
       2: return lane - lane % 4;
+      3: return (lane % 4 < 2) ? lane - lane % 2 : lane;
       default: return lane;
     endcase
   endfunction
--- a/tb/hilo_fhm_tb.sv
+++ b/tb/hilo_fhm_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] ADDR_ENTRY = 12'h100;
   localparam logic [11:0] ADDR_EXIT = 12'h104;
   localparam logic [11:0] ADDR_DWELL = 12'h108;
-  localparam logic [31:0] ID_VALUE = 32'h4846_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4846_4D02;
 
   // Lane state bits
   localparam int STATE_SYNC = 0;
@@ -1128,6 +1128,25 @@
     end
   endtask
 
+  // A radio's field of GROUP_MODE changed in traffic. Every lane of that radio re-arms, sends nothing until
+  // its next start and is released again from the given hyperframe, where the checkers take the new groups.
+  // Lanes in sync read as armed, the others as not released.
+  task automatic change_mode(input logic [3:0] mode, input int radio, input int buildouts [8], input int hyperframe,
+                             input real quiet_end, input logic [7:0] synced);
+    expect_groups(mode, buildouts, hyperframe);
+    for (int lane = 4 * radio; lane < 4 * radio + 4; lane++)
+      restart_allowed[lane] = 1;
+    reg_write(ADDR_GROUP_MODE, 32'(mode));
+    for (int lane = 4 * radio; lane < 4 * radio + 4; lane++) begin
+      out_from[lane] = $realtime + 100.0;
+      out_until[lane] = quiet_end;
+      state_set[lane] = synced[lane] ? 4'b0101 : 4'b0000;
+      state_clear[lane] = synced[lane] ? 4'b1010 : 4'b1000;
+    end
+    #2000;
+    check_lane_state(8'h0F << (4 * radio));
+  endtask
+
   // Registers: values, unlisted bits and ERROR responses
   task automatic register_checks();
     logic [31:0] data;
@@ -1291,9 +1310,10 @@
   endtask
 
   task automatic run_groups();
-    int buildouts [8] = '{0, 0, 700, 0, 1500, 0, 0, 0};
+    int buildouts [8] = '{0, 0, 700, 0, 1500, 600, 0, 0};
     int decoy [8] = '{4095, 0, 3, 0, 2000, 0, 0, 0};
-    logic [3:0] mode = 4'h9;
+    // Radio 1 in value 3: lanes 4 and 5 a pair on lane 4's build-out, lanes 6 and 7 alone
+    logic [3:0] mode = 4'hD;
     logic [11:0] addresses [$];
     logic [31:0] values [$];
     default_lanes(300);
@@ -1690,7 +1710,7 @@
   endtask
 
   task automatic run_rejoin();
-    int buildouts [8] = '{100, 0, 0, 0, 0, 0, 1, 0};
+    int buildouts [8] = '{100, 300, 0, 0, 0, 0, 1, 0};
     default_lanes(40);
 
     // Group of four with skew
@@ -1730,6 +1750,16 @@
     expected_restarts[4] = 2;
     expected_restarts[5] = 2;
     expected_restarts[7] = 2;
+
+    // Radio 0 is released again at hyperframe 4 in value 3, where lane 2 comes back from its reset, and at 6 as
+    // single lanes. Lane 3 loses its signal and comes back at 5.
+    for (int lane = 0; lane < 4; lane++) begin
+      expected_restarts[lane] += (lane == 2) ? 1 : 2;
+      expected_release_hyperframe[lane] = 6;
+    end
+    expected_restarts[3]++;
+    flags_required[3] = 8'h01;
+    flags_allowed[3] = 8'h02;
     expected_release_hyperframe[4] = 6;
     expected_release_hyperframe[5] = 6;
     stopped_hyperframe[4] = 5;
@@ -1756,6 +1786,26 @@
     expected_release_hyperframe[7] = 5;
     rx_reset(7, 2, 1.7, 60.0, int'(4.5 * core_period * 40.0 / LANE_PERIOD_NS));
 
+    // Radio 0 goes from its group of four into value 3: a pair, lane 1 behind lane 0 and with a build-out of its
+    // own that the pair ignores, and lanes 2 and 3 alone. Radio 1 goes on undisturbed.
+    wait_until(hyperframe_time(40, 3) + 25000.0);
+    change_mode(4'h7, 0, buildouts, 4, hyperframe_time(40, 4), 8'h0B);
+    for (int lane = 0; lane < 4; lane++) begin
+      state_set[lane] = 4'b1001;
+      state_clear[lane] = 4'b0110;
+    end
+
+    // Lane 3 loses its signal and rejoins alone at the next start, while the pair and lane 2 go on
+    wait_until(hyperframe_time(40, 4) + 10000.0);
+    restart_allowed[3] = 1;
+    lose_signal(3, 300.0, hyperframe_time(40, 5));
+    #2000;
+    state_set[3] = 4'b0101;
+    state_clear[3] = 4'b1010;
+    check_lane_state(8'h0F);
+    state_set[3] = 4'b1001;
+    state_clear[3] = 4'b0110;
+
     // A K28.5 in a data character of lane 0 makes an error block, and the lane stays in sync and in its group.
     wait_until(hyperframe_time(40, 4) + 30000.0);
     inject_comma(0);
@@ -1771,6 +1821,10 @@
     check_lane_state();
     check_status_and_irq();
 
+    // Out of value 3 into single lanes: lanes 2 and 3 stand alone in both values and still re-arm
+    wait_until(hyperframe_time(40, 5) + 25000.0);
+    change_mode(4'h4, 0, buildouts, 6, hyperframe_time(40, 6), 8'h0F);
+
     // Lane 6 loses its signal in its running pair and stops within the loss-of-signal time, while lane 7
     // goes on. Its words now come 300 ns later, so it holds no start when the pair's next start is due and
     // is still armed at the end, with no realignment yet.
@@ -1785,10 +1839,10 @@
     check_lane_state();
     check_status_and_irq();
 
-    state_set[4] = 4'b1001;
-    state_set[5] = 4'b1001;
-    state_clear[4] = 4'b0000;
-    state_clear[5] = 4'b0000;
+    for (int lane = 0; lane < 6; lane++) begin
+      state_set[lane] = 4'b1001;
+      state_clear[lane] = 4'b0000;
+    end
 
     wait_until(end_time - 600.0);
     check_lane_state();
--- a/tests/reset/reset_check_tb.sv
+++ b/tests/reset/reset_check_tb.sv
@@ -13,7 +13,7 @@
   localparam real CHECK_FROM = 100.0;
 
   // Registers
-  localparam logic [31:0] ID_VALUE = 32'h4846_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4846_4D02;
 
   // Ports
   logic [7:0] rx_clk;
--- a/tests/scan/scan_shift_tb.sv
+++ b/tests/scan/scan_shift_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] ADDR_GROUP_MODE = 12'h008;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
   localparam logic [11:0] ADDR_BUILDOUT_0 = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4846_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4846_4D02;
 
   function automatic int longest_chain();
     int length = 0;
