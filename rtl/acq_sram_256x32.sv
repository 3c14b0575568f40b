module acq_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        p0_select,
  input  logic        p0_write,
  input  logic [7:0]  p0_address,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_select,
  input  logic [7:0]  p1_address,
  output logic [31:0] p1_rdata
);

  logic        p0_select_q;
  logic        p0_write_q;
  logic [7:0]  p0_address_q;
  logic [31:0] p0_wdata_q;
  logic        p0_read_q;
  logic        p1_select_q;
  logic [7:0]  p1_address_q;
  logic        p1_read_q;
  logic [31:0] dout0;
  logic [31:0] dout1;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_select_q <= 1'b0;
      p1_select_q <= 1'b0;
      p0_read_q <= 1'b0;
      p1_read_q <= 1'b0;
    end else begin
      p0_select_q <= p0_select;
      p1_select_q <= p1_select;
      p0_read_q <= p0_select_q & ~p0_write_q & ~scan_mode;
      p1_read_q <= p1_select_q & ~scan_mode;
    end
  end

  always_ff @(posedge clk) begin
    p0_write_q <= p0_write;
    p0_address_q <= p0_address;
    p0_wdata_q <= p0_wdata;
    p1_address_q <= p1_address;
  end

  // the selects are held off in scan so that neither shift nor capture writes the array
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~(p0_select_q & ~scan_mode)),
    .web0   (~p0_write_q),
    .wmask0 (4'b1111),
    .addr0  (p0_address_q),
    .din0   (p0_wdata_q),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~(p1_select_q & ~scan_mode)),
    .addr1  (p1_address_q),
    .dout1  (dout1)
  );

  // read data registers
  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_rdata <= dout0;
    end
    if (p1_read_q) begin
      p1_rdata <= dout1;
    end
  end

endmodule
