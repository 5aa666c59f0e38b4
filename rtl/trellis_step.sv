// Trellis step

module trellis_step import map_pkg::*; (
  input  logic signed [METRIC_WIDTH-1:0] metric,
  input  logic signed [BRANCH_WIDTH-1:0] branch_plus,
  input  logic signed [BRANCH_WIDTH-1:0] branch_minus,
  output logic signed [METRIC_WIDTH-1:0] next_metric
);

  localparam logic signed [STEP_WIDTH-1:0] METRIC_MAX = STEP_WIDTH'(2 ** (METRIC_WIDTH - 1) - 1);

  logic signed [STEP_WIDTH-1:0]   plus_sum;
  logic signed [STEP_WIDTH-1:0]   plus_state;
  logic signed [BRANCH_WIDTH-1:0] metric_wide;
  logic signed [BRANCH_WIDTH-1:0] minus_state;
  logic signed [STEP_WIDTH-1:0]   difference;

  // Extend the plus path and clip at zero
  assign plus_sum = STEP_WIDTH'(metric) + STEP_WIDTH'(branch_plus);
  assign plus_state = plus_sum[STEP_WIDTH-1] ? '0 : plus_sum;

  // Take the larger of metric and minus branch
  assign metric_wide = BRANCH_WIDTH'(metric);
  assign minus_state = (metric_wide > branch_minus) ? metric_wide : branch_minus;

  // Subtract and saturate
  // The difference never falls below -127, so only the upper bound can act.
  assign difference = plus_state - STEP_WIDTH'(minus_state);
  assign next_metric = (difference > METRIC_MAX) ? METRIC_MAX[METRIC_WIDTH-1:0] : difference[METRIC_WIDTH-1:0];

endmodule
