module acq_handoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        handoff_rearm,
  output logic        flush,
  input  logic        handoff_load,
  output logic        handoff_fire,
  input  logic [8:0]  best_code_phase,
  input  logic [7:0]  best_doppler,
  input  logic [23:0] best_early,
  input  logic [23:0] best_prompt,
  input  logic [23:0] best_late,
  input  logic [5:0]  best_exponent,
  output logic        handoff_valid,
  output logic [8:0]  handoff_code_phase,
  output logic [7:0]  handoff_doppler,
  output logic [23:0] handoff_early,
  output logic [23:0] handoff_prompt,
  output logic [23:0] handoff_late,
  output logic [5:0]  handoff_exponent
);

  logic rearm_q1;
  logic rearm_q2;

  // re-arm stages
  // flush comes out of reset high so that every unit starts idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm_q1 <= 1'b0;
      rearm_q2 <= 1'b0;
      flush <= 1'b1;
    end else begin
      rearm_q1 <= handoff_rearm;
      rearm_q2 <= rearm_q1;
      flush <= rearm_q2 | ~enable;
    end
  end

  // a re-arm cancels every handoff from the edge after it is sampled
  assign handoff_fire = handoff_load & ~rearm_q1 & ~rearm_q2 & ~flush;

  // handoff output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
    end else begin
      handoff_valid <= handoff_fire;
    end
  end

  logic handoff_clk;

  acq_clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      (handoff_fire),
    .test_enable (scan_en),
    .gated_clk   (handoff_clk)
  );

  always_ff @(posedge handoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_code_phase <= '0;
      handoff_doppler <= '0;
      handoff_early <= '0;
      handoff_prompt <= '0;
      handoff_late <= '0;
      handoff_exponent <= '0;
    end else begin
      handoff_code_phase <= best_code_phase;
      handoff_doppler <= best_doppler;
      handoff_early <= best_early;
      handoff_prompt <= best_prompt;
      handoff_late <= best_late;
      handoff_exponent <= best_exponent;
    end
  end

endmodule
