// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] released;

  // Sample the pin like data, so that both stages can become scan flops
  always_ff @(posedge clk) begin
    released <= {released[0], reset_n};
  end

  assign reset = ~released[1];

endmodule
