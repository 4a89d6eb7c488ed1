`timescale 1ns / 1ps

// the testbench as it is, with the block's activity dumped over one window of the run
module power_tb;

  blm_tb bench ();

  string file;
  real from_ns;
  real to_ns;
  real first_edge;

  initial begin
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("dump_from_ns=%f", from_ns)
        && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP %s from %0.3f ns to %0.3f ns", file, from_ns, to_ns);
      $finish;
    end
  end

  // clock period as the block sees it
  initial begin
    @(posedge bench.dut.clk_core);
    first_edge = $realtime;
    repeat (100) @(posedge bench.dut.clk_core);
    $display("FIGURE core_period_ns %0.4f", ($realtime - first_edge) / 100.0);
  end

endmodule
