// Four-state check that the outputs of ftm are known once reset has acted.
module ftm_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int BEATS_MAX = 4096;
  localparam int REQUESTS_MAX = 256;
  localparam int CYCLES_MAX = 400000;
  localparam int ERRORS_SHOWN = 10;
  localparam int FETCH_LATENCY = 12;
  localparam int NONE = -1;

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
  logic [255:0] win_mem [REQUESTS_MAX * 32];
  logic [31:0]  count_mem [4];
  int rec_count;
  int req_count;
  int res_count;

  // STATE
  int now;
  int reset_edge;
  int checked;
  int errors;
  int rec_ptr;
  int req_seen;
  int res_seen;
  int req_tag [REQUESTS_MAX];
  int req_due [REQUESTS_MAX];
  int win_request;
  int win_beat;
  bit fault;
  bit unknown_at_start;

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  // CHECK
  // Edge E is the first at which rst_n is sampled low. The values seen at edge E+3 and later
  // were set at edge E+2 or later, when the reset has acted.
  function automatic void complain(string text);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at edge %0d: %s", now, text);
    end
  endfunction

  task automatic check_outputs();
    if ($isunknown(rec_in_tready)) complain($sformatf("rec_in_tready is %b", rec_in_tready));
    if ($isunknown(win_in_tready)) complain($sformatf("win_in_tready is %b", win_in_tready));
    if ($isunknown(win_req_valid)) complain($sformatf("win_req_valid is %b", win_req_valid));
    if ($isunknown(res_out_tvalid)) complain($sformatf("res_out_tvalid is %b", res_out_tvalid));
    if ($isunknown(res_out_tlast)) complain($sformatf("res_out_tlast is %b", res_out_tlast));
    if (win_req_valid === 1'b1 && $isunknown(win_req_data)) begin
      complain($sformatf("win_req_data is %h under win_req_valid", win_req_data));
    end
    if (res_out_tvalid === 1'b1 && $isunknown(res_out_tdata)) begin
      complain($sformatf("res_out_tdata is %h under res_out_tvalid", res_out_tdata));
    end
    checked = checked + 1;
  endtask

  // TRAFFIC
  // Records and settings come from the directed case. Every request is answered with its rows
  // in request order, and data inputs are unknown whenever their valid is low.
  task automatic drive_records(bit moved);
    if (rec_in_tvalid && !moved) begin
      return;
    end
    if (rec_ptr < rec_count && now % 7 != 3) begin
      rec_in_tvalid <= 1'b1;
      rec_in_tdata <= rec_mem[rec_ptr][127:0];
      rec_in_tlast <= rec_mem[rec_ptr][128];
    end else begin
      rec_in_tvalid <= 1'b0;
      rec_in_tdata <= 'x;
      rec_in_tlast <= 1'bx;
    end
  endtask

  task automatic drive_windows(bit moved);
    if (win_in_tvalid && !moved) begin
      return;
    end
    if (win_request < req_seen && req_due[win_request] <= now && now % 5 != 1) begin
      win_in_tvalid <= 1'b1;
      win_in_tdata <= win_mem[win_request * 32 + win_beat];
      win_in_tlast <= win_beat == 31;
      win_in_tuser <= 4'(req_tag[win_request]);
    end else begin
      win_in_tvalid <= 1'b0;
      win_in_tdata <= 'x;
      win_in_tlast <= 1'bx;
      win_in_tuser <= 'x;
    end
  endtask

  always @(posedge clk) begin
    bit acted;
    bit rec_moved;
    bit win_moved;
    now = now + 1;
    if (rst_n === 1'b0 && reset_edge == NONE) begin
      reset_edge = now;
      unknown_at_start = $isunknown({rec_in_tready, win_in_tready, win_req_valid, res_out_tvalid});
    end
    acted = reset_edge != NONE && now >= reset_edge + 3;
    if (acted) begin
      check_outputs();
    end

    rec_moved = rec_in_tvalid && rec_in_tready === 1'b1;
    win_moved = win_in_tvalid && win_in_tready === 1'b1;
    if (rec_moved) begin
      rec_ptr = rec_ptr + 1;
    end
    if (win_moved) begin
      win_beat = win_beat + 1;
      if (win_beat == 32) begin
        win_beat = 0;
        win_request = win_request + 1;
      end
    end
    if (acted && win_req_valid === 1'b1 && win_req_ready && req_seen < REQUESTS_MAX) begin
      req_tag[req_seen] = int'(win_req_data[3:0]);
      req_due[req_seen] = now + FETCH_LATENCY;
      req_seen = req_seen + 1;
    end
    if (acted && res_out_tvalid === 1'b1 && res_out_tready) begin
      res_seen = res_seen + 1;
    end

    if (rst_n === 1'b1) begin
      drive_records(rec_moved);
      drive_windows(win_moved);
    end
    win_req_ready <= now % 11 != 4;
    res_out_tready <= now % 6 != 2;
  end

  // FAULT
  // With +fault the request valid is held unknown while the block is in reset, as if its
  // register had no reset. The check must then fail.
  initial begin
    fault = $test$plusargs("fault");
    if (fault) begin
      force dut.u_pred.win_req_valid = 1'bx;
      @(posedge rst_n);
      release dut.u_pred.win_req_valid;
    end
  end

  // SEQUENCE
  initial begin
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
    now = 0;
    reset_edge = NONE;
    unknown_at_start = 1'b0;
    checked = 0;
    errors = 0;
    rec_ptr = 0;
    req_seen = 0;
    res_seen = 0;
    win_request = 0;
    win_beat = 0;

    $readmemh("tests/cases/directed/count.hex", count_mem);
    rec_count = int'(count_mem[0]);
    req_count = int'(count_mem[1]);
    res_count = int'(count_mem[2]);
    if (rec_count > BEATS_MAX || req_count > REQUESTS_MAX) begin
      $fatal(1, "the directed case is larger than this bench");
    end
    $readmemh("tests/cases/directed/rec.hex", rec_mem, 0, rec_count - 1);
    $readmemh("tests/cases/directed/win.hex", win_mem, 0, req_count * 32 - 1);

    // reset from the unknown start, then the case
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    while (res_seen < res_count && now < CYCLES_MAX) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    $display("%0d edges checked, %0d of %0d requests and %0d of %0d result beats seen",
             checked, req_seen, req_count, res_seen, res_count);
    if (res_seen < res_count) begin
      complain("the case did not finish");
    end

    // A simulator that starts from zeros would pass without testing anything
    if (!unknown_at_start) begin
      complain("the outputs were already known before the reset, so the run did not start from X");
    end
    if (errors > 0) begin
      $display("XCHECK FAIL: %0d errors%s", errors, fault ? " with +fault" : "");
      $fatal(1, "check failed");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
