module alc_lane (
  input  logic        clk,
  input  logic        rst_n,

  // issue, registered by the sequencer
  input  logic [1:0]  issue_read,
  input  logic [7:0]  issue_row0,
  input  logic [7:0]  issue_row1,
  input  logic        issue_swap,
  input  logic        issue_op,
  input  logic        issue_butterfly,
  input  logic        issue_ext_a,
  input  logic        issue_ext_b,
  input  logic [1:0]  issue_tag,

  // operands from outside the lane
  input  logic [16:0] twiddle_re,
  input  logic [16:0] twiddle_im,
  input  logic [31:0] ext_a,
  input  logic [31:0] partner_word,

  // bank read ports
  output logic [1:0]  bank_read,
  output logic [7:0]  bank_read_row0,
  output logic [7:0]  bank_read_row1,
  input  logic [31:0] bank_read_data0,
  input  logic [31:0] bank_read_data1,

  // bank write ports
  output logic [1:0]  bank_write,
  output logic [7:0]  bank_write_row0,
  output logic [7:0]  bank_write_row1,
  output logic [31:0] bank_write_data0,
  output logic [31:0] bank_write_data1,

  // capture and bin-update writes
  input  logic [1:0]  capture_write,
  input  logic [7:0]  capture_row,
  input  logic [31:0] capture_data0,
  input  logic [31:0] capture_data1,
  input  logic [1:0]  aux_write,
  input  logic [7:0]  aux_row,
  input  logic [31:0] aux_data,

  // results
  output logic [31:0] read_word,
  output logic        prod_valid,
  output logic [1:0]  prod_tag,
  output logic [33:0] prod_re,
  output logic [33:0] prod_im,
  output logic        write_valid,
  output logic [1:0]  write_tag,
  output logic [8:0]  write_position0,
  output logic [8:0]  write_position1,
  output logic [31:0] write_word0,
  output logic [31:0] write_word1
);

  // read ports come straight from the issue registers
  assign bank_read = issue_read;
  assign bank_read_row0 = issue_row0;
  assign bank_read_row1 = issue_row1;

  // control pipeline, indexed by clocks after issue
  logic [6:1]      op_q;
  logic [8:1]      butterfly_q;
  logic [2:1]      ext_a_q;
  logic [2:1]      ext_b_q;
  logic [8:1][1:0] tag_q;
  logic [7:1]      swap_q;
  logic [8:1][7:0] row0_q;
  logic [8:1][7:0] row1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_q <= '0;
      butterfly_q <= '0;
      ext_a_q <= '0;
      ext_b_q <= '0;
      tag_q <= '0;
      swap_q <= '0;
    end else begin
      op_q <= {op_q[5:1], issue_op};
      butterfly_q <= {butterfly_q[7:1], issue_op & issue_butterfly};
      ext_a_q <= {ext_a_q[1], issue_ext_a};
      ext_b_q <= {ext_b_q[1], issue_ext_b};
      tag_q <= {tag_q[7:1], issue_tag};
      swap_q <= {swap_q[6:1], issue_swap};
    end
  end

  always_ff @(posedge clk) begin
    row0_q <= {row0_q[7:1], issue_row0};
    row1_q <= {row1_q[7:1], issue_row1};
  end

  // read data at the macro pins
  logic [31:0] rd_b0_q;
  logic [31:0] rd_b1_q;

  always_ff @(posedge clk) begin
    rd_b0_q <= bank_read_data0;
    rd_b1_q <= bank_read_data1;
  end

  // operands, u and v swapped by the bank parity of u
  logic [31:0] u_select;
  logic [31:0] v_select;
  logic [16:0] partner_conj_re;
  logic [16:0] partner_conj_im;
  logic [31:0] op_u_q;
  logic [31:0] op_v_q;
  logic [33:0] op_w_q;

  assign u_select = swap_q[2] ? rd_b1_q : rd_b0_q;
  assign v_select = swap_q[2] ? rd_b0_q : rd_b1_q;
  assign read_word = v_select;
  // the partner lane's read word enters as conj(R) for the cross-spectrum
  assign partner_conj_re = {partner_word[15], partner_word[15:0]};
  assign partner_conj_im = -{partner_word[31], partner_word[31:16]};

  always_ff @(posedge clk) begin
    op_u_q <= u_select;
    op_v_q <= ext_a_q[2] ? ext_a : v_select;
    op_w_q <= ext_b_q[2] ? {partner_conj_im, partner_conj_re} : {twiddle_im, twiddle_re};
  end

  // t = v w
  logic [33:0] t_re;
  logic [33:0] t_im;

  alc_cmul u_cmul (
    .clk  (clk),
    .a_re (op_v_q[15:0]),
    .a_im (op_v_q[31:16]),
    .b_re (op_w_q[16:0]),
    .b_im (op_w_q[33:17]),
    .p_re (t_re),
    .p_im (t_im)
  );

  assign prod_valid = op_q[6] & ~butterfly_q[6];
  assign prod_tag = tag_q[6];
  assign prod_re = t_re;
  assign prod_im = t_im;

  // u waits for the product
  logic [31:0] u_a_q;
  logic [31:0] u_b_q;
  logic [31:0] u_c_q;

  always_ff @(posedge clk) begin
    u_a_q <= op_u_q;
    u_b_q <= u_a_q;
    u_c_q <= u_b_q;
  end

  // 2^15 u + t and 2^15 u - t
  logic signed [34:0] u_scaled_re;
  logic signed [34:0] u_scaled_im;
  logic [1:0][34:0]   add_u_q;
  logic [1:0][34:0]   add_v_q;

  assign u_scaled_re = {{4{u_c_q[15]}}, u_c_q[15:0], 15'd0};
  assign u_scaled_im = {{4{u_c_q[31]}}, u_c_q[31:16], 15'd0};

  always_ff @(posedge clk) begin
    add_u_q[0] <= u_scaled_re + $signed(t_re);
    add_u_q[1] <= u_scaled_im + $signed(t_im);
    add_v_q[0] <= u_scaled_re - $signed(t_re);
    add_v_q[1] <= u_scaled_im - $signed(t_im);
  end

  // divide by 2^16, round half to even, saturate to 16 bits
  function automatic logic [15:0] scale_round(input logic [34:0] x);
    logic [18:0] quotient;
    logic        round_up;
    logic [18:0] rounded;
    quotient = x[34:16];
    round_up = x[15] & ((|x[14:0]) | x[16]);
    rounded = quotient + 19'(round_up);
    if (rounded[18:15] == '0 || rounded[18:15] == '1) begin
      scale_round = rounded[15:0];
    end else begin
      scale_round = {rounded[18], {15{~rounded[18]}}};
    end
  endfunction

  logic [31:0] result_u;
  logic [31:0] result_v;
  logic [31:0] wr_b0_q;
  logic [31:0] wr_b1_q;

  assign result_u = {scale_round(add_u_q[1]), scale_round(add_u_q[0])};
  assign result_v = {scale_round(add_v_q[1]), scale_round(add_v_q[0])};

  always_ff @(posedge clk) begin
    wr_b0_q <= swap_q[7] ? result_v : result_u;
    wr_b1_q <= swap_q[7] ? result_u : result_v;
  end

  // write ports, capture and bin update take over when they write
  logic lane_write;

  assign lane_write = butterfly_q[8];

  always_comb begin
    bank_write[0] = lane_write | capture_write[0] | aux_write[0];
    bank_write[1] = lane_write | capture_write[1] | aux_write[1];
    if (capture_write[0]) begin
      bank_write_row0 = capture_row;
      bank_write_data0 = capture_data0;
    end else if (aux_write[0]) begin
      bank_write_row0 = aux_row;
      bank_write_data0 = aux_data;
    end else begin
      bank_write_row0 = row0_q[8];
      bank_write_data0 = wr_b0_q;
    end
    if (capture_write[1]) begin
      bank_write_row1 = capture_row;
      bank_write_data1 = capture_data1;
    end else if (aux_write[1]) begin
      bank_write_row1 = aux_row;
      bank_write_data1 = aux_data;
    end else begin
      bank_write_row1 = row1_q[8];
      bank_write_data1 = wr_b1_q;
    end
  end

  // positions of the two results, bank 0 holds even parity
  assign write_valid = butterfly_q[8];
  assign write_tag = tag_q[8];
  assign write_position0 = {row0_q[8], ^row0_q[8]};
  assign write_position1 = {row1_q[8], ~^row1_q[8]};
  assign write_word0 = wr_b0_q;
  assign write_word1 = wr_b1_q;

endmodule
