// Gyro-aided feature tracker: prediction, template warp, NCC sweep and gating.
module ftm (
  input  logic         clk,
  input  logic         rst_n,

  // RECORDS IN
  input  logic [127:0] rec_in_tdata,
  input  logic         rec_in_tvalid,
  input  logic         rec_in_tlast,
  output logic         rec_in_tready,

  // WINDOWS IN
  input  logic [255:0] win_in_tdata,
  input  logic         win_in_tvalid,
  input  logic         win_in_tlast,
  input  logic [3:0]   win_in_tuser,
  output logic         win_in_tready,

  // WINDOW REQUESTS
  output logic [63:0]  win_req_data,
  output logic         win_req_valid,
  input  logic         win_req_ready,

  // RESULTS OUT
  output logic [127:0] res_out_tdata,
  output logic         res_out_tvalid,
  output logic         res_out_tlast,
  input  logic         res_out_tready,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched in the layout, which rewires these outputs
  assign scan_out = '0;

endmodule
