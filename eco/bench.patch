diff --git a/model/uhuru_model.py b/model/uhuru_model.py
--- a/model/uhuru_model.py
+++ b/model/uhuru_model.py
@@ -57,6 +57,7 @@ REFUSED_ROI    = 1 << 3
 REFUSED_MODEL  = 1 << 4
 REFUSED_POSES  = 1 << 5
 START_DROPPED  = 1 << 6
+BOUND_USED     = 1 << 7
 
 SENTINEL = "F" * 17
 
@@ -356,6 +357,13 @@ class SearchRecord:
         self.status = 0
         self.trailer = None
 
+    def ended(self, status):
+        """Status of the trailer that ends a search that ran."""
+        self.status |= status
+        if self.config.bound:
+            self.status |= BOUND_USED
+        return self.status
+
 
 class Engine:
     """State right after a core reset, fed one input beat at a time."""
@@ -561,8 +569,7 @@ class Engine:
             return
         # Counts depend on timing, so an abort is taken as arriving before
         # the first candidate.
-        record.status |= ABORTED
-        record.trailer = self.trailer(record.status)
+        record.trailer = self.trailer(record.ended(ABORTED))
         self.running = None
 
     def finish_search(self):
@@ -570,9 +577,8 @@ class Engine:
         outcome = record.outcome
         for candidate in outcome.results:
             self.output.append((0, result_beat(candidate)))
-        record.status |= DONE
         counts = tuple(len(outcome.candidates[level]) for level in range(LEVELS))
-        record.trailer = self.trailer(record.status, counts)
+        record.trailer = self.trailer(record.ended(DONE), counts)
         self.running = None
 
     def finish(self):
@@ -663,6 +669,51 @@ def self_test():
     expect("distinct rows", distinct_rows([encode_point(0, dy, 0) for dy in (-1, 0, 1, 2)]), True)
     expect("shared row class", distinct_rows([encode_point(0, dy, 0) for dy in (-4, 0, 1, 2)]), False)
 
+    # Trailer status, BOUND_USED from the value that the search took
+    def write(address, value):
+        return (1, (TYPE_REGISTER << 56) | (address << 40) | value)
+
+    def model_load():
+        return [write(COMMAND, MODEL_BEGIN), (0, (TYPE_MODEL << 56) | (1 << 16)), (0, 0), (1, 0),
+                write(COMMAND, MODEL_COMMIT)]
+
+    stores = [(1, 0), write(ROI_SIZE, 0x0404), write(COMMAND, ROI_BEGIN)]
+    for level in range(LEVELS):
+        words = 4 >> level
+        for y in range(4 >> level):
+            stores.append((0, (TYPE_ROI << 56) | (level << 48) | (y << 32)))
+            stores += [(int(w == words - 1), 0) for w in range(words)]
+    stores += [write(COMMAND, ROI_COMMIT)] + model_load()
+    stores += [write(POSE_SHAPE, 0x101)] + [write(a, 1) for a in LEVEL_POSES + THRESHOLD]
+    bound_on = [write(SEARCH_CONTROL, 1)]
+
+    def statuses(beats):
+        return [data & 0xFF for kind, data in run(beats).output if kind]
+
+    expect("reset trailer", run([]).output, [(1, TRAILER | RESET)])
+    expect("done, bound off", statuses(stores + [write(COMMAND, START)]), [RESET, DONE])
+    expect("done, bound on", statuses(stores + bound_on + [write(COMMAND, START)]),
+           [RESET, DONE | BOUND_USED])
+    expect("aborted, bound on", statuses(stores + bound_on + [write(COMMAND, START),
+                                                              write(COMMAND, ABORT)]),
+           [RESET, ABORTED | BOUND_USED])
+    expect("start and abort in one write",
+           statuses(stores + bound_on + [write(COMMAND, START | ABORT)]),
+           [RESET, ABORTED | BOUND_USED])
+    expect("start dropped", statuses(stores + bound_on + [write(COMMAND, START)] * 2),
+           [RESET, START_DROPPED | DONE | BOUND_USED])
+    expect("refused starts", statuses(stores + bound_on + [
+        write(POSE_SHAPE, 0), write(COMMAND, START), write(POSE_SHAPE, 0x101),
+        write(COMMAND, MODEL_BEGIN | START), write(COMMAND, ROI_BEGIN | START)]),
+           [RESET, REFUSED_POSES, REFUSED_MODEL, REFUSED_ROI | REFUSED_MODEL])
+    expect("write behind the start", statuses(stores + bound_on + [
+        write(COMMAND, START), write(SEARCH_CONTROL, 0)] + model_load() + [write(COMMAND, START)]),
+           [RESET, DONE | BOUND_USED, DONE])
+    expect("write during the search", statuses(stores + [
+        write(COMMAND, START), (1, 0), write(SEARCH_CONTROL, 1)] + model_load()
+        + [write(COMMAND, START)]),
+           [RESET, DONE, DONE | BOUND_USED])
+
     for failure in failures:
         print("FAIL " + failure)
     print("self-test %s (%d failures)" % ("passed" if not failures else "failed", len(failures)))
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,7 +46,8 @@ synchronizer cycles are active). With ``test_mode`` at 1 the two
 synchronizer cycles are not required, because the reset then acts straight
 from the pin. ``tdo`` may change only at a falling ``tck``. Trailers with
 ABORTED set are compared with bits 39:16 masked, because their counts depend
-on timing.
+on timing. Every trailer that leaves, compared or not, must have bits 62:40
+at 0, and BOUND_USED only beside DONE or ABORTED.
 
 2 Runs
 ======
@@ -67,7 +68,15 @@ idle          case idle, then 2,000 idle cycles without a result beat,    requir
               prints the idle window
 roi_load      case roi_load at one beat a cycle, every beat accepted,     requirement 7
               prints the ROI-load window
-bound         cases bound, block_order and start_drop                     Interface 5.1, 5.3
+bound         cases bound, block_order and start_drop, then the checks    Interface 5.1, 5.3, 4.3
+              of run trailer
+trailer       cases bound_done, bound_abort, bound_drop, bound_at_start,  Interface 4.3, 3
+              bound_queued, bound_refused and bound_reset, a trailer
+              with BOUND_USED held at the port while a search with the
+              bound off runs, while eight refused starts queue behind it
+              and while ``rst_n`` acts, ABORT swept from the packet
+              behind START to past the trailer, ``rst_n`` swept across
+              the trailer's departure
 refine        cases refine, largest_pose, many_candidates and             R2, R3, Interface 5.2
               cosine_table
 backpressure  cases refine and many_candidates, ``m_axis_tready`` low     Interface 4.1
diff --git a/tb/uhuru_sme_tb.sv b/tb/uhuru_sme_tb.sv
--- a/tb/uhuru_sme_tb.sv
+++ b/tb/uhuru_sme_tb.sv
@@ -374,6 +374,14 @@ module uhuru_sme_tb;
     received.push_back(beat);
     received_cycles.push_back(cycle);
     received_times.push_back($realtime);
+
+    // Reserved bits and BOUND_USED of every trailer
+    if (beat[64] && beat[63]) begin
+      if (beat[62:40] !== '0)
+        fail($sformatf("%s: trailer %017h has bits 62:40 set", current_case, beat));
+      if (beat[TRAILER_BOUND_USED] && !beat[STATUS_DONE] && !beat[STATUS_ABORTED])
+        fail($sformatf("%s: lone trailer %017h carries BOUND_USED", current_case, beat));
+    end
     if (free_capture)
       return;
 
@@ -684,7 +692,7 @@ module uhuru_sme_tb;
     return pixels;
   endfunction
 
-  function automatic void small_load(ref beat_t beats[$]);
+  function automatic void small_load(ref beat_t beats[$], input bit keep_bound = 1'b0);
     int words;
     beats.delete();
 
@@ -706,10 +714,10 @@ module uhuru_sme_tb;
     beats.push_back({1'b1, 64'h0});
     beats.push_back(register_write(REG_COMMAND, COMMAND_MODEL_COMMIT));
 
-    small_registers(beats);
+    small_registers(beats, keep_bound);
   endfunction
 
-  function automatic void small_registers(ref beat_t beats[$]);
+  function automatic void small_registers(ref beat_t beats[$], input bit keep_bound = 1'b0);
     beats.push_back(register_write(REG_POSE_SHAPE, 32'h0101));
     beats.push_back(register_write(REG_LEVEL0_POSES, 32'h0001));
     beats.push_back(register_write(REG_LEVEL1_POSES, 32'h0001));
@@ -717,15 +725,16 @@ module uhuru_sme_tb;
     beats.push_back(register_write(REG_THRESHOLD0, 32'h1));
     beats.push_back(register_write(REG_THRESHOLD1, 32'h1));
     beats.push_back(register_write(REG_THRESHOLD2, 32'h0));
-    beats.push_back(register_write(REG_SEARCH_CONTROL, 32'h0));
+    if (!keep_bound)
+      beats.push_back(register_write(REG_SEARCH_CONTROL, 32'h0));
   endfunction
 
   localparam beat_t SMALL_RESULT  = {1'b0, 64'h0000_0000_8000_0205};
   localparam beat_t SMALL_TRAILER = {1'b1, 64'h8000_0001_0101_0001};
 
-  task automatic load_small_stores();
+  task automatic load_small_stores(bit keep_bound = 1'b0);
     beat_t beats[$];
-    small_load(beats);
+    small_load(beats, keep_bound);
     send_all(beats);
   endtask
 
@@ -947,6 +956,223 @@ module uhuru_sme_tb;
     #(DRIVE_SKEW_NS);
   endtask
 
+  // ==========================================================================
+  //  Run: trailer
+  // ==========================================================================
+
+  longint small_search_cycles = 0;
+
+  function automatic beat_t small_trailer(logic bound_used);
+    beat_t beat = SMALL_TRAILER;
+    beat[TRAILER_BOUND_USED] = bound_used;
+    return beat;
+  endfunction
+
+  function automatic void clear_received();
+    received.delete();
+    received_cycles.delete();
+    received_times.delete();
+  endfunction
+
+  task automatic wait_for_trailer(longint limit);
+    longint waited = 0;
+    do begin
+      @(posedge clk);
+      waited++;
+      if (waited > limit)
+        fail("no trailer offered on m_axis");
+    end while (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1);
+    #(DRIVE_SKEW_NS);
+  endtask
+
+  task automatic wait_trailer_received(longint limit);
+    longint waited = 0;
+    while (received.size() == 0 || !received[received.size() - 1][64]) begin
+      @(posedge clk);
+      waited++;
+      if (waited > limit)
+        fail("no trailer received");
+    end
+    #(DRIVE_SKEW_NS);
+  endtask
+
+  // Small search with BOUND_ENABLE at 1, whose result leaves while its
+  // trailer waits at the port with m_axis_tready low
+  task automatic hold_bound_trailer();
+    send(register_write(REG_SEARCH_CONTROL, 32'h1));
+    sink_mode     = SINK_MANUAL;
+    m_axis_tready = 1'b0;
+    expect_beat(SMALL_RESULT);
+    expect_beat(small_trailer(1'b1));
+    send(register_write(REG_COMMAND, COMMAND_START));
+    wait_for_valid(20000);
+    m_axis_tready = 1'b1;
+    wait_cycles(1);
+    m_axis_tready = 1'b0;
+    wait_for_trailer(200);
+    if (m_axis_tdata[TRAILER_BOUND_USED] !== 1'b1)
+      fail($sformatf("held trailer %016h lacks BOUND_USED", m_axis_tdata));
+  endtask
+
+  task automatic check_held(int cycles, string what);
+    wait_cycles(cycles);
+    if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== small_trailer(1'b1))
+      fail($sformatf("held trailer is %b %017h %s", m_axis_tvalid, {m_axis_tlast, m_axis_tdata},
+                     what));
+  endtask
+
+  task automatic check_trailer_hold();
+    logic [6:0] refusals[8] = '{7'h08, 7'h18, 7'h20, 7'h20, 7'h20, 7'h20, 7'h20, 7'h20};
+
+    // A search with the bound off starts and ends behind the held trailer
+    reset_and_align();
+    load_small_stores();
+    hold_bound_trailer();
+    send(register_write(REG_SEARCH_CONTROL, 32'h0));
+    expect_beat(SMALL_RESULT);
+    expect_beat(small_trailer(1'b0));
+    send(register_write(REG_COMMAND, COMMAND_START));
+    check_held(500, "after the next search");
+    sink_mode = SINK_READY;
+    wait_outputs(2000, "search behind a held trailer");
+
+    // Refused starts behind the held trailer, with BOUND_ENABLE still 1.
+    // The held trailer keeps one of the eight result credits, so the eighth
+    // refusal waits for a credit. A START behind it would be dropped into
+    // its trailer, so none follows until the port takes the beats.
+    hold_bound_trailer();
+    send(register_write(REG_COMMAND, COMMAND_ROI_BEGIN | COMMAND_START));
+    send(register_write(REG_COMMAND, COMMAND_MODEL_BEGIN | COMMAND_START));
+    send(register_write(REG_COMMAND, COMMAND_ROI_COMMIT | COMMAND_MODEL_COMMIT));
+    send(register_write(REG_POSE_SHAPE, 32'h0100));
+    repeat (6)
+      send(register_write(REG_COMMAND, COMMAND_START));
+    send(register_write(REG_POSE_SHAPE, 32'h0101));
+    foreach (refusals[i])
+      expect_beat(trailer(0, 0, 0, 0, refusals[i]));
+    check_held(200, "after refused starts");
+    sink_mode = SINK_READY;
+    wait_outputs(2000, "refused starts behind a held trailer");
+
+    // rst_n while the trailer waits, then a search that writes no
+    // SEARCH_CONTROL and finds it at its reset value
+    hold_bound_trailer();
+    core_reset();
+    sink_mode = SINK_READY;
+    send(null_beat(1'b1));
+    wait_outputs(200, "RESET trailer after a held trailer");
+    load_small_stores(1'b1);
+    expect_beat(SMALL_RESULT);
+    expect_beat(small_trailer(1'b0));
+    send(register_write(REG_COMMAND, COMMAND_START));
+    wait_outputs(20000, "search after the reset");
+  endtask
+
+  // ABORT is swept from the packet behind START to past the trailer of the
+  // small search, with BOUND_ENABLE changing at each step. Once DONE wins,
+  // no later ABORT may win.
+  task automatic check_abort_sweep();
+    longint start_cycle;
+    logic   bound;
+    beat_t  last;
+    bit     whole;
+    bit     cut;
+    bit     done_seen = 1'b0;
+    int     aborted   = 0;
+
+    reset_and_align();
+    load_small_stores();
+    clear_received();
+    expect_beat(SMALL_RESULT);
+    expect_beat(SMALL_TRAILER);
+    send(register_write(REG_COMMAND, COMMAND_START));
+    start_cycle = cycle;
+    wait_outputs(20000, "small search before the ABORT sweep");
+    small_search_cycles = received_cycles[received.size() - 1] - start_cycle;
+
+    for (int offset = 0; offset <= small_search_cycles + 4; offset++) begin
+      bound = offset % 2;
+      send(register_write(REG_SEARCH_CONTROL, 32'(bound)));
+      clear_received();
+      free_capture = 1'b1;
+      send(register_write(REG_COMMAND, COMMAND_START));
+      wait_cycles(offset);
+      send(register_write(REG_COMMAND, COMMAND_ABORT));
+      wait_trailer_received(2000);
+      wait_cycles(8);
+      free_capture = 1'b0;
+
+      last  = received[received.size() - 1];
+      whole = received.size() == 2 && received[0] === SMALL_RESULT
+           && last === small_trailer(bound);
+      cut   = received.size() <= 2 && last[6:0] == 7'(1 << STATUS_ABORTED)
+           && last[TRAILER_BOUND_USED] === bound && last[15:8] == 8'd0
+           && int'(last[23:16]) == received.size() - 1
+           && (received.size() == 1 || received[0] === SMALL_RESULT);
+      if (!whole && !cut)
+        fail($sformatf("ABORT %0d cycles after START gave %0d beats ending in %017h", offset,
+                       received.size(), last));
+      if (offset == 0 && !cut)
+        fail("ABORT in the packet behind START did not abort");
+      if (cut && done_seen)
+        fail($sformatf("ABORT %0d cycles after START aborted after a later DONE", offset));
+      done_seen |= whole;
+      aborted   += cut;
+    end
+    if (!done_seen)
+      fail("ABORT after the trailer aborted the search");
+    $display("ABORT swept over %0d cycles after START: ABORTED up to %0d, then DONE",
+             small_search_cycles + 5, aborted - 1);
+  endtask
+
+  // rst_n is swept across the departure of a trailer with BOUND_USED. The
+  // beats that left before the reset must begin the packet, and the RESET
+  // trailer that follows carries no BOUND_USED.
+  task automatic check_reset_sweep();
+    int left[3] = '{0, 0, 0};
+
+    for (longint offset = small_search_cycles - 4; offset <= small_search_cycles + 1; offset++) begin
+      reset_and_align();
+      load_small_stores();
+      send(register_write(REG_SEARCH_CONTROL, 32'h1));
+      clear_received();
+      free_capture = 1'b1;
+      send(register_write(REG_COMMAND, COMMAND_START));
+      wait_cycles(int'(offset));
+      core_reset();
+      free_capture = 1'b0;
+      foreach (received[i])
+        if (received[i] !== (i == 0 ? SMALL_RESULT : small_trailer(1'b1)))
+          fail($sformatf("beat %0d before rst_n at offset %0d is %017h", i, offset, received[i]));
+      if (received.size() > 2)
+        fail($sformatf("%0d beats before rst_n at offset %0d", received.size(), offset));
+      else
+        left[received.size()]++;
+      send(null_beat(1'b1));
+      wait_outputs(200, "RESET trailer after the cut packet");
+    end
+    if (left[0] == 0 || left[2] == 0)
+      fail("rst_n sweep did not straddle the trailer");
+    $display("rst_n swept across the trailer: %0d, %0d and %0d packets with 0, 1 and 2 beats",
+             left[0], left[1], left[2]);
+  endtask
+
+  task automatic run_trailer();
+    run_case("bound_done");
+    run_case("bound_abort");
+    run_case("bound_drop");
+    run_case("bound_at_start");
+    run_case("bound_queued");
+
+    // The reset of bound_reset follows a search with BOUND_ENABLE at 1
+    run_case("bound_refused");
+    run_case("bound_reset");
+
+    check_trailer_hold();
+    check_abort_sweep();
+    check_reset_sweep();
+  endtask
+
   // ==========================================================================
   //  Run: reset_tap
   // ==========================================================================
@@ -1372,7 +1598,9 @@ module uhuru_sme_tb;
         run_case("bound");
         run_case("block_order");
         run_case("start_drop");
+        run_trailer();
       end
+      "trailer":      run_trailer();
       "refine": begin
         run_case("refine");
         run_case("largest_pose");
diff --git a/tb/uhuru_tb_pkg.sv b/tb/uhuru_tb_pkg.sv
--- a/tb/uhuru_tb_pkg.sv
+++ b/tb/uhuru_tb_pkg.sv
@@ -48,6 +48,7 @@ package uhuru_tb_pkg;
   localparam int STATUS_REFUSED_MODEL = 4;
   localparam int STATUS_REFUSED_POSES = 5;
   localparam int STATUS_START_DROPPED = 6;
+  localparam int TRAILER_BOUND_USED   = 7;
 
   localparam beat_t RESET_TRAILER   = {1'b1, 64'h8000_0000_0000_0004};
   localparam beat_t REFUSED_STORES  = {1'b1, 64'h8000_0000_0000_0018};
@@ -93,9 +94,9 @@ package uhuru_tb_pkg;
   endfunction
 
   function automatic beat_t trailer(int candidates2, int candidates1, int results,
-                                    int malformed, logic [6:0] status);
+                                    int malformed, logic [6:0] status, logic bound_used = 1'b0);
     return {1'b1, 1'b1, 23'h0, candidates2[7:0], candidates1[7:0], results[7:0],
-            malformed[7:0], 1'b0, status};
+            malformed[7:0], bound_used, status};
   endfunction
 
   function automatic beat_t result_beat(int score, int scale, int rotation, int row, int column);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -51,6 +51,13 @@ after_reset      complete small load and search, played after a core reset in mi
 cosine_table     32x4 ROI of valid pixels, a 128-entry pose in which each point slot meets all 128 direction differences, so that the reported score of 0 holds every cosine entry once for each engine
 entry_rows       a pose whose entries leave one point invalid in the row class of another, for all twelve ordered pairs, and for each of the six pairs a model packet with two valid points in one row class, refused at the next START
 register_writes  register writes other than COMMAND with bit 1 set, among them an illegal ROI_SIZE and two unknown addresses, during a search that must run to its end, then two searches that take the new values
+bound_done       three searches that run to their end with BOUND_ENABLE at 0, 1 and 0, so that BOUND_USED is 0, 1 and 0
+bound_abort      ABORTED with BOUND_ENABLE at 1 and at 0, for an ABORT in the packet behind START (during the pose table check) and for one 64 null beats later (during the top-level walk), then ABORT in the START's own write, ABORT after a dropped START, and a search that runs to its end
+bound_drop       START_DROPPED with BOUND_ENABLE at 1 and at 0, and a SEARCH_CONTROL write between a START and the START that is dropped, taken only by the next search
+bound_at_start   SEARCH_CONTROL written in the packet right behind START, which reaches the register in the cycle in which the search takes its values and belongs to the next search, from 1 to 0 and from 0 to 1, then a write ahead of START
+bound_queued     SEARCH_CONTROL written during a search, once reaching the register while the search runs and once queued behind a model packet that waits for its end, each changing only the next trailer
+bound_refused    BOUND_ENABLE at 1 for a start refused for the ROI, for the model, for each pose table error and for all three, every lone trailer with BOUND_USED at 0, between two searches with BOUND_USED at 1
+bound_reset      a search with SEARCH_CONTROL at its reset value, played after a reset that follows a search with BOUND_ENABLE at 1, then a search after a write of 1
 ===============  ===========================================================
 
 3 Comparison
@@ -59,8 +66,9 @@ register_writes  register writes other than COMMAND with bit 1 set, among them a
 The testbench compares every output beat exactly, with one exception. A
 trailer with ABORTED (bit 1) set is compared with bits 39:16 masked, because
 its candidate and result counts depend on when the abort arrives. The model
-takes the abort as arriving before any result, and the abort case is built
-so that none can leave first.
+takes the abort as arriving before any result, and the abort cases are built
+so that none can leave first. BOUND_USED (bit 7) is compared on every
+trailer, aborted or not.
 
 The expected beats assume that the register writes that follow a START, up
 to the next ROI or model packet, reach the engine while that search runs.
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -154,6 +154,9 @@ class Stream:
     def raw(self, beats):
         self.beats.extend(beats)
 
+    def idle(self, count):
+        self.beats.extend([(1, 0)] * count)
+
     def write(self, address, value, last=True):
         self.beats.append((int(last), (model.TYPE_REGISTER << 56) | (address << 40)
                            | (value & 0xFFFFFFFF)))
@@ -210,19 +213,20 @@ class Stream:
             self.command(model.MODEL_COMMIT)
 
     def configure(self, rotations, scales, levels, thresholds, bound):
-        self.write(model.SEARCH_CONTROL, int(bound))
+        if bound is not None:
+            self.write(model.SEARCH_CONTROL, int(bound))
         self.write(model.POSE_SHAPE, rotations | (scales << 8))
         for level in range(model.LEVELS):
             entries, base = levels[level]
             self.write(model.LEVEL_POSES[level], entries | (base << 16))
             self.write(model.THRESHOLD[level], thresholds[level] & 0x1FFFFF)
 
-    def barrier(self):
+    def barrier(self, commit=True):
         # A model packet waits at its header until the running search ends,
         # so the next start cannot arrive while that search still runs.
         last = model.MODEL_ENTRIES - 1
         entry = self.entries.get(last, [model.encode_point(0, 0, 0, valid=False)] * 4)
-        self.load_model({last: entry})
+        self.load_model({last: entry}, commit=commit)
 
 
 def pose_table(poses_by_level, bases):
@@ -693,7 +697,7 @@ def case_errors():
                 "refusals %s" % [hex(r.status) for r in records])
         counts = [(r.trailer >> 8) & 0xFF for r in records]
         require(counts == expected_malformed, "malformed counts %s" % counts)
-        require(records[-1].status == model.DONE, "final search runs")
+        require(records[-1].status == model.DONE | model.BOUND_USED, "final search runs")
         require(result_keys(records[-1]) == [(part[0], part[1], 1, 0, 1024)], "final result")
         return "malformed counts %s" % counts
 
@@ -748,7 +752,8 @@ def case_start_drop():
 
     def check(engine):
         record, = engine.records
-        require(record.status == model.DONE | model.START_DROPPED, "dropped start")
+        require(record.status == model.DONE | model.START_DROPPED | model.BOUND_USED,
+                "dropped start")
         require(result_keys(record) == [(part[0], part[1], 1, 0, 1024)], "result")
         return "one trailer"
 
@@ -970,6 +975,241 @@ def case_register_writes():
     return stream, check
 
 
+# =============================================================================
+#  Trailer BOUND_USED
+# =============================================================================
+
+DONE       = model.DONE
+ABORTED    = model.ABORTED
+DROPPED    = model.START_DROPPED
+BOUND      = model.BOUND_USED
+SMALL_PART = (2, 3)
+
+# Null beats between a START and its ABORT, so that the ABORT reaches the
+# search after the pose table check, in the top-level walk
+RUN_DELAY = 64
+
+
+def statuses(engine):
+    return [record.status for record in engine.records]
+
+
+def require_statuses(engine, wanted):
+    got = statuses(engine)
+    require(got == wanted, "trailer status %s, expected %s" % (
+        [hex(status) for status in got], [hex(status) for status in wanted]))
+    return "trailers %s" % " ".join("%02X" % status for status in got)
+
+
+def require_small_results(engine):
+    for record in searches(engine):
+        if record.status & DONE:
+            require(result_keys(record) == [SMALL_PART + (1, 0, 1024)],
+                    "results %s" % result_keys(record))
+
+
+def case_bound_done():
+    rng = random.Random(116)
+    stream = Stream()
+    small_setup(rng, stream, part=SMALL_PART, bound=False)
+    stream.command(model.START)
+    for bound in (1, 0):
+        stream.barrier()
+        stream.write(model.SEARCH_CONTROL, bound)
+        stream.command(model.START)
+
+    def check(engine):
+        require_small_results(engine)
+        return require_statuses(engine, [DONE, DONE | BOUND, DONE])
+
+    return stream, check
+
+
+def case_bound_abort():
+    rng = random.Random(117)
+    scene = Scene(8, 32)
+    poses = [[box_pose(rng, 8, 8, 64) for rotation in range(8)] for level in range(3)]
+    part = (33, 2)
+    for level in range(model.LEVELS):
+        scene.plant(level, poses[level][2], part[0] >> level, part[1] >> level)
+    scene.fill(rng, 0.7)
+    packed = [[pack_pose(points) for points in level_poses] for level_poses in poses]
+
+    stream = Stream()
+    stream.roi_size(8, 32)
+    stream.load_scene(scene)
+    stream.load_model(pose_table(packed, [0, 128, 256]))
+    stream.configure(8, 1, [(16, 0), (16, 128), (16, 256)], [3000] * 3, bound=True)
+
+    # During the start's pose table check
+    for bound in (1, 0):
+        stream.write(model.SEARCH_CONTROL, bound)
+        stream.command(model.START)
+        stream.command(model.ABORT)
+        stream.barrier()
+
+    # During the top-level walk
+    for bound in (1, 0):
+        stream.write(model.SEARCH_CONTROL, bound)
+        stream.command(model.START)
+        stream.idle(RUN_DELAY)
+        stream.command(model.ABORT)
+        stream.barrier()
+
+    # In the START's own write, and after a dropped START
+    stream.write(model.SEARCH_CONTROL, 1)
+    stream.command(model.START | model.ABORT)
+    stream.barrier()
+    stream.command(model.START)
+    stream.command(model.START)
+    stream.command(model.ABORT)
+    stream.barrier()
+    stream.command(model.START)
+
+    def check(engine):
+        records = engine.records
+        require(len(records[0].outcome.jobs[2]) == 128, "long search")
+        require(result_keys(records[-1]) == [part + (2, 0, 4096)], "result after the aborts")
+        return require_statuses(engine, [
+            ABORTED | BOUND, ABORTED, ABORTED | BOUND, ABORTED, ABORTED | BOUND,
+            DROPPED | ABORTED | BOUND, DONE | BOUND])
+
+    return stream, check
+
+
+def case_bound_drop():
+    rng = random.Random(118)
+    stream = Stream()
+    small_setup(rng, stream, part=SMALL_PART, bound=True)
+    stream.command(model.START)
+    stream.command(model.START)
+    stream.barrier()
+    stream.write(model.SEARCH_CONTROL, 0)
+    stream.command(model.START)
+    stream.command(model.START)
+    stream.barrier()
+
+    # The write between the two STARTs is taken by the next search
+    stream.write(model.SEARCH_CONTROL, 1)
+    stream.command(model.START)
+    stream.write(model.SEARCH_CONTROL, 0)
+    stream.command(model.START)
+    stream.barrier()
+    stream.command(model.START)
+
+    def check(engine):
+        require_small_results(engine)
+        return require_statuses(engine, [
+            DROPPED | DONE | BOUND, DROPPED | DONE, DROPPED | DONE | BOUND, DONE])
+
+    return stream, check
+
+
+def case_bound_refused():
+    rng = random.Random(119)
+    stream = Stream()
+    small_setup(rng, stream, part=SMALL_PART, bound=True)
+    stream.command(model.START)
+    stream.barrier()
+
+    # Each refusal alone, then all three, with BOUND_ENABLE at 1. A commit
+    # right after its begin makes the kept store valid again.
+    stream.command(model.ROI_BEGIN | model.START)
+    stream.command(model.ROI_COMMIT)
+    stream.command(model.MODEL_BEGIN | model.START)
+    stream.command(model.MODEL_COMMIT)
+    stream.write(model.POSE_SHAPE, 0 | (1 << 8))
+    stream.command(model.START)
+    stream.write(model.POSE_SHAPE, 2 | (9 << 8))
+    stream.command(model.START)
+    stream.write(model.POSE_SHAPE, 2 | (1 << 8))
+    stream.write(model.LEVEL_POSES[1], 0 | (8 << 16))
+    stream.command(model.START)
+    stream.write(model.LEVEL_POSES[1], 4 | (2041 << 16))
+    stream.command(model.START)
+    stream.write(model.POSE_SHAPE, 0 | (1 << 8))
+    stream.command(model.ROI_BEGIN | model.MODEL_BEGIN | model.START)
+    stream.command(model.ROI_COMMIT | model.MODEL_COMMIT)
+    stream.write(model.POSE_SHAPE, 2 | (1 << 8))
+    stream.write(model.LEVEL_POSES[1], 4 | (8 << 16))
+    stream.command(model.START)
+
+    def check(engine):
+        require_small_results(engine)
+        poses = model.REFUSED_POSES
+        return require_statuses(engine, [
+            DONE | BOUND, model.REFUSED_ROI, model.REFUSED_MODEL, poses, poses, poses, poses,
+            model.REFUSED_ROI | model.REFUSED_MODEL | poses, DONE | BOUND])
+
+    return stream, check
+
+
+def case_bound_reset():
+    rng = random.Random(120)
+    stream = Stream()
+    small_setup(rng, stream, part=SMALL_PART, bound=None)
+    stream.command(model.START)
+    stream.barrier()
+    stream.write(model.SEARCH_CONTROL, 1)
+    stream.command(model.START)
+
+    def check(engine):
+        require_small_results(engine)
+        return require_statuses(engine, [DONE, DONE | BOUND])
+
+    return stream, check
+
+
+def case_bound_at_start():
+    rng = random.Random(121)
+    stream = Stream()
+    small_setup(rng, stream, part=SMALL_PART, bound=True)
+
+    # The write right behind the START reaches the register in the cycle in
+    # which the search takes its values, and belongs to the next search
+    stream.command(model.START)
+    stream.write(model.SEARCH_CONTROL, 0)
+    stream.barrier()
+    stream.command(model.START)
+    stream.write(model.SEARCH_CONTROL, 1)
+    stream.barrier()
+    stream.command(model.START)
+    stream.barrier()
+    stream.write(model.SEARCH_CONTROL, 0)
+    stream.command(model.START)
+
+    def check(engine):
+        require_small_results(engine)
+        return require_statuses(engine, [DONE | BOUND, DONE, DONE | BOUND, DONE])
+
+    return stream, check
+
+
+def case_bound_queued():
+    rng = random.Random(122)
+    stream = Stream()
+    small_setup(rng, stream, part=SMALL_PART, bound=True)
+
+    # A write that reaches the register during the search
+    stream.command(model.START)
+    stream.idle(8)
+    stream.write(model.SEARCH_CONTROL, 0)
+    stream.barrier()
+    stream.command(model.START)
+
+    # A write queued behind a model packet that waits for the search's end
+    stream.barrier(commit=False)
+    stream.write(model.SEARCH_CONTROL, 1)
+    stream.command(model.MODEL_COMMIT)
+    stream.command(model.START)
+
+    def check(engine):
+        require_small_results(engine)
+        return require_statuses(engine, [DONE | BOUND, DONE, DONE | BOUND])
+
+    return stream, check
+
+
 CASES = [
     ("workload", case_workload),
     ("roi_load", case_roi_load),
@@ -987,6 +1227,13 @@ CASES = [
     ("cosine_table", case_cosine_table),
     ("entry_rows", case_entry_rows),
     ("register_writes", case_register_writes),
+    ("bound_done", case_bound_done),
+    ("bound_abort", case_bound_abort),
+    ("bound_drop", case_bound_drop),
+    ("bound_at_start", case_bound_at_start),
+    ("bound_queued", case_bound_queued),
+    ("bound_refused", case_bound_refused),
+    ("bound_reset", case_bound_reset),
 ]
 
 
