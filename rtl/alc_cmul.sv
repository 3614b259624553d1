module alc_cmul (
  input  logic        clk,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [16:0] b_re,
  input  logic [16:0] b_im,
  output logic [33:0] p_re,
  output logic [33:0] p_im
);

  logic [7:0][24:0] mul_a_q;
  logic [3:0][32:0] mul_b_q;
  logic [1:0][33:0] mul_c_q;

  logic signed [8:0]  a_re_low;
  logic signed [8:0]  a_im_low;
  logic signed [7:0]  a_re_high;
  logic signed [7:0]  a_im_high;
  logic signed [16:0] b_re_signed;
  logic signed [16:0] b_im_signed;
  logic signed [24:0] partial [8];
  logic signed [32:0] product [4];

  // each operand a is split into an unsigned low byte and a signed high byte
  assign a_re_low = {1'b0, a_re[7:0]};
  assign a_im_low = {1'b0, a_im[7:0]};
  assign a_re_high = a_re[15:8];
  assign a_im_high = a_im[15:8];
  assign b_re_signed = b_re;
  assign b_im_signed = b_im;

  // partial products
  assign partial[0] = a_re_low * b_re_signed;
  assign partial[1] = a_re_high * b_re_signed;
  assign partial[2] = a_im_low * b_im_signed;
  assign partial[3] = a_im_high * b_im_signed;
  assign partial[4] = a_re_low * b_im_signed;
  assign partial[5] = a_re_high * b_im_signed;
  assign partial[6] = a_im_low * b_re_signed;
  assign partial[7] = a_im_high * b_re_signed;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      mul_a_q[i] <= partial[i];
    end
  end

  // real products ar br, ai bi, ar bi, ai br
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = (33'($signed(mul_a_q[2 * i + 1])) <<< 8) + 33'($signed(mul_a_q[2 * i]));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      mul_b_q[i] <= product[i];
    end
  end

  // complex product
  always_ff @(posedge clk) begin
    mul_c_q[0] <= $signed(mul_b_q[0]) - $signed(mul_b_q[1]);
    mul_c_q[1] <= $signed(mul_b_q[2]) + $signed(mul_b_q[3]);
  end

  assign p_re = mul_c_q[0];
  assign p_im = mul_c_q[1];

endmodule
