// Sequential divider of the predictor: a quotient rounded half away from zero and clamped.
module ftm_pred_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               wide,         // Jacobian: numerator << 14, clamp to 18 bits signed
  input  logic signed [69:0] numerator,
  input  logic [67:0]        divisor,
  output logic               busy,
  output logic               done,
  output logic signed [17:0] quotient,
  output logic               below,        // position: a negative quotient of one unit or more
  output logic               above         // position: a quotient of 65,536 or more
);

  // The quotient is floor((2|n| + d) / 2d) with n shifted left by 4 or 14,
  // taken 18 bits at a time by restoring division. A quotient of 2^18 or
  // more is caught before the first step and saturates.

  // CONTROL
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] LOAD   = 3'd1;
  localparam logic [2:0] SPLIT  = 3'd2;
  localparam logic [2:0] STEP   = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  logic [2:0] state;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= SPLIT;
        end
        SPLIT: begin
          state <= STEP;
          count <= 5'd0;
        end
        STEP: begin
          if (count == 5'd17) begin
            state <= FINISH;
          end
          count <= count + 5'd1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= (state == FINISH);
    end
  end

  // DATAPATH
  logic        negative;
  logic        jacobian;
  logic [68:0] magnitude;
  logic [82:0] dividend;
  logic [68:0] double_divisor;
  logic [68:0] remainder;
  logic [17:0] low_bits;
  logic [17:0] bits;
  logic        overflow;
  logic [69:0] trial;
  logic [69:0] difference;

  assign double_divisor = {divisor, 1'b0};
  assign trial          = {remainder, low_bits[17]};
  assign difference     = trial - {1'b0, double_divisor};

  always_ff @(posedge clk) begin
    if (start & (state == IDLE)) begin
      negative  <= numerator[69];
      jacobian  <= wide;
      magnitude <= numerator[69] ? 69'(-numerator) : 69'(numerator);
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      dividend <= (jacobian ? (83'(magnitude) << 15) : (83'(magnitude) << 5)) + 83'(divisor);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SPLIT) begin
      overflow  <= ({4'd0, dividend[82:18]} >= double_divisor);
      remainder <= 69'(dividend[82:18]);
      low_bits  <= dividend[17:0];
    end else if (state == STEP) begin
      if (~difference[69]) begin
        remainder <= difference[68:0];
      end else begin
        remainder <= trial[68:0];
      end
      low_bits <= {low_bits[16:0], 1'b0};
      bits     <= {bits[16:0], ~difference[69]};
    end
  end

  // CLAMP
  logic [17:0] size;

  assign size = overflow ? 18'h3FFFF : bits;

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      below <= negative & (size != 18'd0);
      above <= ~negative & (size > 18'd65535);
      if (~jacobian) begin
        quotient <= negative ? 18'sd0 : (size > 18'd65535 ? 18'sd65535 : $signed(size));
      end else if (size[17]) begin
        quotient <= negative ? -18'sd131072 : 18'sd131071;
      end else begin
        quotient <= negative ? -$signed(size) : $signed(size);
      end
    end
  end

endmodule
