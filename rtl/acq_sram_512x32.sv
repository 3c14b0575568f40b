module acq_sram_512x32 #(
  parameter bit PORT0_READ = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        p0_select,
  input  logic        p0_write,
  input  logic [8:0]  p0_address,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_select,
  input  logic [8:0]  p1_address,
  output logic [31:0] p1_rdata
);

  logic        p0_select_q;
  logic        p0_write_q;
  logic [8:0]  p0_address_q;
  logic [31:0] p0_wdata_q;
  logic        p0_read_q;
  logic        p1_select_q;
  logic [8:0]  p1_address_q;
  logic        p1_read_q;
  logic        p0_active;
  logic        p1_active;
  logic        p0_last_q;
  logic        p1_last_q;
  logic        p0_clk;
  logic        p1_clk;
  logic        input_clk;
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

  // the macro ignores address and data while its select is inactive, so they load only with a select
  acq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (p0_select | p1_select),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    p0_write_q <= p0_write;
    p0_address_q <= p0_address;
    p0_wdata_q <= p0_wdata;
    p1_address_q <= p1_address;
  end

  // port clocks
  // The macro registers its select at the rising edge and accesses the array in the low phase, so a
  // port's clock passes one more edge after the last selected one, which closes the access. The
  // hold-over flop is set by reset, so the clock also runs while the core is in reset.
  assign p0_active = p0_select_q & ~scan_mode;
  assign p1_active = p1_select_q & ~scan_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_last_q <= 1'b1;
      p1_last_q <= 1'b1;
    end else begin
      p0_last_q <= p0_active;
      p1_last_q <= p1_active;
    end
  end

  acq_clock_gate #(
    .DRIVE (1)
  ) u_port0_gate (
    .clk         (clk),
    .enable      (p0_active | p0_last_q),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  acq_clock_gate #(
    .DRIVE (1)
  ) u_port1_gate (
    .clk         (clk),
    .enable      (p1_active | p1_last_q),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  // the selects are held off in scan so that neither shift nor capture writes the array
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (~p0_active),
    .web0   (~p0_write_q),
    .wmask0 (4'b1111),
    .addr0  (p0_address_q),
    .din0   (p0_wdata_q),
    .dout0  (dout0),
    .clk1   (p1_clk),
    .csb1   (~p1_active),
    .addr1  (p1_address_q),
    .dout1  (dout1)
  );

  // port clock checks for simulation
  acq_sram_port_check u_port0_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .port_clk (p0_clk),
    .select_n (~p0_active)
  );

  acq_sram_port_check u_port1_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .port_clk (p1_clk),
    .select_n (~p1_active)
  );

  // read data registers
  if (PORT0_READ) begin : g_port0_read
    logic read_clk;

    acq_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (p0_read_q),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      p0_rdata <= dout0;
    end
  end else begin : g_port0_write_only
    assign p0_rdata = '0;
  end

  logic p1_read_clk;

  acq_clock_gate u_p1_read_gate (
    .clk         (clk),
    .enable      (p1_read_q),
    .test_enable (scan_en),
    .gated_clk   (p1_read_clk)
  );

  always_ff @(posedge p1_read_clk) begin
    p1_rdata <= dout1;
  end

endmodule
