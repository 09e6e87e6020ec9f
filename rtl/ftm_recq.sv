// Record queue of 64 records, one 1024-bit word each across four macros.
module ftm_recq
  import ftm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // RECORD WRITE
  input  logic          rec_wr_valid,
  input  logic [1023:0] rec_wr_word,
  output logic          rec_wr_ready,
  output logic [6:0]    rec_free,
  output logic [1:0]    bank_pending,

  // PREDICTOR
  output logic          pred_avail,
  input  logic          pred_rd_req,
  output logic          pred_rd_valid,
  output logic [255:0]  pred_rd_data,
  input  logic          pred_wb_req,
  input  logic [255:0]  pred_wb_data,
  output logic          pred_wb_done,

  // WARP
  output logic          warp_avail,
  input  logic          warp_rd_req,
  output logic          warp_rd_valid,
  output logic [1023:0] warp_rd_data,
  input  logic          warp_done,

  // FORMATTER
  input  logic          retire
);

  localparam int PTR_BITS = 6;             // log2 of QUEUE_DEPTH

  // POINTERS
  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] predict_ptr;
  logic [PTR_BITS:0] warp_ptr;
  logic [PTR_BITS:0] retire_ptr;
  logic [PTR_BITS:0] free_next;

  assign pred_avail = predict_ptr != write_ptr;
  assign warp_avail = warp_ptr != predict_ptr;

  // ACCESS PRIORITY
  logic record_write;
  logic wb_grant;
  logic warp_grant;
  logic pred_grant;
  logic warp_busy;
  logic pred_busy;
  logic warp_rd_pending;
  logic pred_rd_pending;

  assign warp_busy = warp_rd_pending | warp_rd_valid;
  assign pred_busy = pred_rd_pending | pred_rd_valid;

  // The parser offers a record only while rec_wr_ready is high, so the
  // priorities follow rec_wr_valid alone.
  assign record_write = rec_wr_valid & rec_wr_ready;
  assign wb_grant = pred_wb_req & ~pred_wb_done & ~rec_wr_valid;
  assign warp_grant = warp_rd_req & ~warp_busy & ~rec_wr_valid & ~wb_grant;
  assign pred_grant = pred_rd_req & ~pred_busy & ~rec_wr_valid & ~wb_grant & ~warp_grant;

  always_comb begin
    free_next = rec_free;
    if (record_write & ~retire) begin
      free_next = rec_free - 1'b1;
    end else if (retire & ~record_write) begin
      free_next = rec_free + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      predict_ptr <= '0;
      warp_ptr <= '0;
      retire_ptr <= '0;
      rec_free <= 7'(QUEUE_DEPTH);
      rec_wr_ready <= 1'b0;
      pred_wb_done <= 1'b0;
      warp_rd_pending <= 1'b0;
      warp_rd_valid <= 1'b0;
      pred_rd_pending <= 1'b0;
      pred_rd_valid <= 1'b0;
    end else begin
      if (record_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (wb_grant) begin
        predict_ptr <= predict_ptr + 1'b1;
      end
      if (warp_done) begin
        warp_ptr <= warp_ptr + 1'b1;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 1'b1;
      end
      rec_free <= free_next;
      rec_wr_ready <= free_next != '0;
      pred_wb_done <= wb_grant;
      warp_rd_pending <= warp_grant;
      warp_rd_valid <= warp_rd_pending;
      pred_rd_pending <= pred_grant;
      pred_rd_valid <= pred_rd_pending;
    end
  end

  // RECORDS PER PARITY
  // A retire is counted one cycle late, so that the lookup of its parity
  // and the counter update fall in separate cycles.
  logic [QUEUE_DEPTH-1:0] entry_parity;
  logic                   retire_d;
  logic                   retire_parity_d;

  always_ff @(posedge clk) begin
    if (record_write) begin
      entry_parity[write_ptr[PTR_BITS-1:0]] <= rec_wr_word[127];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_d <= 1'b0;
    end else begin
      retire_d <= retire;
    end
  end

  always_ff @(posedge clk) begin
    retire_parity_d <= entry_parity[retire_ptr[PTR_BITS-1:0]];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_pending
    logic [PTR_BITS:0] count;
    logic              count_up;
    logic              count_down;

    assign count_up = record_write & (rec_wr_word[127] == 1'(bank));
    assign count_down = retire_d & (retire_parity_d == 1'(bank));

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else if (count_up & ~count_down) begin
        count <= count + 1'b1;
      end else if (count_down & ~count_up) begin
        count <= count - 1'b1;
      end
    end

    assign bank_pending[bank] = count != '0;
  end

  // MACROS
  logic [PTR_BITS-1:0] macro0_addr;
  logic [PTR_BITS-1:0] upper_addr;
  logic [255:0]        macro0_wdata;
  logic [255:0]        macro_rdata [4];

  always_comb begin
    if (rec_wr_valid) begin
      macro0_addr = write_ptr[PTR_BITS-1:0];
    end else if (warp_grant) begin
      macro0_addr = warp_ptr[PTR_BITS-1:0];
    end else begin
      macro0_addr = predict_ptr[PTR_BITS-1:0];
    end
  end

  assign upper_addr = rec_wr_valid ? write_ptr[PTR_BITS-1:0] : warp_ptr[PTR_BITS-1:0];
  assign macro0_wdata = rec_wr_valid ? rec_wr_word[255:0] : pred_wb_data;

  ftm_sram_64x256 u_macro0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (record_write | wb_grant | warp_grant | pred_grant),
    .we      (record_write | wb_grant),
    .addr    (macro0_addr),
    .wdata   (macro0_wdata),
    .rdata   (macro_rdata[0])
  );

  for (genvar m = 1; m < 4; m++) begin : g_upper
    ftm_sram_64x256 u_macro (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (record_write | warp_grant),
      .we      (record_write),
      .addr    (upper_addr),
      .wdata   (rec_wr_word[256*m +: 256]),
      .rdata   (macro_rdata[m])
    );
  end

  // READ DATA
  assign pred_rd_data = macro_rdata[0];
  assign warp_rd_data = {macro_rdata[3], macro_rdata[2], macro_rdata[1], macro_rdata[0]};

endmodule
