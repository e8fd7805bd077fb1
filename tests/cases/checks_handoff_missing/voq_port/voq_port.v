module voq_port (clk, port_valid, port_ready);
  input clk;
  input port_valid;
  output port_ready;
  wire ready_n;
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(port_valid), .QN(ready_n));
  INVx1_ASAP7_75t_R ready_inv (.A(ready_n), .Y(port_ready));
endmodule
