// Clock gate checks, bound into the RTL modules that hold the gates.

// ONE GATE
module ftm_gate_check #(
  parameter string NAME = "",
  parameter string LOAD = "",
  parameter int    SETTLE = 1              // edges after the first reset edge until the enable is known
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic load,
  input  logic enable,
  input  logic gated_clk
);

  int unsigned reset_edges = 0;
  logic        armed;
  logic        shift_edge = 1'b0;
  int unsigned gated_edges = 0;
  int unsigned gated_edges_seen = 0;

  assign armed = rst | (reset_edges != 0);

  // LOAD AND UNKNOWN ENABLE
  always @(posedge clk) begin
    if (armed && load && !scan_en) assert (enable) else $error("%s shut on %s", NAME, LOAD);
    if (reset_edges >= SETTLE) assert (!$isunknown(enable)) else $error("%s enable unknown", NAME);
    if (armed && reset_edges < SETTLE) reset_edges <= reset_edges + 1;
    shift_edge <= scan_en;
  end

  // SHIFT
  // The gated edges are counted, and the count must have moved by the falling edge of every
  // cycle that starts in shift.
  always @(posedge gated_clk) gated_edges <= gated_edges + 1;

  always @(negedge clk) begin
    if (shift_edge) assert (gated_edges != gated_edges_seen)
      else $error("%s stopped the clock in shift", NAME);
    gated_edges_seen <= gated_edges;
  end

endmodule

// PEAK UNIT
module ftm_peak_gate_checks (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       emit,
  input  logic       tok_valid,
  input  logic       sc_valid,
  input  logic [4:0] sc_dx
);

  ftm_gate_check #(.NAME("u_peak.u_token_gate"), .LOAD("emit or tok_valid")) u_token_check (
    .clk (u_token_gate.clk), .rst, .scan_en, .load (~rst & (emit | tok_valid)),
    .enable (u_token_gate.enable), .gated_clk (u_token_gate.gated_clk));

  for (genvar k = 0; k < ftm_pkg::OFFSETS; k++) begin : g_entry_check
    ftm_gate_check #(
      .NAME ($sformatf("u_peak.g_line[%0d].u_entry_gate", k)),
      .LOAD ($sformatf("a score at dx %0d", k))
    ) u_check (
      .clk (g_line[k].u_entry_gate.clk), .rst, .scan_en, .load (~rst & sc_valid & (sc_dx == 5'(k))),
      .enable (g_line[k].u_entry_gate.enable), .gated_clk (g_line[k].u_entry_gate.gated_clk));
  end

endmodule

// RESULT FIFO
module ftm_tx_gate_checks (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic res_valid,
  input  logic write_ptr
);

  for (genvar k = 0; k < 2; k++) begin : g_entry_check
    ftm_gate_check #(
      .NAME ($sformatf("u_tx.g_entry[%0d].u_entry_gate", k)),
      .LOAD ($sformatf("a result into entry %0d", k))
    ) u_check (
      .clk (g_entry[k].u_entry_gate.clk), .rst, .scan_en, .load (~rst & res_valid & (write_ptr == 1'(k))),
      .enable (g_entry[k].u_entry_gate.enable), .gated_clk (g_entry[k].u_entry_gate.gated_clk));
  end

endmodule

// SRAM WRAPPERS
module ftm_sram_gate_checks (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic read_d
);

  // The wrappers have no reset, so this copies the unit reset registers of ftm
  logic rst;
  logic reset_seen = 1'b0;
  logic read_before;                       // a read at the last edge

  always @(posedge clk) begin
    if (reset_seen && u_macro.ce_in) assert (ce && !scan_en)
      else $error("u_macro ce_in high without a read or a write");

    rst <= ftm.rst_q;
    if (rst) begin
      reset_seen <= 1'b1;
    end
    read_before <= u_macro.ce_in & ~u_macro.we_in;
  end

  always @(posedge u_macro.clk) begin
    if (reset_seen) assert (ce || scan_en) else $error("u_macro_gate clocked the SRAM without ce");
  end

  always @(posedge u_read_gate.gated_clk) begin
    if (reset_seen && read_d) assert (read_before)
      else $error("u_read_gate loaded read data with no read in the cycle before");
  end

  ftm_gate_check #(.NAME("u_macro_gate"), .LOAD("ce_in")) u_macro_check (
    .clk (u_macro_gate.clk), .rst, .scan_en, .load (u_macro.ce_in),
    .enable (u_macro_gate.enable), .gated_clk (u_macro_gate.gated_clk));

  // read_d has no reset and is first known one edge after the unit registers
  ftm_gate_check #(.NAME("u_read_gate"), .LOAD("read_d"), .SETTLE(2)) u_read_check (
    .clk (u_read_gate.clk), .rst, .scan_en, .load (read_d),
    .enable (u_read_gate.enable), .gated_clk (u_read_gate.gated_clk));

endmodule

// BINDS
// Each check binds into a module that only the RTL has, so a bench built around the flat netlist
// leaves it out. The unit gates stand in ftm and are reached from their units. Every check takes
// scan_en at the port of ftm.
bind ftm_rot ftm_gate_check #(.NAME("u_rot_gate"), .LOAD("unit reset")) u_unit_gate_check (
  .clk (ftm.u_rot_gate.clk), .rst, .scan_en (ftm.scan_en), .load (rst),
  .enable (ftm.u_rot_gate.enable), .gated_clk (ftm.u_rot_gate.gated_clk));

bind ftm_pred ftm_gate_check #(.NAME("u_pred_gate"), .LOAD("unit reset")) u_unit_gate_check (
  .clk (ftm.u_pred_gate.clk), .rst, .scan_en (ftm.scan_en), .load (rst),
  .enable (ftm.u_pred_gate.enable), .gated_clk (ftm.u_pred_gate.gated_clk));

bind ftm_pred ftm_gate_check #(.NAME("u_pred_gate"), .LOAD("port reset")) u_port_gate_check (
  .clk (ftm.u_pred_gate.clk), .rst, .scan_en (ftm.scan_en), .load (port_rst),
  .enable (ftm.u_pred_gate.enable), .gated_clk (ftm.u_pred_gate.gated_clk));

bind ftm_warp ftm_gate_check #(.NAME("u_warp_gate"), .LOAD("unit reset")) u_unit_gate_check (
  .clk (ftm.u_warp_gate.clk), .rst, .scan_en (ftm.scan_en), .load (rst),
  .enable (ftm.u_warp_gate.enable), .gated_clk (ftm.u_warp_gate.gated_clk));

bind ftm_corr ftm_gate_check #(.NAME("u_corr_gate"), .LOAD("unit reset")) u_unit_gate_check (
  .clk (ftm.u_corr_gate.clk), .rst, .scan_en (ftm.scan_en), .load (rst),
  .enable (ftm.u_corr_gate.enable), .gated_clk (ftm.u_corr_gate.gated_clk));

bind ftm_norm ftm_gate_check #(.NAME("u_norm_gate"), .LOAD("unit reset")) u_unit_gate_check (
  .clk (ftm.u_norm_gate.clk), .rst, .scan_en (ftm.scan_en), .load (rst),
  .enable (ftm.u_norm_gate.enable), .gated_clk (ftm.u_norm_gate.gated_clk));

bind ftm_rx ftm_gate_check #(.NAME("u_rx.u_staging_gate"), .LOAD("a record beat")) u_staging_gate_check (
  .clk (u_staging_gate.clk), .rst, .scan_en (ftm.scan_en),
  .load (~rst & head_valid & (start_record | (state == PARSE_RECORD) & (beat_index inside {[1:6]}))),
  .enable (u_staging_gate.enable), .gated_clk (u_staging_gate.gated_clk));

bind ftm_corr ftm_gate_check #(.NAME("u_corr.u_shadow_gate"), .LOAD("shadow_load")) u_shadow_gate_check (
  .clk (u_shadow_gate.clk), .rst, .scan_en (ftm.scan_en), .load (~rst & shadow_load),
  .enable (u_shadow_gate.enable), .gated_clk (u_shadow_gate.gated_clk));

bind ftm_corr ftm_gate_check #(.NAME("u_corr.u_template_gate"), .LOAD("start_sweep")) u_template_gate_check (
  .clk (u_template_gate.clk), .rst, .scan_en (ftm.scan_en), .load (~rst & start_sweep),
  .enable (u_template_gate.enable), .gated_clk (u_template_gate.gated_clk));

bind ftm_corr ftm_gate_check #(.NAME("u_corr.u_window_gate"), .LOAD("a fill row, line change or rotation"))
  u_window_gate_check (
  .clk (u_window_gate.clk), .rst, .scan_en (ftm.scan_en),
  .load (~rst & (fill_arrive | line_change | rotate_left | rotate_right)),
  .enable (u_window_gate.enable), .gated_clk (u_window_gate.gated_clk));

bind ftm_corr ftm_gate_check #(.NAME("u_corr.u_stage_gate"), .LOAD("arrive_q")) u_stage_gate_check (
  .clk (u_stage_gate.clk), .rst, .scan_en (ftm.scan_en), .load (~rst & arrive_q),
  .enable (u_stage_gate.enable), .gated_clk (u_stage_gate.gated_clk));

bind ftm_peak ftm_peak_gate_checks u_gate_checks (.*, .scan_en (ftm.scan_en));

bind ftm_tx ftm_tx_gate_checks u_gate_checks (.*, .scan_en (ftm.scan_en));

bind ftm_sram_256x128 ftm_sram_gate_checks u_gate_checks (.*, .scan_en (ftm.scan_en));

bind ftm_sram_64x256 ftm_sram_gate_checks u_gate_checks (.*, .scan_en (ftm.scan_en));
