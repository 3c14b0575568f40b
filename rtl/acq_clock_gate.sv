module acq_clock_gate #(
  parameter int DRIVE = 4
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // drive 1 serves a gate beside a single SRAM clock pin
  if (DRIVE == 1) begin : g_drive_1
    sky130_fd_sc_hd__sdlclkp_1 u_cell (
      .CLK  (clk),
      .GATE (enable),
      .SCE  (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_drive_4
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
      .CLK  (clk),
      .GATE (enable),
      .SCE  (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
