// Segment controller

module segment_ctrl import map_pkg::*; #(
  parameter int LANE_COUNT = LANES
) (
  input  logic                         clk,
  input  logic                         reset,

  // Transfer at the pins
  input  logic                         cr_valid,
  input  logic                         cr_start,

  // Core copy of the settings
  input  logic                         copy_load,
  input  logic [LEVEL_WIDTH-1:0]       copy_level,
  input  logic [SHIFT_WIDTH-1:0]       copy_shift,
  input  logic [LANE_COUNT-1:0]        copy_enable,
  input  logic                         error_clear,

  // Write control of the same cycle
  output logic                         accept,
  output logic                         start_accept,
  output logic                         snapshot_load,
  output logic [INDEX_WIDTH-1:0]       write_index,
  output logic                         write_bank,
  output logic [LANE_COUNT-1:0]        snapshot_enable,

  // Read schedule and the snapshot of the bank being read
  output logic                         read_active,
  output logic [INDEX_WIDTH-1:0]       read_address,
  output logic                         read_bank,
  output logic [LEVEL_WIDTH-1:0]       read_level,
  output logic [SHIFT_WIDTH-1:0]       read_shift,
  output logic [LANE_COUNT-1:0]        read_enable,

  output logic                         framing_error
);

  // Cycles between completion and the read of index 255, which sets OUT_DELAY
  localparam int READ_WAIT = 2;

  logic                        ready;
  logic                        open;
  logic [INDEX_WIDTH-1:0]      index;
  logic                        transfer;
  logic                        complete;
  logic                        framing_event;
  logic [READ_WAIT-1:0]        read_wait;
  logic [LEVEL_WIDTH-1:0]      snapshot_level;
  logic [SHIFT_WIDTH-1:0]      snapshot_shift;

  // Hold transfers off until the first settings round after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (copy_load) begin
      ready <= 1'b1;
    end
  end

  // Classify the transfer
  assign transfer = cr_valid & ready;
  assign start_accept = transfer & cr_start;
  assign accept = transfer & (cr_start | open);
  assign framing_event = transfer & (cr_start ? open : ~open);
  assign snapshot_load = start_accept;
  assign write_index = cr_start ? '0 : index;
  assign complete = accept & ~cr_start & (index == INDEX_WIDTH'(LAST_INDEX));

  // Count symbols and alternate banks
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      index <= '0;
      write_bank <= 1'b0;
    end else begin
      if (accept) begin
        open <= ~complete;
        index <= write_index + 1'b1;
      end
      if (complete) begin
        write_bank <= ~write_bank;
      end
    end
  end

  // Take the settings snapshot at each accepted start
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_level <= '0;
      snapshot_shift <= '0;
      snapshot_enable <= '0;
    end else if (snapshot_load) begin
      snapshot_level <= copy_level;
      snapshot_shift <= copy_shift;
      snapshot_enable <= copy_enable;
    end
  end

  // Hand the snapshot to the read side with the completed bank
  always_ff @(posedge clk) begin
    if (reset) begin
      read_level <= '0;
      read_shift <= '0;
      read_enable <= '0;
      read_bank <= 1'b0;
    end else if (complete) begin
      read_level <= snapshot_level;
      read_shift <= snapshot_shift;
      read_enable <= snapshot_enable;
      read_bank <= write_bank;
    end
  end

  // Schedule the reverse read
  // The wait places the first beat exactly OUT_DELAY cycles after the index-255 transfer.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_wait <= '0;
      read_active <= 1'b0;
      read_address <= '0;
    end else begin
      read_wait <= {read_wait[READ_WAIT-2:0], complete};
      if (read_wait[READ_WAIT-1]) begin
        read_active <= 1'b1;
        read_address <= INDEX_WIDTH'(LAST_INDEX);
      end else if (read_active) begin
        read_active <= read_address != INDEX_WIDTH'(LAST_READ);
        read_address <= read_address - 1'b1;
      end
    end
  end

  // Keep the framing error until cleared
  // An event in the same cycle as a clear wins, so no error is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_error <= 1'b0;
    end else if (framing_event) begin
      framing_error <= 1'b1;
    end else if (error_clear) begin
      framing_error <= 1'b0;
    end
  end

endmodule
