module alc_capture
  import alc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sample streams
  input  logic         obs_valid,
  input  logic         obs_marker,
  input  logic [255:0] obs_data,
  input  logic         ref_valid,
  input  logic         ref_marker,
  input  logic [255:0] ref_data,

  // sequencer
  input  logic         start,
  input  logic         abort,
  output logic         first_beat,
  output logic         done,

  // buffer writes
  output logic [1:0]   obs_we,
  output logic [7:0]   obs_row,
  output logic [31:0]  obs_wdata0,
  output logic [31:0]  obs_wdata1,
  output logic [1:0]   ref_we,
  output logic [7:0]   ref_row,
  output logic [31:0]  ref_wdata0,
  output logic [31:0]  ref_wdata1
);

  typedef enum logic [1:0] {
    IDLE,
    MARKER_WAIT,
    TAKING,
    FULL
  } stream_state_t;

  // stream 0 is the observation, stream 1 the reference
  localparam int STREAMS = 2;

  logic [STREAMS-1:0] pin_valid;
  logic [STREAMS-1:0] pin_marker;
  logic [STREAM_BITS-1:0] pin_data [STREAMS];

  logic [STREAMS-1:0] valid_q;
  logic [STREAMS-1:0] marker_q;

  stream_state_t state_q [STREAMS];
  logic [7:0] beat_q [STREAMS];

  logic [STREAMS-1:0] taken;
  logic [STREAMS-1:0] accept;
  logic [STREAMS-1:0] accept_first;
  logic [STREAMS-1:0] held;
  logic capture_done;

  logic [1:0] we_q [STREAMS];
  logic [ROW_BITS-1:0] row_q [STREAMS];
  logic [31:0] wdata0_q [STREAMS];
  logic [31:0] wdata1_q [STREAMS];

  assign pin_valid = {ref_valid, obs_valid};
  assign pin_marker = {ref_marker, obs_marker};
  assign pin_data[0] = obs_data;
  assign pin_data[1] = ref_data;

  // valid and marker stay on the free-running clock, so a stopped gate
  // never leaves a stale marker for the next capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      marker_q <= '0;
    end else begin
      valid_q <= pin_valid;
      marker_q <= pin_marker;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic gate_enable;
    logic gclk;
    logic [STREAM_BITS-1:0] data_q;
    logic [63:0] pair;
    logic swap;
    logic [ROW_BITS-1:0] row;
    logic [ROW_BITS-1:0] stream_row_q;
    logic [31:0] stream_wdata0_q;
    logic [31:0] stream_wdata1_q;

    // data registers at the pins
    assign gate_enable = start || state_q[s] == MARKER_WAIT || state_q[s] == TAKING;

    alc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= pin_data[s];
    end

    // beat control
    assign taken[s] = state_q[s] == TAKING || state_q[s] == FULL;
    assign accept_first[s] = state_q[s] == MARKER_WAIT && valid_q[s] && marker_q[s];
    assign accept[s] = accept_first[s] || (state_q[s] == TAKING && valid_q[s]);
    assign held[s] = state_q[s] == FULL || (state_q[s] == TAKING && valid_q[s] && beat_q[s] == 8'd255);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q[s] <= IDLE;
        beat_q[s] <= '0;
      end else if (abort) begin
        state_q[s] <= IDLE;
        beat_q[s] <= '0;
      end else if (start) begin
        state_q[s] <= MARKER_WAIT;
        beat_q[s] <= '0;
      end else if (capture_done) begin
        state_q[s] <= IDLE;
        beat_q[s] <= '0;
      end else begin
        if (accept_first[s]) begin
          state_q[s] <= TAKING;
        end
        if (held[s]) begin
          state_q[s] <= FULL;
        end
        if (accept[s]) begin
          beat_q[s] <= beat_q[s] + 8'd1;
        end
      end
    end

    // sample pair of the beat
    always_comb begin
      case (beat_q[s][7:6])
        2'd0: pair = data_q[63:0];
        2'd1: pair = data_q[127:64];
        2'd2: pair = data_q[191:128];
        default: pair = data_q[255:192];
      endcase
    end

    // sample n = 8 (c mod 64) + 2p has parity(n) equal to the parity of c
    assign swap = ^beat_q[s];
    assign row = {beat_q[s][5:0], beat_q[s][7:6]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        we_q[s] <= '0;
      end else begin
        we_q[s] <= {2{accept[s] && !abort && !start}};
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stream_row_q <= '0;
      end else begin
        stream_row_q <= row;
      end
    end

    always_ff @(posedge gclk) begin
      stream_wdata0_q <= swap ? pair[63:32] : pair[31:0];
      stream_wdata1_q <= swap ? pair[31:0] : pair[63:32];
    end

    assign row_q[s] = stream_row_q;
    assign wdata0_q[s] = stream_wdata0_q;
    assign wdata1_q[s] = stream_wdata1_q;
  end

  // iteration events
  assign capture_done = held[0] && held[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_beat <= 1'b0;
      done <= 1'b0;
    end else begin
      first_beat <= |accept_first && !(|taken) && !abort && !start;
      done <= capture_done && !abort && !start;
    end
  end

  assign obs_we = we_q[0];
  assign obs_row = row_q[0];
  assign obs_wdata0 = wdata0_q[0];
  assign obs_wdata1 = wdata1_q[0];
  assign ref_we = we_q[1];
  assign ref_row = row_q[1];
  assign ref_wdata0 = wdata0_q[1];
  assign ref_wdata1 = wdata1_q[1];

endmodule
