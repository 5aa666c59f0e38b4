// Detector constants

package map_pkg;

  // Lanes and groups
  localparam int LANES = 32;
  localparam int GROUP_LANES = 8;

  // Arithmetic widths
  localparam int SAMPLE_WIDTH = 7;
  localparam int LEVEL_WIDTH = 7;
  localparam int SHIFT_WIDTH = 3;
  localparam int HALF_WIDTH = 7;
  localparam int BRANCH_WIDTH = 9;
  localparam int METRIC_WIDTH = 8;
  localparam int STEP_WIDTH = 10;
  localparam int LLR_WIDTH = 10;
  localparam int MAGNITUDE_WIDTH = 9;
  localparam int OUTPUT_WIDTH = 6;

  // Window memory
  localparam int INDEX_WIDTH = 8;
  localparam int WORD_WIDTH = 256;
  localparam int SLICE_WIDTH = 32;
  localparam int ENTRY_WIDTH = 2 * SAMPLE_WIDTH + 2 * METRIC_WIDTH;

  // Read schedule
  localparam int LAST_INDEX = 255;
  localparam int FIRST_BEAT_READ = 238;
  localparam int LAST_READ = 15;

  // APB
  localparam int ADDRESS_WIDTH = 8;
  localparam int DATA_WIDTH = 32;

endpackage
