module acq_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        sweep_start,
  input  logic [1:0]  sweep_frame,
  input  logic [4:0]  sweep_exponent,
  input  logic        start,
  input  logic [4:0]  hypothesis,
  input  logic [7:0]  doppler,
  input  logic [4:0]  exponent,
  input  logic        last,
  output logic        busy,
  output logic        done,
  output logic        read_select,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        handoff_load,
  output logic [3:0]  cand_valid,
  output logic [35:0] cand_code_phase,
  output logic [31:0] cand_doppler,
  output logic [23:0] cand_exponent,
  output logic [95:0] cand_early,
  output logic [95:0] cand_prompt,
  output logic [95:0] cand_late
);

  typedef struct packed {
    logic [4:0]  key_exponent;
    logic [29:0] key_magnitude;
    logic [4:0]  key_order;
    logic [8:0]  code_phase;
    logic [7:0]  doppler;
    logic [5:0]  exponent;
    logic [23:0] early;
    logic [23:0] prompt;
    logic [23:0] late;
  } entry_t;

  logic [1:0]  frame_hold;
  logic [4:0]  forward_exponent;
  logic [4:0]  hypothesis_hold;
  logic [7:0]  doppler_hold;
  logic [4:0]  inverse_exponent;
  logic        last_hold;
  logic [5:0]  in_flight;
  logic        score_due;
  logic        insert_due;
  logic        gated_clk;

  // clock gate
  assign busy = read_select | (|in_flight) | score_due | insert_due;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | sweep_start | busy | done | (flush & (|cand_valid))),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sweep and hypothesis values
  always_ff @(posedge gated_clk) begin
    if (sweep_start) begin
      frame_hold <= sweep_frame;
      forward_exponent <= sweep_exponent;
    end
  end

  logic hypothesis_clk;

  acq_clock_gate u_hypothesis_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hypothesis_clk)
  );

  always_ff @(posedge hypothesis_clk) begin
    hypothesis_hold <= hypothesis;
    doppler_hold <= doppler;
    inverse_exponent <= exponent;
    last_hold <= last;
  end

  // read requests, lags 0 to 128
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
    end else if (flush) begin
      read_select <= 1'b0;
    end else if (start) begin
      read_select <= 1'b1;
    end else if (read_address == 8'd128) begin
      read_select <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      read_address <= 8'd0;
    end else begin
      read_address <= read_address + 8'd1;
    end
  end

  // read pipeline
  // six edges from a request to the magnitude register: the macro's input
  // register, the macro, its output register, the input register and two squaring stages
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
    end else if (flush) begin
      in_flight <= 6'd0;
    end else begin
      in_flight <= {in_flight[4:0], read_select};
    end
  end

  // input register
  logic [31:0] sample;

  always_ff @(posedge gated_clk) begin
    sample <= read_data;
  end

  // squaring, first stage
  // each component is split into a signed high byte and an unsigned low byte
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;
  logic [12:0]        high_high_i;
  logic [12:0]        high_high_q;
  logic signed [15:0] high_low_i;
  logic signed [15:0] high_low_q;
  logic [14:0]        low_low_i;
  logic [14:0]        low_low_q;

  assign high_i = sample[15:8];
  assign high_q = sample[31:24];
  assign low_i = {1'b0, sample[7:0]};
  assign low_q = {1'b0, sample[23:16]};

  // a square has bit 1 clear and bit 0 equal to bit 0 of its root, so bit 1 is not
  // stored. the high square keeps 14 bits because m2 stays below 2^30
  always_ff @(posedge gated_clk) begin
    high_high_i <= {12'(14'(high_i * high_i) >> 2), sample[8]};
    high_high_q <= {12'(14'(high_q * high_q) >> 2), sample[24]};
    high_low_i <= 16'(high_i * low_i);
    high_low_q <= 16'(high_q * low_q);
    low_low_i <= {14'(16'(sample[7:0] * sample[7:0]) >> 2), sample[0]};
    low_low_q <= {14'(16'(sample[23:16] * sample[23:16]) >> 2), sample[16]};
  end

  // squaring, second stage
  logic [29:0] magnitude;

  always_ff @(posedge gated_clk) begin
    magnitude <= {high_high_i[12:1], 1'b0, high_high_i[0], 16'd0} + {high_high_q[12:1], 1'b0, high_high_q[0], 16'd0} + {{5{high_low_i[15]}}, high_low_i, 9'd0} + {{5{high_low_q[15]}}, high_low_q, 9'd0} + {14'd0, low_low_i[14:1], 1'b0, low_low_i[0]} + {14'd0, low_low_q[14:1], 1'b0, low_low_q[0]};
  end

  // hypothesis maximum
  logic [7:0]  lag;
  logic [29:0] best_magnitude;
  logic [6:0]  best_lag;
  logic [23:0] best_early;
  logic [23:0] best_late;
  logic [23:0] previous;
  logic        late_due;
  logic        better;

  assign better = (lag == 8'd0) | (~lag[7] & (magnitude > best_magnitude));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= 8'd0;
    end else if (start) begin
      lag <= 8'd0;
    end else if (in_flight[5]) begin
      lag <= lag + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_flight[5] & better) begin
      best_magnitude <= magnitude;
      best_lag <= lag[6:0];
      best_early <= (lag == 8'd0) ? 24'd0 : previous;
    end
  end

  logic late_clk;

  acq_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (in_flight[5] & late_due),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    best_late <= magnitude[29:6];
  end

  // lags arrive in consecutive cycles, so these two need no enable
  always_ff @(posedge gated_clk) begin
    late_due <= better;
    previous <= magnitude[29:6];
  end

  // score
  // the score m2 * 4^E_inv is kept as a normalized pair. its exponent is E_inv plus
  // the number of significant bit pairs of m2, and its magnitude is m2 shifted up
  // until the top pair is occupied. pairs order exactly as the 62-bit scores do,
  // and a zero magnitude takes exponent 0
  logic [3:0]  pairs;
  logic [4:0]  key_exponent;
  logic [29:0] key_magnitude;

  always_comb begin
    pairs = 4'd0;
    for (int j = 0; j < 15; j++) begin
      if (best_magnitude[2 * j +: 2] != 2'b00) begin
        pairs = 4'(j + 1);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_due <= 1'b0;
      insert_due <= 1'b0;
    end else if (flush) begin
      score_due <= 1'b0;
      insert_due <= 1'b0;
    end else begin
      score_due <= in_flight[5] & lag[7];
      insert_due <= score_due;
    end
  end

  always_ff @(posedge gated_clk) begin
    key_exponent <= (pairs == 4'd0) ? 5'd0 : inverse_exponent + {1'b0, pairs};
    key_magnitude <= best_magnitude << {4'd15 - pairs, 1'b0};
  end

  // candidate list
  entry_t     entry [4];
  entry_t     candidate;
  logic [3:0] ahead;

  assign candidate.key_exponent = key_exponent;
  assign candidate.key_magnitude = key_magnitude;
  assign candidate.key_order = ~hypothesis_hold;
  assign candidate.code_phase = {hypothesis_hold[4:3] - frame_hold, best_lag};
  assign candidate.doppler = doppler_hold;
  assign candidate.exponent = {1'b0, forward_exponent} + {1'b0, inverse_exponent};
  assign candidate.early = best_early;
  assign candidate.prompt = best_magnitude[29:6];
  assign candidate.late = best_late;

  // a higher key ranks first, and equal scores go to the lower hypothesis
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ahead[k] = ~cand_valid[k] | ({candidate.key_exponent, candidate.key_magnitude, candidate.key_order} > {entry[k].key_exponent, entry[k].key_magnitude, entry[k].key_order});
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 4'd0;
    end else if (flush | sweep_start) begin
      cand_valid <= 4'd0;
    end else if (insert_due) begin
      cand_valid <= {cand_valid[2:0], 1'b1};
    end
  end

  // each entry loads through its own clock gate, so that a held entry needs no multiplexer
  logic [3:0] entry_clk;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    acq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert_due & ahead[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    entry_t stored;

    if (k == 0) begin : g_head
      always_ff @(posedge entry_clk[k]) begin
        stored <= candidate;
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk[k]) begin
        stored <= ahead[k - 1] ? entry[k - 1] : candidate;
      end
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      handoff_load <= 1'b0;
    end else begin
      done <= insert_due & ~flush;
      handoff_load <= insert_due & last_hold & ~flush;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cand_code_phase[9 * k +: 9] = entry[k].code_phase;
      cand_doppler[8 * k +: 8] = entry[k].doppler;
      cand_exponent[6 * k +: 6] = entry[k].exponent;
      cand_early[24 * k +: 24] = entry[k].early;
      cand_prompt[24 * k +: 24] = entry[k].prompt;
      cand_late[24 * k +: 24] = entry[k].late;
    end
  end

endmodule
