module sram_port_monitor #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk0,
  input logic                    csb0,
  input logic                    csb0_reg,
  input logic                    clk1,
  input logic                    csb1,
  input logic                    csb1_reg,
  input logic [ADDRESS_BITS-1:0] addr1
);

  string path;
  bit    bank = 1'b0;
  bit    sampled0 = 1'b0;
  bit    sampled1 = 1'b0;

  initial begin
    path = $sformatf("%m");
    for (int k = 0; k + 6 <= path.len(); k++)
      if (path.substr(k, k + 5) == "g_bank")
        bank = 1'b1;
    sram_watch::macros++;
  end

  always @(posedge clk0)
    sampled0 <= 1'b1;

  always @(posedge clk1)
    sampled1 <= 1'b1;

  // pins between edges, and what the model took at the edge before
  always @(negedge clk0) begin
    if (sram_watch::check_selects) begin
      sram_watch::select_samples++;
      if (csb0 !== 1'b1 || (sampled0 && csb0_reg !== 1'b1)) begin
        sram_watch::select_errors++;
        if (sram_watch::select_errors <= 10)
          $display("ERROR %0.1f ns: %s csb0 %b, sampled %b", $realtime, path, csb0, csb0_reg);
      end
    end
  end

  always @(negedge clk1) begin
    if (sram_watch::check_selects) begin
      sram_watch::select_samples++;
      if (csb1 !== 1'b1 || (sampled1 && csb1_reg !== 1'b1)) begin
        sram_watch::select_errors++;
        if (sram_watch::select_errors <= 10)
          $display("ERROR %0.1f ns: %s csb1 %b, sampled %b", $realtime, path, csb1, csb1_reg);
      end
    end
    if (bank && csb1 === 1'b0 && addr1 == ADDRESS_BITS'(sram_watch::watched_address)) begin
      sram_watch::bank_reads++;
      sram_watch::last_bank_read_ns = $realtime;
    end
  end

endmodule
