// Window buffer memory: one 256x128 single-port macro with a registered read port.
module ftm_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         macro_ce;
  logic [127:0] macro_rdata;
  logic         read_d;

  // Enables stay low in shift so scan patterns cannot disturb the array
  assign macro_ce = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    read_d <= macro_ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_d) begin
      rdata <= macro_rdata;
    end
  end

endmodule
