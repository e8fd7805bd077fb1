// Registered synchronous reset of equal depth to every partition and top region.
module reset_distribution #(
  parameter int NUM_OUTPUTS = 11
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  output logic [NUM_OUTPUTS-1:0] rst_out_n
);

  // The trunk register sits in the centre of the spine and each output register
  // beside its partition or region, so no reset wire spans more than half the strip.
  logic trunk_n;

  always_ff @(posedge clk) begin
    trunk_n   <= rst_sync_n;
    rst_out_n <= {NUM_OUTPUTS{trunk_n}};
  end

endmodule
