module alc_peak
  import alc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // butterfly outputs
  input  logic        in_valid,
  input  logic [8:0]  index_a,
  input  logic [15:0] re_a,
  input  logic [15:0] im_a,
  input  logic [8:0]  index_b,
  input  logic [15:0] re_b,
  input  logic [15:0] im_b,

  // search result
  output logic [8:0]  best_index,
  output logic [31:0] best_mag
);

  // a key of {m, ~n} orders by the larger m and then by the smaller n
  localparam int KEY_BITS = 32 + INDEX_BITS;

  logic valid_in_q;
  logic valid_part_q;
  logic valid_sum_q;
  logic valid_mag_q;
  logic valid_pair_q;

  logic [INDEX_BITS-1:0] index_in_q [2];
  logic [INDEX_BITS-1:0] index_part_q [2];
  logic [INDEX_BITS-1:0] index_sum_q [2];
  logic [KEY_BITS-1:0] key_q [2];
  logic [KEY_BITS-1:0] pair_key_q;
  logic [KEY_BITS-1:0] pair_key;
  logic [KEY_BITS-1:0] best_key;

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in_q <= 1'b0;
      valid_part_q <= 1'b0;
      valid_sum_q <= 1'b0;
      valid_mag_q <= 1'b0;
      valid_pair_q <= 1'b0;
    end else begin
      valid_in_q <= in_valid;
      valid_part_q <= valid_in_q && !clear;
      valid_sum_q <= valid_part_q && !clear;
      valid_mag_q <= valid_sum_q && !clear;
      valid_pair_q <= valid_mag_q && !clear;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic [INDEX_BITS-1:0] index_pin;
    logic [15:0] re_pin;
    logic [15:0] im_pin;
    logic [15:0] re_q;
    logic [15:0] im_q;

    logic signed [7:0] re_high;
    logic [7:0] re_low;
    logic signed [7:0] im_high;
    logic [7:0] im_low;

    logic [15:0] re_high_high_q;
    logic signed [16:0] re_high_low_q;
    logic [15:0] re_low_low_q;
    logic [15:0] im_high_high_q;
    logic signed [16:0] im_high_low_q;
    logic [15:0] im_low_low_q;

    logic [15:0] high_sum_q;
    logic signed [17:0] cross_sum_q;
    logic [16:0] low_sum_q;
    logic [31:0] mag;

    assign index_pin = c == 0 ? index_a : index_b;
    assign re_pin = c == 0 ? re_a : re_b;
    assign im_pin = c == 0 ? im_a : im_b;

    // input registers
    always_ff @(posedge clk) begin
      index_in_q[c] <= index_pin;
      re_q <= re_pin;
      im_q <= im_pin;
    end

    // partial squares, x = 256 h + l with h signed and l unsigned
    assign re_high = re_q[15:8];
    assign re_low = re_q[7:0];
    assign im_high = im_q[15:8];
    assign im_low = im_q[7:0];

    always_ff @(posedge clk) begin
      index_part_q[c] <= index_in_q[c];
      re_high_high_q <= 16'(re_high) * 16'(re_high);
      re_high_low_q <= 17'(re_high) * $signed({9'd0, re_low});
      re_low_low_q <= 16'(re_low) * 16'(re_low);
      im_high_high_q <= 16'(im_high) * 16'(im_high);
      im_high_low_q <= 17'(im_high) * $signed({9'd0, im_low});
      im_low_low_q <= 16'(im_low) * 16'(im_low);
    end

    // partial sums of re^2 + im^2
    always_ff @(posedge clk) begin
      index_sum_q[c] <= index_part_q[c];
      high_sum_q <= re_high_high_q + im_high_high_q;
      cross_sum_q <= 18'(re_high_low_q) + 18'(im_high_low_q);
      low_sum_q <= 17'(re_low_low_q) + 17'(im_low_low_q);
    end

    // x^2 = 2^16 h^2 + 2^9 h l + l^2, and m never exceeds 2^31
    assign mag = {high_sum_q, 16'd0} + {{5{cross_sum_q[17]}}, cross_sum_q, 9'd0} + {15'd0, low_sum_q};

    always_ff @(posedge clk) begin
      key_q[c] <= {mag, ~index_sum_q[c]};
    end
  end

  // winner of the pair
  assign pair_key = key_q[0] > key_q[1] ? key_q[0] : key_q[1];

  always_ff @(posedge clk) begin
    pair_key_q <= pair_key;
  end

  // running best, cleared to the smallest key so that every input can only
  // equal or replace it
  assign best_key = {best_mag, ~best_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_mag <= '0;
      best_index <= '1;
    end else if (clear) begin
      best_mag <= '0;
      best_index <= '1;
    end else if (valid_pair_q && pair_key_q > best_key) begin
      best_mag <= pair_key_q[KEY_BITS-1:INDEX_BITS];
      best_index <= ~pair_key_q[INDEX_BITS-1:0];
    end
  end

endmodule
