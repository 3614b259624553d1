module alc_regs
  import alc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // from clk_cfg
  input  logic        req_level,
  input  logic        hold_we,
  // address bits 1:0 and write data above bit 16 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_up,

  // to clk_cfg
  output logic        ack_level,
  output logic [31:0] rdata_hold,
  output logic        dsp_up,

  // control and shadowed settings
  output logic        run,
  input  logic        shadow_load,
  output logic [15:0] tone_power,
  output logic [3:0]  step,
  output logic [8:0]  ref_bin,
  output logic [4:0]  xspec_shift,
  output logic [16:0] threshold,
  output logic [1:0]  tap_shift,
  output logic [3:0]  update_log2,

  // status
  input  logic        init_busy,
  input  logic        active,
  input  logic [2:0]  phase,
  input  logic [8:0]  delay,
  input  logic [31:0] peak,
  input  logic [15:0] completed,
  input  logic [15:0] started
);

  logic req_sync;
  logic cfg_up_sync;
  logic strobe;
  logic write;
  logic [13:0] word_addr;
  logic [31:0] read_word;

  logic        run_q;
  logic [1:0]  tap_shift_q;
  logic [3:0]  update_log2_q;
  logic [15:0] tone_power_q;
  logic [3:0]  step_q;
  logic [8:0]  ref_bin_q;
  logic [4:0]  xspec_shift_q;
  logic [16:0] threshold_q;
  logic [3:0]  update_log2_clamped;

  // crossing inputs
  alc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  alc_sync u_cfg_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_up),
    .q     (cfg_up_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_up <= 1'b0;
    end else begin
      dsp_up <= 1'b1;
    end
  end

  // handshake
  assign strobe = req_sync && !ack_level && cfg_up_sync;
  assign write = strobe && hold_we;
  assign word_addr = hold_addr[15:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (!cfg_up_sync) begin
      ack_level <= 1'b0;
    end else if (strobe) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // read
  always_comb begin
    case (word_addr)
      ADDR_ID[15:2]: read_word = ID_VALUE;
      ADDR_CONTROL[15:2]: read_word = {20'd0, update_log2_q, 2'd0, tap_shift_q, 3'd0, run_q};
      ADDR_STATUS[15:2]: read_word = {25'd0, phase, 2'd0, active, init_busy};
      ADDR_TONE_POWER[15:2]: read_word = {16'd0, tone_power_q};
      ADDR_STEP[15:2]: read_word = {28'd0, step_q};
      ADDR_REF_BIN[15:2]: read_word = {23'd0, ref_bin_q};
      ADDR_XSPEC_SHIFT[15:2]: read_word = {27'd0, xspec_shift_q};
      ADDR_THRESHOLD[15:2]: read_word = {15'd0, threshold_q};
      ADDR_DELAY[15:2]: read_word = {23'd0, delay};
      ADDR_PEAK[15:2]: read_word = peak;
      ADDR_ITERATION[15:2]: read_word = {started, completed};
      default: read_word = '0;
    endcase
  end

  // held for clk_cfg, which samples it only while ack_level is high
  always_ff @(posedge clk) begin
    if (strobe) begin
      rdata_hold <= hold_we ? '0 : read_word;
    end
  end

  // write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      tap_shift_q <= 2'd0;
      update_log2_q <= 4'd4;
      tone_power_q <= 16'h4000;
      step_q <= 4'd5;
      ref_bin_q <= 9'd0;
      xspec_shift_q <= 5'd6;
      threshold_q <= 17'd0;
    end else if (write) begin
      if (word_addr == ADDR_CONTROL[15:2]) begin
        run_q <= hold_wdata[0];
        tap_shift_q <= hold_wdata[5:4];
        update_log2_q <= hold_wdata[11:8];
      end
      if (word_addr == ADDR_TONE_POWER[15:2]) begin
        tone_power_q <= hold_wdata[15:0];
      end
      if (word_addr == ADDR_STEP[15:2]) begin
        step_q <= hold_wdata[3:0];
      end
      if (word_addr == ADDR_REF_BIN[15:2]) begin
        ref_bin_q <= hold_wdata[8:0];
      end
      if (word_addr == ADDR_XSPEC_SHIFT[15:2]) begin
        xspec_shift_q <= hold_wdata[4:0];
      end
      if (word_addr == ADDR_THRESHOLD[15:2]) begin
        threshold_q <= hold_wdata[16:0];
      end
    end
  end

  assign run = run_q;

  // shadow copies
  // the copy takes the register value from before the edge, so a write in
  // the shadow_load cycle is left for the next iteration
  assign update_log2_clamped = update_log2_q > 4'd8 ? 4'd8 : update_log2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_power <= 16'h4000;
      step <= 4'd5;
      ref_bin <= 9'd0;
      xspec_shift <= 5'd6;
      threshold <= 17'd0;
      tap_shift <= 2'd0;
      update_log2 <= 4'd4;
    end else if (shadow_load) begin
      tone_power <= tone_power_q;
      step <= step_q;
      ref_bin <= ref_bin_q;
      xspec_shift <= xspec_shift_q;
      threshold <= threshold_q;
      tap_shift <= tap_shift_q;
      update_log2 <= update_log2_clamped;
    end
  end

endmodule
