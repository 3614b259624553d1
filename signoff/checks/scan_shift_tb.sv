`timescale 1ns/1ps

`ifndef ALC_TOP
`define ALC_TOP alc
`endif

module alc_scan_shift_tb;

  // both clocks at 25 MHz with the same edges, as in shift on the tester
  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 100_000;

  logic clk_dsp = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_dsp_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic obs_valid = 1'b0;
  logic obs_marker = 1'b0;
  logic [255:0] obs_data = '0;
  logic ref_valid = 1'b0;
  logic ref_marker = 1'b0;
  logic [255:0] ref_data = '0;
  wire tap_valid;
  logic tap_ready = 1'b0;
  wire tap_last;
  wire [35:0] tap_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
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

  logic [7:0] pattern [0:MAX_CYCLES - 1];

  // Cycle n samples scan_out with both clocks low, before scan_in takes
  // pattern n and before the n-th rising edge.
  initial begin
    string file;
    int cycles;

    if (!$value$plusargs("patterns=%s", file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT FAIL: +patterns and +cycles are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(file, pattern, 0, cycles - 1);

    #(PERIOD / 2.0);
    for (int n = 0; n < cycles; n++) begin
      $display("SHIFT %0d %b", n, scan_out);
      scan_in = pattern[n];
      #(PERIOD / 2.0);
      clk_dsp = 1'b1;
      clk_cfg = 1'b1;
      #(PERIOD / 2.0);
      clk_dsp = 1'b0;
      clk_cfg = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
