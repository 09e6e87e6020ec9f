// Result formatter with a credited result FIFO in front of res_out.
module ftm_tx
  import ftm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,    // one edge ahead of rst
  input  logic         scan_en,

  // CREDITS
  output logic         res_room,
  input  logic         res_reserve,

  // RESULTS FROM THE PEAK UNIT
  input  logic         res_valid,
  input  logic [255:0] res_data,

  // RESULT STREAM
  output logic [127:0] res_out_tdata,
  output logic         res_out_tvalid,
  output logic         res_out_tlast,
  input  logic         res_out_tready,

  // RECORD QUEUE
  output logic         retire
);

  localparam int DEPTH = 2;

  // CREDITS
  logic [1:0] used;                        // results reserved and not yet sent
  logic       result_sent;

  assign result_sent = res_out_tvalid & res_out_tlast & res_out_tready;
  assign res_room = used < 2'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= 2'd0;
    end else if (res_reserve & ~result_sent) begin
      used <= used + 2'd1;
    end else if (result_sent & ~res_reserve) begin
      used <= used - 2'd1;
    end
  end

  // RESULT FIFO
  logic [255:0] fifo [DEPTH];
  logic         write_ptr;
  logic         read_ptr;
  logic [1:0]   stored;
  logic         fifo_nonempty;
  logic         out_free;
  logic         second_beat;
  logic         load_beat;
  logic         pop;

  assign out_free = ~res_out_tvalid | res_out_tready;
  assign load_beat = out_free & fifo_nonempty;
  assign pop = load_beat & second_beat;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [255:0] data;
    logic         entry_load;
    logic         entry_clk;

    assign entry_load = res_valid & (write_ptr == 1'(k));

    ftm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        data <= res_data;
      end
    end

    assign fifo[k] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      stored <= 2'd0;
      fifo_nonempty <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      if (res_valid) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      if (res_valid & ~pop) begin
        stored <= stored + 2'd1;
        fifo_nonempty <= 1'b1;
      end else if (pop & ~res_valid) begin
        stored <= stored - 2'd1;
        fifo_nonempty <= stored != 2'd1;
      end
      if (load_beat) begin
        second_beat <= ~second_beat;
      end
    end
  end

  // OUTPUT REGISTERS
  // Both outcomes of res_out_tready are formed ahead, so the port only
  // selects between them.
  logic [127:0] next_beat;
  logic [127:0] data_if_moved;
  logic [127:0] data_if_held;

  assign next_beat = second_beat ? fifo[read_ptr][255:128] : fifo[read_ptr][127:0];
  assign data_if_moved = fifo_nonempty ? next_beat : res_out_tdata;
  assign data_if_held = (fifo_nonempty & ~res_out_tvalid) ? next_beat : res_out_tdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_out_tlast <= 1'b0;
      retire <= 1'b0;
    end else begin
      if (out_free) begin
        res_out_tlast <= fifo_nonempty & second_beat;
      end
      retire <= result_sent;
    end
  end

  // The port closes one edge ahead of the unit's reset, so that no beat
  // moves at the edge where the unit resets.
  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      res_out_tvalid <= 1'b0;
    end else if (out_free) begin
      res_out_tvalid <= fifo_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    res_out_tdata <= res_out_tready ? data_if_moved : data_if_held;
  end

endmodule
