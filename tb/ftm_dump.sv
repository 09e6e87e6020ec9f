// Waveform dump of the design under a bench, for the activity measurement.
module ftm_dump;

  string file;

  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, dut);
    end
  end

endmodule
