module bodensee_acq(clk, rst_n, sample_valid, handoff_valid);
  input clk;
  input rst_n;
  input sample_valid;
  output handoff_valid;
  wire sample_valid_q;
  wire deselect;
  wire unused_low;

  sky130_fd_sc_hd__conb_1 \u_tie.u_cell  (
    .HI(deselect),
    .LO(unused_low)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_capture.valid_q  (
    .CLK(clk),
    .D(sample_valid),
    .RESET_B(rst_n),
    .Q(sample_valid_q)
  );
  sky130_fd_sc_hd__buf_2 \u_handoff.valid_buf  (
    .A(sample_valid_q),
    .X(handoff_valid)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_ring.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_held.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_code.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \g_bank[0].u_bank.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \g_bank[1].u_bank.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \g_bank[2].u_bank.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \g_bank[3].u_bank.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \g_bank[4].u_bank.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \g_bank[5].u_bank.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \g_bank[6].u_bank.u_macro  (
    .csb0(deselect),
    .web0(deselect),
    .clk0(clk),
    .csb1(deselect),
    .clk1(clk)
  );
endmodule
