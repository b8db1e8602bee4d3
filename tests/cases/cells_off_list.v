module cells_off_list (clk, rst_n, a, b, c, d, e, q, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  input e;
  output q;
  output y;
  wire n1;
  wire n2;

  sky130_fd_sc_hd__a41o_1 u_and_or (.A1(a), .A2(b), .A3(c), .A4(d), .B1(e), .X(n1));
  sky130_fd_sc_hd__dfrtp_1 \u_state.value_reg  (.CLK(clk), .D(n1), .RESET_B(rst_n), .Q(n2));
  sky130_fd_sc_hd__dfxtp_1 u_out_reg (.CLK(clk), .D(n2), .Q(q));
  sky130_fd_sc_hd__buf_4 u_buffer (.A(n2), .X(y));
endmodule
