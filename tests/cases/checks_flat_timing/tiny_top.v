module tiny_top (clk, a, z);
  input clk;
  input a;
  output z;
  wire n_a;
  wire n_link0;
  wire n_link1;
  wire n_z;
  DFFHQNx1_ASAP7_75t_R reg_a (.CLK(clk), .D(a), .QN(n_a));
  tiny_port u_port0 (.clk(clk), .in_d(n_a), .out_q(n_link0));
  INVx1_ASAP7_75t_R u_link (.A(n_link0), .Y(n_link1));
  tiny_port u_port1 (.clk(clk), .in_d(n_link1), .out_q(n_z));
  DFFHQNx1_ASAP7_75t_R reg_z (.CLK(clk), .D(n_z), .QN(z));
endmodule
