module acq_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        start,
  input  logic [1:0]  segment,
  input  logic [7:0]  doppler,
  output logic        busy,
  output logic        done,
  output logic [1:0]  first_shift,
  output logic        held_read_select,
  output logic [7:0]  held_read_address,
  input  logic [31:0] held_read_data,
  output logic        code_read_select,
  output logic [8:0]  code_read_address,
  input  logic [31:0] code_read_data,
  output logic        write_select,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  logic               reading;
  logic [4:0]         in_flight;
  logic [7:0]         doppler_hold;
  logic [3:0]         half_delay;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [7:0]  code_i;
  logic signed [7:0]  code_q;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;
  logic [1:0]         level;
  logic               gated_clk;

  // clock gate
  assign busy = reading | (|in_flight) | write_select;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | done),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // read requests
  logic [7:0] next_address;
  logic [7:0] reversed;
  logic [7:0] code_bin;

  assign next_address = start ? 8'd0 : held_read_address + 8'd1;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      reversed[k] = next_address[7 - k];
    end
  end

  assign code_bin = reversed - (start ? doppler : doppler_hold);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (flush) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (held_read_address == 8'd255) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      doppler_hold <= doppler;
      code_read_address[8:7] <= segment;
    end
    held_read_address <= next_address;
    code_read_address[6:0] <= code_bin[7:1];
    half_delay <= {half_delay[2:0], code_bin[0]};
  end

  assign held_read_select = reading;
  assign code_read_select = reading;

  // read pipeline
  // five edges from a request to the product registers: the macro's input
  // register, the macro, its output register, the input register here and the products
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 5'd0;
      write_select <= 1'b0;
    end else if (flush) begin
      in_flight <= 5'd0;
      write_select <= 1'b0;
    end else begin
      in_flight <= {in_flight[3:0], reading};
      write_select <= in_flight[4];
    end
  end

  // input registers
  always_ff @(posedge gated_clk) begin
    held_i <= held_read_data[15:0];
    held_q <= held_read_data[31:16];
    if (half_delay[3]) begin
      code_i <= code_read_data[23:16];
      code_q <= code_read_data[31:24];
    end else begin
      code_i <= code_read_data[7:0];
      code_q <= code_read_data[15:8];
    end
  end

  // products
  always_ff @(posedge gated_clk) begin
    product_ii <= held_i * code_i;
    product_qq <= held_q * code_q;
    product_qi <= held_q * code_i;
    product_iq <= held_i * code_q;
  end

  // sum and round
  always_ff @(posedge gated_clk) begin
    write_data[15:0] <= 16'((product_ii + product_qq + 24'sd128) >>> 8);
    write_data[31:16] <= 16'((product_qi - product_iq + 24'sd128) >>> 8);
    if (start) begin
      write_address <= 8'd255;
    end else if (in_flight[4]) begin
      write_address <= write_address + 8'd1;
    end
  end

  // first-stage shift of the inverse transform
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic [1:0]         out_level;

  assign out_i = write_data[15:0];
  assign out_q = write_data[31:16];
  assign out_level[0] = (out_i >= 16'sd8192) | (out_i <= -16'sd8192) | (out_q >= 16'sd8192) | (out_q <= -16'sd8192);
  assign out_level[1] = (out_i >= 16'sd16384) | (out_i <= -16'sd16384) | (out_q >= 16'sd16384) | (out_q <= -16'sd16384);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 2'd0;
      done <= 1'b0;
    end else begin
      if (start) begin
        level <= 2'd0;
      end else if (write_select) begin
        level <= level | out_level;
      end
      done <= write_select & (write_address == 8'd255) & ~flush;
    end
  end

  assign first_shift = level[1] ? 2'd2 : {1'b0, level[0]};

endmodule
