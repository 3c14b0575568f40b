module acq_sram_port_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic port_clk,
  input logic select_n
);

  // Sampled at the falling edge of clk, port_clk shows whether the gate passed the rising edge just
  // before, and select_n is the select that the macro takes at the next rising edge.

  // an access is closed by the next edge
  property closing_edge;
    @(negedge clk) (!$past(select_n) && port_clk) |=> port_clk;
  endproperty

  // outside reset and scan, only selected edges and the one after each pass
  property needed_edges_only;
    @(negedge clk) disable iff (scan_en || !rst_n)
      port_clk |-> (!$past(select_n) || (!$past(select_n, 2) && $past(port_clk)) || !$past(rst_n) || !$past(rst_n, 2));
  endproperty

  assert property (closing_edge)
    else $error("clock stopped after a selected edge with the access open");

  assert property (needed_edges_only)
    else $error("clock passed an edge with the select inactive and no access to close");

endmodule
