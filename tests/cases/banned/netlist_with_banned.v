// bad input of make eco-banned-test: one cell of each four-input family that the late kit bans at
// drive 1 with letters between its digits, beside a cell that it keeps
module bodensee_acq(a, b, c, d, y0, y1, y2);
  input a;
  input b;
  input c;
  input d;
  output y0;
  output y1;
  output y2;

  sky130_fd_sc_hd__a2bb2oi_1 _1_ (.A1_N(a), .A2_N(b), .B1(c), .B2(d), .Y(y0));
  sky130_fd_sc_hd__o2bb2ai_1 _2_ (.A1_N(a), .A2_N(b), .B1(c), .B2(d), .Y(y1));
  sky130_fd_sc_hd__a2bb2oi_2 _3_ (.A1_N(a), .A2_N(b), .B1(c), .B2(d), .Y(y2));
endmodule
