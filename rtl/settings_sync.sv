// Settings crossing

module settings_sync import map_pkg::*; #(
  parameter int LANE_COUNT = LANES
) (
  // APB side
  input  logic                         pclk,
  input  logic                         apb_reset,
  input  logic [LEVEL_WIDTH-1:0]       level_offset,
  input  logic [SHIFT_WIDTH-1:0]       output_shift,
  input  logic [LANE_COUNT-1:0]        lane_enable,
  input  logic                         register_write,
  input  logic                         clear_request,
  output logic                         update_pending,
  output logic                         framing_error_status,

  // Core side
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         framing_error,
  output logic                         copy_load,
  output logic [LEVEL_WIDTH-1:0]       copy_level,
  output logic [SHIFT_WIDTH-1:0]       copy_shift,
  output logic [LANE_COUNT-1:0]        copy_enable,
  output logic                         error_clear
);

  logic                        request;
  logic                        acknowledge;
  logic                        request_seen;
  logic                        acknowledge_seen;
  logic                        round_start;
  logic                        changed;
  logic                        in_flight;
  logic                        clear_waiting;
  logic [LEVEL_WIDTH-1:0]      held_level;
  logic [SHIFT_WIDTH-1:0]      held_shift;
  logic [LANE_COUNT-1:0]       held_enable;
  logic                        held_clear;

  // Synchronise the acknowledge
  sync_cell u_acknowledge_sync (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Start a round whenever the last one is acknowledged
  assign round_start = acknowledge_seen == request;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
      held_clear <= 1'b0;
    end else if (round_start) begin
      request <= ~request;
      held_clear <= clear_waiting;
    end
  end

  // Copy the registers into the held set
  // The held set has no reset, so that a reset never changes it while the core may be loading it.
  always_ff @(posedge pclk) begin
    if (round_start) begin
      held_level <= level_offset;
      held_shift <= output_shift;
      held_enable <= lane_enable;
    end
  end

  // Track writes that the core does not hold yet
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      changed <= 1'b1;
      in_flight <= 1'b0;
      clear_waiting <= 1'b0;
    end else if (round_start) begin
      changed <= register_write;
      in_flight <= changed;
      clear_waiting <= clear_request;
    end else begin
      changed <= changed | register_write;
      clear_waiting <= clear_waiting | clear_request;
    end
  end

  assign update_pending = changed | in_flight;

  // Synchronise the framing error level
  sync_cell u_error_sync (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (framing_error),
    .data_out (framing_error_status)
  );

  // Synchronise the request
  sync_cell u_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Load the held set on every request toggle
  assign copy_load = request_seen != acknowledge;
  assign error_clear = copy_load & held_clear;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      copy_level <= '0;
      copy_shift <= '0;
      copy_enable <= '0;
    end else if (copy_load) begin
      acknowledge <= request_seen;
      copy_level <= held_level;
      copy_shift <= held_shift;
      copy_enable <= held_enable;
    end
  end

endmodule
