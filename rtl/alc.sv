module alc (
  input  logic         clk_dsp,
  input  logic         clk_cfg,
  input  logic         rst_dsp_n,
  input  logic         rst_cfg_n,

  // observation stream
  input  logic         obs_valid,
  input  logic         obs_marker,
  input  logic [255:0] obs_data,

  // reference stream
  input  logic         ref_valid,
  input  logic         ref_marker,
  input  logic [255:0] ref_data,

  // tap stream
  output logic         tap_valid,
  input  logic         tap_ready,
  output logic         tap_last,
  output logic [35:0]  tap_data,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // scan, stitched by the flow
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // resets
  logic rst_dsp_sync_n;
  logic rst_cfg_sync_n;

  alc_reset_sync u_reset_dsp (
    .clk       (clk_dsp),
    .rst_n_in  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_dsp_sync_n)
  );

  alc_reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_cfg_sync_n)
  );

  // register port
  logic        req_level;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        cfg_up;
  logic        ack_level;
  logic [31:0] rdata_hold;
  logic        dsp_up;

  logic        run;
  logic        shadow_load;
  logic [15:0] tone_power;
  logic [3:0]  step;
  logic [8:0]  ref_bin;
  logic [4:0]  xspec_shift;
  logic [16:0] threshold;
  logic [1:0]  tap_shift;
  logic [3:0]  update_log2;
  logic        init_busy;
  logic        active;
  logic [2:0]  phase;
  logic [8:0]  delay;
  logic [31:0] peak;
  logic [15:0] completed;
  logic [15:0] started;

  alc_cfg_port u_cfg_port (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_sync_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .req_level  (req_level),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .cfg_up     (cfg_up),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold),
    .dsp_up     (dsp_up)
  );

  alc_regs u_regs (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_sync_n),
    .req_level   (req_level),
    .hold_we     (hold_we),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .cfg_up      (cfg_up),
    .ack_level   (ack_level),
    .rdata_hold  (rdata_hold),
    .dsp_up      (dsp_up),
    .run         (run),
    .shadow_load (shadow_load),
    .tone_power  (tone_power),
    .step        (step),
    .ref_bin     (ref_bin),
    .xspec_shift (xspec_shift),
    .threshold   (threshold),
    .tap_shift   (tap_shift),
    .update_log2 (update_log2),
    .init_busy   (init_busy),
    .active      (active),
    .phase       (phase),
    .delay       (delay),
    .peak        (peak),
    .completed   (completed),
    .started     (started)
  );

  // sequencer
  logic        capture_start;
  logic        capture_abort;
  logic        capture_first_beat;
  logic        capture_done;
  logic [7:0]  issue_row0;
  logic [7:0]  issue_row1;
  logic        issue_swap;
  logic [1:0]  issue_read0;
  logic        issue_op0;
  logic        issue_butterfly0;
  logic        issue_ext_b0;
  logic [1:0]  issue_tag0;
  logic [1:0]  issue_read1;
  logic        issue_op1;
  logic        issue_butterfly1;
  logic        issue_ext_a1;
  logic [1:0]  issue_tag1;
  logic [8:0]  twiddle_index;
  logic [1:0]  twiddle_mode;
  logic        init_write;
  logic [7:0]  init_row;
  logic        bin_start;
  logic        update;
  logic        gain_read;
  logic        peak_clear;
  logic        peak_last;
  logic [8:0]  best_index;
  logic [31:0] best_mag;
  logic        can_issue;
  logic        tap_issue;
  logic        frame_done;
  logic        lane0_enable;
  logic        lane1_enable;
  logic        bin_enable;

  alc_sequencer u_sequencer (
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_sync_n),
    .run                (run),
    .update_log2        (update_log2),
    .shadow_load        (shadow_load),
    .init_busy          (init_busy),
    .active             (active),
    .phase              (phase),
    .delay              (delay),
    .peak               (peak),
    .completed          (completed),
    .started            (started),
    .capture_start      (capture_start),
    .capture_abort      (capture_abort),
    .capture_first_beat (capture_first_beat),
    .capture_done       (capture_done),
    .issue_row0         (issue_row0),
    .issue_row1         (issue_row1),
    .issue_swap         (issue_swap),
    .issue_read0        (issue_read0),
    .issue_op0          (issue_op0),
    .issue_butterfly0   (issue_butterfly0),
    .issue_ext_b0       (issue_ext_b0),
    .issue_tag0         (issue_tag0),
    .issue_read1        (issue_read1),
    .issue_op1          (issue_op1),
    .issue_butterfly1   (issue_butterfly1),
    .issue_ext_a1       (issue_ext_a1),
    .issue_tag1         (issue_tag1),
    .twiddle_index      (twiddle_index),
    .twiddle_mode       (twiddle_mode),
    .init_write         (init_write),
    .init_row           (init_row),
    .bin_start          (bin_start),
    .update             (update),
    .gain_read          (gain_read),
    .peak_clear         (peak_clear),
    .peak_last          (peak_last),
    .best_index         (best_index),
    .best_mag           (best_mag),
    .can_issue          (can_issue),
    .tap_issue          (tap_issue),
    .frame_done         (frame_done),
    .lane0_enable       (lane0_enable),
    .lane1_enable       (lane1_enable),
    .bin_enable         (bin_enable)
  );

  // capture
  logic [1:0]  obs_we;
  logic [7:0]  obs_row;
  logic [31:0] obs_wdata0;
  logic [31:0] obs_wdata1;
  logic [1:0]  ref_we;
  logic [7:0]  ref_row;
  logic [31:0] ref_wdata0;
  logic [31:0] ref_wdata1;

  alc_capture u_capture (
    .clk        (clk_dsp),
    .rst_n      (rst_dsp_sync_n),
    .scan_en    (scan_en),
    .obs_valid  (obs_valid),
    .obs_marker (obs_marker),
    .obs_data   (obs_data),
    .ref_valid  (ref_valid),
    .ref_marker (ref_marker),
    .ref_data   (ref_data),
    .start      (capture_start),
    .abort      (capture_abort),
    .first_beat (capture_first_beat),
    .done       (capture_done),
    .obs_we     (obs_we),
    .obs_row    (obs_row),
    .obs_wdata0 (obs_wdata0),
    .obs_wdata1 (obs_wdata1),
    .ref_we     (ref_we),
    .ref_row    (ref_row),
    .ref_wdata0 (ref_wdata0),
    .ref_wdata1 (ref_wdata1)
  );

  // clock gates, the SRAM clocks stay on clk_dsp
  logic lane0_clk;
  logic lane1_clk;
  logic bin_clk;

  alc_clock_gate u_lane0_gate (
    .clk         (clk_dsp),
    .enable      (lane0_enable),
    .test_enable (scan_en),
    .gclk        (lane0_clk)
  );

  alc_clock_gate u_lane1_gate (
    .clk         (clk_dsp),
    .enable      (lane1_enable),
    .test_enable (scan_en),
    .gclk        (lane1_clk)
  );

  alc_clock_gate u_bin_gate (
    .clk         (clk_dsp),
    .enable      (bin_enable),
    .test_enable (scan_en),
    .gclk        (bin_clk)
  );

  // twiddle ROM, on the lane 1 clock, which covers every use
  logic [16:0] twiddle_re;
  logic [16:0] twiddle_im;

  alc_twiddle_rom u_twiddle_rom (
    .clk        (lane1_clk),
    .index      (twiddle_index),
    .mode       (twiddle_mode),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  // lane 0 on the observation buffer
  logic [1:0]  obs_read;
  logic [7:0]  obs_read_row0;
  logic [7:0]  obs_read_row1;
  logic [31:0] obs_read_data0;
  logic [31:0] obs_read_data1;
  logic [1:0]  obs_write;
  logic [7:0]  obs_write_row0;
  logic [7:0]  obs_write_row1;
  logic [31:0] obs_write_data0;
  logic [31:0] obs_write_data1;
  logic [31:0] cross_word;
  logic [1:0]  cross_write;
  logic [7:0]  cross_row;
  logic [31:0] lane0_read_word;
  logic [31:0] lane1_read_word;
  logic        cross_valid;
  logic [33:0] cross_re;
  logic [33:0] cross_im;
  logic        lane0_write_valid;
  logic [1:0]  lane0_write_tag;
  logic [8:0]  lane0_position0;
  logic [8:0]  lane0_position1;
  logic [31:0] lane0_word0;
  logic [31:0] lane0_word1;

  // lane 0 leaves its product tag open and lane 1 its butterfly results
  /* verilator lint_off PINCONNECTEMPTY */
  alc_lane u_lane0 (
    .clk              (lane0_clk),
    .rst_n            (rst_dsp_sync_n),
    .issue_read       (issue_read0),
    .issue_row0       (issue_row0),
    .issue_row1       (issue_row1),
    .issue_swap       (issue_swap),
    .issue_op         (issue_op0),
    .issue_butterfly  (issue_butterfly0),
    .issue_ext_a      (1'b0),
    .issue_ext_b      (issue_ext_b0),
    .issue_tag        (issue_tag0),
    .twiddle_re       (twiddle_re),
    .twiddle_im       (twiddle_im),
    .ext_a            (32'h0),
    .partner_word     (lane1_read_word),
    .bank_read        (obs_read),
    .bank_read_row0   (obs_read_row0),
    .bank_read_row1   (obs_read_row1),
    .bank_read_data0  (obs_read_data0),
    .bank_read_data1  (obs_read_data1),
    .bank_write       (obs_write),
    .bank_write_row0  (obs_write_row0),
    .bank_write_row1  (obs_write_row1),
    .bank_write_data0 (obs_write_data0),
    .bank_write_data1 (obs_write_data1),
    .capture_write    (obs_we),
    .capture_row      (obs_row),
    .capture_data0    (obs_wdata0),
    .capture_data1    (obs_wdata1),
    .aux_write        (cross_write),
    .aux_row          (cross_row),
    .aux_data         (cross_word),
    .read_word        (lane0_read_word),
    .prod_valid       (cross_valid),
    .prod_tag         (),
    .prod_re          (cross_re),
    .prod_im          (cross_im),
    .write_valid      (lane0_write_valid),
    .write_tag        (lane0_write_tag),
    .write_position0  (lane0_position0),
    .write_position1  (lane0_position1),
    .write_word0      (lane0_word0),
    .write_word1      (lane0_word1)
  );

  alc_sram_2p_256x32 u_obs_bank0 (
    .clk          (clk_dsp),
    .read_enable  (obs_read[0]),
    .read_row     (obs_read_row0),
    .read_data    (obs_read_data0),
    .write_enable (obs_write[0]),
    .write_row    (obs_write_row0),
    .write_data   (obs_write_data0)
  );

  alc_sram_2p_256x32 u_obs_bank1 (
    .clk          (clk_dsp),
    .read_enable  (obs_read[1]),
    .read_row     (obs_read_row1),
    .read_data    (obs_read_data1),
    .write_enable (obs_write[1]),
    .write_row    (obs_write_row1),
    .write_data   (obs_write_data1)
  );

  // lane 1 on the reference buffer
  logic [1:0]  ref_read;
  logic [7:0]  ref_read_row0;
  logic [7:0]  ref_read_row1;
  logic [31:0] ref_read_data0;
  logic [31:0] ref_read_data1;
  logic [1:0]  ref_write;
  logic [7:0]  ref_write_row0;
  logic [7:0]  ref_write_row1;
  logic [31:0] ref_write_data0;
  logic [31:0] ref_write_data1;
  logic [1:0]  copy_write;
  logic [7:0]  copy_row;
  logic [31:0] copy_word;
  logic        lane1_prod_valid;
  logic [1:0]  lane1_prod_tag;
  logic [33:0] lane1_prod_re;
  logic [33:0] lane1_prod_im;

  alc_lane u_lane1 (
    .clk              (lane1_clk),
    .rst_n            (rst_dsp_sync_n),
    .issue_read       (issue_read1),
    .issue_row0       (issue_row0),
    .issue_row1       (issue_row1),
    .issue_swap       (issue_swap),
    .issue_op         (issue_op1),
    .issue_butterfly  (issue_butterfly1),
    .issue_ext_a      (issue_ext_a1),
    .issue_ext_b      (1'b0),
    .issue_tag        (issue_tag1),
    .twiddle_re       (twiddle_re),
    .twiddle_im       (twiddle_im),
    .ext_a            (cross_word),
    .partner_word     (lane0_read_word),
    .bank_read        (ref_read),
    .bank_read_row0   (ref_read_row0),
    .bank_read_row1   (ref_read_row1),
    .bank_read_data0  (ref_read_data0),
    .bank_read_data1  (ref_read_data1),
    .bank_write       (ref_write),
    .bank_write_row0  (ref_write_row0),
    .bank_write_row1  (ref_write_row1),
    .bank_write_data0 (ref_write_data0),
    .bank_write_data1 (ref_write_data1),
    .capture_write    (ref_we),
    .capture_row      (ref_row),
    .capture_data0    (ref_wdata0),
    .capture_data1    (ref_wdata1),
    .aux_write        (copy_write),
    .aux_row          (copy_row),
    .aux_data         (copy_word),
    .read_word        (lane1_read_word),
    .prod_valid       (lane1_prod_valid),
    .prod_tag         (lane1_prod_tag),
    .prod_re          (lane1_prod_re),
    .prod_im          (lane1_prod_im),
    .write_valid      (),
    .write_tag        (),
    .write_position0  (),
    .write_position1  (),
    .write_word0      (),
    .write_word1      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  alc_sram_2p_256x32 u_ref_bank0 (
    .clk          (clk_dsp),
    .read_enable  (ref_read[0]),
    .read_row     (ref_read_row0),
    .read_data    (ref_read_data0),
    .write_enable (ref_write[0]),
    .write_row    (ref_write_row0),
    .write_data   (ref_write_data0)
  );

  alc_sram_2p_256x32 u_ref_bank1 (
    .clk          (clk_dsp),
    .read_enable  (ref_read[1]),
    .read_row     (ref_read_row1),
    .read_data    (ref_read_data1),
    .write_enable (ref_write[1]),
    .write_row    (ref_write_row1),
    .write_data   (ref_write_data1)
  );

  // bin update with the accumulator and correction banks
  logic        rotate_valid;
  logic        window_valid;
  logic [1:0]  acc_read;
  logic [1:0]  acc_write;
  logic [7:0]  acc_row0;
  logic [7:0]  acc_row1;
  logic [47:0] acc_write_data;
  logic [47:0] acc_read_data0;
  logic [47:0] acc_read_data1;
  logic [1:0]  cor_read;
  logic [1:0]  cor_write;
  logic [7:0]  cor_row0;
  logic [7:0]  cor_row1;
  logic [31:0] cor_write_data;
  logic [31:0] cor_read_data0;
  logic [31:0] cor_read_data1;
  logic        gain_valid;
  logic [15:0] gain_re;
  logic [15:0] gain_im;

  assign rotate_valid = lane1_prod_valid && lane1_prod_tag == 2'b01;
  assign window_valid = lane1_prod_valid && lane1_prod_tag == 2'b10;

  alc_bin_update u_bin_update (
    .clk            (bin_clk),
    .rst_n          (rst_dsp_sync_n),
    .init_write     (init_write),
    .init_row       (init_row),
    .bin_start      (bin_start),
    .update         (update),
    .gain_read      (gain_read),
    .xspec_shift    (xspec_shift),
    .threshold      (threshold),
    .tone_power     (tone_power),
    .step           (step),
    .ref_bin        (ref_bin),
    .cross_valid    (cross_valid),
    .cross_re       (cross_re),
    .cross_im       (cross_im),
    .rotate_valid   (rotate_valid),
    .rotate_re      (lane1_prod_re),
    .rotate_im      (lane1_prod_im),
    .cross_word     (cross_word),
    .cross_write    (cross_write),
    .cross_row      (cross_row),
    .copy_write     (copy_write),
    .copy_row       (copy_row),
    .copy_word      (copy_word),
    .acc_read       (acc_read),
    .acc_write      (acc_write),
    .acc_row0       (acc_row0),
    .acc_row1       (acc_row1),
    .acc_write_data (acc_write_data),
    .acc_read_data0 (acc_read_data0),
    .acc_read_data1 (acc_read_data1),
    .cor_read       (cor_read),
    .cor_write      (cor_write),
    .cor_row0       (cor_row0),
    .cor_row1       (cor_row1),
    .cor_write_data (cor_write_data),
    .cor_read_data0 (cor_read_data0),
    .cor_read_data1 (cor_read_data1),
    .gain_valid     (gain_valid),
    .gain_re        (gain_re),
    .gain_im        (gain_im)
  );

  alc_sram_1p_256x48 u_acc_bank0 (
    .clk          (clk_dsp),
    .read_enable  (acc_read[0]),
    .write_enable (acc_write[0]),
    .row          (acc_row0),
    .write_data   (acc_write_data),
    .read_data    (acc_read_data0)
  );

  alc_sram_1p_256x48 u_acc_bank1 (
    .clk          (clk_dsp),
    .read_enable  (acc_read[1]),
    .write_enable (acc_write[1]),
    .row          (acc_row1),
    .write_data   (acc_write_data),
    .read_data    (acc_read_data1)
  );

  alc_sram_1p_256x32 u_corr_bank0 (
    .clk          (clk_dsp),
    .read_enable  (cor_read[0]),
    .write_enable (cor_write[0]),
    .row          (cor_row0),
    .write_data   (cor_write_data),
    .read_data    (cor_read_data0)
  );

  alc_sram_1p_256x32 u_corr_bank1 (
    .clk          (clk_dsp),
    .read_enable  (cor_read[1]),
    .write_enable (cor_write[1]),
    .row          (cor_row1),
    .write_data   (cor_write_data),
    .read_data    (cor_read_data1)
  );

  // alignment search on the last stage of the alignment transform
  logic peak_valid;

  assign peak_valid = lane0_write_valid && lane0_write_tag[1];
  assign peak_last = lane0_write_valid && lane0_write_tag == 2'b11;

  alc_peak u_peak (
    .clk        (clk_dsp),
    .rst_n      (rst_dsp_sync_n),
    .clear      (peak_clear),
    .in_valid   (peak_valid),
    .index_a    (lane0_position0),
    .re_a       (lane0_word0[15:0]),
    .im_a       (lane0_word0[31:16]),
    .index_b    (lane0_position1),
    .re_b       (lane0_word1[15:0]),
    .im_b       (lane0_word1[31:16]),
    .best_index (best_index),
    .best_mag   (best_mag)
  );

  // tap output
  alc_tap_out u_tap_out (
    .clk        (clk_dsp),
    .rst_n      (rst_dsp_sync_n),
    .scan_en    (scan_en),
    .tap_shift  (tap_shift),
    .issue      (tap_issue),
    .can_issue  (can_issue),
    .prod_valid (window_valid),
    .prod_re    (lane1_prod_re[32:0]),
    .prod_im    (lane1_prod_im[32:0]),
    .gain_valid (gain_valid),
    .gain_re    (gain_re),
    .gain_im    (gain_im),
    .tap_valid  (tap_valid),
    .tap_ready  (tap_ready),
    .tap_last   (tap_last),
    .tap_data   (tap_data),
    .frame_done (frame_done)
  );

endmodule
