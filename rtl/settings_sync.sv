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
  input  logic                         apb_reset_seen,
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
  logic [LEVEL_WIDTH+SHIFT_WIDTH+LANE_COUNT:0] held_last;
  logic [2:0]                  request_last;
  logic [1:0]                  load_delay;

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
    end else if (round_start) begin
      request <= ~request;
    end
  end

  // Copy the registers and the clear into the held set
  // The held set has no reset and changes only with the request toggle of a
  // round, so that it stays still while the core may be loading it, through
  // an APB reset too.
  always_ff @(posedge pclk) begin
    if (round_start & ~apb_reset) begin
      held_level <= level_offset;
      held_shift <= output_shift;
      held_enable <= lane_enable;
      held_clear <= clear_waiting;
    end
  end

  // Keep the last held set and request values for the check below
  always_ff @(posedge pclk) begin
    held_last <= {held_level, held_shift, held_enable, held_clear};
    request_last <= {request_last[1:0], request};
  end

  // Check that the held set moves only with its round's request toggle
  // The core may load a round's set until two pclk cycles after its toggle,
  // which the held set's timing exception relies on. A change seen here was
  // made on the edge before.
  always @(posedge pclk) begin
    if ({held_level, held_shift, held_enable, held_clear} !== held_last) begin
      held_still: assert (request !== request_last[0] && request_last[0] === request_last[1]
                          && request_last[1] === request_last[2]);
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
  // The APB reset, as the core sees it, empties the synchroniser as it sets
  // the request to 0 on the APB side.
  sync_cell u_request_sync (
    .clk      (clk),
    .reset    (apb_reset_seen),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Hold the load off for two cycles after a core reset
  // The request synchroniser keeps running through a core reset, so a round
  // could otherwise be loaded in the first cycle out of reset, and transfers
  // right after rst_n rises must be dropped.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[0], 1'b1};
    end
  end

  // Load the held set on every request toggle
  // Nothing is loaded while either side is in reset: the request and the held
  // set are valid only once the APB reset has acted and ended.
  assign copy_load = ~core_reset & load_delay[1] & ~apb_reset_seen & (request_seen != acknowledge);
  assign error_clear = copy_load & held_clear;

  // Acknowledge each load
  // A core reset leaves the acknowledge as it is, so that the APB side only
  // ever sees an acknowledge that comes from a load. The APB reset clears it
  // with the request.
  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      acknowledge <= 1'b0;
    end else if (copy_load) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      copy_level <= '0;
      copy_shift <= '0;
      copy_enable <= '0;
    end else if (copy_load) begin
      copy_level <= held_level;
      copy_shift <= held_shift;
      copy_enable <= held_enable;
    end
  end

endmodule
