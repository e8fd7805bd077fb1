module tiny_port (clk, in_d, out_q);
  input clk;
  input in_d;
  output out_q;
  wire n_in;
  wire n_reg;
  wire n_1;
  wire n_2;
  wire n_3;
  BUFx2_ASAP7_75t_R u_in (.A(in_d), .Y(n_in));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n_in), .QN(n_reg));
  INVx1_ASAP7_75t_R u_inv1 (.A(n_reg), .Y(n_1));
  INVx1_ASAP7_75t_R u_inv2 (.A(n_1), .Y(n_2));
  INVx1_ASAP7_75t_R u_inv3 (.A(n_2), .Y(n_3));
  BUFx2_ASAP7_75t_R u_out (.A(n_3), .Y(out_q));
endmodule
