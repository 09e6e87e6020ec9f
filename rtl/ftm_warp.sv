// Template warp: samples the record's patch on the rolled 8x8 grid and forms the zero-mean template.
module ftm_warp (
  input  logic          clk,
  input  logic          rst,
  output logic          wake,

  // RECORD QUEUE
  input  logic          warp_avail,
  output logic          warp_rd_req,
  input  logic          warp_rd_valid,
  input  logic [1023:0] warp_rd_data,
  output logic          warp_done,

  // ROLL READ
  output logic          roll_bank,
  output logic [2:0]    roll_camera,
  input  logic [15:0]   roll_cos,
  input  logic [15:0]   roll_sin,

  // TEMPLATE
  output logic          tmpl_valid,
  input  logic          tmpl_ready,
  output logic [575:0]  tmpl_pixels,
  output logic [5:0]    tmpl_e,
  output logic [27:0]   tmpl_a,
  output logic [255:0]  tmpl_token,
  output logic [3:0]    tmpl_status
);

  // STATES
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;
  localparam logic [1:0] SKIP = 2'd3;         // lost entry, two cycles before warp_avail is looked at again

  localparam logic [3:0] STATUS_NO_LEVEL = 4'd1;
  localparam logic [3:0] STATUS_FLAT     = 4'd2;
  localparam logic [3:0] STATUS_OUTSIDE  = 4'd8;

  logic [1:0] state;
  logic [5:0] count;
  logic       capture;
  logic       lost_entry;

  assign capture    = (state == READ) & warp_rd_valid;
  assign lost_entry = warp_rd_data[108];

  // The roll is read straight from the queue's read data so that it can be
  // captured with the entry.
  assign roll_bank   = warp_rd_data[127];
  assign roll_camera = warp_rd_data[22:20];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (warp_avail & ~tmpl_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (warp_rd_valid) begin
            state <= lost_entry ? SKIP : RUN;
            count <= 6'd0;
          end
        end
        SKIP: begin
          if (count == 6'd1) begin
            state <= IDLE;
          end
          count <= count + 6'd1;
        end
        default: begin
          if (count == 6'd38) begin
            state <= IDLE;
          end
          count <= count + 6'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      warp_done <= 1'b0;
    end else begin
      warp_done <= capture;
    end
  end

  assign warp_rd_req = (state == READ);

  // ENTRY
  logic [767:0] patch_high;
  logic [799:0] patch;
  logic [15:0]  cosine;
  logic [15:0]  sine;
  logic [3:0]   shift;
  logic [20:0]  offset;
  logic [1:0]   search_level;
  logic [1:0]   patch_level;
  logic [3:0]   shift_next;

  assign search_level = warp_rd_data[110:109];
  assign patch_level  = warp_rd_data[24:23];
  assign shift_next   = 4'd7 - 4'(search_level) + 4'(patch_level);

  // rnd(a, shift) + 1152 is (a + offset) >>> shift with this offset
  always_ff @(posedge clk) begin
    if (capture) begin
      tmpl_token <= warp_rd_data[255:0];
      patch_high <= warp_rd_data[1023:256];
      cosine     <= roll_cos;
      sine       <= roll_sin;
      shift      <= shift_next;
      offset     <= (21'd1 << (shift_next - 4'd1)) + (21'd1152 << shift_next);
    end
  end

  assign patch = {patch_high, tmpl_token[255:224]};

  // GRID PRODUCTS
  // Two samples a cycle: row pair[4:2], columns 2 pair[1:0] and the next one.
  // The roll times the row and column steps is registered here and summed in
  // the next stage.
  logic               valid_a;
  logic [4:0]         pair_a;
  logic signed [19:0] cos_column [2];
  logic signed [19:0] sin_column [2];
  logic signed [19:0] cos_row;
  logic signed [19:0] sin_row;
  logic [4:0]         pair;
  logic signed [4:0]  row_step;
  logic signed [4:0]  column_step [2];

  assign pair     = count[4:0];
  assign row_step = $signed({1'b0, pair[4:2], 1'b1}) - 5'sd8;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      column_step[lane] = $signed({1'b0, pair[1:0], 1'(lane), 1'b1}) - 5'sd8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= (state == RUN) & (count < 6'd32);
    end
  end

  always_ff @(posedge clk) begin
    pair_a  <= pair;
    cos_row <= $signed(cosine) * row_step;
    sin_row <= $signed(sine) * row_step;
    for (int lane = 0; lane < 2; lane++) begin
      cos_column[lane] <= $signed(cosine) * column_step[lane];
      sin_column[lane] <= $signed(sine) * column_step[lane];
    end
  end

  // SAMPLE POSITION
  // px = 1152 + rnd(a, shift) with a = cos (2c - 7) - sin (2r - 7), clamped
  // to 0 to 2304 (9.0 in Q.8), and likewise py
  function automatic logic [11:0] position(input logic signed [21:0] value, input logic [3:0] amount);
    logic signed [21:0] placed;
    placed = value >>> amount;
    if (placed < 22'sd0) begin
      return 12'd0;
    end else if (placed > 22'sd2304) begin
      return 12'd2304;
    end else begin
      return placed[11:0];
    end
  endfunction

  logic signed [21:0] sum_a [2];
  logic signed [21:0] sum_b [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_a[lane] = 22'(cos_column[lane]) - 22'(sin_row) + $signed({1'b0, offset});
      sum_b[lane] = 22'(sin_column[lane]) + 22'(cos_row) + $signed({1'b0, offset});
    end
  end

  logic       valid_b;
  logic [4:0] pair_b;
  logic [3:0] column_b [2];
  logic [7:0] fraction_x_b [2];
  logic [3:0] row_b [2];
  logic [7:0] fraction_y_b [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    pair_b <= pair_a;
    for (int lane = 0; lane < 2; lane++) begin
      {column_b[lane], fraction_x_b[lane]} <= position(sum_a[lane], shift);
      {row_b[lane], fraction_y_b[lane]}    <= position(sum_b[lane], shift);
    end
  end

  // PIXEL FETCH
  // Indices past 9 are clamped to 9. The row is picked first, then the column.
  function automatic logic [79:0] patch_row(input logic [799:0] pixels, input logic [3:0] index);
    logic [79:0] row;
    row = pixels[79:0];
    for (int i = 1; i < 10; i++) begin
      if (index == 4'(i)) begin
        row = pixels[80 * i +: 80];
      end
    end
    return row;
  endfunction

  function automatic logic [7:0] row_pixel(input logic [79:0] row, input logic [3:0] index);
    logic [7:0] pixel;
    pixel = row[7:0];
    for (int j = 1; j < 10; j++) begin
      if (index == 4'(j)) begin
        pixel = row[8 * j +: 8];
      end
    end
    return pixel;
  endfunction

  logic       valid_c;
  logic [4:0] pair_c;
  logic [7:0] corner [2][4];              // (iy, ix), (iy, ix+1), (iy+1, ix), (iy+1, ix+1)
  logic [7:0] fraction_x_c [2];
  logic [7:0] fraction_y_c [2];
  logic [3:0] column_next [2];
  logic [3:0] row_next [2];
  logic [79:0] row_top [2];
  logic [79:0] row_bottom [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      column_next[lane] = (column_b[lane] == 4'd9) ? 4'd9 : column_b[lane] + 4'd1;
      row_next[lane]    = (row_b[lane] == 4'd9) ? 4'd9 : row_b[lane] + 4'd1;
      row_top[lane]     = patch_row(patch, row_b[lane]);
      row_bottom[lane]  = patch_row(patch, row_next[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    pair_c <= pair_b;
    for (int lane = 0; lane < 2; lane++) begin
      corner[lane][0]    <= row_pixel(row_top[lane], column_b[lane]);
      corner[lane][1]    <= row_pixel(row_top[lane], column_next[lane]);
      corner[lane][2]    <= row_pixel(row_bottom[lane], column_b[lane]);
      corner[lane][3]    <= row_pixel(row_bottom[lane], column_next[lane]);
      fraction_x_c[lane] <= fraction_x_b[lane];
      fraction_y_c[lane] <= fraction_y_b[lane];
    end
  end

  // HORIZONTAL BLEND
  logic        valid_d;
  logic [4:0]  pair_d;
  logic [15:0] blend_top [2];
  logic [15:0] blend_bottom [2];
  logic [7:0]  fraction_y_d [2];
  logic [15:0] weight_left [2];
  logic [15:0] weight_right [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      weight_left[lane]  = 16'd256 - 16'(fraction_x_c[lane]);
      weight_right[lane] = 16'(fraction_x_c[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= 1'b0;
    end else begin
      valid_d <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    pair_d <= pair_c;
    for (int lane = 0; lane < 2; lane++) begin
      blend_top[lane]    <= 16'(corner[lane][0]) * weight_left[lane]
                            + 16'(corner[lane][1]) * weight_right[lane];
      blend_bottom[lane] <= 16'(corner[lane][2]) * weight_left[lane]
                            + 16'(corner[lane][3]) * weight_right[lane];
      fraction_y_d[lane] <= fraction_y_c[lane];
    end
  end

  // VERTICAL BLEND AND ROUNDING
  logic       valid_e;
  logic [4:0] pair_e;
  logic [7:0] sample_e [2];
  logic [7:0] sample [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sample[lane] = 8'((25'(blend_top[lane]) * (25'd256 - 25'(fraction_y_d[lane]))
                         + 25'(blend_bottom[lane]) * 25'(fraction_y_d[lane]) + 25'h8000) >> 16);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e <= 1'b0;
    end else begin
      valid_e <= valid_d;
    end
  end

  always_ff @(posedge clk) begin
    pair_e <= pair_d;
    for (int lane = 0; lane < 2; lane++) begin
      sample_e[lane] <= sample[lane];
    end
  end

  // TEMPLATE STORE
  // Samples are kept here and turned into t = sample - mean in place.
  logic [8:0]  store [64];
  logic [13:0] sum;
  logic [21:0] square_sum;
  logic        settle;
  logic        finish;
  logic [7:0]  mean;

  assign settle = (state == RUN) & (count == 6'd37);
  assign finish = (state == RUN) & (count == 6'd38);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (valid_d & (pair_d == 5'(i / 2))) begin
        store[i] <= {1'b0, sample[i % 2]};
      end else if (finish) begin
        store[i] <= store[i] - {1'b0, mean};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      tmpl_pixels[9 * i +: 9] = store[i];
    end
  end

  // SUMS
  always_ff @(posedge clk) begin
    if (valid_e) begin
      sum        <= ((pair_e == 5'd0) ? 14'd0 : sum) + 14'(sample_e[0]) + 14'(sample_e[1]);
      square_sum <= ((pair_e == 5'd0) ? 22'd0 : square_sum) + 22'(sample_e[0] * sample_e[0])
                    + 22'(sample_e[1] * sample_e[1]);
    end
  end

  // MEAN, e AND A
  // A = 64 T2 - e^2 is formed as 64 sum(s^2) - sum(s)^2, which is the same
  // number. The square of the sum takes a cycle of its own.
  logic [5:0]  residual;
  logic [27:0] sum_squared;
  logic [27:0] energy;

  always_ff @(posedge clk) begin
    if (settle) begin
      mean        <= 8'((15'(sum) + 15'd32) >> 6);
      residual    <= 6'(sum + 14'd32) - 6'd32;
      sum_squared <= 28'(sum * sum);
    end
  end

  assign energy = {square_sum, 6'd0} - sum_squared;

  always_ff @(posedge clk) begin
    if (capture & lost_entry) begin
      tmpl_e      <= 6'd0;
      tmpl_a      <= 28'd0;
      tmpl_status <= warp_rd_data[115] ? STATUS_OUTSIDE : STATUS_NO_LEVEL;
    end else if (finish) begin
      tmpl_e      <= residual;
      tmpl_a      <= energy;
      tmpl_status <= ({square_sum, 6'd0} == sum_squared) ? STATUS_FLAT : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_valid <= 1'b0;
    end else if ((capture & lost_entry) | finish) begin
      tmpl_valid <= 1'b1;
    end else if (tmpl_ready) begin
      tmpl_valid <= 1'b0;
    end
  end

  assign wake = (state != IDLE) | (warp_avail & ~tmpl_valid) | (tmpl_valid & tmpl_ready);

endmodule
