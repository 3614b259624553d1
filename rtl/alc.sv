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
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

endmodule
