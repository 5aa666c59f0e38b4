// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam int LANES = 32;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 150;
  localparam int SEGMENT_LENGTH = 256;
  localparam int SEGMENT_BEATS = 224;
  localparam int DRAIN_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  localparam logic [7:0] LEVEL_OFFSET_ADDRESS = 8'h00;
  localparam logic [7:0] OUTPUT_SHIFT_ADDRESS = 8'h04;
  localparam logic [7:0] LANE_ENABLE_ADDRESS = 8'h08;
  localparam logic [7:0] STATUS_ADDRESS = 8'h0C;
  localparam logic [7:0] UNMAPPED_ADDRESS = 8'h10;

  logic                 clk = 1'b0;
  logic                 pclk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 presetn = 1'b0;

  logic                 cr_valid = 1'b0;
  logic                 cr_start = 1'b0;
  logic [7*LANES-1:0]   cr_i = '0;
  logic [7*LANES-1:0]   cr_q = '0;
  logic                 fec_valid;
  logic                 fec_start;
  logic [6*LANES-1:0]   fec_llr_i;
  logic [6*LANES-1:0]   fec_llr_q;

  logic                 psel = 1'b0;
  logic                 penable = 1'b0;
  logic                 pwrite = 1'b0;
  logic [7:0]           paddr = '0;
  logic [31:0]          pwdata = '0;
  logic [31:0]          prdata;
  logic                 pready;
  logic                 pslverr;

  logic                 scan_en = 1'b0;
  logic [16:0]          scan_in = '0;
  logic [16:0]          scan_out;

  logic                 core_checking = 1'b0;
  logic                 apb_checking = 1'b0;
  logic                 core_first = 1'b1;
  logic                 apb_first = 1'b1;
  logic                 core_done = 1'b0;
  logic                 apb_done = 1'b0;

  int                   core_cycles = 0;
  int                   apb_cycles = 0;
  int                   unknown_count = 0;
  int                   nonzero_count = 0;
  int                   beat_count = 0;
  int                   start_count = 0;
  int                   read_mismatches = 0;
  int                   reads = 0;
  int                   writes = 0;

  map_detector dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cr_valid  (cr_valid),
    .cr_start  (cr_start),
    .cr_i      (cr_i),
    .cr_q      (cr_q),
    .fec_valid (fec_valid),
    .fec_start (fec_start),
    .fec_llr_i (fec_llr_i),
    .fec_llr_q (fec_llr_q),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run the clocks
  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  // Start pclk out of phase with clk, since the two are asynchronous
  initial begin
    #1.3;
    forever #2.0 pclk = ~pclk;
  end

  // Report an unknown output
  task automatic unknown(input string name, input string clock_name, input int cycle);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("fourstate: %s is unknown in %s cycle %0d after reset (%0.3f ns)", name, clock_name, cycle, $realtime);
    end
  endtask

  // Check the clk outputs every cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      if ((^fec_valid) === 1'bx) unknown("fec_valid", "clk", core_cycles);
      if ((^fec_start) === 1'bx) unknown("fec_start", "clk", core_cycles);
      if ((^fec_llr_i) === 1'bx) unknown("fec_llr_i", "clk", core_cycles);
      if ((^fec_llr_q) === 1'bx) unknown("fec_llr_q", "clk", core_cycles);
      if (core_first && {fec_valid, fec_start, fec_llr_i, fec_llr_q} !== '0) begin
        nonzero_count++;
        $display("fourstate: clk outputs are not 0 in the first cycle after reset");
      end
      core_first = 1'b0;
      if (fec_valid === 1'b1) beat_count++;
      if (fec_start === 1'b1) start_count++;
    end
  end

  // Check the pclk outputs every cycle
  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_cycles++;
      if ((^pready) === 1'bx) unknown("pready", "pclk", apb_cycles);
      if ((^pslverr) === 1'bx) unknown("pslverr", "pclk", apb_cycles);
      if ((^prdata) === 1'bx) unknown("prdata", "pclk", apb_cycles);
      if (apb_first && {pready, pslverr, prdata} !== '0) begin
        nonzero_count++;
        $display("fourstate: pclk outputs are not 0 in the first cycle after reset");
      end
      apb_first = 1'b0;
    end
  end

  // Toggle the lane data in every cycle, valid or not
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      cr_i[7*lane +: 7] <= 7'($urandom);
      cr_q[7*lane +: 7] <= 7'($urandom);
    end
  end

  // Drive the core: reset, idle, one segment, drain
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("fourstate: rst_n released after %0d clk cycles at %0.3f ns", RESET_CYCLES, $realtime);
    @(posedge clk);
    core_checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("fourstate: sending one segment of %0d transfers", SEGMENT_LENGTH);
    for (int index = 0; index < SEGMENT_LENGTH; index++) begin
      cr_valid = 1'b1;
      cr_start = index == 0;
      @(negedge clk);
    end
    cr_valid = 1'b0;
    cr_start = 1'b0;

    repeat (DRAIN_CYCLES) @(negedge clk);
    core_done = 1'b1;
  end

  // Run one APB access from a falling pclk edge to the falling edge after it ends
  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) @(negedge pclk);
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    if (write) writes++;
    else reads++;
  endtask

  task automatic apb_expect(input logic [7:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, '0, value, error);
    if (value !== expected || error !== expected_error) begin
      read_mismatches++;
      $display("fourstate: read of 0x%02h gave %h with pslverr %b, expected %h with %b",
               address, value, error, expected, expected_error);
    end
  endtask

  // Drive the APB side: reset, an access in the first cycle after it, writes and reads
  initial begin
    logic [31:0] value;
    logic        error;

    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    fork
      begin
        @(posedge pclk);
        apb_checking = 1'b1;
      end
    join_none
    $display("fourstate: presetn released after %0d pclk cycles at %0.3f ns", RESET_CYCLES, $realtime);

    // Read STATUS from the first cycle after the reset
    apb_access(1'b0, STATUS_ADDRESS, '0, value, error);
    $display("fourstate: first STATUS read gave %h", value);

    // Write and read back every register
    apb_access(1'b1, LEVEL_OFFSET_ADDRESS, 32'h0000_0020, value, error);
    apb_access(1'b1, OUTPUT_SHIFT_ADDRESS, 32'h0000_0002, value, error);
    apb_access(1'b1, LANE_ENABLE_ADDRESS, 32'hFFFF_FFFE, value, error);
    apb_expect(LEVEL_OFFSET_ADDRESS, 32'h0000_0020, 1'b0);
    apb_expect(OUTPUT_SHIFT_ADDRESS, 32'h0000_0002, 1'b0);
    apb_expect(LANE_ENABLE_ADDRESS, 32'hFFFF_FFFE, 1'b0);
    apb_expect(UNMAPPED_ADDRESS, 32'h0000_0000, 1'b1);
    apb_access(1'b1, STATUS_ADDRESS, 32'h0000_0002, value, error);

    // Read STATUS while the segment passes
    while (!core_done) begin
      repeat (8) @(negedge pclk);
      apb_access(1'b0, STATUS_ADDRESS, '0, value, error);
    end
    apb_done = 1'b1;
  end

  // Summarise when both sides are done
  initial begin
    wait (core_done && apb_done);
    repeat (4) @(negedge pclk);
    $display("fourstate: summary clk_cycles=%0d pclk_cycles=%0d unknown=%0d nonzero_after_reset=%0d beats=%0d starts=%0d reads=%0d writes=%0d read_mismatches=%0d",
             core_cycles, apb_cycles, unknown_count, nonzero_count, beat_count, start_count, reads, writes, read_mismatches);
    $display("fourstate: finished");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("fourstate: watchdog expired at %0.3f ns", $realtime);
    $finish;
  end

endmodule
