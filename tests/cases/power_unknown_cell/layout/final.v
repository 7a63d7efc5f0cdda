module zconv (clk, sin_valid, sin_data, sout_data);
 input clk;
 input sin_valid;
 input sin_data;
 output sout_data;

 wire clknet_0_clk;
 wire q_n;
 wire d;
 wire muxed;

 BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_sin.in_data_q[0]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(muxed),
    .QN(q_n),
    .SE(sin_valid),
    .SI(sin_data));
 AND2x2_ASAP7_75t_R _000101_ (.A(sin_valid),
    .B(sin_data),
    .Y(d));
 SDFMUXx2_ASAP7_75t_R _000102_ (.A(d),
    .B(q_n),
    .S(sin_valid),
    .Y(muxed));
 assign sout_data = q_n;
endmodule
