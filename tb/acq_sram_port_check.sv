`timescale 1ns/1ps

package acq_sram_port_tally;

  int macros = 0;
  int finished = 0;
  int selected_edges = 0;
  int closing_edges = 0;
  int failures = 0;

endpackage

module acq_sram_port_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  localparam int SHOWN_FAILURES = 10;

  string path;

  initial begin
    path = $sformatf("%m");
    acq_sram_port_tally::macros++;
  end

  task automatic report(input int port, input real edge_ns, input string message);
    acq_sram_port_tally::failures++;
    if (acq_sram_port_tally::failures <= SHOWN_FAILURES)
      $error("%s port %0d at %0.3f ns: %s", path, port, edge_ns, message);
  endtask

  // port clock edges, counted here and compared at the next falling edge of clk
  int port_edges [2] = '{0, 0};
  int port_edges_seen [2] = '{0, 0};

  always @(posedge clk0) port_edges[0]++;
  always @(posedge clk1) port_edges[1]++;

  // values before each rising edge of clk, which the gates and the macro take
  logic [1:0] select_n_at_edge;
  logic       scan_at_edge;
  bit         reset_at_edge;
  real        edge_ns;
  bit         reset_recent = 1'b1;

  // the hold-over flops are set while rst_n is low, so the edge after it passes as well
  always @(negedge rst_n) reset_recent = 1'b1;

  always @(posedge clk) begin
    select_n_at_edge = {csb1, csb0};
    scan_at_edge = scan_en;
    reset_at_edge = reset_recent;
    reset_recent = (rst_n !== 1'b1);
    edge_ns = $realtime;
  end

  // judge the edge
  bit [1:0] access_open = 2'b00;

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      bit passed;
      bit selected;
      bit inactive;

      passed = (port_edges[port] != port_edges_seen[port]);
      selected = passed && select_n_at_edge[port] === 1'b0;
      inactive = select_n_at_edge[port] === 1'b1;
      port_edges_seen[port] = port_edges[port];

      if (access_open[port] && !passed)
        report(port, edge_ns, "clock stopped after a selected edge with the access open");
      if (access_open[port] && passed && inactive)
        acq_sram_port_tally::closing_edges++;
      if (passed && inactive && !access_open[port] && !reset_at_edge && scan_at_edge === 1'b0)
        report(port, edge_ns, "clock passed an edge with the select inactive and no access to close");

      if (selected)
        acq_sram_port_tally::selected_edges++;
      access_open[port] = selected;
    end
  end

  // the last instance to finish prints the run's total
  final begin
    acq_sram_port_tally::finished++;
    if (acq_sram_port_tally::finished == acq_sram_port_tally::macros) begin
      $display("SRAM port check: %0d macros, %0d selected edges, %0d closing edges, %0d failures",
               acq_sram_port_tally::macros, acq_sram_port_tally::selected_edges,
               acq_sram_port_tally::closing_edges, acq_sram_port_tally::failures);
      // every run of the bench accesses the code memory or the banks
      if (acq_sram_port_tally::selected_edges == 0)
        $error("SRAM port check: no selected port edge in this run");
    end
  end

endmodule

bind acq_sram_256x32 acq_sram_port_check u_port_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .clk0    (u_macro.clk0),
  .csb0    (u_macro.csb0),
  .clk1    (u_macro.clk1),
  .csb1    (u_macro.csb1)
);

bind acq_sram_512x32 acq_sram_port_check u_port_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .clk0    (u_macro.clk0),
  .csb0    (u_macro.csb0),
  .clk1    (u_macro.clk1),
  .csb1    (u_macro.csb1)
);
