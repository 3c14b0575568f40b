// bad input of make reset-crossings-test: the register port's response synchronizer cleared at once
// by the core reset, so reg_ack and reg_rdata take an input that changes at the assertion of rst_n,
// and a read-data gate whose enable rises when the reset clears the response
module bodensee_acq(clk, rst_n, reg_clk, reg_rst_n, response_in, rdata_in, reg_ack, reg_rdata);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input response_in;
  input rdata_in;
  output reg_ack;
  output reg_rdata;
  wire core_meta;
  wire core_rst_n;
  wire request_meta;
  wire request_seen;
  wire response;
  wire response_n;
  wire access;
  wire rdata_clk;
  wire rdata;
  wire bridge_meta;
  wire bridge_rst_n;
  wire response_meta;
  wire response_seen;
  wire port_rst_n;
  wire complete;

  sky130_fd_sc_hd__dfrtp_1 \u_core_reset.meta$_DFF_PN0_  (.CLK(clk), .D(rst_n), .RESET_B(rst_n), .Q(core_meta));
  sky130_fd_sc_hd__dfrtp_1 \u_core_reset.released$_DFF_PN0_  (.CLK(clk), .D(core_meta), .RESET_B(rst_n), .Q(core_rst_n));
  sky130_fd_sc_hd__dfrtp_1 \u_registers.u_request_sync.meta$_DFF_PN0_  (.CLK(clk), .D(response_in), .RESET_B(core_rst_n), .Q(request_meta));
  sky130_fd_sc_hd__dfrtp_1 \u_registers.u_request_sync.q$_DFF_PN0_  (.CLK(clk), .D(request_meta), .RESET_B(core_rst_n), .Q(request_seen));
  sky130_fd_sc_hd__dfrtp_1 \u_registers.response$_DFF_PN0_  (.CLK(clk), .D(request_seen), .RESET_B(core_rst_n), .Q(response));
  sky130_fd_sc_hd__inv_1 _1_ (.A(response), .Y(response_n));
  sky130_fd_sc_hd__and2_1 _2_ (.A(request_seen), .B(response_n), .X(access));
  sky130_fd_sc_hd__sdlclkp_4 \u_registers.u_rdata_gate.g_drive_4.u_cell  (.CLK(clk), .GATE(access), .SCE(1'b0), .GCLK(rdata_clk));
  sky130_fd_sc_hd__dfxtp_1 \u_registers.rdata[0]$_DFF_P_  (.CLK(rdata_clk), .D(rdata_in), .Q(rdata));
  sky130_fd_sc_hd__dfrtp_1 \u_port_reset.meta$_DFF_PN0_  (.CLK(reg_clk), .D(reg_rst_n), .RESET_B(reg_rst_n), .Q(port_rst_n));
  sky130_fd_sc_hd__dfrtp_1 \u_bridge_reset.meta$_DFF_PN0_  (.CLK(reg_clk), .D(rst_n), .RESET_B(rst_n), .Q(bridge_meta));
  sky130_fd_sc_hd__dfrtp_1 \u_bridge_reset.released$_DFF_PN0_  (.CLK(reg_clk), .D(bridge_meta), .RESET_B(rst_n), .Q(bridge_rst_n));
  sky130_fd_sc_hd__dfrtp_1 \u_register_port.u_response_sync.meta$_DFF_PN0_  (.CLK(reg_clk), .D(response), .RESET_B(bridge_rst_n), .Q(response_meta));
  sky130_fd_sc_hd__dfrtp_1 \u_register_port.u_response_sync.q$_DFF_PN0_  (.CLK(reg_clk), .D(response_meta), .RESET_B(bridge_rst_n), .Q(response_seen));
  sky130_fd_sc_hd__and2_1 _3_ (.A(response_seen), .B(response_in), .X(complete));
  sky130_fd_sc_hd__dfrtp_1 \u_register_port.reg_ack$_DFF_PN0_  (.CLK(reg_clk), .D(complete), .RESET_B(port_rst_n), .Q(reg_ack));
  sky130_fd_sc_hd__dfrtp_1 \u_register_port.reg_rdata[0]$_DFF_PN0_  (.CLK(reg_clk), .D(rdata), .RESET_B(port_rst_n), .Q(reg_rdata));
endmodule
