// Forward engine

module forward_engine import map_pkg::*; (
  input  logic                                clk,
  input  logic                                entry_clk,
  input  logic                                reset,
  input  logic                                test_enable,
  input  logic                                sample_load,
  input  logic [1:0][SAMPLE_WIDTH-1:0]        sample_in,
  input  logic                                step_request,
  input  logic                                start,
  input  logic [LEVEL_WIDTH-1:0]              level,
  output logic [1:0][SAMPLE_WIDTH-1:0]        sample,
  output logic [1:0][METRIC_WIDTH-1:0]        metric_before
);

  logic input_clk;
  logic engine_clk;
  logic step;

  // Gate the input register straight from the transfer
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (sample_load | reset),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  // Register the step one stage ahead of the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 1'b0;
    end else begin
      step <= step_request;
    end
  end

  // Gate the engine with the accepted step
  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (step | reset),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  for (genvar dimension = 0; dimension < 2; dimension++) begin : g_dimension
    logic signed [SAMPLE_WIDTH-1:0] held;
    logic signed [BRANCH_WIDTH-1:0] sample_wide;
    logic signed [BRANCH_WIDTH-1:0] level_wide;
    logic signed [BRANCH_WIDTH-1:0] branch_plus;
    logic signed [BRANCH_WIDTH-1:0] branch_minus;
    logic signed [METRIC_WIDTH-1:0] metric;
    logic signed [SAMPLE_WIDTH-1:0] sample_copy;
    logic signed [SAMPLE_WIDTH-1:0] entry_sample;
    logic signed [METRIC_WIDTH-1:0] entry_metric;
    logic signed [METRIC_WIDTH-1:0] stepped;
    logic signed [METRIC_WIDTH-1:0] next_metric;

    // Capture the sample
    always_ff @(posedge input_clk) begin
      held <= sample_in[dimension];
    end

    // Precompute branch metrics
    assign sample_wide = BRANCH_WIDTH'(held);
    assign level_wide = BRANCH_WIDTH'(level);

    // Advance the metric and the branch metrics together
    // The metric lags by one symbol, so it holds DA(k-1) next to the metrics of symbol k.
    always_ff @(posedge engine_clk) begin
      branch_plus <= sample_wide - level_wide;
      branch_minus <= -sample_wide - level_wide;
      metric <= next_metric;
      sample_copy <= held;
    end

    trellis_step u_step (
      .metric       (metric),
      .branch_plus  (branch_plus),
      .branch_minus (branch_minus),
      .next_metric  (stepped)
    );

    // Start each segment from zero
    assign next_metric = start ? '0 : stepped;

    // Register the bank entry beside the loop
    // The metric register then drives only local loads, so the long wire to the
    // write register in the channel never pulls it away from its loop.
    always_ff @(posedge entry_clk) begin
      entry_sample <= sample_copy;
      entry_metric <= metric;
    end

    assign sample[dimension] = entry_sample;
    assign metric_before[dimension] = entry_metric;
  end

endmodule
