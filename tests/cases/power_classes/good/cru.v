// Tiny flat netlist for scripts/power_classes.py: a trunk and a leaf buffer, one clock gate,
// three free flops and one gated flop, a little logic, a slew and a hold buffer
module cru (core_clk,
    scan_en,
    d,
    q);
 input core_clk;
 input scan_en;
 input [1:0] d;
 output q;

 wire clock_trunk_0_net;
 wire clknet_leaf_0;
 wire gated_clk;
 wire enable;
 wire n1;
 wire n2;
 wire q0;
 wire q1;
 wire q2;
 wire d0;

 FILLER_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
 BUFx4_ASAP7_75t_R clock_trunk_0 (.A(core_clk),
    .Y(clock_trunk_0_net));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0_clock_trunk_0_net (.A(clock_trunk_0_net),
    .Y(clknet_leaf_0));
 ICGx1_ASAP7_75t_R \unit.gate  (.GCLK(gated_clk),
    .CLK(clknet_leaf_0),
    .ENA(enable),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \unit.count_q[0]$_DFF_P_  (.CLK(clknet_leaf_0),
    .QN(q0),
    .D(n1),
    .SE(scan_en),
    .SI(d[0]));
 SDFHx1_ASAP7_75t_L \unit.count_q[1]$_DFF_P_  (.CLK(clknet_leaf_0),
    .QN(q1),
    .D(n2),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_L \unit.value_q$_DFF_P_  (.CLK(gated_clk),
    .QN(q2),
    .D(d0),
    .SE(scan_en),
    .SI(q1));
 SDFHx1_ASAP7_75t_L \pin_d[1]$_DFF_P_  (.CLK(clknet_leaf_0),
    .QN(enable),
    .D(d[1]),
    .SE(scan_en),
    .SI(q2));
 INVx1_ASAP7_75t_R _1_ (.A(q0),
    .Y(n1));
 XOR2x2_ASAP7_75t_R _2_ (.A(q0),
    .B(q1),
    .Y(n2));
 BUFx2_ASAP7_75t_R load_slew1 (.A(d[0]),
    .Y(d0));
 HB1xp67_ASAP7_75t_R hold1 (.A(q2),
    .Y(q));
endmodule
