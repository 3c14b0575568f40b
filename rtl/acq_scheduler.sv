module acq_scheduler #(
  parameter int LANES = 4,
  localparam int BANKS = LANES + 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               enable,
  input  logic [7:0]         doppler_base,
  input  logic [7:0]         doppler_step,
  output logic               busy,
  input  logic               frame_pending,
  input  logic [1:0]         frame_index,
  input  logic [1:0]         frame_shift,
  output logic               frame_take,
  output logic               forward_done,
  output logic [LANES-1:0]   lane_start,
  output logic               lane_forward,
  output logic [1:0]         lane_first_shift,
  output logic [7:0]         ring_base,
  input  logic [LANES-1:0]   lane_done,
  input  logic [5*LANES-1:0] lane_exponent,
  input  logic               lane_held_start,
  output logic [LANES-1:0]   lane_owns,
  output logic [3*LANES-1:0] lane_bank,
  output logic [2:0]         service_bank,
  output logic               fill_start,
  output logic [1:0]         fill_segment,
  output logic [7:0]         fill_doppler,
  input  logic               fill_done,
  input  logic [1:0]         fill_shift,
  output logic               detect_sweep_start,
  output logic [1:0]         detect_sweep_frame,
  output logic [4:0]         detect_sweep_exponent,
  output logic               detect_start,
  output logic [4:0]         detect_hypothesis,
  output logic [7:0]         detect_doppler,
  output logic [4:0]         detect_exponent,
  output logic               detect_last,
  input  logic               detect_done
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLED = 2'd1;
  localparam logic [1:0] TAKEN = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic       sweep_active;
  logic       forward_active;
  logic [1:0] sweep_frame;
  logic       held_seen;
  logic       fill_open;
  logic [1:0] bank_state [BANKS];
  logic [4:0] bank_hypothesis [BANKS];
  logic [4:0] bank_value [BANKS];
  logic       service_active;
  logic       service_launch;
  logic       service_fill;
  logic       service_detect;
  logic       fill_wait;
  logic       detect_wait;
  logic [5:0] fill_count;
  logic [4:0] detect_count;

  assign busy = sweep_active;
  assign ring_base = {sweep_frame, 6'd0};
  assign fill_segment = fill_count[4:3];

  // sweep start and forward transform
  logic sweep_start;
  logic forward_finish;
  logic sweep_finish;

  assign sweep_start = ~sweep_active & enable & ~flush & frame_pending;
  assign forward_finish = forward_active & lane_done[0];
  assign sweep_finish = detect_wait & detect_done & detect_last;

  // lanes that finish an inverse transform
  logic [LANES-1:0] inverse_finish;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      inverse_finish[k] = lane_owns[k] & lane_done[k];
    end
    inverse_finish[0] = lane_owns[0] & lane_done[0] & ~forward_active;
  end

  // lowest idle lane and lowest bank in each state
  logic             idle_found;
  logic [LANES-1:0] idle_lane;
  logic             filled_found;
  logic [2:0]       filled_bank;
  logic [1:0]       filled_shift;
  logic             done_found;
  logic [2:0]       done_bank;
  logic [4:0]       done_hypothesis;
  logic [4:0]       done_exponent;
  logic             free_found;
  logic [2:0]       free_bank;

  always_comb begin
    idle_found = 1'b0;
    idle_lane = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (!lane_owns[k]) begin
        idle_found = 1'b1;
        idle_lane = LANES'(1) << k;
      end
    end
  end

  always_comb begin
    filled_found = 1'b0;
    filled_bank = '0;
    filled_shift = '0;
    done_found = 1'b0;
    done_bank = '0;
    done_hypothesis = '0;
    done_exponent = '0;
    free_found = 1'b0;
    free_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_state[b] == FILLED) begin
        filled_found = 1'b1;
        filled_bank = 3'(b);
        filled_shift = bank_value[b][1:0];
      end
      if (bank_state[b] == DONE) begin
        done_found = 1'b1;
        done_bank = 3'(b);
        done_hypothesis = bank_hypothesis[b];
        done_exponent = bank_value[b];
      end
      if (bank_state[b] == FREE) begin
        free_found = 1'b1;
        free_bank = 3'(b);
      end
    end
  end

  // a lane takes a bank only once fill has finished it
  logic assign_lane;

  assign assign_lane = sweep_active & ~flush & filled_found & idle_found;

  // service of fill and detect
  logic       fill_remaining;
  logic       service_select;
  logic [2:0] select_bank;
  logic       service_complete;

  assign fill_remaining = ~fill_count[5];
  assign service_select = sweep_active & ~flush & ~service_active & (done_found | (free_found & fill_open & fill_remaining));
  assign select_bank = done_found ? done_bank : free_bank;
  assign service_complete = service_active & ~service_launch & (~fill_wait | fill_done) & (~detect_wait | detect_done);

  // bank states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_state[b] <= FREE;
      end
    end else if (flush | sweep_finish) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_state[b] <= FREE;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < LANES; k++) begin
          if (inverse_finish[k] & (lane_bank[3*k +: 3] == 3'(b))) begin
            bank_state[b] <= DONE;
          end
        end
        if (assign_lane & (filled_bank == 3'(b))) begin
          bank_state[b] <= TAKEN;
        end
        if (service_select & (select_bank == 3'(b))) begin
          bank_state[b] <= TAKEN;
        end
        if (service_complete & (service_bank == 3'(b))) begin
          bank_state[b] <= service_fill ? FILLED : FREE;
        end
      end
      if (sweep_start) begin
        bank_state[0] <= TAKEN;
      end
      if (forward_finish) begin
        bank_state[0] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LANES; k++) begin
        if (inverse_finish[k] & (lane_bank[3*k +: 3] == 3'(b))) begin
          bank_value[b] <= lane_exponent[5*k +: 5];
        end
      end
      if (service_select & (select_bank == 3'(b))) begin
        bank_hypothesis[b] <= fill_count[4:0];
      end
      if (service_complete & (service_bank == 3'(b))) begin
        bank_value[b] <= {3'd0, fill_shift};
      end
    end
  end

  // lane ownership
  logic [LANES-1:0] lane_release;
  logic [LANES-1:0] lane_take;

  assign lane_release = inverse_finish | LANES'(forward_finish);
  assign lane_take = (assign_lane ? idle_lane : '0) | LANES'(sweep_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_owns <= '0;
      lane_start <= '0;
      lane_forward <= 1'b0;
    end else if (flush | sweep_finish) begin
      lane_owns <= '0;
      lane_start <= '0;
      lane_forward <= 1'b0;
    end else begin
      lane_owns <= (lane_owns & ~lane_release) | lane_take;
      lane_start <= lane_take;
      lane_forward <= sweep_start;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      lane_bank[2:0] <= 3'd0;
      lane_first_shift <= frame_shift;
      sweep_frame <= frame_index;
    end
    for (int k = 0; k < LANES; k++) begin
      if (assign_lane & idle_lane[k]) begin
        lane_bank[3*k +: 3] <= filled_bank;
      end
    end
    if (assign_lane) begin
      lane_first_shift <= filled_shift;
    end
  end

  // sweep control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      forward_active <= 1'b0;
      held_seen <= 1'b0;
      fill_open <= 1'b0;
      frame_take <= 1'b0;
      forward_done <= 1'b0;
      detect_sweep_start <= 1'b0;
    end else if (flush) begin
      sweep_active <= 1'b0;
      forward_active <= 1'b0;
      held_seen <= 1'b0;
      fill_open <= 1'b0;
      frame_take <= 1'b0;
      forward_done <= 1'b0;
      detect_sweep_start <= 1'b0;
    end else begin
      frame_take <= sweep_start;
      forward_done <= forward_finish;
      detect_sweep_start <= forward_finish;
      held_seen <= forward_active & lane_held_start;
      if (held_seen) begin
        fill_open <= 1'b1;
      end
      if (sweep_start) begin
        sweep_active <= 1'b1;
        forward_active <= 1'b1;
        fill_open <= 1'b0;
      end
      if (forward_finish) begin
        forward_active <= 1'b0;
      end
      if (sweep_finish) begin
        sweep_active <= 1'b0;
        fill_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_finish) begin
      detect_sweep_frame <= sweep_frame;
      detect_sweep_exponent <= lane_exponent[4:0];
    end
  end

  // service sequence: select, launch, wait for done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_active <= 1'b0;
      service_launch <= 1'b0;
      fill_wait <= 1'b0;
      detect_wait <= 1'b0;
      fill_start <= 1'b0;
      detect_start <= 1'b0;
      fill_count <= '0;
      detect_count <= '0;
    end else if (flush | sweep_finish) begin
      service_active <= 1'b0;
      service_launch <= 1'b0;
      fill_wait <= 1'b0;
      detect_wait <= 1'b0;
      fill_start <= 1'b0;
      detect_start <= 1'b0;
    end else begin
      service_launch <= service_select;
      fill_start <= service_launch & service_fill;
      detect_start <= service_launch & service_detect;
      if (service_select) begin
        service_active <= 1'b1;
      end
      if (service_launch) begin
        fill_wait <= service_fill;
        detect_wait <= service_detect;
      end
      if (fill_done) begin
        fill_wait <= 1'b0;
      end
      if (detect_done) begin
        detect_wait <= 1'b0;
      end
      if (service_complete) begin
        service_active <= 1'b0;
      end
      if (fill_start) begin
        fill_count <= fill_count + 6'd1;
      end
      if (detect_start) begin
        detect_count <= detect_count + 5'd1;
      end
      if (sweep_start) begin
        fill_count <= '0;
        detect_count <= '0;
      end
    end
  end

  // hypothesis values for fill and detect
  logic [7:0] step_times_index;

  assign step_times_index = ({8{detect_hypothesis[0]}} & doppler_step) + ({8{detect_hypothesis[1]}} & {doppler_step[6:0], 1'b0}) + ({8{detect_hypothesis[2]}} & {doppler_step[5:0], 2'b0});

  logic service_clk;

  acq_clock_gate u_service_gate (
    .clk         (clk),
    .enable      (service_select),
    .test_enable (scan_en),
    .gated_clk   (service_clk)
  );

  always_ff @(posedge service_clk) begin
    service_bank <= select_bank;
    service_fill <= fill_remaining;
    service_detect <= done_found;
    detect_hypothesis <= done_hypothesis;
    detect_exponent <= done_exponent;
    detect_last <= detect_count == 5'd31;
  end

  always_ff @(posedge clk) begin
    if (service_launch) begin
      detect_doppler <= doppler_base + step_times_index;
    end
    if (sweep_start) begin
      fill_doppler <= doppler_base;
    end
    if (fill_start) begin
      fill_doppler <= (fill_count[2:0] == 3'd7) ? doppler_base : fill_doppler + doppler_step;
    end
  end

endmodule
