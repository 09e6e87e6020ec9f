// Gyro-aided feature tracker: prediction, template warp, NCC sweep and gating.
module ftm (
  input  logic         clk,
  input  logic         rst_n,

  // RECORDS IN
  input  logic [127:0] rec_in_tdata,
  input  logic         rec_in_tvalid,
  input  logic         rec_in_tlast,
  output logic         rec_in_tready,

  // WINDOWS IN
  input  logic [255:0] win_in_tdata,
  input  logic         win_in_tvalid,
  input  logic         win_in_tlast,
  input  logic [3:0]   win_in_tuser,
  output logic         win_in_tready,

  // WINDOW REQUESTS
  output logic [63:0]  win_req_data,
  output logic         win_req_valid,
  input  logic         win_req_ready,

  // RESULTS OUT
  output logic [127:0] res_out_tdata,
  output logic         res_out_tvalid,
  output logic         res_out_tlast,
  input  logic         res_out_tready,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  // The south-edge register and the unit registers carry no reset of their
  // own, so that every unit leaves reset exactly two edges after rst_n. The
  // handshake outputs of the four streams clear from rst_q, one edge ahead of
  // their units, so that no transfer completes at the edge where a unit
  // resets. The predictor's gate opens for rst_q to let win_req_valid clear.
  logic rst_q;
  logic rx_rst_q;
  logic rot_rst_q;
  logic recq_rst_q;
  logic pred_rst_q;
  logic winbuf_rst_q;
  logic warp_rst_q;
  logic corr_rst_q;
  logic norm_rst_q;
  logic peak_rst_q;
  logic tx_rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    rx_rst_q <= rst_q;
    rot_rst_q <= rst_q;
    recq_rst_q <= rst_q;
    pred_rst_q <= rst_q;
    winbuf_rst_q <= rst_q;
    warp_rst_q <= rst_q;
    corr_rst_q <= rst_q;
    norm_rst_q <= rst_q;
    peak_rst_q <= rst_q;
    tx_rst_q <= rst_q;
  end

  // CLOCK GATES
  logic rot_wake;
  logic pred_wake;
  logic warp_wake;
  logic corr_wake;
  logic norm_wake;
  logic rot_clk;
  logic pred_clk;
  logic warp_clk;
  logic corr_clk;
  logic norm_clk;

  ftm_clock_gate u_rot_gate (
    .clk       (clk),
    .enable    (rot_wake | rot_rst_q),
    .scan_en   (scan_en),
    .gated_clk (rot_clk)
  );

  ftm_clock_gate u_pred_gate (
    .clk       (clk),
    .enable    (pred_wake | pred_rst_q | rst_q),
    .scan_en   (scan_en),
    .gated_clk (pred_clk)
  );

  ftm_clock_gate u_warp_gate (
    .clk       (clk),
    .enable    (warp_wake | warp_rst_q),
    .scan_en   (scan_en),
    .gated_clk (warp_clk)
  );

  ftm_clock_gate u_corr_gate (
    .clk       (clk),
    .enable    (corr_wake | corr_rst_q),
    .scan_en   (scan_en),
    .gated_clk (corr_clk)
  );

  ftm_clock_gate u_norm_gate (
    .clk       (clk),
    .enable    (norm_wake | norm_rst_q),
    .scan_en   (scan_en),
    .gated_clk (norm_clk)
  );

  // PARSER AND ROTATION
  logic          rec_wr_valid;
  logic [1023:0] rec_wr_word;
  logic          rec_wr_ready;
  logic [6:0]    rec_free;
  logic [1:0]    bank_pending;
  logic          rot_cmd_valid;
  logic          rot_cmd_ready;
  logic [1:0]    rot_cmd_type;
  logic [7:0]    rot_cmd_addr;
  logic [63:0]   rot_cmd_data;
  logic          rot_cmd_bank;
  logic          rot_forming;
  logic          hom_bank;
  logic [2:0]    hom_camera;
  logic [3:0]    hom_index;
  logic [47:0]   hom_entry;
  logic [15:0]   hom_g2;
  logic [23:0]   hom_noise;
  logic [15:0]   hom_min_score;
  logic [12:0]   hom_width;
  logic [12:0]   hom_height;
  logic          roll_bank;
  logic [2:0]    roll_camera;
  logic [15:0]   roll_cos;
  logic [15:0]   roll_sin;

  ftm_rx u_rx (
    .clk           (clk),
    .rst           (rx_rst_q),
    .port_rst      (rst_q),
    .scan_en       (scan_en),
    .rec_in_tdata  (rec_in_tdata),
    .rec_in_tvalid (rec_in_tvalid),
    .rec_in_tlast  (rec_in_tlast),
    .rec_in_tready (rec_in_tready),
    .rec_wr_valid  (rec_wr_valid),
    .rec_wr_word   (rec_wr_word),
    .rec_wr_ready  (rec_wr_ready),
    .rec_free      (rec_free),
    .bank_pending  (bank_pending),
    .rot_cmd_valid (rot_cmd_valid),
    .rot_cmd_ready (rot_cmd_ready),
    .rot_cmd_type  (rot_cmd_type),
    .rot_cmd_addr  (rot_cmd_addr),
    .rot_cmd_data  (rot_cmd_data),
    .rot_cmd_bank  (rot_cmd_bank),
    .rot_forming   (rot_forming)
  );

  ftm_rot u_rot (
    .clk           (rot_clk),
    .rst           (rot_rst_q),
    .wake          (rot_wake),
    .rot_cmd_valid (rot_cmd_valid),
    .rot_cmd_ready (rot_cmd_ready),
    .rot_cmd_type  (rot_cmd_type),
    .rot_cmd_addr  (rot_cmd_addr),
    .rot_cmd_data  (rot_cmd_data),
    .rot_cmd_bank  (rot_cmd_bank),
    .rot_forming   (rot_forming),
    .hom_bank      (hom_bank),
    .hom_camera    (hom_camera),
    .hom_index     (hom_index),
    .hom_entry     (hom_entry),
    .hom_g2        (hom_g2),
    .hom_noise     (hom_noise),
    .hom_min_score (hom_min_score),
    .hom_width     (hom_width),
    .hom_height    (hom_height),
    .roll_bank     (roll_bank),
    .roll_camera   (roll_camera),
    .roll_cos      (roll_cos),
    .roll_sin      (roll_sin)
  );

  // RECORD QUEUE
  logic          pred_avail;
  logic          pred_rd_req;
  logic          pred_rd_valid;
  logic [255:0]  pred_rd_data;
  logic          pred_wb_req;
  logic [255:0]  pred_wb_data;
  logic          pred_wb_done;
  logic          warp_avail;
  logic          warp_rd_req;
  logic          warp_rd_valid;
  logic [1023:0] warp_rd_data;
  logic          warp_done;
  logic          retire;

  ftm_recq u_recq (
    .clk           (clk),
    .rst           (recq_rst_q),
    .scan_en       (scan_en),
    .rec_wr_valid  (rec_wr_valid),
    .rec_wr_word   (rec_wr_word),
    .rec_wr_ready  (rec_wr_ready),
    .rec_free      (rec_free),
    .bank_pending  (bank_pending),
    .pred_avail    (pred_avail),
    .pred_rd_req   (pred_rd_req),
    .pred_rd_valid (pred_rd_valid),
    .pred_rd_data  (pred_rd_data),
    .pred_wb_req   (pred_wb_req),
    .pred_wb_data  (pred_wb_data),
    .pred_wb_done  (pred_wb_done),
    .warp_avail    (warp_avail),
    .warp_rd_req   (warp_rd_req),
    .warp_rd_valid (warp_rd_valid),
    .warp_rd_data  (warp_rd_data),
    .warp_done     (warp_done),
    .retire        (retire)
  );

  // PREDICTOR
  logic          slot_free_valid;
  logic [3:0]    slot_free_id;
  logic          slot_alloc;

  ftm_pred u_pred (
    .clk             (pred_clk),
    .rst             (pred_rst_q),
    .port_rst        (rst_q),
    .wake            (pred_wake),
    .pred_avail      (pred_avail),
    .pred_rd_req     (pred_rd_req),
    .pred_rd_valid   (pred_rd_valid),
    .pred_rd_data    (pred_rd_data),
    .pred_wb_req     (pred_wb_req),
    .pred_wb_data    (pred_wb_data),
    .pred_wb_done    (pred_wb_done),
    .slot_free_valid (slot_free_valid),
    .slot_free_id    (slot_free_id),
    .slot_alloc      (slot_alloc),
    .win_req_data    (win_req_data),
    .win_req_valid   (win_req_valid),
    .win_req_ready   (win_req_ready),
    .hom_bank        (hom_bank),
    .hom_camera      (hom_camera),
    .hom_index       (hom_index),
    .hom_entry       (hom_entry),
    .hom_g2          (hom_g2),
    .hom_noise       (hom_noise),
    .hom_min_score   (hom_min_score),
    .hom_width       (hom_width),
    .hom_height      (hom_height)
  );

  // WINDOW BUFFER
  logic [15:0]   slot_complete;
  logic [15:0]   slot_error;
  logic          sweep_start;
  logic [3:0]    sweep_slot;
  logic          rd_req;
  logic [3:0]    rd_slot;
  logic [4:0]    rd_row;
  logic [255:0]  rd_data;
  logic          slot_release;
  logic [3:0]    release_slot;

  ftm_winbuf u_winbuf (
    .clk             (clk),
    .rst             (winbuf_rst_q),
    .port_rst        (rst_q),
    .scan_en         (scan_en),
    .win_in_tdata    (win_in_tdata),
    .win_in_tvalid   (win_in_tvalid),
    .win_in_tlast    (win_in_tlast),
    .win_in_tuser    (win_in_tuser),
    .win_in_tready   (win_in_tready),
    .slot_free_valid (slot_free_valid),
    .slot_free_id    (slot_free_id),
    .slot_alloc      (slot_alloc),
    .slot_complete   (slot_complete),
    .slot_error      (slot_error),
    .sweep_start     (sweep_start),
    .sweep_slot      (sweep_slot),
    .rd_req          (rd_req),
    .rd_slot         (rd_slot),
    .rd_row          (rd_row),
    .rd_data         (rd_data),
    .slot_release    (slot_release),
    .release_slot    (release_slot)
  );

  // WARP
  logic          tmpl_valid;
  logic          tmpl_ready;
  logic [575:0]  tmpl_pixels;
  logic [5:0]    tmpl_e;
  logic [27:0]   tmpl_a;
  logic [255:0]  tmpl_token;
  logic [3:0]    tmpl_status;

  ftm_warp u_warp (
    .clk           (warp_clk),
    .rst           (warp_rst_q),
    .wake          (warp_wake),
    .warp_avail    (warp_avail),
    .warp_rd_req   (warp_rd_req),
    .warp_rd_valid (warp_rd_valid),
    .warp_rd_data  (warp_rd_data),
    .warp_done     (warp_done),
    .roll_bank     (roll_bank),
    .roll_camera   (roll_camera),
    .roll_cos      (roll_cos),
    .roll_sin      (roll_sin),
    .tmpl_valid    (tmpl_valid),
    .tmpl_ready    (tmpl_ready),
    .tmpl_pixels   (tmpl_pixels),
    .tmpl_e        (tmpl_e),
    .tmpl_a        (tmpl_a),
    .tmpl_token    (tmpl_token),
    .tmpl_status   (tmpl_status)
  );

  // CORRELATOR
  logic          res_room;
  logic          res_reserve;
  logic          tok_valid;
  logic [255:0]  tok_word;
  logic [3:0]    tok_status;
  logic          off_valid;
  logic signed [22:0] off_c;
  logic [13:0]   off_s1;
  logic [21:0]   off_s2;
  logic [4:0]    off_dx;
  logic [4:0]    off_dy;
  logic          off_first;
  logic          off_last;
  logic          off_bypass;
  logic [5:0]    sweep_e;
  logic [27:0]   sweep_a;

  ftm_corr u_corr (
    .clk           (corr_clk),
    .rst           (corr_rst_q),
    .scan_en       (scan_en),
    .wake          (corr_wake),
    .tmpl_valid    (tmpl_valid),
    .tmpl_ready    (tmpl_ready),
    .tmpl_pixels   (tmpl_pixels),
    .tmpl_e        (tmpl_e),
    .tmpl_a        (tmpl_a),
    .tmpl_token    (tmpl_token),
    .tmpl_status   (tmpl_status),
    .slot_complete (slot_complete),
    .slot_error    (slot_error),
    .sweep_start   (sweep_start),
    .sweep_slot    (sweep_slot),
    .rd_req        (rd_req),
    .rd_slot       (rd_slot),
    .rd_row        (rd_row),
    .rd_data       (rd_data),
    .slot_release  (slot_release),
    .release_slot  (release_slot),
    .res_room      (res_room),
    .res_reserve   (res_reserve),
    .tok_valid     (tok_valid),
    .tok_word      (tok_word),
    .tok_status    (tok_status),
    .off_valid     (off_valid),
    .off_c         (off_c),
    .off_s1        (off_s1),
    .off_s2        (off_s2),
    .off_dx        (off_dx),
    .off_dy        (off_dy),
    .off_first     (off_first),
    .off_last      (off_last),
    .off_bypass    (off_bypass),
    .sweep_e       (sweep_e),
    .sweep_a       (sweep_a)
  );

  // NORMALIZER
  logic          sc_valid;
  logic signed [15:0] sc_score;
  logic          sc_flat;
  logic [4:0]    sc_dx;
  logic [4:0]    sc_dy;
  logic          sc_first;
  logic          sc_last;
  logic          sc_bypass;

  ftm_norm u_norm (
    .clk        (norm_clk),
    .rst        (norm_rst_q),
    .wake       (norm_wake),
    .off_valid  (off_valid),
    .off_c      (off_c),
    .off_s1     (off_s1),
    .off_s2     (off_s2),
    .off_dx     (off_dx),
    .off_dy     (off_dy),
    .off_first  (off_first),
    .off_last   (off_last),
    .off_bypass (off_bypass),
    .sweep_e    (sweep_e),
    .sweep_a    (sweep_a),
    .sc_valid   (sc_valid),
    .sc_score   (sc_score),
    .sc_flat    (sc_flat),
    .sc_dx      (sc_dx),
    .sc_dy      (sc_dy),
    .sc_first   (sc_first),
    .sc_last    (sc_last),
    .sc_bypass  (sc_bypass)
  );

  // PEAK AND GATE
  logic          res_valid;
  logic [255:0]  res_data;

  ftm_peak u_peak (
    .clk        (clk),
    .rst        (peak_rst_q),
    .scan_en    (scan_en),
    .tok_valid  (tok_valid),
    .tok_word   (tok_word),
    .tok_status (tok_status),
    .sc_valid   (sc_valid),
    .sc_score   (sc_score),
    .sc_flat    (sc_flat),
    .sc_dx      (sc_dx),
    .sc_dy      (sc_dy),
    .sc_first   (sc_first),
    .sc_last    (sc_last),
    .sc_bypass  (sc_bypass),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

  // FORMATTER
  ftm_tx u_tx (
    .clk            (clk),
    .rst            (tx_rst_q),
    .port_rst       (rst_q),
    .scan_en        (scan_en),
    .res_room       (res_room),
    .res_reserve    (res_reserve),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_out_tdata  (res_out_tdata),
    .res_out_tvalid (res_out_tvalid),
    .res_out_tlast  (res_out_tlast),
    .res_out_tready (res_out_tready),
    .retire         (retire)
  );

  // SCAN
  // Chains are stitched in the layout, which rewires these outputs
  assign scan_out = '0;

endmodule
