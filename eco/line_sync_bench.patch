--- a/tb/lid_cluster_tb.sv
+++ b/tb/lid_cluster_tb.sv
@@ -212,26 +212,33 @@
   bit     line_probe = 1'b0;
   bit     line_early = 1'b0;
 
-  // With line_hold set, the next scheduled line_sync stays high for that
-  // many more cycles.
-  int     line_hold = 0;
-  int     line_held = 0;
+  // The next scheduled line_sync is followed by the levels in line_tail,
+  // and every scheduled one by line_stretch more high cycles. A high level
+  // starts a line only after a low one. line_force holds line_sync high
+  // and starts no line of its own.
+  bit     line_tail[$];
+  int     line_stretch = 0;
+  bit     line_levels[$];
+  bit     line_force = 1'b0;
 
   always @(negedge clk_core) begin
-    line_sync = 1'b0;
+    logic last;
+    last = line_sync;
+    line_sync = line_force;
     if (line_probe) begin
       line_sync = 1'b1;
       line_probe = 1'b0;
-    end else if (line_held > 0) begin
-      for (int s = 0; s < STRIPES; s++) begin
-        if (fill_lazy && line_kind[s][lines_issued] == LINE_UNSET) begin
-          set_line_blank(s, lines_issued, 0);
+    end else if (line_levels.size() > 0) begin
+      line_sync = line_levels.pop_front();
+      if (line_sync && !last) begin
+        for (int s = 0; s < STRIPES; s++) begin
+          if (fill_lazy && line_kind[s][lines_issued] == LINE_UNSET) begin
+            set_line_blank(s, lines_issued, 0);
+          end
         end
+        line_cycle[lines_issued] = cycle;
+        lines_issued++;
       end
-      line_cycle[lines_issued] = cycle;
-      lines_issued++;
-      line_sync = 1'b1;
-      line_held--;
     end else if (line_early || (line_run && cycle >= line_next_cycle && lines_issued < line_limit)) begin
       if (fill_lazy) begin
         for (int s = 0; s < STRIPES; s++) begin
@@ -249,8 +256,13 @@
         line_early = 1'b0;
       end else begin
         line_next_cycle = line_next_cycle + line_period;
-        line_held = line_hold;
-        line_hold = 0;
+        repeat (line_stretch) begin
+          line_levels.push_back(1'b1);
+        end
+        foreach (line_tail[i]) begin
+          line_levels.push_back(line_tail[i]);
+        end
+        line_tail.delete();
       end
     end
   end
@@ -1669,36 +1681,60 @@
       clear_status("early line");
     end
 
-    // line_sync high for three cycles starts three lines, and the second
-    // and third are early
+    // line_sync pulses of 1, 2, 3 and 40 cycles start one line each, and
+    // the rows on them come out without an event
     begin
       int first;
+      int lengths[4];
+      lengths = '{1, 2, 3, 40};
       first = on_time_line();
       for (int s = 0; s < STRIPES; s++) begin
-        send_row_packet(s, first, 3, 1'b1);
-      end
-      while (lines_issued <= first) begin
-        @(negedge clk_core);
+        send_row_packet(s, first, 6, 1'b1);
       end
-      line_hold = 2;
-      for (int s = 0; s < STRIPES; s++) begin
-        set_line_blank(s, first + 2, 0);
-        set_line_blank(s, first + 3, 0);
+      foreach (lengths[i]) begin
+        while (lines_issued <= first + i) begin
+          @(negedge clk_core);
+        end
+        repeat (lengths[i] - 1) begin
+          line_tail.push_back(1'b1);
+        end
       end
-      $display("%t line_sync of line %0d held for three cycles", $realtime, first + 1);
-      wait_line_out(first + 4);
-      expect_line_flags(8'h0f, first + 2, "sequence error by a three-cycle line_sync");
-      clear_status("three-cycle line_sync");
+      $display("%t line_sync of lines %0d to %0d high for 1, 2, 3 and 40 cycles", $realtime,
+               first + 1, first + 4);
+      wait_line_out(first + 6);
+      expect_line_flags(8'h8f, first + 6, "underrun after the rows on long line_sync pulses");
+      clear_status("underrun after long line_sync pulses");
 
-      // the numbering went on by three: a restart for the next line but
-      // one must come out there
+      // each pulse moved the numbering on by one: a restart for the next
+      // line but one must come out there
       first = on_time_line();
       for (int s = 0; s < STRIPES; s++) begin
         send_row_packet(s, first, 2, 1'b1);
       end
       wait_line_out(first + 2);
-      expect_line_flags(8'h8f, first + 2, "underrun after the rows that follow the long line_sync");
-      clear_status("underrun after the long line_sync");
+      expect_line_flags(8'h8f, first + 2, "underrun after the rows that follow the long pulses");
+      clear_status("underrun after the rows that follow the long pulses");
+    end
+
+    // high, low for one cycle and high again starts a second line, which
+    // is early
+    begin
+      int first;
+      first = on_time_line();
+      for (int s = 0; s < STRIPES; s++) begin
+        send_row_packet(s, first, 3, 1'b1);
+      end
+      while (lines_issued <= first + 1) begin
+        @(negedge clk_core);
+      end
+      line_tail = '{1'b0, 1'b1};
+      for (int s = 0; s < STRIPES; s++) begin
+        set_line_blank(s, first + 3, 0);
+      end
+      $display("%t line_sync of line %0d high again after one low cycle", $realtime, first + 2);
+      wait_line_out(first + 3);
+      expect_line_flags(8'h0f, first + 3, "sequence error by a line_sync high again after one low cycle");
+      clear_status("line_sync high again after one low cycle");
     end
 
     // overflow on a queue of each receive SRAM
@@ -1975,7 +2011,15 @@
     // raw rows of width one
     run_mix = 1;
     run_lines(200);
+
+    // pulses of seven cycles, 8 * W cycles apart, start one line each
+    line_stretch = 6;
+    run_lines(40);
+    line_stretch = 0;
+    run_lines(4);
+    expect_status(8'd0, 1, "width one with seven-cycle line_sync pulses");
     settle_traffic();
+    clear_status("underrun at the end of the width-one rows");
 
     // width two on every stripe
     widths = '{2, 2, 2, 2};
@@ -1986,6 +2030,13 @@
     traffic_lead = 3;
     start_lines(16, widths, depths, enables, 1'b1);
     run_lines(150);
+
+    // pulses of three cycles, 8 * W cycles apart, start one line each
+    line_stretch = 2;
+    run_lines(40);
+    line_stretch = 0;
+    run_lines(4);
+    expect_status(8'd0, 1, "width two with three-cycle line_sync pulses");
     settle_traffic();
 
     // a restart ahead of the next row while in step blanks the gap
@@ -2164,6 +2215,53 @@
 
   int late_counts[3] = '{1, 2, 5};
 
+  // Hold line_sync high from the third rising edge after rst_n rises, or
+  // through the whole reset, up to one to three edges past the fourth.
+  // The fourth edge is the first that the cluster takes, and it starts
+  // line 0 and no other. A restart then comes out on the line of its
+  // number.
+  task automatic line_across_reset(bit through);
+    int widths[STRIPES];
+    int depths[STRIPES];
+    bit enables[STRIPES];
+    int extra;
+    int first;
+    widths = '{2, 2, 2, 2};
+    depths = '{64, 64, 64, 64};
+    enables = '{1, 1, 1, 1};
+    extra = $urandom_range(1, 3);
+    drain_lines();
+    fill_lazy = 1'b1;
+
+    // raise line_sync as rst_n falls, or for the third edge after it rises
+    @(posedge clk_core);
+    line_force = through;
+    single_reset(1'b0);
+    line_force = 1'b1;
+
+    // start line 0 at the fourth edge
+    @(posedge clk_core);
+    line_early = 1'b1;
+    repeat (extra + 1) begin
+      @(posedge clk_core);
+    end
+    line_force = 1'b0;
+    $display("%t line_sync high %s up to %0d edges past the fourth after rst_n rose", $realtime,
+             through ? string'("through rst_n") : string'("from the third edge"), extra);
+    wait_line_out(0);
+    expect_status(8'd0, 1, "line_sync held across rst_n");
+
+    // count the lines by a restart
+    start_lines(64, widths, depths, enables, 1'b0);
+    first = on_time_line();
+    for (int s = 0; s < STRIPES; s++) begin
+      send_row_packet(s, first, 3, 1'b1);
+    end
+    wait_line_out(first + 3);
+    expect_line_flags(8'h8f, first + 3, "underrun after the rows that follow a line_sync across rst_n");
+    clear_status("line_sync across rst_n");
+  endtask
+
   task automatic run_edges();
     int widths[STRIPES];
     int depths[STRIPES];
@@ -2242,6 +2340,10 @@
       expect_status(8'h0f, 1, "payloads that end late");
       clear_status("late payloads");
     end
+
+    // hold line_sync across rst_n
+    line_across_reset(1'b0);
+    line_across_reset(1'b1);
     drain_lines();
   endtask
 
@@ -2257,8 +2359,10 @@
   // In test mode, hold rst_n, or rx_rst_n alone, low for 80 ns. The release
   // comes 2 ns after a rising clk_core edge, and a receiver word that opens
   // a row packet is held from 0.4 ns after that edge for 16 ns, so the only
-  // edge that can take it is the first after the release.
-  task automatic test_mode_reset(bit core, int s);
+  // edge that can take it is the first after the release. With pulse 1 or
+  // 2, line_sync is high from the first edge or through the reset, and
+  // stays high for more than 8 * W cycles past the second.
+  task automatic test_mode_reset(bit core, int s, int pulse = 0);
     realtime earliest;
     realtime edge_time;
     realtime rise;
@@ -2297,6 +2401,7 @@
       rst_n = 1'b0;
       in_core_reset = 1'b1;
       line_run = 1'b0;
+      line_force = pulse == 2;
     end else begin
       rx_rst_n = 1'b0;
     end
@@ -2304,6 +2409,9 @@
     rst_n = 1'b1;
     rx_rst_n = 1'b1;
     in_core_reset = 1'b0;
+    if (core && pulse != 0) begin
+      line_force = 1'b1;
+    end
     release_cycle = cycle;
     $display("%t test mode: %s released, receiver word at %0.3f ns", $realtime,
              core ? "rst_n" : "rx_rst_n", edge_time + real'(delay_ps) / 1000.0);
@@ -2315,6 +2423,19 @@
       fill_lazy = 1'b1;
       wait_until(rise + period + 0.1);
       line_early = 1'b1;
+
+      // End a long pulse only after 8 * W cycles, so that a second line
+      // that it started would be on time and show a row start.
+      if (pulse != 0) begin
+        fork
+          begin
+            repeat (8 * 16 + 2) begin
+              @(posedge clk_core);
+            end
+            line_force = 1'b0;
+          end
+        join_none
+      end
     end
 
     // taken once, the word opens a packet and raises nothing yet
@@ -2337,13 +2458,14 @@
     expect_rx_flag(8'h60, "test mode: header error and the packet that the first edge opened", -1);
     clear_status("test mode");
     rx_probe_edge = -1;
+    wait (!line_force);
     drain_lines();
   endtask
 
   task automatic run_test_mode();
     wait_cycles(20);
     for (int i = 0; i < 8; i++) begin
-      test_mode_reset(i % 2 == 0, i % STRIPES);
+      test_mode_reset(i % 2 == 0, i % STRIPES, (i / 2) % 3);
     end
     rx_launch_min_ps = 800;
     rx_launch_max_ps = 2500;
