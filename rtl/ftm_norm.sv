// Normalizer: the signed squared NCC of each offset in Q1.15, one score a cycle.
module ftm_norm (
  input  logic               clk,
  input  logic               rst,
  output logic               wake,

  // OFFSETS FROM THE CORRELATOR
  input  logic               off_valid,
  input  logic signed [22:0] off_c,
  input  logic [13:0]        off_s1,
  input  logic [21:0]        off_s2,
  input  logic [4:0]         off_dx,
  input  logic [4:0]         off_dy,
  input  logic               off_first,
  input  logic               off_last,
  input  logic               off_bypass,
  input  logic signed [5:0]  sweep_e,
  input  logic [27:0]        sweep_a,

  // SCORES TO THE PEAK UNIT
  output logic               sc_valid,
  output logic signed [15:0] sc_score,
  output logic               sc_flat,
  output logic [4:0]         sc_dx,
  output logic [4:0]         sc_dy,
  output logic               sc_first,
  output logic               sc_last,
  output logic               sc_bypass
);

  localparam int STAGES = 8;

  // CONTROL PIPELINE
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] first_q;
  logic [STAGES-1:0] last_q;
  logic [STAGES-1:0] bypass_q;
  logic [4:0]        dx_q [STAGES];
  logic [4:0]        dy_q [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
      bypass_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], off_valid};
      first_q <= {first_q[STAGES-2:0], off_first};
      last_q <= {last_q[STAGES-2:0], off_last};
      bypass_q <= {bypass_q[STAGES-2:0], off_bypass};
    end
  end

  always_ff @(posedge clk) begin
    dx_q[0] <= off_dx;
    dy_q[0] <= off_dy;
    for (int k = 1; k < STAGES; k++) begin
      dx_q[k] <= dx_q[k-1];
      dy_q[k] <= dy_q[k-1];
    end
  end

  assign wake = off_valid | off_bypass | (|valid_q) | (|bypass_q);

  // STAGE 1: N AND B
  logic signed [28:0] n_1;
  logic [27:0]        b_1;
  logic [27:0]        a_1;
  logic signed [28:0] c_scaled;
  logic signed [28:0] e_s1;
  logic [27:0]        s1_square;

  assign c_scaled = {off_c, 6'd0};
  assign e_s1 = 29'(sweep_e * $signed({1'b0, off_s1}));
  assign s1_square = 28'(off_s1 * off_s1);

  always_ff @(posedge clk) begin
    n_1 <= c_scaled - e_s1;
    b_1 <= {off_s2, 6'd0} - s1_square;
    a_1 <= sweep_a;
  end

  // STAGE 2: PARTIAL PRODUCTS OF N^2 AND A*B
  logic signed [14:0] n_high;
  logic [13:0]        n_low;
  logic [28:0]        pn_hh_2;
  logic signed [29:0] pn_hl_2;
  logic [27:0]        pn_ll_2;
  logic [27:0]        pd_hh_2;
  logic [27:0]        pd_hl_2;
  logic [27:0]        pd_lh_2;
  logic [27:0]        pd_ll_2;
  logic               neg_2;
  logic               flat_2;

  assign n_high = n_1[28:14];
  assign n_low = n_1[13:0];

  always_ff @(posedge clk) begin
    pn_hh_2 <= 29'(n_high * n_high);
    pn_hl_2 <= 30'(n_high * $signed({1'b0, n_low}));
    pn_ll_2 <= n_low * n_low;
    pd_hh_2 <= a_1[27:14] * b_1[27:14];
    pd_hl_2 <= a_1[27:14] * b_1[13:0];
    pd_lh_2 <= a_1[13:0] * b_1[27:14];
    pd_ll_2 <= a_1[13:0] * b_1[13:0];
    neg_2 <= n_1[28];
    flat_2 <= (b_1 == '0);
  end

  // STAGE 3: P, D AND THE LEADING ZEROS OF D
  logic signed [57:0] p_sum;
  logic [55:0]        d_sum;
  logic [5:0]         d_zeros;
  logic [55:0]        p_3;
  logic [55:0]        d_3;
  logic [5:0]         zeros_3;
  logic               zero_3;
  logic               neg_3;
  logic               flat_3;

  assign p_sum = $signed({1'b0, pn_hh_2, 28'd0}) + 58'($signed({pn_hl_2, 15'd0})) + $signed({30'd0, pn_ll_2});
  assign d_sum = {pd_hh_2, 28'd0} + {14'd0, pd_hl_2, 14'd0} + {14'd0, pd_lh_2, 14'd0} + {28'd0, pd_ll_2};

  always_comb begin
    d_zeros = 6'd56;
    for (int k = 0; k < 56; k++) begin
      if (d_sum[k]) begin
        d_zeros = 6'(55 - k);
      end
    end
  end

  always_ff @(posedge clk) begin
    p_3 <= p_sum[55:0];
    d_3 <= d_sum;
    zeros_3 <= d_zeros;
    zero_3 <= (d_sum == '0);
    neg_3 <= neg_2;
    flat_3 <= flat_2;
  end

  // STAGE 4: NORMALIZE AND LOOK UP THE SEED
  localparam int SEED_NUMERATOR = 1 << 25;
  localparam int SEED_BASE = (1 << 15) + 64;

  logic [9:0]  seed_table [256];
  logic [55:0] d_shifted;
  logic [55:0] p_shifted;
  logic [15:0] dt_4;
  logic [15:0] pt_4;
  logic [9:0]  seed_4;
  logic        zero_4;
  logic        neg_4;
  logic        flat_4;

  for (genvar i = 0; i < 256; i++) begin : g_seed
    assign seed_table[i] = 10'(SEED_NUMERATOR / (SEED_BASE + 128 * i));
  end

  assign d_shifted = d_3 << zeros_3;
  assign p_shifted = p_3 << zeros_3;

  always_ff @(posedge clk) begin
    dt_4 <= d_shifted[55:40];
    pt_4 <= p_shifted[55:40];
    seed_4 <= seed_table[d_shifted[54:47]];
    zero_4 <= zero_3;
    neg_4 <= neg_3;
    flat_4 <= flat_3;
  end

  // STAGE 5: RESIDUAL OF THE SEED
  // The residual 2^26 - Dt*T is kept as its offset from 2^25, which always fits 18 bits.
  logic [25:0]        dt_seed;
  logic signed [17:0] delta_5;
  logic [9:0]         seed_5;
  logic [15:0]        pt_5;
  logic               zero_5;
  logic               neg_5;
  logic               flat_5;

  assign dt_seed = dt_4 * seed_4;

  always_ff @(posedge clk) begin
    delta_5 <= 18'(26'd33554432 - dt_seed);
    seed_5 <= seed_4;
    pt_5 <= pt_4;
    zero_5 <= zero_4;
    neg_5 <= neg_4;
    flat_5 <= flat_4;
  end

  // STAGE 6: RECIPROCAL
  logic signed [28:0] seed_delta;
  logic [15:0]        recip_6;
  logic [15:0]        pt_6;
  logic               zero_6;
  logic               neg_6;
  logic               flat_6;

  assign seed_delta = $signed({1'b0, seed_5}) * delta_5;

  always_ff @(posedge clk) begin
    recip_6 <= 16'({seed_5, 6'd0} + 16'(seed_delta >>> 19));
    pt_6 <= pt_5;
    zero_6 <= zero_5;
    neg_6 <= neg_5;
    flat_6 <= flat_5;
  end

  // STAGE 7: QUOTIENT
  logic [32:0] quotient_7;
  logic        zero_7;
  logic        neg_7;
  logic        flat_7;

  always_ff @(posedge clk) begin
    quotient_7 <= pt_6 * recip_6 + 33'd32768;
    zero_7 <= zero_6;
    neg_7 <= neg_6;
    flat_7 <= flat_6;
  end

  // STAGE 8: SIGN AND SATURATION
  logic [16:0]        magnitude;
  logic signed [15:0] score;

  assign magnitude = quotient_7[32:16];

  always_comb begin
    if (zero_7) begin
      score = '0;
    end else if (neg_7) begin
      score = (magnitude >= 17'd32768) ? 16'sh8000 : -$signed(magnitude[15:0]);
    end else begin
      score = (magnitude >= 17'd32767) ? 16'sd32767 : $signed(magnitude[15:0]);
    end
  end

  always_ff @(posedge clk) begin
    sc_score <= score;
    sc_flat <= flat_7;
  end

  assign sc_valid = valid_q[STAGES-1];
  assign sc_first = first_q[STAGES-1];
  assign sc_last = last_q[STAGES-1];
  assign sc_bypass = bypass_q[STAGES-1];
  assign sc_dx = dx_q[STAGES-1];
  assign sc_dy = dy_q[STAGES-1];

endmodule
