// Lane group

module lane_group import map_pkg::*; #(
  parameter int LANE_COUNT = GROUP_LANES
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_enable,

  // Transfer at the pins
  input  logic                                  cr_valid,
  input  logic                                  cr_start,
  input  logic [SAMPLE_WIDTH*LANE_COUNT-1:0]    cr_i,
  input  logic [SAMPLE_WIDTH*LANE_COUNT-1:0]    cr_q,

  // Write control of the same cycle
  input  logic                                  accept,
  input  logic                                  start_accept,
  input  logic                                  snapshot_load,
  input  logic [INDEX_WIDTH-1:0]                write_index,
  input  logic                                  write_bank,
  input  logic [LEVEL_WIDTH-1:0]                copy_level,
  input  logic [LANE_COUNT-1:0]                 copy_enable,
  input  logic [LANE_COUNT-1:0]                 snapshot_enable,

  // Read schedule and the snapshot of the bank being read
  input  logic                                  read_active,
  input  logic [INDEX_WIDTH-1:0]                read_address,
  input  logic                                  read_bank,
  input  logic [LEVEL_WIDTH-1:0]                read_level,
  input  logic [SHIFT_WIDTH-1:0]                read_shift,
  input  logic [LANE_COUNT-1:0]                 read_enable,

  // Output beats
  output logic [OUTPUT_WIDTH*LANE_COUNT-1:0]    fec_llr_i,
  output logic [OUTPUT_WIDTH*LANE_COUNT-1:0]    fec_llr_q,
  output logic                                  beat_valid,
  output logic                                  beat_first
);

  // Count read stages from the cycle that drives the bank pins
  localparam int CAPTURE_STAGE = 1;
  localparam int PASS_START_STAGE = 2;
  localparam int ENGINE_FIRST = 1;
  localparam int ENGINE_LAST = 4;
  localparam int DECODE_FIRST = 5;
  localparam int DECODE_LAST = 7;
  localparam int BEAT_STAGE = 9;

  logic                         write_valid;
  logic                         write_start;
  logic [INDEX_WIDTH-1:0]       write_address;
  logic                         write_target;
  logic                         entry_valid;
  logic [INDEX_WIDTH-1:0]       entry_address;
  logic                         entry_target;
  logic                         store_valid;
  logic [INDEX_WIDTH-1:0]       store_address;
  logic                         store_target;
  logic [LEVEL_WIDTH-1:0]       write_level;

  logic                         read_valid_next;
  logic                         read_pass_start_next;
  logic                         read_beat_next;
  logic                         read_beat_first_next;
  logic [INDEX_WIDTH-1:0]       read_address_next;
  logic                         read_target;

  logic [DECODE_LAST:0]         read_valid;
  logic [PASS_START_STAGE:0]    read_pass_start;
  logic [BEAT_STAGE:0]          read_beat;
  logic [BEAT_STAGE:0]          read_beat_first;
  logic [CAPTURE_STAGE:0]       read_source;

  logic [LEVEL_WIDTH-1:0]       group_read_level;
  logic [SHIFT_WIDTH-1:0]       group_read_shift;
  logic [HALF_WIDTH-1:0]        group_read_half;

  logic [1:0]                   bank_chip_enable;
  logic [1:0]                   bank_write_enable;
  logic [1:0][INDEX_WIDTH-1:0]  bank_address;
  logic [1:0][WORD_WIDTH-1:0]   bank_read_data;
  logic [WORD_WIDTH-1:0]        write_data;

  logic                         entry_clk;
  logic                         write_clk;
  logic                         capture_clk;

  logic [LANE_COUNT-1:0][ENTRY_WIDTH-1:0] write_entry;
  logic [LANE_COUNT-1:0][ENTRY_WIDTH-1:0] next_entry;
  logic [LANE_COUNT-1:0][ENTRY_WIDTH-1:0] capture_entry;

  // Copy the write control of the transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_start <= 1'b0;
      entry_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      write_valid <= accept;
      write_start <= start_accept;
      entry_valid <= write_valid;
      store_valid <= entry_valid;
    end
  end

  // Delay the bank write by the forward step
  always_ff @(posedge clk) begin
    write_address <= write_index;
    write_target <= write_bank;
    entry_address <= write_address;
    entry_target <= write_target;
    store_address <= entry_address;
    store_target <= entry_target;
  end

  // Take the level of a new segment with its snapshot
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      write_level <= copy_level;
    end
  end

  // Copy the read schedule
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_next <= 1'b0;
      read_pass_start_next <= 1'b0;
      read_beat_next <= 1'b0;
      read_beat_first_next <= 1'b0;
    end else begin
      read_valid_next <= read_active;
      read_pass_start_next <= read_active && read_address == INDEX_WIDTH'(LAST_INDEX);
      read_beat_next <= read_active && read_address <= INDEX_WIDTH'(FIRST_BEAT_READ);
      read_beat_first_next <= read_active && read_address == INDEX_WIDTH'(FIRST_BEAT_READ);
    end
  end

  always_ff @(posedge clk) begin
    read_address_next <= read_address;
    read_target <= read_bank;
  end

  // Copy the read settings
  always_ff @(posedge clk) begin
    group_read_level <= read_level;
    group_read_shift <= read_shift;
    group_read_half <= HALF_WIDTH'((8'd1 << read_shift) >> 1);
  end

  // Drive the bank pins
  // Writes and reads never meet in one bank, since a segment is read only after it completes.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = store_valid && store_target == 1'(bank);
    assign bank_read = read_valid_next && read_target == 1'(bank);

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_chip_enable[bank] <= 1'b0;
        bank_write_enable[bank] <= 1'b0;
        bank_address[bank] <= '0;
      end else begin
        bank_chip_enable[bank] <= bank_write | bank_read;
        bank_write_enable[bank] <= bank_write;
        bank_address[bank] <= bank_write ? store_address : read_address_next;
      end
    end

    window_sram u_bank (
      .clk          (clk),
      .chip_enable  (bank_chip_enable[bank]),
      .write_enable (bank_write_enable[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // Advance the read pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      read_pass_start <= '0;
      read_beat <= '0;
      read_beat_first <= '0;
    end else begin
      read_valid <= {read_valid[DECODE_LAST-1:0], read_valid_next};
      read_pass_start <= {read_pass_start[PASS_START_STAGE-1:0], read_pass_start_next};
      read_beat <= {read_beat[BEAT_STAGE-1:0], read_beat_next};
      read_beat_first <= {read_beat_first[BEAT_STAGE-1:0], read_beat_first_next};
    end
  end

  always_ff @(posedge clk) begin
    read_source <= {read_source[CAPTURE_STAGE-1:0], read_target};
  end

  // Gate the lanes' entry registers one stage ahead of the write register
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  // Gate the write register by the bank access
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= next_entry;
  end

  // Gate the capture register by the read cycle
  // The idle bank drives X, so the capture loads only from the bank that was read.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid[CAPTURE_STAGE] | reset),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      capture_entry[lane] <= read_source[CAPTURE_STAGE] ? bank_read_data[1][lane * SLICE_WIDTH +: ENTRY_WIDTH] : bank_read_data[0][lane * SLICE_WIDTH +: ENTRY_WIDTH];
    end
  end

  // Assemble the bank word, with spare bits and absent lanes at 0
  always_comb begin
    write_data = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      write_data[lane * SLICE_WIDTH +: ENTRY_WIDTH] = write_entry[lane];
    end
  end

  // Build the lanes
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic                               lane_enable_now;
    logic [1:0][SAMPLE_WIDTH-1:0]       sample;
    logic [1:0][METRIC_WIDTH-1:0]       metric_before;
    logic [1:0][LLR_WIDTH-1:0]          llr;
    logic [1:0][OUTPUT_WIDTH-1:0]       llr_out;

    // Pick the enable that the snapshot takes on a start
    assign lane_enable_now = cr_start ? copy_enable[lane] : snapshot_enable[lane];

    forward_engine u_forward (
      .clk           (clk),
      .entry_clk     (entry_clk),
      .reset         (reset),
      .test_enable   (test_enable),
      .sample_load   (cr_valid & lane_enable_now),
      .sample_in     ({cr_q[lane * SAMPLE_WIDTH +: SAMPLE_WIDTH], cr_i[lane * SAMPLE_WIDTH +: SAMPLE_WIDTH]}),
      .step_request  (accept & lane_enable_now),
      .start         (write_start),
      .level         (write_level),
      .sample        (sample),
      .metric_before (metric_before)
    );

    assign next_entry[lane] = {metric_before[1], metric_before[0], sample[1], sample[0]};

    backward_engine u_backward (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (test_enable),
      .active_request ((|read_valid[ENGINE_LAST:ENGINE_FIRST]) & read_enable[lane]),
      .pass_start     (read_pass_start[PASS_START_STAGE]),
      .level          (group_read_level),
      .entry          (capture_entry[lane]),
      .llr            (llr)
    );

    diff_decoder u_decoder (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (test_enable),
      .decode_request ((|read_valid[DECODE_LAST:DECODE_FIRST]) & read_enable[lane]),
      .beat           (read_beat[BEAT_STAGE]),
      .lane_enabled   (read_enable[lane]),
      .shift          (group_read_shift),
      .half           (group_read_half),
      .llr            (llr),
      .llr_out        (llr_out)
    );

    assign fec_llr_i[lane * OUTPUT_WIDTH +: OUTPUT_WIDTH] = llr_out[0];
    assign fec_llr_q[lane * OUTPUT_WIDTH +: OUTPUT_WIDTH] = llr_out[1];
  end

  assign beat_valid = read_beat[BEAT_STAGE];
  assign beat_first = read_beat_first[BEAT_STAGE];

endmodule
