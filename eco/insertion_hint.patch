diff --git a/doc/interface.rst b/doc/interface.rst
index ac5aebe..ed3b48e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -151,6 +151,16 @@ its reset pin high.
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
index 80fa8b6..a9aaf3e 100644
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
diff --git a/tb/prefetch_coordinator_tb.sv b/tb/prefetch_coordinator_tb.sv
index c74c2fc..87c81c8 100644
--- a/tb/prefetch_coordinator_tb.sv
+++ b/tb/prefetch_coordinator_tb.sv
@@ -2291,6 +2291,557 @@ module prefetch_coordinator_tb;
         return {10'd0, 6'(t3), 2'd0, 6'(t2), 2'd0, 6'(t1)};
     endfunction
 
+    // contention level of the inputs sampled at each edge, index 0 for edge 1, and 0 while the core is in reset
+    logic [1:0] contention_samples [$];
+    logic [1:0] sample_reset_history = 2'b11;
+
+    function automatic logic [1:0] occupancy_level(logic [5:0] occupancy, logic [31:0] thresholds);
+        logic [1:0] level = 2'd0;
+
+        for (int l = 1; l <= 3; l++)
+            if (occupancy >= thresholds[8 * (l - 1) +: 6])
+                level = 2'(l);
+        return level;
+    endfunction
+
+    always @(posedge clk) begin
+        logic [1:0] level;
+
+        level = occupancy_level(dq_occupancy, model_config[1]);
+        level = mem_backpressure > level ? mem_backpressure : level;
+        contention_samples.push_back(sample_reset_history[1] ? level : 2'd0);
+        sample_reset_history = {sample_reset_history[0], rst_n};
+    end
+
+    function automatic logic [1:0] level_sampled_at(longint edge_number);
+        if (edge_number < 1 || edge_number > contention_samples.size())
+            return 2'd0;
+        return contention_samples[edge_number - 1];
+    endfunction
+
+    // one contention level, from the occupancy or from the backpressure, with the other input below it
+    task automatic set_contention(int level, bit by_backpressure);
+        int bounds [5] = '{0, int'(model_config[1][5:0]), int'(model_config[1][13:8]), int'(model_config[1][21:16]),
+                           64};
+
+        if (by_backpressure) begin
+            mem_backpressure = 2'(level);
+            dq_occupancy = 6'(random_below(bounds[level + 1]));
+        end
+        else begin
+            dq_occupancy = 6'(bounds[level] + random_below(bounds[level + 1] - bounds[level]));
+            mem_backpressure = 2'(random_below(level + 1));
+        end
+    endtask
+
+    // inputs driven after this returns are sampled at edge_number
+    task automatic reach_sample(longint edge_number);
+        if (edge_count + 1 > edge_number)
+            fail($sformatf("edge %0d already sampled", edge_number));
+        while (edge_count + 1 < edge_number)
+            idle(1);
+    endtask
+
+    // every line that a record of the case proposes, with the edge that registers it into the set
+    longint     proposed_edge [logic [33:0]];
+    int         proposed_engine [logic [33:0]];
+    bit         hint_watch = 0;
+    logic [7:0] watch_levels = 8'haa;
+    int         watch_selector = 512;
+
+    // called right after the record is driven, so the record is sampled at edge_count + 1
+    function automatic void propose(logic [33:0] line, int engine);
+        if (!proposed_edge.exists(line)) begin
+            proposed_edge[line] = edge_count + 7;
+            proposed_engine[line] = engine;
+        end
+    endfunction
+
+    function automatic logic [1:0] release_hint(logic [33:0] line, int engine);
+        if (watch_levels[2 * engine +: 2] >= model_config[0][9:8])
+            return 2'd2;
+        if (line[3:0] == 4'd0)
+            return line[4] ? 2'd2 : 2'd3;
+        return watch_selector >= 512 ? 2'd2 : 2'd3;
+    endfunction
+
+    function automatic logic [1:0] expected_hint(logic [33:0] line);
+        if (level_sampled_at(proposed_edge[line] - 2) == 2'd3)
+            return 2'd3;
+        return release_hint(line, proposed_engine[line]);
+    endfunction
+
+    function automatic bit expected_masked(logic [33:0] line);
+        int engine = proposed_engine[line];
+        logic [1:0] level = level_sampled_at(proposed_edge[line] - 3);
+
+        return watch_levels[2 * engine +: 2] < model_config[3][2 * level +: 2];
+    endfunction
+
+    // The hint is judged as soon as a request is shown, ahead of the comparison with the model.
+    always @(negedge clk)
+        if (hint_watch && pf_valid === 1'b1) begin
+            if (!proposed_edge.exists(pf_addr))
+                fail($sformatf("request %h from engine %0d proposed by no record of the case", pf_addr, pf_engine));
+            else if (pf_engine != 2'(proposed_engine[pf_addr]))
+                fail($sformatf("request %h from engine %0d, proposed by engine %0d", pf_addr, pf_engine,
+                               proposed_engine[pf_addr]));
+            else if (pf_hint !== expected_hint(pf_addr))
+                fail($sformatf("hint %0d for %h from engine %0d registered at edge %0d, expected %0d (level %0d at edge %0d)",
+                               pf_hint, pf_addr, pf_engine, proposed_edge[pf_addr], expected_hint(pf_addr),
+                               level_sampled_at(proposed_edge[pf_addr] - 2), proposed_edge[pf_addr] - 2));
+        end
+
+    task automatic drain();
+        int quiet = 0;
+
+        for (int i = 0; quiet < 12; i++) begin
+            idle(1);
+            quiet = dut_valid === 1'b1 || model_valid === 1'b1 ? 0 : quiet + 1;
+            if (i > 400)
+                fail("requests never drained");
+        end
+    endtask
+
+    // Every proposed line that the mask passes must be taken and every masked one must not. A request that
+    // stayed held while the level crossed 3 in either direction is counted as crossed.
+    task automatic check_case(string what, int min_forced = 0, int min_crossed = 0);
+        bit seen [logic [33:0]];
+        int forced = 0;
+        int crossed = 0;
+        logic [33:0] line;
+
+        drain();
+        foreach (taken[i]) begin
+            line = taken[i].addr;
+            if (!proposed_edge.exists(line))
+                fail($sformatf("%s: request %h proposed by no record of the case", what, line));
+            seen[line] = 1;
+            if (taken[i].hint == 2'd3 && release_hint(line, proposed_engine[line]) != 2'd3)
+                forced++;
+            if ((level_sampled_at(taken[i].edge_number - 2) == 2'd3)
+                    != (level_sampled_at(proposed_edge[line] - 2) == 2'd3))
+                crossed++;
+        end
+        foreach (proposed_edge[l]) begin
+            if (expected_masked(l) && seen.exists(l))
+                fail($sformatf("%s: %h registered at edge %0d issued though masked", what, l, proposed_edge[l]));
+            if (!expected_masked(l) && !seen.exists(l))
+                fail($sformatf("%s: %h registered at edge %0d never issued", what, l, proposed_edge[l]));
+        end
+        if (forced < min_forced)
+            fail($sformatf("%s: %0d requests with hint 3 by contention alone, at least %0d planned", what, forced,
+                           min_forced));
+        if (crossed < min_crossed)
+            fail($sformatf("%s: %0d requests held across a level change, at least %0d planned", what, crossed,
+                           min_crossed));
+        $display("%s: %0d requests of %0d proposed, %0d with hint 3 by contention alone, %0d held across a change",
+                 what, taken.size(), proposed_edge.size(), forced, crossed);
+        proposed_edge.delete();
+        proposed_engine.delete();
+        taken.delete();
+    endtask
+
+    // pages that no other step of the run touches
+    logic [21:0] unused_page = 22'h0_6000;
+
+    function automatic logic [21:0] fresh_page();
+        unused_page += 22'h107;
+        return unused_page;
+    endfunction
+
+    // An ascending stream in steps of two lines, one requester per record so that the stride engine learns
+    // nothing. From the fourth record on, each record proposes two lines that no earlier record proposed.
+    logic [21:0] walk_page;
+    int walk_line = 64;
+    int walk_confidence;
+
+    task automatic walk_step();
+        logic [33:0] lines [$];
+
+        if (walk_confidence >= 0) begin
+            walk_confidence = walk_confidence == 3 ? 3 : walk_confidence + 1;
+            for (int j = 1; j <= 2; j++)
+                if (walk_line + walk_confidence + j <= 63)
+                    lines.push_back(line_address(walk_page, walk_line + walk_confidence + j));
+        end
+        else begin
+            walk_confidence = 0;
+        end
+        send(line_address(walk_page, walk_line), 6'(walk_line), 1'b1);
+        foreach (lines[i])
+            propose(lines[i], STREAM);
+        walk_line += 2;
+    endtask
+
+    task automatic walk_start(int first_line);
+        walk_page = fresh_page();
+        walk_line = first_line;
+        walk_confidence = -1;
+    endtask
+
+    // a walk at full confidence with room for two more lines, on a new page if asked
+    task automatic walk_ready(bit new_page = 0);
+        if (!new_page && walk_confidence == 3 && walk_line + 5 <= 63)
+            return;
+        walk_start(1);
+        repeat (3) begin
+            walk_step();
+            idle(2);
+        end
+        idle(6);
+    endtask
+
+    // three records of one requester, the third proposing first + 3 x step and first + 4 x step in slots 0 and 1
+    task automatic stride_probe(int first, int step);
+        logic [21:0] page = fresh_page();
+
+        for (int i = 0; i < 3; i++) begin
+            send(line_address(page, first + i * step), 6'd50, 1'b1);
+            if (i == 2) begin
+                propose(line_address(page, first + 3 * step), STRIDE);
+                propose(line_address(page, first + 4 * step), STRIDE);
+            end
+            idle(2);
+        end
+    endtask
+
+    // a footprint of two lines, then a record below them that proposes both in slots 4 and 5
+    task automatic spatial_probe(int lower, int upper, int from);
+        logic [21:0] page = fresh_page();
+
+        send(line_address(page, lower), 6'd51, 1'b1);
+        idle(3);
+        send(line_address(page, upper), 6'd52, 1'b1);
+        idle(3);
+        send(line_address(page, from), 6'd53, 1'b1);
+        propose(line_address(page, lower), SPATIAL);
+        propose(line_address(page, upper), SPATIAL);
+        idle(3);
+    endtask
+
+    // misses of x, y and z, then x again, which proposes y and z in slots 6 and 7
+    task automatic temporal_probe(int x, int y, int z);
+        logic [21:0] page = fresh_page();
+        int lines [3] = '{x, y, z};
+
+        foreach (lines[i]) begin
+            send(line_address(page, lines[i]), 6'(54 + i), 1'b0);
+            idle(7);
+        end
+        send(line_address(page, x), 6'd57, 1'b0);
+        propose(line_address(page, y), TEMPORAL);
+        propose(line_address(page, z), TEMPORAL);
+        idle(7);
+    endtask
+
+    // Four engine runs, each at one contention setting: 0 level 3 from the occupancy, 1 level 3 from the
+    // backpressure, 2 level 2, 3 level 1 or 0. The pass number rotates the settings over the engines.
+    task automatic hint_pass(int pass);
+        for (int run = 0; run < 4; run++) begin
+            case ((pass + run) % 4)
+                0: set_contention(3, 0);
+                1: set_contention(3, 1);
+                2: set_contention(2, pass % 2);
+                default: set_contention(pass % 2, 1 - pass % 2);
+            endcase
+            idle(6);
+            case (run)
+                STREAM: begin
+                    walk_start(1);
+                    repeat (29) begin
+                        walk_step();
+                        idle(2);
+                    end
+                end
+                STRIDE: begin
+                    stride_probe(14, 6);
+                    stride_probe(30, 6);
+                    stride_probe(1, 5);
+                    stride_probe(3, 7);
+                end
+                SPATIAL: begin
+                    spatial_probe(16, 27, 5);
+                    spatial_probe(9, 16, 2);
+                    spatial_probe(48, 59, 37);
+                    spatial_probe(9, 20, 2);
+                end
+                default: begin
+                    temporal_probe(37, 0, 16);
+                    temporal_probe(40, 5, 11);
+                    temporal_probe(3, 32, 48);
+                end
+            endcase
+            idle(10);
+        end
+    endtask
+
+    // One stream record per probe, sampled at edge E, with the level moved at edge E + offset: up to 3, down
+    // from 3, or for one sample only, a pulse of 3 or a dip below it. Level 3 is taken from the occupancy and
+    // from the backpressure in turn, and the other level is 0, 1 or 2.
+    task automatic offset_sweep(int kinds);
+        for (int kind = 0; kind < kinds; kind++)
+            for (int offset = 0; offset < 10; offset++) begin
+                int lower = (kind + offset) % 3;
+                bit source = 1'(offset);
+                bit from_distant = kind == 1 || kind == 3;
+                longint sampled;
+
+                walk_ready();
+                walk_step();
+                sampled = edge_count + 1;
+                set_contention(from_distant ? 3 : lower, source);
+                reach_sample(sampled + offset);
+                set_contention(from_distant ? lower : 3, !source);
+                if (kind >= 2) begin
+                    reach_sample(sampled + offset + 1);
+                    set_contention(from_distant ? 3 : lower, source);
+                end
+                reach_sample(sampled + 10);
+            end
+    endtask
+
+    // the first edge that loads the window credit at or after edge_number
+    function automatic longint credit_edge(longint edge_number);
+        longint window = (edge_number - reset_edge - 1 + 15) / 16;
+
+        return window_end(window);
+    endfunction
+
+    // picking stopped by a full skid buffer or by the window credit while the level crosses 3
+    task automatic held_sets();
+        longint sampled;
+        longint load;
+
+        walk_ready(1);
+        drain();
+
+        // Two requests picked at level 2 fill the skid buffer and the next set, registered at level 1, is held.
+        // Both leave at level 3 with hint 2.
+        set_contention(2, 1);
+        ready_mode = 3;
+        idle(4);
+        walk_step();
+        sampled = edge_count + 1;
+        reach_sample(sampled + 6);
+        set_contention(1, 0);
+        reach_sample(sampled + 7);
+        walk_step();
+        reach_sample(sampled + 14);
+        set_contention(3, 1);
+        reach_sample(sampled + 24);
+        ready_mode = 0;
+        drain();
+
+        // the same at level 3 from either input, both leaving at level 0 with hint 3
+        set_contention(3, 1);
+        ready_mode = 3;
+        idle(4);
+        walk_step();
+        sampled = edge_count + 1;
+        reach_sample(sampled + 6);
+        set_contention(3, 0);
+        reach_sample(sampled + 7);
+        walk_step();
+        reach_sample(sampled + 14);
+        set_contention(0, 1);
+        reach_sample(sampled + 24);
+        ready_mode = 0;
+        drain();
+
+        // Level 3 loads a credit of 4, which three sets of two spend early in the window, so the third set
+        // waits for the next load, at level 0.
+        load = credit_edge(edge_count + 24);
+        reach_sample(load - 10);
+        set_contention(3, 0);
+        reach_sample(load - 5);
+        for (int i = 0; i < 3; i++) begin
+            walk_step();
+            idle(1);
+        end
+        reach_sample(load + 8);
+        set_contention(0, 1);
+        reach_sample(load + 24);
+        drain();
+
+        // Level 2 loads a credit of 8, spent by four sets of two, so the fifth set, registered at level 2, waits
+        // for the next load, at level 3.
+        load = credit_edge(edge_count + 24);
+        reach_sample(load - 10);
+        set_contention(2, 0);
+        reach_sample(load - 5);
+        for (int i = 0; i < 5; i++) begin
+            walk_step();
+            idle(1);
+        end
+        reach_sample(load + 9);
+        set_contention(3, 1);
+        reach_sample(load + 24);
+        drain();
+    endtask
+
+    // Requests wait in the skid buffer and the held set, and more are in the pipeline, when the core is reset
+    // at level 3. After reset only the new records' lines may come, and the level sampled after reset sets
+    // their hints.
+    task automatic reset_at_distant_level();
+        walk_ready(1);
+        set_contention(3, 0);
+        ready_mode = 3;
+        repeat (6) begin
+            walk_step();
+            idle(1);
+        end
+        if (dut_valid !== 1'b1)
+            fail("no request waiting at the core reset");
+        core_reset(8);
+        ready_mode = 0;
+        proposed_edge.delete();
+        proposed_engine.delete();
+        taken.delete();
+
+        // edge k + 2 samples the first record, and level 3 holds up to edge k + 10
+        idle(1);
+        walk_start(1);
+        repeat (5) begin
+            walk_step();
+            idle(1);
+        end
+        reach_sample(reset_edge + 11);
+        set_contention(0, 1);
+    endtask
+
+    // Seven demand misses fill ways 0 to 6 of an empty sampled row and the stream engine issues line P into way
+    // 7 at level 3. An eighth miss then takes a victim, and P is accessed. With P inserted at RRPV 2 the eighth
+    // miss ages the row and replaces way 0, so P hits and is used. At RRPV 3 P itself is the victim and misses.
+    task automatic shadow_insertion(int row, int bank, inout int issued, inout int used);
+        int line = bank == 0 ? 32 : 48;
+        logic [21:0] page = 22'h3_a000 + 22'(64 * row) + 22'(8 + row);
+        int rrpv = watch_levels[2 * STREAM +: 2] >= model_config[0][9:8] || bank == 1 ? 2 : 3;
+        int old_selector;
+        int new_selector;
+        int misses;
+
+        read_selector(old_selector);
+        watch_selector = old_selector;
+        set_contention(3, 1'(row));
+        idle(6);
+        for (int k = 1; k <= 7; k++) begin
+            send(line_address(page + 22'(32 * k), line), 6'(k), 1'b1);
+            idle(3);
+        end
+        for (int i = 0; i < 4; i++) begin
+            send(line_address(page, line - 8 + i), 6'(20 + i), 1'b1);
+            if (i > 0) begin
+                propose(line_address(page, line - 8 + 2 * i + 1), STREAM);
+                propose(line_address(page, line - 8 + 2 * i + 2), STREAM);
+            end
+            idle(2);
+        end
+        idle(30);
+        send(line_address(page + 22'(32 * 8), line), 6'd8, 1'b1);
+        idle(10);
+        send(line_address(page, line), 6'd9, 1'b1);
+        idle(10);
+        check_case($sformatf("shadow insertion at RRPV %0d in bank %0d", rrpv, bank));
+
+        read_selector(new_selector);
+        misses = 8 + int'(rrpv == 3);
+        if (new_selector != old_selector + (bank == 0 ? misses : -misses))
+            fail($sformatf("selector %0d from %0d after %0d misses in bank %0d", new_selector, old_selector, misses,
+                           bank));
+        issued++;
+        used += int'(rrpv == 2);
+    endtask
+
+    function automatic int measured_level(int issued, int used, int level);
+        if (issued < 8)
+            return level;
+        if (4 * used >= 3 * issued)
+            return 3;
+        if (2 * used >= issued)
+            return 2;
+        if (4 * used >= issued)
+            return 1;
+        return 0;
+    endfunction
+
+    localparam logic [31:0] OPEN_SHARES = 32'h1010_1010;
+
+    // pf_hint 3 for every candidate registered while the registered level is 3, the release rule otherwise
+    task automatic test_contention_hint();
+        int selector;
+        int issued = 0;
+        int used = 0;
+
+        start();
+        configure(DEFAULTS[0], DEFAULTS[1], OPEN_SHARES, DEFAULTS[3]);
+        check_counters();
+        watch_levels = counters[0][7:0];
+        watch_selector = int'(counters[0][17:8]);
+        hint_watch = 1;
+
+        // every engine at level 2 is accurate under hint level 2
+        hint_pass(0);
+        check_case("steady levels, accurate engines", 12);
+        offset_sweep(4);
+        check_case("level moved across stages 6 to 8", 30, 1);
+
+        // with engines below 3 barred at level 3, the hint takes the level one edge before the mask
+        configure(DEFAULTS[0], DEFAULTS[1], OPEN_SHARES, 32'h0000_00d0);
+        offset_sweep(3);
+        check_case("level moved across stages 6 to 8, engines barred at level 3", 4);
+
+        // hint level 3 puts every engine under the dueling rule, here above the selector midpoint
+        configure(32'h0000_03ff, DEFAULTS[1], OPEN_SHARES, DEFAULTS[3]);
+        hint_watch = 0;
+        push_selector(0, 24, selector);
+        watch_selector = selector;
+        hint_watch = 1;
+        hint_pass(1);
+        check_case("steady levels, inaccurate engines, selector high", 8);
+        read_selector(selector);
+        if (selector != watch_selector - 3)
+            fail($sformatf("selector %0d after three bank 1 misses from %0d", selector, watch_selector));
+
+        configure(DEFAULTS[0], DEFAULTS[1], DEFAULTS[2], DEFAULTS[3]);
+        held_sets();
+        check_case("held sets and skid buffer", 4, 12);
+
+        if (edge_count > epoch_end(1) - 100)
+            fail("no room before the epoch edge");
+        reset_at_distant_level();
+        check_case("first requests after a core reset at level 3", 4);
+
+        // a fresh epoch in which the stream engine issues eight samples alone, six of them used
+        until_edge(reset_edge + 300);
+        configure(DEFAULTS[0], DEFAULTS[1], OPEN_SHARES, DEFAULTS[3]);
+        for (int row = 0; row < 8; row++) begin
+            if (row == 4)
+                configure(32'h0000_03ff, DEFAULTS[1], OPEN_SHARES, DEFAULTS[3]);
+            shadow_insertion(row, (row + row / 4) % 2, issued, used);
+        end
+        until_edge(epoch_end(1) + 40);
+        check_counters();
+        for (int engine = 0; engine < 4; engine++)
+            if (level_of(counters[0], engine) != (engine == STREAM ? measured_level(issued, used, 2) : 2))
+                fail($sformatf("engine %0d at level %0d after an epoch with %0d of %0d stream samples used", engine,
+                               level_of(counters[0], engine), used, issued));
+        watch_levels = counters[0][7:0];
+
+        // stream engine accurate and the others not under hint level 3, below the selector midpoint
+        hint_watch = 0;
+        push_selector(1, 48, selector);
+        watch_selector = selector;
+        hint_watch = 1;
+        hint_pass(2);
+        check_case("steady levels, mixed accuracy, selector low", 4);
+        read_selector(selector);
+        if (selector != watch_selector - 3)
+            fail($sformatf("selector %0d after three bank 1 misses from %0d", selector, watch_selector));
+        hint_watch = 0;
+        check_counters();
+    endtask
+
     initial begin
         longint budget_cycles;
 
@@ -2301,6 +2852,7 @@ module prefetch_coordinator_tb;
             "dueling": budget_cycles = 32000;
             "random": budget_cycles = 40000;
             "counters": budget_cycles = 70000;
+            "contention_hint": budget_cycles = 14000;
             default: budget_cycles = 12000;
         endcase
         fork
@@ -2323,6 +2875,7 @@ module prefetch_coordinator_tb;
             "tables": test_tables();
             "random": test_random();
             "counters": test_counters();
+            "contention_hint": test_contention_hint();
             default: fail("unknown test");
         endcase
 
