module voq_port (clk,
    rst_n,
    port_valid,
    port_ready,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input port_valid;
 output port_ready;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire scan_net_0_in;
 wire scan_net_0_0;
 wire scan_net_0_1;
 wire scan_net_0_2;
 wire scan_net_0_3;
 wire scan_net_0_4;
 wire scan_net_1_in;
 wire scan_net_1_0;
 wire scan_net_1_1;
 wire scan_net_1_inverted;
 wire scan_net_1_2;
 wire scan_net_1_3;
 wire scan_net_1_4;
 wire scan_net_2_in;
 wire scan_net_2_0;
 wire scan_net_2_1;
 wire scan_net_2_2;
 wire scan_net_2_3;
 wire scan_net_2_4;
 wire scan_net_3_in;
 wire scan_net_3_0;
 wire scan_net_3_1;
 wire scan_net_3_2;
 wire scan_net_3_3;
 wire scan_net_3_4;
 wire scan_net_2_tie;

 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(scan_net_0_in));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_0_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_0_in));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_0_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_0_0));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_0_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_0_1));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[3]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_0_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_0_2));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[4]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_0_4),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_0_3));
 BUFx2_ASAP7_75t_R output0 (.A(scan_net_0_4),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(scan_net_1_in));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_1_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_1_in));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_1_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_1_0));
 INVx1_ASAP7_75t_R scan_inverter (.A(scan_net_1_1),
    .Y(scan_net_1_inverted));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_1_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_1_inverted));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[3]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_1_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_1_2));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[4]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_1_4),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_1_3));
 BUFx2_ASAP7_75t_R output1 (.A(scan_net_1_4),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[2]),
    .Y(scan_net_2_in));
 SDFHx1_ASAP7_75t_R \u_chain2.stage[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_2_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_2_in));
 SDFHx1_ASAP7_75t_R \u_chain2.stage[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_2_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_2_0));
 SDFHx1_ASAP7_75t_R \u_chain2.stage[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_2_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_2_tie));
 SDFHx1_ASAP7_75t_R \u_chain2.stage[3]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_2_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_2_2));
 SDFHx1_ASAP7_75t_R \u_chain2.stage[4]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_2_4),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_2_3));
 BUFx2_ASAP7_75t_R output2 (.A(scan_net_2_4),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R input3 (.A(scan_in[3]),
    .Y(scan_net_3_in));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_3_in));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_3_0));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_3_1));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[3]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_3_2));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[4]$_DFF_P_  (.CLK(clk),
    .QN(scan_net_3_4),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_net_3_3));
 BUFx2_ASAP7_75t_R output3 (.A(scan_net_3_4),
    .Y(scan_out[3]));
 TIELOx1_ASAP7_75t_R scan_tie (.L(scan_net_2_tie));
 NAND2xp33_ASAP7_75t_R ready_gate (.A(port_valid),
    .B(scan_net_0_4),
    .Y(port_ready));
endmodule
