--- a/model/fex_model.sv	2026-12-26 02:58:42.723119814 +0000
+++ b/model/fex_model.sv	2026-12-26 03:30:10.069233161 +0000
@@ -45,6 +45,13 @@
     bit [255:0] wb_data;
   } inputs_t;
 
+  // A cycle that may have been a counter clear's, with the counts and reset count of that cycle
+  typedef struct {
+    longint                  cycle;
+    longint                  epoch;
+    bit [COUNTERS-1:0][31:0] base;
+  } clear_candidate_t;
+
   typedef struct {
     bit         dec_ready;
     bit [7:0]   sch_valid;
@@ -235,6 +242,13 @@
     bit [31:0] counter_history[COUNTERS][HISTORY];
     longint    cycle;
 
+    // Counter clears: the cycles that the last clear may have taken, and the core reset cycles so far.
+    // The counters above keep counting from the last core reset, and a read after a clear is
+    // compared against their difference from the clear cycle.
+    clear_candidate_t clear_candidates[$];
+    longint    reset_count;
+    longint    reset_history[HISTORY];
+
     function new(string label, int entry_depth, int exit_depth);
       name = label;
       entry_latency = entry_depth;
@@ -245,6 +259,7 @@
       reset_alone = 0;
       unknown_evaluations = 0;
       cycle = 0;
+      reset_count = 0;
       clear_state();
       for (int r = 0; r < 32; r++)
         value[r] = '0;
@@ -274,6 +289,7 @@
       ready_age = -1;
       for (int c = 0; c < COUNTERS; c++)
         counter[c] = '0;
+      clear_candidates.delete();
     endfunction
 
     function void reset_scoreboard();
@@ -460,6 +476,7 @@
     function void record_history();
       for (int c = 0; c < COUNTERS; c++)
         counter_history[c][int'(cycle % HISTORY)] = counter[c];
+      reset_history[int'(cycle % HISTORY)] = reset_count;
     endfunction
 
     // One rising edge of clk, with the pin inputs of the cycle that it ends
@@ -487,6 +504,7 @@
         apply_reset = !pin_history[entry_latency];
       reset_active = apply_reset;
       if (apply_reset) begin
+        reset_count++;
         clear_state();
         cycle++;
         record_history();
@@ -594,18 +612,67 @@
       record_history();
     endfunction
 
-    // Counter value seen in some cycle of a window
+    // Counter value at a cycle if the last clear took the given cycle; a core reset after it voids the clear
+    function bit [31:0] counter_after_clear(int index, clear_candidate_t candidate, longint at);
+      bit [31:0] count;
+      count = counter_history[index][int'(at % HISTORY)];
+      if (candidate.epoch == reset_history[int'(at % HISTORY)])
+        return count - candidate.base[index];
+      return count;
+    endfunction
+
+    // Counter value seen in some cycle of a window. After a clear, only the clear cycles that agree
+    // with this read are kept, so that every read after one clear must agree on its cycle.
     function bit counter_seen(int index, bit [31:0] observed, longint first, longint last);
+      clear_candidate_t kept[$];
       if (first < 0)
         first = 0;
       if (last > cycle)
         last = cycle;
       if (cycle - first >= HISTORY)
         first = cycle - HISTORY + 1;
-      for (longint c = first; c <= last; c++)
-        if (counter_history[index][int'(c % HISTORY)] == observed)
-          return 1;
-      return 0;
+      if (clear_candidates.size() == 0) begin
+        for (longint c = first; c <= last; c++)
+          if (counter_history[index][int'(c % HISTORY)] == observed)
+            return 1;
+        return 0;
+      end
+      foreach (clear_candidates[k])
+        for (longint c = (first > clear_candidates[k].cycle) ? first : clear_candidates[k].cycle; c <= last; c++)
+          if (counter_after_clear(index, clear_candidates[k], c) == observed) begin
+            kept.push_back(clear_candidates[k]);
+            break;
+          end
+      if (kept.size() == 0)
+        return 0;
+      clear_candidates = kept;
+      return 1;
+    endfunction
+
+    // Counter clear at some cycle of a window, which replaces the clear cycles of any earlier clear
+    function void counter_clear(longint first, longint last);
+      clear_candidate_t candidate;
+      clear_candidates.delete();
+      if (first < 0)
+        first = 0;
+      if (last > cycle)
+        last = cycle;
+      if (cycle - first >= HISTORY)
+        first = cycle - HISTORY + 1;
+      for (longint c = first; c <= last; c++) begin
+        candidate.cycle = c;
+        candidate.epoch = reset_history[int'(c % HISTORY)];
+        for (int index = 0; index < COUNTERS; index++)
+          candidate.base[index] = counter_history[index][int'(c % HISTORY)];
+        clear_candidates.push_back(candidate);
+      end
+    endfunction
+
+    // Counter value now, under the first clear cycle still possible
+    function bit [31:0] counter_value(int index);
+      if (clear_candidates.size() == 0)
+        return counter[index];
+      return counter_after_clear(index, clear_candidates[0], cycle);
     endfunction
 
     // Whether an operation that settings could change waits to be evaluated
