module acq_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // bypass in scan mode because both flops sit on a chain and shifting must not reset the domain
  assign reset_out_n = scan_mode ? reset_in_n : released;

endmodule
