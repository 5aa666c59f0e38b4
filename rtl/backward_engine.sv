// Backward engine

module backward_engine import map_pkg::*; (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,
  input  logic                          active_request,
  input  logic                          pass_start,
  input  logic [LEVEL_WIDTH-1:0]        level,
  input  logic [ENTRY_WIDTH-1:0]        entry,
  output logic [1:0][LLR_WIDTH-1:0]     llr
);

  logic active;
  logic engine_clk;

  // Register the read window one stage ahead of the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= active_request;
    end
  end

  // Gate the engine for the read window
  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  for (genvar dimension = 0; dimension < 2; dimension++) begin : g_dimension
    logic signed [SAMPLE_WIDTH-1:0] sample;
    logic signed [METRIC_WIDTH-1:0] stored_metric;
    logic signed [BRANCH_WIDTH-1:0] sample_wide;
    logic signed [BRANCH_WIDTH-1:0] level_wide;
    logic signed [BRANCH_WIDTH-1:0] branch_plus;
    logic signed [BRANCH_WIDTH-1:0] branch_minus;
    logic signed [METRIC_WIDTH-1:0] forward_metric;
    logic signed [METRIC_WIDTH-1:0] backward_metric;
    logic signed [METRIC_WIDTH-1:0] stepped;
    logic signed [METRIC_WIDTH-1:0] low_metric;
    logic signed [METRIC_WIDTH-1:0] high_metric;
    logic signed [BRANCH_WIDTH-1:0] plus_delayed;
    logic signed [BRANCH_WIDTH-1:0] minus_delayed;
    logic signed [LLR_WIDTH-1:0]    through_plus;
    logic signed [LLR_WIDTH-1:0]    through_minus;
    logic signed [LLR_WIDTH-1:0]    transition;

    // Unpack the word slice
    assign sample = entry[dimension * SAMPLE_WIDTH +: SAMPLE_WIDTH];
    assign stored_metric = entry[2 * SAMPLE_WIDTH + dimension * METRIC_WIDTH +: METRIC_WIDTH];

    // Precompute branch metrics
    assign sample_wide = BRANCH_WIDTH'(sample);
    assign level_wide = BRANCH_WIDTH'(level);

    // Advance the metric and the branch metrics together
    // The metric lags by one symbol, so it holds DB(k) next to the metrics of symbol k.
    always_ff @(posedge engine_clk) begin
      branch_plus <= sample_wide - level_wide;
      branch_minus <= -sample_wide - level_wide;
      forward_metric <= stored_metric;
      backward_metric <= pass_start ? '0 : stepped;
    end

    trellis_step u_step (
      .metric       (backward_metric),
      .branch_plus  (branch_plus),
      .branch_minus (branch_minus),
      .next_metric  (stepped)
    );

    // Order the two metrics
    always_ff @(posedge engine_clk) begin
      low_metric <= (forward_metric < backward_metric) ? forward_metric : backward_metric;
      high_metric <= (forward_metric < backward_metric) ? backward_metric : forward_metric;
      plus_delayed <= branch_plus;
      minus_delayed <= branch_minus;
    end

    // Form both candidates less the larger metric
    // Subtracting max(DA, DB) inside the first maximum turns DA + DB + g+ into min(DA, DB) + g+.
    always_ff @(posedge engine_clk) begin
      through_plus <= LLR_WIDTH'(plus_delayed) + LLR_WIDTH'(low_metric);
      through_minus <= LLR_WIDTH'(minus_delayed) - LLR_WIDTH'(high_metric);
    end

    // Select the transition LLR
    always_ff @(posedge engine_clk) begin
      transition <= (through_plus > through_minus) ? through_plus : through_minus;
    end

    assign llr[dimension] = transition;
  end

endmodule
