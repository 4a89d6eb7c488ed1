module load_trace;

  blm_tb bench ();

  initial begin
    $dumpfile("load.vcd");
    $dumpvars(0, bench.dut);
  end

endmodule
