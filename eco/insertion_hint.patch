diff --git a/doc/interface.rst b/doc/interface.rst
index 33e4f32..3a1e0b5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -149,6 +149,16 @@ its reset pin high.
    * - the throttle mask or an engine's accuracy level changes while its candidates wait in stage 8
      - The mask is applied once, in stage 7. A member of the new or the held set keeps the rank key and hint that it had
        in stage 7 and can still be picked.
+   * - the contention level reaches 3 or leaves it while candidates are in the pipeline
+     - Each candidate takes its hint at the edge that registers it into the set, by the rule of the specification's
+       insertion hint, and keeps it. A member held from a lower level can therefore be issued with hint 2 while the
+       level is 3, and a member registered at level 3 is issued with hint 3 after the level falls. The hint takes the
+       level one edge before the mask does, so in the cycle after the level reaches 3 a candidate that the old mask
+       passes is registered with hint 3, and in the cycle after it leaves 3 the level-3 mask applies with the old rule's
+       hint.
+   * - a core reset while the contention level is 3
+     - Reset clears the candidate slots, the new and the held set, the skid buffer and the contention level. The
+       first candidates after reset take the hint of the level registered from the samples after reset.
    * - a pick at the last edge of a throttle window
      - Allowed on the old window's credit, as at any other edge. At that edge the credit is loaded with the new share
        and not decremented, so the pick counts against the old window only.
diff --git a/doc/specification.rst b/doc/specification.rst
index f04564d..0e308b5 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -256,7 +256,9 @@ Throttle
 ``mem_backpressure`` and the occupancy level, which is 3 if occupancy >= ``THRESHOLDS.t3``, 2 if >= ``t2``, 1 if >= ``t1``,
 otherwise 0. It is registered at the next edge. From the registered level the engine mask (engine e masked when its
 accuracy level is below ``MIN_LEVEL`` of that contention level) is registered at the following edge and applied in stage 7.
-So an occupancy sampled at edge t masks the stage-7 compare between edges t + 2 and t + 3.
+So an occupancy sampled at edge t masks the stage-7 compare between edges t + 2 and t + 3. The insertion hint reads the
+registered level itself, one edge ahead of the mask, so the same sample sets the hint of the candidates registered at
+edge t + 2.
 
 Issue is shared out in windows of 16 cycles, counted from the first cycle after reset. At the last edge of each window the
 credit is loaded with ``SHARES`` of the registered contention level, and at every other edge it is decremented by a pick.
@@ -319,9 +321,16 @@ that insert them at intermediate re-reference. A 10-bit selector, 512 after rese
 in bank 0 and decremented by one in bank 1, saturating at 0 and 1,023. This is the set dueling of the PACMan talk
 (PACMan-Dyn).
 
-**Insertion hint.** The hint of a candidate is computed in stage 7. It is 2 for an engine whose level is at least
-``CONTROL.hint_level``. For a low-accuracy engine it is 3 for a line of a bank-0 sampled set, 2 for a line of a bank-1
-sampled set, and for every other line 2 if the selector is at least 512, otherwise 3.
+**Insertion hint.** The hint of a candidate is computed in stage 7 and registered with it at edge 7. A candidate
+registered into the set at edge n has hint 3 if the registered contention level held 3 between edges n - 1 and n, which
+is the level of the occupancy and backpressure sampled at edge n - 2. Otherwise the hint is 2 for an engine whose level is
+at least ``CONTROL.hint_level``, and for a low-accuracy engine it is 3 for a line of a bank-0 sampled set, 2 for a line of
+a bank-1 sampled set, and for every other line 2 if the selector is at least 512, otherwise 3. A member keeps the hint
+that it was registered with for as long as it is held, and a request in the skid buffer or on the port keeps the hint
+that it was picked with. So at contention level 3 every request picked from a set registered at that level is issued
+with hint 3, while a member held from a lower level keeps its hint. The shadow-tag insertions take their RRPV from the
+usefulness tracker's insertion rule, never from the hint, so the two banks go on measuring both policies under
+contention.
 
 Register ring
 -------------
diff --git a/model/prefetch_model.sv b/model/prefetch_model.sv
index 885878b..38a5d08 100644
--- a/model/prefetch_model.sv
+++ b/model/prefetch_model.sv
@@ -790,6 +790,7 @@ module prefetch_model #(parameter int FILTER_DEPTH = 16) (
     int                      filter_next;
     logic [1:0]              accuracy [4];
     logic [3:0]              engine_mask;
+    logic [1:0]              contention;
     logic [9:0]              selector;
     member_t [7:0]           survivors;
     member_t [7:0]           fresh_set;
@@ -831,7 +832,7 @@ module prefetch_model #(parameter int FILTER_DEPTH = 16) (
             survivor.valid = slot.valid && engine_enable[s / 2] && !engine_mask[s / 2] && !in_filter && !beaten;
             survivor.line = slot.line;
             survivor.key = keys[s];
-            survivor.hint = insertion_hint(accuracy[s / 2], hint_level, slot.line, selector);
+            survivor.hint = contention == 2'd3 ? 2'd3 : insertion_hint(accuracy[s / 2], hint_level, slot.line, selector);
             survivors[s] = survivor;
         end
     end
@@ -972,7 +973,6 @@ module prefetch_model #(parameter int FILTER_DEPTH = 16) (
 
     logic [5:0] occupancy_sample;
     logic [1:0] backpressure_sample;
-    logic [1:0] contention;
 
     always_ff @(posedge clk) begin
         if (core_reset) begin
diff --git a/rtl/candidate_arbiter.sv b/rtl/candidate_arbiter.sv
index 8f156ed..5eb6231 100644
--- a/rtl/candidate_arbiter.sv
+++ b/rtl/candidate_arbiter.sv
@@ -11,6 +11,7 @@ module candidate_arbiter #(
 
     input  logic [3:0]       engine_enable,
     input  logic [3:0]       engine_mask,
+    input  logic             contention_distant,
     input  logic [3:0][1:0]  accuracy_level,
     input  logic [1:0]       hint_level,
     input  logic             dueling_choice,
@@ -108,7 +109,10 @@ module candidate_arbiter #(
 
         always_comb begin
             candidate_hint[slot] = 2'd2;
-            if (accuracy_level[ENGINE] < hint_level) begin
+            if (contention_distant) begin
+                candidate_hint[slot] = 2'd3;
+            end
+            else if (accuracy_level[ENGINE] < hint_level) begin
                 if (candidate_addr[slot][3:0] == 4'd0) begin
                     candidate_hint[slot] = {1'b1, ~candidate_addr[slot][4]};
                 end
diff --git a/rtl/issue_throttle.sv b/rtl/issue_throttle.sv
index 726dd2a..d591237 100644
--- a/rtl/issue_throttle.sv
+++ b/rtl/issue_throttle.sv
@@ -11,6 +11,7 @@ module issue_throttle (
     input  logic [3:0][1:0] accuracy_level,
 
     output logic [3:0]      engine_mask,
+    output logic            contention_distant,
     output logic [4:0]      credit_share,
     output logic            window_end
 );
@@ -60,6 +61,8 @@ module issue_throttle (
         end
     end
 
+    assign contention_distant = contention_level == 2'd3;
+
     // engine mask
     always_ff @(posedge clk) begin
         if (reset) begin
diff --git a/rtl/prefetch_coordinator.sv b/rtl/prefetch_coordinator.sv
index 54a4a80..7c27642 100644
--- a/rtl/prefetch_coordinator.sv
+++ b/rtl/prefetch_coordinator.sv
@@ -166,6 +166,7 @@ module prefetch_coordinator #(
     logic            dueling_choice;
     logic [9:0]      dueling_selector;
     logic [3:0]      engine_mask;
+    logic            contention_distant;
     logic [4:0]      credit_share;
     logic            window_end;
     logic            issue_valid;
@@ -200,6 +201,7 @@ module prefetch_coordinator #(
         .min_level          (min_level),
         .accuracy_level     (accuracy_level),
         .engine_mask        (engine_mask),
+        .contention_distant (contention_distant),
         .credit_share       (credit_share),
         .window_end         (window_end)
     );
@@ -216,6 +218,7 @@ module prefetch_coordinator #(
         .slot_confidence(slot_confidence),
         .engine_enable  (engine_enable),
         .engine_mask    (engine_mask),
+        .contention_distant(contention_distant),
         .accuracy_level (accuracy_level),
         .hint_level     (hint_level),
         .dueling_choice (dueling_choice),
