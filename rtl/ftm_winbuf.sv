// Window buffer of 16 slots of 32 rows in two banks of two macros.
module ftm_winbuf
  import ftm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,    // one edge ahead of rst
  input  logic         scan_en,

  // WINDOW STREAM
  input  logic [255:0] win_in_tdata,
  input  logic         win_in_tvalid,
  input  logic         win_in_tlast,
  input  logic [3:0]   win_in_tuser,
  output logic         win_in_tready,

  // SLOT ALLOCATION
  output logic         slot_free_valid,
  output logic [3:0]   slot_free_id,
  input  logic         slot_alloc,

  // SLOT STATE
  output logic [15:0]  slot_complete,
  output logic [15:0]  slot_error,
  input  logic         sweep_start,
  input  logic [3:0]   sweep_slot,
  input  logic         slot_release,
  input  logic [3:0]   release_slot,

  // CORRELATOR READ
  input  logic         rd_req,
  input  logic [3:0]   rd_slot,
  input  logic [4:0]   rd_row,
  output logic [255:0] rd_data
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_AWAITED,
    SLOT_FILLING,
    SLOT_COMPLETE,
    SLOT_SWEEP,
    SLOT_ERROR
  } slot_state_t;

  // PORT REGISTER AND SKID
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic [3:0]   head_tag;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic [3:0]   skid_tag;
  logic         accept;
  logic         take;
  logic         head_free;
  logic         skid_valid_next;

  assign accept = win_in_tvalid & win_in_tready;
  assign head_free = take | ~head_valid;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = ~head_free;
    end else begin
      skid_valid_next = accept & ~head_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // The port closes one edge ahead of the unit's reset, so that no beat is
  // taken at the edge where the unit resets.
  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      win_in_tready <= 1'b0;
    end else begin
      win_in_tready <= ~skid_valid_next;
    end
  end

  // The head loads the port whenever it is free, valid or not, so that
  // tvalid stays out of the data enables.
  always_ff @(posedge clk) begin
    if (head_free & skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
      head_tag <= skid_tag;
    end else if (head_free) begin
      head_data <= win_in_tdata;
      head_last <= win_in_tlast;
      head_tag <= win_in_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (win_in_tready) begin
      skid_data <= win_in_tdata;
      skid_last <= win_in_tlast;
      skid_tag <= win_in_tuser;
    end
  end

  // SLOT STATE
  slot_state_t slot_state [SLOTS];
  logic [4:0]  beat_row;
  logic        skip;

  // HEAD BEAT DECODE
  slot_state_t head_state;
  logic        head_sweep_start;
  logic        head_open;
  logic        head_complete;
  logic        write_beat;
  logic        conflict;
  slot_state_t beat_next_state;
  logic        beat_updates_slot;

  assign head_state = slot_state[head_tag];
  assign head_sweep_start = sweep_start & (sweep_slot == head_tag);
  assign head_open = (head_state == SLOT_AWAITED) | (head_state == SLOT_FILLING);
  assign head_complete = (head_state == SLOT_COMPLETE) & ~head_sweep_start;
  assign write_beat = head_valid & ~skip & head_open;

  // A correlator read takes the bank, so the beat waits in the port register.
  // Beats that would be dropped wait too, which keeps the slot states out of
  // the path from rd_req.
  assign conflict = rd_req & (rd_slot[0] == head_tag[0]);
  assign take = head_valid & ~conflict;

  always_comb begin
    beat_next_state = SLOT_FILLING;
    if (head_complete) begin
      beat_next_state = SLOT_ERROR;
    end else if (head_last) begin
      beat_next_state = (beat_row == 5'd31) ? SLOT_COMPLETE : SLOT_ERROR;
    end else if (beat_row == 5'd31) begin
      beat_next_state = SLOT_ERROR;
    end
  end

  assign beat_updates_slot = head_valid & ~skip & (head_open | head_complete) & ~conflict;

  // FRAMING
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_row <= 5'd0;
      skip <= 1'b0;
    end else if (take) begin
      if (head_last) begin
        beat_row <= 5'd0;
        skip <= 1'b0;
      end else begin
        beat_row <= beat_row + 5'd1;
        if (~skip & ~(head_open & (beat_row != 5'd31))) begin
          skip <= 1'b1;
        end
      end
    end
  end

  // SLOT TRANSITIONS
  logic [15:0] free_now;
  logic [15:0] free_next;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slot_state_t state;
    logic        alloc_here;
    logic        release_here;
    logic        sweep_here;
    logic        beat_here;

    assign alloc_here = slot_alloc & slot_free_valid & (slot_free_id == 4'(s));
    assign release_here = slot_release & (release_slot == 4'(s));
    assign sweep_here = sweep_start & (sweep_slot == 4'(s)) & (state == SLOT_COMPLETE);
    assign beat_here = beat_updates_slot & (head_tag == 4'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= SLOT_FREE;
      end else if (beat_here) begin
        state <= beat_next_state;
      end else if (release_here) begin
        state <= SLOT_FREE;
      end else if (alloc_here) begin
        state <= SLOT_AWAITED;
      end else if (sweep_here) begin
        state <= SLOT_SWEEP;
      end
    end

    assign slot_state[s] = state;
    assign free_now[s] = state == SLOT_FREE;
    assign free_next[s] = release_here | (free_now[s] & ~alloc_here);
    assign slot_complete[s] = state == SLOT_COMPLETE;
    assign slot_error[s] = state == SLOT_ERROR;
  end

  // LOWEST FREE SLOT
  logic [3:0] lowest_free;

  always_comb begin
    lowest_free = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_next[s]) begin
        lowest_free = 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free_valid <= 1'b0;
      slot_free_id <= 4'd0;
    end else begin
      slot_free_valid <= |free_next;
      slot_free_id <= lowest_free;
    end
  end

  // BANKS
  logic [7:0]   write_addr;
  logic [7:0]   read_addr;
  logic [255:0] bank_rdata [2];

  assign write_addr = {head_tag[3:1], beat_row};
  assign read_addr = {rd_slot[3:1], rd_row};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read_here;
    logic       write_wanted;
    logic       write_here;
    logic [7:0] addr;

    // A read takes the bank's pins, and a write that meets it only loses we,
    // which keeps the path from rd_req short.
    assign read_here = rd_req & (rd_slot[0] == 1'(b));
    assign write_wanted = write_beat & (head_tag[0] == 1'(b));
    assign write_here = write_wanted & ~read_here;
    assign addr = read_here ? read_addr : write_addr;

    ftm_sram_256x128 u_low (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_here | write_wanted),
      .we      (write_here),
      .addr    (addr),
      .wdata   (head_data[127:0]),
      .rdata   (bank_rdata[b][127:0])
    );

    ftm_sram_256x128 u_high (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_here | write_wanted),
      .we      (write_here),
      .addr    (addr),
      .wdata   (head_data[255:128]),
      .rdata   (bank_rdata[b][255:128])
    );
  end

  // READ BANK SELECT
  logic read_d1;
  logic read_bank_d1;
  logic read_bank_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
    end else begin
      read_d1 <= rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      read_bank_d1 <= rd_slot[0];
    end
    if (read_d1) begin
      read_bank_d2 <= read_bank_d1;
    end
  end

  assign rd_data = read_bank_d2 ? bank_rdata[1] : bank_rdata[0];

endmodule
