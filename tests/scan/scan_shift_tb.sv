// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int LANES = 32;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   captured;
  logic [31:0]         pattern [CHAINS];
  logic [6*LANES-1:0]  fec_llr_i;
  logic [6*LANES-1:0]  fec_llr_q;
  logic                fec_valid;
  logic                fec_start;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  int                  cycles;

  map_detector dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cr_valid  (1'b0),
    .cr_start  (1'b0),
    .cr_i      ({7*LANES{1'b0}}),
    .cr_q      ({7*LANES{1'b0}}),
    .fec_valid (fec_valid),
    .fec_start (fec_start),
    .fec_llr_i (fec_llr_i),
    .fec_llr_q (fec_llr_q),
    .pclk      (pclk),
    .presetn   (1'b1),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (8'h00),
    .pwdata    (32'h0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run both clocks at 200 MHz
  always begin
    #2.5;
    clk = 1'b1;
    pclk = 1'b1;
    #2.5;
    clk = 1'b0;
    pclk = 1'b0;
  end

  // Step each chain's own pseudo-random sequence
  function automatic logic [31:0] next_pattern(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic apply_next();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = next_pattern(pattern[chain]);
      scan_in[chain] = pattern[chain][0];
    end
  endtask

  // Shift, printing what goes in and what comes out at every falling edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan: no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    apply_next();
    $display("scan: shifting %0d cycles with scan_en high", cycles);
    $display("shift 0 %b %b", scan_in, scan_out);
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      captured = scan_out;
      apply_next();
      $display("shift %0d %b %b", cycle, scan_in, captured);
      if (cycle % 200 == 0) begin
        $display("scan: %0d cycles shifted", cycle);
      end
    end
    $display("scan: finished");
    $finish;
  end

endmodule
