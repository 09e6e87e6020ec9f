// Idle bench: the workload's configuration on rec_in, then a stretch of clock with no traffic.
module ftm_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ftm_pkg::PKT_CONFIG;

  // LIMITS
  localparam int BEATS_MAX = 32768;
  localparam int TAKE_LIMIT = 2000;         // cycles for the configuration to be taken
  localparam int SETTLE_CYCLES = 64;
  localparam int ERRORS_SHOWN = 10;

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
  logic [31:0]  count_mem [4];
  int rec_count;
  int config_beats;
  int config_packets;

  // STATE
  int now;
  int taken;
  int errors;
  bit idle;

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

  // PORT WATCH
  always @(posedge clk) begin
    now = now + 1;
    if (rec_in_tvalid && rec_in_tready === 1'b1) begin
      taken = taken + 1;
    end
    if (idle && (win_req_valid !== 1'b0 || res_out_tvalid !== 1'b0)) begin
      errors = errors + 1;
      if (errors <= ERRORS_SHOWN) begin
        $display("ERROR at edge %0d: win_req_valid %b res_out_tvalid %b in the idle window", now,
                 win_req_valid, res_out_tvalid);
      end
    end
  end

  // CONFIGURATION PACKETS
  // Packets are taken from the start of the case up to the first one of another type.
  task automatic find_configuration();
    int beat;
    int last;
    $readmemh("tests/cases/workload/count.hex", count_mem);
    rec_count = int'(count_mem[0]);
    if (rec_count <= 0 || rec_count > BEATS_MAX) begin
      $fatal(1, "workload case gives %0d beats", rec_count);
    end
    $readmemh("tests/cases/workload/rec.hex", rec_mem, 0, rec_count - 1);
    beat = 0;
    config_beats = 0;
    config_packets = 0;
    while (beat < rec_count && rec_mem[beat][3:0] == PKT_CONFIG) begin
      last = beat;
      while (last < rec_count && !rec_mem[last][128]) begin
        last = last + 1;
      end
      if (last >= rec_count) begin
        $fatal(1, "configuration packet at beat %0d has no tlast", beat);
      end
      config_packets = config_packets + 1;
      beat = last + 1;
      config_beats = beat;
    end
    if (config_packets == 0) begin
      $fatal(1, "workload case starts with no configuration packet");
    end
  endtask

  task automatic send_beat(int beat);
    int waited;
    rec_in_tvalid <= 1'b1;
    rec_in_tdata <= rec_mem[beat][127:0];
    rec_in_tlast <= rec_mem[beat][128];
    waited = 0;
    @(posedge clk);
    while (rec_in_tready !== 1'b1) begin
      waited = waited + 1;
      if (waited > TAKE_LIMIT) begin
        $fatal(1, "rec_in did not take beat %0d within %0d cycles", beat, TAKE_LIMIT);
      end
      @(posedge clk);
    end
  endtask

  // SEQUENCE
  initial begin
    int idle_cycles;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rec_in_tvalid = 1'b0;
    rec_in_tdata = '0;
    rec_in_tlast = 1'b0;
    win_in_tvalid = 1'b0;
    win_in_tdata = '0;
    win_in_tlast = 1'b0;
    win_in_tuser = '0;
    win_req_ready = 1'b1;
    res_out_tready = 1'b1;
    now = 0;
    taken = 0;
    errors = 0;
    idle = 1'b0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 4000;
    end
    find_configuration();

    // reset, first beat offered three edges after rst_n is sampled high
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int beat = 0; beat < config_beats; beat++) begin
      send_beat(beat);
    end
    rec_in_tvalid <= 1'b0;
    rec_in_tdata <= '0;
    rec_in_tlast <= 1'b0;
    @(posedge clk);
    if (taken != config_beats) begin
      $fatal(1, "rec_in took %0d beats of %0d", taken, config_beats);
    end
    $display("configuration: %0d packets, %0d beats taken", config_packets, taken);

    // The last command is still on its way into the rotation unit, so the window opens later
    repeat (SETTLE_CYCLES) @(posedge clk);
    idle <= 1'b1;
    $display("idle_start_ns=%0.3f", $realtime);
    repeat (idle_cycles) @(posedge clk);
    $display("idle_end_ns=%0.3f", $realtime);
    $display("idle window: %0d cycles", idle_cycles);

    // The watch sees each edge's outputs at the next edge, so it stays on for one edge more
    @(posedge clk);
    idle <= 1'b0;
    @(negedge clk);

    if (errors > 0) begin
      $display("IDLE FAIL: %0d output valids in the idle window", errors);
      $fatal(1, "output valid in the idle window");
    end
    $display("IDLE PASS");
    $finish;
  end

endmodule
