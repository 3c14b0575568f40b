`default_nettype none

module acq_butterfly (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        forward,
  input  logic        phase,
  input  logic        input_enable,
  input  logic        operand_enable,
  input  logic        ring_select,
  input  logic        ring_half,
  input  logic [31:0] bank_read_data,
  input  logic [31:0] ring_read_data,
  input  logic [14:0] twiddle,
  input  logic        twiddle_negate,
  input  logic [1:0]  shift,
  output logic [31:0] result
);

  // clock groups
  // The input and operand registers load only while a butterfly passes them, so
  // that the pre-adder and the multipliers hold still between butterflies.
  logic input_clk;
  logic operand_clk;
  logic even_clk;
  logic odd_clk;
  logic even_enable;

  assign even_enable = !phase;

  acq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  acq_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  acq_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  acq_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // ring sample as 128 * (i + jq)
  logic [7:0]  ring_i;
  logic [7:0]  ring_q;
  logic [31:0] ring_sample;

  assign ring_i = ring_half ? ring_read_data[23:16] : ring_read_data[7:0];
  assign ring_q = ring_half ? ring_read_data[31:24] : ring_read_data[15:8];
  assign ring_sample = {ring_q[7], ring_q, 7'd0, ring_i[7], ring_i, 7'd0};

  // input registers
  logic [31:0] in_data;
  logic [31:0] first_data;

  always_ff @(posedge input_clk) begin
    in_data <= ring_select ? ring_sample : bank_read_data;
    first_data <= in_data;
  end

  // pre-adder, x[a] in first_data and x[b] in in_data while phase is low
  // The two multiplier operands are loaded with the real and imaginary parts
  // and then swap places, which keeps the multiplexer out of the product stage.
  logic [16:0] first_i;
  logic [16:0] first_q;
  logic [16:0] second_i;
  logic [16:0] second_q;
  logic [16:0] cosine_operand;
  logic [16:0] sine_operand;
  logic [16:0] addend_i;
  logic [16:0] addend_q;

  assign first_i = {first_data[15], first_data[15:0]};
  assign first_q = {first_data[31], first_data[31:16]};
  assign second_i = {in_data[15], in_data[15:0]};
  assign second_q = {in_data[31], in_data[31:16]};

  always_ff @(posedge operand_clk) begin
    if (!phase) begin
      cosine_operand <= forward ? first_i - second_i : second_i;
      sine_operand <= forward ? first_q - second_q : second_q;
    end else begin
      cosine_operand <= sine_operand;
      sine_operand <= cosine_operand;
    end
  end

  always_ff @(posedge even_clk) begin
    addend_i <= forward ? first_i + second_i : first_i;
    addend_q <= forward ? first_q + second_q : first_q;
  end

  // twiddle operands
  // The cosine factor is negated for the first product cycle and restored
  // for the second, so that the sine factor never needs a negation.
  logic [14:0] cosine_held;
  logic [15:0] cosine_factor;
  logic [14:0] sine_factor;
  logic [15:0] negate_operand;
  logic        negate_enable;

  assign negate_operand = phase ? cosine_factor : {1'b0, cosine_held};
  assign negate_enable = phase | twiddle_negate;

  // cosine_held is read only in the even cycle after it loads
  always_ff @(posedge odd_clk) begin
    cosine_held <= twiddle;
  end

  always_ff @(posedge operand_clk) begin
    cosine_factor <= negate_enable ? 16'd0 - negate_operand : negate_operand;
  end

  always_ff @(posedge even_clk) begin
    sine_factor <= twiddle;
  end

  // products, first register stage
  logic signed [24:0] cosine_high;
  logic signed [24:0] cosine_low;
  logic signed [24:0] sine_high;
  logic signed [24:0] sine_low;
  logic        [16:0] addend;

  always_ff @(posedge clk) begin
    cosine_high <= $signed(cosine_operand) * $signed(cosine_factor[15:8]);
    cosine_low <= $signed(cosine_operand) * $signed({1'b0, cosine_factor[7:0]});
    sine_high <= $signed(sine_operand) * $signed({1'b0, sine_factor[14:8]});
    sine_low <= $signed(sine_operand) * $signed({1'b0, sine_factor[7:0]});
    addend <= phase ? addend_i : addend_q;
  end

  // sums with rounding, second register stage
  // The first product cycle forms -Re(x[b] W) and the second Im(x[b] W), so the
  // real part of y[a] comes from the difference path and its imaginary part from
  // the sum path. The forward transform multiplies v = x[a] - x[b] by -W with a
  // zero base, so that both paths carry y[b] = rnd(v W), and y[a] is the rounded
  // pre-adder sum.
  logic [32:0] base;
  logic [32:0] round_bit;
  logic [32:0] product;
  logic [17:0] sum_path;
  logic [17:0] difference_path;
  logic [15:0] sum_result;
  logic [15:0] difference_result;

  assign base = forward ? 33'd0 : {addend[16], addend, 15'd0};
  assign round_bit = 33'd1 << (5'd14 + {3'd0, shift});
  assign product = {cosine_high, 8'd0} + {{8{cosine_low[24]}}, cosine_low} + {sine_high, 8'd0} + {{8{sine_low[24]}}, sine_low};
  assign sum_path = 18'((base + round_bit + product) >> 15);
  assign difference_path = 18'((base + round_bit - product) >> 15);

  always_comb begin
    case (shift)
      2'd0: sum_result = sum_path[15:0];
      2'd1: sum_result = sum_path[16:1];
      default: sum_result = sum_path[17:2];
    endcase
  end

  always_comb begin
    case (shift)
      2'd0: difference_result = difference_path[15:0];
      2'd1: difference_result = difference_path[16:1];
      default: difference_result = difference_path[17:2];
    endcase
  end

  // rounded sum of the forward transform
  logic [17:0] addend_rounded;
  logic [15:0] addend_result;

  assign addend_rounded = {addend[16], addend} + {16'd0, shift[1], shift[0]};

  always_comb begin
    case (shift)
      2'd0: addend_result = addend_rounded[15:0];
      2'd1: addend_result = addend_rounded[16:1];
      default: addend_result = addend_rounded[17:2];
    endcase
  end

  // output words, y[a] then y[b]
  logic [15:0] real_a;
  logic [15:0] real_b;
  logic [15:0] imag_b;

  always_ff @(posedge clk) begin
    if (phase) begin
      result <= {forward ? addend_result : sum_result, real_a};
    end else begin
      result <= {imag_b, real_b};
    end
  end

  always_ff @(posedge odd_clk) begin
    imag_b <= difference_result;
  end

  always_ff @(posedge even_clk) begin
    real_a <= forward ? addend_result : difference_result;
    real_b <= sum_result;
  end

endmodule

`default_nettype wire
