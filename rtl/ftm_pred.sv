// Predictor: maps a record through its homography, propagates the covariance and requests a window.
module ftm_pred (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,    // one edge ahead of rst
  output logic         wake,

  // RECORD QUEUE
  input  logic         pred_avail,
  output logic         pred_rd_req,
  input  logic         pred_rd_valid,
  input  logic [255:0] pred_rd_data,
  output logic         pred_wb_req,
  output logic [255:0] pred_wb_data,
  input  logic         pred_wb_done,

  // WINDOW SLOTS
  input  logic         slot_free_valid,
  input  logic [3:0]   slot_free_id,
  output logic         slot_alloc,

  // WINDOW REQUEST
  output logic [63:0]  win_req_data,
  output logic         win_req_valid,
  input  logic         win_req_ready,

  // BANK READ
  output logic         hom_bank,
  output logic [2:0]   hom_camera,
  output logic [3:0]   hom_index,
  input  logic [47:0]  hom_entry,
  input  logic [15:0]  hom_g2,
  input  logic [23:0]  hom_noise,
  input  logic [15:0]  hom_min_score,
  input  logic [12:0]  hom_width,
  input  logic [12:0]  hom_height
);

  // CONSTANTS
  localparam logic signed [69:0] W_FLOOR = 70'sd1 <<< 24;   // smallest divisor, 2^-12 in units of 2^-36
  localparam logic [39:0] LEVEL0_LIMIT = 40'd144 << 16;
  localparam logic [39:0] LEVEL1_LIMIT = 40'd576 << 16;
  localparam logic [39:0] LEVEL2_LIMIT = 40'd2304 << 16;
  localparam logic [39:0] LEVEL3_LIMIT = 40'd9216 << 16;

  // STEP FIELDS
  localparam logic       MUL   = 1'b0;
  localparam logic       DIV   = 1'b1;
  localparam logic       GO    = 1'b0;
  localparam logic       HOLD  = 1'b1;         // issue only on an empty pipeline
  localparam logic [1:0] MID   = 2'b00;        // {first, last}
  localparam logic [1:0] LAST  = 2'b01;
  localparam logic [1:0] FIRST = 2'b10;
  localparam logic [1:0] ONLY  = 2'b11;
  localparam logic       ADD   = 1'b0;
  localparam logic       SUB   = 1'b1;
  localparam logic       NEXT  = 1'b0;
  localparam logic       STOP  = 1'b1;

  // OPERAND A CODES
  localparam logic [3:0] A_H    = 4'd0;        // homography entry of the index field
  localparam logic [3:0] A_SXX  = 4'd1;
  localparam logic [3:0] A_SXY  = 4'd2;
  localparam logic [3:0] A_SYY  = 4'd3;
  localparam logic [3:0] A_A00  = 4'd4;
  localparam logic [3:0] A_A01  = 4'd5;
  localparam logic [3:0] A_A10  = 4'd6;
  localparam logic [3:0] A_A11  = 4'd7;
  localparam logic [3:0] A_SMAX = 4'd8;        // larger of the new xx and yy

  // OPERAND B CODES
  localparam logic [3:0] B_X   = 4'd0;
  localparam logic [3:0] B_Y   = 4'd1;
  localparam logic [3:0] B_K16 = 4'd2;
  localparam logic [3:0] B_XP  = 4'd3;
  localparam logic [3:0] B_YP  = 4'd4;
  localparam logic [3:0] B_J00 = 4'd5;
  localparam logic [3:0] B_J01 = 4'd6;
  localparam logic [3:0] B_J10 = 4'd7;
  localparam logic [3:0] B_J11 = 4'd8;
  localparam logic [3:0] B_G2  = 4'd9;

  // DESTINATION CODES
  localparam logic [3:0] D_ACC    = 4'd0;      // stays in the accumulator for a division
  localparam logic [3:0] D_W      = 4'd1;
  localparam logic [3:0] D_A00    = 4'd2;
  localparam logic [3:0] D_A01    = 4'd3;
  localparam logic [3:0] D_A10    = 4'd4;
  localparam logic [3:0] D_A11    = 4'd5;
  localparam logic [3:0] D_SXX    = 4'd6;
  localparam logic [3:0] D_SXY    = 4'd7;
  localparam logic [3:0] D_SYY    = 4'd8;
  localparam logic [3:0] D_SPREAD = 4'd9;
  localparam logic [3:0] D_XP     = 4'd10;
  localparam logic [3:0] D_YP     = 4'd11;
  localparam logic [3:0] D_J00    = 4'd12;
  localparam logic [3:0] D_J01    = 4'd13;
  localparam logic [3:0] D_J10    = 4'd14;
  localparam logic [3:0] D_J11    = 4'd15;

  typedef struct packed {
    logic       kind;
    logic       hold;
    logic [1:0] position;
    logic       negate;
    logic [3:0] a;
    logic [3:0] index;
    logic [3:0] b;
    logic [3:0] dest;
    logic       flow;
  } step_t;

  // STATES
  localparam logic [3:0] IDLE   = 4'd0;
  localparam logic [3:0] READ   = 4'd1;
  localparam logic [3:0] RUN    = 4'd2;
  localparam logic [3:0] DRAIN  = 4'd3;
  localparam logic [3:0] LEVEL  = 4'd4;
  localparam logic [3:0] ORIGIN = 4'd5;
  localparam logic [3:0] ALLOC  = 4'd6;
  localparam logic [3:0] WRITE  = 4'd7;
  localparam logic [3:0] GUARD  = 4'd8;

  logic [3:0] state;
  logic [5:0] pc;
  step_t      step;
  logic       lost;
  logic       outside;

  // PROGRAM
  always_comb begin
    case (pc)
      // w, then u and x'
      6'd0:    step = {MUL, GO,   FIRST, ADD, A_H,    4'd6, B_X,   D_W,      NEXT};
      6'd1:    step = {MUL, GO,   MID,   ADD, A_H,    4'd7, B_Y,   D_W,      NEXT};
      6'd2:    step = {MUL, GO,   LAST,  ADD, A_H,    4'd8, B_K16, D_W,      NEXT};
      6'd3:    step = {MUL, GO,   FIRST, ADD, A_H,    4'd0, B_X,   D_ACC,    NEXT};
      6'd4:    step = {MUL, GO,   MID,   ADD, A_H,    4'd1, B_Y,   D_ACC,    NEXT};
      6'd5:    step = {MUL, GO,   LAST,  ADD, A_H,    4'd2, B_K16, D_ACC,    NEXT};
      6'd6:    step = {DIV, HOLD, ONLY,  ADD, A_H,    4'd0, B_X,   D_XP,     NEXT};

      // v and y'
      6'd7:    step = {MUL, GO,   FIRST, ADD, A_H,    4'd3, B_X,   D_ACC,    NEXT};
      6'd8:    step = {MUL, GO,   MID,   ADD, A_H,    4'd4, B_Y,   D_ACC,    NEXT};
      6'd9:    step = {MUL, GO,   LAST,  ADD, A_H,    4'd5, B_K16, D_ACC,    NEXT};
      6'd10:   step = {DIV, HOLD, ONLY,  ADD, A_H,    4'd0, B_X,   D_YP,     NEXT};

      // Jacobian
      6'd11:   step = {MUL, GO,   FIRST, ADD, A_H,    4'd0, B_K16, D_ACC,    NEXT};
      6'd12:   step = {MUL, GO,   LAST,  SUB, A_H,    4'd6, B_XP,  D_ACC,    NEXT};
      6'd13:   step = {DIV, HOLD, ONLY,  ADD, A_H,    4'd0, B_X,   D_J00,    NEXT};
      6'd14:   step = {MUL, GO,   FIRST, ADD, A_H,    4'd1, B_K16, D_ACC,    NEXT};
      6'd15:   step = {MUL, GO,   LAST,  SUB, A_H,    4'd7, B_XP,  D_ACC,    NEXT};
      6'd16:   step = {DIV, HOLD, ONLY,  ADD, A_H,    4'd0, B_X,   D_J01,    NEXT};
      6'd17:   step = {MUL, GO,   FIRST, ADD, A_H,    4'd3, B_K16, D_ACC,    NEXT};
      6'd18:   step = {MUL, GO,   LAST,  SUB, A_H,    4'd6, B_YP,  D_ACC,    NEXT};
      6'd19:   step = {DIV, HOLD, ONLY,  ADD, A_H,    4'd0, B_X,   D_J10,    NEXT};
      6'd20:   step = {MUL, GO,   FIRST, ADD, A_H,    4'd4, B_K16, D_ACC,    NEXT};
      6'd21:   step = {MUL, GO,   LAST,  SUB, A_H,    4'd7, B_YP,  D_ACC,    NEXT};
      6'd22:   step = {DIV, HOLD, ONLY,  ADD, A_H,    4'd0, B_X,   D_J11,    NEXT};

      // J S
      6'd23:   step = {MUL, GO,   FIRST, ADD, A_SXX,  4'd0, B_J00, D_A00,    NEXT};
      6'd24:   step = {MUL, GO,   LAST,  ADD, A_SXY,  4'd0, B_J01, D_A00,    NEXT};
      6'd25:   step = {MUL, GO,   FIRST, ADD, A_SXY,  4'd0, B_J00, D_A01,    NEXT};
      6'd26:   step = {MUL, GO,   LAST,  ADD, A_SYY,  4'd0, B_J01, D_A01,    NEXT};
      6'd27:   step = {MUL, GO,   FIRST, ADD, A_SXX,  4'd0, B_J10, D_A10,    NEXT};
      6'd28:   step = {MUL, GO,   LAST,  ADD, A_SXY,  4'd0, B_J11, D_A10,    NEXT};
      6'd29:   step = {MUL, GO,   FIRST, ADD, A_SXY,  4'd0, B_J10, D_A11,    NEXT};
      6'd30:   step = {MUL, GO,   LAST,  ADD, A_SYY,  4'd0, B_J11, D_A11,    NEXT};

      // (J S) J^T + q I
      6'd31:   step = {MUL, HOLD, FIRST, ADD, A_A00,  4'd0, B_J00, D_SXX,    NEXT};
      6'd32:   step = {MUL, GO,   LAST,  ADD, A_A01,  4'd0, B_J01, D_SXX,    NEXT};
      6'd33:   step = {MUL, GO,   FIRST, ADD, A_A00,  4'd0, B_J10, D_SXY,    NEXT};
      6'd34:   step = {MUL, GO,   LAST,  ADD, A_A01,  4'd0, B_J11, D_SXY,    NEXT};
      6'd35:   step = {MUL, GO,   FIRST, ADD, A_A10,  4'd0, B_J10, D_SYY,    NEXT};
      6'd36:   step = {MUL, GO,   LAST,  ADD, A_A11,  4'd0, B_J11, D_SYY,    NEXT};

      // level test
      6'd37:   step = {MUL, HOLD, ONLY,  ADD, A_SMAX, 4'd0, B_G2,  D_SPREAD, STOP};
      default: step = {MUL, HOLD, ONLY,  ADD, A_SMAX, 4'd0, B_G2,  D_SPREAD, STOP};
    endcase
  end

  // RECORD FIELDS
  logic [27:0]        record_head;
  logic [31:0]        record_tail;
  logic               parity;
  logic [2:0]         camera;
  logic [15:0]        x;
  logic [15:0]        y;
  logic [23:0]        xx;
  logic signed [23:0] xy;
  logic [23:0]        yy;

  always_ff @(posedge clk) begin
    if ((state == READ) & pred_rd_valid) begin
      record_head <= pred_rd_data[27:0];
      record_tail <= pred_rd_data[255:224];
      parity      <= pred_rd_data[127];
      camera      <= (pred_rd_data[22:20] > 3'd5) ? 3'd5 : pred_rd_data[22:20];
      x           <= pred_rd_data[43:28];
      y           <= pred_rd_data[59:44];
      xx          <= pred_rd_data[83:60];
      xy          <= pred_rd_data[107:84];
      yy          <= pred_rd_data[151:128];
    end
  end

  assign hom_bank   = parity;
  assign hom_camera = camera;

  // HOMOGRAPHY ENTRY
  // The index and the entry are both registered so that the bank read has a
  // cycle to itself. A step that reads H therefore waits two cycles after the
  // program moves.
  logic signed [47:0] h_entry;
  logic [1:0]         h_age;

  always_ff @(posedge clk) begin
    hom_index <= step.index;
    h_entry   <= hom_entry;
  end

  // SEQUENCER
  logic               mac_idle;
  logic               issue;
  logic               divide_start;
  logic               divide_busy;
  logic               divide_done;
  logic signed [17:0] quotient;
  logic               quotient_below;
  logic               quotient_above;
  logic               advance;

  assign issue        = (state == RUN) & (step.kind == MUL) & (~step.hold | mac_idle)
                        & ((step.a != A_H) | (h_age == 2'd2));
  assign divide_start = (state == RUN) & (step.kind == DIV) & mac_idle & ~divide_busy & ~divide_done;
  assign advance      = (issue & (step.flow == NEXT)) | divide_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_age <= 2'd0;
    end else if ((state != RUN) | advance) begin
      h_age <= 2'd0;
    end else if (h_age != 2'd2) begin
      h_age <= h_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pc    <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (pred_avail) begin
            state <= READ;
          end
        end
        READ: begin
          if (pred_rd_valid) begin
            state <= RUN;
            pc    <= 6'd0;
          end
        end
        RUN: begin
          if (advance) begin
            pc <= pc + 6'd1;
          end
          if (issue & (step.flow == STOP)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (mac_idle) begin
            state <= LEVEL;
          end
        end
        LEVEL: begin
          state <= ORIGIN;
        end
        ORIGIN: begin
          state <= ALLOC;
        end
        ALLOC: begin
          if (lost | slot_alloc) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (pred_wb_done) begin
            state <= GUARD;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OPERANDS
  logic signed [47:0] operand_a;
  logic signed [17:0] operand_b;
  logic [23:0]        spread_size;
  logic [23:0]        new_xx;
  logic signed [23:0] new_xy;
  logic [23:0]        new_yy;
  logic [15:0]        xp;
  logic [15:0]        yp;
  logic signed [17:0] jacobian [4];
  logic signed [42:0] product_js [4];

  assign spread_size = (new_xx > new_yy) ? new_xx : new_yy;

  always_comb begin
    case (step.a)
      A_SXX:   operand_a = $signed({24'd0, xx});
      A_SXY:   operand_a = 48'(xy);
      A_SYY:   operand_a = $signed({24'd0, yy});
      A_A00:   operand_a = 48'(product_js[0]);
      A_A01:   operand_a = 48'(product_js[1]);
      A_A10:   operand_a = 48'(product_js[2]);
      A_A11:   operand_a = 48'(product_js[3]);
      A_SMAX:  operand_a = $signed({24'd0, spread_size});
      default: operand_a = h_entry;
    endcase
  end

  always_comb begin
    case (step.b)
      B_X:     operand_b = $signed({2'd0, x});
      B_Y:     operand_b = $signed({2'd0, y});
      B_K16:   operand_b = 18'sd16;
      B_XP:    operand_b = $signed({2'd0, xp});
      B_YP:    operand_b = $signed({2'd0, yp});
      B_J00:   operand_b = jacobian[0];
      B_J01:   operand_b = jacobian[1];
      B_J10:   operand_b = jacobian[2];
      B_J11:   operand_b = jacobian[3];
      default: operand_b = $signed({2'd0, hom_g2});
    endcase
  end

  // MULTIPLY-ACCUMULATE
  logic               mac_done;
  logic [3:0]         mac_dest;
  logic signed [69:0] acc;

  ftm_pred_mac u_mac (
    .clk         (clk),
    .rst         (rst),
    .issue       (issue),
    .first       (step.position[1]),
    .last        (step.position[0]),
    .negate      (step.negate),
    .round       ((step.dest == D_SXX) | (step.dest == D_SXY) | (step.dest == D_SYY)),
    .noise       ((step.dest == D_SXX) | (step.dest == D_SYY)),
    .a           (operand_a),
    .b           (operand_b),
    .dest        (step.dest),
    .noise_value (hom_noise),
    .idle        (mac_idle),
    .done        (mac_done),
    .done_dest   (mac_dest),
    .acc         (acc)
  );

  // DIVIDER
  logic [67:0] w;
  logic        w_small;                    // divisor under its floor
  logic        xp_below;
  logic        yp_below;
  logic        xp_above;
  logic        yp_above;

  ftm_pred_divider u_divider (
    .clk       (clk),
    .rst       (rst),
    .start     (divide_start),
    .wide      (step.dest >= D_J00),
    .numerator (acc),
    .divisor   (w),
    .busy      (divide_busy),
    .done      (divide_done),
    .quotient  (quotient),
    .below     (quotient_below),
    .above     (quotient_above)
  );

  // RESULTS
  logic signed [41:0] scaled;
  logic [39:0]        spread;

  assign scaled = 42'(acc >>> 28);

  always_ff @(posedge clk) begin
    if (mac_done) begin
      case (mac_dest)
        D_W: begin
          w       <= (acc < W_FLOOR) ? 68'(W_FLOOR) : acc[67:0];
          w_small <= (acc < W_FLOOR);
        end
        D_A00: begin
          product_js[0] <= acc[42:0];
        end
        D_A01: begin
          product_js[1] <= acc[42:0];
        end
        D_A10: begin
          product_js[2] <= acc[42:0];
        end
        D_A11: begin
          product_js[3] <= acc[42:0];
        end
        D_SXX: begin
          new_xx <= scaled[41] ? 24'd0 : ((|scaled[40:24]) ? 24'hFFFFFF : scaled[23:0]);
        end
        D_SXY: begin
          if ((&scaled[41:23]) | ~(|scaled[41:23])) begin
            new_xy <= scaled[23:0];
          end else begin
            new_xy <= scaled[41] ? 24'sh800000 : 24'sh7FFFFF;
          end
        end
        D_SYY: begin
          new_yy <= scaled[41] ? 24'd0 : ((|scaled[40:24]) ? 24'hFFFFFF : scaled[23:0]);
        end
        D_SPREAD: begin
          spread <= acc[39:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (divide_done) begin
      case (step.dest)
        D_XP: begin
          xp       <= quotient[15:0];
          xp_below <= quotient_below;
          xp_above <= quotient_above;
        end
        D_YP: begin
          yp       <= quotient[15:0];
          yp_below <= quotient_below;
          yp_above <= quotient_above;
        end
        D_J00: begin
          jacobian[0] <= quotient;
        end
        D_J01: begin
          jacobian[1] <= quotient;
        end
        D_J10: begin
          jacobian[2] <= quotient;
        end
        default: begin
          jacobian[3] <= quotient;
        end
      endcase
    end
  end

  // LEVEL AND ORIGIN
  // The size test reads the clamped xp and yp, so a quotient past the
  // clamp is flagged by the divider.
  logic off_image;

  assign off_image = w_small | xp_below | yp_below | xp_above | yp_above
                     | ({1'b0, xp} >= {hom_width, 4'd0}) | ({1'b0, yp} >= {hom_height, 4'd0});

  logic [1:0]         level;
  logic [15:0]        g2;
  logic [15:0]        min_score;
  logic signed [15:0] origin_x;
  logic signed [15:0] origin_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= 1'b0;
    end else if (state == LEVEL) begin
      lost <= (spread > LEVEL3_LIMIT) | off_image;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LEVEL) begin
      outside <= off_image;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LEVEL) begin
      g2        <= hom_g2;
      min_score <= hom_min_score;
      if (off_image) begin
        level <= 2'd0;
      end else if (spread <= LEVEL0_LIMIT) begin
        level <= 2'd0;
      end else if (spread <= LEVEL1_LIMIT) begin
        level <= 2'd1;
      end else if (spread <= LEVEL2_LIMIT) begin
        level <= 2'd2;
      end else if (spread <= LEVEL3_LIMIT) begin
        level <= 2'd3;
      end else begin
        level <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ORIGIN) begin
      origin_x <= $signed({4'd0, xp[15:4] >> level}) - 16'sd15;
      origin_y <= $signed({4'd0, yp[15:4] >> level}) - 16'sd15;
    end
  end

  // SLOT AND WINDOW REQUEST
  logic [3:0] slot;

  assign slot_alloc = (state == ALLOC) & ~lost & slot_free_valid & ~win_req_valid;

  always_ff @(posedge clk) begin
    if (state == ORIGIN) begin
      slot <= 4'd0;
    end else if (slot_alloc) begin
      slot <= slot_free_id;
    end
  end

  // The port closes one edge ahead of the unit's reset, so that no request
  // moves at the edge where the unit resets.
  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      win_req_valid <= 1'b0;
    end else if (slot_alloc) begin
      win_req_valid <= 1'b1;
    end else if (win_req_ready) begin
      win_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_alloc) begin
      win_req_data <= {16'd0, origin_y, origin_x, 6'd0, parity, level, camera, slot_free_id};
    end
  end

  // QUEUE
  assign pred_rd_req  = (state == READ);
  assign pred_wb_req  = (state == WRITE);
  assign pred_wb_data = {record_tail, 8'd0, origin_y, origin_x, min_score, g2, new_yy, parity, 11'd0,
                         outside, slot, level, lost, new_xy, new_xx, yp, xp, record_head};

  assign wake = (state != IDLE) | pred_avail | (win_req_valid & win_req_ready);

endmodule
