// map_detector clock-gating testbench

`timescale 1ns/1ps

// Gate pulse record
package gate_record_pkg;

  localparam int LANES = 32;
  localparam int GROUP_LANES = 8;
  localparam int GROUPS = LANES / GROUP_LANES;

  // Per-lane gates first, then per-group gates
  localparam int INPUT = 0;
  localparam int FORWARD = 1;
  localparam int BACKWARD = 2;
  localparam int DECODE = 3;
  localparam int OUTPUT = 4;
  localparam int ENTRY = 5;
  localparam int WRITE = 6;
  localparam int CAPTURE = 7;
  localparam int KINDS = 8;
  localparam int LANE_GATES = ENTRY * LANES;
  localparam int GATES = LANE_GATES + (KINDS - ENTRY) * GROUPS;

  // Mark taken slots by path, since strings start empty even from a random start.
  bit pulsed [GATES];
  string owner [GATES];
  string strays [$];

  function automatic int find(input string text, input string key);
    for (int at = 0; at + key.len() <= text.len(); at++)
      if (text.substr(at, at + key.len() - 1) == key)
        return at;
    return -1;
  endfunction

  // Read the index that follows key, or -1
  function automatic int index_after(input string text, input string key);
    int at;
    int value;
    at = find(text, key);
    if (at < 0)
      return -1;
    value = 0;
    at += key.len();
    while (at < text.len() && text.getc(at) >= "0" && text.getc(at) <= "9") begin
      value = 10 * value + int'(text.getc(at) - "0");
      at++;
    end
    return value;
  endfunction

  function automatic int slot_of(input int kind, input int index);
    return (kind < ENTRY) ? kind * LANES + index : LANE_GATES + (kind - ENTRY) * GROUPS + index;
  endfunction

  function automatic int kind_of(input string path);
    if (find(path, "u_input_gate") >= 0) return INPUT;
    if (find(path, "u_forward.u_engine_gate") >= 0) return FORWARD;
    if (find(path, "u_backward.u_engine_gate") >= 0) return BACKWARD;
    if (find(path, "u_decode_gate") >= 0) return DECODE;
    if (find(path, "u_output_gate") >= 0) return OUTPUT;
    if (find(path, "u_entry_gate") >= 0) return ENTRY;
    if (find(path, "u_write_gate") >= 0) return WRITE;
    if (find(path, "u_capture_gate") >= 0) return CAPTURE;
    return -1;
  endfunction

  // Map a gate's instance path to its slot
  // The path is parsed as text because the mutants check runs a flattened netlist,
  // where each gate keeps its full RTL path as one escaped name.
  function automatic int enroll(input string path);
    int kind;
    int group;
    int lane;
    int slot;
    kind = kind_of(path);
    group = index_after(path, "g_group[");
    lane = index_after(path, "g_lane[");
    if (kind < 0 || group < 0 || group >= GROUPS || (kind < ENTRY && (lane < 0 || lane >= GROUP_LANES))) begin
      strays.push_back(path);
      return -1;
    end
    slot = slot_of(kind, (kind < ENTRY) ? group * GROUP_LANES + lane : group);
    if (owner[slot] != "") begin
      strays.push_back(path);
      return -1;
    end
    owner[slot] = path;
    return slot;
  endfunction

endpackage

// Gate probe, bound into every clock-gate cell
module gate_probe (
  input logic gated_clock
);

  int slot = -1;

  initial slot = gate_record_pkg::enroll($sformatf("%m"));

  always @(posedge gated_clock)
    if (slot >= 0)
      gate_record_pkg::pulsed[slot] = 1'b1;

endmodule

bind ICGx1_ASAP7_75t_L gate_probe probe (.gated_clock(GCLK));

// Read level record
package read_level_pkg;

  localparam int GROUPS = gate_record_pkg::GROUPS;

  bit hierarchy = 1'b0;
  bit bound [GROUPS] = '{default: 1'b0};
  int strays = 0;
  longint checked [GROUPS] = '{default: 0};
  longint changes [GROUPS] = '{default: 0};
  longint violations = 0;

  function automatic int enroll(input string path);
    int group;
    group = gate_record_pkg::index_after(path, "g_group[");
    if (group < 0 || group >= GROUPS || bound[group]) begin
      strays++;
      return -1;
    end
    bound[group] = 1'b1;
    return group;
  endfunction

endpackage

// Read level check, bound into every lane group
module read_level_check #(
  parameter int VALID_WIDTH = 8,
  parameter int LEVEL_WIDTH = 7
) (
  input logic                   clk,
  input logic                   reset,
  input logic [VALID_WIDTH-1:0] read_valid,
  input logic [LEVEL_WIDTH-1:0] level
);

  int group = -1;
  longint cycle = 0;
  bit reset_seen = 1'b0;
  logic [VALID_WIDTH-1:0] valid_before = '0;
  logic [LEVEL_WIDTH-1:0] level_before = '0;

  initial group = read_level_pkg::enroll($sformatf("%m"));

  // Hold the level while the read pipeline holds a symbol
  // Nothing is judged before the first reset, because the design starts from random flop values.
  always @(posedge clk) begin
    cycle++;
    if (reset)
      reset_seen = 1'b1;
    if (group >= 0 && reset_seen && !reset) begin
      if (read_valid != '0 || valid_before != '0) begin
        read_level_pkg::checked[group]++;
        if (level != level_before) begin
          read_level_pkg::violations++;
          $error("group %0d, cycle %0d: group_read_level changed from %0d to %0d inside a read pass (read_valid %b, %b the cycle before)",
                 group, cycle, level_before, level, read_valid, valid_before);
        end
      end else if (level != level_before) begin
        read_level_pkg::changes[group]++;
      end
    end
    valid_before = read_valid;
    level_before = level;
  end

endmodule

bind lane_group read_level_check #(
  .VALID_WIDTH($bits(read_valid)),
  .LEVEL_WIDTH($bits(group_read_level))
) level_check (
  .clk(clk),
  .reset(reset),
  .read_valid(read_valid),
  .level(group_read_level)
);

// Hierarchy mark
// The mutants check runs a flattened netlist with no lane_group or segment_ctrl inside,
// so the read level check is required only where this mark shows the RTL hierarchy.
module hierarchy_mark;

  initial read_level_pkg::hierarchy = 1'b1;

endmodule

bind segment_ctrl hierarchy_mark mark ();

module map_detector_gating_tb;

  import gate_record_pkg::*;

  localparam int SEG_LEN = 256;
  localparam int BEATS = 224;
  localparam int OUT_DELAY = 32;
  localparam real PCLK_NS = 4.0;
  localparam int READY_CYCLES = 40;

  localparam logic [7:0] ADDR_LEVEL = 8'h00;
  localparam logic [6:0] LEVEL_RESET = 7'h18;
  localparam logic [7:0] ADDR_ENABLE = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cr_valid = 1'b0;
  logic cr_start = 1'b0;
  logic [7*LANES-1:0] cr_i = '0;
  logic [7*LANES-1:0] cr_q = '0;
  wire fec_valid;
  wire fec_start;
  wire [6*LANES-1:0] fec_llr_i;
  wire [6*LANES-1:0] fec_llr_q;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [7:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  map_detector dut (
    .clk(clk),
    .rst_n(rst_n),
    .cr_valid(cr_valid),
    .cr_start(cr_start),
    .cr_i(cr_i),
    .cr_q(cr_q),
    .fec_valid(fec_valid),
    .fec_start(fec_start),
    .fec_llr_i(fec_llr_i),
    .fec_llr_q(fec_llr_q),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "gating";
  int seed = 1;
  real clk_ns = 0.889;
  int unsigned rng = 32'd1;
  bit finished = 1'b0;

  // random numbers

  function automatic int unsigned random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  // reporting

  event never;

  task automatic fail(input string text);
    if (!finished) begin
      finished = 1'b1;
      $display("%s %0.3f ns: %s", test_name, $realtime, text);
      $display("BENCH FAIL %s", text);
      $finish;
    end
    @(never);
  endtask

  task automatic say(input string text);
    $display("%s %0.1f ns: %s", test_name, $realtime, text);
  endtask

  function automatic string gate_name(input int slot);
    string kinds [KINDS] = '{"input", "forward engine", "backward engine", "decoder", "output",
                             "entry", "write", "capture"};
    if (slot < LANE_GATES)
      return $sformatf("%s gate of lane %0d", kinds[slot / LANES], slot % LANES);
    return $sformatf("%s gate of group %0d", kinds[ENTRY + (slot - LANE_GATES) / GROUPS], (slot - LANE_GATES) % GROUPS);
  endfunction

  // stimulus queue

  typedef struct packed {
    logic reset;
    logic valid;
    logic start;
  } cr_item_t;

  cr_item_t cr_queue [$];

  task automatic push(input bit reset, input bit valid, input bit start);
    cr_item_t item;
    item.reset = reset;
    item.valid = valid;
    item.start = start;
    cr_queue.push_back(item);
  endtask

  task automatic push_idle(input int cycles);
    for (int n = 0; n < cycles; n++)
      push(1'b0, 1'b0, random_word() % 2);
  endtask

  task automatic push_segment(input bit alternate);
    for (int k = 0; k < SEG_LEN; k++) begin
      if (alternate)
        push_idle(1);
      push(1'b0, 1'b1, k == 0);
    end
  endtask

  task automatic wait_stimulus();
    while (cr_queue.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  // core model

  longint edge_count = 0;
  longint fall_edge = 0;
  longint rise_edge = -1;
  bit rst_low = 1'b1;
  bit judging = 1'b0;
  bit core_ready = 1'b0;
  bit seg_open = 1'b0;
  int seg_index = 0;
  logic [LANES-1:0] copy_mask = '1;
  logic [LANES-1:0] snapshot_mask = '0;
  bit snapshot_known = 1'b0;

  // accepted transfers and their lane masks, one entry per edge back
  bit [3:1] accepted_before = '0;
  logic [LANES-1:0] mask_before = '0;

  // read pass of the last completed segment
  longint read_from = -1;
  longint read_to = -1;
  logic [LANES-1:0] read_mask = '0;
  int read_pulses [2][LANES];
  int reads_checked = 0;

  // pulses seen from the rise of rst_n to the end of the internal reset
  int release_pulses [GATES] = '{default: 0};
  longint pulses_by_kind [KINDS] = '{default: 0};
  longint idle_edges = 0;
  longint transfers = 0;
  longint dropped = 0;

  task automatic expect_pulse(input int kind, input int index, input bit expected, input string rule);
    int slot;
    slot = slot_of(kind, index);
    if (expected && !pulsed[slot])
      fail($sformatf("edge %0d: %s stayed closed, expected a pulse (%s)", edge_count, gate_name(slot), rule));
    if (!expected && pulsed[slot])
      fail($sformatf("edge %0d: %s pulsed, expected none (%s)", edge_count, gate_name(slot), rule));
  endtask

  // Judge an edge in or just after a core reset
  // The internal reset asserts 2 to 3 edges after rst_n falls and ends 2 to 3 edges after it rises,
  // so every gate must pulse from the 4th edge after the fall to the 2nd edge after the rise.
  task automatic judge_reset_edge();
    longint since_rise;
    since_rise = edge_count - rise_edge + 1;
    if (rst_low && edge_count >= fall_edge + 3 || !rst_low && since_rise <= 2)
      for (int slot = 0; slot < GATES; slot++)
        if (!pulsed[slot])
          fail($sformatf("edge %0d: %s stayed closed in reset", edge_count, gate_name(slot)));
    if (!rst_low) begin
      if (cr_valid)
        fail("a transfer was driven before the internal reset ended");
      for (int slot = 0; slot < GATES; slot++)
        release_pulses[slot] += int'(pulsed[slot]);
    end
  endtask

  // Check that every gate closes as the internal reset ends, with nothing valid
  task automatic judge_release();
    for (int slot = 0; slot < GATES; slot++)
      if (release_pulses[slot] != release_pulses[0])
        fail($sformatf("%s pulsed %0d times after rst_n rose, the input gate of lane 0 %0d times",
                       gate_name(slot), release_pulses[slot], release_pulses[0]));
    if (release_pulses[0] < 2 || release_pulses[0] > 3)
      fail($sformatf("the gates pulsed %0d times after rst_n rose, expected 2 or 3", release_pulses[0]));
    say($sformatf("every gate closed together, %0d edges after rst_n rose", release_pulses[0]));
  endtask

  task automatic judge_function_edge();
    bit reading;
    logic [LANES-1:0] enable_now;
    bit known;

    // Take the lane enables of the transfer
    known = cr_start || snapshot_known;
    enable_now = cr_start ? copy_mask : snapshot_mask;
    reading = edge_count > read_from && edge_count <= read_to;

    for (int lane = 0; lane < LANES; lane++) begin
      if (!cr_valid || known)
        expect_pulse(INPUT, lane, cr_valid && enable_now[lane], "input register loads with valid data of an enabled lane");
      expect_pulse(FORWARD, lane, accepted_before[1] && mask_before[lane], "forward engine steps on an accepted transfer of an enabled lane");
      if (!(reading && read_mask[lane])) begin
        expect_pulse(BACKWARD, lane, 1'b0, "backward engine runs only in the read pass of an enabled lane");
        expect_pulse(DECODE, lane, 1'b0, "decoder runs only in the read pass of an enabled lane");
      end
      expect_pulse(OUTPUT, lane, fec_valid, "output stage loads on every beat");
      if (reading) begin
        read_pulses[0][lane] += int'(pulsed[slot_of(BACKWARD, lane)]);
        read_pulses[1][lane] += int'(pulsed[slot_of(DECODE, lane)]);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      expect_pulse(ENTRY, group, accepted_before[2], "entry register loads two edges after an accepted transfer");
      expect_pulse(WRITE, group, accepted_before[3], "write register loads three edges after an accepted transfer");
      if (!reading)
        expect_pulse(CAPTURE, group, 1'b0, "capture register loads only in a read pass");
    end
    if (!cr_valid && !fec_valid && !reading && accepted_before == '0)
      idle_edges++;

    // Close the read pass
    if (edge_count == read_to) begin
      for (int lane = 0; lane < LANES; lane++)
        if (read_mask[lane] && (read_pulses[0][lane] < BEATS || read_pulses[1][lane] < BEATS))
          fail($sformatf("lane %0d: backward engine pulsed %0d times and decoder %0d times in a read pass, expected at least %0d each",
                         lane, read_pulses[0][lane], read_pulses[1][lane], BEATS));
      reads_checked++;
    end
  endtask

  // Step the segment state of the interface specification
  task automatic step_model();
    bit accepted;
    logic [LANES-1:0] enable_now;
    enable_now = cr_start ? copy_mask : snapshot_mask;
    accepted = 1'b0;
    if (cr_valid) begin
      if (!core_ready)
        fail("a transfer was driven before the core was ready");
      transfers++;
      if (cr_start) begin
        accepted = 1'b1;
        seg_open = 1'b1;
        seg_index = 1;
        snapshot_mask = copy_mask;
        snapshot_known = 1'b1;
      end else if (seg_open) begin
        accepted = 1'b1;
        if (seg_index == SEG_LEN - 1) begin
          seg_open = 1'b0;
          read_from = edge_count;
          read_to = edge_count + OUT_DELAY + BEATS - 1;
          read_mask = snapshot_mask;
          for (int lane = 0; lane < LANES; lane++) begin
            read_pulses[0][lane] = 0;
            read_pulses[1][lane] = 0;
          end
        end
        seg_index++;
      end else begin
        dropped++;
      end
    end
    accepted_before = {accepted_before[2:1], accepted};
    mask_before = enable_now;
  endtask

  // Forget the core state when rst_n falls
  task automatic reset_model();
    seg_open = 1'b0;
    core_ready = 1'b0;
    snapshot_known = 1'b0;
    accepted_before = '0;
    read_from = -1;
    read_to = -1;
    release_pulses = '{default: 0};
  endtask

  // judge, then drive the next item
  always @(negedge clk) begin
    cr_item_t item;
    int queued;

    edge_count++;
    if (judging) begin
      for (int slot = 0; slot < GATES; slot++)
        if (pulsed[slot])
          pulses_by_kind[(slot < LANE_GATES) ? slot / LANES : ENTRY + (slot - LANE_GATES) / GROUPS]++;
      if (rst_low || edge_count - rise_edge + 1 <= 3)
        judge_reset_edge();
      else
        judge_function_edge();
      if (!rst_low && edge_count - rise_edge + 1 == 3)
        judge_release();
      if (!rst_low && edge_count - rise_edge + 1 > 3)
        step_model();
    end
    pulsed = '{default: 1'b0};

    // Read the size before the pop, as Verilator may reorder them in one conditional.
    queued = cr_queue.size();
    item = '{reset: 1'b0, valid: 1'b0, start: 1'b0};
    if (queued > 0)
      item = cr_queue.pop_front();
    if (item.reset && !rst_low) begin
      rst_low = 1'b1;
      fall_edge = edge_count + 1;
      reset_model();
    end else if (!item.reset && rst_low) begin
      rst_low = 1'b0;
      rise_edge = edge_count + 1;
      judging = 1'b1;
    end
    rst_n = ~item.reset;
    cr_valid = item.valid;
    cr_start = item.start;
    for (int lane = 0; lane < LANES; lane++) begin
      cr_i[7*lane +: 7] = 7'(random_word());
      cr_q[7*lane +: 7] = 7'(random_word());
    end
  end

  // APB master

  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > 12)
        fail($sformatf("pready did not come within 12 pclk cycles for address %h", addr));
    end
    read_data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic write_level(input logic [6:0] level);
    logic [31:0] ignored;
    apb_access(1'b1, ADDR_LEVEL, 32'(level), ignored);
  endtask

  task automatic write_enable(input logic [LANES-1:0] mask);
    logic [31:0] ignored;
    apb_access(1'b1, ADDR_ENABLE, 32'(mask), ignored);
  endtask

  // Poll STATUS until UPDATE_PENDING reads 0, when the core holds the written set
  task automatic wait_settled(input logic [LANES-1:0] mask);
    logic [31:0] status;
    for (int n = 0; n < 40; n++) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, status);
      if (status[0] === 1'b0) begin
        copy_mask = mask;
        return;
      end
    end
    fail("UPDATE_PENDING stayed 1 for 40 reads");
  endtask

  // Pick lanes with at least one enabled and one disabled lane in every group
  function automatic logic [LANES-1:0] random_mask();
    logic [LANES-1:0] mask;
    mask = LANES'(random_word());
    for (int group = 0; group < GROUPS; group++) begin
      int on;
      int off;
      on = int'(random_word() % GROUP_LANES);
      off = (on + 1 + int'(random_word() % (GROUP_LANES - 1))) % GROUP_LANES;
      mask[group * GROUP_LANES + on] = 1'b1;
      mask[group * GROUP_LANES + off] = 1'b0;
    end
    return mask;
  endfunction

  // Pick a level offset that is not 0 and differs from the last one
  function automatic logic [6:0] random_level(input logic [6:0] last);
    logic [6:0] level;
    do
      level = 7'(random_word());
    while (level == 7'd0 || level == last);
    return level;
  endfunction

  // clocks and watchdog

  task automatic run_clk();
    int period_ps;
    real high_ns;
    real low_ns;
    period_ps = int'(clk_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_pclk(input real phase);
    #(phase);
    forever begin
      #(PCLK_NS / 2.0) pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
    end
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
  endtask

  // steps

  task automatic check_enrolment();
    if (strays.size() > 0)
      fail($sformatf("a clock gate outside the known set, or found twice: %s", strays[0]));
    for (int slot = 0; slot < GATES; slot++)
      if (owner[slot] == "")
        fail($sformatf("no %s was found", gate_name(slot)));
    say($sformatf("%0d clock gates probed", GATES));
  endtask

  // Judge the read level checks
  task automatic check_read_level();
    longint checked_total;
    longint changes_total;
    if (!read_level_pkg::hierarchy) begin
      say("read level not checked: the design has no lane_group instance");
      return;
    end
    if (read_level_pkg::strays > 0)
      fail($sformatf("%0d read level checks outside the known groups, or bound twice", read_level_pkg::strays));
    checked_total = 0;
    changes_total = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (!read_level_pkg::bound[group])
        fail($sformatf("no read level check was bound into group %0d", group));
      if (read_level_pkg::checked[group] < reads_checked * BEATS)
        fail($sformatf("group %0d: read level checked in %0d cycles, expected at least %0d",
                       group, read_level_pkg::checked[group], reads_checked * BEATS));
      if (read_level_pkg::changes[group] == 0)
        fail($sformatf("group %0d: group_read_level never changed between passes", group));
      checked_total += read_level_pkg::checked[group];
      changes_total += read_level_pkg::changes[group];
      say($sformatf("group %0d: read level held in %0d cycles, %0d changes outside a pass",
                    group, read_level_pkg::checked[group], read_level_pkg::changes[group]));
    end
    if (read_level_pkg::violations > 0)
      fail($sformatf("group_read_level changed inside a read pass %0d times", read_level_pkg::violations));
    say($sformatf("read level held in %0d cycles over %0d groups, %0d changes outside a pass",
                  checked_total, GROUPS, changes_total));
  endtask

  task automatic wait_ready();
    push_idle(READY_CYCLES);
    wait_stimulus();
    core_ready = 1'b1;
  endtask

  task automatic wait_reads();
    wait_stimulus();
    while (read_to >= 0 && edge_count <= read_to + 4)
      @(negedge clk);
  endtask

  task automatic run_gating();
    logic [LANES-1:0] first_mask;
    logic [LANES-1:0] second_mask;
    logic [6:0] first_level;
    logic [6:0] second_level;
    logic [6:0] third_level;

    say("both resets from time 0");
    for (int n = 0; n < 10; n++)
      push(1'b1, 1'b0, 1'b0);
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    wait_stimulus();
    check_enrolment();
    wait_settled('1);
    wait_ready();

    say("200 idle cycles with toggling lane data and cr_start");
    push_idle(200);
    wait_stimulus();

    first_mask = random_mask();
    second_mask = random_mask();
    first_level = random_level(LEVEL_RESET);
    second_level = random_level(first_level);
    say($sformatf("half-rate segment on lanes %h, level offset %0d", first_mask, first_level));
    write_level(first_level);
    write_enable(first_mask);
    wait_settled(first_mask);
    push_segment(1'b1);
    repeat (40) @(negedge clk);

    say($sformatf("full-rate segment on lanes %h, level offset %0d, back to back", second_mask, second_level));
    write_level(second_level);
    write_enable(second_mask);
    wait_settled(second_mask);
    if (cr_queue.size() < 8)
      fail("the half-rate segment ended before the next one was queued");
    push_segment(1'b0);

    say("stray transfers with no open segment");
    for (int n = 0; n < 4; n++) begin
      push_idle(3);
      push(1'b0, 1'b1, 1'b0);
    end

    // Write the level again once the half-rate segment is read
    while (read_from < 0)
      @(negedge clk);
    third_level = random_level(second_level);
    say($sformatf("level offset %0d written while the half-rate segment is read", third_level));
    write_level(third_level);
    if (edge_count > read_to)
      fail("the level write ended after the read pass of the half-rate segment");
    wait_reads();
    if (dropped != 4)
      fail($sformatf("%0d transfers were dropped, expected 4", dropped));

    say("300 idle cycles after the last beat");
    push_idle(300);
    wait_stimulus();

    say("rst_n at its minimum length while idle");
    for (int n = 0; n < 4; n++)
      push(1'b1, 1'b0, 1'b0);
    wait_ready();

    say("full-rate segment after the core reset");
    push_segment(1'b0);
    wait_reads();
    push_idle(100);
    wait_stimulus();

    if (reads_checked != 3)
      fail($sformatf("%0d read passes were checked, expected 3", reads_checked));
    for (int kind = 0; kind < KINDS; kind++)
      if (pulses_by_kind[kind] == 0)
        fail($sformatf("no %s pulse was seen", gate_name(slot_of(kind, 0))));
  endtask

  // main

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_ns));
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng == 0)
      rng = 1;
    say($sformatf("seed %0d, clk %0.3f ns", seed, clk_ns));
    fork
      run_clk();
      run_pclk(0.3 + 0.41 * (seed % 7));
      watchdog(20000.0);
    join_none
    run_gating();
    check_read_level();
    say($sformatf("%0d edges judged (%0d idle), %0d transfers (%0d dropped), %0d read passes",
                  edge_count, idle_edges, transfers, dropped, reads_checked));
    say($sformatf("pulses: input %0d, forward %0d, backward %0d, decoder %0d, output %0d, entry %0d, write %0d, capture %0d",
                  pulses_by_kind[INPUT], pulses_by_kind[FORWARD], pulses_by_kind[BACKWARD], pulses_by_kind[DECODE],
                  pulses_by_kind[OUTPUT], pulses_by_kind[ENTRY], pulses_by_kind[WRITE], pulses_by_kind[CAPTURE]));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
