// Clock gate cell model

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK == 1'b0) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
