// Self-checking testbench that stands in for the fetch unit, the host and the pose estimator around ftm.
module ftm_tb;

  import ftm_pkg::ROWS;

  // LIMITS
  localparam int BEATS_MAX = 32768;
  localparam int REQUESTS_MAX = 2048;
  localparam int RESULTS_MAX = 8192;
  localparam int RECORDS_MAX = RESULTS_MAX / 2;
  localparam int CASES_MAX = 16;
  localparam int STALL_LIMIT = 30000;       // cycles with no transfer while work is outstanding
  localparam int ERRORS_SHOWN = 20;
  localparam int ERRORS_FATAL = 200;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int PAUSE_CYCLES = 400;
  localparam int PAUSE_BEAT = 16;

  // FETCH LATENCY MODES
  localparam int LATENCY_FIXED = 0;
  localparam int LATENCY_RANDOM = 1;
  localparam int LATENCY_WORKLOAD = 2;

  // REQUEST STATES
  localparam int REQUEST_WAITING = 1;
  localparam int REQUEST_SENT = 2;

  // RANDOM CHANNELS
  localparam int CH_REC = 0;
  localparam int CH_WIN = 1;
  localparam int CH_REQ = 2;
  localparam int CH_RES = 3;
  localparam int CH_LATENCY = 4;

  // WORKLOAD
  localparam int ISOLATED_RECORDS = 12;
  localparam int STEADY_SKIP = 20;
  localparam int SUSTAINED_LATENCY_MAX = 9500;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;

  // DESIGN PORTS
  logic [127:0] rec_in_tdata;
  logic         rec_in_tvalid;
  logic         rec_in_tlast;
  logic         rec_in_tready;
  logic [255:0] win_in_tdata;
  logic         win_in_tvalid;
  logic         win_in_tlast;
  logic [3:0]   win_in_tuser;
  logic         win_in_tready;
  logic [63:0]  win_req_data;
  logic         win_req_valid;
  logic         win_req_ready;
  logic [127:0] res_out_tdata;
  logic         res_out_tvalid;
  logic         res_out_tlast;
  logic         res_out_tready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ftm dut (.*);

  // CASE FILES
  logic [131:0] rec_mem [BEATS_MAX];
  logic [63:0]  req_mem [REQUESTS_MAX];
  logic [255:0] win_mem [REQUESTS_MAX * 32];
  logic [15:0]  wmode_mem [REQUESTS_MAX];
  logic [127:0] res_mem [RESULTS_MAX];
  logic [31:0]  count_mem [4];
  int rec_count;
  int req_count;
  int res_count;
  int records_total;
  bit workload_case;
  string case_name;

  // DERIVED FROM THE CASE
  int record_at_beat [BEATS_MAX];           // record number where a whole record starts, else -1
  int request_of_record [RECORDS_MAX];      // -1 for a record lost at prediction
  int record_of_request [REQUESTS_MAX];

  // SEQUENCE COMMANDS
  bit hold_requests;
  bit hold_results;
  bit finish_stale;
  int rec_gap_pct;
  int win_gap_pct;
  int req_ready_pct;
  int res_ready_pct;
  int latency_mode;
  int latency_low;
  int latency_high;
  int pause_period;                         // pause every Nth plain window, 0 for none
  int isolated_from;                        // first record of the isolated phase

  // ENGINE STATUS
  bit status_done;
  int status_res_seen;
  int status_rec_ptr;
  int status_win_beat;
  int status_rec_stall;
  int status_record_stall;
  int status_queued;
  int status_req_wait;
  int status_res_wait;

  // ENGINE STATE
  logic [31:0] random_state [5];
  int now;
  bit armed;
  bit reset_low;
  int reset_low_edge;
  int reset_high_edge;
  int restart_edge;
  int errors;
  int first_accesses;
  bit run_active;
  int run_rec_count;
  int run_req_count;
  int run_res_count;
  int rec_ptr;
  int req_seen;
  int res_seen;
  int oldest_unsent;
  logic [15:0] tags_awaited;
  int req_state [REQUESTS_MAX];
  int req_tag [REQUESTS_MAX];
  int req_due [REQUESTS_MAX];
  int req_done_edge [REQUESTS_MAX];
  int first_beat_edge [RECORDS_MAX];
  bit win_busy;
  bit win_stale;
  int win_request;
  int win_copy;
  int win_copies;
  int win_tag;
  int win_beats;
  int win_beat;
  int pause_left;
  int plain_windows;
  int overtaken;
  bit pause_this;
  bit res_was_held;
  logic [128:0] res_prev;
  bit req_was_held;
  logic [63:0] req_prev;
  int last_progress;
  int rec_stall;
  int record_stall;
  int records_started;
  int req_wait;
  int res_wait;

  // CHECKS AND MESSAGES
  function automatic void report(string text);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at edge %0d (%s): %s", now, case_name, text);
    end
    if (errors >= ERRORS_FATAL) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void give_up(string text);
    $display("ERROR at edge %0d (%s): %s", now, case_name, text);
    $display("BENCH FAIL: %s", text);
    $fatal(1, "run stopped");
  endfunction

  function automatic logic [31:0] draw(int channel);
    logic [31:0] value;
    value = random_state[channel];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[channel] = value;
    return value;
  endfunction

  function automatic bit chance(int channel, int pct);
    if (pct <= 0) begin
      return 1'b0;
    end
    if (pct >= 100) begin
      return 1'b1;
    end
    return (draw(channel) % 100) < pct;
  endfunction

  function automatic string describe_result(logic [127:0] beat, bit second);
    if (second) begin
      return $sformatf("xx %h xy %h yy %h rsv %h", beat[23:0], beat[47:24], beat[71:48], beat[127:72]);
    end
    return $sformatf("id %h status %0d level %0d camera %0d flags %0d x %h y %h score %h dx %0d dy %0d rsv %h",
                     beat[15:0], beat[19:16], beat[21:20], beat[24:22], beat[27:25], beat[43:28],
                     beat[59:44], beat[75:60], beat[80:76], beat[85:81], beat[127:86]);
  endfunction

  function automatic string describe_request(logic [63:0] word);
    return $sformatf("tag %0d camera %0d level %0d parity %0d origin x %0d y %0d rsv %h %h",
                     word[3:0], word[6:4], word[8:7], word[9], $signed(word[31:16]), $signed(word[47:32]),
                     word[15:10], word[63:48]);
  endfunction

  function automatic bit in_reset_window();
    return reset_low_edge >= 0 && now >= reset_low_edge + 2 && now <= reset_high_edge + 2;
  endfunction

  // FETCH LATENCY
  function automatic int fetch_latency(int request);
    int record;
    int place;
    if (latency_mode == LATENCY_FIXED) begin
      return latency_low;
    end
    if (latency_mode == LATENCY_RANDOM) begin
      return latency_low + int'(draw(CH_LATENCY) % (latency_high - latency_low + 1));
    end
    record = record_of_request[request];
    if (record < isolated_from) begin
      return int'(draw(CH_LATENCY) % (SUSTAINED_LATENCY_MAX + 1));
    end
    place = record - isolated_from;
    case (place % 12)
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 3;
      4: return 5;
      5: return 10;
      6: return 20;
      7: return 50;
      8: return 100;
      9: return 300;
      10: return 1000;
      default: return 3000;
    endcase
  endfunction

  // ENGINE: RESET TRACKING
  task automatic track_reset();
    if (rst_n !== 1'b1) begin
      if (!reset_low) begin
        reset_low = 1'b1;
        reset_low_edge = now;
        reset_high_edge = NEVER;
        restart_edge = now + 2;
      end
    end else if (reset_low) begin
      reset_low = 1'b0;
      reset_high_edge = now;
    end
    if (reset_low_edge >= 0 && now >= reset_low_edge + 3) begin
      armed = 1'b1;
    end
  endtask

  // ENGINE: OUTPUT RULES
  task automatic check_ports();
    if (in_reset_window()) begin
      if (rec_in_tready !== 1'b0) report("rec_in_tready is not low during reset");
      if (win_in_tready !== 1'b0) report("win_in_tready is not low during reset");
      if (win_req_valid !== 1'b0) report("win_req_valid is not low during reset");
      if (res_out_tvalid !== 1'b0) report("res_out_tvalid is not low during reset");
    end else if (armed) begin
      if ($isunknown({rec_in_tready, win_in_tready, win_req_valid, res_out_tvalid})) begin
        report($sformatf("unknown handshake output: rec_in_tready %b win_in_tready %b win_req_valid %b res_out_tvalid %b",
                        rec_in_tready, win_in_tready, win_req_valid, res_out_tvalid));
      end
      if (res_out_tvalid === 1'b1 && $isunknown({res_out_tlast, res_out_tdata})) begin
        report($sformatf("unknown result beat %h last %b", res_out_tdata, res_out_tlast));
      end
      if (win_req_valid === 1'b1 && $isunknown(win_req_data)) begin
        report($sformatf("unknown window request %h", win_req_data));
      end
      if (res_was_held && (res_out_tvalid !== 1'b1 || {res_out_tlast, res_out_tdata} !== res_prev)) begin
        report($sformatf("res_out changed a beat before it was taken: %b %h, was %h",
                        res_out_tvalid, {res_out_tlast, res_out_tdata}, res_prev));
      end
      if (req_was_held && (win_req_valid !== 1'b1 || win_req_data !== req_prev)) begin
        report($sformatf("win_req changed a request before it was taken: %b %h, was %h",
                        win_req_valid, win_req_data, req_prev));
      end
    end
    if (now == reset_high_edge + 3) begin
      if (rec_in_tvalid) begin
        first_accesses = first_accesses + 1;
        if (rec_in_tready !== 1'b1) report("rec_in took no beat in the first cycle after reset");
      end
      if (win_in_tvalid) begin
        first_accesses = first_accesses + 1;
        if (win_in_tready !== 1'b1) report("win_in took no beat in the first cycle after reset");
      end
    end
    res_was_held = armed && !in_reset_window() && res_out_tvalid === 1'b1 && res_out_tready !== 1'b1;
    res_prev = {res_out_tlast, res_out_tdata};
    req_was_held = armed && !in_reset_window() && win_req_valid === 1'b1 && win_req_ready !== 1'b1;
    req_prev = win_req_data;
  endtask

  // ENGINE: RECORD STREAM
  task automatic take_record();
    last_progress = now;
    if (record_at_beat[rec_ptr] >= 0) records_started = records_started + 1;
    rec_ptr = rec_ptr + 1;
  endtask

  function automatic bit record_may_start();
    int record;
    record = record_at_beat[rec_ptr];
    if (record < 0 || record < isolated_from) begin
      return 1'b1;
    end
    return res_seen == 2 * record;
  endfunction

  task automatic drive_records(bit moved, bit restarted);
    if (rec_in_tvalid && !moved && !restarted) begin
      return;
    end
    if (run_active && rec_ptr < run_rec_count && record_may_start()
        && (restarted || !chance(CH_REC, rec_gap_pct))) begin
      rec_in_tvalid <= 1'b1;
      rec_in_tdata <= rec_mem[rec_ptr][127:0];
      rec_in_tlast <= rec_mem[rec_ptr][128];
    end else begin
      rec_in_tvalid <= 1'b0;
      rec_in_tdata <= 'x;
      rec_in_tlast <= 1'bx;
    end
  endtask

  // ENGINE: WINDOW REQUESTS
  task automatic take_request();
    logic [63:0] expected;
    int tag;
    last_progress = now;
    if (!run_active || req_seen >= run_req_count) begin
      report($sformatf("window request beyond the case: %s", describe_request(win_req_data)));
      return;
    end
    expected = req_mem[req_seen];
    if (win_req_data[63:4] !== expected[63:4]) begin
      report($sformatf("request %0d: got %s, expected %s", req_seen, describe_request(win_req_data),
                      describe_request(expected)));
    end
    tag = int'(win_req_data[3:0]);
    if (tags_awaited[tag]) begin
      report($sformatf("request %0d: slot %0d given out again while its window is still awaited", req_seen, tag));
    end
    tags_awaited[tag] = 1'b1;
    req_tag[req_seen] = tag;
    req_due[req_seen] = now + fetch_latency(req_seen);
    req_state[req_seen] = REQUEST_WAITING;
    req_seen = req_seen + 1;
  endtask

  task automatic drive_requests();
    if (hold_requests) begin
      win_req_ready <= 1'b0;
    end else begin
      win_req_ready <= chance(CH_REQ, req_ready_pct);
    end
  endtask

  // ENGINE: WINDOWS
  function automatic int next_window();
    int best;
    best = -1;
    for (int k = oldest_unsent; k < req_seen; k++) begin
      if (req_state[k] == REQUEST_WAITING && req_due[k] <= now) begin
        if (wmode_mem[k][11] && !(k + 1 < req_seen && req_state[k + 1] == REQUEST_SENT)) begin
          continue;
        end
        if (best < 0 || req_due[k] < req_due[best]) begin
          best = k;
        end
      end
    end
    return best;
  endfunction

  task automatic plan_copy();
    logic [3:0] mode;
    logic [11:0] parameter_bits;
    mode = wmode_mem[win_request][15:12];
    parameter_bits = wmode_mem[win_request][11:0];
    win_tag = req_tag[win_request];
    win_beats = 32;
    win_beat = 0;
    if (mode == 4'd4 && win_copy == 0) begin
      win_tag = int'(parameter_bits[3:0]);
    end else if (mode == 4'd1) begin
      win_beats = int'(parameter_bits);
      if (win_beats < 1 || win_beats > 31) begin
        report($sformatf("request %0d: short window of %0d beats in wmode", win_request, win_beats));
        win_beats = 31;
      end
    end else if (mode == 4'd2) begin
      win_beats = 33;
    end
  endtask

  task automatic start_window(int request);
    logic [3:0] mode;
    mode = wmode_mem[request][15:12];
    if (request > oldest_unsent) overtaken = overtaken + 1;
    win_busy = 1'b1;
    win_stale = 1'b0;
    win_request = request;
    win_copy = 0;
    win_copies = (mode == 4'd3 || mode == 4'd4) ? 2 : 1;
    plan_copy();
    pause_this = 1'b0;
    if (mode == 4'd0 && !wmode_mem[request][11]) begin
      plain_windows = plain_windows + 1;
      pause_this = pause_period > 0 && plain_windows % pause_period == 0;
    end
  endtask

  task automatic take_window_beat();
    last_progress = now;
    win_beat = win_beat + 1;
    if (pause_this && win_beat == PAUSE_BEAT) begin
      pause_left = PAUSE_CYCLES;
    end
    if (win_beat < win_beats) begin
      return;
    end
    if (win_stale) begin
      win_busy = 1'b0;
      win_stale = 1'b0;
      return;
    end
    if (win_tag == req_tag[win_request]) begin
      tags_awaited[win_tag] = 1'b0;
    end
    win_copy = win_copy + 1;
    if (win_copy < win_copies) begin
      plan_copy();
      return;
    end
    win_busy = 1'b0;
    req_state[win_request] = REQUEST_SENT;
    req_done_edge[win_request] = now;
    while (oldest_unsent < req_seen && req_state[oldest_unsent] == REQUEST_SENT) begin
      oldest_unsent = oldest_unsent + 1;
    end
  endtask

  task automatic drive_windows(bit moved, bit restarted);
    int row;
    int request;
    if (win_in_tvalid && !moved && !restarted) begin
      return;
    end
    if (!win_busy && run_active && pause_left == 0) begin
      request = next_window();
      if (request >= 0) begin
        start_window(request);
      end
    end
    if (pause_left > 0) begin
      pause_left = pause_left - 1;
    end
    if (win_busy && pause_left == 0 && (restarted || !chance(CH_WIN, win_gap_pct))) begin
      row = win_beat < 32 ? win_beat : 31;
      win_in_tvalid <= 1'b1;
      win_in_tdata <= win_mem[win_request * 32 + row];
      win_in_tlast <= win_beat == win_beats - 1;
      win_in_tuser <= 4'(win_tag);
    end else begin
      win_in_tvalid <= 1'b0;
      win_in_tdata <= 'x;
      win_in_tlast <= 1'bx;
      win_in_tuser <= 'x;
    end
  endtask

  // ENGINE: RESULTS
  task automatic take_result();
    logic [127:0] expected;
    int record;
    bit second;
    last_progress = now;
    if (!run_active || res_seen >= run_res_count) begin
      report($sformatf("result beat beyond the case: last %b %h", res_out_tlast, res_out_tdata));
      return;
    end
    expected = res_mem[res_seen];
    record = res_seen / 2;
    second = res_seen % 2 == 1;
    if (res_out_tdata !== expected || res_out_tlast !== second) begin
      report($sformatf("record %0d beat %0d: got last %b %s", record, res_seen % 2, res_out_tlast,
                      describe_result(res_out_tdata, second)));
      $display("    expected last %b %s", second, describe_result(expected, second));
    end
    if (!second) begin
      first_beat_edge[record] = now;
    end
    res_seen = res_seen + 1;
  endtask

  task automatic drive_results();
    if (hold_results) begin
      res_out_tready <= 1'b0;
    end else begin
      res_out_tready <= chance(CH_RES, res_ready_pct);
    end
  endtask

  // ENGINE: RESTART AFTER RESET
  task automatic restart();
    run_active = 1'b1;
    run_rec_count = rec_count;
    run_req_count = req_count;
    run_res_count = res_count;
    rec_ptr = 0;
    records_started = 0;
    req_seen = 0;
    res_seen = 0;
    oldest_unsent = 0;
    tags_awaited = '0;
    for (int k = 0; k < REQUESTS_MAX; k++) begin
      req_state[k] = 0;
    end
    if (win_busy && win_beat > 0 && finish_stale) begin
      win_stale = 1'b1;
    end else begin
      win_busy = 1'b0;
      win_stale = 1'b0;
    end
    pause_left = 0;
    plain_windows = 0;
    overtaken = 0;
    last_progress = now;
  endtask

  // ENGINE
  always @(posedge clk) begin
    bit rec_moved;
    bit win_moved;
    bit restarted;
    bit done;
    now = now + 1;
    track_reset();
    check_ports();

    rec_moved = rec_in_tvalid && rec_in_tready === 1'b1;
    win_moved = win_in_tvalid && win_in_tready === 1'b1;
    if (rec_moved) take_record();
    if (win_moved) take_window_beat();
    if (armed && win_req_valid === 1'b1 && win_req_ready) take_request();
    if (armed && res_out_tvalid === 1'b1 && res_out_tready) take_result();

    restarted = now == restart_edge;
    if (restarted) restart();

    rec_stall = (rec_in_tvalid && !rec_moved) ? rec_stall + 1 : 0;
    record_stall = (rec_stall > 0 && record_at_beat[rec_ptr] >= 0) ? record_stall + 1 : 0;
    req_wait = (win_req_valid === 1'b1 && !win_req_ready) ? req_wait + 1 : 0;
    res_wait = (res_out_tvalid === 1'b1 && !res_out_tready) ? res_wait + 1 : 0;

    done = run_active && rec_ptr == run_rec_count && res_seen == run_res_count && req_seen == run_req_count
           && !win_busy && oldest_unsent == req_seen;
    if (run_active && !done && !reset_low && now - last_progress > STALL_LIMIT) begin
      give_up($sformatf("no transfer for %0d cycles: %0d of %0d beats in, %0d of %0d requests, %0d of %0d result beats, window %0d busy %b",
                        STALL_LIMIT, rec_ptr, run_rec_count, req_seen, run_req_count, res_seen, run_res_count,
                        oldest_unsent, win_busy));
    end

    drive_records(rec_moved, restarted);
    drive_windows(win_moved, restarted);
    drive_requests();
    drive_results();

    status_done <= done;
    status_res_seen <= res_seen;
    status_rec_ptr <= rec_ptr;
    status_win_beat <= win_busy ? win_beat : 0;
    status_rec_stall <= rec_stall;
    status_record_stall <= record_stall;
    status_queued <= records_started - res_seen / 2;
    status_req_wait <= req_wait;
    status_res_wait <= res_wait;
  end

  // CLOCK
  initial begin
    string text;
    real period_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%s", text)) begin
      text = "0.943";
    end
    period_ns = text.atoreal();
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // CASE LOADING
  task automatic load_case(string name);
    string folder;
    int handle;
    int beats;
    int record;
    int request;
    int length;
    logic [3:0] kind;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    handle = $fopen({folder, "count.hex"}, "r");
    if (handle == 0) begin
      give_up($sformatf("case %s has no count.hex", name));
    end
    $fclose(handle);
    $readmemh({folder, "count.hex"}, count_mem);
    rec_count = int'(count_mem[0]);
    req_count = int'(count_mem[1]);
    res_count = int'(count_mem[2]);
    workload_case = count_mem[3][0];
    if (rec_count > BEATS_MAX || req_count > REQUESTS_MAX || res_count > RESULTS_MAX || res_count % 2 != 0) begin
      give_up($sformatf("case %s is larger than the bench: %0d beats, %0d requests, %0d result beats",
               name, rec_count, req_count, res_count));
    end
    if (rec_count > 0) $readmemh({folder, "rec.hex"}, rec_mem, 0, rec_count - 1);
    if (req_count > 0) begin
      $readmemh({folder, "req.hex"}, req_mem, 0, req_count - 1);
      $readmemh({folder, "wmode.hex"}, wmode_mem, 0, req_count - 1);
      $readmemh({folder, "win.hex"}, win_mem, 0, req_count * 32 - 1);
    end
    if (res_count > 0) $readmemh({folder, "res.hex"}, res_mem, 0, res_count - 1);

    // records in the stream, as the parser keeps them
    records_total = 0;
    beats = 0;
    for (int i = 0; i < rec_count; i++) begin
      record_at_beat[i] = -1;
    end
    for (int i = 0; i < rec_count; i++) begin
      if (beats == 0) begin
        kind = rec_mem[i][3:0];
        length = 1;
        for (int j = i; j < rec_count && !rec_mem[j][128]; j++) begin
          length = length + 1;
        end
        if (kind == 4'd1 && length == 8) begin
          record_at_beat[i] = records_total;
          records_total = records_total + 1;
        end
      end
      beats = rec_mem[i][128] ? 0 : beats + 1;
    end
    if (2 * records_total != res_count) begin
      give_up($sformatf("case %s holds %0d records but %0d result beats", name, records_total, res_count));
    end

    // requests, one for each record not lost at prediction (status 1 or 8)
    request = 0;
    for (record = 0; record < records_total; record++) begin
      if (res_mem[2 * record][19:16] == 4'd1 || res_mem[2 * record][19:16] == 4'd8) begin
        request_of_record[record] = -1;
      end else begin
        request_of_record[record] = request;
        if (request < REQUESTS_MAX) record_of_request[request] = record;
        request = request + 1;
      end
    end
    if (request != req_count) begin
      give_up($sformatf("case %s expects %0d requests but %0d records keep a window", name, req_count, request));
    end
  endtask

  // SEQUENCE STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_reset(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    cycles(length);
    rst_n <= 1'b1;
    cycles(3);
  endtask

  task automatic wait_done();
    @(posedge clk);
    while (!status_done) begin
      @(posedge clk);
    end
  endtask

  task automatic finish_case(int started);
    cycles(64);
    if (!status_done) begin
      report("activity after the case had finished");
    end
    $display("case %s: %0d beats in, %0d requests, %0d results, %0d windows out of order, %0d cycles",
             case_name, rec_count, req_count, res_count / 2, overtaken, now - started);
  endtask

  task automatic run_case(string name);
    int started;
    load_case(name);
    started = now;
    pulse_reset(4);
    wait_done();
    finish_case(started);
  endtask

  task automatic set_timing(int rec_gap, int win_gap, int req_ready, int res_ready, int mode, int low, int high);
    rec_gap_pct <= rec_gap;
    win_gap_pct <= win_gap;
    req_ready_pct <= req_ready;
    res_ready_pct <= res_ready;
    latency_mode <= mode;
    latency_low <= low;
    latency_high <= high;
    @(posedge clk);
  endtask

  // CASE LISTS
  string cases [CASES_MAX];
  int case_total;

  task automatic add_case(string name);
    if (case_total < CASES_MAX) begin
      cases[case_total] = name;
      case_total = case_total + 1;
    end
  endtask

  task automatic choose_cases(string test);
    string listed;
    int start;
    case_total = 0;
    if ($value$plusargs("cases=%s", listed)) begin
      start = 0;
      for (int i = 0; i <= listed.len(); i++) begin
        if (i == listed.len() || listed[i] == ",") begin
          if (i > start) add_case(listed.substr(start, i - 1));
          start = i + 1;
        end
      end
      return;
    end
    case (test)
      "framing": add_case("framing");
      "queue": add_case("frame");
      "reset": begin
        add_case("directed");
        add_case("framing");
      end
      "workload": add_case("workload");
      default: begin
        add_case("directed");
        add_case("frame");
        add_case("framing");
        add_case("banks");
        add_case("geometry");
      end
    endcase
  endtask

  // TESTS
  task automatic test_function();
    for (int i = 0; i < case_total; i++) begin
      run_case(cases[i]);
    end
  endtask

  task automatic test_framing();
    pause_period <= 3;
    for (int i = 0; i < case_total; i++) begin
      run_case(cases[i]);
    end
  endtask

  task automatic test_queue();
    int started;
    bit full;
    for (int i = 0; i < case_total; i++) begin
      load_case(cases[i]);
      started = now;
      hold_results <= 1'b1;
      pulse_reset(4);

      // hold every result until a record waits at a full queue
      full = 1'b0;
      while (!full && status_rec_stall < 5000 && !(status_rec_ptr == rec_count && status_res_wait > 2000)) begin
        @(posedge clk);
        full = status_rec_stall >= 200 && status_queued >= 64;
      end
      if (full) begin
        $display("case %s: the queue filled with %0d records at beat %0d", case_name, status_queued, status_rec_ptr);
        if (status_record_stall == 0) begin
          report($sformatf("with the queue full, rec_in took beats of the next record up to beat %0d", status_rec_ptr));
        end else if (status_queued != 64) begin
          report($sformatf("the queue took %0d records", status_queued));
        end
      end else if (records_total > 64) begin
        report($sformatf("the queue never filled: the stream waits at beat %0d with %0d records queued",
                         status_rec_ptr, status_queued));
      end
      hold_results <= 1'b0;
      wait_done();
      finish_case(started);
    end
  endtask

  task automatic test_reset();
    int started;
    int rounds;
    finish_stale <= 1'b1;

    // a whole run that moves configuration, banks and parity, then a reset while idle
    load_case(cases[0]);
    started = now;
    pulse_reset(4);
    wait_done();
    finish_case(started);
    cycles(20);
    started = now;
    pulse_reset(3);
    wait_done();
    finish_case(started);

    // long pulse in mid-traffic
    started = now;
    pulse_reset(2);
    while (status_res_seen < res_count / 2) @(posedge clk);
    pulse_reset(40);
    wait_done();
    finish_case(started);

    // every slot awaited at the fetch unit, which drops those requests at the reset
    started = now;
    set_timing(20, 20, 80, 80, LATENCY_FIXED, 8000, 8000);
    pulse_reset(2);
    rounds = 0;
    while ($countones(tags_awaited) < 16 && rounds < 20000) begin
      @(posedge clk);
      rounds = rounds + 1;
    end
    if ($countones(tags_awaited) < 16) begin
      report($sformatf("only %0d requests were outstanding before the reset", $countones(tags_awaited)));
    end
    pulse_reset(1);
    set_timing(20, 20, 80, 80, LATENCY_RANDOM, 0, 200);
    wait_done();
    finish_case(started);

    // one-cycle pulse inside a record packet
    load_case(cases[case_total - 1]);
    started = now;
    pulse_reset(2);
    while (status_rec_ptr < 12) @(posedge clk);
    pulse_reset(1);
    wait_done();
    finish_case(started);

    // one-cycle pulse inside a window
    started = now;
    pulse_reset(2);
    rounds = 0;
    while (status_win_beat != 10 && rounds < 20000) begin
      @(posedge clk);
      rounds = rounds + 1;
    end
    pulse_reset(1);
    wait_done();
    finish_case(started);

    // held prediction
    started = now;
    hold_requests <= 1'b1;
    pulse_reset(2);
    while (status_req_wait < 50) @(posedge clk);
    pulse_reset(5);
    hold_requests <= 1'b0;
    wait_done();
    finish_case(started);

    // result beat waiting at the port
    started = now;
    hold_results <= 1'b1;
    pulse_reset(2);
    while (status_res_wait < 20) @(posedge clk);
    pulse_reset(1);
    hold_results <= 1'b0;
    wait_done();
    finish_case(started);

    if (first_accesses < 8) begin
      report($sformatf("only %0d accesses in the first cycle after reset", first_accesses));
    end
  endtask

  task automatic test_workload();
    int started;
    int first;
    int last;
    int measured;
    int latency;
    int latency_max;
    int interval;
    int interval_limit;
    int latency_limit;
    int request;
    load_case(cases[0]);
    if (!workload_case) report("the workload case is not marked as one");
    isolated_from <= records_total > 3 * ISOLATED_RECORDS ? records_total - ISOLATED_RECORDS : 0;
    set_timing(0, 0, 100, 100, LATENCY_WORKLOAD, 0, 0);
    started = now;
    pulse_reset(4);
    wait_done();
    finish_case(started);

    // steady state between first result beats of the sustained phase
    first = STEADY_SKIP < isolated_from / 4 ? STEADY_SKIP : isolated_from / 4;
    last = isolated_from - 1;
    measured = last - first;
    if (measured < 8) begin
      report($sformatf("only %0d sustained records to measure", measured));
      measured = 1;
    end
    interval = (first_beat_edge[last] - first_beat_edge[first] + measured / 2) / measured;

    // last window beat to first result beat, for isolated records
    latency_max = 0;
    for (int record = isolated_from; record < records_total; record++) begin
      request = request_of_record[record];
      if (request >= 0 && wmode_mem[request][15:12] == 4'd0) begin
        latency = first_beat_edge[record] - req_done_edge[request];
        if (latency > latency_max) latency_max = latency;
      end
    end

    $display("FIGURE rows %0d", ROWS);
    $display("FIGURE feature_interval_cycles %0d", interval);
    $display("FIGURE latency_cycles %0d", latency_max);
    interval_limit = 5120 / ROWS;
    latency_limit = 5040 / ROWS + 70;
    if (interval * 100 > interval_limit * 103) begin
      report($sformatf("feature interval %0d cycles is over %0d", interval, interval_limit));
    end
    if (latency_max * 100 > latency_limit * 103) begin
      report($sformatf("latency %0d cycles is over %0d", latency_max, latency_limit));
    end
  endtask

  // SEQUENCE
  initial begin
    string test;
    int seed;

    // bench state
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rec_in_tvalid = 1'b0;
    rec_in_tdata = 'x;
    rec_in_tlast = 1'bx;
    win_in_tvalid = 1'b0;
    win_in_tdata = 'x;
    win_in_tlast = 1'bx;
    win_in_tuser = 'x;
    win_req_ready = 1'b0;
    res_out_tready = 1'b0;
    hold_requests = 1'b0;
    hold_results = 1'b0;
    finish_stale = 1'b0;
    rec_gap_pct = 0;
    win_gap_pct = 0;
    req_ready_pct = 0;
    res_ready_pct = 0;
    latency_mode = LATENCY_FIXED;
    latency_low = 0;
    latency_high = 0;
    pause_period = 0;
    isolated_from = NEVER;
    now = 0;
    armed = 1'b0;
    reset_low = 1'b0;
    reset_low_edge = -1;
    reset_high_edge = NEVER;
    restart_edge = -1;
    errors = 0;
    first_accesses = 0;
    run_active = 1'b0;
    run_rec_count = 0;
    run_req_count = 0;
    run_res_count = 0;
    rec_ptr = 0;
    req_seen = 0;
    res_seen = 0;
    oldest_unsent = 0;
    tags_awaited = '0;
    win_busy = 1'b0;
    win_stale = 1'b0;
    win_request = 0;
    win_copy = 0;
    win_copies = 0;
    win_tag = 0;
    win_beats = 0;
    win_beat = 0;
    pause_left = 0;
    plain_windows = 0;
    overtaken = 0;
    pause_this = 1'b0;
    res_was_held = 1'b0;
    res_prev = '0;
    req_was_held = 1'b0;
    req_prev = '0;
    last_progress = 0;
    rec_stall = 0;
    record_stall = 0;
    records_started = 0;
    req_wait = 0;
    res_wait = 0;
    status_done = 1'b0;
    status_res_seen = 0;
    status_rec_ptr = 0;
    status_win_beat = 0;
    status_rec_stall = 0;
    status_record_stall = 0;
    status_queued = 0;
    status_req_wait = 0;
    status_res_wait = 0;
    case_name = "none";
    for (int k = 0; k < REQUESTS_MAX; k++) begin
      req_state[k] = 0;
      req_due[k] = 0;
      req_tag[k] = 0;
      req_done_edge[k] = 0;
    end
    for (int r = 0; r < RECORDS_MAX; r++) begin
      first_beat_edge[r] = 0;
    end

    // run choice
    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int channel = 0; channel < 5; channel++) begin
      random_state[channel] = 32'h9e37_79b9 * (channel + 1) ^ 32'(seed) * 32'h85eb_ca6b;
      if (random_state[channel] == 0) random_state[channel] = 1;
    end
    choose_cases(test);
    $display("test %s, seed %0d, %0d correlator rows", test, seed, ROWS);

    case (test)
      "directed": begin
        set_timing(0, 0, 100, 100, LATENCY_FIXED, 8, 8);
        test_function();
      end
      "stress": begin
        set_timing(30, 25, 60, 50, LATENCY_RANDOM, 0, 400);
        test_function();
      end
      "order": begin
        set_timing(10, 10, 90, 80, LATENCY_RANDOM, 0, 3000);
        test_function();
      end
      "framing": begin
        set_timing(0, 10, 100, 100, LATENCY_FIXED, 20, 20);
        test_framing();
      end
      "queue": begin
        set_timing(20, 20, 80, 70, LATENCY_RANDOM, 0, 300);
        test_queue();
      end
      "reset": begin
        set_timing(20, 20, 80, 80, LATENCY_RANDOM, 0, 200);
        test_reset();
      end
      "workload": test_workload();
      default: report($sformatf("unknown test %s", test));
    endcase

    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

  // RUN LIMIT
  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 3000000;
    end
    repeat (limit) @(posedge clk);
    give_up($sformatf("the run passed %0d cycles", limit));
  end

endmodule
