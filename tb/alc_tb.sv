`timescale 1ns/1ps

module alc_tb;

  // record layout of tests/cases/<run>.hex, shared with tests/gen_cases.py
  localparam int RECORD = 96;
  localparam int MAX_RECORDS = 32;
  localparam int FIELD_SIGNAL = 0;
  localparam int FIELD_CONTROL = 1;
  localparam int FIELD_TONE_POWER = 2;
  localparam int FIELD_STEP = 3;
  localparam int FIELD_REF_BIN = 4;
  localparam int FIELD_XSPEC_SHIFT = 5;
  localparam int FIELD_THRESHOLD = 6;
  localparam int FIELD_UPDATE = 7;
  localparam int FIELD_DELAY = 8;
  localparam int FIELD_PEAK = 9;
  localparam int FIELD_ITERATION = 10;
  localparam int FIELD_REPEAT = 11;
  localparam int FIELD_FRAME = 16;

  localparam int FRAME_BEATS = 65;
  localparam int PERIOD_BEATS = 64;
  localparam int SIGNAL_BEATS = 128;
  localparam int MAX_SIGNALS = 16;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TONE_POWER = 16'h000C;
  localparam logic [15:0] ADDR_STEP = 16'h0010;
  localparam logic [15:0] ADDR_REF_BIN = 16'h0014;
  localparam logic [15:0] ADDR_XSPEC_SHIFT = 16'h0018;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h001C;
  localparam logic [15:0] ADDR_DELAY = 16'h0020;
  localparam logic [15:0] ADDR_PEAK = 16'h0024;
  localparam logic [15:0] ADDR_ITERATION = 16'h0028;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'h002C;

  localparam logic [31:0] ID_VALUE = 32'h414C_4301;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0400;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0011;
  localparam logic [31:0] TONE_POWER_RESET = 32'h0000_4000;
  localparam logic [31:0] STEP_RESET = 32'h0000_0005;
  localparam logic [31:0] XSPEC_SHIFT_RESET = 32'h0000_0006;

  localparam int PHASE_CAPTURE = 2;
  localparam int PHASE_FORWARD = 3;
  localparam int PHASE_BINS = 4;
  localparam int PHASE_INVERSE = 5;
  localparam int PHASE_TAPS = 6;

  // where the registers of the next iteration are written, besides the phases above
  localparam int WRITE_IN_WAIT = 7;
  localparam int WRITE_AT_HOLD = 8;

  localparam int READY_HIGH = 0;
  localparam int READY_ALTERNATE = 1;
  localparam int READY_DROP = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_LONG = 4;

  localparam real RESET_NS = 100.0;
  localparam int INIT_CYCLES = 256;

  // clocks
  real dsp_period = 7.142;
  real cfg_period = 20.0;
  real cfg_phase = 0.0;
  logic clk_dsp = 1'b0;
  logic clk_cfg = 1'b0;

  // ports
  logic rst_dsp_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic obs_valid = 1'b0;
  logic obs_marker = 1'b0;
  logic [255:0] obs_data = '0;
  logic ref_valid = 1'b0;
  logic ref_marker = 1'b0;
  logic [255:0] ref_data = '0;
  logic tap_valid;
  logic tap_ready = 1'b0;
  logic tap_last;
  logic [35:0] tap_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  alc dut (
    .clk_dsp(clk_dsp),
    .clk_cfg(clk_cfg),
    .rst_dsp_n(rst_dsp_n),
    .rst_cfg_n(rst_cfg_n),
    .obs_valid(obs_valid),
    .obs_marker(obs_marker),
    .obs_data(obs_data),
    .ref_valid(ref_valid),
    .ref_marker(ref_marker),
    .ref_data(ref_data),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_last(tap_last),
    .tap_data(tap_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // inputs change on falling edges and outputs are read through clocking blocks, so every
  // check sees the values that the design samples on the rising edge
  clocking dsp_cb @(posedge clk_dsp);
    input rst_dsp_n, tap_valid, tap_ready, tap_last, tap_data;
  endclocking

  clocking cfg_cb @(posedge clk_cfg);
    input rst_cfg_n, rst_dsp_n, cfg_req, cfg_ack, cfg_rdata;
  endclocking

  // run options
  string test = "workload";
  int seed = 1;
  logic [255:0] signal_words [0:MAX_SIGNALS * SIGNAL_BEATS - 1];
  logic [35:0] plan [0:(MAX_RECORDS + 1) * RECORD - 1];

  // reporting
  int failures = 0;
  string step = "start";

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.3f ns, %s: %s", $realtime, step, message);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks", failures);
    $finish;
  endtask

  // xorshift, so that every simulator draws the same sequence
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // plan access
  function automatic logic [35:0] field(int record, int index);
    return plan[record * RECORD + index];
  endfunction

  function automatic int record_count();
    return int'(plan[0]);
  endfunction

  function automatic logic [31:0] field32(int record, int index);
    logic [35:0] word;
    word = field(record, index);
    return word[31:0];
  endfunction

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", dsp_period));
    forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    int phase_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    phase_ps = 1000 + (seed * 7919 + test.len() * 3571) % 18000;
    if ($value$plusargs("cfg_phase_ps=%d", phase_ps))
      phase_ps = phase_ps % 20000;
    cfg_phase = phase_ps / 1000.0;
    #(cfg_phase);
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  // streams, index 0 observation and 1 reference
  bit stream_on [2] = '{1'b0, 1'b0};
  bit streams_held = 1'b0;
  bit marker_pause [2] = '{1'b0, 1'b0};
  int stream_signal [2] = '{0, 0};
  int stream_next [2] = '{0, 0};
  int stream_position [2] = '{0, 0};
  int stream_periods [2] = '{0, 0};
  int gap_percent [2] = '{0, 0};
  int gap_longest [2] = '{1, 1};
  int gap_left [2] = '{0, 0};
  bit spurious_enable = 1'b0;
  bit spurious_armed [2] = '{1'b0, 1'b0};
  bit spurious_counting [2] = '{1'b0, 1'b0};
  int spurious_beats [2] = '{0, 0};
  int spurious_first [2] = '{0, 0};
  int spurious_second [2] = '{0, 0};
  int spurious_sent = 0;
  bit marker_logging = 1'b0;
  real marker_times [$];

  function automatic int spurious_position();
    int beat;
    do
      beat = random_range(72, 250);
    while (beat % PERIOD_BEATS == 0);
    return beat;
  endfunction

  task automatic drive_stream(int t);
    bit valid;
    bit marker;
    logic [255:0] data;

    valid = stream_on[t] && !streams_held && !(marker_pause[t] && stream_position[t] == 0);
    if (valid && gap_left[t] > 0) begin
      gap_left[t]--;
      valid = 1'b0;
    end else if (valid && gap_percent[t] > 0 && random_range(0, 99) < gap_percent[t]) begin
      gap_left[t] = random_range(0, gap_longest[t] - 1);
      valid = 1'b0;
    end

    if (valid) begin
      if (stream_position[t] == 0) begin
        stream_signal[t] = stream_next[t];
        stream_periods[t]++;
      end
      data = signal_words[stream_signal[t] * SIGNAL_BEATS + t * PERIOD_BEATS + stream_position[t]];
      marker = stream_position[t] == 0;

      // markers on beats other than beat 0 of a capture, placed where every reading of the
      // iteration boundary still puts them inside the capture
      if (spurious_counting[t]) begin
        spurious_beats[t]++;
        if (spurious_beats[t] == spurious_first[t] || spurious_beats[t] == spurious_second[t]) begin
          marker = 1'b1;
          spurious_sent++;
        end
        if (spurious_beats[t] > 250)
          spurious_counting[t] = 1'b0;
      end
      if (spurious_armed[t] && stream_position[t] == 0) begin
        spurious_armed[t] = 1'b0;
        spurious_counting[t] = 1'b1;
        spurious_beats[t] = 0;
        spurious_first[t] = spurious_position();
        spurious_second[t] = spurious_position();
      end

      if (t == 0 && marker_logging && stream_position[t] == 0)
        marker_times.push_back($realtime + dsp_period / 2.0);
      stream_position[t] = (stream_position[t] + 1) % PERIOD_BEATS;
    end else begin
      // an idle beat carries noise and a random marker, which must be ignored
      data = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
      marker = random32() % 4 == 0;
    end

    if (t == 0) begin
      obs_valid = valid;
      obs_marker = marker;
      obs_data = data;
    end else begin
      ref_valid = valid;
      ref_marker = marker;
      ref_data = data;
    end
  endtask

  // tap sink
  int ready_mode = READY_HIGH;
  bit ready_next = 1'b0;
  int ready_run = 0;
  bit hold_last = 1'b0;
  int hold_at = -1;
  bit frame_expected = 1'b0;
  logic [35:0] expected_frame [FRAME_BEATS];
  int sink_count = 0;
  int frames_done = 0;
  int frames_cut = 0;
  int beats_total = 0;
  bit sink_pending = 1'b0;
  logic sink_last = 1'b0;
  logic [35:0] sink_data = '0;
  bit dsp_reset_seen = 1'b0;
  bit judging = 1'b0;

  always @(negedge clk_dsp) begin
    tap_ready = ready_next;
    drive_stream(0);
    drive_stream(1);
  end

  always @(negedge rst_dsp_n)
    dsp_reset_seen = 1'b1;

  always @(dsp_cb) begin
    if (!judging) begin
      sink_count = 0;
      sink_pending = 1'b0;
    end else if (dsp_cb.rst_dsp_n !== 1'b1) begin
      if (dsp_cb.tap_valid !== 1'b0)
        fail("tap_valid high during rst_dsp_n");
      if (sink_count > 0)
        frames_cut++;
      sink_count = 0;
      sink_pending = 1'b0;
    end else begin
      if (sink_pending && !dsp_reset_seen) begin
        if (dsp_cb.tap_valid !== 1'b1)
          fail("tap_valid fell while tap_ready was low");
        else if (dsp_cb.tap_last !== sink_last || dsp_cb.tap_data !== sink_data)
          fail($sformatf("tap beat %0d changed while tap_ready was low", sink_count));
      end

      if (dsp_cb.tap_valid === 1'b1 && dsp_cb.tap_ready === 1'b1) begin
        beats_total++;
        if (!frame_expected)
          fail($sformatf("tap beat %0d where no frame is due", sink_count));
        else if (dsp_cb.tap_data !== expected_frame[sink_count])
          fail($sformatf("tap beat %0d is %09h, model gives %09h", sink_count, dsp_cb.tap_data,
                         expected_frame[sink_count]));
        if (dsp_cb.tap_last !== (sink_count == FRAME_BEATS - 1))
          fail($sformatf("tap_last is %b on beat %0d", dsp_cb.tap_last, sink_count));
        if (dsp_cb.tap_last === 1'b1 || sink_count == FRAME_BEATS - 1) begin
          sink_count = 0;
          frames_done++;
          frame_expected = 1'b0;
          if (spurious_enable) begin
            spurious_armed[0] = 1'b1;
            spurious_armed[1] = 1'b1;
          end
        end else begin
          sink_count++;
        end
      end else if (dsp_cb.tap_valid !== 1'b0 && dsp_cb.tap_valid !== 1'b1) begin
        fail("tap_valid unknown");
      end

      sink_pending = dsp_cb.tap_valid === 1'b1 && dsp_cb.tap_ready !== 1'b1;
      sink_last = dsp_cb.tap_last;
      sink_data = dsp_cb.tap_data;
    end
    dsp_reset_seen = 1'b0;

    // next tap_ready
    case (ready_mode)
      READY_ALTERNATE: ready_next = !ready_next;
      READY_DROP: begin
        if (dsp_cb.tap_valid === 1'b1 && dsp_cb.tap_ready === 1'b1)
          ready_run = random_range(1, 3);
        if (ready_run > 0) begin
          ready_run--;
          ready_next = 1'b0;
        end else begin
          ready_next = 1'b1;
        end
      end
      READY_RANDOM: ready_next = random32() % 2 == 0;
      READY_LONG: begin
        if (ready_run == 0) begin
          ready_next = !ready_next;
          ready_run = ready_next ? random_range(1, 12) : random_range(16, 200);
        end
        ready_run--;
      end
      default: ready_next = 1'b1;
    endcase
    if (hold_last && sink_count == FRAME_BEATS - 1)
      ready_next = 1'b0;
    if (hold_at >= 0 && sink_count == hold_at)
      ready_next = 1'b0;
  end

  // register port master
  bit master_abandon = 1'b0;
  real xfer_begin = 0.0;
  real xfer_ack = 0.0;
  int transfers = 0;
  bit cfg_prev_ack = 1'b0;
  int cfg_dsp_reset_edges = 0;

  // a transfer performed before the shell sees rst_dsp_n, at most three clk_cfg cycles after
  // its assertion, is still acknowledged, so cfg_ack may be launched up to that edge
  always @(cfg_cb) begin
    int launch_edges;
    launch_edges = cfg_dsp_reset_edges;
    cfg_dsp_reset_edges = cfg_cb.rst_dsp_n !== 1'b1 ? cfg_dsp_reset_edges + 1 : 0;
    if (judging) begin
      if (cfg_cb.cfg_ack !== 1'b0 && cfg_cb.cfg_ack !== 1'b1)
        fail("cfg_ack unknown");
      if (cfg_cb.cfg_ack !== 1'b1 && cfg_cb.cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata is %08h without cfg_ack", cfg_cb.cfg_rdata));
      if (cfg_cb.cfg_ack === 1'b1) begin
        if (cfg_cb.rst_cfg_n !== 1'b1)
          fail("cfg_ack during rst_cfg_n");
        if (launch_edges > 3)
          fail($sformatf("cfg_ack launched %0d clk_cfg cycles into rst_dsp_n", launch_edges));
        if (cfg_cb.cfg_req !== 1'b1)
          fail("cfg_ack without a request");
        if (cfg_prev_ack)
          fail("cfg_ack high for two cycles");
      end
    end
    cfg_prev_ack = cfg_cb.cfg_ack === 1'b1;
  end

  // the request rises on the next falling edge of clk_cfg, or at once with raise_now, which
  // lets a request meet the first rising edge after a reset ends
  task automatic cfg_access(input bit we, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, input bit raise_now = 1'b0);
    int waited;
    if (!raise_now)
      @(negedge clk_cfg);
    master_abandon = 1'b0;
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    xfer_begin = -1.0;
    acked = 1'b0;
    rdata = '0;
    waited = 0;
    forever begin
      @(cfg_cb);
      if (master_abandon)
        break;
      if (xfer_begin < 0.0)
        xfer_begin = $realtime;
      if (cfg_cb.cfg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = cfg_cb.cfg_rdata;
        xfer_ack = $realtime;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("no cfg_ack for %s of %04h", we ? "write" : "read", address));
        break;
      end
    end
    if (!master_abandon) begin
      @(negedge clk_cfg);
      cfg_req = 1'b0;
    end
    transfers++;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit acked;
    cfg_access(1'b1, address, value, rdata, acked);
    if (acked && rdata !== 32'h0)
      fail($sformatf("write to %04h answered with read data %08h", address, rdata));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit acked;
    cfg_access(1'b0, address, 32'h0, value, acked);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", what, value, expected));
  endtask

  function automatic bit status_legal(logic [31:0] value);
    case (value)
      32'h00, 32'h11, 32'h22, 32'h32, 32'h42, 32'h52, 32'h62: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic read_status(output int phase);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (!status_legal(value))
      fail($sformatf("STATUS reads %08h", value));
    phase = int'(value[6:4]);
  endtask

  task automatic wait_phase(int phase);
    int seen;
    for (int reads = 0; reads < 2000; reads++) begin
      read_status(seen);
      if (seen == phase)
        return;
    end
    fail($sformatf("STATUS.PHASE never reached %0d", phase));
  endtask

  task automatic read_iteration(output int started, output int completed);
    logic [31:0] value;
    reg_read(ADDR_ITERATION, value);
    started = int'(value[31:16]);
    completed = int'(value[15:0]);
  endtask

  task automatic wait_started(int count, int gap = 0);
    int started;
    int completed;
    for (int reads = 0; reads < 4000; reads++) begin
      read_iteration(started, completed);
      if (started >= count)
        return;
      wait_dsp(gap);
    end
    fail($sformatf("started count never reached %0d", count));
  endtask

  task automatic wait_completed(int count, int gap = 0);
    int started;
    int completed;
    for (int reads = 0; reads < 4000; reads++) begin
      read_iteration(started, completed);
      if (completed >= count)
        return;
      wait_dsp(gap);
    end
    fail($sformatf("completed count never reached %0d", count));
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  // resets
  task automatic assert_resets(bit dsp, bit cfg, bit master_follows);
    if (cfg && master_follows) begin
      master_abandon = 1'b1;
      cfg_req = 1'b0;
    end
    if (dsp)
      rst_dsp_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    #0.1;
    if (dsp && tap_valid !== 1'b0)
      fail("tap_valid did not fall at once with rst_dsp_n");
    if (cfg && judging && cfg_ack !== 1'b0)
      fail("cfg_ack did not fall at once with rst_cfg_n");
  endtask

  task automatic release_resets(bit dsp, bit cfg);
    if (dsp)
      rst_dsp_n = 1'b1;
    if (cfg)
      rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_resets(bit dsp, bit cfg, bit master_follows, real length = RESET_NS);
    assert_resets(dsp, cfg, master_follows);
    #(length - 0.1);
    release_resets(dsp, cfg);
  endtask

  // both resets from time zero with the clocks running, and no judgement of the outputs
  // until the resets have acted, since gate-level runs start from random state
  real power_up_release = 0.0;

  task automatic power_up(real length);
    rst_dsp_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(length);
    rst_dsp_n = 1'b1;
    rst_cfg_n = 1'b1;
    power_up_release = $realtime;
    repeat (3) @(posedge clk_cfg);
    judging = 1'b1;
  endtask

  // registers of a record; the control word, which holds RUN, goes last
  task automatic write_record(int record, int previous, bit all = 1'b0);
    int fields [5] = '{FIELD_TONE_POWER, FIELD_STEP, FIELD_REF_BIN, FIELD_XSPEC_SHIFT, FIELD_THRESHOLD};
    logic [15:0] addresses [5] = '{ADDR_TONE_POWER, ADDR_STEP, ADDR_REF_BIN, ADDR_XSPEC_SHIFT, ADDR_THRESHOLD};
    for (int i = 0; i < 5; i++)
      if (all || previous == 0 || field(record, fields[i]) != field(previous, fields[i]))
        reg_write(addresses[i], field32(record, fields[i]));
    if (all || previous == 0 || field(record, FIELD_CONTROL) != field(previous, FIELD_CONTROL))
      reg_write(ADDR_CONTROL, field32(record, FIELD_CONTROL));
  endtask

  // values that a later write of the same iteration replaces
  task automatic garbage_writes();
    reg_write(ADDR_TONE_POWER, random32() & 32'hFFFF);
    reg_write(ADDR_STEP, random32() & 32'hF);
    reg_write(ADDR_REF_BIN, random32() & 32'h1FF);
    reg_write(ADDR_XSPEC_SHIFT, random32() & 32'h1F);
    reg_write(ADDR_THRESHOLD, random32() & 32'h1FFFF);
    reg_write(ADDR_CONTROL, (random32() & 32'h0F30) | 32'h1);
  endtask

  task automatic load_frame(int record);
    for (int i = 0; i < FRAME_BEATS; i++)
      expected_frame[i] = field(record, FIELD_FRAME + i);
    frame_expected = field(record, FIELD_UPDATE) != 0;
  endtask

  task automatic check_record(int record, bit with_iteration);
    reg_expect(ADDR_DELAY, field32(record, FIELD_DELAY), $sformatf("DELAY after iteration %0d", record));
    reg_expect(ADDR_PEAK, field32(record, FIELD_PEAK), $sformatf("PEAK after iteration %0d", record));
    if (with_iteration)
      reg_expect(ADDR_ITERATION, field32(record, FIELD_ITERATION),
                 $sformatf("ITERATION after iteration %0d", record));
  endtask

  // hold the gain word, so that the next iteration cannot start, while the results are read
  task automatic complete_frame(int record);
    int frames;
    frames = frames_done;
    hold_last = 1'b1;
    wait (sink_count == FRAME_BEATS - 1 && sink_pending);
    check_record(record, 1'b1);
    hold_last = 1'b0;
    wait (frames_done > frames);
  endtask

  task automatic select_signal(int record);
    int signal;
    signal = int'(field(record, FIELD_SIGNAL));
    stream_next[0] = signal;
    stream_next[1] = signal;
  endtask

  // the streams change signal only at a period start, so wait until both have passed one
  task automatic switch_signal(int record);
    int periods [2];
    int signal;
    signal = int'(field(record, FIELD_SIGNAL));
    if (stream_signal[0] == signal && stream_signal[1] == signal && stream_next[0] == signal
        && stream_next[1] == signal)
      return;
    periods = stream_periods;
    select_signal(record);
    wait (stream_periods[0] > periods[0] && stream_periods[1] > periods[1]);
  endtask

  task automatic start_streams(int record);
    select_signal(record);
    stream_signal = stream_next;
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
  endtask

  task automatic reset_values(string when, real release_time);
    logic [31:0] value;
    reg_expect(ADDR_ID, ID_VALUE, {"ID ", when});
    reg_read(ADDR_STATUS, value);
    if (xfer_ack < release_time + (INIT_CYCLES - 8) * dsp_period) begin
      if (value !== STATUS_RESET)
        fail($sformatf("STATUS %s reads %08h during the init pass", when, value));
    end else if (xfer_ack > release_time + (INIT_CYCLES + 16) * dsp_period) begin
      if (value !== 32'h0)
        fail($sformatf("STATUS %s reads %08h after the init pass", when, value));
    end else if (value !== STATUS_RESET && value !== 32'h0) begin
      fail($sformatf("STATUS %s reads %08h", when, value));
    end
    reg_expect(ADDR_CONTROL, CONTROL_RESET, {"CONTROL ", when});
    reg_expect(ADDR_TONE_POWER, TONE_POWER_RESET, {"TONE_POWER ", when});
    reg_expect(ADDR_STEP, STEP_RESET, {"STEP ", when});
    reg_expect(ADDR_REF_BIN, 32'h0, {"REF_BIN ", when});
    reg_expect(ADDR_XSPEC_SHIFT, XSPEC_SHIFT_RESET, {"XSPEC_SHIFT ", when});
    reg_expect(ADDR_THRESHOLD, 32'h0, {"THRESHOLD ", when});
    reg_expect(ADDR_DELAY, 32'h0, {"DELAY ", when});
    reg_expect(ADDR_PEAK, 32'h0, {"PEAK ", when});
    reg_expect(ADDR_ITERATION, 32'h0, {"ITERATION ", when});
  endtask

  // iterations that each end with a tap frame: the gain word is held until the next
  // iteration's registers and signal are in place, so each write lands in a known iteration
  int write_phase [MAX_RECORDS + 1];
  int ready_plan [MAX_RECORDS + 1];
  bit garbage_plan [MAX_RECORDS + 1];

  task automatic frame_iterations(int first, int last);
    int frames;
    int where;
    for (int j = first; j <= last; j++) begin
      step = $sformatf("iteration %0d", j);
      where = j < last ? write_phase[j] : WRITE_AT_HOLD;
      frames = frames_done;
      load_frame(j);
        hold_last = 1'b1;
      ready_mode = ready_plan[j];

      if (test == "saturate")
        watch_results(j);
      if (garbage_plan[j]) begin
        wait_phase(PHASE_FORWARD);
        garbage_writes();
      end
      if (where == PHASE_CAPTURE) begin
        wait_started(int'(field32(j, FIELD_ITERATION) >> 16));
        write_record(j + 1, j, garbage_plan[j]);
      end else if (where >= PHASE_FORWARD && where <= PHASE_INVERSE) begin
        wait_phase(where);
        write_record(j + 1, j, garbage_plan[j]);
      end else if (where == PHASE_TAPS) begin
        hold_at = random_range(0, 60);
        wait (sink_count == hold_at && sink_pending);
        write_record(j + 1, j, garbage_plan[j]);
        hold_at = -1;
      end

      wait (sink_count == FRAME_BEATS - 1 && sink_pending);
      check_record(j, 1'b1);
      if (j < last) begin
        if (where == WRITE_AT_HOLD)
          write_record(j + 1, j, garbage_plan[j]);
        switch_signal(j + 1);
        if (where == WRITE_IN_WAIT)
          streams_held = 1'b1;
      end
      hold_last = 1'b0;
      wait (frames_done > frames);
      if (where == WRITE_IN_WAIT) begin
        write_record(j + 1, j, garbage_plan[j]);
        streams_held = 1'b0;
      end
    end
    hold_last = 1'b0;
  endtask

  // reads around the end of an alignment give the results of one iteration or of the next
  task automatic watch_results(int record);
    logic [31:0] value;
    logic [31:0] old_delay;
    logic [31:0] old_peak;
    bit delay_new;
    bit peak_new;

    old_delay = record > 1 ? field32(record - 1, FIELD_DELAY) : 32'h0;
    old_peak = record > 1 ? field32(record - 1, FIELD_PEAK) : 32'h0;
    delay_new = 1'b0;
    peak_new = 1'b0;
    wait_phase(PHASE_INVERSE);
    for (int reads = 0; reads < 400 && !(delay_new && peak_new); reads++) begin
      reg_read(ADDR_DELAY, value);
      if (value === field32(record, FIELD_DELAY))
        delay_new = 1'b1;
      else if (value !== old_delay || delay_new)
        fail($sformatf("DELAY reads %08h while it changes from %08h to %08h", value, old_delay,
                       field32(record, FIELD_DELAY)));
      reg_read(ADDR_PEAK, value);
      if (value === field32(record, FIELD_PEAK))
        peak_new = 1'b1;
      else if (value !== old_peak || peak_new)
        fail($sformatf("PEAK reads %08h while it changes from %08h to %08h", value, old_peak,
                       field32(record, FIELD_PEAK)));
    end
  endtask

  // workload: one update interval at the reset value, tap_ready high
  task automatic run_workload();
    int records;
    int started;
    int completed;
    int started_seen;
    int completed_seen;
    int checked;
    int cycles;
    int iteration_cycles;
    int tap_iteration_cycles;
    real window_start;
    real window_end;
    real first_beat [MAX_RECORDS + 2];
    int found;

    records = record_count();
    write_record(1, 0);
    marker_logging = 1'b1;
    start_streams(1);
    ready_mode = READY_HIGH;

    // the first captured beat of an iteration is a marker beat, and markers come every 64
    // cycles. ITERATION is read back to back. When its started count moves, the start lies
    // between the begin of the previous read and the acknowledge of this one, about 40
    // cycles, so exactly one marker beat falls in that window and is taken as the start.
    started_seen = 0;
    completed_seen = 0;
    checked = 0;
    window_start = $realtime;
    while (checked < records) begin
      step = $sformatf("iteration %0d", started_seen);
      read_iteration(started, completed);
      window_end = xfer_ack;
      if (started != started_seen) begin
        if (started != started_seen + 1)
          fail($sformatf("started count went from %0d to %0d", started_seen, started));
        found = 0;
        foreach (marker_times[i])
          if (marker_times[i] > window_start && marker_times[i] <= window_end) begin
            found++;
            if (started <= MAX_RECORDS + 1)
              first_beat[started] = marker_times[i];
          end
        if (found != 1)
          fail($sformatf("%0d marker beats in the window of start %0d", found, started));
        started_seen = started;
      end
      if (completed != completed_seen) begin
        if (completed != completed_seen + 1)
          fail($sformatf("completed count went from %0d to %0d", completed_seen, completed));
        completed_seen = completed;
        if (completed_seen < records && field(completed_seen + 1, FIELD_UPDATE) != 0)
          load_frame(completed_seen + 1);
      end
      window_start = xfer_begin;

      // the next start is thousands of cycles away once the running iteration has started
      if (checked < completed_seen && started_seen > completed_seen) begin
        checked++;
        step = $sformatf("iteration %0d", checked);
        check_record(checked, 1'b0);
      end
    end

    if (frames_done != 1)
      fail($sformatf("%0d tap frames in %0d iterations, expected 1", frames_done, records));

    iteration_cycles = 0;
    tap_iteration_cycles = 0;
    for (int j = 1; j < records; j++) begin
      cycles = $rtoi((first_beat[j + 1] - first_beat[j]) / dsp_period + 0.5);
      $display("iteration %0d: %0d cycles from its first captured beat to the next", j, cycles);
      if (field(j, FIELD_UPDATE) != 0)
        tap_iteration_cycles = cycles;
      else if (cycles > iteration_cycles)
        iteration_cycles = cycles;
    end
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE tap_iteration_cycles %0d", tap_iteration_cycles);
    if (iteration_cycles > 6500 || iteration_cycles == 0)
      fail($sformatf("iteration takes %0d cycles, limit 6500", iteration_cycles));
    if (tap_iteration_cycles > 9500 || tap_iteration_cycles == 0)
      fail($sformatf("iteration with taps takes %0d cycles, limit 9500", tap_iteration_cycles));
  endtask

  // register port against both resets
  int outcome_before = 0;
  int outcome_cut = 0;
  int outcome_waited = 0;
  real cut_offset = 0.0;

  task automatic clear_cut();
    logic [31:0] value;
    reg_read(ADDR_PORT_STATUS, value);
    if (value[0]) begin
      reg_write(ADDR_PORT_STATUS, 32'h1);
      reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after writing 1 to CUT");
    end
  endtask

  // rst_dsp_n at offset ns from the rising edge that begins a transfer
  task automatic dsp_reset_in_transfer(bit we, real offset, real length = RESET_NS);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] after;
    logic [31:0] port_status;
    bit acked;
    real edge_time;
    real raise_time;
    real begin_time;
    real reset_time;
    real release_time;
    real ack_time;
    int lead;

    clear_cut();
    old_value = TONE_POWER_RESET;
    if (!we) begin
      old_value = {16'h0, 2'b01, 14'(random32())};
      reg_write(ADDR_TONE_POWER, old_value);
    end
    value = {16'h0, 1'b1, 15'(random32())};
    repeat (4) @(posedge clk_cfg);

    // a reset well ahead of the request starts some cycles before it
    lead = 0;
    while (offset + (lead + 1) * cfg_period < 1.0)
      lead++;
    @(posedge clk_cfg);
    edge_time = $realtime;
    #1;
    raise_time = edge_time + lead * cfg_period + cfg_period / 2.0;
    begin_time = raise_time + cfg_period / 2.0;
    reset_time = begin_time + offset;
    release_time = reset_time + length;
    fork
      begin
        repeat (lead) @(posedge clk_cfg);
        cfg_access(we, ADDR_TONE_POWER, value, rdata, acked);
      end
      begin
        #(reset_time - $realtime);
        pulse_resets(1'b1, 1'b0, 1'b0, length);
      end
    join
    ack_time = xfer_ack;
    reg_read(ADDR_PORT_STATUS, port_status);
    reg_read(ADDR_TONE_POWER, after);
    step = $sformatf("rst_dsp_n %0.2f ns into a %s", offset, we ? "write" : "read");

    // a request raised when the shell already sees the reset waits for its end, and one that
    // began before the reset is acknowledged with its data if it was performed, else cut
    if (!acked) begin
      fail("transfer never acknowledged");
    end else if (port_status[0]) begin
      outcome_cut++;
      cut_offset = offset;
      if (reset_time < raise_time - 4.0 * cfg_period)
        fail("CUT set for a request raised four cycles into rst_dsp_n");
      if (ack_time < release_time)
        fail("cut transfer answered before rst_dsp_n ended");
      if (rdata !== 32'h0)
        fail($sformatf("cut transfer returned read data %08h", rdata));
      if (after !== TONE_POWER_RESET)
        fail($sformatf("TONE_POWER reads %08h after a cut transfer", after));
    end else if (we ? after === TONE_POWER_RESET : rdata === old_value) begin
      outcome_before++;
      if (begin_time > reset_time)
        fail("transfer raised during rst_dsp_n performed before the reset");
      if (we && value === TONE_POWER_RESET)
        fail("write value equals the reset value");
    end else begin
      outcome_waited++;
      if (reset_time > begin_time + 0.5)
        fail("transfer in flight at rst_dsp_n performed after the reset");
      if (!we && rdata !== TONE_POWER_RESET)
        fail($sformatf("read returned %08h, neither the value before the reset nor the reset value", rdata));
      if (we && after !== value)
        fail($sformatf("write left TONE_POWER at %08h, neither the reset value nor %08h", after, value));
    end
  endtask

  // rst_cfg_n at offset ns from the rising edge that begins a write
  task automatic cfg_reset_in_transfer(real offset, bit master_follows);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] first;
    logic [31:0] later;
    bit acked;
    bit first_acked;
    real edge_time;
    real reset_time;
    real write_ack;

    reg_read(ADDR_TONE_POWER, old_value);
    value = old_value ^ 32'h0000_A5C3;
    repeat (4) @(posedge clk_cfg);
    @(posedge clk_cfg);
    edge_time = $realtime;
    #1;
    reset_time = edge_time + cfg_period + offset;
    first = '0;
    first_acked = 1'b0;
    write_ack = 0.0;
    fork
      begin
        cfg_access(1'b1, ADDR_TONE_POWER, value, rdata, acked);
        write_ack = xfer_ack;
      end
      begin
        #(reset_time - $realtime);
        pulse_resets(1'b0, 1'b1, master_follows);
        if (master_follows)
          cfg_access(1'b0, ADDR_TONE_POWER, 32'h0, first, first_acked, 1'b1);
      end
    join
    step = $sformatf("rst_cfg_n %0.2f ns into a write%s", offset, master_follows ? "" : ", request held");
    repeat (8) @(posedge clk_cfg);
    reg_read(ADDR_TONE_POWER, later);

    if (master_follows) begin
      if (!first_acked)
        fail("access in the first cycle after rst_cfg_n not acknowledged");
      else if (first !== later)
        fail($sformatf("TONE_POWER read %08h after rst_cfg_n and %08h later", first, later));
      if (acked && write_ack < reset_time) begin
        if (later !== value)
          fail($sformatf("acknowledged write left TONE_POWER at %08h", later));
      end else if (later !== old_value && later !== value) begin
        fail($sformatf("write cut by rst_cfg_n left TONE_POWER at %08h, neither %08h nor %08h", later, old_value,
                       value));
      end
    end else begin
      if (!acked)
        fail("held request not served after rst_cfg_n");
      if (later !== value)
        fail($sformatf("held write left TONE_POWER at %08h, expected %08h", later, value));
    end
    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after rst_cfg_n");
  endtask

  // both resets at offset ns into a write, from wherever the iteration is
  task automatic both_resets_in_transfer(real offset);
    logic [31:0] rdata;
    logic [31:0] first;
    bit acked;
    bit first_acked;
    real edge_time;
    real reset_time;
    real release_time;

    @(posedge clk_cfg);
    edge_time = $realtime;
    #1;
    reset_time = edge_time + cfg_period + offset;
    fork
      cfg_access(1'b1, ADDR_TONE_POWER, 32'h0000_7E81, rdata, acked);
      begin
        #(reset_time - $realtime);
        assert_resets(1'b1, 1'b0, 1'b0);
        #(random_range(0, 2000) / 1000.0);
        assert_resets(1'b0, 1'b1, 1'b1);
        #(RESET_NS);
        release_resets(1'b1, 1'b1);
        release_time = $realtime;
        cfg_access(1'b0, ADDR_CONTROL, 32'h0, first, first_acked, 1'b1);
      end
    join
    step = $sformatf("both resets %0.2f ns into a write", offset);
    if (!first_acked)
      fail("access in the first cycle after both resets not acknowledged");
    else if (first !== CONTROL_RESET)
      fail($sformatf("CONTROL reads %08h in the first access after both resets", first));
    reset_values("after both resets", release_time);
    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after both resets");
    if (tap_valid !== 1'b0)
      fail("tap_valid high after both resets");
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit acked;
    int started;
    int completed;
    int before_completed;
    real release_time;
    real jitter;

    jitter = 0.37 + 0.61 * (seed % 4);

    step = "reset values";
    reset_values("after power-up", power_up_release);
    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after power-up");
    reg_expect(ADDR_ID + 16'h3, ID_VALUE, "ID at byte address 3");
    reg_expect(16'h0030, 32'h0, "unlisted address 0x30");
    reg_expect(16'hFFFC, 32'h0, "unlisted address 0xFFFC");

    step = "read-only and unlisted writes";
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_DELAY, 32'hFFFF_FFFF);
    reg_write(ADDR_PEAK, 32'hFFFF_FFFF);
    reg_write(ADDR_ITERATION, 32'hFFFF_FFFF);
    reg_write(16'h0030, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_DELAY, 32'h0, "DELAY after a write");
    reg_expect(ADDR_PEAK, 32'h0, "PEAK after a write");
    reg_expect(ADDR_ITERATION, 32'h0, "ITERATION after a write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_expect(16'h0030, 32'h0, "unlisted address 0x30 after a write");

    step = "field widths";
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_write(ADDR_TONE_POWER, 32'hFFFF_FFFF);
    reg_write(ADDR_STEP, 32'hFFFF_FFFF);
    reg_write(ADDR_REF_BIN, 32'hFFFF_FFFF);
    reg_write(ADDR_XSPEC_SHIFT, 32'hFFFF_FFFF);
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_write(ADDR_PORT_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h0000_0F30, "CONTROL with every bit written");
    reg_expect(ADDR_TONE_POWER, 32'h0000_FFFF, "TONE_POWER with every bit written");
    reg_expect(ADDR_STEP, 32'h0000_000F, "STEP with every bit written");
    reg_expect(ADDR_REF_BIN, 32'h0000_01FF, "REF_BIN with every bit written");
    reg_expect(ADDR_XSPEC_SHIFT, 32'h0000_001F, "XSPEC_SHIFT with every bit written");
    reg_expect(ADDR_THRESHOLD, 32'h0001_FFFF, "THRESHOLD with every bit written");
    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS with every bit written");

    // rst_dsp_n alone in mid-iteration, then RUN set during the init pass
    step = "rst_dsp_n in mid-iteration";
    write_record(1, 0);
    start_streams(1);
    wait_completed(1);
    check_record(1, 1'b0);
    wait_dsp(random_range(100, 3000));
    pulse_resets(1'b1, 1'b0, 1'b0);
    release_time = $realtime;
    cfg_access(1'b1, ADDR_TONE_POWER, 32'h0000_2345, value, acked, 1'b1);
    if (!acked)
      fail("write in the first cycle after rst_dsp_n not acknowledged");
    reg_expect(ADDR_TONE_POWER, 32'h0000_2345, "TONE_POWER written in the first cycle after rst_dsp_n");
    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after rst_dsp_n with no transfer");
    reg_write(ADDR_TONE_POWER, TONE_POWER_RESET);
    reset_values("after rst_dsp_n", release_time);

    step = "RUN during the init pass";
    pulse_resets(1'b1, 1'b0, 1'b0);
    release_time = $realtime;
    write_record(1, 0);
    reg_read(ADDR_STATUS, value);
    if (xfer_ack < release_time + (INIT_CYCLES - 8) * dsp_period && value !== STATUS_RESET)
      fail($sformatf("STATUS reads %08h with RUN set during the init pass", value));
    reg_read(ADDR_ITERATION, value);
    if (xfer_ack < release_time + (INIT_CYCLES - 8) * dsp_period && value !== 32'h0)
      fail($sformatf("ITERATION reads %08h with RUN set during the init pass", value));
    wait_completed(1);
    check_record(1, 1'b0);

    // rst_cfg_n alone while the iterations go on
    read_iteration(started, before_completed);
    for (int offset = 0; offset < 170; offset += 4)
      cfg_reset_in_transfer(offset + jitter, 1'b1);
    for (int offset = 0; offset < 170; offset += 20)
      cfg_reset_in_transfer(offset + jitter + 1.3, 1'b0);
    step = "iterations through rst_cfg_n";
    read_iteration(started, completed);
    if (completed <= before_completed)
      fail($sformatf("completed count stayed at %0d through rst_cfg_n", completed));
    check_record(1, 1'b0);
    reg_expect(ADDR_CONTROL, field32(1, FIELD_CONTROL), "CONTROL after rst_cfg_n");

    // rst_dsp_n alone across each cycle of a transfer and each clk_dsp phase
    for (int tenth = -180; tenth < 1800; tenth += 25) begin
      dsp_reset_in_transfer(1'b1, tenth / 10.0 + jitter);
      dsp_reset_in_transfer(1'b0, tenth / 10.0 + jitter + 1.1);
    end
    for (int offset = -130; offset <= -95; offset += 5) begin
      dsp_reset_in_transfer(1'b1, offset + jitter, 250.0);
      dsp_reset_in_transfer(1'b0, offset + jitter + 1.1, 250.0);
    end
    $display("rst_dsp_n in a transfer: %0d performed before it, %0d cut, %0d performed after it",
             outcome_before, outcome_cut, outcome_waited);
    if (outcome_cut == 0 || outcome_waited == 0 || outcome_before == 0)
      fail("the sweep missed an outcome of rst_dsp_n during a transfer");

    // CUT is sticky, cleared by a write of 1 and by rst_cfg_n
    step = "CUT";
    dsp_reset_in_transfer(1'b1, cut_offset);
    reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS after a cut transfer");
    reg_write(ADDR_PORT_STATUS, 32'h0);
    reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS after writing 0");
    pulse_resets(1'b0, 1'b1, 1'b1);
    cfg_access(1'b0, ADDR_PORT_STATUS, 32'h0, value, acked, 1'b1);
    if (!acked || value !== 32'h0)
      fail($sformatf("PORT_STATUS reads %08h in the first access after rst_cfg_n", value));

    // both resets together from random points of the iteration
    for (int n = 0; n < 8; n++) begin
      step = $sformatf("both resets, case %0d", n);
      write_record(1, 0);
      wait_dsp(random_range(0, 6000));
      both_resets_in_transfer(random_range(0, 160) + jitter);
    end
  endtask

  // rst_dsp_n in the correction update, then at every beat of a tap frame
  task automatic run_reset_frame();
    int frames;
    int phase;
    real bins_start;
    real bins_length;

    write_record(1, 0);
    start_streams(1);
    ready_mode = READY_HIGH;

    // length of the bin pass, from STATUS
    step = "bin pass length";
    load_frame(1);
    wait_phase(PHASE_BINS);
    bins_start = xfer_begin;
    do
      read_status(phase);
    while (phase == PHASE_BINS);
    bins_length = xfer_ack - bins_start;
    complete_frame(1);

    for (int n = 0; n < 3; n++) begin
      step = $sformatf("rst_dsp_n in bin pass, case %0d", n);
      load_frame(2);
      wait_phase(PHASE_BINS);
      #(bins_length * (0.1 + 0.35 * n));
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS + random_range(0, 50));
      load_frame(1);
      write_record(1, 0);
      complete_frame(1);
    end

    load_frame(2);
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      step = $sformatf("rst_dsp_n at tap beat %0d", beat);
      frames = frames_done;
      if (beat % 2 == 0) begin
        ready_mode = READY_HIGH;
        forever begin
          @(posedge clk_dsp);
          #(dsp_period / 4.0);
          if (sink_count == beat && tap_valid === 1'b1 && frame_expected)
            break;
        end
      end else begin
        hold_at = beat;
        wait (sink_count == beat && sink_pending);
        wait_dsp(random_range(0, 4));
        #(dsp_period * 0.3);
      end
      pulse_resets(1'b1, 1'b0, 1'b0);
      hold_at = -1;
      if (frames_done != frames)
        fail("the frame cut by rst_dsp_n ended with tap_last");
      load_frame(1);
      write_record(1, 0);
      if (beat == FRAME_BEATS - 1) begin
        step = "frame after the last cut";
        complete_frame(1);
      end
    end
    if (frames_cut < FRAME_BEATS - 1)
      fail($sformatf("%0d frames were cut, expected at least %0d", frames_cut, FRAME_BEATS - 1));
  endtask

  // RUN cleared in marker wait, capture, forward transforms and a tap frame
  task automatic run_stop();
    int started;
    int completed;
    int frames;
    logic [31:0] control;
    logic [31:0] value;

    control = field32(1, FIELD_CONTROL);
    write_record(1, 0);
    start_streams(1);
    ready_mode = READY_HIGH;

    // iteration 1, then both streams off before iteration 2 waits for markers
    step = "iteration 1";
    wait_phase(PHASE_FORWARD);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    wait_completed(1);
    check_record(1, 1'b0);

    step = "RUN cleared in marker wait, no stream";
    wait_dsp(300);
    reg_expect(ADDR_STATUS, 32'h22, "STATUS in marker wait");
    reg_expect(ADDR_ITERATION, 32'h0001_0001, "ITERATION in marker wait");
    reg_write(ADDR_CONTROL, control & ~32'h1);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after RUN cleared in marker wait");
    reg_expect(ADDR_ITERATION, 32'h0001_0001, "ITERATION after RUN cleared in marker wait");

    step = "RUN cleared with the observation stream off";
    stream_on[1] = 1'b1;
    reg_write(ADDR_CONTROL, control);
    wait_started(2);
    wait_dsp(400);
    reg_expect(ADDR_STATUS, 32'h22, "STATUS with the observation stream off");
    reg_write(ADDR_CONTROL, control & ~32'h1);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after RUN cleared with the observation stream off");
    reg_expect(ADDR_ITERATION, 32'h0002_0001, "ITERATION after the abort");
    check_record(1, 1'b0);

    step = "iteration 2";
    load_frame(2);
    stream_on[0] = 1'b1;
    reg_write(ADDR_CONTROL, control);
    complete_frame(2);

    // slow streams keep capture long enough to clear RUN inside it
    step = "RUN cleared in capture";
    gap_percent = '{50, 50};
    gap_longest = '{3, 3};
    wait_started(4);
    read_status(started);
    if (started != PHASE_CAPTURE)
      fail($sformatf("STATUS.PHASE %0d before RUN is cleared in capture", started));
    reg_write(ADDR_CONTROL, control & ~32'h1);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after RUN cleared in capture");
    reg_expect(ADDR_ITERATION, 32'h0004_0002, "ITERATION after RUN cleared in capture");
    check_record(2, 1'b0);
    gap_percent = '{0, 0};

    step = "RUN cleared in forward transforms";
    reg_write(ADDR_CONTROL, control);
    wait_phase(PHASE_FORWARD);
    reg_write(ADDR_CONTROL, control & ~32'h1);
    wait_completed(3);
    check_record(3, 1'b1);
    wait_dsp(200);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after an iteration that ran to its end");
    reg_expect(ADDR_ITERATION, field32(3, FIELD_ITERATION), "ITERATION after RUN cleared in forward transforms");

    step = "RUN cleared in a tap frame";
    load_frame(4);
    frames = frames_done;
    reg_write(ADDR_CONTROL, control);
    hold_at = 20;
    wait (sink_count == 20 && sink_pending);
    reg_write(ADDR_CONTROL, control & ~32'h1);
    read_status(started);
    if (started != PHASE_TAPS)
      fail($sformatf("STATUS.PHASE %0d after RUN cleared in a tap frame", started));
    hold_at = -1;
    complete_frame(4);
    wait_dsp(300);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the stopped tap frame");
    reg_expect(ADDR_ITERATION, field32(4, FIELD_ITERATION), "ITERATION after the stopped tap frame");

    step = "iterations after the stops";
    load_frame(6);
    reg_write(ADDR_CONTROL, control);
    wait_completed(5);
    check_record(5, 1'b0);

    // both streams stop ahead of their next marker beat, so the block idles with none pending
    step = "RUN cleared while the gain word is held";
    frames = frames_done;
    hold_last = 1'b1;
    wait (sink_count == FRAME_BEATS - 1 && sink_pending);
    check_record(6, 1'b1);
    marker_pause = '{1'b1, 1'b1};
    reg_write(ADDR_CONTROL, control & ~32'h1);
    hold_last = 1'b0;
    wait (frames_done > frames);

    for (int j = 7; j <= record_count(); j++) begin
      step = $sformatf("RUN set with marker beats %0d clk_dsp edges after the request", j - 5);
      restart_on_marker(field32(j, FIELD_CONTROL), j - 5);
      wait_phase(PHASE_FORWARD);
      marker_pause = '{1'b1, 1'b1};
      reg_write(ADDR_CONTROL, field32(j, FIELD_CONTROL) & ~32'h1);
      wait_completed(j);
      check_record(j, 1'b1);
      wait_dsp(100);
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after the restarted iteration");
    end
  endtask

  // the write of RUN starts on a known clk_cfg edge, and the paused streams reach the pins with
  // their marker beats the given number of clk_dsp edges later, so that a sweep of edges puts a
  // marker beat on the edge that performs the write
  task automatic restart_on_marker(logic [31:0] control, int edges);
    logic [31:0] rdata;
    bit acked;
    repeat (6) @(posedge clk_cfg);
    @(negedge clk_cfg);
    fork
      cfg_access(1'b1, ADDR_CONTROL, control, rdata, acked, 1'b1);
      begin
        @(posedge clk_cfg);
        repeat (edges - 1) @(posedge clk_dsp);
        #(dsp_period / 4.0);
        marker_pause = '{1'b0, 1'b0};
      end
    join
    if (!acked)
      fail("write of RUN not acknowledged");
  endtask

  // accumulators driven into saturation over 129 iterations without an update, then one update
  task automatic run_accumulate();
    int repeats;
    int started;
    int completed;

    repeats = int'(field(1, FIELD_REPEAT));
    write_record(1, 0);
    start_streams(1);
    ready_mode = READY_HIGH;
    step = "first accumulating iteration";
    wait_completed(1);
    check_record(1, 1'b0);

    step = "accumulating iterations";
    wait_started(repeats, 1000);
    write_record(2, 1);
    read_iteration(started, completed);
    if (started != repeats || completed != repeats - 1)
      fail($sformatf("update registers written at started %0d, completed %0d", started, completed));

    step = "update iteration";
    load_frame(2);
    complete_frame(2);
  endtask

  task automatic run_frames_test();
    int records;
    records = record_count();
    for (int j = 0; j <= MAX_RECORDS; j++) begin
      write_phase[j] = WRITE_AT_HOLD;
      ready_plan[j] = READY_HIGH;
      garbage_plan[j] = 1'b0;
    end

    if (test == "stream") begin
      int offset;
      spurious_enable = 1'b1;
      offset = seed % 2 == 1 ? 23 : 41;
      stream_position[1] = offset;
      if (seed % 2 == 1) begin
        gap_percent = '{15, 15};
        gap_longest = '{5, 5};
      end else begin
        gap_percent = '{30, 25};
        gap_longest = '{20, 9};
      end
      for (int j = 1; j <= records; j++)
        ready_plan[j] = (j + seed) % 5;
      ready_plan[seed % 2 == 1 ? 2 : 5] = READY_LONG;
    end else if (test == "shadow") begin
      int phases [8] = '{PHASE_CAPTURE, PHASE_FORWARD, PHASE_BINS, PHASE_INVERSE, PHASE_TAPS, WRITE_IN_WAIT,
                         WRITE_AT_HOLD, PHASE_BINS};
      for (int j = 1; j <= records && j <= 8; j++) begin
        write_phase[j] = phases[j - 1];
        garbage_plan[j] = phases[j - 1] >= PHASE_BINS;
      end
    end

    write_record(1, 0);
    start_streams(1);
    frame_iterations(1, records);
  endtask

  // watchdog
  initial begin
    real limit_ns;
    #1;
    case (test)
      "workload": limit_ns = 1.6e6;
      "resets": limit_ns = 1.2e6;
      "reset_frame": limit_ns = 6.0e6;
      "accumulate": limit_ns = 8.0e6;
      "stop": limit_ns = 2.0e6;
      default: limit_ns = 1.0e6;
    endcase
    #(limit_ns);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    for (int i = 0; i < $size(plan); i++)
      plan[i] = '0;
    for (int i = 0; i < $size(signal_words); i++)
      signal_words[i] = '0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    $readmemh("tests/cases/signals.hex", signal_words);
    $readmemh({"tests/cases/", test, ".hex"}, plan);
    $display("run %s, seed %0d, clk_dsp %0.3f ns, clk_cfg %0.3f ns from %0.3f ns", test, seed, dsp_period,
             cfg_period, cfg_phase);

    if (test == "resets")
      power_up(RESET_NS);
    else
      power_up(RESET_NS + random_range(0, 200));
    if (record_count() == 0 || record_count() > MAX_RECORDS) begin
      fail($sformatf("tests/cases/%s.hex holds no plan", test));
      finish_run();
    end

    case (test)
      "workload": run_workload();
      "resets": run_resets();
      "reset_frame": run_reset_frame();
      "stop": run_stop();
      "accumulate": run_accumulate();
      "stream", "shadow", "saturate": run_frames_test();
      default: fail($sformatf("unknown test %s", test));
    endcase

    step = "end";
    wait_dsp(20);
    $display("%0d tap frames, %0d cut, %0d tap beats, %0d register transfers, %0d markers off beat 0",
             frames_done, frames_cut, beats_total, transfers, spurious_sent);
    finish_run();
  end

endmodule
