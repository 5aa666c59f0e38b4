// Max-log-MAP detector

module map_detector #(
  parameter int LANES = map_pkg::LANES
) (
  // Core clock and reset
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Samples from carrier recovery
  input  logic                                       cr_valid,
  input  logic                                       cr_start,
  input  logic [map_pkg::SAMPLE_WIDTH*LANES-1:0]     cr_i,
  input  logic [map_pkg::SAMPLE_WIDTH*LANES-1:0]     cr_q,

  // LLRs to the FEC
  output logic                                       fec_valid,
  output logic                                       fec_start,
  output logic [map_pkg::OUTPUT_WIDTH*LANES-1:0]     fec_llr_i,
  output logic [map_pkg::OUTPUT_WIDTH*LANES-1:0]     fec_llr_q,

  // APB
  input  logic                                       pclk,
  input  logic                                       presetn,
  input  logic                                       psel,
  input  logic                                       penable,
  input  logic                                       pwrite,
  input  logic [map_pkg::ADDRESS_WIDTH-1:0]          paddr,
  input  logic [map_pkg::DATA_WIDTH-1:0]             pwdata,
  output logic [map_pkg::DATA_WIDTH-1:0]             prdata,
  output logic                                       pready,
  output logic                                       pslverr,

  // Scan
  input  logic                                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]                                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]                                scan_out
);

  import map_pkg::GROUP_LANES;
  import map_pkg::SAMPLE_WIDTH;
  import map_pkg::OUTPUT_WIDTH;
  import map_pkg::LEVEL_WIDTH;
  import map_pkg::SHIFT_WIDTH;
  import map_pkg::INDEX_WIDTH;

  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  // Stop elaboration for a lane count outside 24 to 32
  // A zero-size array fails elaboration in every tool, which needs no system task.
  if (LANES < 24 || LANES > 32) begin : g_lanes_out_of_range
    logic lanes_must_be_24_to_32 [0];
  end

  logic                        core_reset;
  logic                        apb_reset;
  logic                        apb_reset_seen;

  logic [LEVEL_WIDTH-1:0]      level_offset;
  logic [SHIFT_WIDTH-1:0]      output_shift;
  logic [LANES-1:0]            lane_enable;
  logic                        register_write;
  logic                        clear_request;
  logic                        update_pending;
  logic                        framing_error_status;

  logic                        copy_load;
  logic [LEVEL_WIDTH-1:0]      copy_level;
  logic [SHIFT_WIDTH-1:0]      copy_shift;
  logic [LANES-1:0]            copy_enable;
  logic                        error_clear;
  logic                        framing_error;

  logic                        accept;
  logic                        start_accept;
  logic                        snapshot_load;
  logic [INDEX_WIDTH-1:0]      write_index;
  logic                        write_bank;
  logic [LANES-1:0]            snapshot_enable;
  logic                        read_active;
  logic [INDEX_WIDTH-1:0]      read_address;
  logic                        read_bank;
  logic [LEVEL_WIDTH-1:0]      read_level;
  logic [SHIFT_WIDTH-1:0]      read_shift;
  logic [LANES-1:0]            read_enable;

  // Every group runs the same schedule, so group 0 alone drives the beat flags.
  // verilator lint_off UNUSEDSIGNAL
  logic [GROUPS-1:0]           beat_valid;
  logic [GROUPS-1:0]           beat_first;
  // verilator lint_on UNUSEDSIGNAL

  // Synchronise the resets
  reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  reset_sync u_apb_reset (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  // Synchronise the APB reset to the core clock
  // It holds the settings load off while the APB side is in reset.
  reset_sync u_apb_reset_seen (
    .clk     (clk),
    .reset_n (presetn),
    .reset   (apb_reset_seen)
  );

  apb_regs #(
    .LANE_COUNT (LANES)
  ) u_apb_regs (
    .pclk           (pclk),
    .reset          (apb_reset),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .level_offset   (level_offset),
    .output_shift   (output_shift),
    .lane_enable    (lane_enable),
    .register_write (register_write),
    .clear_request  (clear_request),
    .update_pending (update_pending),
    .framing_error  (framing_error_status)
  );

  settings_sync #(
    .LANE_COUNT (LANES)
  ) u_settings_sync (
    .pclk                 (pclk),
    .apb_reset            (apb_reset),
    .level_offset         (level_offset),
    .output_shift         (output_shift),
    .lane_enable          (lane_enable),
    .register_write       (register_write),
    .clear_request        (clear_request),
    .update_pending       (update_pending),
    .framing_error_status (framing_error_status),
    .clk                  (clk),
    .core_reset           (core_reset),
    .apb_reset_seen       (apb_reset_seen),
    .framing_error        (framing_error),
    .copy_load            (copy_load),
    .copy_level           (copy_level),
    .copy_shift           (copy_shift),
    .copy_enable          (copy_enable),
    .error_clear          (error_clear)
  );

  segment_ctrl #(
    .LANE_COUNT (LANES)
  ) u_segment_ctrl (
    .clk             (clk),
    .reset           (core_reset),
    .cr_valid        (cr_valid),
    .cr_start        (cr_start),
    .copy_load       (copy_load),
    .copy_level      (copy_level),
    .copy_shift      (copy_shift),
    .copy_enable     (copy_enable),
    .error_clear     (error_clear),
    .accept          (accept),
    .start_accept    (start_accept),
    .snapshot_load   (snapshot_load),
    .write_index     (write_index),
    .write_bank      (write_bank),
    .snapshot_enable (snapshot_enable),
    .read_active     (read_active),
    .read_address    (read_address),
    .read_bank       (read_bank),
    .read_level      (read_level),
    .read_shift      (read_shift),
    .read_enable     (read_enable),
    .framing_error   (framing_error)
  );

  // Build the lane groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_LANES;
    localparam int COUNT = (LANES - FIRST < GROUP_LANES) ? LANES - FIRST : GROUP_LANES;

    lane_group #(
      .LANE_COUNT (COUNT)
    ) u_lane_group (
      .clk             (clk),
      .reset           (core_reset),
      .test_enable     (scan_en),
      .cr_valid        (cr_valid),
      .cr_start        (cr_start),
      .cr_i            (cr_i[FIRST * SAMPLE_WIDTH +: COUNT * SAMPLE_WIDTH]),
      .cr_q            (cr_q[FIRST * SAMPLE_WIDTH +: COUNT * SAMPLE_WIDTH]),
      .accept          (accept),
      .start_accept    (start_accept),
      .snapshot_load   (snapshot_load),
      .write_index     (write_index),
      .write_bank      (write_bank),
      .copy_level      (copy_level),
      .copy_enable     (copy_enable[FIRST +: COUNT]),
      .snapshot_enable (snapshot_enable[FIRST +: COUNT]),
      .read_active     (read_active),
      .read_address    (read_address),
      .read_bank       (read_bank),
      .read_level      (read_level),
      .read_shift      (read_shift),
      .read_enable     (read_enable[FIRST +: COUNT]),
      .fec_llr_i       (fec_llr_i[FIRST * OUTPUT_WIDTH +: COUNT * OUTPUT_WIDTH]),
      .fec_llr_q       (fec_llr_q[FIRST * OUTPUT_WIDTH +: COUNT * OUTPUT_WIDTH]),
      .beat_valid      (beat_valid[group]),
      .beat_first      (beat_first[group])
    );
  end

  // Register the beat flags at the port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fec_valid <= 1'b0;
      fec_start <= 1'b0;
    end else begin
      fec_valid <= beat_valid[0];
      fec_start <= beat_first[0];
    end
  end

  // Tie the chain outputs low until the flow stitches the chains
  assign scan_out = '0;

endmodule
