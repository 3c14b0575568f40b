`default_nettype none

module acq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        start,
  input  logic        forward,
  input  logic [1:0]  first_shift,
  input  logic [7:0]  ring_base,
  output logic        busy,
  output logic        done,
  output logic [4:0]  exponent,
  output logic        held_start,
  output logic        read_select,
  output logic        read_ring,
  output logic [7:0]  read_address,
  input  logic [31:0] bank_read_data,
  input  logic [31:0] ring_read_data,
  output logic        write_select,
  output logic        write_held,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  // butterfly index with the span bit inserted, 0 for x[a] and 1 for x[b]
  function automatic logic [7:0] butterfly_address(input logic [6:0] index, input logic [2:0] position, input logic upper);
    logic [7:0] place;
    logic [7:0] below;
    place = 8'd1 << position;
    below = place - 8'd1;
    butterfly_address = ({index, 1'b0} & ~below & ~place) | ({1'b0, index} & below) | (upper ? place : 8'd0);
  endfunction

  // lane clock
  logic lane_clk;
  logic clock_enable;

  assign clock_enable = busy | start | flush;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // transform set-up
  // phase is low in every cycle that decides a request for x[a]. It simply
  // alternates, because the idle slot between stages is a whole butterfly.
  logic       forward_mode;
  logic [7:0] ring_origin;
  logic       phase;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_mode <= 1'b0;
      phase <= 1'b0;
    end else if (start) begin
      forward_mode <= forward;
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start) begin
      ring_origin <= ring_base;
    end
  end

  // read sequence
  logic       reading;
  logic       idle_slot;
  logic [6:0] read_index;
  logic [2:0] read_stage;
  logic [2:0] read_position;
  logic       ring_stage;
  logic       read_half;

  assign read_position = forward_mode ? ~read_stage : read_stage;
  assign ring_stage = forward_mode && read_stage == 3'd0;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      idle_slot <= 1'b0;
      read_index <= 7'd0;
      read_stage <= 3'd0;
    end else if (flush) begin
      reading <= 1'b0;
      idle_slot <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      idle_slot <= 1'b0;
      read_index <= 7'd0;
      read_stage <= 3'd0;
    end else if (reading && phase) begin
      if (idle_slot) begin
        idle_slot <= 1'b0;
      end else begin
        read_index <= read_index + 7'd1;
        if (read_index == 7'd127) begin
          if (read_stage == 3'd7) begin
            reading <= 1'b0;
          end else begin
            read_stage <= read_stage + 3'd1;
            idle_slot <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      read_ring <= 1'b0;
    end else if (flush || start) begin
      read_select <= 1'b0;
      read_ring <= 1'b0;
    end else begin
      read_select <= reading && !idle_slot;
      read_ring <= reading && !idle_slot && ring_stage;
    end
  end

  // frame sample n is in ring word ring_base + n / 2
  always_ff @(posedge lane_clk) begin
    if (ring_stage) begin
      read_address <= ring_origin + {1'b0, phase, read_index[6:1]};
    end else begin
      read_address <= butterfly_address(read_index, read_position, phase);
    end
    read_half <= read_index[0];
  end

  // request delay line, [k] is the request of k edges before
  logic [8:1] request_delay;
  logic [3:1] ring_delay;
  logic [3:1] half_delay;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= 8'd0;
      ring_delay <= 3'd0;
    end else if (flush || start) begin
      request_delay <= 8'd0;
      ring_delay <= 3'd0;
    end else begin
      request_delay <= {request_delay[7:1], read_select};
      ring_delay <= {ring_delay[2:1], read_ring};
    end
  end

  always_ff @(posedge lane_clk) begin
    half_delay <= {half_delay[2:1], read_half};
  end

  // twiddle sequence, cosine looked up four cycles after the request of
  // x[a] and sine in the cycle after
  logic       twiddle_advance;
  logic [6:0] twiddle_index;
  logic [2:0] twiddle_stage;
  logic [2:0] twiddle_step;
  logic [6:0] twiddle_k;
  logic       twiddle_k_high;
  logic [6:0] cosine_index;
  logic [6:0] table_index;
  logic [14:0] table_value;
  logic       twiddle_negate;

  assign twiddle_advance = request_delay[5] && !phase;
  assign twiddle_step = forward_mode ? twiddle_stage : ~twiddle_stage;
  assign twiddle_k = twiddle_index << twiddle_step;
  assign twiddle_k_high = twiddle_k[6] && twiddle_k[5:0] != 6'd0;
  assign cosine_index = twiddle_k_high ? 7'd0 - twiddle_k : twiddle_k;
  assign table_index = phase ? cosine_index : 7'd64 - cosine_index;

  // The first product cycle takes -C in the inverse transform and +C in the
  // forward one, which runs with -W. C[k] is negative above k = 64.
  assign twiddle_negate = forward_mode == twiddle_k_high;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_index <= 7'd0;
      twiddle_stage <= 3'd0;
    end else if (start) begin
      twiddle_index <= 7'd0;
      twiddle_stage <= 3'd0;
    end else if (twiddle_advance) begin
      twiddle_index <= twiddle_index + 7'd1;
      if (twiddle_index == 7'd127) begin
        twiddle_stage <= twiddle_stage + 3'd1;
      end
    end
  end

  acq_twiddle u_twiddle (
    .index (table_index),
    .value (table_value)
  );

  // datapath
  logic [1:0] shift;

  acq_butterfly u_butterfly (
    .clk            (lane_clk),
    .scan_en        (scan_en),
    .forward        (forward_mode),
    .phase          (phase),
    .input_enable   (request_delay[3]),
    .operand_enable (request_delay[5]),
    .ring_select    (ring_delay[3]),
    .ring_half      (half_delay[3]),
    .bank_read_data (bank_read_data),
    .ring_read_data (ring_read_data),
    .twiddle        (table_value),
    .twiddle_negate (twiddle_negate),
    .shift          (shift),
    .result         (write_data)
  );

  // write sequence, x[a] then x[b] nine edges after their reads
  logic       write_advance;
  logic [6:0] write_index;
  logic [2:0] write_stage;
  logic [2:0] write_position;
  logic       held_stage;
  logic       stage_end;
  logic       last_write;

  assign write_advance = request_delay[8] && !phase;
  assign write_position = forward_mode ? ~write_stage : write_stage;
  assign held_stage = forward_mode && write_stage == 3'd7;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 7'd0;
      write_stage <= 3'd0;
    end else if (start) begin
      write_index <= 7'd0;
      write_stage <= 3'd0;
    end else if (write_advance) begin
      write_index <= write_index + 7'd1;
      if (write_index == 7'd127) begin
        write_stage <= write_stage + 3'd1;
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      write_held <= 1'b0;
      held_start <= 1'b0;
      stage_end <= 1'b0;
      last_write <= 1'b0;
    end else if (flush || start) begin
      write_select <= 1'b0;
      write_held <= 1'b0;
      held_start <= 1'b0;
      stage_end <= 1'b0;
      last_write <= 1'b0;
    end else begin
      write_select <= request_delay[8];
      write_held <= request_delay[8] && held_stage;
      held_start <= request_delay[8] && held_stage && phase && write_index == 7'd0;
      stage_end <= write_advance && write_index == 7'd127 && write_stage != 3'd7;
      last_write <= write_advance && write_index == 7'd127 && write_stage == 3'd7;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_address <= butterfly_address(write_index, write_position, !phase);
  end

  // block scaling over the outputs of each stage
  logic [15:0] result_i;
  logic [15:0] result_q;
  logic       medium_now;
  logic       large_now;
  logic       medium_seen;
  logic       large_seen;
  logic [1:0] next_shift;

  assign result_i = write_data[15:0];
  assign result_q = write_data[31:16];
  assign medium_now = $signed(result_i) >= 16'sd8192 || $signed(result_i) <= -16'sd8192 || $signed(result_q) >= 16'sd8192 || $signed(result_q) <= -16'sd8192;
  assign large_now = $signed(result_i) >= 16'sd16384 || $signed(result_i) <= -16'sd16384 || $signed(result_q) >= 16'sd16384 || $signed(result_q) <= -16'sd16384;

  always_comb begin
    if (large_seen || large_now) begin
      next_shift = 2'd2;
    end else if (medium_seen || medium_now) begin
      next_shift = 2'd1;
    end else begin
      next_shift = 2'd0;
    end
  end

  // stage_end is high while write_data holds the last output of a stage. The
  // next shift is loaded at the end of that cycle, just when the first sums of
  // the next stage need it, so the idle slot between stages must not be removed.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      medium_seen <= 1'b0;
      large_seen <= 1'b0;
      shift <= 2'd0;
      exponent <= 5'd0;
    end else if (start) begin
      medium_seen <= 1'b0;
      large_seen <= 1'b0;
      shift <= first_shift;
      exponent <= {3'd0, first_shift};
    end else if (stage_end) begin
      medium_seen <= 1'b0;
      large_seen <= 1'b0;
      shift <= next_shift;
      exponent <= exponent + {3'd0, next_shift};
    end else if (write_select) begin
      medium_seen <= medium_seen || medium_now;
      large_seen <= large_seen || large_now;
    end
  end

  // completion
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else begin
      done <= last_write;
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
