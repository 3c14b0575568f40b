module bodensee_acq #(
  parameter int LANES = acq_lanes::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        handoff_rearm,
  output logic        handoff_valid,
  output logic [8:0]  handoff_code_phase,
  output logic [7:0]  handoff_doppler,
  output logic [23:0] handoff_early,
  output logic [23:0] handoff_prompt,
  output logic [23:0] handoff_late,
  output logic [5:0]  handoff_exponent,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANKS = LANES + 1;

  // chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic bridge_rst_n;

  acq_reset_sync u_core_reset (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  acq_reset_sync u_port_reset (
    .clk         (reg_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (port_rst_n)
  );

  // core reset asserted with rst_n and released on reg_clk
  acq_reset_sync u_bridge_reset (
    .clk         (reg_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (bridge_rst_n)
  );

  // register path
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        response;
  logic [31:0] response_rdata;
  logic        code_select;
  logic        code_write;
  logic [8:0]  code_address;
  logic [31:0] code_wdata;
  logic [31:0] code_rdata;
  logic        enable;
  logic [7:0]  doppler_base;
  logic [7:0]  doppler_step;
  logic        busy;

  acq_register_port u_register_port (
    .reg_clk    (reg_clk),
    .rst_n      (port_rst_n),
    .core_rst_n (bridge_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .write      (request_write),
    .address    (request_address),
    .wdata      (request_wdata),
    .response   (response),
    .rdata      (response_rdata)
  );

  // handoff and flush
  logic        flush;
  logic        handoff_load;
  logic        handoff_fire;
  logic [3:0]  cand_valid;
  logic [35:0] cand_code_phase;
  logic [31:0] cand_doppler;
  logic [23:0] cand_exponent;
  logic [95:0] cand_early;
  logic [95:0] cand_prompt;
  logic [95:0] cand_late;

  acq_handoff u_handoff (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .handoff_rearm      (handoff_rearm),
    .flush              (flush),
    .handoff_load       (handoff_load),
    .handoff_fire       (handoff_fire),
    .best_code_phase    (cand_code_phase[8:0]),
    .best_doppler       (cand_doppler[7:0]),
    .best_early         (cand_early[23:0]),
    .best_prompt        (cand_prompt[23:0]),
    .best_late          (cand_late[23:0]),
    .best_exponent      (cand_exponent[5:0]),
    .handoff_valid      (handoff_valid),
    .handoff_code_phase (handoff_code_phase),
    .handoff_doppler    (handoff_doppler),
    .handoff_early      (handoff_early),
    .handoff_prompt     (handoff_prompt),
    .handoff_late       (handoff_late),
    .handoff_exponent   (handoff_exponent)
  );

  // capture and ring
  logic        ring_write_select;
  logic [7:0]  ring_write_address;
  logic [31:0] ring_write_data;
  logic        frame_pending;
  logic [1:0]  pending_count;
  logic [1:0]  frame_index;
  logic [1:0]  frame_shift;
  logic        frame_take;
  logic        forward_done;
  logic        dropped;
  logic [31:0] ring_read_data;

  acq_capture u_capture (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .flush              (flush),
    .enable             (enable),
    .sample_valid       (sample_valid),
    .sample_first       (sample_first),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .ring_write_select  (ring_write_select),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .frame_pending      (frame_pending),
    .pending_count      (pending_count),
    .frame_index        (frame_index),
    .frame_shift        (frame_shift),
    .frame_take         (frame_take),
    .forward_done       (forward_done),
    .dropped            (dropped)
  );

  // lane 0 reads the ring in the first forward stage and writes the held memory in the last
  logic [LANES-1:0]    lane_read_select;
  logic [LANES-1:0]    lane_read_ring;
  logic [8*LANES-1:0]  lane_read_address;
  logic [LANES-1:0]    lane_write_select;
  logic [LANES-1:0]    lane_write_held;
  logic [8*LANES-1:0]  lane_write_address;
  logic [32*LANES-1:0] lane_write_data;
  logic [32*LANES-1:0] lane_read_data;
  logic [LANES-1:0]    lane_bank_read_select;
  logic [LANES-1:0]    lane_bank_write_select;

  always_comb begin
    lane_bank_read_select = lane_read_select;
    lane_bank_write_select = lane_write_select;
    lane_bank_read_select[0] = lane_read_select[0] & ~lane_read_ring[0];
    lane_bank_write_select[0] = lane_write_select[0] & ~lane_write_held[0];
  end

  acq_sram_256x32 #(
    .PORT0_READ (1'b0)
  ) u_ring (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .p0_select  (ring_write_select),
    .p0_write   (1'b1),
    .p0_address (ring_write_address),
    .p0_wdata   (ring_write_data),
    .p0_rdata   (),
    .p1_select  (lane_read_select[0] & lane_read_ring[0]),
    .p1_address (lane_read_address[7:0]),
    .p1_rdata   (ring_read_data)
  );

  // held spectrum
  logic        held_read_select;
  logic [7:0]  held_read_address;
  logic [31:0] held_read_data;

  acq_sram_256x32 #(
    .PORT0_READ (1'b0)
  ) u_held (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .p0_select  (lane_write_select[0] & lane_write_held[0]),
    .p0_write   (1'b1),
    .p0_address (lane_write_address[7:0]),
    .p0_wdata   (lane_write_data[31:0]),
    .p0_rdata   (),
    .p1_select  (held_read_select),
    .p1_address (held_read_address),
    .p1_rdata   (held_read_data)
  );

  // code spectra
  logic        code_read_select;
  logic [8:0]  code_read_address;
  logic [31:0] code_read_data;

  acq_sram_512x32 u_code (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .p0_select  (code_select),
    .p0_write   (code_write),
    .p0_address (code_address),
    .p0_wdata   (code_wdata),
    .p0_rdata   (code_rdata),
    .p1_select  (code_read_select),
    .p1_address (code_read_address),
    .p1_rdata   (code_read_data)
  );

  acq_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .write           (request_write),
    .address         (request_address),
    .wdata           (request_wdata),
    .response        (response),
    .rdata           (response_rdata),
    .code_select     (code_select),
    .code_write      (code_write),
    .code_address    (code_address),
    .code_wdata      (code_wdata),
    .code_rdata      (code_rdata),
    .enable          (enable),
    .doppler_base    (doppler_base),
    .doppler_step    (doppler_step),
    .busy            (busy),
    .pending_count   (pending_count),
    .dropped         (dropped),
    .handoff_fire    (handoff_fire),
    .cand_valid      (cand_valid),
    .cand_code_phase (cand_code_phase),
    .cand_doppler    (cand_doppler),
    .cand_exponent   (cand_exponent),
    .cand_early      (cand_early),
    .cand_prompt     (cand_prompt),
    .cand_late       (cand_late)
  );

  // banks
  logic [BANKS-1:0]    bank_p0_select;
  logic [8*BANKS-1:0]  bank_p0_address;
  logic [32*BANKS-1:0] bank_p0_wdata;
  logic [BANKS-1:0]    bank_p1_select;
  logic [8*BANKS-1:0]  bank_p1_address;
  logic [32*BANKS-1:0] bank_p1_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    acq_sram_256x32 #(
      .PORT0_READ (1'b0)
    ) u_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_mode  (scan_mode),
      .scan_en    (scan_en),
      .p0_select  (bank_p0_select[b]),
      .p0_write   (1'b1),
      .p0_address (bank_p0_address[8*b +: 8]),
      .p0_wdata   (bank_p0_wdata[32*b +: 32]),
      .p0_rdata   (),
      .p1_select  (bank_p1_select[b]),
      .p1_address (bank_p1_address[8*b +: 8]),
      .p1_rdata   (bank_p1_rdata[32*b +: 32])
    );
  end

  // scheduler
  logic [LANES-1:0]   lane_start;
  logic               lane_forward;
  logic [1:0]         lane_first_shift;
  logic [7:0]         ring_base;
  logic [LANES-1:0]   lane_done;
  logic [5*LANES-1:0] lane_exponent;
  logic [LANES-1:0]   lane_held_start;
  logic [LANES-1:0]   lane_busy;
  logic [LANES-1:0]   lane_owns;
  logic [3*LANES-1:0] lane_bank;
  logic [2:0]         service_bank;
  logic               fill_start;
  logic [1:0]         fill_segment;
  logic [7:0]         fill_doppler;
  logic               fill_busy;
  logic               fill_done;
  logic [1:0]         fill_shift;
  logic               fill_write_select;
  logic [7:0]         fill_write_address;
  logic [31:0]        fill_write_data;
  logic               detect_sweep_start;
  logic [1:0]         detect_sweep_frame;
  logic [4:0]         detect_sweep_exponent;
  logic               detect_start;
  logic [4:0]         detect_hypothesis;
  logic [7:0]         detect_doppler;
  logic [4:0]         detect_exponent;
  logic               detect_last;
  logic               detect_busy;
  logic               detect_done;
  logic               detect_read_select;
  logic [7:0]         detect_read_address;
  logic [31:0]        detect_read_data;
  logic               scheduler_busy;

  acq_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .flush                 (flush),
    .enable                (enable),
    .doppler_base          (doppler_base),
    .doppler_step          (doppler_step),
    .busy                  (scheduler_busy),
    .frame_pending         (frame_pending),
    .frame_index           (frame_index),
    .frame_shift           (frame_shift),
    .frame_take            (frame_take),
    .forward_done          (forward_done),
    .lane_start            (lane_start),
    .lane_forward          (lane_forward),
    .lane_first_shift      (lane_first_shift),
    .ring_base             (ring_base),
    .lane_done             (lane_done),
    .lane_exponent         (lane_exponent),
    .lane_held_start       (lane_held_start[0]),
    .lane_owns             (lane_owns),
    .lane_bank             (lane_bank),
    .service_bank          (service_bank),
    .fill_start            (fill_start),
    .fill_segment          (fill_segment),
    .fill_doppler          (fill_doppler),
    .fill_done             (fill_done),
    .fill_shift            (fill_shift),
    .detect_sweep_start    (detect_sweep_start),
    .detect_sweep_frame    (detect_sweep_frame),
    .detect_sweep_exponent (detect_sweep_exponent),
    .detect_start          (detect_start),
    .detect_hypothesis     (detect_hypothesis),
    .detect_doppler        (detect_doppler),
    .detect_exponent       (detect_exponent),
    .detect_last           (detect_last),
    .detect_done           (detect_done)
  );

  assign busy = scheduler_busy | (|lane_busy) | fill_busy | detect_busy;

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    acq_lane u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .flush          (flush),
      .start          (lane_start[k]),
      .forward        ((k == 0) & lane_forward),
      .first_shift    (lane_first_shift),
      .ring_base      (ring_base),
      .busy           (lane_busy[k]),
      .done           (lane_done[k]),
      .exponent       (lane_exponent[5*k +: 5]),
      .held_start     (lane_held_start[k]),
      .read_select    (lane_read_select[k]),
      .read_ring      (lane_read_ring[k]),
      .read_address   (lane_read_address[8*k +: 8]),
      .bank_read_data (lane_read_data[32*k +: 32]),
      .ring_read_data ((k == 0) ? ring_read_data : 32'd0),
      .write_select   (lane_write_select[k]),
      .write_held     (lane_write_held[k]),
      .write_address  (lane_write_address[8*k +: 8]),
      .write_data     (lane_write_data[32*k +: 32])
    );
  end

  acq_bank_switch #(
    .LANES (LANES)
  ) u_switch (
    .lane_owns           (lane_owns),
    .lane_bank           (lane_bank),
    .service_bank        (service_bank),
    .lane_read_select    (lane_bank_read_select),
    .lane_read_address   (lane_read_address),
    .lane_read_data      (lane_read_data),
    .lane_write_select   (lane_bank_write_select),
    .lane_write_address  (lane_write_address),
    .lane_write_data     (lane_write_data),
    .fill_write_select   (fill_write_select),
    .fill_write_address  (fill_write_address),
    .fill_write_data     (fill_write_data),
    .detect_read_select  (detect_read_select),
    .detect_read_address (detect_read_address),
    .detect_read_data    (detect_read_data),
    .bank_p0_select      (bank_p0_select),
    .bank_p0_address     (bank_p0_address),
    .bank_p0_wdata       (bank_p0_wdata),
    .bank_p1_select      (bank_p1_select),
    .bank_p1_address     (bank_p1_address),
    .bank_p1_rdata       (bank_p1_rdata)
  );

  acq_fill u_fill (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .start             (fill_start),
    .segment           (fill_segment),
    .doppler           (fill_doppler),
    .busy              (fill_busy),
    .done              (fill_done),
    .first_shift       (fill_shift),
    .held_read_select  (held_read_select),
    .held_read_address (held_read_address),
    .held_read_data    (held_read_data),
    .code_read_select  (code_read_select),
    .code_read_address (code_read_address),
    .code_read_data    (code_read_data),
    .write_select      (fill_write_select),
    .write_address     (fill_write_address),
    .write_data        (fill_write_data)
  );

  acq_detect u_detect (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .sweep_start     (detect_sweep_start),
    .sweep_frame     (detect_sweep_frame),
    .sweep_exponent  (detect_sweep_exponent),
    .start           (detect_start),
    .hypothesis      (detect_hypothesis),
    .doppler         (detect_doppler),
    .exponent        (detect_exponent),
    .last            (detect_last),
    .busy            (detect_busy),
    .done            (detect_done),
    .read_select     (detect_read_select),
    .read_address    (detect_read_address),
    .read_data       (detect_read_data),
    .handoff_load    (handoff_load),
    .cand_valid      (cand_valid),
    .cand_code_phase (cand_code_phase),
    .cand_doppler    (cand_doppler),
    .cand_exponent   (cand_exponent),
    .cand_early      (cand_early),
    .cand_prompt     (cand_prompt),
    .cand_late       (cand_late)
  );

endmodule
