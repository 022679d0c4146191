module hold_small (clk,
    scan_en,
    scan_in,
    din,
    dout,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] din;
 output dout;
 output scan_out;

 wire n_scan0;
 wire r0_qn;
 wire n_hop1;
 wire r1_qn;
 wire n_hop2a;
 wire n_hop2b;
 wire n_inv_a;
 wire n_inv_y;
 wire n_d0;
 wire r2_qn;
 wire n_fan;
 wire r3_qn;
 wire n_and_b;
 wire n_and_y;
 wire n_d3;

 FILLER_ASAP7_75t_L FILLER_0_1 ();
 SDFHx1_ASAP7_75t_L \u_a.r0$_DFF_P_  (.CLK(clk),
    .QN(r0_qn),
    .D(n_d0),
    .SE(scan_en),
    .SI(n_scan0));
 SDFHx1_ASAP7_75t_L \u_a.r1$_DFF_P_  (.CLK(clk),
    .QN(r1_qn),
    .D(n_fan),
    .SE(scan_en),
    .SI(n_hop1));
 SDFHx1_ASAP7_75t_L \u_b.r2$_DFF_P_  (.CLK(clk),
    .QN(r2_qn),
    .D(n_inv_y),
    .SE(scan_en),
    .SI(n_hop2b));
 SDFHx1_ASAP7_75t_L \r3$_DFF_P_  (.CLK(clk),
    .QN(r3_qn),
    .D(n_d3),
    .SE(scan_en),
    .SI(n_fan));
 INVx1_ASAP7_75t_L _1_ (.A(n_inv_a),
    .Y(n_inv_y));
 AND2x2_ASAP7_75t_L _2_ (.A(r3_qn),
    .B(n_and_b),
    .Y(n_and_y));
 BUFx2_ASAP7_75t_L rebuffer1 (.A(din[1]),
    .Y(n_and_b));
 BUFx2_ASAP7_75t_L hold1 (.A(scan_in),
    .Y(n_scan0));
 BUFx2_ASAP7_75t_L hold2 (.A(r0_qn),
    .Y(n_hop1 n_hop2a));
 BUFx4_ASAP7_75t_L hold3 (.A(r1_qn),
    .Y(n_hop2a));
 BUFx2_ASAP7_75t_L hold4 (.A(n_hop2a),
    .Y(n_hop2b));
 BUFx2_ASAP7_75t_L hold5 (.A(r0_qn),
    .Y(n_inv_a));
 BUFx4_ASAP7_75t_L hold6 (.A(din[0]),
    .Y(n_d0));
 BUFx2_ASAP7_75t_L hold7 (.A(r2_qn),
    .Y(n_fan));
 BUFx2_ASAP7_75t_L hold8 (.A(n_fan),
    .Y(dout));
 BUFx2_ASAP7_75t_L hold9 (.A(n_and_y),
    .Y(n_d3));
 assign scan_out = r3_qn;
endmodule
