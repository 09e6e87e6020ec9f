// Correlator: template-stationary row units that give C, S1 and S2 of every offset.
module ftm_corr
  import ftm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  output logic               wake,

  // TEMPLATE FROM THE WARP
  input  logic               tmpl_valid,
  output logic               tmpl_ready,
  input  logic [575:0]       tmpl_pixels,
  input  logic [5:0]         tmpl_e,
  input  logic [27:0]        tmpl_a,
  input  logic [255:0]       tmpl_token,
  input  logic [3:0]         tmpl_status,

  // WINDOW BUFFER
  input  logic [15:0]        slot_complete,
  input  logic [15:0]        slot_error,
  output logic               sweep_start,
  output logic [3:0]         sweep_slot,
  output logic               rd_req,
  output logic [3:0]         rd_slot,
  output logic [4:0]         rd_row,
  input  logic [255:0]       rd_data,
  output logic               slot_release,
  output logic [3:0]         release_slot,

  // RESULT ROOM AND TOKENS
  input  logic               res_room,
  output logic               res_reserve,
  output logic               tok_valid,
  output logic [255:0]       tok_word,
  output logic [3:0]         tok_status,

  // OFFSETS TO THE NORMALIZER
  output logic               off_valid,
  output logic signed [22:0] off_c,
  output logic [13:0]        off_s1,
  output logic [21:0]        off_s2,
  output logic [4:0]         off_dx,
  output logic [4:0]         off_dy,
  output logic               off_first,
  output logic               off_last,
  output logic               off_bypass,
  output logic [5:0]         sweep_e,
  output logic [27:0]        sweep_a
);

  localparam int LAST_OFFSET = OFFSETS - 1;
  localparam int SLOT_LSB = 111;

  // SHADOW TEMPLATE
  logic         shadow_full_q;
  logic [575:0] shadow_pixels_q;
  logic [5:0]   shadow_e_q;
  logic [27:0]  shadow_a_q;
  logic [255:0] shadow_token_q;
  logic [3:0]   shadow_status_q;
  logic         shadow_load;

  assign tmpl_ready = ~shadow_full_q;
  assign shadow_load = tmpl_valid & ~shadow_full_q;

  // START OF A RECORD
  typedef enum logic [1:0] {
    IDLE,
    FILL,
    SWEEP
  } state_t;

  state_t     state_q;
  logic [3:0] shadow_slot;
  logic       slot_ready;
  logic       slot_bad;
  logic       start;
  logic       start_sweep;
  logic       start_bypass;
  logic       no_slot;                     // lost at prediction

  assign shadow_slot = shadow_token_q[SLOT_LSB +: 4];
  assign slot_ready = slot_complete[shadow_slot];
  assign slot_bad = slot_error[shadow_slot];
  assign no_slot = (shadow_status_q == ST_NO_LEVEL) | (shadow_status_q == ST_OUTSIDE);
  // A flat template still owns a slot, so it waits for its window and can leave with a window error
  assign start = (state_q == IDLE) & shadow_full_q & res_room & (no_slot | slot_ready | slot_bad);
  assign start_sweep = start & (shadow_status_q == ST_TRACKED) & ~slot_bad;
  assign start_bypass = start & ~start_sweep;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_full_q <= 1'b0;
    end else if (shadow_load) begin
      shadow_full_q <= 1'b1;
    end else if (start) begin
      shadow_full_q <= 1'b0;
    end
  end

  logic shadow_clk;

  ftm_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_load),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shadow_load) begin
      shadow_pixels_q <= tmpl_pixels;
      shadow_e_q <= tmpl_e;
      shadow_a_q <= tmpl_a;
      shadow_token_q <= tmpl_token;
      shadow_status_q <= tmpl_status;
    end
  end

  // TOKEN AND SLOT HANDSHAKES
  logic [3:0] act_slot_q;
  logic       release_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid <= 1'b0;
      res_reserve <= 1'b0;
      sweep_start <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      tok_valid <= start;
      res_reserve <= start;
      sweep_start <= start_sweep;
      slot_release <= (start_bypass & ~no_slot) | release_last;
    end
  end

  // The shadow still holds the token in the tok_valid cycle, because the warp can refill it one
  // cycle later at the earliest.
  assign tok_word = shadow_token_q;

  always_ff @(posedge clk) begin
    if (start) begin
      tok_status <= (~no_slot & slot_bad) ? ST_WINDOW_ERROR : shadow_status_q;
      sweep_slot <= shadow_slot;
    end
    if (start) begin
      release_slot <= shadow_slot;
    end else if (release_last) begin
      release_slot <= act_slot_q;
    end
    if (start_sweep) begin
      act_slot_q <= shadow_slot;
    end
  end

  // SWEEP COUNTERS
  logic [4:0] dx_q;
  logic [4:0] dy_q;
  logic       pass_q;
  logic       even_line;
  logic       line_end;
  logic       pass_last;
  logic       step;
  logic       rotate_left;
  logic       rotate_right;
  logic       line_change;
  logic       sweep_done;

  assign even_line = ~dy_q[0];
  assign line_end = even_line ? (dx_q == 5'(LAST_OFFSET)) : (dx_q == 5'd0);
  assign pass_last = (PASSES == 1) | pass_q;
  assign step = (state_q == SWEEP) & pass_last;
  assign rotate_left = step & even_line & ~line_end;
  assign rotate_right = step & ~even_line & ~line_end;
  assign line_change = step & line_end & (dy_q != 5'(LAST_OFFSET));
  assign sweep_done = step & line_end & (dy_q == 5'(LAST_OFFSET));

  // WINDOW READS
  // Row dy+9 is read at the start of line dy+1, so the staging row is loaded long before the
  // next line change. Reads stop after row 31, which line 23 loads.
  logic       rd_req_q;
  logic [4:0] rd_row_q;
  logic       wait_q;
  logic [4:0] wait_row_q;
  logic       arrive_q;
  logic [4:0] arrive_row_q;
  logic       fill_arrive;
  logic       fill_done;
  logic       turn_arrival;

  assign rd_req = rd_req_q;
  assign rd_row = rd_row_q;
  assign rd_slot = act_slot_q;
  assign fill_arrive = arrive_q & (state_q == FILL);
  assign fill_done = fill_arrive & (arrive_row_q == 5'd8);
  assign turn_arrival = (arrive_row_q >= 5'd8) & ~arrive_row_q[0];
  assign release_last = arrive_q & (arrive_row_q == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req_q <= 1'b0;
      wait_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      rd_req_q <= start_sweep | ((state_q == FILL) & rd_req_q & (rd_row_q != 5'd8)) | (line_change & (dy_q != 5'(LAST_OFFSET - 1)));
      wait_q <= rd_req_q;
      arrive_q <= wait_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start_sweep) begin
      rd_row_q <= 5'd0;
    end else if (line_change) begin
      rd_row_q <= dy_q + 5'd9;
    end else if (rd_req_q) begin
      rd_row_q <= rd_row_q + 5'd1;
    end
    wait_row_q <= rd_row_q;
    arrive_row_q <= wait_row_q;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      dx_q <= 5'd0;
      dy_q <= 5'd0;
      pass_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_sweep) begin
            state_q <= FILL;
          end
        end
        FILL: begin
          if (fill_done) begin
            state_q <= SWEEP;
            dx_q <= 5'd0;
            dy_q <= 5'd0;
            pass_q <= 1'b0;
          end
        end
        default: begin
          if (PASSES > 1) begin
            pass_q <= ~pass_q;
          end
          if (rotate_left) begin
            dx_q <= dx_q + 5'd1;
          end
          if (rotate_right) begin
            dx_q <= dx_q - 5'd1;
          end
          if (line_change) begin
            dy_q <= dy_q + 5'd1;
          end
          if (sweep_done) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ACTIVE TEMPLATE
  logic signed [8:0] tmpl_q [8][8];         // [row][column]
  logic [5:0]        act_e_q;
  logic [27:0]       act_a_q;

  logic template_clk;

  ftm_clock_gate u_template_gate (
    .clk       (clk),
    .enable    (start_sweep),
    .scan_en   (scan_en),
    .gated_clk (template_clk)
  );

  always_ff @(posedge template_clk) begin
    if (start_sweep) begin
      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < 8; k++) begin
          tmpl_q[r][k] <= shadow_pixels_q[9 * (8 * r + k) +: 9];
        end
      end
      act_e_q <= shadow_e_q;
      act_a_q <= shadow_a_q;
    end
  end

  // The normalizer reads e and A for the whole sweep, so they change only once the fill is done
  // and the last offset of the previous sweep has left.
  always_ff @(posedge clk) begin
    if (fill_done) begin
      sweep_e <= act_e_q;
      sweep_a <= act_a_q;
    end
  end

  // WINDOW ROWS
  logic [255:0] win_row_q [8];
  logic [255:0] stage_row_q;

  logic window_clk;

  ftm_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (fill_arrive | line_change | rotate_left | rotate_right),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (fill_arrive | line_change) begin
      for (int r = 0; r < 7; r++) begin
        win_row_q[r] <= win_row_q[r+1];
      end
      win_row_q[7] <= stage_row_q;
    end else if (rotate_left) begin
      for (int r = 0; r < 8; r++) begin
        win_row_q[r] <= {win_row_q[r][7:0], win_row_q[r][255:8]};
      end
    end else if (rotate_right) begin
      for (int r = 0; r < 8; r++) begin
        win_row_q[r] <= {win_row_q[r][247:0], win_row_q[r][255:248]};
      end
    end
  end

  // A row that enters at the end of an even line is turned by 24 pixels, because the working rows
  // stand at dx = 24 there. Rows that enter at dx = 0 are stored as read.
  logic stage_clk;

  ftm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (arrive_q),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (arrive_q) begin
      stage_row_q <= turn_arrival ? {rd_data[191:0], rd_data[255:192]} : rd_data;
    end
  end

  // MULTIPLY
  logic signed [8:0]  mul_tmpl [ROWS][8];
  logic [7:0]         mul_pixel [ROWS][8];
  logic signed [16:0] prod_q [ROWS][8];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < 8; k++) begin
        mul_tmpl[r][k] = tmpl_q[r][k];
        mul_pixel[r][k] = win_row_q[r][8*k +: 8];
        if (PASSES > 1 && pass_q) begin
          mul_tmpl[r][k] = tmpl_q[(r + ROWS) % 8][k];
          mul_pixel[r][k] = win_row_q[(r + ROWS) % 8][8*k +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < 8; k++) begin
        prod_q[r][k] <= 17'(mul_tmpl[r][k] * $signed({1'b0, mul_pixel[r][k]}));
      end
    end
  end

  // ROW SUMS
  logic signed [19:0] row_sum_q [ROWS];
  logic signed [19:0] row_total [ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_total[r] = '0;
      for (int k = 0; k < 8; k++) begin
        row_total[r] = row_total[r] + 20'(prod_q[r][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      row_sum_q[r] <= row_total[r];
    end
  end

  // C
  logic signed [22:0] c_q;
  logic signed [22:0] c_total;
  logic               sum_pass_q;

  always_comb begin
    c_total = '0;
    for (int r = 0; r < ROWS; r++) begin
      c_total = c_total + 23'(row_sum_q[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (PASSES > 1 && sum_pass_q) begin
      c_q <= c_q + c_total;
    end else begin
      c_q <= c_total;
    end
  end

  assign off_c = c_q;

  // OFFSET CONTROL PIPELINE
  logic       mul_valid_q;
  logic       mul_first_q;
  logic       mul_last_q;
  logic       mul_bypass_q;
  logic       mul_pass_q;
  logic [4:0] mul_dx_q;
  logic [4:0] mul_dy_q;
  logic       sum_valid_q;
  logic       sum_first_q;
  logic       sum_last_q;
  logic       sum_bypass_q;
  logic [4:0] sum_dx_q;
  logic [4:0] sum_dy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid_q <= 1'b0;
      mul_first_q <= 1'b0;
      mul_last_q <= 1'b0;
      mul_bypass_q <= 1'b0;
      sum_valid_q <= 1'b0;
      sum_first_q <= 1'b0;
      sum_last_q <= 1'b0;
      sum_bypass_q <= 1'b0;
      off_valid <= 1'b0;
      off_first <= 1'b0;
      off_last <= 1'b0;
      off_bypass <= 1'b0;
    end else begin
      mul_valid_q <= step;
      mul_first_q <= step & (dx_q == 5'd0) & (dy_q == 5'd0);
      mul_last_q <= sweep_done;
      mul_bypass_q <= start_bypass;
      sum_valid_q <= mul_valid_q;
      sum_first_q <= mul_first_q;
      sum_last_q <= mul_last_q;
      sum_bypass_q <= mul_bypass_q;
      off_valid <= sum_valid_q;
      off_first <= sum_first_q;
      off_last <= sum_last_q;
      off_bypass <= sum_bypass_q;
    end
  end

  always_ff @(posedge clk) begin
    mul_pass_q <= pass_q;
    mul_dx_q <= dx_q;
    mul_dy_q <= dy_q;
    sum_pass_q <= mul_pass_q;
    sum_dx_q <= mul_dx_q;
    sum_dy_q <= mul_dy_q;
    off_dx <= sum_dx_q;
    off_dy <= sum_dy_q;
  end

  // WINDOW SUMS
  // Each move of the rows changes S1 and S2 by one column, or by one row at a line change. The
  // fill enters rows 0 to 7 through the same path, the first of them loading the sums. The select
  // happens in the cycle before the move, so four register stages put the sums of an offset in
  // s1_q and s2_q in the cycle its C is in c_q.
  logic [7:0]         enter_pixel [8];
  logic [7:0]         leave_pixel [8];
  logic               sum_step;
  logic               sum_load;
  logic [7:0]         s_enter_q [8];
  logic [7:0]         s_leave_q [8];
  logic               sa_valid_q;
  logic               sa_load_q;
  logic [14:0]        s_enter_sq_q [8];      // square without bit 1, which is always 0
  logic [14:0]        s_leave_sq_q [8];
  logic [15:0]        enter_square [8];
  logic [15:0]        leave_square [8];
  logic signed [11:0] s_delta1_b_q;
  logic               sb_valid_q;
  logic               sb_load_q;
  logic signed [11:0] s_delta1_c_q;
  logic signed [19:0] s_delta2_c_q;
  logic               sc_valid_q;
  logic               sc_load_q;
  logic [13:0]        s1_q;
  logic [21:0]        s2_q;
  logic signed [11:0] delta1;
  logic signed [19:0] delta2;

  assign sum_step = (fill_arrive & (arrive_row_q != 5'd0)) | rotate_left | rotate_right | line_change;
  assign sum_load = fill_arrive & (arrive_row_q == 5'd1);

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      if (rotate_left) begin
        enter_pixel[r] = win_row_q[r][71:64];
        leave_pixel[r] = win_row_q[r][7:0];
      end else if (rotate_right) begin
        enter_pixel[r] = win_row_q[r][255:248];
        leave_pixel[r] = win_row_q[r][63:56];
      end else begin
        enter_pixel[r] = stage_row_q[8*r +: 8];
        leave_pixel[r] = fill_arrive ? 8'd0 : win_row_q[0][8*r +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sa_valid_q <= 1'b0;
      sa_load_q <= 1'b0;
      sb_valid_q <= 1'b0;
      sb_load_q <= 1'b0;
      sc_valid_q <= 1'b0;
      sc_load_q <= 1'b0;
    end else begin
      sa_valid_q <= sum_step;
      sa_load_q <= sum_load;
      sb_valid_q <= sa_valid_q;
      sb_load_q <= sa_load_q;
      sc_valid_q <= sb_valid_q;
      sc_load_q <= sb_load_q;
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      enter_square[r] = s_enter_q[r] * s_enter_q[r];
      leave_square[r] = s_leave_q[r] * s_leave_q[r];
    end
  end

  always_comb begin
    delta1 = '0;
    for (int r = 0; r < 8; r++) begin
      delta1 = delta1 + $signed({4'd0, s_enter_q[r]}) - $signed({4'd0, s_leave_q[r]});
    end
    delta2 = '0;
    for (int r = 0; r < 8; r++) begin
      delta2 = delta2 + $signed({4'd0, s_enter_sq_q[r][14:1], 1'b0, s_enter_sq_q[r][0]})
                      - $signed({4'd0, s_leave_sq_q[r][14:1], 1'b0, s_leave_sq_q[r][0]});
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      s_enter_q[r] <= enter_pixel[r];
      s_leave_q[r] <= leave_pixel[r];
      s_enter_sq_q[r] <= {enter_square[r][15:2], enter_square[r][0]};
      s_leave_sq_q[r] <= {leave_square[r][15:2], leave_square[r][0]};
    end
    s_delta1_b_q <= delta1;
    s_delta1_c_q <= s_delta1_b_q;
    s_delta2_c_q <= delta2;
  end

  always_ff @(posedge clk) begin
    if (sc_valid_q) begin
      if (sc_load_q) begin
        s1_q <= 14'(s_delta1_c_q);
        s2_q <= 22'(s_delta2_c_q);
      end else begin
        s1_q <= s1_q + 14'(s_delta1_c_q);
        s2_q <= s2_q + 22'(s_delta2_c_q);
      end
    end
  end

  assign off_s1 = s1_q;
  assign off_s2 = s2_q;

  // CLOCK REQUEST
  assign wake = shadow_load | start | (state_q != IDLE)
              | rd_req_q | wait_q | arrive_q
              | mul_valid_q | sum_valid_q | off_valid
              | mul_bypass_q | sum_bypass_q | off_bypass
              | sa_valid_q | sb_valid_q | sc_valid_q
              | tok_valid | res_reserve | sweep_start | slot_release;

endmodule
