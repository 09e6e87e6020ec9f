// Scan shift check of the routed netlist through each of its eight chains.
module ftm_scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int LENGTH_MAX = 4096;
  localparam int TAIL = 512;                    // bits compared after the longest chain has filled
  localparam int ERRORS_SHOWN = 4;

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

  // PATTERN AND CAPTURE
  int length [CHAINS];
  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [LENGTH_MAX + TAIL];
  logic [CHAINS-1:0] seen [LENGTH_MAX + TAIL];
  logic [15:0] lfsr [CHAINS];

  // SHIFT CLOCK
  // Chains shift at 100 MHz in the shift mode.
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    int errors;
    int failed;

    // LENGTHS
    // Each chain's length comes from the stitching log. A chain of N scan flops gives out
    // its input after N edges, inverted when N is odd, since SDFH has only QN.
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1 || length[c] > LENGTH_MAX) begin
        $error("no usable +length%0d", c);
        $finish;
      end
      longest = length[c] > longest ? length[c] : longest;
    end
    cycles = longest + TAIL;

    // QUIET PORTS
    rst_n = 1'b0;
    rec_in_tdata = '0;
    rec_in_tvalid = 1'b0;
    rec_in_tlast = 1'b0;
    win_in_tdata = '0;
    win_in_tvalid = 1'b0;
    win_in_tlast = 1'b0;
    win_in_tuser = '0;
    win_req_ready = 1'b0;
    res_out_tready = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hACE1 ^ (16'h1111 * (c + 1));
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period from
    // the shifting edge.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        sent[t][c] = lfsr[c][0];
        lfsr[c] = {1'b0, lfsr[c][15:1]} ^ (lfsr[c][0] ? 16'hB400 : 16'h0000);
      end
      scan_in = sent[t];
    end

    // COMPARE
    // The bit sent in cycle t leaves the chain in cycle t + N.
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      errors = 0;
      for (int t = length[c]; t < cycles; t++) begin
        if (seen[t][c] !== (sent[t - length[c]][c] ^ logic'(length[c] % 2))) begin
          if (errors < ERRORS_SHOWN) begin
            $display("chain %0d: cycle %0d gave %b for bit %0d", c, t, seen[t][c], t - length[c]);
          end
          errors++;
        end
      end
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong", c, length[c], cycles - length[c], errors);
      if (errors > 0) begin
        failed++;
      end
    end

    if (failed > 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan flush failed");
    end else begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
