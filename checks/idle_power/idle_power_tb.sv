// =============================================================================
// idle_power_tb.sv  Bench wrapper that dumps the design's activity
// =============================================================================

module idle_power_tb;

  crsic_tb bench ();

  // The simulator dumps the whole bench whatever the arguments, and read_vcd
  // keeps only the names under the design's scope.
  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) begin
      $display("idle_power_tb: no +vcd given");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(2, bench.dut);
  end

endmodule
