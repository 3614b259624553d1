module alc_cfg_port
  import alc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // to clk_dsp
  output logic        req_level,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        cfg_up,

  // from clk_dsp
  input  logic        ack_level,
  input  logic [31:0] rdata_hold,
  input  logic        dsp_up
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    RELEASE,
    RECOVER
  } state_t;

  state_t state;
  state_t state_next;

  logic dsp_up_sync;
  logic ack_sync;
  logic start;
  logic done;
  logic cut;
  logic recovered;
  logic port_status_hit;
  logic cut_clear;
  logic cut_flag;
  logic [31:0] read_data;

  // crossing inputs
  alc_sync u_dsp_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dsp_up),
    .q     (dsp_up_sync)
  );

  alc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_up <= 1'b0;
    end else begin
      cfg_up <= 1'b1;
    end
  end

  // handshake control
  // no start in the cfg_ack cycle, because the master still holds cfg_req
  // there for the transfer being answered
  assign start = state == IDLE && !cfg_ack && cfg_req && dsp_up_sync && !ack_sync;
  // a clk_dsp reset seen in the same cycle as the acknowledge wins, so the
  // transfer is answered as cut
  assign cut = state == BUSY && !dsp_up_sync;
  assign done = state == BUSY && dsp_up_sync && ack_sync;
  assign recovered = state == RECOVER && dsp_up_sync && !ack_sync;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = BUSY;
        end
      end
      BUSY: begin
        if (cut) begin
          state_next = RECOVER;
        end else if (done) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_sync) begin
          state_next = IDLE;
        end
      end
      RECOVER: begin
        if (recovered) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // request level, straight from a flop because it crosses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (cut || done) begin
      req_level <= 1'b0;
    end
  end

  // holding registers, stable from the rise of req_level until the next start
  always_ff @(posedge clk) begin
    if (start) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // port status
  assign port_status_hit = hold_addr[15:2] == ADDR_PORT_STATUS[15:2];
  assign cut_clear = done && port_status_hit && hold_we && hold_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_flag <= 1'b0;
    end else if (recovered) begin
      cut_flag <= 1'b1;
    end else if (cut_clear) begin
      cut_flag <= 1'b0;
    end
  end

  // answer
  always_comb begin
    if (!port_status_hit) begin
      read_data = rdata_hold;
    end else if (hold_we) begin
      read_data = '0;
    end else begin
      read_data = {31'd0, cut_flag};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= done || recovered;
      cfg_rdata <= done ? read_data : '0;
    end
  end

endmodule
