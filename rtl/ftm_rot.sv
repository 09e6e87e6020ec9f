// Rotation unit: integrates the gyro and forms each camera's homography and roll at a frame mark.
module ftm_rot (
  input  logic        clk,
  input  logic        rst,
  output logic        wake,

  // COMMANDS FROM THE PARSER
  input  logic        rot_cmd_valid,
  output logic        rot_cmd_ready,
  input  logic [1:0]  rot_cmd_type,
  input  logic [7:0]  rot_cmd_addr,
  input  logic [63:0] rot_cmd_data,
  input  logic        rot_cmd_bank,
  output logic        rot_forming,

  // HOMOGRAPHY AND SETTINGS READ
  input  logic        hom_bank,
  input  logic [2:0]  hom_camera,
  input  logic [3:0]  hom_index,
  output logic [47:0] hom_entry,
  output logic [15:0] hom_g2,
  output logic [23:0] hom_noise,
  output logic [15:0] hom_min_score,
  output logic [12:0] hom_width,
  output logic [12:0] hom_height,

  // ROLL READ
  input  logic        roll_bank,
  input  logic [2:0]  roll_camera,
  output logic [15:0] roll_cos,
  output logic [15:0] roll_sin
);

  // COMMAND TYPES
  localparam logic [1:0] CMD_CONFIG = 2'd0;
  localparam logic [1:0] CMD_GYRO   = 2'd1;
  localparam logic [1:0] CMD_FRAME  = 2'd2;

  // RESET VALUES
  localparam logic [31:0] RESET_FOCAL     = 32'h0100_0000;   // 256.0 in Q16.16
  localparam logic [31:0] RESET_INVERSE   = 32'h0100_0000;   // 1/256 in Q0.32
  localparam logic [15:0] RESET_G2        = 16'h0900;        // 9.0 in Q8.8
  localparam logic [12:0] RESET_SIZE      = 13'd4096;        // image width and height, level-0 pixels
  localparam logic [15:0] ONE14           = 16'h4000;
  localparam logic [47:0] ONE32           = 48'h0001_0000_0000;
  localparam logic [31:0] ONE30           = 32'h4000_0000;

  // PROGRAM ENTRY POINTS
  localparam logic [7:0] GYRO_START   = 8'd0;
  localparam logic [7:0] FRAME_START  = 8'd28;
  localparam logic [7:0] CAMERA_START = 8'd49;

  // OPERAND CODES
  localparam logic [5:0] R00      = 6'd0;
  localparam logic [5:0] R01      = 6'd1;
  localparam logic [5:0] R02      = 6'd2;
  localparam logic [5:0] R10      = 6'd3;
  localparam logic [5:0] R11      = 6'd4;
  localparam logic [5:0] R12      = 6'd5;
  localparam logic [5:0] R20      = 6'd6;
  localparam logic [5:0] R21      = 6'd7;
  localparam logic [5:0] R22      = 6'd8;
  localparam logic [5:0] S0       = 6'd9;
  localparam logic [5:0] S1       = 6'd10;
  localparam logic [5:0] S2       = 6'd11;
  localparam logic [5:0] S3       = 6'd12;
  localparam logic [5:0] S4       = 6'd13;
  localparam logic [5:0] S5       = 6'd14;
  localparam logic [5:0] S6       = 6'd15;
  localparam logic [5:0] S7       = 6'd16;
  localparam logic [5:0] S8       = 6'd17;
  localparam logic [5:0] RC00     = 6'd18;
  localparam logic [5:0] RC01     = 6'd19;
  localparam logic [5:0] RC02     = 6'd20;
  localparam logic [5:0] RC10     = 6'd21;
  localparam logic [5:0] RC11     = 6'd22;
  localparam logic [5:0] RC12     = 6'd23;
  localparam logic [5:0] RC20     = 6'd24;
  localparam logic [5:0] RC21     = 6'd25;
  localparam logic [5:0] RC22     = 6'd26;
  localparam logic [5:0] F        = 6'd27;
  localparam logic [5:0] Q_W      = 6'd28;
  localparam logic [5:0] Q_X      = 6'd29;
  localparam logic [5:0] Q_Y      = 6'd30;
  localparam logic [5:0] Q_Z      = 6'd31;
  localparam logic [5:0] FX       = 6'd32;
  localparam logic [5:0] FY       = 6'd33;
  localparam logic [5:0] CX       = 6'd34;
  localparam logic [5:0] CY       = 6'd35;
  localparam logic [5:0] IFX      = 6'd36;
  localparam logic [5:0] IFY      = 6'd37;
  localparam logic [5:0] E00      = 6'd38;
  localparam logic [5:0] E01      = 6'd39;
  localparam logic [5:0] E02      = 6'd40;
  localparam logic [5:0] E10      = 6'd41;
  localparam logic [5:0] E11      = 6'd42;
  localparam logic [5:0] E12      = 6'd43;
  localparam logic [5:0] E20      = 6'd44;
  localparam logic [5:0] E21      = 6'd45;
  localparam logic [5:0] E22      = 6'd46;
  localparam logic [5:0] RATE_X   = 6'd47;
  localparam logic [5:0] RATE_Y   = 6'd48;
  localparam logic [5:0] RATE_Z   = 6'd49;
  localparam logic [5:0] INTERVAL = 6'd50;
  localparam logic [5:0] K20      = 6'd51;
  localparam logic [5:0] K21      = 6'd52;
  localparam logic [5:0] K29      = 6'd53;
  localparam logic [5:0] K30      = 6'd54;
  localparam logic [5:0] K3_30    = 6'd55;   // 3 * 2^30
  localparam logic [5:0] K33      = 6'd56;

  // DESTINATION CODES
  // Work registers share their operand codes, 0 to 27.
  localparam logic [5:0] D_R00  = 6'd0;
  localparam logic [5:0] D_R01  = 6'd1;
  localparam logic [5:0] D_R02  = 6'd2;
  localparam logic [5:0] D_R10  = 6'd3;
  localparam logic [5:0] D_R11  = 6'd4;
  localparam logic [5:0] D_R12  = 6'd5;
  localparam logic [5:0] D_R20  = 6'd6;
  localparam logic [5:0] D_R21  = 6'd7;
  localparam logic [5:0] D_R22  = 6'd8;
  localparam logic [5:0] D_S0   = 6'd9;
  localparam logic [5:0] D_S1   = 6'd10;
  localparam logic [5:0] D_S2   = 6'd11;
  localparam logic [5:0] D_S3   = 6'd12;
  localparam logic [5:0] D_S4   = 6'd13;
  localparam logic [5:0] D_S5   = 6'd14;
  localparam logic [5:0] D_S6   = 6'd15;
  localparam logic [5:0] D_S7   = 6'd16;
  localparam logic [5:0] D_S8   = 6'd17;
  localparam logic [5:0] D_RC00 = 6'd18;
  localparam logic [5:0] D_RC01 = 6'd19;
  localparam logic [5:0] D_RC02 = 6'd20;
  localparam logic [5:0] D_RC10 = 6'd21;
  localparam logic [5:0] D_RC11 = 6'd22;
  localparam logic [5:0] D_RC12 = 6'd23;
  localparam logic [5:0] D_RC20 = 6'd24;
  localparam logic [5:0] D_RC21 = 6'd25;
  localparam logic [5:0] D_RC22 = 6'd26;
  localparam logic [5:0] D_F    = 6'd27;
  localparam logic [5:0] D_QW   = 6'd28;
  localparam logic [5:0] D_QX   = 6'd29;
  localparam logic [5:0] D_QY   = 6'd30;
  localparam logic [5:0] D_QZ   = 6'd31;
  localparam logic [5:0] D_H00  = 6'd32;
  localparam logic [5:0] D_H01  = 6'd33;
  localparam logic [5:0] D_H02  = 6'd34;
  localparam logic [5:0] D_H10  = 6'd35;
  localparam logic [5:0] D_H11  = 6'd36;
  localparam logic [5:0] D_H12  = 6'd37;
  localparam logic [5:0] D_H20  = 6'd38;
  localparam logic [5:0] D_H21  = 6'd39;
  localparam logic [5:0] D_H22  = 6'd40;
  localparam logic [5:0] D_COS  = 6'd41;
  localparam logic [5:0] D_SIN  = 6'd42;
  localparam logic [5:0] D_NONE = 6'd63;

  // STEP FIELDS
  localparam logic       GO    = 1'b0;
  localparam logic       HOLD  = 1'b1;         // issue only on an empty pipeline
  localparam logic [1:0] MID   = 2'b00;        // {first, last}
  localparam logic [1:0] LAST  = 2'b01;
  localparam logic [1:0] FIRST = 2'b10;
  localparam logic [1:0] ONLY  = 2'b11;
  localparam logic       ADD   = 1'b0;
  localparam logic       SUB   = 1'b1;
  localparam logic [1:0] NEXT  = 2'd0;
  localparam logic [1:0] STOP  = 2'd1;
  localparam logic [1:0] LOOP  = 2'd2;         // next camera, or stop after camera 5

  localparam logic [3:0] SH0  = 4'd0;
  localparam logic [3:0] SH9  = 4'd1;
  localparam logic [3:0] SH14 = 4'd2;
  localparam logic [3:0] SH18 = 4'd3;
  localparam logic [3:0] SH20 = 4'd4;
  localparam logic [3:0] SH26 = 4'd5;
  localparam logic [3:0] SH27 = 4'd6;
  localparam logic [3:0] SH28 = 4'd7;
  localparam logic [3:0] SH29 = 4'd8;
  localparam logic [3:0] SH30 = 4'd9;
  localparam logic [3:0] SH31 = 4'd10;
  localparam logic [3:0] SH33 = 4'd11;
  localparam logic [3:0] SH46 = 4'd12;

  localparam logic [1:0] SAT16 = 2'd0;
  localparam logic [1:0] SAT32 = 2'd1;
  localparam logic [1:0] SAT36 = 2'd2;
  localparam logic [1:0] SAT48 = 2'd3;

  typedef struct packed {
    logic       hold;
    logic [1:0] position;
    logic       negate;
    logic [5:0] a;
    logic [5:0] b;
    logic [3:0] shift;
    logic [1:0] width;
    logic [5:0] dest;
    logic [1:0] flow;
  } step_t;

  // CONFIGURATION REGISTERS
  logic [31:0]        fx [6];
  logic [31:0]        fy [6];
  logic [31:0]        cx [6];
  logic [31:0]        cy [6];
  logic [31:0]        ifx [6];
  logic [31:0]        ify [6];
  logic signed [15:0] extrinsic [6][9];
  logic [15:0]        g2_shadow;
  logic [23:0]        noise_shadow;
  logic [15:0]        min_score_shadow;
  logic [12:0]        width_shadow;
  logic [12:0]        height_shadow;

  logic accept;
  logic config_write;

  assign accept       = rot_cmd_valid & rot_cmd_ready;
  assign config_write = accept & (rot_cmd_type == CMD_CONFIG);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 6; c++) begin
        fx[c]  <= RESET_FOCAL;
        fy[c]  <= RESET_FOCAL;
        cx[c]  <= 32'd0;
        cy[c]  <= 32'd0;
        ifx[c] <= RESET_INVERSE;
        ify[c] <= RESET_INVERSE;
        for (int k = 0; k < 9; k++) begin
          extrinsic[c][k] <= (k % 4 == 0) ? ONE14 : 16'd0;
        end
      end
    end else if (config_write) begin
      for (int c = 0; c < 6; c++) begin
        if (rot_cmd_addr == 8'(16 * c)) begin
          fx[c] <= rot_cmd_data[31:0];
          fy[c] <= rot_cmd_data[63:32];
        end
        if (rot_cmd_addr == 8'(16 * c + 1)) begin
          cx[c] <= rot_cmd_data[31:0];
          cy[c] <= rot_cmd_data[63:32];
        end
        if (rot_cmd_addr == 8'(16 * c + 2)) begin
          ifx[c] <= rot_cmd_data[31:0];
          ify[c] <= rot_cmd_data[63:32];
        end
        for (int row = 0; row < 3; row++) begin
          if (rot_cmd_addr == 8'(16 * c + 3 + row)) begin
            for (int k = 0; k < 3; k++) begin
              extrinsic[c][3 * row + k] <= rot_cmd_data[16 * k +: 16];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      g2_shadow        <= RESET_G2;
      noise_shadow     <= 24'd0;
      min_score_shadow <= 16'd0;
      width_shadow     <= RESET_SIZE;
      height_shadow    <= RESET_SIZE;
    end else if (config_write) begin
      case (rot_cmd_addr)
        8'h80: g2_shadow <= rot_cmd_data[15:0];
        8'h81: noise_shadow <= rot_cmd_data[23:0];
        8'h82: min_score_shadow <= rot_cmd_data[15:0];
        8'h83: begin
          width_shadow  <= rot_cmd_data[12:0];
          height_shadow <= rot_cmd_data[28:16];
        end
        default: begin
        end
      endcase
    end
  end

  // GYRO SAMPLE
  logic signed [15:0] rate [3];
  logic [15:0]        interval;

  always_ff @(posedge clk) begin
    if (accept & (rot_cmd_type == CMD_GYRO)) begin
      rate[0]  <= rot_cmd_data[15:0];
      rate[1]  <= rot_cmd_data[31:16];
      rate[2]  <= rot_cmd_data[47:32];
      interval <= rot_cmd_data[63:48];
    end
  end

  // PROGRAM
  logic [7:0] pc;
  step_t      step;

  always_comb begin
    case (pc)
      // theta
      8'd0:    step = {GO,   ONLY,  ADD, RATE_X, INTERVAL, SH0,  SAT32, D_S0,   NEXT};
      8'd1:    step = {GO,   ONLY,  ADD, RATE_Y, INTERVAL, SH0,  SAT32, D_S1,   NEXT};
      8'd2:    step = {GO,   ONLY,  ADD, RATE_Z, INTERVAL, SH0,  SAT32, D_S2,   NEXT};

      // first-order step
      8'd3:    step = {HOLD, FIRST, ADD, Q_W,    K33,      SH33, SAT32, D_S3,   NEXT};
      8'd4:    step = {GO,   MID,   SUB, Q_X,    S0,       SH33, SAT32, D_S3,   NEXT};
      8'd5:    step = {GO,   MID,   SUB, Q_Y,    S1,       SH33, SAT32, D_S3,   NEXT};
      8'd6:    step = {GO,   LAST,  SUB, Q_Z,    S2,       SH33, SAT32, D_S3,   NEXT};
      8'd7:    step = {GO,   FIRST, ADD, Q_X,    K33,      SH33, SAT32, D_S4,   NEXT};
      8'd8:    step = {GO,   MID,   ADD, Q_W,    S0,       SH33, SAT32, D_S4,   NEXT};
      8'd9:    step = {GO,   MID,   ADD, Q_Y,    S2,       SH33, SAT32, D_S4,   NEXT};
      8'd10:   step = {GO,   LAST,  SUB, Q_Z,    S1,       SH33, SAT32, D_S4,   NEXT};
      8'd11:   step = {GO,   FIRST, ADD, Q_Y,    K33,      SH33, SAT32, D_S5,   NEXT};
      8'd12:   step = {GO,   MID,   ADD, Q_W,    S1,       SH33, SAT32, D_S5,   NEXT};
      8'd13:   step = {GO,   MID,   ADD, Q_Z,    S0,       SH33, SAT32, D_S5,   NEXT};
      8'd14:   step = {GO,   LAST,  SUB, Q_X,    S2,       SH33, SAT32, D_S5,   NEXT};
      8'd15:   step = {GO,   FIRST, ADD, Q_Z,    K33,      SH33, SAT32, D_S6,   NEXT};
      8'd16:   step = {GO,   MID,   ADD, Q_W,    S2,       SH33, SAT32, D_S6,   NEXT};
      8'd17:   step = {GO,   MID,   ADD, Q_X,    S1,       SH33, SAT32, D_S6,   NEXT};
      8'd18:   step = {GO,   LAST,  SUB, Q_Y,    S0,       SH33, SAT32, D_S6,   NEXT};

      // renormalization
      8'd19:   step = {HOLD, FIRST, ADD, K3_30,  K30,      SH31, SAT36, D_F,    NEXT};
      8'd20:   step = {GO,   MID,   SUB, S3,     S3,       SH31, SAT36, D_F,    NEXT};
      8'd21:   step = {GO,   MID,   SUB, S4,     S4,       SH31, SAT36, D_F,    NEXT};
      8'd22:   step = {GO,   MID,   SUB, S5,     S5,       SH31, SAT36, D_F,    NEXT};
      8'd23:   step = {GO,   LAST,  SUB, S6,     S6,       SH31, SAT36, D_F,    NEXT};
      8'd24:   step = {HOLD, ONLY,  ADD, S3,     F,        SH30, SAT32, D_QW,   NEXT};
      8'd25:   step = {GO,   ONLY,  ADD, S4,     F,        SH30, SAT32, D_QX,   NEXT};
      8'd26:   step = {GO,   ONLY,  ADD, S5,     F,        SH30, SAT32, D_QY,   NEXT};
      8'd27:   step = {GO,   ONLY,  ADD, S6,     F,        SH30, SAT32, D_QZ,   STOP};

      // rotation matrix
      8'd28:   step = {GO,   FIRST, ADD, K30,    K29,      SH29, SAT32, D_R00,  NEXT};
      8'd29:   step = {GO,   MID,   SUB, Q_Y,    Q_Y,      SH29, SAT32, D_R00,  NEXT};
      8'd30:   step = {GO,   LAST,  SUB, Q_Z,    Q_Z,      SH29, SAT32, D_R00,  NEXT};
      8'd31:   step = {GO,   FIRST, ADD, Q_X,    Q_Y,      SH29, SAT32, D_R01,  NEXT};
      8'd32:   step = {GO,   LAST,  SUB, Q_W,    Q_Z,      SH29, SAT32, D_R01,  NEXT};
      8'd33:   step = {GO,   FIRST, ADD, Q_X,    Q_Z,      SH29, SAT32, D_R02,  NEXT};
      8'd34:   step = {GO,   LAST,  ADD, Q_W,    Q_Y,      SH29, SAT32, D_R02,  NEXT};
      8'd35:   step = {GO,   FIRST, ADD, Q_X,    Q_Y,      SH29, SAT32, D_R10,  NEXT};
      8'd36:   step = {GO,   LAST,  ADD, Q_W,    Q_Z,      SH29, SAT32, D_R10,  NEXT};
      8'd37:   step = {GO,   FIRST, ADD, K30,    K29,      SH29, SAT32, D_R11,  NEXT};
      8'd38:   step = {GO,   MID,   SUB, Q_X,    Q_X,      SH29, SAT32, D_R11,  NEXT};
      8'd39:   step = {GO,   LAST,  SUB, Q_Z,    Q_Z,      SH29, SAT32, D_R11,  NEXT};
      8'd40:   step = {GO,   FIRST, ADD, Q_Y,    Q_Z,      SH29, SAT32, D_R12,  NEXT};
      8'd41:   step = {GO,   LAST,  SUB, Q_W,    Q_X,      SH29, SAT32, D_R12,  NEXT};
      8'd42:   step = {GO,   FIRST, ADD, Q_X,    Q_Z,      SH29, SAT32, D_R20,  NEXT};
      8'd43:   step = {GO,   LAST,  SUB, Q_W,    Q_Y,      SH29, SAT32, D_R20,  NEXT};
      8'd44:   step = {GO,   FIRST, ADD, Q_Y,    Q_Z,      SH29, SAT32, D_R21,  NEXT};
      8'd45:   step = {GO,   LAST,  ADD, Q_W,    Q_X,      SH29, SAT32, D_R21,  NEXT};
      8'd46:   step = {GO,   FIRST, ADD, K30,    K29,      SH29, SAT32, D_R22,  NEXT};
      8'd47:   step = {GO,   MID,   SUB, Q_X,    Q_X,      SH29, SAT32, D_R22,  NEXT};
      8'd48:   step = {GO,   LAST,  SUB, Q_Y,    Q_Y,      SH29, SAT32, D_R22,  NEXT};

      // T = E R^T
      8'd49:   step = {HOLD, FIRST, ADD, E00,    R00,      SH14, SAT32, D_S0,   NEXT};
      8'd50:   step = {GO,   MID,   ADD, E01,    R01,      SH14, SAT32, D_S0,   NEXT};
      8'd51:   step = {GO,   LAST,  ADD, E02,    R02,      SH14, SAT32, D_S0,   NEXT};
      8'd52:   step = {GO,   FIRST, ADD, E00,    R10,      SH14, SAT32, D_S1,   NEXT};
      8'd53:   step = {GO,   MID,   ADD, E01,    R11,      SH14, SAT32, D_S1,   NEXT};
      8'd54:   step = {GO,   LAST,  ADD, E02,    R12,      SH14, SAT32, D_S1,   NEXT};
      8'd55:   step = {GO,   FIRST, ADD, E00,    R20,      SH14, SAT32, D_S2,   NEXT};
      8'd56:   step = {GO,   MID,   ADD, E01,    R21,      SH14, SAT32, D_S2,   NEXT};
      8'd57:   step = {GO,   LAST,  ADD, E02,    R22,      SH14, SAT32, D_S2,   NEXT};
      8'd58:   step = {GO,   FIRST, ADD, E10,    R00,      SH14, SAT32, D_S3,   NEXT};
      8'd59:   step = {GO,   MID,   ADD, E11,    R01,      SH14, SAT32, D_S3,   NEXT};
      8'd60:   step = {GO,   LAST,  ADD, E12,    R02,      SH14, SAT32, D_S3,   NEXT};
      8'd61:   step = {GO,   FIRST, ADD, E10,    R10,      SH14, SAT32, D_S4,   NEXT};
      8'd62:   step = {GO,   MID,   ADD, E11,    R11,      SH14, SAT32, D_S4,   NEXT};
      8'd63:   step = {GO,   LAST,  ADD, E12,    R12,      SH14, SAT32, D_S4,   NEXT};
      8'd64:   step = {GO,   FIRST, ADD, E10,    R20,      SH14, SAT32, D_S5,   NEXT};
      8'd65:   step = {GO,   MID,   ADD, E11,    R21,      SH14, SAT32, D_S5,   NEXT};
      8'd66:   step = {GO,   LAST,  ADD, E12,    R22,      SH14, SAT32, D_S5,   NEXT};
      8'd67:   step = {GO,   FIRST, ADD, E20,    R00,      SH14, SAT32, D_S6,   NEXT};
      8'd68:   step = {GO,   MID,   ADD, E21,    R01,      SH14, SAT32, D_S6,   NEXT};
      8'd69:   step = {GO,   LAST,  ADD, E22,    R02,      SH14, SAT32, D_S6,   NEXT};
      8'd70:   step = {GO,   FIRST, ADD, E20,    R10,      SH14, SAT32, D_S7,   NEXT};
      8'd71:   step = {GO,   MID,   ADD, E21,    R11,      SH14, SAT32, D_S7,   NEXT};
      8'd72:   step = {GO,   LAST,  ADD, E22,    R12,      SH14, SAT32, D_S7,   NEXT};
      8'd73:   step = {GO,   FIRST, ADD, E20,    R20,      SH14, SAT32, D_S8,   NEXT};
      8'd74:   step = {GO,   MID,   ADD, E21,    R21,      SH14, SAT32, D_S8,   NEXT};
      8'd75:   step = {GO,   LAST,  ADD, E22,    R22,      SH14, SAT32, D_S8,   NEXT};

      // Rc = T E^T
      8'd76:   step = {HOLD, FIRST, ADD, S0,     E00,      SH14, SAT32, D_RC00, NEXT};
      8'd77:   step = {GO,   MID,   ADD, S1,     E01,      SH14, SAT32, D_RC00, NEXT};
      8'd78:   step = {GO,   LAST,  ADD, S2,     E02,      SH14, SAT32, D_RC00, NEXT};
      8'd79:   step = {GO,   FIRST, ADD, S0,     E10,      SH14, SAT32, D_RC01, NEXT};
      8'd80:   step = {GO,   MID,   ADD, S1,     E11,      SH14, SAT32, D_RC01, NEXT};
      8'd81:   step = {GO,   LAST,  ADD, S2,     E12,      SH14, SAT32, D_RC01, NEXT};
      8'd82:   step = {GO,   FIRST, ADD, S0,     E20,      SH14, SAT32, D_RC02, NEXT};
      8'd83:   step = {GO,   MID,   ADD, S1,     E21,      SH14, SAT32, D_RC02, NEXT};
      8'd84:   step = {GO,   LAST,  ADD, S2,     E22,      SH14, SAT32, D_RC02, NEXT};
      8'd85:   step = {GO,   FIRST, ADD, S3,     E00,      SH14, SAT32, D_RC10, NEXT};
      8'd86:   step = {GO,   MID,   ADD, S4,     E01,      SH14, SAT32, D_RC10, NEXT};
      8'd87:   step = {GO,   LAST,  ADD, S5,     E02,      SH14, SAT32, D_RC10, NEXT};
      8'd88:   step = {GO,   FIRST, ADD, S3,     E10,      SH14, SAT32, D_RC11, NEXT};
      8'd89:   step = {GO,   MID,   ADD, S4,     E11,      SH14, SAT32, D_RC11, NEXT};
      8'd90:   step = {GO,   LAST,  ADD, S5,     E12,      SH14, SAT32, D_RC11, NEXT};
      8'd91:   step = {GO,   FIRST, ADD, S3,     E20,      SH14, SAT32, D_RC12, NEXT};
      8'd92:   step = {GO,   MID,   ADD, S4,     E21,      SH14, SAT32, D_RC12, NEXT};
      8'd93:   step = {GO,   LAST,  ADD, S5,     E22,      SH14, SAT32, D_RC12, NEXT};
      8'd94:   step = {GO,   FIRST, ADD, S6,     E00,      SH14, SAT32, D_RC20, NEXT};
      8'd95:   step = {GO,   MID,   ADD, S7,     E01,      SH14, SAT32, D_RC20, NEXT};
      8'd96:   step = {GO,   LAST,  ADD, S8,     E02,      SH14, SAT32, D_RC20, NEXT};
      8'd97:   step = {GO,   FIRST, ADD, S6,     E10,      SH14, SAT32, D_RC21, NEXT};
      8'd98:   step = {GO,   MID,   ADD, S7,     E11,      SH14, SAT32, D_RC21, NEXT};
      8'd99:   step = {GO,   LAST,  ADD, S8,     E12,      SH14, SAT32, D_RC21, NEXT};
      8'd100:  step = {GO,   FIRST, ADD, S6,     E20,      SH14, SAT32, D_RC22, NEXT};
      8'd101:  step = {GO,   MID,   ADD, S7,     E21,      SH14, SAT32, D_RC22, NEXT};
      8'd102:  step = {GO,   LAST,  ADD, S8,     E22,      SH14, SAT32, D_RC22, NEXT};

      // roll
      8'd103:  step = {HOLD, FIRST, ADD, K3_30,  K30,      SH31, SAT36, D_F,    NEXT};
      8'd104:  step = {GO,   MID,   SUB, RC00,   RC00,     SH31, SAT36, D_F,    NEXT};
      8'd105:  step = {GO,   LAST,  SUB, RC10,   RC10,     SH31, SAT36, D_F,    NEXT};
      8'd106:  step = {HOLD, ONLY,  ADD, RC00,   F,        SH46, SAT16, D_COS,  NEXT};
      8'd107:  step = {GO,   ONLY,  ADD, RC10,   F,        SH46, SAT16, D_SIN,  NEXT};

      // homography row 0
      8'd108:  step = {GO,   FIRST, ADD, FX,     RC00,     SH26, SAT36, D_S0,   NEXT};
      8'd109:  step = {GO,   LAST,  ADD, CX,     RC20,     SH26, SAT36, D_S0,   NEXT};
      8'd110:  step = {GO,   FIRST, ADD, FX,     RC01,     SH26, SAT36, D_S1,   NEXT};
      8'd111:  step = {GO,   LAST,  ADD, CX,     RC21,     SH26, SAT36, D_S1,   NEXT};
      8'd112:  step = {GO,   FIRST, ADD, FX,     RC02,     SH26, SAT36, D_S2,   NEXT};
      8'd113:  step = {GO,   LAST,  ADD, CX,     RC22,     SH26, SAT36, D_S2,   NEXT};
      8'd114:  step = {HOLD, ONLY,  ADD, S0,     IFX,      SH20, SAT48, D_H00,  NEXT};
      8'd115:  step = {GO,   ONLY,  ADD, S1,     IFY,      SH20, SAT48, D_H01,  NEXT};
      8'd116:  step = {GO,   ONLY,  ADD, S0,     CX,       SH27, SAT36, D_S3,   NEXT};
      8'd117:  step = {GO,   ONLY,  ADD, S1,     CY,       SH27, SAT36, D_S4,   NEXT};
      8'd118:  step = {HOLD, FIRST, ADD, S2,     K21,      SH9,  SAT48, D_H02,  NEXT};
      8'd119:  step = {GO,   MID,   SUB, S3,     IFX,      SH9,  SAT48, D_H02,  NEXT};
      8'd120:  step = {GO,   LAST,  SUB, S4,     IFY,      SH9,  SAT48, D_H02,  NEXT};

      // homography row 1
      8'd121:  step = {GO,   FIRST, ADD, FY,     RC10,     SH26, SAT36, D_S0,   NEXT};
      8'd122:  step = {GO,   LAST,  ADD, CY,     RC20,     SH26, SAT36, D_S0,   NEXT};
      8'd123:  step = {GO,   FIRST, ADD, FY,     RC11,     SH26, SAT36, D_S1,   NEXT};
      8'd124:  step = {GO,   LAST,  ADD, CY,     RC21,     SH26, SAT36, D_S1,   NEXT};
      8'd125:  step = {GO,   FIRST, ADD, FY,     RC12,     SH26, SAT36, D_S2,   NEXT};
      8'd126:  step = {GO,   LAST,  ADD, CY,     RC22,     SH26, SAT36, D_S2,   NEXT};
      8'd127:  step = {HOLD, ONLY,  ADD, S0,     IFX,      SH20, SAT48, D_H10,  NEXT};
      8'd128:  step = {GO,   ONLY,  ADD, S1,     IFY,      SH20, SAT48, D_H11,  NEXT};
      8'd129:  step = {GO,   ONLY,  ADD, S0,     CX,       SH27, SAT36, D_S3,   NEXT};
      8'd130:  step = {GO,   ONLY,  ADD, S1,     CY,       SH27, SAT36, D_S4,   NEXT};
      8'd131:  step = {HOLD, FIRST, ADD, S2,     K21,      SH9,  SAT48, D_H12,  NEXT};
      8'd132:  step = {GO,   MID,   SUB, S3,     IFX,      SH9,  SAT48, D_H12,  NEXT};
      8'd133:  step = {GO,   LAST,  SUB, S4,     IFY,      SH9,  SAT48, D_H12,  NEXT};

      // homography row 2
      8'd134:  step = {GO,   ONLY,  ADD, RC20,   IFX,      SH30, SAT48, D_H20,  NEXT};
      8'd135:  step = {GO,   ONLY,  ADD, RC21,   IFY,      SH30, SAT48, D_H21,  NEXT};
      8'd136:  step = {GO,   ONLY,  ADD, RC20,   CX,       SH28, SAT36, D_S3,   NEXT};
      8'd137:  step = {GO,   ONLY,  ADD, RC21,   CY,       SH28, SAT36, D_S4,   NEXT};
      8'd138:  step = {HOLD, FIRST, ADD, RC22,   K20,      SH18, SAT48, D_H22,  NEXT};
      8'd139:  step = {GO,   MID,   SUB, S3,     IFX,      SH18, SAT48, D_H22,  NEXT};
      8'd140:  step = {GO,   LAST,  SUB, S4,     IFY,      SH18, SAT48, D_H22,  LOOP};
      default: step = {GO,   ONLY,  ADD, R00,    R00,      SH0,  SAT32, D_NONE, STOP};
    endcase
  end

  // SEQUENCER
  // A gyro sample or frame mark runs the program from its entry point. A
  // HOLD step waits for every earlier result to be written, and the end
  // waits for the pipeline to drain before the unit takes a command again.
  logic       busy;
  logic       issuing;
  logic       forming;
  logic       frame_bank;
  logic [2:0] camera;
  logic       mac_idle;
  logic       issue;
  logic       finish;

  assign issue  = issuing & (~step.hold | mac_idle);
  assign finish = busy & ~issuing & mac_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
      forming <= 1'b0;
      pc      <= GYRO_START;
      camera  <= 3'd0;
    end else if (accept & (rot_cmd_type == CMD_GYRO)) begin
      busy    <= 1'b1;
      issuing <= 1'b1;
      pc      <= GYRO_START;
    end else if (accept & (rot_cmd_type == CMD_FRAME)) begin
      busy    <= 1'b1;
      issuing <= 1'b1;
      forming <= 1'b1;
      pc      <= FRAME_START;
      camera  <= 3'd0;
    end else if (issue) begin
      case (step.flow)
        STOP: begin
          issuing <= 1'b0;
        end
        LOOP: begin
          if (camera == 3'd5) begin
            issuing <= 1'b0;
          end else begin
            camera <= camera + 3'd1;
            pc     <= CAMERA_START;
          end
        end
        default: begin
          pc <= pc + 8'd1;
        end
      endcase
    end else if (finish) begin
      busy    <= 1'b0;
      forming <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_bank <= 1'b0;
    end else if (accept & (rot_cmd_type == CMD_FRAME)) begin
      frame_bank <= rot_cmd_bank;
    end
  end

  assign rot_cmd_ready = ~busy & ~rst;
  assign rot_forming   = forming;
  assign wake          = busy | rot_cmd_valid;

  // OPERANDS
  logic signed [35:0] work [28];
  logic signed [31:0] q [4];
  logic signed [35:0] source [64];
  logic [31:0]        camera_fx;
  logic [31:0]        camera_fy;
  logic [31:0]        camera_cx;
  logic [31:0]        camera_cy;
  logic [31:0]        camera_ifx;
  logic [31:0]        camera_ify;
  logic signed [15:0] camera_extrinsic [9];

  always_comb begin
    camera_fx  = 32'd0;
    camera_fy  = 32'd0;
    camera_cx  = 32'd0;
    camera_cy  = 32'd0;
    camera_ifx = 32'd0;
    camera_ify = 32'd0;
    for (int k = 0; k < 9; k++) begin
      camera_extrinsic[k] = 16'd0;
    end
    for (int c = 0; c < 6; c++) begin
      if (camera == 3'(c)) begin
        camera_fx  = fx[c];
        camera_fy  = fy[c];
        camera_cx  = cx[c];
        camera_cy  = cy[c];
        camera_ifx = ifx[c];
        camera_ify = ify[c];
        for (int k = 0; k < 9; k++) begin
          camera_extrinsic[k] = extrinsic[c][k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      source[k] = 36'sd0;
    end
    for (int k = 0; k < 28; k++) begin
      source[k] = work[k];
    end
    for (int k = 0; k < 4; k++) begin
      source[int'(Q_W) + k] = 36'(q[k]);
    end
    source[FX]  = {4'd0, camera_fx};
    source[FY]  = {4'd0, camera_fy};
    source[CX]  = {4'd0, camera_cx};
    source[CY]  = {4'd0, camera_cy};
    source[IFX] = {4'd0, camera_ifx};
    source[IFY] = {4'd0, camera_ify};
    for (int k = 0; k < 9; k++) begin
      source[int'(E00) + k] = 36'(camera_extrinsic[k]);
    end
    for (int k = 0; k < 3; k++) begin
      source[int'(RATE_X) + k] = 36'(rate[k]);
    end
    source[INTERVAL] = {20'd0, interval};
    source[K20]      = 36'sd1 <<< 20;
    source[K21]      = 36'sd1 <<< 21;
    source[K29]      = 36'sd1 <<< 29;
    source[K30]      = 36'sd1 <<< 30;
    source[K3_30]    = 36'sd3 <<< 30;
    source[K33]      = 36'sd1 <<< 33;
  end

  // MULTIPLY-ACCUMULATE
  logic               result_valid;
  logic signed [47:0] result;
  logic [5:0]         result_dest;
  logic [2:0]         result_camera;

  ftm_rot_mac u_mac (
    .clk           (clk),
    .rst           (rst),
    .issue         (issue),
    .first         (step.position[1]),
    .last          (step.position[0]),
    .negate        (step.negate),
    .a             (source[step.a]),
    .b             (source[step.b]),
    .shift         (step.shift),
    .width         (step.width),
    .dest          (step.dest),
    .camera        (camera),
    .idle          (mac_idle),
    .result_valid  (result_valid),
    .result        (result),
    .result_dest   (result_dest),
    .result_camera (result_camera)
  );

  // WORK REGISTERS AND QUATERNION
  always_ff @(posedge clk) begin
    for (int k = 0; k < 28; k++) begin
      if (result_valid & (result_dest == 6'(k))) begin
        work[k] <= result[35:0];
      end
    end
  end

  // The quaternion returns to identity once a frame has used it
  always_ff @(posedge clk) begin
    if (rst | (finish & forming)) begin
      q[0] <= ONE30;
      q[1] <= 32'd0;
      q[2] <= 32'd0;
      q[3] <= 32'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (result_valid & (result_dest == D_QW + 6'(k))) begin
          q[k] <= result[31:0];
        end
      end
    end
  end

  // BANKS
  logic [47:0] homography [2][6][9];
  logic [15:0] cosine [2][6];
  logic [15:0] sine [2][6];
  logic [15:0] bank_g2 [2];
  logic [23:0] bank_noise [2];
  logic [15:0] bank_min_score [2];
  logic [12:0] bank_width [2];
  logic [12:0] bank_height [2];
  logic        bank_write [2][6];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 6; c++) begin
        bank_write[b][c] = result_valid & (frame_bank == 1'(b)) & (result_camera == 3'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 6; c++) begin
          for (int k = 0; k < 9; k++) begin
            homography[b][c][k] <= (k % 4 == 0) ? ONE32 : 48'd0;
          end
          cosine[b][c] <= ONE14;
          sine[b][c]   <= 16'd0;
        end
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 6; c++) begin
          for (int k = 0; k < 9; k++) begin
            if (bank_write[b][c] & (result_dest == D_H00 + 6'(k))) begin
              homography[b][c][k] <= result;
            end
          end
          if (bank_write[b][c] & (result_dest == D_COS)) begin
            cosine[b][c] <= result[15:0];
          end
          if (bank_write[b][c] & (result_dest == D_SIN)) begin
            sine[b][c] <= result[15:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        bank_g2[b]        <= RESET_G2;
        bank_noise[b]     <= 24'd0;
        bank_min_score[b] <= 16'd0;
        bank_width[b]     <= RESET_SIZE;
        bank_height[b]    <= RESET_SIZE;
      end
    end else if (finish & forming) begin
      for (int b = 0; b < 2; b++) begin
        if (frame_bank == 1'(b)) begin
          bank_g2[b]        <= g2_shadow;
          bank_noise[b]     <= noise_shadow;
          bank_min_score[b] <= min_score_shadow;
          bank_width[b]     <= width_shadow;
          bank_height[b]    <= height_shadow;
        end
      end
    end
  end

  // READ PORTS
  // Cameras 6 and 7 read camera 5, and entries past 8 read 0.
  logic [2:0] hom_camera_taken;
  logic [2:0] roll_camera_taken;

  assign hom_camera_taken  = (hom_camera > 3'd5) ? 3'd5 : hom_camera;
  assign roll_camera_taken = (roll_camera > 3'd5) ? 3'd5 : roll_camera;

  always_comb begin
    hom_entry = 48'd0;
    roll_cos  = 16'd0;
    roll_sin  = 16'd0;
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 6; c++) begin
        for (int k = 0; k < 9; k++) begin
          if ((hom_bank == 1'(b)) & (hom_camera_taken == 3'(c)) & (hom_index == 4'(k))) begin
            hom_entry = hom_entry | homography[b][c][k];
          end
        end
        if ((roll_bank == 1'(b)) & (roll_camera_taken == 3'(c))) begin
          roll_cos = roll_cos | cosine[b][c];
          roll_sin = roll_sin | sine[b][c];
        end
      end
    end
  end

  assign hom_g2        = hom_bank ? bank_g2[1] : bank_g2[0];
  assign hom_noise     = hom_bank ? bank_noise[1] : bank_noise[0];
  assign hom_min_score = hom_bank ? bank_min_score[1] : bank_min_score[0];
  assign hom_width     = hom_bank ? bank_width[1] : bank_width[0];
  assign hom_height    = hom_bank ? bank_height[1] : bank_height[0];

endmodule
