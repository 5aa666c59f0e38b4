// Soft differential decoder

module diff_decoder import map_pkg::*; (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_enable,
  input  logic                           decode_request,
  input  logic                           beat,
  input  logic                           lane_enabled,
  input  logic [SHIFT_WIDTH-1:0]         shift,
  input  logic [HALF_WIDTH-1:0]          half,
  input  logic [1:0][LLR_WIDTH-1:0]      llr,
  output logic [1:0][OUTPUT_WIDTH-1:0]   llr_out
);

  localparam logic signed [LLR_WIDTH-1:0] OUTPUT_MAX = LLR_WIDTH'(2 ** (OUTPUT_WIDTH - 1) - 1);
  localparam logic signed [LLR_WIDTH-1:0] OUTPUT_MIN = -OUTPUT_MAX;

  logic decoding;
  logic decode_clk;
  logic output_clk;

  // Register the decode window one stage ahead of the decoder
  always_ff @(posedge clk) begin
    if (reset) begin
      decoding <= 1'b0;
    end else begin
      decoding <= decode_request;
    end
  end

  // Gate the decoder for the decode window
  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decoding | reset),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  // Gate the output stage on every beat
  // A disabled lane is clocked as well, because it must load 0.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat | reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  for (genvar dimension = 0; dimension < 2; dimension++) begin : g_dimension
    logic signed [LLR_WIDTH-1:0]    transition;
    logic [MAGNITUDE_WIDTH-1:0]     magnitude;
    logic                           negative;
    logic [MAGNITUDE_WIDTH-1:0]     previous_magnitude;
    logic                           previous_negative;
    logic [MAGNITUDE_WIDTH-1:0]     smaller;
    logic                           flip;
    logic signed [LLR_WIDTH-1:0]    smaller_wide;
    logic signed [LLR_WIDTH-1:0]    half_wide;
    logic signed [LLR_WIDTH-1:0]    rounded;
    logic signed [LLR_WIDTH-1:0]    shifted;
    logic [OUTPUT_WIDTH-1:0]        limited;

    assign transition = llr[dimension];

    // Split sign and magnitude of L(d)
    // Each L(d) meets its successor here, since the pass runs from symbol 255 down.
    always_ff @(posedge decode_clk) begin
      magnitude <= MAGNITUDE_WIDTH'(transition[LLR_WIDTH-1] ? -transition : transition);
      negative <= transition[LLR_WIDTH-1];
      previous_magnitude <= magnitude;
      previous_negative <= negative;
    end

    // Take the smaller magnitude and the sign product
    always_ff @(posedge decode_clk) begin
      smaller <= (magnitude < previous_magnitude) ? magnitude : previous_magnitude;
      flip <= negative ^ previous_negative;
    end

    // Apply the sign and add the rounding offset
    assign smaller_wide = LLR_WIDTH'(smaller);
    assign half_wide = LLR_WIDTH'(half);

    always_ff @(posedge decode_clk) begin
      rounded <= flip ? half_wide - smaller_wide : smaller_wide + half_wide;
    end

    // Shift and saturate to a symmetric range
    // The range stops at -31, since the sign-and-magnitude format of the FEC has no +32.
    assign shifted = rounded >>> shift;

    assign limited = (shifted > OUTPUT_MAX) ? OUTPUT_MAX[OUTPUT_WIDTH-1:0] : (shifted < OUTPUT_MIN) ? OUTPUT_MIN[OUTPUT_WIDTH-1:0] : shifted[OUTPUT_WIDTH-1:0];

    // Load the port register, 0 for a disabled lane
    always_ff @(posedge output_clk) begin
      if (reset) begin
        llr_out[dimension] <= '0;
      end else if (lane_enabled) begin
        llr_out[dimension] <= limited;
      end else begin
        llr_out[dimension] <= '0;
      end
    end
  end

endmodule
