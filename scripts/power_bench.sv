`timescale 1ns/1ps

module power_bench;

  string file;
  real   period_ns = 12.5;
  real   half_period_ns;

  // core clock, in place of the testbench's own loop
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ns = period_ns / 2.0;
    forever #(half_period_ns) bodensee_acq_tb.clk = ~bodensee_acq_tb.clk;
  end

  // activity of the netlist
  initial begin
    if (!$value$plusargs("saif=%s", file))
      $fatal(1, "no +saif=FILE");
    $dumpfile(file);
    $dumpvars(0, bodensee_acq_tb.dut);
  end

endmodule

bind bodensee_acq_tb power_bench power ();
