module acq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        enable,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  output logic        ring_write_select,
  output logic [7:0]  ring_write_address,
  output logic [31:0] ring_write_data,
  output logic        frame_pending,
  output logic [1:0]  pending_count,
  output logic [1:0]  frame_index,
  output logic [1:0]  frame_shift,
  input  logic        frame_take,
  input  logic        forward_done,
  output logic        dropped
);

  logic              port_valid;
  logic              port_first;
  logic signed [7:0] port_i;
  logic signed [7:0] port_q;
  logic              in_burst;
  logic              burst_dropping;
  logic [8:0]        next_position;
  logic [7:0]        even_i;
  logic [7:0]        even_q;
  logic [1:0]        block_level;
  logic [1:0]        previous_level;
  logic [1:0]        queue_frame [3];
  logic [1:0]        queue_shift [3];
  logic              forward_valid;
  logic [1:0]        forward_frame;
  logic              gated_clk;

  // clock gate
  // the gate stays open while the engine is enabled, because the port registers
  // must sample every cycle, and closes only once every flag below is clear
  logic gate_enable;

  assign gate_enable = enable | port_valid | in_burst | ring_write_select | dropped | frame_pending | forward_valid;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sample port registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= sample_valid & enable;
      port_first <= sample_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    port_i <= sample_i;
    port_q <= sample_q;
  end

  // burst position and protection
  logic       take;
  logic       burst_sample;
  logic [8:0] position;
  logic [3:0] protect;
  logic       blocked;
  logic       accept;

  assign take = port_valid & enable;
  assign burst_sample = take & (port_first | in_burst);
  assign position = port_first ? 9'd0 : next_position;

  always_comb begin
    protect = 4'b0000;
    for (int k = 0; k < 3; k++) begin
      if (pending_count > 2'(k)) begin
        protect = protect | (4'b0011 << queue_frame[k]);
      end
    end
    if (forward_valid) begin
      protect = protect | (4'b0011 << forward_frame);
    end
  end

  assign blocked = protect[position[8:7]] | (burst_dropping & ~port_first);
  assign accept = burst_sample & ~blocked;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      burst_dropping <= 1'b0;
      next_position <= 9'd0;
      dropped <= 1'b0;
    end else begin
      if (!enable) begin
        in_burst <= 1'b0;
      end else if (take & port_first) begin
        in_burst <= 1'b1;
      end
      if (burst_sample) begin
        burst_dropping <= blocked | (&position);
      end
      if (accept) begin
        next_position <= position + 9'd1;
      end
      dropped <= burst_sample & blocked;
    end
  end

  // word packing
  always_ff @(posedge gated_clk) begin
    if (accept & ~position[0]) begin
      even_i <= port_i;
      even_q <= port_q;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write_select <= 1'b0;
    end else begin
      ring_write_select <= accept & position[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    ring_write_address <= position[8:1];
    ring_write_data <= {port_q, port_i, even_q, even_i};
  end

  // block levels
  // bit 0 marks a component of magnitude 64 or more and bit 1 a component of -128,
  // the values that reach 8192 and 16384 once the lane scales a sample by 128
  logic [1:0] sample_level;
  logic [1:0] current_level;

  assign sample_level[0] = (port_i >= 8'sd64) | (port_i <= -8'sd64) | (port_q >= 8'sd64) | (port_q <= -8'sd64);
  assign sample_level[1] = (port_i == 8'sh80) | (port_q == 8'sh80);
  assign current_level = (position[6:0] == 7'd0) ? sample_level : (block_level | sample_level);

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      block_level <= current_level;
    end
    if (accept & (position[6:0] == 7'd0)) begin
      previous_level <= block_level;
    end
  end

  // pending queue
  logic       complete;
  logic [1:0] complete_frame;
  logic [1:0] complete_level;
  logic [1:0] complete_shift;
  logic [1:0] push_slot;

  assign complete = accept & (position[6:0] == 7'd127) & (position[8:7] != 2'd0);
  assign complete_frame = position[8:7] - 2'd1;
  assign complete_level = previous_level | current_level;
  assign complete_shift = complete_level[1] ? 2'd2 : {1'b0, complete_level[0]};
  assign push_slot = pending_count - {1'b0, frame_take};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
    end else if (flush) begin
      pending_count <= 2'd0;
    end else begin
      pending_count <= pending_count + {1'b0, complete} - {1'b0, frame_take};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        queue_frame[k] <= 2'd0;
        queue_shift[k] <= 2'd0;
      end
    end else begin
      if (frame_take) begin
        for (int k = 0; k < 2; k++) begin
          queue_frame[k] <= queue_frame[k + 1];
          queue_shift[k] <= queue_shift[k + 1];
        end
      end
      if (complete) begin
        queue_frame[push_slot] <= complete_frame;
        queue_shift[push_slot] <= complete_shift;
      end
    end
  end

  assign frame_pending = pending_count != 2'd0;
  assign frame_index = queue_frame[0];
  assign frame_shift = queue_shift[0];

  // frame in forward transform
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_frame <= 2'd0;
    end else if (flush) begin
      forward_valid <= 1'b0;
    end else if (frame_take) begin
      forward_valid <= 1'b1;
      forward_frame <= queue_frame[0];
    end else if (forward_done) begin
      forward_valid <= 1'b0;
    end
  end

endmodule
