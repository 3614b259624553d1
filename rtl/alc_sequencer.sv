module alc_sequencer
  import alc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register file
  input  logic        run,
  input  logic [3:0]  update_log2,
  output logic        shadow_load,
  output logic        init_busy,
  output logic        active,
  output logic [2:0]  phase,
  output logic [8:0]  delay,
  output logic [31:0] peak,
  output logic [15:0] completed,
  output logic [15:0] started,

  // capture
  output logic        capture_start,
  output logic        capture_abort,
  input  logic        capture_first_beat,
  input  logic        capture_done,

  // lane issue, rows and swap shared by both lanes
  output logic [7:0]  issue_row0,
  output logic [7:0]  issue_row1,
  output logic        issue_swap,
  output logic [1:0]  issue_read0,
  output logic        issue_op0,
  output logic        issue_butterfly0,
  output logic        issue_ext_b0,
  output logic [1:0]  issue_tag0,
  output logic [1:0]  issue_read1,
  output logic        issue_op1,
  output logic        issue_butterfly1,
  output logic        issue_ext_a1,
  output logic [1:0]  issue_tag1,
  output logic [8:0]  twiddle_index,
  output logic [1:0]  twiddle_mode,

  // bin update
  output logic        init_write,
  output logic [7:0]  init_row,
  output logic        bin_start,
  output logic        update,
  output logic        gain_read,

  // alignment
  output logic        peak_clear,
  input  logic        peak_last,
  input  logic [8:0]  best_index,
  input  logic [31:0] best_mag,

  // tap output
  input  logic        can_issue,
  output logic        tap_issue,
  input  logic        frame_done,

  // clock gate enables
  output logic        lane0_enable,
  output logic        lane1_enable,
  output logic        bin_enable
);

  localparam int BUTTERFLIES = POINTS / 2;
  localparam int STAGE_CYCLES = BUTTERFLIES + LANE_LATENCY;

  // lane 1 issues the rotation of bin k six clocks after lane 0 reads it, so
  // that C of bin k leaves the bin update in time for lane 1's operand stage
  localparam int ROTATE_OFFSET = 6;

  // the pass ends once the correction of bin 511 is written, 19 clocks after
  // its read issue, and every unit that it used has drained
  localparam int BIN_CYCLES = POINTS + 19;

  typedef enum logic [3:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_FORWARD,
    STATE_BINS,
    STATE_INVERSE,
    STATE_ALIGN,
    STATE_TAPS
  } state_t;

  state_t      state_q;
  logic [9:0]  count_q;
  logic [3:0]  stage_q;
  logic        update_q;
  logic [8:0]  rotate_q;
  logic [6:0]  taps_q;
  logic [8:0]  delay_q;
  logic [31:0] peak_q;
  logic [15:0] completed_q;
  logic [15:0] started_q;
  logic        start_q;
  logic        clear_q;
  logic        bin_start_q;

  logic stage_end;
  logic transform_end;
  logic iteration_end;
  logic align_done;
  logic update_next;
  logic [8:0] interval_mask;

  assign stage_end = count_q == 10'(STAGE_CYCLES - 1);
  assign transform_end = stage_end && stage_q == 4'(STAGES);
  assign interval_mask = (9'd1 << update_log2) - 9'd1;
  assign update_next = ((completed_q + 16'd1) & 16'(interval_mask)) == 16'd0;

  // alignment result, a fixed number of clocks after the last butterfly
  if (PEAK_LATENCY == 0) begin : g_align_now
    assign align_done = peak_last;
  end else begin : g_align_late
    logic [PEAK_LATENCY-1:0] align_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        align_q <= '0;
      end else begin
        align_q <= (align_q << 1) | PEAK_LATENCY'(peak_last);
      end
    end

    assign align_done = align_q[PEAK_LATENCY-1];
  end

  assign iteration_end = (state_q == STATE_ALIGN && align_done && !update_q) ||
                         (state_q == STATE_TAPS && frame_done);

  // iteration state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_INIT;
      count_q <= '0;
      stage_q <= 4'd1;
      update_q <= 1'b0;
      rotate_q <= '0;
      taps_q <= '0;
      start_q <= 1'b0;
      clear_q <= 1'b0;
      bin_start_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      clear_q <= 1'b0;
      bin_start_q <= 1'b0;
      count_q <= count_q + 10'd1;
      case (state_q)
        STATE_INIT: begin
          if (count_q == 10'(BUTTERFLIES - 1)) begin
            state_q <= STATE_IDLE;
            if (run) begin
              state_q <= STATE_CAPTURE;
              start_q <= 1'b1;
            end
          end
        end
        STATE_IDLE: begin
          if (run) begin
            state_q <= STATE_CAPTURE;
            start_q <= 1'b1;
          end
        end
        STATE_CAPTURE: begin
          count_q <= '0;
          stage_q <= 4'd1;
          if (!run) begin
            state_q <= STATE_IDLE;
          end else if (capture_done) begin
            state_q <= STATE_FORWARD;
          end
        end
        STATE_FORWARD: begin
          if (stage_end) begin
            count_q <= '0;
            stage_q <= stage_q + 4'd1;
          end
          if (transform_end) begin
            state_q <= STATE_BINS;
            stage_q <= 4'd1;
            update_q <= update_next;
            rotate_q <= '0;
            bin_start_q <= 1'b1;
          end
        end
        STATE_BINS: begin
          if (count_q >= 10'(ROTATE_OFFSET) && count_q < 10'(POINTS + ROTATE_OFFSET)) begin
            rotate_q <= rotate_q + delay_q;
          end
          if (count_q == 10'(BIN_CYCLES - 1)) begin
            state_q <= STATE_INVERSE;
            count_q <= '0;
            clear_q <= 1'b1;
          end
        end
        STATE_INVERSE: begin
          if (stage_end) begin
            count_q <= '0;
            stage_q <= stage_q + 4'd1;
          end
          if (transform_end) begin
            state_q <= STATE_ALIGN;
            stage_q <= 4'd1;
          end
        end
        STATE_ALIGN: begin
          taps_q <= '0;
          if (align_done && update_q) begin
            state_q <= STATE_TAPS;
          end
        end
        STATE_TAPS: begin
          if (tap_issue) begin
            taps_q <= taps_q + 7'd1;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
      if (iteration_end) begin
        state_q <= STATE_IDLE;
        if (run) begin
          state_q <= STATE_CAPTURE;
          start_q <= 1'b1;
        end
      end
    end
  end

  // iteration results and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
      peak_q <= '0;
      completed_q <= '0;
      started_q <= '0;
    end else begin
      if (shadow_load) begin
        started_q <= started_q + 16'd1;
      end
      if (state_q == STATE_ALIGN && align_done) begin
        delay_q <= best_index;
        peak_q <= best_mag;
        completed_q <= completed_q + 16'd1;
      end
    end
  end

  assign shadow_load = state_q == STATE_CAPTURE && capture_first_beat;
  assign capture_start = start_q;
  assign capture_abort = state_q == STATE_CAPTURE && !run;
  assign delay = delay_q;
  assign peak = peak_q;
  assign completed = completed_q;
  assign started = started_q;
  assign peak_clear = clear_q;
  assign bin_start = bin_start_q;
  assign update = update_q;

  // butterfly addresses
  logic [7:0]  butterfly;
  logic [3:0]  span_log2;
  logic [8:0]  low_mask;
  logic [8:0]  position0;
  logic [7:0]  span_row;
  logic [7:0]  row_u;
  logic [7:0]  row_v;
  logic [7:0]  reversed;
  logic [8:0]  group_reversed;
  logic [8:0]  exponent;
  logic        parity0;

  assign butterfly = count_q[7:0];
  assign span_log2 = state_q == STATE_FORWARD ? 4'(STAGES) - stage_q : stage_q - 4'd1;
  assign low_mask = (9'd1 << span_log2) - 9'd1;
  assign position0 = (({1'b0, butterfly} & ~low_mask) << 1) | ({1'b0, butterfly} & low_mask);
  assign span_row = 8'd1 << (span_log2 - 4'd1);
  assign row_u = position0[8:1];
  assign row_v = position0[8:1] | span_row;
  assign parity0 = ^position0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reversed[i] = butterfly[7 - i];
    end
  end

  // forward: bitrev(s - 1, b div h) h, inverse: (b mod h) 2^(9 - s)
  assign group_reversed = {1'b0, reversed} & ((9'd1 << (stage_q - 4'd1)) - 9'd1);

  always_comb begin
    if (state_q == STATE_FORWARD) begin
      exponent = group_reversed << span_log2;
    end else begin
      exponent = ({1'b0, butterfly} & low_mask) << (4'(STAGES) - stage_q);
    end
  end

  // bin and tap positions
  logic [8:0] bin;
  logic [7:0] bin_row;
  logic [5:0] tap;
  logic [8:0] tap_position;

  assign bin = count_q[8:0];

  // row of position bitrev9(k)
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bin_row[i] = bin[7 - i];
    end
  end

  assign tap = taps_q[5:0];
  assign tap_position = 9'd480 + {3'b000, tap};

  // next issue
  logic       transform_issue;
  logic       bin_issue;
  logic       rotate_issue;
  logic       window_issue;
  logic       gain_issue;
  logic [7:0] next_row0;
  logic [7:0] next_row1;
  logic       next_swap;
  logic [1:0] next_read0;
  logic       next_op0;
  logic       next_butterfly0;
  logic       next_ext_b0;
  logic [1:0] next_tag0;
  logic [1:0] next_read1;
  logic       next_op1;
  logic       next_butterfly1;
  logic       next_ext_a1;
  logic [1:0] next_tag1;
  logic [8:0] next_index;
  logic [1:0] next_mode;

  assign transform_issue = (state_q == STATE_FORWARD || state_q == STATE_INVERSE) && count_q < 10'(BUTTERFLIES);
  assign bin_issue = state_q == STATE_BINS && count_q < 10'(POINTS);
  assign rotate_issue = state_q == STATE_BINS && count_q >= 10'(ROTATE_OFFSET) && count_q < 10'(POINTS + ROTATE_OFFSET);
  assign tap_issue = state_q == STATE_TAPS && can_issue && taps_q <= 7'(TAPS);
  assign window_issue = tap_issue && taps_q < 7'(TAPS);
  assign gain_issue = tap_issue && taps_q == 7'(TAPS);

  always_comb begin
    next_row0 = '0;
    next_row1 = '0;
    next_swap = 1'b0;
    next_read0 = '0;
    next_op0 = 1'b0;
    next_butterfly0 = 1'b0;
    next_ext_b0 = 1'b0;
    next_tag0 = '0;
    next_read1 = '0;
    next_op1 = 1'b0;
    next_butterfly1 = 1'b0;
    next_ext_a1 = 1'b0;
    next_tag1 = '0;
    next_index = '0;
    next_mode = TWIDDLE_FORWARD;

    // both transforms, lane 1 idles in the alignment transform without an update
    if (transform_issue) begin
      next_row0 = parity0 ? row_v : row_u;
      next_row1 = parity0 ? row_u : row_v;
      next_swap = parity0;
      next_read0 = 2'b11;
      next_op0 = 1'b1;
      next_butterfly0 = 1'b1;
      if (state_q == STATE_FORWARD || update_q) begin
        next_read1 = 2'b11;
        next_op1 = 1'b1;
        next_butterfly1 = 1'b1;
      end
      if (state_q == STATE_INVERSE && stage_q == 4'(STAGES)) begin
        next_tag0 = {1'b1, butterfly == 8'(BUTTERFLIES - 1)};
      end
      next_index = exponent;
      next_mode = state_q == STATE_FORWARD ? TWIDDLE_FORWARD : TWIDDLE_INVERSE;
    end

    // bin pass, v takes the bin's own bank
    if (bin_issue) begin
      next_row0 = bin_row;
      next_row1 = bin_row;
      next_swap = ~^bin;
      next_read0 = ^bin ? 2'b10 : 2'b01;
      next_read1 = ^bin ? 2'b10 : 2'b01;
      next_op0 = 1'b1;
      next_ext_b0 = 1'b1;
      next_tag0 = 2'b01;
    end
    if (rotate_issue) begin
      next_op1 = 1'b1;
      next_ext_a1 = 1'b1;
      next_tag1 = 2'b01;
      next_index = rotate_q;
      next_mode = TWIDDLE_INVERSE;
    end

    // window, taps n = -32 to 31
    if (window_issue) begin
      next_row0 = tap_position[8:1];
      next_row1 = tap_position[8:1];
      next_swap = ~^tap_position;
      next_read1 = ^tap_position ? 2'b10 : 2'b01;
      next_op1 = 1'b1;
      next_tag1 = 2'b10;
      next_index = {~tap[5], tap[4:0], 3'b000};
      next_mode = TWIDDLE_WINDOW;
    end
  end

  // issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read0 <= '0;
      issue_op0 <= 1'b0;
      issue_butterfly0 <= 1'b0;
      issue_ext_b0 <= 1'b0;
      issue_tag0 <= '0;
      issue_read1 <= '0;
      issue_op1 <= 1'b0;
      issue_butterfly1 <= 1'b0;
      issue_ext_a1 <= 1'b0;
      issue_tag1 <= '0;
      issue_row0 <= '0;
      issue_row1 <= '0;
      issue_swap <= 1'b0;
      twiddle_index <= '0;
      twiddle_mode <= TWIDDLE_FORWARD;
      init_write <= 1'b0;
      init_row <= '0;
      gain_read <= 1'b0;
    end else begin
      issue_read0 <= next_read0;
      issue_op0 <= next_op0;
      issue_butterfly0 <= next_butterfly0;
      issue_ext_b0 <= next_ext_b0;
      issue_tag0 <= next_tag0;
      issue_read1 <= next_read1;
      issue_op1 <= next_op1;
      issue_butterfly1 <= next_butterfly1;
      issue_ext_a1 <= next_ext_a1;
      issue_tag1 <= next_tag1;
      issue_row0 <= next_row0;
      issue_row1 <= next_row1;
      issue_swap <= next_swap;
      twiddle_index <= next_index;
      twiddle_mode <= next_mode;
      init_write <= state_q == STATE_INIT;
      init_row <= count_q[7:0];
      gain_read <= gain_issue;
    end
  end

  // status
  always_comb begin
    case (state_q)
      STATE_INIT: phase = 3'd1;
      STATE_CAPTURE: phase = 3'd2;
      STATE_FORWARD: phase = 3'd3;
      STATE_BINS: phase = 3'd4;
      STATE_INVERSE: phase = 3'd5;
      STATE_ALIGN: phase = 3'd5;
      STATE_TAPS: phase = 3'd6;
      default: phase = 3'd0;
    endcase
  end

  assign init_busy = state_q == STATE_INIT;
  assign active = state_q != STATE_INIT && state_q != STATE_IDLE;

  // clock gates open in the states that use each unit
  // capture and init writes pass no lane or bin-update register and leave these gates closed
  assign lane0_enable = state_q == STATE_FORWARD || state_q == STATE_BINS || state_q == STATE_INVERSE ||
                        state_q == STATE_ALIGN;
  assign lane1_enable = lane0_enable || state_q == STATE_TAPS;
  assign bin_enable = state_q == STATE_BINS || state_q == STATE_TAPS;

endmodule
