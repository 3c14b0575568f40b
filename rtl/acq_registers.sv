module acq_registers #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] wdata,
  output logic        response,
  output logic [31:0] rdata,
  output logic        code_select,
  output logic        code_write,
  output logic [8:0]  code_address,
  output logic [31:0] code_wdata,
  input  logic [31:0] code_rdata,
  output logic        enable,
  output logic [7:0]  doppler_base,
  output logic [7:0]  doppler_step,
  input  logic        busy,
  input  logic [1:0]  pending_count,
  input  logic        dropped,
  input  logic        handoff_fire,
  input  logic [3:0]  cand_valid,
  input  logic [35:0] cand_code_phase,
  input  logic [31:0] cand_doppler,
  input  logic [23:0] cand_exponent,
  input  logic [95:0] cand_early,
  input  logic [95:0] cand_prompt,
  input  logic [95:0] cand_late
);

  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DOPPLER = 8'h03;
  localparam logic [7:0] CODE_ADDR = 8'h04;
  localparam logic [7:0] CODE_DATA = 8'h05;
  localparam logic [7:0] DROPPED = 8'h06;
  localparam logic [7:0] SWEEPS = 8'h07;

  logic        request_seen;
  logic        overrun;
  logic        config_error;
  logic [15:0] dropped_count;
  logic [15:0] sweep_count;
  logic [3:0]  code_read_wait;
  logic [3:0]  saved_valid;
  logic [8:0]  saved_code_phase [4];
  logic [7:0]  saved_doppler [4];
  logic [5:0]  saved_exponent [4];
  logic [23:0] saved_early [4];
  logic [23:0] saved_prompt [4];
  logic [23:0] saved_late [4];

  acq_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // access decode
  // address, write and wdata are held by the port from before request rises until response is seen
  logic access;
  logic locked;
  logic configuration;
  logic refused;
  logic write_enable;
  logic code_access;

  assign access = request_seen & ~response & ~(|code_read_wait);
  assign locked = enable | busy;
  assign configuration = (address == DOPPLER) | (address == CODE_ADDR) | (address == CODE_DATA);
  assign refused = write & configuration & locked;
  assign write_enable = access & write & ~refused;
  assign code_access = access & (address == CODE_DATA) & ~refused;

  // handshake and code memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= 1'b0;
      code_select <= 1'b0;
      code_read_wait <= '0;
    end else begin
      code_select <= code_access;
      code_read_wait <= {code_read_wait[2:0], code_access & ~write};
      if (access & (write | (address != CODE_DATA))) begin
        response <= 1'b1;
      end
      if (code_read_wait[3]) begin
        response <= 1'b1;
      end
      if (response & ~request_seen) begin
        response <= 1'b0;
      end
    end
  end

  // write crosses from reg_clk, so it is taken only with the synchronized request
  always_ff @(posedge clk) begin
    if (code_access) begin
      code_write <= write;
    end
  end

  // write data go out through rdata, which the port ignores for a write
  assign code_wdata = rdata;

  // read multiplexer
  logic [31:0] read_value;
  logic [1:0]  entry;
  logic [31:0] entry_info;
  logic [31:0] entry_word;

  assign entry = address[3:2];
  assign entry_info = {saved_valid[entry], 1'b0, saved_exponent[entry], saved_doppler[entry], 7'd0, saved_code_phase[entry]};

  always_comb begin
    case (address[1:0])
      2'd0: entry_word = entry_info;
      2'd1: entry_word = {8'd0, saved_early[entry]};
      2'd2: entry_word = {8'd0, saved_prompt[entry]};
      default: entry_word = {8'd0, saved_late[entry]};
    endcase
  end

  always_comb begin
    read_value = '0;
    case (address)
      IDENT: read_value = {16'hAC01, 8'd0, 8'(LANES)};
      CONTROL: read_value = {31'd0, enable};
      STATUS: read_value = {26'd0, pending_count, config_error, overrun, pending_count != 2'd0, busy};
      DOPPLER: read_value = {16'd0, doppler_step, doppler_base};
      CODE_ADDR: read_value = {23'd0, code_address};
      DROPPED: read_value = {16'd0, dropped_count};
      SWEEPS: read_value = {16'd0, sweep_count};
      default: read_value = '0;
    endcase
    // an entry that the last copy did not fill reads 0
    if (address[7:4] == 4'h1) begin
      read_value = saved_valid[entry] ? entry_word : 32'd0;
    end
  end

  // read data
  // access is low while a code read waits, so the two loads never meet
  logic rdata_clk;

  acq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access | code_read_wait[3]),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (code_read_wait[3]) begin
      rdata <= code_rdata;
    end else begin
      rdata <= write ? wdata : read_value;
    end
  end

  // control and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      code_address <= '0;
    end else begin
      if (write_enable & (address == CONTROL)) begin
        enable <= wdata[0];
      end
      if (write_enable & (address == CODE_ADDR)) begin
        code_address <= wdata[8:0];
      end
      if (code_select) begin
        code_address <= code_address + 9'd1;
      end
    end
  end

  // doppler configuration
  logic doppler_clk;

  acq_clock_gate u_doppler_gate (
    .clk         (clk),
    .enable      (write_enable & (address == DOPPLER)),
    .test_enable (scan_en),
    .gated_clk   (doppler_clk)
  );

  always_ff @(posedge doppler_clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_base <= '0;
      doppler_step <= '0;
    end else begin
      doppler_base <= wdata[7:0];
      doppler_step <= wdata[15:8];
    end
  end

  // status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      config_error <= 1'b0;
    end else begin
      if (write_enable & (address == STATUS) & wdata[2]) begin
        overrun <= 1'b0;
      end
      if (write_enable & (address == STATUS) & wdata[3]) begin
        config_error <= 1'b0;
      end
      if (dropped) begin
        overrun <= 1'b1;
      end
      if (access & refused) begin
        config_error <= 1'b1;
      end
    end
  end

  // counters
  logic dropped_clear;
  logic sweeps_clear;
  logic dropped_clk;
  logic sweeps_clk;

  assign dropped_clear = write_enable & (address == DROPPED);
  assign sweeps_clear = write_enable & (address == SWEEPS);

  acq_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      ((dropped & ~(&dropped_count)) | dropped_clear),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  acq_clock_gate u_sweeps_gate (
    .clk         (clk),
    .enable      (handoff_fire | sweeps_clear),
    .test_enable (scan_en),
    .gated_clk   (sweeps_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (dropped_clear) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_ff @(posedge sweeps_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (sweeps_clear) begin
      sweep_count <= '0;
    end else begin
      sweep_count <= sweep_count + 16'd1;
    end
  end

  // candidate registers
  // only the valid bits are reset, the read multiplexer masks the rest
  logic candidate_clk;

  acq_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (handoff_fire),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_valid <= '0;
    end else begin
      saved_valid <= cand_valid;
    end
  end

  always_ff @(posedge candidate_clk) begin
    for (int k = 0; k < 4; k++) begin
      saved_code_phase[k] <= cand_code_phase[9*k +: 9];
      saved_doppler[k] <= cand_doppler[8*k +: 8];
      saved_exponent[k] <= cand_exponent[6*k +: 6];
      saved_early[k] <= cand_early[24*k +: 24];
      saved_prompt[k] <= cand_prompt[24*k +: 24];
      saved_late[k] <= cand_late[24*k +: 24];
    end
  end

endmodule
