module cells_on_list (clk, scan_en, a, b, c, d, q, y);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  input d;
  output q;
  output [31:0] y;
  wire n1;
  wire n2;
  wire gated;
  wire one;
  wire zero;

  sky130_fd_sc_hd__a31o_1 u_and_or (.A1(a), .A2(b), .A3(c), .B1(d), .X(n1));
  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(clk), .GATE(a), .SCE(scan_en), .GCLK(gated));
  sky130_fd_sc_hd__sdfxtp_1 \u_state.value_reg  (.CLK(gated), .D(n1), .SCD(d), .SCE(scan_en), .Q(n2));
  sky130_fd_sc_hd__clkbuf_16 u_clock_buffer (.A(n2), .X(q));
  sky130_fd_sc_hd__conb_1 u_tie (.HI(one), .LO(zero));
  sky130_fd_sc_hd__diode_2 u_diode (.DIODE(a));
  sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();
  sky130_fd_sc_hd__decap_12 u_decap ();
  sky130_fd_sc_hd__fill_1 u_fill ();
  sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (.clk0(clk), .csb0(one), .web0(one), .wmask0({zero, zero, zero, zero}),
    .addr0({a, b, c, d, a, b, c, d}), .din0({a, b, c, d, a, b, c, d, a, b, c, d, a, b, c, d, a, b, c, d, a, b, c, d,
    a, b, c, d, a, b, c, d}), .dout0(), .clk1(clk), .csb1(zero), .addr1({b, c, d, a, b, c, d, a}), .dout1(y));
endmodule
