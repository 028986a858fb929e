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
@@ -24,9 +24,19 @@
   localparam real   APB_PERIOD_NS   = 20.0;
   localparam real   APB_PHASE_NS    = 3.313;
   localparam string CASE_ROOT       = "tests/cases/";
-  localparam string REPLAY_CASE     = "minwidth";
-  localparam string CLOSE_OUT_CASE  = "worstcase";
-  localparam string CHECKER_CASE    = "minwidth";
+  localparam string CASE_PREFIX     = "b_";
+  localparam string REPLAY_CASE     = "b_sectors";
+  localparam string CLOSE_OUT_CASE  = "b_worstcase";
+  localparam string CHECKER_CASE    = "b_minwidth";
+  localparam string COMMIT_CASE     = "b_random";
+  localparam string EXHAUST_CASE    = "b_exhaust";
+  localparam string BOUNDARY_CASE   = "b_boundary";
+  localparam int    LINE_SECTOR     = 8;
+  localparam int    SECTORS         = 16;
+
+  // Frame 0 of the exhaustion case drops every tile of the code east of its
+  // band, two rows of eight, and frame 1 drops none
+  localparam int    EXHAUST_DROPPED = 16;
 
   // ---------------------------------------------------------------- registers
   localparam logic [11:0] REG_ID           = 12'h000;
@@ -43,7 +53,7 @@
   localparam logic [11:0] REG_LIST_ACK     = 12'h060;
   localparam logic [11:0] REG_STATUS_CLEAR = 12'h064;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5250_4541;
+  localparam logic [31:0] ID_VALUE         = 32'h5250_4542;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h00C0_0100;
   localparam logic [31:0] EDGE_THR_RESET   = 32'h0000_0040;
   localparam logic [31:0] TILE_THR_RESET   = 32'h0808_0100;
@@ -305,7 +315,8 @@
 
   // A bright line on pixel row 3 gives Gy = +-1020 on rows 2 and 4 of
   // every inner column, so each tile of tile row 0 is a bar tile with
-  // E = 16 (E = 14 at the two border tiles) and score 16 * E * E.
+  // E = 16 (E = 14 at the two border tiles) and score 16 * E * E. Gx and
+  // Sxy are 0, so every tile is a horizontal bar of sector 8.
   function automatic logic [63:0] line_region(int width_tiles);
     logic [15:0] code;
     longint      tile_score;
@@ -315,7 +326,7 @@
       tile_score = (column == 0 || column == width_tiles - 1) ? 3136 : 4096;
       code = (column == 0) ? score_encode(tile_score) : score_encode(score_decode(code) + tile_score);
     end
-    return {2'd1, code, 10'(width_tiles), 8'd0, 8'd0, 8'd0, 8'(width_tiles - 1), 4'd0};
+    return {2'd1, code, 10'(width_tiles), 8'd0, 8'd0, 8'd0, 8'(width_tiles - 1), 4'(LINE_SECTOR)};
   endfunction
 
   function automatic string describe(logic [64:0] word);
@@ -345,6 +356,12 @@
   int    case_frames      = 0;
   int    case_transfers   = 0;
   int    case_descriptors = 0;
+  string case_name        = "";
+
+  // Case folders of revision B
+  function automatic string case_folder(string name);
+    return {CASE_PREFIX, name};
+  endfunction
 
   // ==========================================================================
   // Frame jobs
@@ -499,6 +516,7 @@
 
   int          lists_done       = 0;
   int          list_position    = 0;
+  bit [15:0]   sectors_listed   = '0;
   realtime     done_change_time = 0.0;
 
   function automatic void expect_either(logic [64:0] word, logic [64:0] alternate, int frame);
@@ -512,13 +530,20 @@
   endfunction
 
   function automatic void expect_job(FrameJob job, int frame);
+    logic [64:0] word;
+
     frame_latency_ok[frame]    = job.latency_ok;
     frame_latency_limit[frame] = job.latency_limit;
     if (!job.check_list)
       return;
     if (job.from_expect) begin
-      for (int index = 0; index < job.expect_count; index++)
-        expect_push(expect_memory[job.expect_first + index], frame);
+      // A replayed frame takes the frame number that it runs as
+      for (int index = 0; index < job.expect_count; index++) begin
+        word = expect_memory[job.expect_first + index];
+        if (word[63:62] == 2'b00)
+          word[15:0] = 16'(frame);
+        expect_push(word, frame);
+      end
     end else if (job.marker_kind != 0) begin
       for (int list = 0; list < job.marker_lists; list++)
         if (job.alternate_kind != 0)
@@ -715,6 +740,8 @@
 
     descriptors++;
     last_progress = now;
+    if (data[63:62] == 2'd1)
+      sectors_listed[data[3:0]] = 1'b1;
     if (expect_queue.size() == 0) begin
       fail($sformatf("unexpected descriptor after %0d lists: %s", lists_done, describe({last, data})));
     end else begin
@@ -1108,6 +1135,7 @@
       int    count;
 
       directory = {CASE_ROOT, name, "/"};
+      case_name = name;
       counts_memory[0] = '0;
       $readmemh({directory, "counts.hex"}, counts_memory);
       case_frames      = int'(counts_memory[0][63:40]);
@@ -1517,14 +1545,30 @@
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
 
-    Step::load_case(test_name);
-    straddle    = (test_name == "settings");
+    Step::load_case(case_folder(name));
+    straddle    = (name == "settings" || name == "random");
+    straddled   = 0;
     watchdog_ns = $realtime + (2.0 * case_transfers + 6000.0 * case_frames + 300000.0) * clk_period_ns;
 
-    case (test_name)
+    source_idle_percent = 0;
+    case (name)
       "ranker": begin
         dma_mode = DMA_PERIODIC;
         dma_on   = 3;
@@ -1543,9 +1587,11 @@
       default: dma_mode = DMA_READY;
     endcase
 
-    Step::initial_reset();
+    if (first_case)
+      Step::initial_reset();
     irq_service_on = 1;
     release_limit  = 0;
+    sectors_listed = '0;
     for (int frame = 0; frame < case_frames; frame++)
       enqueue(case_job(frame));
     fork
@@ -1555,19 +1601,23 @@
     Step::wait_source_idle();
     Step::drain_lists();
     if (straddle && straddled == 0)
-      fail("the settings case has no two-register change to commit across a start of frame");
+      fail($sformatf("case %s has no two-register change to commit across a start of frame", case_name));
     irq_service_on = 0;
     Step::check_case_counters(case_frames);
-    if (test_name == CLOSE_OUT_CASE) begin
+
+    // Checks of single cases
+    if (case_name == CLOSE_OUT_CASE) begin
       abort_behind_close_out(1'b0);
       abort_behind_close_out(1'b1);
     end
-    if (test_name == CHECKER_CASE) begin
+    if (case_name == CHECKER_CASE) begin
       line_after_checkerboard();
       tlast_on_start();
     end
-    Step::final_acknowledge();
-    end_run();
+    if (case_name == EXHAUST_CASE)
+      exhaust_then_normal();
+    if (case_name == BOUNDARY_CASE)
+      sectors_all_listed();
   endtask
 
   // ==========================================================================
@@ -1769,10 +1819,88 @@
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
@@ -1785,8 +1913,8 @@
   localparam int COMMIT_WAIT_LIMIT = 12;
 
   task automatic commit_during_transfer();
-    int          frames[4] = '{2, 3, 0, 2};
-    int          decoys[4] = '{3, 2, 3, 0};
+    int          frames[4] = '{0, 2, 1, 0};
+    int          decoys[4] = '{2, 0, 2, 1};
     int          idle[4]   = '{0, 1, 0, 1};
     set_t        second;
     set_t        first;
@@ -1796,7 +1924,7 @@
     int          waits_min = APB_WAIT_LIMIT;
     int          waits_max = 0;
 
-    Step::load_case("settings");
+    Step::load_case(COMMIT_CASE);
     release_limit = case_frames;
 
     foreach (frames[trial]) begin
