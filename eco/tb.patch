--- a/tb/alc_tb.sv	2026-12-26 04:19:18.664160779 +0000
+++ b/tb/alc_tb.sv	2026-12-26 04:19:18.666948397 +0000
@@ -2,7 +2,7 @@
 
 module alc_tb;
 
-  // record layout of tests/cases/<run>.hex, shared with tests/gen_cases.py
+  // record layout of build/eco1/src/tests/cases/<run>.hex, shared with tests/gen_cases.py
   localparam int RECORD = 96;
   localparam int MAX_RECORDS = 32;
   localparam int FIELD_SIGNAL = 0;
@@ -17,12 +17,15 @@
   localparam int FIELD_PEAK = 9;
   localparam int FIELD_ITERATION = 10;
   localparam int FIELD_REPEAT = 11;
+  localparam int FIELD_SATURATED = 12;
+  localparam int FIELD_CLAMPED_BINS = 13;
+  localparam int FIELD_FIRST_CLAMP = 14;
   localparam int FIELD_FRAME = 16;
 
   localparam int FRAME_BEATS = 65;
   localparam int PERIOD_BEATS = 64;
   localparam int SIGNAL_BEATS = 128;
-  localparam int MAX_SIGNALS = 16;
+  localparam int MAX_SIGNALS = 32;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL = 16'h0004;
@@ -37,7 +40,7 @@
   localparam logic [15:0] ADDR_ITERATION = 16'h0028;
   localparam logic [15:0] ADDR_PORT_STATUS = 16'h002C;
 
-  localparam logic [31:0] ID_VALUE = 32'h414C_4301;
+  localparam logic [31:0] ID_VALUE = 32'h414C_4302;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0400;
   localparam logic [31:0] STATUS_RESET = 32'h0000_0011;
   localparam logic [31:0] TONE_POWER_RESET = 32'h0000_4000;
@@ -50,6 +53,11 @@
   localparam int PHASE_INVERSE = 5;
   localparam int PHASE_TAPS = 6;
 
+  localparam logic [31:0] ACC_SAT = 32'h0000_0004;
+  localparam int FLAG_CLEAR = 0;
+  localparam int FLAG_SET = 1;
+  localparam int FLAG_EITHER = 2;
+
   // where the registers of the next iteration are written, besides the phases above
   localparam int WRITE_IN_WAIT = 7;
   localparam int WRITE_AT_HOLD = 8;
@@ -132,6 +140,7 @@
   endclocking
 
   // run options
+  localparam string CASES = "build/eco1/src/tests/cases/";
   string test = "workload";
   int seed = 1;
   logic [255:0] signal_words [0:MAX_SIGNALS * SIGNAL_BEATS - 1];
@@ -202,6 +211,51 @@
     forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
   end
 
+  // clk_dsp edges, counted so that an access can be placed a known number of edges after a marker
+  // beat
+  int dsp_edges = 0;
+  longint dsp_edge_ps = 0;
+  longint dsp_period_ps = 7142;
+  longint cfg_edge_ps = 0;
+  longint cfg_period_ps = 20000;
+
+  // $realtime goes through a real variable, because Verilator rounds it to the time unit inside a
+  // longer expression. A cast of a real rounds in one simulator and truncates in another, and a
+  // quarter picosecond gives both the same result.
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0 + 0.25);
+  endfunction
+
+  always @(posedge clk_dsp) begin
+    longint now;
+    now = now_ps();
+    if (dsp_edges > 0)
+      dsp_period_ps = now - dsp_edge_ps;
+    dsp_edge_ps = now;
+    dsp_edges++;
+  end
+
+  always @(posedge clk_cfg) begin
+    longint now;
+    now = now_ps();
+    if (cfg_edge_ps > 0)
+      cfg_period_ps = now - cfg_edge_ps;
+    cfg_edge_ps = now;
+  end
+
+  // clk_dsp edges before a later time, and whether that time is at least 0.5 ns from any of them
+  function automatic int edges_before(longint at_ps);
+    return dsp_edges + int'((at_ps - dsp_edge_ps - 1) / dsp_period_ps);
+  endfunction
+
+  function automatic bit clear_of_dsp(longint at_ps);
+    longint into;
+    into = (at_ps - dsp_edge_ps) % dsp_period_ps;
+    return into >= 500 && into <= dsp_period_ps - 500;
+  endfunction
+
   // streams, index 0 observation and 1 reference
   bit stream_on [2] = '{1'b0, 1'b0};
   bit streams_held = 1'b0;
@@ -400,6 +454,7 @@
   // register port master
   bit master_abandon = 1'b0;
   real xfer_begin = 0.0;
+  int xfer_begin_edges = 0;
   real xfer_ack = 0.0;
   int transfers = 0;
   bit cfg_prev_ack = 1'b0;
@@ -450,8 +505,10 @@
       @(cfg_cb);
       if (master_abandon)
         break;
-      if (xfer_begin < 0.0)
+      if (xfer_begin < 0.0) begin
         xfer_begin = $realtime;
+        xfer_begin_edges = dsp_edges;
+      end
       if (cfg_cb.cfg_ack === 1'b1) begin
         acked = 1'b1;
         rdata = cfg_cb.cfg_rdata;
@@ -491,18 +548,28 @@
       fail($sformatf("%s reads %08h, expected %08h", what, value, expected));
   endtask
 
+  // ACC_SAT as STATUS reads must show it, 0 in every run that clamps no sum
+  int acc_sat_expected = FLAG_CLEAR;
+
   function automatic bit status_legal(logic [31:0] value);
-    case (value)
-      32'h00, 32'h11, 32'h22, 32'h32, 32'h42, 32'h52, 32'h62: return 1'b1;
+    case (value & ~ACC_SAT)
+      32'h00, 32'h22, 32'h32, 32'h42, 32'h52, 32'h62: return 1'b1;
+      32'h11: return value[2] == 1'b0;
       default: return 1'b0;
     endcase
   endfunction
 
+  task automatic check_status(logic [31:0] value, string what);
+    if (!status_legal(value))
+      fail($sformatf("%s reads %08h", what, value));
+    else if (acc_sat_expected != FLAG_EITHER && value[2] != acc_sat_expected[0])
+      fail($sformatf("%s reads %08h, ACC_SAT %0d expected", what, value, acc_sat_expected));
+  endtask
+
   task automatic read_status(output int phase);
     logic [31:0] value;
     reg_read(ADDR_STATUS, value);
-    if (!status_legal(value))
-      fail($sformatf("STATUS reads %08h", value));
+    check_status(value, "STATUS");
     phase = int'(value[6:4]);
   endtask
 
@@ -1388,12 +1455,20 @@
   endtask
 
   // accumulators driven into saturation over 129 iterations without an update, then one update
+  // and one iteration from the cleared accumulators
   task automatic run_accumulate();
     int repeats;
+    int saturated_from;
     int started;
     int completed;
+    int phase;
+    logic [31:0] value;
+    bit acked;
 
     repeats = int'(field(1, FIELD_REPEAT));
+    saturated_from = int'(field(1, FIELD_SATURATED));
+    if (saturated_from == 0 || field(2, FIELD_SATURATED) != 1 || field(3, FIELD_SATURATED) != 0)
+      fail("the accumulate plan does not clamp where this run needs it");
     write_record(1, 0);
     start_streams(1);
     ready_mode = READY_HIGH;
@@ -1401,16 +1476,553 @@
     wait_completed(1);
     check_record(1, 1'b0);
 
+    // STATUS is read ahead of ITERATION, so a started count below the first clamping iteration
+    // dates the STATUS read before that iteration's bin pass
     step = "accumulating iterations";
-    wait_started(repeats, 1000);
+    acc_sat_expected = FLAG_EITHER;
+    do begin
+      reg_read(ADDR_STATUS, value);
+      check_status(value, "STATUS");
+      read_iteration(started, completed);
+      if (started < saturated_from && value[2] !== 1'b0)
+        fail($sformatf("ACC_SAT set at started count %0d, before any sum clamps", started));
+      if (started < repeats)
+        wait_dsp(1000);
+    end while (started < repeats);
     write_record(2, 1);
     read_iteration(started, completed);
     if (started != repeats || completed != repeats - 1)
       fail($sformatf("update registers written at started %0d, completed %0d", started, completed));
 
+    step = "ACC_SAT after the first clamping iteration";
+    wait_phase(PHASE_INVERSE);
+    acc_sat_expected = FLAG_SET;
+    read_status(phase);
+    reg_write(ADDR_STATUS, 32'h0);
+    read_status(phase);
+    reg_write(ADDR_STATUS, ~ACC_SAT);
+    read_status(phase);
+
+    // writes elsewhere, TONE_POWER with its own value, and a read that carries write data
+    reg_write(ADDR_ID, ACC_SAT);
+    reg_write(ADDR_ITERATION, 32'hFFFF_FFFF);
+    reg_write(ADDR_PORT_STATUS, ACC_SAT);
+    reg_write(16'h0048, 32'hFFFF_FFFF);
+    reg_write(ADDR_TONE_POWER, field32(1, FIELD_TONE_POWER));
+    cfg_access(1'b0, ADDR_STATUS, 32'hFFFF_FFFF, value, acked);
+    check_status(value, "STATUS read with write data");
+    read_status(phase);
+    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after a write of ACC_SAT's bit");
+
+    // every bin of the update clamps, so a clear inside its bin pass is set again at once
+    step = "ACC_SAT cleared before and in the update's bin pass";
+    acc_sat_expected = FLAG_EITHER;
+    wait_started(repeats + 1, 50);
+    wait_phase(PHASE_FORWARD);
+    reg_write(ADDR_STATUS, ACC_SAT);
+    acc_sat_expected = FLAG_CLEAR;
+    read_status(phase);
+    if (phase != PHASE_FORWARD)
+      fail($sformatf("STATUS.PHASE %0d after the clear in the forward transforms", phase));
+    acc_sat_expected = FLAG_EITHER;
+    wait_phase(PHASE_BINS);
+    reg_write(ADDR_STATUS, ACC_SAT);
+    acc_sat_expected = FLAG_SET;
+    read_status(phase);
+    if (phase != PHASE_BINS)
+      fail($sformatf("STATUS.PHASE %0d after the clear in the bin pass", phase));
+
     step = "update iteration";
     load_frame(2);
-    complete_frame(2);
+    hold_last = 1'b1;
+    wait (sink_count == FRAME_BEATS - 1 && sink_pending);
+    check_record(2, 1'b1);
+    read_status(phase);
+    reg_write(ADDR_STATUS, 32'h0);
+    read_status(phase);
+    reg_write(ADDR_STATUS, ACC_SAT);
+    acc_sat_expected = FLAG_CLEAR;
+    read_status(phase);
+    write_record(3, 2);
+    hold_last = 1'b0;
+
+    step = "iteration after the update";
+    wait_completed(repeats + 2, 100);
+    check_record(3, 1'b0);
+    read_status(phase);
+  endtask
+
+  // ACC_SAT against the bin pass schedule. The streams wait at their marker beat between
+  // iterations, and the bench releases it at an edge of its choice. Timed reads of STATUS.PHASE
+  // find the offset from the marker beat whose read is performed at the edge where PHASE turns
+  // from 3 to 4, and the flag of a clamp in bin k must then rise at the offset 19 + k later: a
+  // read there returns 0, a read one edge later returns 1, a write of 1 there leaves the flag set
+  // and a write of 1 one edge later clears it.
+  int iterations_done = 0;
+  int bins_offset = 0;
+  int access_lag = 0;
+
+  task automatic release_marker(int marker);
+    if (dsp_edges >= marker - 1)
+      fail($sformatf("marker beat wanted at clk_dsp edge %0d, already at %0d", marker, dsp_edges));
+    wait (dsp_edges == marker - 1);
+    #(dsp_period / 4.0);
+    marker_pause = '{1'b0, 1'b0};
+    wait (dsp_edges == marker + 300);
+    marker_pause = '{1'b1, 1'b1};
+  endtask
+
+  task automatic marker_wait();
+    logic [31:0] value;
+    wait_completed(iterations_done, 50);
+    reg_read(ADDR_ITERATION, value);
+    if (value !== {16'(iterations_done), 16'(iterations_done)})
+      fail($sformatf("ITERATION reads %08h in marker wait after %0d iterations", value, iterations_done));
+  endtask
+
+  task automatic clear_acc_sat();
+    reg_write(ADDR_STATUS, ACC_SAT);
+    acc_sat_expected = FLAG_CLEAR;
+    reg_expect(ADDR_STATUS, 32'h22, "STATUS in marker wait after ACC_SAT was cleared");
+  endtask
+
+  // An access that a clk_cfg edge begins, offset clk_dsp edges after the edge that samples the
+  // marker beat, or before it for a negative offset. The edge is picked clear of clk_dsp edges, so
+  // that the handshake performs every access the same number of edges after it.
+  int timed_marker = 0;
+
+  task automatic timed_access(bit we, logic [15:0] address, logic [31:0] wdata, int offset,
+                              output logic [31:0] rdata);
+    longint begin_ps;
+    int begin_edges;
+    int lead;
+    bit acked;
+
+    lead = offset > 0 ? offset + 200 : 200;
+    begin_ps = cfg_edge_ps + cfg_period_ps * (lead * dsp_period_ps / cfg_period_ps);
+    while (!clear_of_dsp(begin_ps))
+      begin_ps += cfg_period_ps;
+    begin_edges = edges_before(begin_ps);
+    timed_marker = begin_edges - offset;
+    fork
+      release_marker(timed_marker);
+      begin
+        #((begin_ps - now_ps() - 25000) / 1000.0);
+        cfg_access(we, address, wdata, rdata, acked);
+      end
+    join
+    if (!acked || xfer_begin_edges != begin_edges || xfer_begin < begin_ps / 1000.0 - 0.001)
+      fail($sformatf("timed access began after %0d clk_dsp edges, planned %0d", xfer_begin_edges, begin_edges));
+  endtask
+
+  // one iteration with ACC_SAT cleared in marker wait and one timed access of STATUS. A read
+  // returns what it read, a write what STATUS reads once the iteration has ended.
+  task automatic probe(bit we, int offset, output logic [31:0] result);
+    logic [31:0] value;
+    marker_wait();
+    clear_acc_sat();
+    acc_sat_expected = FLAG_EITHER;
+    timed_access(we, ADDR_STATUS, we ? ACC_SAT : 32'h0, offset, result);
+    if (!we)
+      check_status(result, "STATUS in the bin pass");
+    iterations_done++;
+    marker_wait();
+    acc_sat_expected = we ? FLAG_EITHER : FLAG_SET;
+    reg_read(ADDR_STATUS, value);
+    check_status(value, "STATUS after a clamping iteration");
+    if (we) begin
+      result = value;
+      $display("write of 1 %0d clk_dsp edges after the marker beat: ACC_SAT %b after the iteration", offset,
+               result[2]);
+    end else begin
+      $display("read %0d clk_dsp edges after the marker beat: ACC_SAT %b", offset, result[2]);
+    end
+  endtask
+
+  // free-running iterations up to the given one, after whose capture the streams wait at their
+  // marker beat again
+  task automatic run_until(int last);
+    int started;
+    int completed;
+    int phase;
+    if (iterations_done >= last) begin
+      fail($sformatf("%0d iterations done, plan ends at %0d", iterations_done, last));
+      return;
+    end
+    marker_pause = '{1'b0, 1'b0};
+    forever begin
+      read_status(phase);
+      read_iteration(started, completed);
+      if (started >= last)
+        break;
+      wait_dsp(1000);
+    end
+    do
+      read_status(phase);
+    while (phase == PHASE_CAPTURE);
+    marker_pause = '{1'b1, 1'b1};
+    iterations_done = last;
+    marker_wait();
+  endtask
+
+  // STATUS.PHASE read back to back through one iteration brackets the edge where it turns from 3
+  // to 4, and timed reads in the next iterations narrow the bracket to one edge
+  task automatic find_bin_pass();
+    int marker;
+    int last_forward;
+    int first_bins;
+    int low;
+    int high;
+    int middle;
+    int phase;
+    logic [31:0] value;
+
+    step = "bin pass start, bracketed";
+    marker_wait();
+    marker = dsp_edges + 10;
+    release_marker(marker);
+    last_forward = -1;
+    first_bins = -1;
+    for (int reads = 0; reads < 800 && first_bins < 0; reads++) begin
+      repeat (4) @(posedge clk_cfg);
+      reg_read(ADDR_STATUS, value);
+      check_status(value, "STATUS");
+      phase = int'(value[6:4]);
+      if (phase == PHASE_BINS)
+        first_bins = xfer_begin_edges - marker;
+      else if (phase == PHASE_CAPTURE || phase == PHASE_FORWARD)
+        last_forward = xfer_begin_edges - marker;
+      else
+        fail($sformatf("STATUS.PHASE %0d ahead of the bin pass", phase));
+    end
+    iterations_done++;
+    if (first_bins < 0 || last_forward < 0)
+      fail("no read of STATUS saw the bin pass begin");
+
+    step = "bin pass start, searched";
+    low = last_forward - 1;
+    high = first_bins + 1;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      marker_wait();
+      timed_access(1'b0, ADDR_STATUS, 32'h0, middle, value);
+      check_status(value, "STATUS");
+      iterations_done++;
+      phase = int'(value[6:4]);
+      $display("read %0d clk_dsp edges after the marker beat: STATUS.PHASE %0d", middle, phase);
+      if (phase == PHASE_BINS)
+        high = middle;
+      else if (phase == PHASE_FORWARD)
+        low = middle;
+      else
+        fail($sformatf("STATUS.PHASE %0d next to the bin pass", phase));
+    end
+    bins_offset = low;
+    marker_wait();
+    $display("STATUS.PHASE turns from 3 to 4 at the edge that performs a read %0d clk_dsp edges after the marker beat",
+             bins_offset);
+  endtask
+
+  // reads and writes of 1 at the edge where a clamp in bin k sets ACC_SAT, and one edge later
+  task automatic check_set_edge(int bin);
+    int set_offset;
+    logic [31:0] value;
+
+    set_offset = bins_offset + 19 + bin;
+    step = $sformatf("read at the set edge of bin %0d and at the next", bin);
+    probe(1'b0, set_offset, value);
+    if (value[2] !== 1'b0)
+      fail($sformatf("a read performed at edge %0d of the bin pass returned ACC_SAT 1", 19 + bin));
+    probe(1'b0, set_offset + 1, value);
+    if (value[2] !== 1'b1)
+      fail($sformatf("a read performed at edge %0d of the bin pass returned ACC_SAT 0", 20 + bin));
+
+    step = $sformatf("write of 1 at the set edge of bin %0d and at the next", bin);
+    probe(1'b1, set_offset, value);
+    if (value[2] !== 1'b1)
+      fail($sformatf("a write of 1 performed at edge %0d of the bin pass cleared ACC_SAT", 19 + bin));
+    probe(1'b1, set_offset + 1, value);
+    if (value[2] !== 1'b0)
+      fail($sformatf("a write of 1 performed at edge %0d of the bin pass left ACC_SAT set", 20 + bin));
+  endtask
+
+  // The shadow copy is taken at the second edge after the marker beat, so a write of TONE_POWER
+  // 32767 performed up to the edge after the marker beat stops the clamp of bin 256 for that
+  // iteration. Timed writes find the offset where that ends, and with it the number of edges from
+  // the start of an access to the edge that performs it, which places resets at a given edge.
+  task automatic find_access_lag(int record);
+    int low;
+    int high;
+    int middle;
+    string outcome;
+    logic [31:0] value;
+
+    step = "edges from the start of an access to its edge";
+    low = -13;
+    high = 3;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      marker_wait();
+      clear_acc_sat();
+      acc_sat_expected = FLAG_EITHER;
+      timed_access(1'b1, ADDR_TONE_POWER, 32'h0000_7FFF, middle, value);
+      iterations_done++;
+      marker_wait();
+      reg_read(ADDR_STATUS, value);
+      check_status(value, "STATUS after a write of TONE_POWER");
+      reg_write(ADDR_TONE_POWER, field32(record, FIELD_TONE_POWER));
+      outcome = value[2] ? "left for the next iteration" : "seen";
+      $display("write of TONE_POWER %0d clk_dsp edges after the marker beat: %s", middle, outcome);
+      if (value[2])
+        high = middle;
+      else
+        low = middle;
+    end
+    access_lag = 1 - low;
+    $display("an access is performed %0d clk_dsp edges after the one before its start edge", access_lag);
+    if (access_lag < 1 || access_lag > 8)
+      fail($sformatf("an access takes %0d clk_dsp edges, outside 1 to 8", access_lag));
+  endtask
+
+  function automatic int phase_of(logic [31:0] value);
+    return int'(value[6:4]);
+  endfunction
+
+  // rst_cfg_n or rst_dsp_n asserted inside cycle `cycle` of the bin pass, the cycle that ends
+  // with that edge after the edge where STATUS.PHASE turns to 4, then a read of STATUS in the first
+  // clk_cfg cycle after the reset. The flag is cleared in marker wait, and the pass clamps first in
+  // the bin whose flag edge is set_cycle. With flag_kept, used with rst_dsp_n only, the flag stays
+  // set from an earlier pass and the pass must clamp nothing.
+  task automatic reset_in_pass(bit dsp, int cycle, int set_cycle, bit flag_kept = 1'b0);
+    int marker;
+    int pass_edge;
+    int ack_edges;
+    real release_time;
+    logic [31:0] value;
+    bit acked;
+
+    if (flag_kept)
+      step = $sformatf("%s in cycle %0d of a bin pass with ACC_SAT already set", dsp ? "rst_dsp_n" : "rst_cfg_n",
+                       cycle);
+    else
+      step = $sformatf("%s in cycle %0d of a bin pass that sets ACC_SAT at edge %0d",
+                       dsp ? "rst_dsp_n" : "rst_cfg_n", cycle, set_cycle);
+    marker_wait();
+    if (flag_kept) begin
+      acc_sat_expected = FLAG_SET;
+      reg_read(ADDR_STATUS, value);
+      check_status(value, "STATUS in marker wait ahead of the reset");
+    end else begin
+      clear_acc_sat();
+      acc_sat_expected = FLAG_EITHER;
+    end
+    marker = dsp_edges + 10;
+    release_marker(marker);
+    pass_edge = marker + bins_offset + access_lag;
+    wait (dsp_edges == pass_edge + cycle - 1);
+    #(dsp_period * 0.3);
+    pulse_resets(dsp, !dsp, !dsp);
+    release_time = $realtime;
+    cfg_access(1'b0, ADDR_STATUS, 32'h0, value, acked, 1'b1);
+    ack_edges = dsp_edges;
+    if (!acked) begin
+      fail("access in the first cycle after the reset not acknowledged");
+    end else if (dsp) begin
+      acc_sat_expected = FLAG_CLEAR;
+      check_status(value, "STATUS in the first access after rst_dsp_n");
+      if (xfer_ack < release_time + (INIT_CYCLES - 8) * dsp_period && value !== STATUS_RESET)
+        fail($sformatf("STATUS reads %08h in the first access after rst_dsp_n", value));
+    end else begin
+      // performed lag edges after its first request edge at the earliest, and before cfg_ack
+      if (xfer_begin_edges + access_lag > pass_edge + set_cycle)
+        acc_sat_expected = FLAG_SET;
+      else if (ack_edges <= pass_edge + set_cycle)
+        acc_sat_expected = FLAG_CLEAR;
+      check_status(value, "STATUS in the first access after rst_cfg_n");
+      if (phase_of(value) != PHASE_BINS && phase_of(value) != PHASE_INVERSE)
+        fail($sformatf("STATUS reads %08h after rst_cfg_n in a bin pass", value));
+    end
+
+    if (dsp) begin
+      reg_expect(ADDR_ITERATION, 32'h0, "ITERATION after rst_dsp_n");
+      iterations_done = 0;
+    end else begin
+      iterations_done++;
+      marker_wait();
+      acc_sat_expected = FLAG_SET;
+      reg_read(ADDR_STATUS, value);
+      check_status(value, "STATUS after a clamping iteration with rst_cfg_n");
+      reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after rst_cfg_n");
+    end
+  endtask
+
+  task automatic run_acc_sat();
+    int probes;
+    int probes_end;
+    int set_edge;
+    int phase;
+    int marker;
+    logic [31:0] value;
+    bit acked;
+    real release_time;
+
+    if (int'(field(2, FIELD_SATURATED)) != 1 || int'(field(2, FIELD_CLAMPED_BINS)) != 1
+        || int'(field(2, FIELD_FIRST_CLAMP)) != 0
+        || int'(field(1, FIELD_SATURATED)) != 0 || int'(field(3, FIELD_SATURATED)) != 0
+        || int'(field(4, FIELD_SATURATED)) != 1 || int'(field(4, FIELD_UPDATE)) != 1)
+      fail("the acc_sat plan does not clamp where this run needs it");
+    probes = int'(field(2, FIELD_REPEAT));
+
+    step = "iterations before any sum clamps";
+    write_record(1, 0);
+    start_streams(1);
+    ready_mode = READY_HIGH;
+    run_until(int'(field(1, FIELD_REPEAT)) - 10);
+    find_bin_pass();
+    run_until(int'(field(1, FIELD_REPEAT)));
+    check_record(1, 1'b1);
+    read_status(phase);
+    probes_end = iterations_done + probes;
+
+    check_set_edge(0);
+    set_edge = bins_offset + 19;
+
+    step = "rst_cfg_n in a bin pass";
+    marker_wait();
+    clear_acc_sat();
+    acc_sat_expected = FLAG_EITHER;
+    marker = dsp_edges + 10;
+    release_marker(marker);
+    wait (dsp_edges >= marker + set_edge + 30);
+    acc_sat_expected = FLAG_SET;
+    read_status(phase);
+    if (phase != PHASE_BINS)
+      fail($sformatf("STATUS.PHASE %0d ahead of rst_cfg_n", phase));
+    pulse_resets(1'b0, 1'b1, 1'b1);
+    cfg_access(1'b0, ADDR_STATUS, 32'h0, value, acked, 1'b1);
+    if (!acked)
+      fail("access in the first cycle after rst_cfg_n not acknowledged");
+    check_status(value, "STATUS in the first access after rst_cfg_n");
+    read_status(phase);
+    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after rst_cfg_n");
+    iterations_done++;
+    marker_wait();
+    read_status(phase);
+
+    step = "clamping iterations";
+    while (iterations_done < probes_end) begin
+      marker_wait();
+      clear_acc_sat();
+      acc_sat_expected = FLAG_EITHER;
+      release_marker(dsp_edges + 10);
+      iterations_done++;
+      marker_wait();
+      acc_sat_expected = FLAG_SET;
+      read_status(phase);
+    end
+    check_record(2, 1'b1);
+
+    step = "iterations that clamp nothing";
+    write_record(3, 2);
+    clear_acc_sat();
+    run_until(iterations_done + int'(field(3, FIELD_REPEAT)));
+    check_record(3, 1'b1);
+    read_status(phase);
+
+    // only the Q sum of bin 0 clamps here, at the edge of the I sums of record 2
+    step = "update iteration";
+    load_frame(4);
+    hold_last = 1'b1;
+    acc_sat_expected = FLAG_EITHER;
+    timed_access(1'b0, ADDR_STATUS, 32'h0, set_edge, value);
+    check_status(value, "STATUS in the bin pass");
+    if (value[2] !== 1'b0)
+      fail("a read performed at the edge where the Q sum sets ACC_SAT returned 1");
+    acc_sat_expected = FLAG_SET;
+    read_status(phase);
+    wait (sink_count == FRAME_BEATS - 1 && sink_pending);
+    check_record(4, 1'b1);
+    read_status(phase);
+    hold_last = 1'b0;
+    iterations_done++;
+
+    // The update left every accumulator at 0, so the next pass clamps nothing. This run does not
+    // measure the access lag, because a seen write of TONE_POWER would move every bin off the plan
+    // at THRESHOLD 0. The 3 edges of acc_sat_bins are taken, and cycle 270 is far enough from
+    // either end of the pass for an error of a few edges.
+    access_lag = 3;
+    reset_in_pass(1'b1, 270, 0, 1'b1);
+
+    step = "iteration after rst_dsp_n";
+    write_record(5, 0);
+    run_until(1);
+    check_record(5, 1'b1);
+    read_status(phase);
+  endtask
+
+  // ACC_SAT in the first, middle and last bins of both banks. Records 2 to 6 each clamp in one
+  // bin alone, and record 7 in bins 509 to 511, where rst_dsp_n cuts it.
+  task automatic run_acc_sat_bins();
+    int clamp_bins [5] = '{256, 1, 255, 510, 511};
+    int cycles [6] = '{2, 300, 528, 529, 530, 531};
+    int last;
+    int bin;
+    int phase;
+
+    if (record_count() != 8 || int'(field(1, FIELD_SATURATED)) != 0 || int'(field(7, FIELD_SATURATED)) != 1
+        || int'(field(7, FIELD_FIRST_CLAMP)) != 509 || int'(field(7, FIELD_CLAMPED_BINS)) != 3
+        || int'(field(8, FIELD_SATURATED)) != 0)
+      fail("the acc_sat_bins plan does not clamp where this run needs it");
+    for (int record = 2; record <= 6; record++)
+      if (int'(field(record, FIELD_SATURATED)) != 1 || int'(field(record, FIELD_CLAMPED_BINS)) != 1
+          || int'(field(record, FIELD_FIRST_CLAMP)) != clamp_bins[record - 2])
+        fail($sformatf("record %0d of the acc_sat_bins plan does not clamp in bin %0d alone", record,
+                       clamp_bins[record - 2]));
+
+    step = "build-up";
+    write_record(1, 0);
+    start_streams(1);
+    ready_mode = READY_HIGH;
+    run_until(int'(field(1, FIELD_REPEAT)) - 10);
+    find_bin_pass();
+    run_until(int'(field(1, FIELD_REPEAT)));
+    check_record(1, 1'b1);
+    read_status(phase);
+
+    for (int record = 2; record <= 6; record++) begin
+      bin = clamp_bins[record - 2];
+      select_signal(record);
+      last = iterations_done + int'(field(record, FIELD_REPEAT));
+      check_set_edge(bin);
+      if (bin == 256)
+        find_access_lag(record);
+      if (bin == 1) begin
+        reset_in_pass(1'b0, 17 + bin, 19 + bin);
+        reset_in_pass(1'b0, 19 + bin, 19 + bin);
+      end
+      if (bin == 511)
+        foreach (cycles[n])
+          reset_in_pass(1'b0, cycles[n], 19 + bin);
+      if (iterations_done < last) begin
+        step = $sformatf("clamping iterations of bin %0d", bin);
+        acc_sat_expected = FLAG_EITHER;
+        run_until(last);
+        acc_sat_expected = FLAG_SET;
+        read_status(phase);
+      end
+      check_record(record, 1'b1);
+    end
+
+    // edge 528 sets the flag of bin 509, writes the sum of bin 510 and registers that of bin 511
+    select_signal(7);
+    reset_in_pass(1'b1, 528, 528);
+
+    step = "iteration after rst_dsp_n";
+    write_record(8, 0, 1'b1);
+    select_signal(8);
+    run_until(1);
+    check_record(8, 1'b1);
+    read_status(phase);
   endtask
 
   task automatic run_frames_test();
@@ -1460,6 +2072,8 @@
       "resets": limit_ns = 1.2e6;
       "reset_frame": limit_ns = 6.0e6;
       "accumulate": limit_ns = 8.0e6;
+      "acc_sat": limit_ns = 1.6e7;
+      "acc_sat_bins": limit_ns = 1.2e7;
       "stop": limit_ns = 2.0e6;
       default: limit_ns = 1.0e6;
     endcase
@@ -1476,8 +2090,8 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("test=%s", test));
     random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
-    $readmemh("tests/cases/signals.hex", signal_words);
-    $readmemh({"tests/cases/", test, ".hex"}, plan);
+    $readmemh({CASES, "signals.hex"}, signal_words);
+    $readmemh({CASES, test, ".hex"}, plan);
     $display("run %s, seed %0d, clk_dsp %0.3f ns, clk_cfg %0.3f ns from %0.3f ns", test, seed, dsp_period,
              cfg_period, cfg_phase);
 
@@ -1486,7 +2100,7 @@
     else
       power_up(RESET_NS + random_range(0, 200));
     if (record_count() == 0 || record_count() > MAX_RECORDS) begin
-      fail($sformatf("tests/cases/%s.hex holds no plan", test));
+      fail($sformatf("%s%s.hex holds no plan", CASES, test));
       finish_run();
     end
 
@@ -1496,6 +2110,8 @@
       "reset_frame": run_reset_frame();
       "stop": run_stop();
       "accumulate": run_accumulate();
+      "acc_sat": run_acc_sat();
+      "acc_sat_bins": run_acc_sat_bins();
       "stream", "shadow", "saturate": run_frames_test();
       default: fail($sformatf("unknown test %s", test));
     endcase
