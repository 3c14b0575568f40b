module acq_bank_switch #(
  parameter int LANES = 4,
  localparam int BANKS = LANES + 1
) (
  input  logic [LANES-1:0]    lane_owns,
  input  logic [3*LANES-1:0]  lane_bank,
  input  logic [2:0]          service_bank,
  input  logic [LANES-1:0]    lane_read_select,
  input  logic [8*LANES-1:0]  lane_read_address,
  output logic [32*LANES-1:0] lane_read_data,
  input  logic [LANES-1:0]    lane_write_select,
  input  logic [8*LANES-1:0]  lane_write_address,
  input  logic [32*LANES-1:0] lane_write_data,
  input  logic                fill_write_select,
  input  logic [7:0]          fill_write_address,
  input  logic [31:0]         fill_write_data,
  input  logic                detect_read_select,
  input  logic [7:0]          detect_read_address,
  output logic [31:0]         detect_read_data,
  output logic [BANKS-1:0]    bank_p0_select,
  output logic [8*BANKS-1:0]  bank_p0_address,
  output logic [32*BANKS-1:0] bank_p0_wdata,
  output logic [BANKS-1:0]    bank_p1_select,
  output logic [8*BANKS-1:0]  bank_p1_address,
  input  logic [32*BANKS-1:0] bank_p1_rdata
);

  // requests to the banks
  // ownership is exclusive, so an and-or of the selected requests is enough
  always_comb begin
    bank_p0_select = '0;
    bank_p0_address = '0;
    bank_p0_wdata = '0;
    bank_p1_select = '0;
    bank_p1_address = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic service_here;
      service_here = service_bank == 3'(b);
      for (int k = 0; k < LANES; k++) begin
        logic lane_here;
        lane_here = lane_owns[k] & (lane_bank[3*k +: 3] == 3'(b));
        if (lane_here & lane_write_select[k]) begin
          bank_p0_select[b] = 1'b1;
          bank_p0_address[8*b +: 8] = bank_p0_address[8*b +: 8] | lane_write_address[8*k +: 8];
          bank_p0_wdata[32*b +: 32] = bank_p0_wdata[32*b +: 32] | lane_write_data[32*k +: 32];
        end
        if (lane_here & lane_read_select[k]) begin
          bank_p1_select[b] = 1'b1;
          bank_p1_address[8*b +: 8] = bank_p1_address[8*b +: 8] | lane_read_address[8*k +: 8];
        end
      end
      if (service_here & fill_write_select) begin
        bank_p0_select[b] = 1'b1;
        bank_p0_address[8*b +: 8] = bank_p0_address[8*b +: 8] | fill_write_address;
        bank_p0_wdata[32*b +: 32] = bank_p0_wdata[32*b +: 32] | fill_write_data;
      end
      if (service_here & detect_read_select) begin
        bank_p1_select[b] = 1'b1;
        bank_p1_address[8*b +: 8] = bank_p1_address[8*b +: 8] | detect_read_address;
      end
    end
  end

  // read data return
  // a lane that owns no bank, and detect while a lane owns the service bank, get 0, so
  // that their inputs stay still while another client reads the bank
  always_comb begin
    lane_read_data = '0;
    detect_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic lane_owned;
      lane_owned = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_owns[k] & (lane_bank[3*k +: 3] == 3'(b))) begin
          lane_owned = 1'b1;
          lane_read_data[32*k +: 32] = bank_p1_rdata[32*b +: 32];
        end
      end
      if ((service_bank == 3'(b)) & ~lane_owned) begin
        detect_read_data = bank_p1_rdata[32*b +: 32];
      end
    end
  end

endmodule
