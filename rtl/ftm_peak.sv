// Peak unit: running maximum, parabolic fit, Mahalanobis gate and the result of each record.
module ftm_peak
  import ftm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // TOKENS FROM THE CORRELATOR
  input  logic               tok_valid,
  input  logic [255:0]       tok_word,
  input  logic [3:0]         tok_status,

  // SCORES FROM THE NORMALIZER
  input  logic               sc_valid,
  input  logic signed [15:0] sc_score,
  input  logic               sc_flat,
  input  logic [4:0]         sc_dx,
  input  logic [4:0]         sc_dy,
  input  logic               sc_first,
  input  logic               sc_last,
  input  logic               sc_bypass,

  // RESULTS TO THE FORMATTER
  output logic               res_valid,
  output logic [255:0]       res_data
);

  localparam int LAST_OFFSET = OFFSETS - 1;

  // TOKEN FIFO
  typedef struct packed {
    logic [3:0]         status;
    logic [15:0]        id;
    logic [2:0]         camera;
    logic [2:0]         flags;
    logic [15:0]        x;
    logic [15:0]        y;
    logic [23:0]        xx;
    logic signed [23:0] xy;
    logic [23:0]        yy;
    logic [1:0]         level;
    logic [15:0]        g2;
    logic signed [15:0] min_score;
    logic signed [15:0] origin_x;
    logic signed [15:0] origin_y;
  } token_t;

  token_t     tok_in;
  token_t     tok_q [4];                // tok_q[0] is the oldest
  token_t     head;
  logic [2:0] count_q;
  logic [2:0] taken_q;
  logic [2:0] wr_index;
  logic       head_ready;
  logic       take;
  logic       emit;

  assign tok_in.status = tok_status;
  assign tok_in.id = tok_word[19:4];
  assign tok_in.camera = tok_word[22:20];
  assign tok_in.flags = tok_word[27:25];
  assign tok_in.x = tok_word[43:28];
  assign tok_in.y = tok_word[59:44];
  assign tok_in.xx = tok_word[83:60];
  assign tok_in.xy = tok_word[107:84];
  assign tok_in.level = tok_word[110:109];
  assign tok_in.yy = tok_word[151:128];
  assign tok_in.g2 = tok_word[167:152];
  assign tok_in.min_score = tok_word[183:168];
  assign tok_in.origin_x = tok_word[199:184];
  assign tok_in.origin_y = tok_word[215:200];

  // A record is taken when its first score or its bypass marker arrives, and leaves with its
  // result. The FIFO shifts on every result, so the record under work always sits in tok_q[0]
  // and no read multiplexer lies on the fit and gate paths.
  assign take = (sc_valid & sc_first) | sc_bypass;
  assign head = tok_q[0];
  assign head_ready = (taken_q != 3'd0);
  assign wr_index = emit ? count_q - 3'd1 : count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      taken_q <= '0;
    end else begin
      count_q <= count_q + 3'(tok_valid) - 3'(emit);
      taken_q <= taken_q + 3'(take) - 3'(emit);
    end
  end

  logic token_clk;

  ftm_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (emit | tok_valid),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (emit) begin
        tok_q[k] <= tok_q[k+1];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (tok_valid && wr_index == 3'(k)) begin
        tok_q[k] <= tok_in;
      end
    end
  end

  // RUNNING MAXIMUM AND NEIGHBOURS
  logic signed [15:0] line_q [OFFSETS];     // scores of the previous line by dx
  logic signed [15:0] prev_score_q;
  logic signed [15:0] max_score_q;
  logic [4:0]         max_dx_q;
  logic [4:0]         max_dy_q;
  logic               max_flat_q;
  logic signed [15:0] left_q;
  logic signed [15:0] right_q;
  logic signed [15:0] up_q;
  logic signed [15:0] down_q;
  logic               new_max;
  logic signed [15:0] max_score_d;
  logic [4:0]         max_dx_d;
  logic [4:0]         max_dy_d;
  logic               max_flat_d;
  logic signed [15:0] left_d;
  logic signed [15:0] right_d;
  logic signed [15:0] up_d;
  logic signed [15:0] down_d;
  logic signed [15:0] line_above;

  always_comb begin
    line_above = '0;
    for (int k = 0; k < OFFSETS; k++) begin
      if (sc_dx == 5'(k)) begin
        line_above = line_q[k];
      end
    end
  end

  assign new_max = sc_valid & (sc_first | (sc_score > max_score_q));

  // The neighbour already passed on this line is the previous score, the other one is caught
  // when it arrives.
  always_comb begin
    max_score_d = max_score_q;
    max_dx_d = max_dx_q;
    max_dy_d = max_dy_q;
    max_flat_d = max_flat_q;
    left_d = left_q;
    right_d = right_q;
    up_d = up_q;
    down_d = down_q;
    if (new_max) begin
      max_score_d = sc_score;
      max_dx_d = sc_dx;
      max_dy_d = sc_dy;
      max_flat_d = sc_flat;
      up_d = line_above;
      if (sc_dy[0]) begin
        right_d = prev_score_q;
      end else begin
        left_d = prev_score_q;
      end
    end else if (sc_valid) begin
      if (sc_dy == max_dy_q && sc_dx == max_dx_q + 5'd1) begin
        right_d = sc_score;
      end
      if (sc_dy == max_dy_q && sc_dx + 5'd1 == max_dx_q) begin
        left_d = sc_score;
      end
      if (sc_dy == max_dy_q + 5'd1 && sc_dx == max_dx_q) begin
        down_d = sc_score;
      end
    end
  end

  always_ff @(posedge clk) begin
    max_score_q <= max_score_d;
    max_dx_q <= max_dx_d;
    max_dy_q <= max_dy_d;
    max_flat_q <= max_flat_d;
    left_q <= left_d;
    right_q <= right_d;
    up_q <= up_d;
    down_q <= down_d;
    if (sc_valid) begin
      prev_score_q <= sc_score;
    end
  end

  // Each entry of the line takes one score in OFFSETS, so each has a gate of its own
  for (genvar k = 0; k < OFFSETS; k++) begin : g_line
    logic signed [15:0] score;
    logic               entry_load;
    logic               entry_clk;

    assign entry_load = sc_valid & (sc_dx == 5'(k));

    ftm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        score <= sc_score;
      end
    end

    assign line_q[k] = score;
  end

  // SNAPSHOT AT THE END OF A SWEEP
  // The copy is taken in the cycle after the last score, from the registers, to keep it off the
  // compare and select path.
  logic               snap_full_q;
  logic               snap_load_q;
  logic signed [15:0] snap_score_q;
  logic [4:0]         snap_dx_q;
  logic [4:0]         snap_dy_q;
  logic               snap_flat_q;
  logic signed [15:0] snap_left_q;
  logic signed [15:0] snap_right_q;
  logic signed [15:0] snap_up_q;
  logic signed [15:0] snap_down_q;
  logic               emit_swept;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_load_q <= 1'b0;
      snap_full_q <= 1'b0;
    end else begin
      snap_load_q <= sc_valid & sc_last;
      if (snap_load_q) begin
        snap_full_q <= 1'b1;
      end else if (emit_swept) begin
        snap_full_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_load_q) begin
      snap_score_q <= max_score_q;
      snap_dx_q <= max_dx_q;
      snap_dy_q <= max_dy_q;
      snap_flat_q <= max_flat_q;
      snap_left_q <= left_q;
      snap_right_q <= right_q;
      snap_up_q <= up_q;
      snap_down_q <= down_q;
    end
  end

  // SEQUENCER
  // PRECOMPUTE forms det and g2*det of the covariance while the sweep runs. FIT runs the checks,
  // the fit and the gate once the snapshot is there, steps as listed at the multiplier.
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_PRECOMPUTE,
    SEQ_WAIT,
    SEQ_FIT
  } seq_t;

  seq_t       seq_q;
  logic [4:0] step_q;
  logic [3:0] fit_status_q;
  logic       gate_fail;
  logic       emit_bypass;
  logic       emit_early;
  logic       emit_gate;

  localparam logic [4:0] PRE_LAST = 5'd10;
  localparam logic [4:0] FIT_GATE = 5'd16;

  assign emit_bypass = (seq_q == SEQ_IDLE) & head_ready & (head.status != ST_TRACKED);
  assign emit_early = (seq_q == SEQ_FIT) & (step_q == 5'd0) & (fit_status_q != ST_TRACKED);
  assign emit_gate = (seq_q == SEQ_FIT) & (step_q == FIT_GATE);
  assign emit_swept = emit_early | emit_gate;
  assign emit = emit_bypass | emit_swept;

  seq_t       seq_d;
  logic [4:0] step_d;

  always_comb begin
    seq_d = seq_q;
    step_d = step_q + 5'd1;
    case (seq_q)
      SEQ_IDLE: begin
        step_d = '0;
        if (head_ready & (head.status == ST_TRACKED)) begin
          seq_d = SEQ_PRECOMPUTE;
        end
      end
      SEQ_PRECOMPUTE: begin
        if (step_q == PRE_LAST) begin
          seq_d = SEQ_WAIT;
        end
      end
      SEQ_WAIT: begin
        step_d = '0;
        if (snap_full_q) begin
          seq_d = SEQ_FIT;
        end
      end
      default: begin
        if (emit_swept) begin
          seq_d = SEQ_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_q <= SEQ_IDLE;
      step_q <= '0;
    end else begin
      seq_q <= seq_d;
      step_q <= step_d;
    end
  end

  // CHECKS AND FIT SETUP
  logic               border;
  logic signed [19:0] num_x_q;
  logic signed [19:0] num_y_q;
  logic signed [18:0] den_x_q;
  logic signed [18:0] den_y_q;
  logic               fit_begin;

  assign fit_begin = (seq_q == SEQ_WAIT) & snap_full_q;
  assign border = (snap_dx_q == 5'd0) | (snap_dx_q == 5'(LAST_OFFSET)) | (snap_dy_q == 5'd0) | (snap_dy_q == 5'(LAST_OFFSET));

  always_ff @(posedge clk) begin
    if (fit_begin) begin
      if (snap_flat_q) begin
        fit_status_q <= ST_FLAT_WINDOW;
      end else if (border) begin
        fit_status_q <= ST_BORDER;
      end else if (snap_score_q < head.min_score) begin
        fit_status_q <= ST_LOW_SCORE;
      end else begin
        fit_status_q <= ST_TRACKED;
      end
      num_x_q <= 20'(snap_left_q - snap_right_q) <<< 3;
      num_y_q <= 20'(snap_up_q - snap_down_q) <<< 3;
      den_x_q <= 19'(snap_left_q) + 19'(snap_right_q) - (19'(snap_score_q) <<< 1);
      den_y_q <= 19'(snap_up_q) + 19'(snap_down_q) - (19'(snap_score_q) <<< 1);
    end
  end

  // DIVIDERS
  // rha(n, d) is floor((2|n| + |d|) / 2|d|) with the sign of n/d. Because s0 is the maximum the
  // quotient is at most 8, so four restoring steps are enough.
  logic [21:0] rem_x_q;
  logic [21:0] rem_y_q;
  logic [21:0] div_x_q;
  logic [21:0] div_y_q;
  logic [3:0]  quo_x_q;
  logic [3:0]  quo_y_q;
  logic        neg_x_q;
  logic        neg_y_q;
  logic        zero_x_q;
  logic        zero_y_q;
  logic [19:0] num_x_abs;
  logic [19:0] num_y_abs;
  logic [18:0] den_x_abs;
  logic [18:0] den_y_abs;
  logic        div_setup;
  logic        div_step;

  assign num_x_abs = num_x_q[19] ? 20'(-num_x_q) : 20'(num_x_q);
  assign num_y_abs = num_y_q[19] ? 20'(-num_y_q) : 20'(num_y_q);
  assign den_x_abs = den_x_q[18] ? 19'(-den_x_q) : 19'(den_x_q);
  assign den_y_abs = den_y_q[18] ? 19'(-den_y_q) : 19'(den_y_q);
  assign div_setup = (seq_q == SEQ_FIT) & (step_q == 5'd0);
  assign div_step = (seq_q == SEQ_FIT) & (step_q >= 5'd1) & (step_q <= 5'd4);

  always_ff @(posedge clk) begin
    if (div_setup) begin
      rem_x_q <= {1'b0, num_x_abs, 1'b0} + 22'(den_x_abs);
      rem_y_q <= {1'b0, num_y_abs, 1'b0} + 22'(den_y_abs);
      div_x_q <= {den_x_abs[17:0], 4'd0};
      div_y_q <= {den_y_abs[17:0], 4'd0};
      quo_x_q <= '0;
      quo_y_q <= '0;
      neg_x_q <= num_x_q[19] ^ den_x_q[18];
      neg_y_q <= num_y_q[19] ^ den_y_q[18];
      zero_x_q <= (den_x_q == '0);
      zero_y_q <= (den_y_q == '0);
    end else if (div_step) begin
      if (rem_x_q >= div_x_q) begin
        rem_x_q <= rem_x_q - div_x_q;
      end
      if (rem_y_q >= div_y_q) begin
        rem_y_q <= rem_y_q - div_y_q;
      end
      quo_x_q <= {quo_x_q[2:0], rem_x_q >= div_x_q};
      quo_y_q <= {quo_y_q[2:0], rem_y_q >= div_y_q};
      div_x_q <= div_x_q >> 1;
      div_y_q <= div_y_q >> 1;
    end
  end

  // MEASURED POSITION
  logic signed [4:0]  frac_x;
  logic signed [4:0]  frac_y;
  logic signed [21:0] pos_x_q;
  logic signed [21:0] pos_y_q;
  logic signed [24:0] pos_x_scaled;
  logic signed [24:0] pos_y_scaled;
  logic [15:0]        meas_x;
  logic [15:0]        meas_y;
  logic [15:0]        meas_x_q;
  logic [15:0]        meas_y_q;
  logic signed [17:0] err_x_q;
  logic signed [17:0] err_y_q;

  assign frac_x = zero_x_q ? 5'sd0 : (neg_x_q ? -$signed({1'b0, quo_x_q}) : $signed({1'b0, quo_x_q}));
  assign frac_y = zero_y_q ? 5'sd0 : (neg_y_q ? -$signed({1'b0, quo_y_q}) : $signed({1'b0, quo_y_q}));
  assign pos_x_scaled = 25'(pos_x_q) <<< head.level;
  assign pos_y_scaled = 25'(pos_y_q) <<< head.level;
  assign meas_x = pos_x_scaled[24] ? 16'd0 : ((pos_x_scaled > 25'sd65535) ? 16'hffff : pos_x_scaled[15:0]);
  assign meas_y = pos_y_scaled[24] ? 16'd0 : ((pos_y_scaled > 25'sd65535) ? 16'hffff : pos_y_scaled[15:0]);

  always_ff @(posedge clk) begin
    if ((seq_q == SEQ_FIT) & (step_q == 5'd5)) begin
      pos_x_q <= ((22'(head.origin_x) + 22'($signed({1'b0, snap_dx_q}))) <<< 4) + 22'sd56 + 22'(frac_x);
      pos_y_q <= ((22'(head.origin_y) + 22'($signed({1'b0, snap_dy_q}))) <<< 4) + 22'sd56 + 22'(frac_y);
    end
    if ((seq_q == SEQ_FIT) & (step_q == 5'd6)) begin
      meas_x_q <= meas_x;
      meas_y_q <= meas_y;
      err_x_q <= $signed({2'b0, meas_x}) - $signed({2'b0, head.x});
      err_y_q <= $signed({2'b0, meas_y}) - $signed({2'b0, head.y});
    end
  end

  // SHARED MULTIPLIER
  // A 42-bit by 18-bit signed product in two stages, the first split into three 14-bit slices.
  //   precompute: 0 yy*xx[11:0], 1 yy*xx[23:12], 2 xy*xy[11:0], 3 xy*xy[23:12],
  //               6 g2*det[23:0], 7 g2*det[49:24]
  //   fit:        7 yy*ex, 8 xy*ey, 9 xx*ey, 10 xy*ex, 11 u*ex, 13 v*ey
  // A product issued in step n can be added in step n+2.
  logic signed [41:0] mul_a;
  logic signed [17:0] mul_b;
  logic signed [32:0] mul_pp0_q;
  logic signed [32:0] mul_pp1_q;
  logic signed [31:0] mul_pp2_q;
  logic signed [59:0] mul_p_q;
  logic signed [67:0] acc_q;
  logic signed [67:0] g2det_q;
  logic signed [67:0] acc_term;
  logic               precompute;
  logic               fit;

  assign precompute = (seq_q == SEQ_PRECOMPUTE);
  assign fit = (seq_q == SEQ_FIT);

  // Operand selects, one-hot, are decoded from the next step and registered, which keeps the
  // step decode off the multiplier path.
  localparam int A_YY = 0;
  localparam int A_XY = 1;
  localparam int A_XX = 2;
  localparam int A_DET_LOW = 3;
  localparam int A_DET_HIGH = 4;
  localparam int A_ACC = 5;
  localparam int B_XX_LOW = 0;
  localparam int B_XX_HIGH = 1;
  localparam int B_XY_LOW = 2;
  localparam int B_XY_HIGH = 3;
  localparam int B_G2 = 4;
  localparam int B_ERR_X = 5;
  localparam int B_ERR_Y = 6;

  logic [5:0] a_sel_d;
  logic [6:0] b_sel_d;
  logic [5:0] a_sel_q;
  logic [6:0] b_sel_q;

  always_comb begin
    a_sel_d = '0;
    b_sel_d = '0;
    if (seq_d == SEQ_PRECOMPUTE) begin
      case (step_d)
        5'd0: begin
          a_sel_d[A_YY] = 1'b1;
          b_sel_d[B_XX_LOW] = 1'b1;
        end
        5'd1: begin
          a_sel_d[A_YY] = 1'b1;
          b_sel_d[B_XX_HIGH] = 1'b1;
        end
        5'd2: begin
          a_sel_d[A_XY] = 1'b1;
          b_sel_d[B_XY_LOW] = 1'b1;
        end
        5'd3: begin
          a_sel_d[A_XY] = 1'b1;
          b_sel_d[B_XY_HIGH] = 1'b1;
        end
        5'd6: begin
          a_sel_d[A_DET_LOW] = 1'b1;
          b_sel_d[B_G2] = 1'b1;
        end
        5'd7: begin
          a_sel_d[A_DET_HIGH] = 1'b1;
          b_sel_d[B_G2] = 1'b1;
        end
        default: ;
      endcase
    end else if (seq_d == SEQ_FIT) begin
      case (step_d)
        5'd7: begin
          a_sel_d[A_YY] = 1'b1;
          b_sel_d[B_ERR_X] = 1'b1;
        end
        5'd8: begin
          a_sel_d[A_XY] = 1'b1;
          b_sel_d[B_ERR_Y] = 1'b1;
        end
        5'd9: begin
          a_sel_d[A_XX] = 1'b1;
          b_sel_d[B_ERR_Y] = 1'b1;
        end
        5'd10: begin
          a_sel_d[A_XY] = 1'b1;
          b_sel_d[B_ERR_X] = 1'b1;
        end
        5'd11: begin
          a_sel_d[A_ACC] = 1'b1;
          b_sel_d[B_ERR_X] = 1'b1;
        end
        5'd13: begin
          a_sel_d[A_ACC] = 1'b1;
          b_sel_d[B_ERR_Y] = 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_sel_q <= '0;
      b_sel_q <= '0;
    end else begin
      a_sel_q <= a_sel_d;
      b_sel_q <= b_sel_d;
    end
  end

  assign mul_a = ({42{a_sel_q[A_YY]}} & 42'($signed({1'b0, head.yy})))
               | ({42{a_sel_q[A_XY]}} & 42'(head.xy))
               | ({42{a_sel_q[A_XX]}} & 42'($signed({1'b0, head.xx})))
               | ({42{a_sel_q[A_DET_LOW]}} & 42'($signed({1'b0, acc_q[23:0]})))
               | ({42{a_sel_q[A_DET_HIGH]}} & 42'($signed(acc_q[49:24])))
               | ({42{a_sel_q[A_ACC]}} & acc_q[41:0]);

  assign mul_b = ({18{b_sel_q[B_XX_LOW]}} & 18'($signed({1'b0, head.xx[11:0]})))
               | ({18{b_sel_q[B_XX_HIGH]}} & 18'($signed({1'b0, head.xx[23:12]})))
               | ({18{b_sel_q[B_XY_LOW]}} & 18'($signed({1'b0, head.xy[11:0]})))
               | ({18{b_sel_q[B_XY_HIGH]}} & 18'($signed(head.xy[23:12])))
               | ({18{b_sel_q[B_G2]}} & 18'($signed({1'b0, head.g2})))
               | ({18{b_sel_q[B_ERR_X]}} & err_x_q)
               | ({18{b_sel_q[B_ERR_Y]}} & err_y_q);

  always_ff @(posedge clk) begin
    mul_pp0_q <= $signed({1'b0, mul_a[13:0]}) * mul_b;
    mul_pp1_q <= $signed({1'b0, mul_a[27:14]}) * mul_b;
    mul_pp2_q <= $signed(mul_a[41:28]) * mul_b;
    mul_p_q <= (60'(mul_pp2_q) <<< 28) + (60'(mul_pp1_q) <<< 14) + 60'(mul_pp0_q);
  end

  // ACCUMULATOR
  typedef enum logic [1:0] {
    ACC_HOLD,
    ACC_LOAD,
    ACC_ADD,
    ACC_SUB
  } acc_op_t;

  acc_op_t    acc_op;
  logic [4:0] acc_shift;

  always_comb begin
    acc_op = ACC_HOLD;
    acc_shift = 5'd0;
    if (precompute) begin
      case (step_q)
        5'd2: acc_op = ACC_LOAD;
        5'd3: begin
          acc_op = ACC_ADD;
          acc_shift = 5'd12;
        end
        5'd4: acc_op = ACC_SUB;
        5'd5: begin
          acc_op = ACC_SUB;
          acc_shift = 5'd12;
        end
        5'd8: acc_op = ACC_LOAD;
        5'd9: begin
          acc_op = ACC_ADD;
          acc_shift = 5'd24;
        end
        default: ;
      endcase
    end else if (fit) begin
      case (step_q)
        5'd9: acc_op = ACC_LOAD;
        5'd10: acc_op = ACC_SUB;
        5'd11: acc_op = ACC_LOAD;
        5'd12: acc_op = ACC_SUB;
        5'd13: acc_op = ACC_LOAD;
        5'd15: acc_op = ACC_ADD;
        default: ;
      endcase
    end
  end

  assign acc_term = 68'(mul_p_q) <<< acc_shift;

  always_ff @(posedge clk) begin
    case (acc_op)
      ACC_LOAD: acc_q <= acc_term;
      ACC_ADD: acc_q <= acc_q + acc_term;
      ACC_SUB: acc_q <= acc_q - acc_term;
      default: ;
    endcase
    if (precompute & (step_q == PRE_LAST)) begin
      g2det_q <= acc_q;
    end
  end

  // GATE
  // The products are wider than any one register, so u = yy ex - xy ey and v = xx ey - xy ex
  // are formed first and lhs = u ex + v ey.
  assign gate_fail = (acc_q <<< 8) > g2det_q;

  // RESULT
  logic [3:0]  res_status;
  logic        res_measured;
  logic [15:0] res_x;
  logic [15:0] res_y;
  logic [1:0]  res_level;
  logic [15:0] res_score;
  logic [4:0]  res_dx;
  logic [4:0]  res_dy;

  always_comb begin
    if (emit_bypass) begin
      res_status = head.status;
    end else if (emit_early) begin
      res_status = fit_status_q;
    end else begin
      res_status = gate_fail ? ST_GATE : ST_TRACKED;
    end
    res_measured = emit_gate & ~gate_fail;
    res_x = res_measured ? meas_x_q : head.x;
    res_y = res_measured ? meas_y_q : head.y;
    res_level = (res_status == ST_NO_LEVEL) ? 2'd0 : head.level;
    res_score = emit_bypass ? 16'd0 : snap_score_q;
    res_dx = emit_bypass ? 5'd0 : snap_dx_q;
    res_dy = emit_bypass ? 5'd0 : snap_dy_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= emit;
    end
  end

  logic [85:0] res_beat0_q;
  logic [71:0] res_beat1_q;

  always_ff @(posedge clk) begin
    if (emit) begin
      res_beat0_q[15:0] <= head.id;
      res_beat0_q[19:16] <= res_status;
      res_beat0_q[21:20] <= res_level;
      res_beat0_q[24:22] <= head.camera;
      res_beat0_q[27:25] <= head.flags;
      res_beat0_q[43:28] <= res_x;
      res_beat0_q[59:44] <= res_y;
      res_beat0_q[75:60] <= res_score;
      res_beat0_q[80:76] <= res_dx;
      res_beat0_q[85:81] <= res_dy;
      res_beat1_q[23:0] <= head.xx;
      res_beat1_q[47:24] <= head.xy;
      res_beat1_q[71:48] <= head.yy;
    end
  end

  // Reserved bits of both beats are 0
  assign res_data = {56'd0, res_beat1_q, 42'd0, res_beat0_q};

endmodule
