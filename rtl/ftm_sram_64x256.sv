// Record queue memory: one 64x256 single-port macro with a registered read port.
module ftm_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         macro_ce;
  logic [255:0] macro_rdata;
  logic         read_d;
  logic         macro_clk;
  logic         read_clk;

  // Enables stay low in shift so scan patterns cannot disturb the array
  assign macro_ce = ce & ~scan_en;

  // MACRO CLOCK
  // The macro's timing view charges its energy on every clock edge whatever ce_in is,
  // so the clock stops on cycles without an access. In shift the gate is open and
  // ce_in is low.
  ftm_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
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

  ftm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_d),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_d) begin
      rdata <= macro_rdata;
    end
  end

endmodule
