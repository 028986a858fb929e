# ============================================================================
# sifaka_rpe_b_tb.patch : revision B testbench
# ============================================================================
--- a/tb/sifaka_rpe_tb.sv
+++ b/tb/sifaka_rpe_tb.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// sifaka_rpe_tb.sv : self-checking testbench of the proposal engine
+// sifaka_rpe_tb.sv : self-checking testbench of the proposal engine, revision B
 // ============================================================================
 
 `timescale 1ns / 1ps
@@ -24,9 +24,20 @@
   localparam real   APB_PERIOD_NS   = 20.0;
   localparam real   APB_PHASE_NS    = 3.313;
   localparam string CASE_ROOT       = "tests/cases/";
-  localparam string REPLAY_CASE     = "minwidth";
+  localparam string CASE_PREFIX     = "b_";
+  localparam string REPLAY_CASE     = "b_sectors";
   localparam string CLOSE_OUT_CASE  = "worstcase";
   localparam string CHECKER_CASE    = "minwidth";
+  localparam string COMMIT_CASE     = "b_random";
+  localparam string EXHAUST_CASE    = "b_exhaust";
+  localparam string BOUNDARY_CASE   = "b_boundary";
+  localparam int    RANK_DEPTH      = 16;
+  localparam int    LINE_SECTOR     = 8;
+  localparam int    SECTORS         = 16;
+
+  // Frame 0 of the exhaustion case drops every tile of the code east of its
+  // band, two rows of eight, and frame 1 drops none
+  localparam int    EXHAUST_DROPPED = 16;
 
   // ---------------------------------------------------------------- registers
   localparam logic [11:0] REG_ID           = 12'h000;
@@ -43,7 +54,7 @@
   localparam logic [11:0] REG_LIST_ACK     = 12'h060;
   localparam logic [11:0] REG_STATUS_CLEAR = 12'h064;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5250_4541;
+  localparam logic [31:0] ID_VALUE         = 32'h5250_4542;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h00C0_0100;
   localparam logic [31:0] EDGE_THR_RESET   = 32'h0000_0040;
   localparam logic [31:0] TILE_THR_RESET   = 32'h0808_0100;
@@ -61,6 +72,11 @@
   localparam int PATTERN_LINE        = 1;
   localparam int PATTERN_START_ERROR = 2;
 
+  // ---------------------------------------------------------------- list judgements
+  localparam int JUDGE_EXACT       = 0;
+  localparam int JUDGE_SECTOR_FREE = 1;
+  localparam int JUDGE_FORM        = 2;
+
   localparam int DMA_READY    = 0;
   localparam int DMA_HOLD     = 1;
   localparam int DMA_RANDOM   = 2;
@@ -305,7 +321,8 @@
 
   // A bright line on pixel row 3 gives Gy = +-1020 on rows 2 and 4 of
   // every inner column, so each tile of tile row 0 is a bar tile with
-  // E = 16 (E = 14 at the two border tiles) and score 16 * E * E.
+  // E = 16 (E = 14 at the two border tiles) and score 16 * E * E. Gx and
+  // Sxy are 0, so every tile is a horizontal bar of sector 8.
   function automatic logic [63:0] line_region(int width_tiles);
     logic [15:0] code;
     longint      tile_score;
@@ -315,7 +332,7 @@
       tile_score = (column == 0 || column == width_tiles - 1) ? 3136 : 4096;
       code = (column == 0) ? score_encode(tile_score) : score_encode(score_decode(code) + tile_score);
     end
-    return {2'd1, code, 10'(width_tiles), 8'd0, 8'd0, 8'd0, 8'(width_tiles - 1), 4'd0};
+    return {2'd1, code, 10'(width_tiles), 8'd0, 8'd0, 8'd0, 8'(width_tiles - 1), 4'(LINE_SECTOR)};
   endfunction
 
   function automatic string describe(logic [64:0] word);
@@ -345,6 +362,36 @@
   int    case_frames      = 0;
   int    case_transfers   = 0;
   int    case_descriptors = 0;
+  string case_name        = "";
+  int    case_judgement   = JUDGE_EXACT;
+
+  // Revision A cases that still serve on revision B. Their lists cannot
+  // know the sector field, so it goes unchecked. With the revision B model,
+  // minwidth, ranker and hist give the same lists in every other field, and
+  // frame 0 of worstcase gives the same list. Every good frame of framing
+  // has bar regions, which sector gating may merge otherwise, so those
+  // lists are judged by their form. The settings case is not kept, and its
+  // straddled commits run on the random case.
+  function automatic bit kept_case(string name);
+    return name == "minwidth" || name == "ranker" || name == "hist" || name == "worstcase"
+        || name == "framing";
+  endfunction
+
+  function automatic int kept_judgement(string name);
+    case (name)
+      "worstcase": return JUDGE_EXACT;
+      "framing":   return JUDGE_FORM;
+      default:     return JUDGE_SECTOR_FREE;
+    endcase
+  endfunction
+
+  function automatic int kept_frames(string name, int frames);
+    return (name == "worstcase") ? 1 : frames;
+  endfunction
+
+  function automatic string case_folder(string name);
+    return kept_case(name) ? name : {CASE_PREFIX, name};
+  endfunction
 
   // ==========================================================================
   // Frame jobs
@@ -365,6 +412,7 @@
     int          latency_limit;
     bit          check_list;
     bit          from_expect;
+    int          judgement;
     int          expect_first;
     int          expect_count;
     int          marker_kind;
@@ -389,6 +437,7 @@
       latency_limit   = LATENCY_LIMIT;
       check_list      = 1;
       from_expect     = 0;
+      judgement       = JUDGE_EXACT;
       expect_first    = 0;
       expect_count    = 0;
       marker_kind     = 0;
@@ -441,6 +490,11 @@
     job.from_expect     = 1;
     job.expect_first    = int'(expect_index[frame][63:40]);
     job.expect_count    = int'(expect_index[frame][39:16]);
+    job.judgement       = (case_judgement == JUDGE_FORM) ? JUDGE_SECTOR_FREE : case_judgement;
+    if (case_judgement == JUDGE_FORM)
+      for (int index = 0; index < job.expect_count; index++)
+        if (expect_memory[job.expect_first + index][63:62] == 2'd1)
+          job.judgement = JUDGE_FORM;
     for (int index = job.count - 1; index >= 0; index--)
       if (frame_memory[job.first + index][16]) begin
         job.end_index = index;
@@ -479,6 +533,7 @@
   logic [64:0] expect_queue[$];
   logic [64:0] expect_alternate[$];
   int          expect_frame[$];
+  int          expect_judgement[$];
   logic [64:0] frame_last_word[int];
 
   realtime     frame_end_time[int];
@@ -489,12 +544,18 @@
 
   int          lists_done       = 0;
   int          list_position    = 0;
+  bit [15:0]   sectors_listed   = '0;
   realtime     done_change_time = 0.0;
 
-  function automatic void expect_either(logic [64:0] word, logic [64:0] alternate, int frame);
+  function automatic void expect_entry(logic [64:0] word, logic [64:0] alternate, int frame, int judgement);
     expect_queue.push_back(word);
     expect_alternate.push_back(alternate);
     expect_frame.push_back(frame);
+    expect_judgement.push_back(judgement);
+  endfunction
+
+  function automatic void expect_either(logic [64:0] word, logic [64:0] alternate, int frame);
+    expect_entry(word, alternate, frame, JUDGE_EXACT);
   endfunction
 
   function automatic void expect_push(logic [64:0] word, int frame);
@@ -502,13 +563,22 @@
   endfunction
 
   function automatic void expect_job(FrameJob job, int frame);
+    logic [64:0] word;
+
     frame_latency_ok[frame]    = job.latency_ok;
     frame_latency_limit[frame] = job.latency_limit;
     if (!job.check_list)
       return;
-    if (job.from_expect) begin
-      for (int index = 0; index < job.expect_count; index++)
-        expect_push(expect_memory[job.expect_first + index], frame);
+    if (job.from_expect && job.judgement == JUDGE_FORM) begin
+      expect_entry({1'b1, marker(0, frame)}, {1'b1, marker(0, frame)}, frame, JUDGE_FORM);
+    end else if (job.from_expect) begin
+      // A replayed frame takes the frame number that it runs as
+      for (int index = 0; index < job.expect_count; index++) begin
+        word = expect_memory[job.expect_first + index];
+        if (word[63:62] == 2'b00)
+          word[15:0] = 16'(frame);
+        expect_entry(word, word, frame, job.judgement);
+      end
     end else if (job.marker_kind != 0) begin
       for (int list = 0; list < job.marker_lists; list++)
         if (job.alternate_kind != 0)
@@ -698,19 +768,62 @@
                      frame, cycles, frame_latency_limit[frame]));
   endfunction
 
+  // A list judged by its form holds descriptors in rank order, at most
+  // RANK_DEPTH of them, and an incomplete marker of its frame only as its
+  // last word. The first-tile column of the rank key is not in a
+  // descriptor, so equal scores are checked by first row only.
+  logic [15:0] form_score = '0;
+  logic [7:0]  form_row   = '0;
+
+  function automatic void form_check(logic [64:0] word, int frame);
+    if (word[63:62] == 2'b00) begin
+      if (!word[64] || word[63:0] != marker(MARK_INCOMPLETE, frame))
+        fail($sformatf("list %0d (frame %0d) word %0d: %s in a list of descriptors",
+                       lists_done, frame, list_position, describe(word)));
+      return;
+    end
+    if (list_position >= RANK_DEPTH)
+      fail($sformatf("list %0d (frame %0d) has more than %0d descriptors", lists_done, frame, RANK_DEPTH));
+    if (list_position > 0 && (word[61:46] > form_score || (word[61:46] == form_score && word[35:28] < form_row)))
+      fail($sformatf("list %0d (frame %0d) descriptor %0d out of rank order: %s",
+                     lists_done, frame, list_position, describe(word)));
+    form_score = word[61:46];
+    form_row   = word[35:28];
+  endfunction
+
   function automatic void descriptor_taken(logic [63:0] data, bit last, realtime now);
     logic [64:0] expected;
     logic [64:0] alternate;
     int          frame;
+    int          judgement;
 
     descriptors++;
     last_progress = now;
+    if (data[63:62] == 2'd1)
+      sectors_listed[data[3:0]] = 1'b1;
     if (expect_queue.size() == 0) begin
       fail($sformatf("unexpected descriptor after %0d lists: %s", lists_done, describe({last, data})));
+    end else if (expect_judgement[0] == JUDGE_FORM) begin
+      frame = expect_frame[0];
+      form_check({last, data}, frame);
+      if (last) begin
+        void'(expect_queue.pop_front());
+        void'(expect_alternate.pop_front());
+        void'(expect_frame.pop_front());
+        void'(expect_judgement.pop_front());
+        frame_last_word[frame] = {last, data};
+      end
     end else begin
       expected  = expect_queue.pop_front();
       alternate = expect_alternate.pop_front();
       frame     = expect_frame.pop_front();
+      judgement = expect_judgement.pop_front();
+      if (judgement == JUDGE_SECTOR_FREE) begin
+        if (expected[63:62] != 2'b00)
+          expected[3:0] = data[3:0];
+        if (alternate[63:62] != 2'b00)
+          alternate[3:0] = data[3:0];
+      end
       if (alternate === expected) begin
         if ({last, data} !== expected)
           fail($sformatf("list %0d (frame %0d) descriptor %0d: got %s, expected %s",
@@ -1074,6 +1187,7 @@
     expect_queue.delete();
     expect_alternate.delete();
     expect_frame.delete();
+    expect_judgement.delete();
     frame_last_word.delete();
     frame_end_time.delete();
     frame_latency_ok.delete();
@@ -1097,7 +1211,9 @@
       int    first;
       int    count;
 
-      directory = {CASE_ROOT, name, "/"};
+      directory      = {CASE_ROOT, name, "/"};
+      case_name      = name;
+      case_judgement = kept_case(name) ? kept_judgement(name) : JUDGE_EXACT;
       counts_memory[0] = '0;
       $readmemh({directory, "counts.hex"}, counts_memory);
       case_frames      = int'(counts_memory[0][63:40]);
@@ -1450,14 +1566,34 @@
   // Case runs
   // ==========================================================================
 
+  // +then=NAME runs a second case after a core reset, in the same run
   task automatic run_case();
+    string next_name;
+
+    run_one_case(test_name, 1'b1);
+    if ($value$plusargs("then=%s", next_name)) begin
+      $display("core reset, then case %s", case_folder(next_name));
+      Step::core_reset(0.47, 0.53, 8, null, 1'b0, DMA_READY);
+      run_one_case(next_name, 1'b0);
+    end
+    Step::final_acknowledge();
+    end_run();
+  endtask
+
+  task automatic run_one_case(input string name, input bit first_case);
     bit straddle;
+    int frames;
 
-    Step::load_case(test_name);
-    straddle    = (test_name == "settings");
+    Step::load_case(case_folder(name));
+    frames      = kept_frames(name, case_frames);
+    straddle    = (name == "random");
+    straddled   = 0;
     watchdog_ns = $realtime + (2.0 * case_transfers + 6000.0 * case_frames + 300000.0) * clk_period_ns;
+    if (frames != case_frames)
+      $display("case %s: frames 0 to %0d of %0d", case_name, frames - 1, case_frames);
 
-    case (test_name)
+    source_idle_percent = 0;
+    case (name)
       "ranker": begin
         dma_mode = DMA_PERIODIC;
         dma_on   = 3;
@@ -1476,29 +1612,35 @@
       default: dma_mode = DMA_READY;
     endcase
 
-    Step::initial_reset();
+    if (first_case)
+      Step::initial_reset();
     irq_service_on = 1;
     release_limit  = 0;
-    for (int frame = 0; frame < case_frames; frame++)
+    sectors_listed = '0;
+    for (int frame = 0; frame < frames; frame++)
       enqueue(case_job(frame));
     fork
-      Step::settings_sequence(case_frames, straddle, 1'b0);
+      Step::settings_sequence(frames, straddle, 1'b0);
     join_none
 
     Step::wait_source_idle();
     Step::drain_lists();
     if (straddle && straddled == 0)
-      fail("the settings case has no two-register change to commit across a start of frame");
+      fail($sformatf("case %s has no two-register change to commit across a start of frame", case_name));
     irq_service_on = 0;
-    Step::check_case_counters(case_frames);
-    if (test_name == CLOSE_OUT_CASE) begin
+    Step::check_case_counters(frames);
+
+    // Checks of single cases
+    if (case_name == CLOSE_OUT_CASE) begin
       abort_behind_close_out(1'b0);
       abort_behind_close_out(1'b1);
     end
-    if (test_name == CHECKER_CASE)
+    if (case_name == CHECKER_CASE)
       line_after_checkerboard();
-    Step::final_acknowledge();
-    end_run();
+    if (case_name == EXHAUST_CASE)
+      exhaust_then_normal();
+    if (case_name == BOUNDARY_CASE)
+      sectors_all_listed();
   endtask
 
   // ==========================================================================
@@ -1507,7 +1649,8 @@
 
   // Frame N is frame 0 of the close-out case, with 256 regions open at its
   // end. Frame N + 1 starts on the next cycle and is aborted by a tlast on
-  // its 20th transfer while N still closes. Frame N + 2 is frame 1 of the
+  // its 20th transfer while N still closes. Frame N + 2 is a line frame of
+  // the same size, because sector gating changes the list of frame 1 of the
   // case. The abort reaches the list stage after the frame_done of N, and
   // nothing bounds how long after, so with the DMA ready the marker of N + 1
   // may be lost or aborted. A list held until N + 2 is a quarter through
@@ -1541,7 +1684,7 @@
     close_frame  = frames_started;
     lists_before = lists_done;
     close_job    = case_job(0);
-    next_job     = case_job(1);
+    next_job     = synthetic_job(close_set, PATTERN_LINE);
     abort_job    = synthetic_job(close_set, PATTERN_FLAT);
     abort_job.count          = 20;
     abort_job.end_index      = -1;
@@ -1642,10 +1785,88 @@
   endtask
 
   // ==========================================================================
+  // Label exhaustion
+  // ==========================================================================
+
+  // Frame 0 of the exhaustion case uses up the labels with its band, so the
+  // code east of the band is dropped and the list ends with an incomplete
+  // marker. Frame 1 has a narrower band and the same code and must be
+  // normal. After the case run both frames run again one at a time, with
+  // DROP_COUNT and STATUS read after each.
+  task automatic exhaust_then_normal();
+    int frame;
+
+    exhaust_list_check(0, 1'b1);
+    exhaust_list_check(1, 1'b0);
+    Bus::lock();
+    Bus::status_read(REG_DROP_COUNT, EXHAUST_DROPPED, '1);
+    Bus::status_read(REG_STATUS, 32'h0000_0003, 32'h0000_011F);
+    Bus::ack_write(REG_STATUS_CLEAR, 32'h0000_0002, 1'b0);
+    Bus::status_read(REG_STATUS, 32'h0000_0001, 32'h0000_011F);
+    Bus::unlock();
+
+    // Exhausted frame alone
+    frame = frames_started;
+    $display("frame %0d: frame 0 of case %s again", frame, case_name);
+    enqueue(case_job(0));
+    Step::wait_source_idle();
+    Step::drain_lists();
+    exhaust_list_check(frame, 1'b1);
+    Bus::lock();
+    Bus::status_read(REG_DROP_COUNT, 2 * EXHAUST_DROPPED, '1);
+    Bus::status_read(REG_STATUS, 32'h0000_0003, 32'h0000_011F);
+    Bus::ack_write(REG_STATUS_CLEAR, 32'h0000_0002, 1'b0);
+    Bus::unlock();
+
+    // Normal frame after it
+    frame = frames_started;
+    $display("frame %0d: frame 1 of case %s again", frame, case_name);
+    enqueue(case_job(1));
+    Step::wait_source_idle();
+    Step::drain_lists();
+    exhaust_list_check(frame, 1'b0);
+    Bus::lock();
+    Bus::status_read(REG_DROP_COUNT, 2 * EXHAUST_DROPPED, '1);
+    Bus::status_read(REG_STATUS, 32'h0000_0001, 32'h0000_011F);
+    Bus::unlock();
+    if (!frame_latency.exists(frame))
+      fail($sformatf("frame %0d after the exhausted frame gave no list latency", frame));
+    else
+      $display("frame %0d after the exhausted frame: list after %0d cycles", frame, frame_latency[frame]);
+  endtask
+
+  function automatic void exhaust_list_check(int frame, bit incomplete);
+    logic [64:0] word;
+
+    if (!frame_last_word.exists(frame)) begin
+      fail($sformatf("frame %0d of the exhaustion run gave no list", frame));
+      return;
+    end
+    word = frame_last_word[frame];
+    $display("frame %0d: list ends with %s", frame, describe(word));
+    if (incomplete && word !== {1'b1, marker(MARK_INCOMPLETE, frame)})
+      fail($sformatf("frame %0d ran out of labels, but its list ends with %s", frame, describe(word)));
+    if (!incomplete && word[63:62] == 2'b00)
+      fail($sformatf("frame %0d should be normal, but its list ends with %s", frame, describe(word)));
+  endfunction
+
+  // ==========================================================================
+  // Sector boundaries
+  // ==========================================================================
+
+  // The boundary case holds tiles on both sides of every sector boundary,
+  // so its lists must name bar regions of all 16 sectors
+  task automatic sectors_all_listed();
+    $display("bar sectors listed: %016b", sectors_listed);
+    if (sectors_listed != {SECTORS{1'b1}})
+      fail($sformatf("case %s listed bar regions of the sectors %016b only", case_name, sectors_listed));
+  endtask
+
+  // ==========================================================================
   // Commit during a settings transfer
   // ==========================================================================
 
-  // Each trial commits a frame size taken from another frame of the settings
+  // Each trial commits a frame size taken from another frame of the commit
   // case, writes FRAME_SIZE with the size of its own frame and commits again
   // while the first set is in flight. The frame then runs with the model's
   // list. Only the FRAME_SIZE write and at most one idle cycle come between
@@ -1658,8 +1879,8 @@
   localparam int COMMIT_WAIT_LIMIT = 12;
 
   task automatic commit_during_transfer();
-    int          frames[4] = '{2, 3, 0, 2};
-    int          decoys[4] = '{3, 2, 3, 0};
+    int          frames[4] = '{0, 2, 1, 0};
+    int          decoys[4] = '{2, 0, 2, 1};
     int          idle[4]   = '{0, 1, 0, 1};
     set_t        second;
     set_t        first;
@@ -1669,7 +1890,7 @@
     int          waits_min = APB_WAIT_LIMIT;
     int          waits_max = 0;
 
-    Step::load_case("settings");
+    Step::load_case(COMMIT_CASE);
     release_limit = case_frames;
 
     foreach (frames[trial]) begin
