module alc_tap_out
  import alc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  tap_shift,

  // read issue
  input  logic        issue,
  output logic        can_issue,

  // window products and gain
  input  logic        prod_valid,
  input  logic [32:0] prod_re,
  input  logic [32:0] prod_im,
  input  logic        gain_valid,
  input  logic [15:0] gain_re,
  input  logic [15:0] gain_im,

  // tap stream
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic        tap_last,
  output logic [35:0] tap_data,
  output logic        frame_done
);

  localparam int CREDITS = TAP_BUFFER_DEPTH + 1;
  localparam int COUNT_BITS = TAP_BUFFER_BITS + 1;
  localparam int WORD_BITS = 2 * TAP_BITS;

  logic transfer;
  logic pop;
  logic [COUNT_BITS-1:0] reserved_q;
  logic gate_enable;
  logic gclk;

  logic item_in_q;
  logic gain_in_q;
  logic [32:0] prod_re_q;
  logic [32:0] prod_im_q;
  logic [15:0] gain_re_q;
  logic [15:0] gain_im_q;

  logic item_round_q;
  logic last_round_q;
  logic [TAP_BITS-1:0] saturated [2];

  logic [WORD_BITS:0] entry_q [TAP_BUFFER_DEPTH];
  logic [TAP_BUFFER_BITS-1:0] write_pointer_q;
  logic [TAP_BUFFER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [WORD_BITS:0] head;

  assign transfer = tap_valid && tap_ready;

  // every issue holds a credit until its beat transfers, so the buffer
  // always has room for each product in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else if (issue && !transfer) begin
      reserved_q <= reserved_q + 1'b1;
    end else if (!issue && transfer) begin
      reserved_q <= reserved_q - 1'b1;
    end
  end

  assign can_issue = reserved_q < COUNT_BITS'(CREDITS);

  // frame clock
  assign gate_enable = issue || reserved_q != '0;

  alc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_in_q <= 1'b0;
      gain_in_q <= 1'b0;
    end else begin
      item_in_q <= prod_valid || gain_valid;
      gain_in_q <= gain_valid;
    end
  end

  always_ff @(posedge gclk) begin
    prod_re_q <= prod_re;
    prod_im_q <= prod_im;
    gain_re_q <= gain_re;
    gain_im_q <= gain_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_round_q <= 1'b0;
      last_round_q <= 1'b0;
    end else begin
      item_round_q <= item_in_q;
      last_round_q <= gain_in_q;
    end
  end

  // part 0 is I, part 1 is Q
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [32:0] product;
    logic [15:0] gain;
    logic [23:0] quotient;
    logic guard;
    logic sticky;
    logic [23:0] gain_shifted;
    logic [23:0] value_q;
    logic round_up_q;
    logic [23:0] rounded;

    assign product = part == 0 ? prod_re_q : prod_im_q;
    assign gain = part == 0 ? gain_re_q : gain_im_q;

    // floor, guard and sticky bits for a right shift of 13 - tap_shift
    always_comb begin
      case (tap_shift)
        2'd0: begin
          quotient = {{4{product[32]}}, product[32:13]};
          guard = product[12];
          sticky = |product[11:0];
        end
        2'd1: begin
          quotient = {{3{product[32]}}, product[32:12]};
          guard = product[11];
          sticky = |product[10:0];
        end
        2'd2: begin
          quotient = {{2{product[32]}}, product[32:11]};
          guard = product[10];
          sticky = |product[9:0];
        end
        default: begin
          quotient = {product[32], product[32:10]};
          guard = product[9];
          sticky = |product[8:0];
        end
      endcase
    end

    // gain word, Q2.14 moved to the tap format
    always_comb begin
      case (tap_shift)
        2'd0: gain_shifted = {{6{gain[15]}}, gain, 2'd0};
        2'd1: gain_shifted = {{5{gain[15]}}, gain, 3'd0};
        2'd2: gain_shifted = {{4{gain[15]}}, gain, 4'd0};
        default: gain_shifted = {{3{gain[15]}}, gain, 5'd0};
      endcase
    end

    always_ff @(posedge gclk) begin
      value_q <= gain_in_q ? gain_shifted : quotient;
      round_up_q <= !gain_in_q && guard && (sticky || quotient[0]);
    end

    // round half to even, then saturate to 18 bits
    assign rounded = value_q + {23'd0, round_up_q};

    always_comb begin
      if (rounded[23:TAP_BITS-1] == '0 || rounded[23:TAP_BITS-1] == '1) begin
        saturated[part] = rounded[TAP_BITS-1:0];
      end else if (rounded[23]) begin
        saturated[part] = {1'b1, {(TAP_BITS-1){1'b0}}};
      end else begin
        saturated[part] = {1'b0, {(TAP_BITS-1){1'b1}}};
      end
    end
  end

  // buffer
  assign pop = count_q != '0 && (!tap_valid || tap_ready);
  assign head = entry_q[read_pointer_q];

  always_ff @(posedge gclk) begin
    if (item_round_q) begin
      entry_q[write_pointer_q] <= {last_round_q, saturated[1], saturated[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (item_round_q) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (item_round_q && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (!item_round_q && pop) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // output registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (pop) begin
        tap_valid <= 1'b1;
        tap_last <= head[WORD_BITS];
      end else if (tap_ready) begin
        tap_valid <= 1'b0;
        tap_last <= 1'b0;
      end
      frame_done <= transfer && tap_last;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tap_data <= '0;
    end else if (pop) begin
      tap_data <= head[WORD_BITS-1:0];
    end
  end

endmodule
