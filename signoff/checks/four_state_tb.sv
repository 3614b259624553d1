`timescale 1ns/1ps

`ifndef ALC_TOP
`define ALC_TOP alc
`endif
`ifndef ALC_ID
`define ALC_ID 32'h414C_4301
`endif

module alc_four_state_tb;

  localparam real DSP_PERIOD = 7.142;
  localparam real CFG_PERIOD = 20.0;
  localparam real RESET_NS = 200.0;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ITERATION = 16'h0028;
  localparam logic [31:0] ID_VALUE = `ALC_ID;

  // RUN with an update interval of one, so that every iteration ends in a tap frame
  localparam logic [31:0] CONTROL_RUN = 32'h0000_0001;

  localparam int FRAME_LIMIT = 7000;
  localparam int TRANSFER_LIMIT = 100;

  // clocks, with the register port clock offset from the datapath clock
  logic clk_dsp = 1'b0;
  logic clk_cfg = 1'b0;

  always #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;

  initial begin
    #3.3;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // ports
  logic rst_dsp_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic obs_valid = 1'b0;
  logic obs_marker = 1'b0;
  logic [255:0] obs_data = '0;
  logic ref_valid = 1'b0;
  logic ref_marker = 1'b0;
  logic [255:0] ref_data = '0;
  wire tap_valid;
  logic tap_ready = 1'b1;
  wire tap_last;
  wire [35:0] tap_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  `ALC_TOP dut (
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

  // reporting
  string phase = "power-up";
  int failures = 0;
  int tap_beats = 0;
  bit gain_word_seen = 1'b0;
  int acks = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FOUR-STATE FAIL at %0.3f ns, %s: %s", $realtime, phase, message);
  endtask

  // Outputs are read on the rising edge of their own clock, before any flop
  // of the design has moved, so each check sees what a sink would sample.
  always @(posedge clk_dsp) begin
    if (checking) begin
      if ($isunknown(tap_valid))
        fail($sformatf("tap_valid is %b", tap_valid));
      if ($isunknown(tap_last))
        fail($sformatf("tap_last is %b", tap_last));
      if (tap_valid === 1'b1 && $isunknown(tap_data))
        fail($sformatf("tap_data is %h with tap_valid", tap_data));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (tap_valid === 1'b1 && tap_ready === 1'b1)
        tap_beats++;
      if (tap_valid === 1'b1 && tap_last === 1'b1)
        gain_word_seen = 1'b1;
    end
  end

  always @(posedge clk_cfg) begin
    if (checking) begin
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack is %b", cfg_ack));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata is %h with cfg_ack", cfg_rdata));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (cfg_ack === 1'b1)
        acks++;
    end
  end

  // Both streams carry the same 512-sample period, 64 beats with the marker on
  // the first. The words only need to be known and to differ.
  bit streams_on = 1'b0;
  int beat = 0;

  function automatic logic [255:0] stream_word(input int position, input int salt);
    logic [255:0] word;
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (position * 32'h0101_0101) ^ salt;
    for (int sample = 0; sample < 8; sample++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      word[32 * sample +: 32] = {4'h0, state[27:16], 4'h0, state[11:0]};
    end
    return word;
  endfunction

  always @(negedge clk_dsp) begin
    obs_valid <= streams_on;
    ref_valid <= streams_on;
    obs_marker <= streams_on && beat % 64 == 0;
    ref_marker <= streams_on && beat % 64 == 0;
    obs_data <= stream_word(beat % 64, 32'h0000_5A5A);
    ref_data <= stream_word(beat % 64, 32'h0000_C3C3);
    if (streams_on)
      beat <= beat + 1;
  end

  // register port master
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int cycles;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < TRANSFER_LIMIT);
    read_data = cfg_rdata;
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for address %h in %0d cycles", address, TRANSFER_LIMIT));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    transfer(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic read_register(input logic [15:0] address);
    logic [31:0] value;
    transfer(1'b0, address, '0, value);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    transfer(1'b1, address, data, value);
  endtask

  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  // one write and its read back, then RUN with idle and with running streams
  task automatic activity(input int idle_cycles, input int running_cycles);
    expect_read(ADDR_ID, ID_VALUE);
    write_register(ADDR_CONTROL, CONTROL_RUN);
    expect_read(ADDR_CONTROL, CONTROL_RUN);
    streams_on = 1'b0;
    dsp_cycles(idle_cycles);
    streams_on = 1'b1;
    dsp_cycles(running_cycles);
  endtask

  initial begin
    int cycles;
    bit frame;

    frame = $test$plusargs("frame");

    // power-up, every flop and memory word unknown
    #20.1;
    phase = "both resets";
    rst_dsp_n = 1'b0;
    rst_cfg_n = 1'b0;
    #10.0;
    checking = 1'b1;
    #(RESET_NS - 10.0);
    rst_dsp_n = 1'b1;
    rst_cfg_n = 1'b1;

    phase = "after both resets";
    activity(300, 300);

    // With +frame the first iteration runs to its tap frame. The sink then
    // holds the gain word, so that the frame is cut on its last beat by the
    // datapath reset.
    if (frame) begin
      phase = "first iteration";
      cycles = 0;
      while (!(tap_valid === 1'b1 && tap_last === 1'b1) && cycles < FRAME_LIMIT) begin
        @(negedge clk_dsp);
        cycles++;
      end
      if (tap_last !== 1'b1)
        fail($sformatf("no gain word within %0d cycles", FRAME_LIMIT));
      tap_ready = 1'b0;
      dsp_cycles(10);
    end

    phase = "rst_dsp_n alone";
    #1.3;
    rst_dsp_n = 1'b0;
    #RESET_NS;
    rst_dsp_n = 1'b1;
    tap_ready = 1'b1;

    phase = "after rst_dsp_n";
    activity(300, 300);
    read_register(ADDR_STATUS);

    // the register port reset cuts a read in flight
    phase = "rst_cfg_n alone";
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_ITERATION;
    @(posedge clk_cfg);
    #2.7;
    rst_cfg_n = 1'b0;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    #RESET_NS;
    rst_cfg_n = 1'b1;

    phase = "after rst_cfg_n";
    activity(100, 300);

    $display("FOUR-STATE SUMMARY %0d tap beats taken, gain word presented %0d, %0d acknowledged transfers",
             tap_beats, gain_word_seen, acks);
    if (acks < 10 || frame && !gain_word_seen)
      fail("too little activity to judge the outputs");
    $display("FOUR-STATE END %0d failures", failures);
    $finish;
  end

  initial begin
    #200_000;
    fail("watchdog at 200 us");
    $display("FOUR-STATE END %0d failures", failures);
    $finish;
  end

endmodule
