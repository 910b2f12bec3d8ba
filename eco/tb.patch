diff -ru a/tb/fex_tb.sv b/tb/fex_tb.sv
--- a/tb/fex_tb.sv	2026-12-26 02:58:42.722922835 +0000
+++ b/tb/fex_tb.sv	2026-12-26 03:44:53.132164315 +0000
@@ -23,6 +23,7 @@
   localparam bit [11:0] ADDRESS_CTRL = 12'h000;
   localparam bit [11:0] ADDRESS_LANE_DISABLE = 12'h004;
   localparam bit [11:0] ADDRESS_STATUS = 12'h008;
+  localparam bit [11:0] ADDRESS_COUNTER_CLEAR = 12'h00c;
   localparam bit [11:0] ADDRESS_EXECUTED = 12'h010;
   localparam bit [11:0] ADDRESS_PASSED = 12'h014;
 
@@ -649,6 +650,7 @@
     case (address[11:2])
       10'h000: return {31'd0, apb_ctrl};
       10'h001: return {24'd0, apb_lane_disable};
+      10'h003: return 0;
       default: begin
         error = 1;
         return 0;
@@ -668,7 +670,9 @@
     longint first;
     longint last;
     bit expect_error;
-    expect_error = !(address[11:2] inside {10'h000, 10'h001});
+    if (address[11:2] == 10'h003 && data[0])
+      fail("a write with COUNTER_CLEAR bit 0 high must go through counter_clear");
+    expect_error = !(address[11:2] inside {10'h000, 10'h001, 10'h003});
     apb_transfer(1, address, data, read_data, error, waits, first, last);
     if (waits < apb_waits_minimum || waits > apb_waits_extra)
       fail($sformatf("APB write to 0x%03h took %0d wait cycles, expected %0d to %0d", address, waits,
@@ -678,7 +682,7 @@
     if (!expect_error) begin
       if (address[11:2] == 10'h000)
         apb_ctrl = data[0];
-      else
+      else if (address[11:2] == 10'h001)
         apb_lane_disable = data[7:0];
     end
     $display("cycle %0d: APB write 0x%03h = 0x%08h", cycle, address, data);
@@ -727,7 +731,7 @@
             found = 1;
         if (!found)
           fail($sformatf("counter 0x%03h read 0x%08h (%0d), never its value between cycles %0d and %0d (now %0d)",
-                         address, read_data, read_data, first, last, model().counter[index]));
+                         address, read_data, read_data, first, last, model().counter_value(index)));
       end
       if (error)
         $display("cycle %0d: APB read 0x%03h failed with pslverr", cycle, address);
@@ -751,6 +755,51 @@
     end
   endtask
 
+  // Counter clear with the expected completion, noted in the models when it acts
+  bit clear_error;
+  int clear_waits;
+
+  task automatic counter_clear(bit [31:0] data, bit [11:0] address = ADDRESS_COUNTER_CLEAR);
+    bit [31:0] read_data;
+    bit error;
+    int waits;
+    longint first;
+    longint last;
+    bit reset_before;
+    bit settled_before;
+    bit in_reset_certain;
+    bit running_certain;
+    if (!data[0])
+      fail("counter_clear needs bit 0 high");
+    reset_before = !rst_n;
+    settled_before = core_reset_settled();
+    apb_transfer(1, address, data, read_data, error, waits, first, last);
+    clear_error = error;
+    clear_waits = waits;
+
+    // Completion as for a counter read
+    in_reset_certain = reset_before && settled_before && !rst_n;
+    running_certain = !reset_before && settled_before && rst_n && core_reset_settled();
+    if (in_reset_certain && (error !== 1'b1 || waits < apb_waits_minimum || waits > apb_waits_extra))
+      fail($sformatf("counter clear during core reset: pslverr %b after %0d wait cycles, expected 1 after %0d to %0d",
+                     error, waits, apb_waits_minimum, apb_waits_extra));
+    if (running_certain && error !== 1'b0)
+      fail($sformatf("counter clear with the core running ended with pslverr after %0d wait cycles", waits));
+    if (waits > 12 + apb_waits_extra)
+      fail($sformatf("counter clear took %0d wait cycles, at most %0d allowed", waits, 12 + apb_waits_extra));
+    if (waits < apb_waits_minimum)
+      fail($sformatf("counter clear completed after %0d wait cycles, in the APB reset or learning", waits));
+
+    // A clear that completed without error acted at one cycle of its window
+    if (!error)
+      foreach (hypotheses[h])
+        hypotheses[h].counter_clear(first - 2, last + 1);
+    if (error)
+      $display("cycle %0d: counter clear failed with pslverr after %0d wait cycles", cycle, waits);
+    else
+      $display("cycle %0d: counters cleared in cycles %0d to %0d, %0d wait cycles", cycle, first, last, waits);
+  endtask
+
   task automatic read_counters();
     for (int c = 0; c < 5; c++)
       apb_read(ADDRESS_EXECUTED + 12'(4 * c));
diff -ru a/tb/fex_tb_tests.svh b/tb/fex_tb_tests.svh
--- a/tb/fex_tb_tests.svh	2026-12-26 02:58:42.722990391 +0000
+++ b/tb/fex_tb_tests.svh	2026-12-26 04:26:04.950680952 +0000
@@ -495,6 +495,9 @@
       ticks(20);
       read_counters();
     end
+
+    // Counter clears that the resets meet
+    clears_with_resets();
     finish_run();
   endtask
 
@@ -720,7 +723,7 @@
 
   // APB registers, errors and counter reads
   task automatic run_apb();
-    bit [11:0] unmapped[$] = '{12'h00c, 12'h024, 12'h028, 12'h100, 12'h800, 12'hffc};
+    bit [11:0] unmapped[$] = '{12'h030, 12'h024, 12'h028, 12'h100, 12'h800, 12'hffc};
     stimulus.fill_percent = 80;
     ready_policy = READY_RANDOM;
     apb_read(ADDRESS_CTRL);
@@ -755,6 +758,9 @@
       ticks($urandom_range(5, 40));
       read_counters();
     end
+
+    // Counter clears in traffic
+    clears_in_traffic();
     finish_run();
   endtask
 
@@ -856,6 +862,492 @@
     finish_run();
   endtask
 
+  // Counter clears in mid-traffic, each followed by counter reads
+  task automatic clears_in_traffic();
+    traffic = TRAFFIC_FULL;
+    ready_policy = READY_ALWAYS;
+    wb_all_busy = 1;
+    wb_delay_max = 2;
+    ticks(100);
+
+    // Clears with every slot and write-back port busy, and in a long stall where every cycle counts
+    for (int n = 0; n < 8; n++) begin
+      if (n == 6) begin
+        ready_policy = READY_LOW;
+        ticks(12);
+      end
+      counter_clear($urandom | 32'h1, ADDRESS_COUNTER_CLEAR + 12'(n % 4));
+      apb_chain = n % 2;
+      read_counters();
+      ticks($urandom_range(0, 30));
+    end
+    ready_policy = READY_ALWAYS;
+    $display("cycle %0d: clears at full rate and in a stall done", cycle);
+
+    // Clears, writes with bit 0 low, reads of COUNTER_CLEAR and counter reads back to back, at full rate first
+    for (int n = 0; n < 72; n++) begin
+      if (n == 24) begin
+        traffic = TRAFFIC_RANDOM;
+        ready_policy = READY_RANDOM;
+        wb_all_busy = 0;
+        wb_extra_percent = 40;
+        ticks(50);
+      end
+      apb_chain = n > 0 && n != 24;
+      case (n % 8)
+        1, 4, 5: counter_clear($urandom | 32'h1);
+        6: apb_write(ADDRESS_COUNTER_CLEAR + 12'(n % 4), $urandom & 32'hffff_fffe);
+        7: apb_read(ADDRESS_COUNTER_CLEAR + 12'(n % 3));
+        default: apb_read(ADDRESS_EXECUTED + 12'(4 * (n % 5)));
+      endcase
+    end
+    $display("cycle %0d: back-to-back clears and reads done", cycle);
+
+    // Idle cluster, where every counter reads 0 after a clear
+    drain();
+
+    // Keep traffic off here, because drain() puts the earlier setting back
+    traffic = TRAFFIC_IDLE;
+    wb_auto = 0;
+    wb_extra_percent = 0;
+    ticks(8);
+    if (wb_queue.size() != 0 || wb_directed.size() != 0)
+      fail("write-backs are still due with the cluster idle");
+    counter_clear(32'h1);
+    ticks(4);
+    for (int c = 0; c < 5; c++) begin
+      apb_read(ADDRESS_EXECUTED + 12'(4 * c));
+      if (apb_read_error || apb_read_data != 0)
+        fail($sformatf("counter 0x%03h reads %0d after a clear with the cluster idle", ADDRESS_EXECUTED + 12'(4 * c),
+                       apb_read_data));
+    end
+    traffic = TRAFFIC_RANDOM;
+    wb_auto = 1;
+    wb_extra_percent = 35;
+
+    // Random traffic with stalls and flushes, clears and reads at random
+    fork
+      repeat (12) begin
+        int kind;
+        ticks($urandom_range(20, 120));
+        kind = $urandom_range(0, 3);
+        if (kind < 2)
+          counter_clear($urandom | 32'h1);
+        else if (kind == 2)
+          apb_write(ADDRESS_COUNTER_CLEAR, $urandom & 32'hffff_fffe);
+        apb_chain = kind == 1;
+        read_counters();
+      end
+      repeat (6) begin
+        ticks($urandom_range(80, 200));
+        flush_next = 1;
+      end
+    join
+    ticks(100);
+  endtask
+
+  // Clears, writes with bit 0 low and reads of COUNTER_CLEAR while the core domain is in reset
+  task automatic clear_during_core_reset();
+    quiet_requests++;
+    wait (quiet_safe);
+    rst_n_next = 0;
+    tick();
+    core_reset_changed = $realtime;
+    ticks(60);
+    for (int n = 0; n < 6; n++) begin
+      apb_chain = n > 0;
+      case (n % 3)
+        0: counter_clear($urandom | 32'h1);
+        1: apb_write(ADDRESS_COUNTER_CLEAR, $urandom & 32'hffff_fffe);
+        default: apb_read(n == 2 ? ADDRESS_COUNTER_CLEAR : ADDRESS_EXECUTED + 12'(4 * COUNT_ACCEPTED));
+      endcase
+    end
+    rst_n_next = 1;
+    tick();
+    core_reset_changed = $realtime;
+    settle_after_core_reset();
+    quiet_requests--;
+    ticks(40);
+    read_counters();
+  endtask
+
+  // Clear as the first access after a core reset, its setup phase some APB cycles after the pin rises
+  task automatic clear_after_core_reset(int setup_delay);
+    quiet_requests++;
+    wait (quiet_safe);
+    rst_n_next = 0;
+    tick();
+    core_reset_changed = $realtime;
+    ticks(47 + $urandom_range(0, 8));
+    rst_n_next = 1;
+    tick();
+    core_reset_changed = $realtime;
+    repeat (setup_delay) @(posedge apb_pclk);
+
+    // The APB domain sees the core either still in reset or running, so pslverr comes at once or not at all
+    counter_clear($urandom | 32'h1);
+    if (clear_error && clear_waits != 0)
+      fail($sformatf("clear after a core reset ended with pslverr after %0d wait cycles", clear_waits));
+    $display("cycle %0d: clear %0d APB cycles after the core reset: pslverr %b", cycle, setup_delay, clear_error);
+    settle_after_core_reset();
+    quiet_requests--;
+    ticks(20);
+    read_counters();
+  endtask
+
+  // Clear as the first access after an APB reset, its setup phase ending at the given APB edge after the pin rises
+  task automatic clear_after_apb_reset(int setup_edge);
+    quiet_requests++;
+    wait (quiet_safe);
+    if (!rst_n || !core_reset_settled())
+      fail("a clear after the APB reset needs the core running");
+    apb_reset(4 + $urandom_range(0, 2));
+    if (setup_edge > 1) begin
+      repeat (setup_edge - 1) @(posedge apb_pclk);
+      #1;
+    end
+    apb_waits_after_reset(setup_edge);
+    apb_chain = 1;
+    counter_clear($urandom | 32'h1);
+    apb_waits_minimum = 0;
+    apb_waits_extra = 0;
+    repeat (8) @(posedge apb_pclk);
+    @(posedge clk);
+    #(period_ns * 0.1);
+    foreach (hypotheses[h])
+      if (hypotheses[h].settings_held)
+        hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
+    quiet_requests--;
+    read_counters();
+  endtask
+
+  // Outcomes of clears that a core reset met, by where rst_n fell
+  int race_count[4] = '{default: 0};
+  int race_errors[4] = '{default: 0};
+
+  // Core reset of minimum length starting some core cycles into a clear's handshake
+  task automatic clear_with_core_reset(int offset);
+    realtime setup_time;
+    realtime access_time;
+    realtime end_time;
+    realtime fall_time;
+    int region;
+    quiet_requests++;
+    wait (quiet_safe);
+    fork
+      begin
+        ticks(12);
+        #(period_ns * 0.1);
+        counter_clear($urandom | 32'h1);
+      end
+      begin
+        @(posedge apb_psel);
+        setup_time = $realtime - 1.0;
+        @(posedge apb_penable);
+        access_time = $realtime - 1.0;
+        @(negedge apb_penable);
+        end_time = $realtime - 1.0;
+      end
+      begin
+        ticks(offset);
+        rst_n_next = 0;
+        tick();
+        fall_time = $realtime;
+        core_reset_changed = $realtime;
+        ticks(47);
+        rst_n_next = 1;
+        tick();
+        core_reset_changed = $realtime;
+      end
+    join
+
+    // Both outcomes only when rst_n fell in an access cycle, up to the completion
+    if (fall_time < setup_time)
+      region = 0;
+    else if (fall_time < access_time)
+      region = 1;
+    else if (fall_time < end_time)
+      region = 2;
+    else
+      region = 3;
+    race_count[region]++;
+    race_errors[region] += clear_error;
+    case (region)
+      0: if (clear_error !== 1'b1)
+           fail($sformatf("rst_n fell %0.1f ns before the setup phase of a clear, which completed without pslverr",
+                          setup_time - fall_time));
+      1: if (clear_error !== 1'b1 || clear_waits == 0)
+           fail($sformatf("rst_n fell in the setup phase of a clear: pslverr %b after %0d wait cycles, expected 1 after waiting",
+                          clear_error, clear_waits));
+      3: if (clear_error !== 1'b0)
+           fail("a clear that completed before rst_n fell ended with pslverr");
+      default: ;
+    endcase
+    settle_after_core_reset();
+    quiet_requests--;
+    ticks(10);
+    read_counters();
+  endtask
+
+  // APB reset whose pin falls in a given cycle of a clear's wait, with the transfer kept selected
+  // through the reset or dropped while the APB domain is certainly in reset
+  int apb_reset_clears = 0;
+
+  task automatic clear_with_apb_reset(int wait_cycle, bit keep_selected);
+    int waits;
+    int after_rise;
+    bit completed;
+    bit selected;
+    bit error;
+    longint first;
+    longint first_access_end;
+    longint rise;
+    longint last;
+    quiet_requests++;
+    wait (quiet_safe);
+    if (!rst_n || !core_reset_settled())
+      fail("a clear with an APB reset needs the core running");
+
+    // Setup phase, then access cycles until the chosen one
+    @(posedge apb_pclk);
+    #1;
+    first = cycle;
+    apb_psel = 1;
+    apb_penable = 0;
+    apb_pwrite = 1;
+    apb_paddr = ADDRESS_COUNTER_CLEAR;
+    apb_pwdata = $urandom | 32'h1;
+    @(posedge apb_pclk);
+    #1;
+    apb_penable = 1;
+    waits = 0;
+    completed = 0;
+    first_access_end = -1;
+    forever begin
+      #4;
+      if (apb_pready === 1'b1) begin
+        completed = 1;
+        break;
+      end
+      if (waits == wait_cycle)
+        break;
+      @(posedge apb_pclk);
+      #1;
+      if (waits == 0)
+        first_access_end = cycle;
+      waits++;
+    end
+
+    // Completed before the chosen cycle, so no reset
+    if (completed) begin
+      error = apb_pslverr;
+      @(posedge apb_pclk);
+      #1;
+      last = cycle;
+      apb_psel = 0;
+      apb_penable = 0;
+      if (error !== 1'b0 || waits > 12)
+        fail($sformatf("counter clear: pslverr %b after %0d wait cycles", error, waits));
+      if (error === 1'b0)
+        foreach (hypotheses[h])
+          hypotheses[h].counter_clear(first - 2, last + 1);
+      quiet_requests--;
+      $display("cycle %0d: clear completed after %0d wait cycles, before an APB reset in wait cycle %0d", cycle, waits,
+               wait_cycle);
+      return;
+    end
+    apb_reset_clears++;
+
+    // Hold the reset pin low for four APB cycles; the transfer still ends if it completes before the reset acts
+    apb_presetn = 0;
+    fork
+      watch_apb_ready_low();
+    join_none
+    selected = 1;
+    error = 0;
+    for (int n = 1; n <= 4; n++) begin
+      @(posedge apb_pclk);
+      #1;
+      if (first_access_end < 0)
+        first_access_end = cycle;
+      if (completed && selected) begin
+        last = cycle;
+        apb_psel = 0;
+        apb_penable = 0;
+        selected = 0;
+      end
+      if (n == 4)
+        break;
+      #4;
+      if (selected && apb_pready === 1'b1) begin
+        completed = 1;
+        error = apb_pslverr;
+      end
+    end
+    apb_presetn = 1;
+    apb_ctrl = 1;
+    apb_lane_disable = '0;
+    rise = cycle;
+    if (!keep_selected && selected) begin
+      apb_psel = 0;
+      apb_penable = 0;
+      selected = 0;
+    end
+
+    // A transfer still selected is taken again after the learning cycles and completes as a second clear
+    if (selected) begin
+      after_rise = 0;
+      forever begin
+        #4;
+        if (apb_pready === 1'b1)
+          break;
+        @(posedge apb_pclk);
+        #1;
+        after_rise++;
+        if (after_rise > apb_reset_edges_max + APB_LEARNING_CYCLES + 12)
+          fail("a clear kept selected through an APB reset never completed");
+      end
+      error = apb_pslverr;
+      @(posedge apb_pclk);
+      #1;
+      last = cycle;
+      apb_psel = 0;
+      apb_penable = 0;
+      if (after_rise < apb_reset_edges_min + APB_LEARNING_CYCLES)
+        fail($sformatf("a clear kept selected through an APB reset completed %0d APB cycles after the pin rose",
+                       after_rise));
+      if (error !== 1'b0)
+        fail("a clear kept selected through an APB reset ended with pslverr");
+      foreach (hypotheses[h])
+        hypotheses[h].counter_clear(rise - 2, last + 1);
+      $display("cycle %0d: APB reset in wait cycle %0d, clear taken again and completed %0d APB cycles after the reset",
+               cycle, wait_cycle, after_rise);
+    end else if (completed) begin
+      if (error !== 1'b0)
+        fail($sformatf("a clear that completed before the APB reset acted ended with pslverr"));
+      foreach (hypotheses[h])
+        hypotheses[h].counter_clear(first - 2, last + 1);
+      $display("cycle %0d: APB reset in wait cycle %0d, clear completed before the reset acted", cycle, wait_cycle);
+    end else begin
+      // The core takes the request within the first access cycle, before the APB reset acts
+      foreach (hypotheses[h])
+        hypotheses[h].counter_clear(first - 2, first_access_end + 1);
+      $display("cycle %0d: APB reset in wait cycle %0d, clear dropped in the reset", cycle, wait_cycle);
+    end
+
+    // Settings return to their reset values
+    repeat (8) @(posedge apb_pclk);
+    @(posedge clk);
+    #(period_ns * 0.1);
+    foreach (hypotheses[h])
+      if (hypotheses[h].settings_held)
+        hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
+    quiet_requests--;
+
+    // The next counter read and clear work as usual
+    read_counters();
+    counter_clear($urandom | 32'h1);
+    apb_read(ADDRESS_EXECUTED + 12'(4 * (wait_cycle % 5)));
+  endtask
+
+  // Minimum-length APB reset, alone or with a core reset, some core cycles after a clear starts
+  task automatic clear_with_minimum_resets(int offset, bit with_core);
+    quiet_requests++;
+    wait (quiet_safe);
+    apb_waits_minimum = 0;
+    apb_waits_extra = 4 + apb_reset_edges_max + APB_LEARNING_CYCLES;
+    fork
+      counter_clear($urandom | 32'h1);
+      begin
+        ticks(offset);
+        fork
+          if (with_core)
+            begin
+              rst_n_next = 0;
+              tick();
+              core_reset_changed = $realtime;
+              ticks(47);
+              rst_n_next = 1;
+              tick();
+              core_reset_changed = $realtime;
+            end
+          begin
+            #(period_ns * 0.3);
+            apb_presetn = 0;
+            fork
+              watch_apb_ready_low();
+            join_none
+            #(4 * apb_period_ns);
+            apb_presetn = 1;
+            apb_ctrl = 1;
+            apb_lane_disable = 0;
+          end
+        join
+      end
+    join
+    apb_waits_minimum = 0;
+    apb_waits_extra = 0;
+    repeat (14) @(posedge apb_pclk);
+    @(posedge clk);
+    #(period_ns * 0.1);
+    foreach (hypotheses[h])
+      hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
+    quiet_requests--;
+    ticks(10);
+    read_counters();
+  endtask
+
+  // Counter clears that resets meet, from a random start state with minimum-length resets
+  task automatic clears_with_resets();
+    stimulus.fill_percent = 90;
+    ready_policy = READY_RANDOM;
+    wb_extra_percent = 40;
+
+    // Clear with the core running
+    ticks(40);
+    counter_clear(32'h1);
+    read_counters();
+
+    // Clear while the core domain is in reset
+    clear_during_core_reset();
+    $display("cycle %0d: clears during a core reset done", cycle);
+
+    // Clear as the first access after each reset
+    for (int setup_delay = 0; setup_delay <= 6; setup_delay++)
+      clear_after_core_reset(setup_delay);
+    for (int setup_edge = 1; setup_edge <= 2; setup_edge++) begin
+      clear_after_apb_reset(setup_edge);
+      ticks(20);
+    end
+    $display("cycle %0d: clears right after the resets done", cycle);
+
+    // Core reset from each core cycle of a clear's handshake, until rst_n has fallen after the completion four times
+    for (int offset = 0; offset < 160 && race_count[3] < 4; offset++)
+      clear_with_core_reset(offset);
+    $display("cycle %0d: core reset during a clear, rst_n fell before the setup phase %0d times (%0d pslverr), in the setup phase %0d (%0d), in an access cycle %0d (%0d), after the completion %0d (%0d)",
+             cycle, race_count[0], race_errors[0], race_count[1], race_errors[1], race_count[2], race_errors[2],
+             race_count[3], race_errors[3]);
+    for (int region = 0; region < 4; region++)
+      if (race_count[region] == 0)
+        fail("the core resets missed a part of the clear's handshake");
+
+    // APB reset in each APB cycle of a clear's wait
+    for (int wait_cycle = 0; wait_cycle < 12; wait_cycle++) begin
+      clear_with_apb_reset(wait_cycle, 1);
+      clear_with_apb_reset(wait_cycle, 0);
+    end
+    if (apb_reset_clears == 0)
+      fail("no APB reset met a waiting clear");
+    $display("cycle %0d: %0d APB resets met a waiting clear", cycle, apb_reset_clears);
+
+    // Minimum-length APB reset alone and with a core reset
+    for (int offset = 0; offset <= 36; offset += 3) begin
+      clear_with_minimum_resets(offset, 0);
+      clear_with_minimum_resets(offset, 1);
+    end
+    $display("cycle %0d: minimum-length resets during clears done", cycle);
+  endtask
+
   initial begin
     #1;
     if (test_name == "reset_minimum") begin
