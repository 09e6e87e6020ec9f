// Pipelined 36x36 multiply-accumulate of the rotation unit, with rounding and saturation.
module ftm_rot_mac (
  input  logic               clk,
  input  logic               rst,

  // ISSUE
  input  logic               issue,
  input  logic               first,
  input  logic               last,
  input  logic               negate,
  input  logic signed [35:0] a,
  input  logic signed [35:0] b,
  input  logic [3:0]         shift,
  input  logic [1:0]         width,
  input  logic [5:0]         dest,
  input  logic [2:0]         camera,

  // RESULT
  output logic               idle,
  output logic               result_valid,
  output logic signed [47:0] result,
  output logic [5:0]         result_dest,
  output logic [2:0]         result_camera
);

  // SHIFT CODES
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

  // WIDTH CODES
  localparam logic [1:0] SAT16 = 2'd0;
  localparam logic [1:0] SAT32 = 2'd1;
  localparam logic [1:0] SAT36 = 2'd2;
  localparam logic [1:0] SAT48 = 2'd3;

  // OPERAND STAGE
  logic               valid1;
  logic               first1;
  logic               last1;
  logic [3:0]         shift1;
  logic [1:0]         width1;
  logic [5:0]         dest1;
  logic [2:0]         camera1;
  logic               negate1;
  logic signed [35:0] a1;
  logic signed [35:0] b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      first1  <= first;
      last1   <= last;
      negate1 <= negate;
      shift1  <= shift;
      width1  <= width;
      dest1   <= dest;
      camera1 <= camera;
      a1      <= a;
      b1      <= b;
    end
  end

  // PRODUCT STAGE
  // Four partial products of about 18 x 19 bits each, so that a product
  // fits the stage at the slow corner.
  logic               valid2;
  logic               first2;
  logic               last2;
  logic               negate2;
  logic [3:0]         shift2;
  logic [1:0]         width2;
  logic [5:0]         dest2;
  logic [2:0]         camera2;
  logic signed [35:0] part_hh;
  logic signed [36:0] part_hl;
  logic signed [36:0] part_lh;
  logic [35:0]        part_ll;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      first2  <= first1;
      last2   <= last1;
      negate2 <= negate1;
      shift2  <= shift1;
      width2  <= width1;
      dest2   <= dest1;
      camera2 <= camera1;
      part_hh <= $signed(a1[35:18]) * $signed(b1[35:18]);
      part_hl <= $signed(a1[35:18]) * $signed({1'b0, b1[17:0]});
      part_lh <= $signed({1'b0, a1[17:0]}) * $signed(b1[35:18]);
      part_ll <= a1[17:0] * b1[17:0];
    end
  end

  // SUM STAGE
  logic               valid3;
  logic               first3;
  logic               last3;
  logic               negate3;
  logic [3:0]         shift3;
  logic [1:0]         width3;
  logic [5:0]         dest3;
  logic [2:0]         camera3;
  logic signed [72:0] product;
  logic signed [72:0] term_hh;
  logic signed [72:0] term_hl;
  logic signed [72:0] term_lh;
  logic signed [72:0] term_ll;

  assign term_hh = 73'(part_hh);
  assign term_hl = 73'(part_hl);
  assign term_lh = 73'(part_lh);
  assign term_ll = 73'($signed({1'b0, part_ll}));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      first3  <= first2;
      last3   <= last2;
      negate3 <= negate2;
      shift3  <= shift2;
      width3  <= width2;
      dest3   <= dest2;
      camera3 <= camera2;
      product <= (term_hh <<< 36) + ((term_hl + term_lh) <<< 18) + term_ll;
    end
  end

  // ACCUMULATE STAGE
  // A first product starts from half an LSB of the final shift, so the
  // shift at the end rounds half up. A subtracted product is inverted and
  // gets its one as the carry in.
  logic signed [75:0] acc;
  logic signed [75:0] acc_base;
  logic signed [75:0] term;
  logic [75:0]        round_bias;
  logic               done;
  logic [12:0]        shift_select;  // one-hot by shift code
  logic [1:0]         width4;
  logic [5:0]         dest4;
  logic [2:0]         camera4;

  always_comb begin
    case (shift3)
      SH9:     round_bias = 76'd1 << 8;
      SH14:    round_bias = 76'd1 << 13;
      SH18:    round_bias = 76'd1 << 17;
      SH20:    round_bias = 76'd1 << 19;
      SH26:    round_bias = 76'd1 << 25;
      SH27:    round_bias = 76'd1 << 26;
      SH28:    round_bias = 76'd1 << 27;
      SH29:    round_bias = 76'd1 << 28;
      SH30:    round_bias = 76'd1 << 29;
      SH31:    round_bias = 76'd1 << 30;
      SH33:    round_bias = 76'd1 << 32;
      SH46:    round_bias = 76'd1 << 45;
      SH0:     round_bias = 76'd0;
      default: round_bias = 76'd0;
    endcase
  end

  assign acc_base = first3 ? $signed(round_bias) : acc;
  assign term     = 76'(product) ^ {76{negate3}};

  always_ff @(posedge clk) begin
    if (valid3) begin
      acc <= acc_base + term + 76'(negate3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= valid3 & last3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3 & last3) begin
      shift_select <= 13'd1 << shift3;
      width4       <= width3;
      dest4        <= dest3;
      camera4      <= camera3;
    end
  end

  // ROUND AND SATURATE
  localparam int AMOUNT [13] = '{0, 9, 14, 18, 20, 26, 27, 28, 29, 30, 31, 33, 46};

  logic signed [75:0] shifted;
  logic               fits;

  always_comb begin
    shifted = 76'sd0;
    for (int k = 0; k < 13; k++) begin
      if (shift_select[k]) begin
        shifted = shifted | (acc >>> AMOUNT[k]);
      end
    end
  end

  // The value fits when every bit above the sign bit of the width is a sign copy
  always_comb begin
    case (width4)
      SAT16:   fits = (&shifted[75:15]) | ~(|shifted[75:15]);
      SAT32:   fits = (&shifted[75:31]) | ~(|shifted[75:31]);
      SAT36:   fits = (&shifted[75:35]) | ~(|shifted[75:35]);
      SAT48:   fits = (&shifted[75:47]) | ~(|shifted[75:47]);
      default: fits = (&shifted[75:47]) | ~(|shifted[75:47]);
    endcase
  end

  logic signed [47:0] rounded;

  always_comb begin
    if (fits) begin
      rounded = shifted[47:0];
    end else begin
      case (width4)
        SAT16:   rounded = shifted[75] ? -48'sd32768 : 48'sd32767;
        SAT32:   rounded = shifted[75] ? -(48'sd1 <<< 31) : (48'sd1 <<< 31) - 48'sd1;
        SAT36:   rounded = shifted[75] ? -(48'sd1 <<< 35) : (48'sd1 <<< 35) - 48'sd1;
        default: rounded = shifted[75] ? -(48'sd1 <<< 47) : (48'sd1 <<< 47) - 48'sd1;
      endcase
    end
  end

  // RESULT STAGE
  // The result is registered once more because it fans out to every bank
  // and work register.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      result        <= rounded;
      result_dest   <= dest4;
      result_camera <= camera4;
    end
  end

  assign idle = ~(valid1 | valid2 | valid3 | done | result_valid);

endmodule
