module alc_bin_update
  import alc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sequencer
  input  logic        init_write,
  input  logic [7:0]  init_row,
  input  logic        bin_start,
  input  logic        update,
  input  logic        gain_read,

  // shadowed registers
  input  logic [4:0]  xspec_shift,
  input  logic [16:0] threshold,
  input  logic [15:0] tone_power,
  input  logic [3:0]  step,
  input  logic [8:0]  ref_bin,

  // lane products, O conj(R) from lane 0 and C W*(k d) from lane 1
  input  logic        cross_valid,
  input  logic [33:0] cross_re,
  input  logic [33:0] cross_im,
  input  logic        rotate_valid,
  input  logic [33:0] rotate_re,
  input  logic [33:0] rotate_im,

  // cross-spectrum, to lane 1 and the observation buffer
  output logic [31:0] cross_word,
  output logic [1:0]  cross_write,
  output logic [7:0]  cross_row,

  // new correction, to the reference buffer
  output logic [1:0]  copy_write,
  output logic [7:0]  copy_row,
  output logic [31:0] copy_word,

  // accumulator banks
  output logic [1:0]  acc_read,
  output logic [1:0]  acc_write,
  output logic [7:0]  acc_row0,
  output logic [7:0]  acc_row1,
  output logic [47:0] acc_write_data,
  input  logic [47:0] acc_read_data0,
  input  logic [47:0] acc_read_data1,

  // correction banks
  output logic [1:0]  cor_read,
  output logic [1:0]  cor_write,
  output logic [7:0]  cor_row0,
  output logic [7:0]  cor_row1,
  output logic [31:0] cor_write_data,
  input  logic [31:0] cor_read_data0,
  input  logic [31:0] cor_read_data1,

  // gain word, timed like a window product
  output logic        gain_valid,
  output logic [15:0] gain_re,
  output logic [15:0] gain_im
);

  // saturation by the sign bits above the result
  function automatic logic [15:0] sat16(input logic [34:0] x);
    if (x[34:15] == '0 || x[34:15] == '1) begin
      sat16 = x[15:0];
    end else begin
      sat16 = {x[34], {15{~x[34]}}};
    end
  endfunction

  function automatic logic [15:0] sat16_narrow(input logic [24:0] x);
    if (x[24:15] == '0 || x[24:15] == '1) begin
      sat16_narrow = x[15:0];
    end else begin
      sat16_narrow = {x[24], {15{~x[24]}}};
    end
  endfunction

  function automatic logic [23:0] sat24(input logic [24:0] x);
    if (x[24] == x[23]) begin
      sat24 = x[23:0];
    end else begin
      sat24 = {x[24], {23{~x[24]}}};
    end
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] x);
    magnitude = x[15] ? -x : x;
  endfunction

  function automatic logic [8:0] reverse9(input logic [8:0] x);
    for (int i = 0; i < 9; i++) begin
      reverse9[i] = x[8 - i];
    end
  endfunction

  // row of position bitrev9(k)
  function automatic logic [7:0] reverse8(input logic [7:0] x);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = x[7 - i];
    end
  endfunction

  // x / 2^shift as {floor, round-up bit} for round half to even
  // a zero appended below x leaves the guard bit at bit 0 after the shift
  function automatic logic [34:0] divide34(input logic [33:0] x, input logic [4:0] shift);
    logic [34:0] extended;
    logic [34:0] shifted;
    logic        sticky;
    extended = {x, 1'b0};
    shifted = $signed(extended) >>> shift;
    sticky = |(extended & ~({35{1'b1}} << shift));
    divide34 = {shifted[34:1], shifted[0] & (sticky | shifted[1])};
  endfunction

  function automatic logic [24:0] divide24(input logic [23:0] x, input logic [3:0] shift);
    logic [24:0] extended;
    logic [24:0] shifted;
    logic        sticky;
    extended = {x, 1'b0};
    shifted = $signed(extended) >>> shift;
    sticky = |(extended & ~({25{1'b1}} << shift));
    divide24 = {shifted[24:1], shifted[0] & (sticky | shifted[1])};
  endfunction

  // sat16(rhe(x, 15))
  function automatic logic [15:0] rotate_round(input logic [33:0] x);
    logic round_up;
    round_up = x[14] & ((|x[13:0]) | x[15]);
    rotate_round = sat16(35'($signed(x[33:15])) + 35'(round_up));
  endfunction

  // bins arrive in natural order, one per clock
  logic [8:0] cross_bin_q;
  logic [8:0] rotate_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_bin_q <= '0;
      rotate_bin_q <= '0;
    end else if (bin_start) begin
      cross_bin_q <= '0;
      rotate_bin_q <= '0;
    end else begin
      if (cross_valid) begin
        cross_bin_q <= cross_bin_q + 9'd1;
      end
      if (rotate_valid) begin
        rotate_bin_q <= rotate_bin_q + 9'd1;
      end
    end
  end

  // cross-spectrum, rhe(P, XSPEC_SHIFT) in two steps
  logic [34:0]      cross_divided_re;
  logic [34:0]      cross_divided_im;
  logic [1:0][33:0] xs_shift_q;
  logic [1:0]       xs_round_q;
  logic [31:0]      xs_q;
  logic             xs_valid_q;
  logic [8:0]       xs_bin_q;

  assign cross_divided_re = divide34(cross_re, xspec_shift);
  assign cross_divided_im = divide34(cross_im, xspec_shift);

  always_ff @(posedge clk) begin
    xs_shift_q[0] <= cross_divided_re[34:1];
    xs_shift_q[1] <= cross_divided_im[34:1];
    xs_round_q <= {cross_divided_im[0], cross_divided_re[0]};
    xs_bin_q <= cross_bin_q;
  end

  always_ff @(posedge clk) begin
    xs_q[15:0] <= sat16($signed(xs_shift_q[0]) + $signed({34'd0, xs_round_q[0]}));
    xs_q[31:16] <= sat16($signed(xs_shift_q[1]) + $signed({34'd0, xs_round_q[1]}));
    cross_row <= reverse8(xs_bin_q[7:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xs_valid_q <= 1'b0;
      cross_write <= '0;
    end else begin
      xs_valid_q <= cross_valid;
      cross_write <= {xs_valid_q & ^xs_bin_q, xs_valid_q & ~^xs_bin_q};
    end
  end

  assign cross_word = xs_q;

  // rotation
  logic [31:0] rot_q;

  always_ff @(posedge clk) begin
    rot_q <= {rotate_round(rotate_im), rotate_round(rotate_re)};
  end

  // error against the tone power, zero below the threshold
  logic [16:0]      mag_q;
  logic [1:0][16:0] err_q;
  logic [1:0][16:0] error_q;

  always_ff @(posedge clk) begin
    mag_q <= {1'b0, magnitude(rot_q[15:0])} + {1'b0, magnitude(rot_q[31:16])};
    err_q[0] <= $signed({tone_power[15], tone_power}) - $signed({rot_q[15], rot_q[15:0]});
    err_q[1] <= -$signed({rot_q[31], rot_q[31:16]});
  end

  always_ff @(posedge clk) begin
    error_q <= mag_q < threshold ? '0 : err_q;
  end

  // bin pipeline: 1 rotate, 2 error, 3 select, 4 accumulate, 5 step, 6 correct
  logic [6:1]      bin_valid_q;
  logic [6:1][8:0] bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_q <= '0;
    end else begin
      bin_valid_q <= {bin_valid_q[5:1], rotate_valid};
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= {bin_q[5:1], rotate_bin_q};
  end

  // accumulators, read after stage 1 and written after stage 4, three clocks apart
  logic [47:0]      acc_rd0_q;
  logic [47:0]      acc_rd1_q;
  logic [47:0]      acc_old;
  logic [1:0][24:0] acc_q;
  logic [47:0]      acc_new;

  always_ff @(posedge clk) begin
    acc_rd0_q <= acc_read_data0;
    acc_rd1_q <= acc_read_data1;
  end

  assign acc_old = bin_q[3][0] ? acc_rd1_q : acc_rd0_q;

  always_ff @(posedge clk) begin
    acc_q[0] <= 25'($signed(acc_old[23:0])) + 25'($signed(error_q[0]));
    acc_q[1] <= 25'($signed(acc_old[47:24])) + 25'($signed(error_q[1]));
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      acc_read[b] = bin_valid_q[1] && bin_q[1][0] == 1'(b);
      acc_write[b] = init_write || (bin_valid_q[4] && bin_q[4][0] == 1'(b));
    end
    acc_row0 = init_write ? init_row : (acc_write[0] ? bin_q[4][8:1] : bin_q[1][8:1]);
    acc_row1 = init_write ? init_row : (acc_write[1] ? bin_q[4][8:1] : bin_q[1][8:1]);
    acc_write_data = (init_write || update) ? '0 : acc_new;
  end

  // rhe(N, STEP)
  logic [24:0]      acc_divided_re;
  logic [24:0]      acc_divided_im;
  logic [1:0][23:0] step_shift_q;
  logic [1:0]       step_round_q;

  // N is saturated after the sum register, which keeps the adder stage short
  assign acc_new = {sat24(acc_q[1]), sat24(acc_q[0])};
  assign acc_divided_re = divide24(acc_new[23:0], step);
  assign acc_divided_im = divide24(acc_new[47:24], step);

  always_ff @(posedge clk) begin
    step_shift_q[0] <= acc_divided_re[24:1];
    step_shift_q[1] <= acc_divided_im[24:1];
    step_round_q <= {acc_divided_im[0], acc_divided_re[0]};
  end

  // corrections, read after stage 3 and written after stage 6, three clocks apart
  logic [31:0] cor_rd0_q;
  logic [31:0] cor_rd1_q;
  logic [31:0] cor_old;
  logic [1:0][24:0] cor_q;
  logic [31:0]      cor_new;
  logic        gain_bank;

  always_ff @(posedge clk) begin
    cor_rd0_q <= cor_read_data0;
    cor_rd1_q <= cor_read_data1;
  end

  assign cor_old = bin_q[5][0] ? cor_rd1_q : cor_rd0_q;

  always_ff @(posedge clk) begin
    cor_q[0] <= 25'($signed(cor_old[15:0])) + 25'($signed(step_shift_q[0])) + 25'(step_round_q[0]);
    cor_q[1] <= 25'($signed(cor_old[31:16])) + 25'($signed(step_shift_q[1])) + 25'(step_round_q[1]);
  end

  // G is saturated on its way to the banks, after the sum register
  assign cor_new = {sat16_narrow(cor_q[1]), sat16_narrow(cor_q[0])};
  assign gain_bank = ref_bin[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cor_read[b] = (bin_valid_q[3] && bin_q[3][0] == 1'(b)) || (gain_read && gain_bank == 1'(b));
      cor_write[b] = init_write || (update && bin_valid_q[6] && bin_q[6][0] == 1'(b));
    end
    if (init_write) begin
      cor_row0 = init_row;
      cor_row1 = init_row;
    end else if (gain_read) begin
      cor_row0 = ref_bin[8:1];
      cor_row1 = ref_bin[8:1];
    end else begin
      cor_row0 = cor_write[0] ? bin_q[6][8:1] : bin_q[3][8:1];
      cor_row1 = cor_write[1] ? bin_q[6][8:1] : bin_q[3][8:1];
    end
    cor_write_data = init_write ? CORRECTION_UNITY : cor_new;
  end

  // copy of the new correction at bitrev9(k) of the reference buffer
  logic [8:0] copy_position;

  assign copy_position = reverse9(bin_q[5]);

  always_ff @(posedge clk) begin
    copy_row <= copy_position[8:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_write <= '0;
    end else begin
      copy_write <= {2{update && bin_valid_q[5]}} & {^copy_position, ~^copy_position};
    end
  end

  assign copy_word = cor_new;

  // gain word read, held until the tap output takes it
  logic [7:2]  gain_q;
  logic [31:0] gain_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_q <= '0;
    end else begin
      gain_q <= {gain_q[6:2], gain_read};
    end
  end

  always_ff @(posedge clk) begin
    if (gain_q[3]) begin
      gain_word_q <= gain_bank ? cor_rd1_q : cor_rd0_q;
    end
  end

  assign gain_valid = gain_q[7];
  assign gain_re = gain_word_q[15:0];
  assign gain_im = gain_word_q[31:16];

endmodule
