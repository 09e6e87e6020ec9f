// Pipelined 48x18 multiply-accumulate of the predictor.
module ftm_pred_mac (
  input  logic               clk,
  input  logic               rst,

  // ISSUE
  input  logic               issue,
  input  logic               first,
  input  logic               last,
  input  logic               negate,
  input  logic               round,         // start from 2^27, half an LSB of the covariance
  input  logic               noise,         // also start from q << 28
  input  logic signed [47:0] a,
  input  logic signed [17:0] b,
  input  logic [3:0]         dest,
  input  logic [23:0]        noise_value,   // held for the whole record

  // RESULT
  output logic               idle,
  output logic               done,
  output logic [3:0]         done_dest,
  output logic signed [69:0] acc
);

  // OPERAND STAGE
  logic               valid1;
  logic               first1;
  logic               last1;
  logic               round1;
  logic               noise1;
  logic               negate1;
  logic [3:0]         dest1;
  logic signed [47:0] a1;
  logic signed [17:0] b1;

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
      round1  <= round;
      noise1  <= noise;
      dest1   <= dest;
      a1      <= a;
      b1      <= b;
    end
  end

  // PRODUCT STAGE
  // a is cut into three 16-bit pieces so that each product fits the stage.
  logic               valid2;
  logic               first2;
  logic               last2;
  logic               negate2;
  logic               round2;
  logic               noise2;
  logic [3:0]         dest2;
  logic signed [33:0] part_high;
  logic signed [34:0] part_middle;
  logic signed [34:0] part_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      first2      <= first1;
      last2       <= last1;
      negate2     <= negate1;
      round2      <= round1;
      noise2      <= noise1;
      dest2       <= dest1;
      part_high   <= $signed(a1[47:32]) * b1;
      part_middle <= $signed({1'b0, a1[31:16]}) * b1;
      part_low    <= $signed({1'b0, a1[15:0]}) * b1;
    end
  end

  // SUM STAGE
  logic               valid3;
  logic               first3;
  logic               last3;
  logic               negate3;
  logic               round3;
  logic               noise3;
  logic [3:0]         dest3;
  logic signed [66:0] product;
  logic signed [66:0] term_high;
  logic signed [66:0] term_middle;
  logic signed [66:0] term_low;

  assign term_high   = 67'(part_high);
  assign term_middle = 67'(part_middle);
  assign term_low    = 67'(part_low);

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
      round3  <= round2;
      noise3  <= noise2;
      dest3   <= dest2;
      product <= (term_high <<< 32) + (term_middle <<< 16) + term_low;
    end
  end

  // ACCUMULATE STAGE
  // A subtracted product is inverted and gets its one as the carry in.
  logic signed [69:0] acc_base;
  logic signed [69:0] start_value;
  logic signed [69:0] term;

  assign start_value = $signed({18'd0, noise3 ? noise_value : 24'd0, round3, 27'd0});
  assign acc_base    = first3 ? start_value : acc;
  assign term        = 70'(product) ^ {70{negate3}};

  always_ff @(posedge clk) begin
    if (valid3) begin
      acc <= acc_base + term + 70'(negate3);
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
      done_dest <= dest3;
    end
  end

  assign idle = ~(valid1 | valid2 | valid3 | done);

endmodule
