// map_detector testbench

`timescale 1ns/1ps

module map_detector_tb;

  // interface sizes
  localparam int LANES = 32;
  localparam int SEG_LEN = 256;
  localparam int BEATS = 224;
  localparam int FIRST_USEFUL = 16;
  localparam int LAST_USEFUL = 239;
  localparam int OUT_DELAY = 32;
  localparam real PCLK_NS = 4.0;

  // registers
  localparam logic [7:0] ADDR_LEVEL = 8'h00;
  localparam logic [7:0] ADDR_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_ENABLE = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [6:0] RESET_LEVEL = 7'd24;
  localparam logic [2:0] RESET_SHIFT = 3'd0;
  localparam logic [LANES-1:0] RESET_ENABLE = '1;

  // bookkeeping limits
  localparam int MAX_CANDIDATES = 8;
  localparam int SLOTS = 4;
  localparam int MAX_VERSIONS = 4096;
  localparam int MAX_STREAKS = 4096;
  localparam int MAX_CLEARS = 1024;
  localparam int MAX_RESETS = 256;
  localparam int MAX_READS = 4096;
  localparam int MAX_MAYBE_EVENTS = 4096;
  localparam int MAX_SEGMENTS = 1024;
  localparam int MAX_CASE_SEGMENTS = 16;
  localparam real NEVER = 1.0e12;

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

  // run settings
  string test_name = "workload";
  int seed = 1;
  real clk_ns = 0.889;
  real clk_low_ns = 0.445;
  real round_ns = 0.0;
  real hold_ns = 0.0;
  real ready_ns = 0.0;
  real flag_delay_ns = 0.0;
  int unsigned rng = 32'd1;
  bit finished = 1'b0;
  bit scan_toggle = 1'b0;

  // Keep loop bounds in variables so that Verilator does not unroll the loops.
  // Unrolled, every inlined call of such a function grows the build by hundreds of MB.
  int lane_count = LANES;
  int symbol_count = SEG_LEN;
  int beat_count = BEATS;
  int last_useful = LAST_USEFUL;
  int rolled = 0;

  // random numbers

  function automatic int unsigned random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_unit();
    return real'(random_word() >> 8) / 16777216.0;
  endfunction

  function automatic int noise_sample(input real sigma);
    real sum;
    sum = 0.0;
    for (int n = 0; n < 12 + rolled; n++)
      sum += random_unit() - 0.5;
    return $rtoi(sum * sigma + ((sum >= 0.0) ? 0.5 : -0.5));
  endfunction

  // reporting

  event never;

  // Stop the calling process too, since Verilator ends the time step after $finish.
  task automatic fail(input string text);
    if (!finished) begin
      finished = 1'b1;
      $display("%s %0.3f ns: mismatch: %s", test_name, $realtime, text);
      $display("BENCH FAIL %s", text);
      $finish;
    end
    @(never);
  endtask

  task automatic say(input string text);
    $display("%s %0.1f ns: %s", test_name, $realtime, text);
  endtask

  // reference model

  int model_r [SEG_LEN];
  int model_da [SEG_LEN];
  int model_db [SEG_LEN];
  int model_ld [SEG_LEN];
  int model_x [SEG_LEN];
  int model_u [SEG_LEN];
  int model_step_clamps = 0;
  int model_output_clamps = 0;
  int model_metric_low = 0;
  int model_metric_high = 0;

  // The output range stops at -31, because the FEC's sign-and-magnitude LLRs have no +32.
  localparam int OUTPUT_LIMIT = 31;

  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int magnitude(input int a);
    return (a < 0) ? -a : a;
  endfunction

  function automatic int sign_of(input int a);
    return (a > 0) ? 1 : ((a < 0) ? -1 : 0);
  endfunction

  function automatic int trellis_step(input int metric, input int g_plus, input int g_minus);
    int raw;
    raw = maximum(metric + g_plus, 0) - maximum(metric, g_minus);
    if (raw > 127 || raw < -128)
      model_step_clamps++;
    if (raw > 127)
      raw = 127;
    if (raw < -128)
      raw = -128;
    if (raw < model_metric_low)
      model_metric_low = raw;
    if (raw > model_metric_high)
      model_metric_high = raw;
    return raw;
  endfunction

  // detect one lane and dimension: model_r in, model_u[16..239] out
  function automatic void detect_lane(input int level, input int shift);
    int metric;
    int x;
    int rounded;

    // forward pass, DA before each step
    metric = 0;
    for (int k = 0; k < symbol_count; k++) begin
      model_da[k] = metric;
      metric = trellis_step(metric, model_r[k] - level, -model_r[k] - level);
    end

    // backward pass, DB after each symbol
    metric = 0;
    for (int k = symbol_count - 1; k >= 0; k--) begin
      model_db[k] = metric;
      metric = trellis_step(metric, model_r[k] - level, -model_r[k] - level);
    end

    // transition LLRs
    for (int k = 0; k < symbol_count; k++)
      model_ld[k] = maximum(model_da[k] + model_db[k] + model_r[k] - level, -model_r[k] - level)
                    - maximum(model_da[k], model_db[k]);

    // soft differential decoder
    for (int k = 0; k < symbol_count; k++) begin
      model_x[k] = 0;
      model_u[k] = 0;
    end
    for (int k = FIRST_USEFUL; k <= last_useful; k++) begin
      x = sign_of(model_ld[k]) * sign_of(model_ld[k-1]) * minimum(magnitude(model_ld[k]), magnitude(model_ld[k-1]));
      model_x[k] = x;
      rounded = (x + ((1 << shift) >> 1)) >>> shift;
      if (rounded > OUTPUT_LIMIT || rounded < -OUTPUT_LIMIT)
        model_output_clamps++;
      model_u[k] = (rounded > OUTPUT_LIMIT) ? OUTPUT_LIMIT : ((rounded < -OUTPUT_LIMIT) ? -OUTPUT_LIMIT : rounded);
    end
  endfunction

  // transmitter

  logic [6:0] tx_i [LANES][SEG_LEN];
  logic [6:0] tx_q [LANES][SEG_LEN];
  bit tx_bit_i [LANES][SEG_LEN];
  bit tx_bit_q [LANES][SEG_LEN];

  function automatic logic [6:0] to_sample(input int value);
    int limited;
    limited = (value > 63) ? 63 : ((value < -64) ? -64 : value);
    return limited[6:0];
  endfunction

  // differential encoding, precoding, duobinary shaping, noise
  function automatic void make_segment(input int amplitude, input real sigma);
    bit info;
    bit transition;
    bit level;
    bit previous_transition;
    bit previous_level;
    int shaped;
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int dimension = 0; dimension < 2 + rolled; dimension++) begin
        previous_transition = random_word() % 2;
        previous_level = random_word() % 2;
        for (int k = 0; k < symbol_count; k++) begin
          info = random_word() % 2;
          transition = info ^ previous_transition;
          level = transition ^ previous_level;
          shaped = amplitude * ((level ? 1 : -1) + (previous_level ? 1 : -1));
          if (dimension == 0) begin
            tx_i[lane][k] = to_sample(shaped + noise_sample(sigma));
            tx_bit_i[lane][k] = info;
          end else begin
            tx_q[lane][k] = to_sample(shaped + noise_sample(sigma));
            tx_bit_q[lane][k] = info;
          end
          previous_transition = transition;
          previous_level = level;
        end
      end
    end
  endfunction

  // fill one lane with the sample-0 case: r_0 = +32, r_17 = +32, else 0
  function automatic void make_first_sample_case(input int lane, input bit both);
    for (int k = 0; k < symbol_count; k++) begin
      tx_i[lane][k] = (k == 0 || k == 17) ? 7'd32 : 7'd0;
      if (both)
        tx_q[lane][k] = (k == 0 || k == 17) ? 7'd32 : 7'd0;
    end
  endfunction

  // check the model on clean data and on the sample-0 case
  task automatic model_self_check();
    int errors;
    errors = 0;
    make_segment(24, 0.0);
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int k = 0; k < symbol_count; k++)
        model_r[k] = int'($signed(tx_i[lane][k]));
      detect_lane(24, 0);
      for (int k = FIRST_USEFUL; k <= last_useful; k++)
        if (model_u[k] == 0 || ((model_u[k] < 0) != tx_bit_i[lane][k]))
          errors++;
      for (int k = 0; k < symbol_count; k++)
        model_r[k] = int'($signed(tx_q[lane][k]));
      detect_lane(24, 0);
      for (int k = FIRST_USEFUL; k <= last_useful; k++)
        if (model_u[k] == 0 || ((model_u[k] < 0) != tx_bit_q[lane][k]))
          errors++;
    end
    if (errors != 0)
      fail($sformatf("model self-check: %0d wrong decisions on noise-free data", errors));
    for (int k = 0; k < symbol_count; k++)
      model_r[k] = (k == 0 || k == 17) ? 32 : 0;
    detect_lane(16, 0);
    if (model_u[16] != 31)
      fail($sformatf("model self-check: sample-0 case gives u_16 = %0d, not +31", model_u[16]));
    model_r[0] = 0;
    detect_lane(16, 0);
    if (model_u[16] != 16)
      fail($sformatf("model self-check: stale sample-0 case gives u_16 = %0d, not +16", model_u[16]));
    model_step_clamps = 0;
    model_output_clamps = 0;
    model_metric_low = 0;
    model_metric_high = 0;
  endtask

  // settings history seen from the APB side

  real version_time [MAX_VERSIONS];
  real version_hold [MAX_VERSIONS];
  logic [6:0] version_level [MAX_VERSIONS];
  logic [2:0] version_shift [MAX_VERSIONS];
  logic [LANES-1:0] version_enable [MAX_VERSIONS];
  int versions = 0;
  int last_used_version = 0;

  // STATUS reads that showed UPDATE_PENDING at 0
  real settled_time [MAX_READS];
  int settled_version [MAX_READS];
  int settled_reads = 0;

  // reset history, pin times
  real core_reset_fall [MAX_RESETS];
  real core_reset_rise [MAX_RESETS];
  real core_reset_clear [MAX_RESETS];
  int core_resets = 0;
  real apb_reset_fall [MAX_RESETS];
  real apb_reset_rise [MAX_RESETS];
  int apb_reset_version [MAX_RESETS];
  int apb_resets = 0;

  // framing events as streaks of consecutive clk cycles
  real streak_first [MAX_STREAKS];
  real streak_last [MAX_STREAKS];
  int streaks = 0;

  // transfers that a core not known to be ready may have taken as framing events
  real maybe_event [MAX_MAYBE_EVENTS];
  int maybe_events = 0;

  // error clears written over APB
  real clear_first [MAX_CLEARS];
  real clear_last [MAX_CLEARS];
  bit clear_certain [MAX_CLEARS];
  int clears = 0;

  task automatic add_version(input real at, input real held_by, input logic [6:0] level,
                             input logic [2:0] shift, input logic [LANES-1:0] enable);
    if (versions == MAX_VERSIONS)
      fail("bench: too many register versions");
    version_time[versions] = at;
    version_hold[versions] = held_by;
    version_level[versions] = level;
    version_shift[versions] = shift;
    version_enable[versions] = enable;
    versions++;
  endtask

  // latest version written before a time
  function automatic int version_before(input real at);
    int found;
    found = -1;
    for (int v = 0; v < versions; v++)
      if (version_time[v] < at)
        found = v;
    return found;
  endfunction

  // time by which the core must hold a version, NEVER if a reset may drop it
  function automatic real version_held_by(input int v);
    real held;
    real later;
    held = version_hold[v];
    for (int n = 0; n < apb_resets; n++)
      if (apb_reset_fall[n] > version_time[v] && apb_reset_fall[n] < held)
        return NEVER;
    for (int n = 0; n < core_resets; n++)
      if (core_reset_fall[n] < held && core_reset_rise[n] + ready_ns > version_time[v]) begin
        later = (core_reset_rise[n] >= NEVER) ? NEVER : core_reset_rise[n] + ready_ns + hold_ns;
        if (later > held)
          held = later;
      end
    return held;
  endfunction

  // FRAMING_ERROR flag bounds

  task automatic add_framing_event(input real at);
    if (streaks > 0 && at - streak_last[streaks-1] < clk_ns * 1.5) begin
      streak_last[streaks-1] = at;
    end else begin
      if (streaks == MAX_STREAKS)
        fail("bench: too many framing events");
      streak_first[streaks] = at;
      streak_last[streaks] = at;
      streaks++;
    end
  endtask

  // whether some event lies on the clk grid of a streak within [low, high]
  function automatic bit event_between(input real low, input real high);
    real point;
    for (int n = 0; n < streaks; n++) begin
      if (streak_first[n] >= low)
        point = streak_first[n];
      else
        point = streak_first[n] + $ceil((low - streak_first[n]) / clk_ns - 1.0e-6) * clk_ns;
      if (point <= streak_last[n] + 1.0e-6 && point <= high + 1.0e-6)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // values that the core flag may have at one time
  function automatic void flag_possible(input real at, inout bit can_clear, inout bit can_set);
    real base;
    real latest;
    real moment;
    real arrival;
    bit cleared;
    bit streaming;
    base = -NEVER;
    latest = -NEVER;

    // last core reset
    for (int n = core_resets - 1; n >= 0; n--) begin
      if (core_reset_fall[n] <= at) begin
        if (at < core_reset_clear[n]) begin
          can_clear = 1'b1;
          can_set = 1'b1;
          return;
        end
        base = core_reset_clear[n];
        break;
      end
    end

    // last event
    for (int n = streaks - 1; n >= 0; n--) begin
      if (streak_first[n] <= at) begin
        if (streak_last[n] <= at)
          latest = streak_last[n];
        else
          latest = streak_first[n] + $floor((at - streak_first[n]) / clk_ns + 1.0e-6) * clk_ns;
        break;
      end
    end

    // set unless a clear surely came after it
    if (latest >= base) begin
      cleared = 1'b0;
      for (int n = 0; n < clears; n++)
        if (clear_certain[n] && clear_first[n] > latest + flag_delay_ns && clear_last[n] <= at)
          cleared = 1'b1;
      if (!cleared)
        can_set = 1'b1;
    end

    // a possible event can only have set the flag
    for (int n = maybe_events - 1; n >= 0; n--) begin
      if (maybe_event[n] <= at) begin
        if (maybe_event[n] >= base) begin
          cleared = 1'b0;
          for (int c = 0; c < clears; c++)
            if (clear_certain[c] && clear_first[c] > maybe_event[n] + flag_delay_ns && clear_last[c] <= at)
              cleared = 1'b1;
          if (!cleared)
            can_set = 1'b1;
        end
        break;
      end
    end

    // an unbroken stream of events keeps the flag set through any clear
    streaming = 1'b0;
    for (int n = 0; n < streaks; n++)
      if (streak_first[n] >= base && streak_first[n] + flag_delay_ns <= at && streak_last[n] >= at)
        streaming = 1'b1;

    // clear unless an event surely came after the last clearing moment
    moment = base;
    for (int n = 0; n < clears; n++)
      if (clear_first[n] <= at) begin
        arrival = (clear_last[n] < at) ? clear_last[n] : at;
        if (arrival > moment)
          moment = arrival;
      end
    if (!streaming && !event_between(moment, at - flag_delay_ns))
      can_clear = 1'b1;
  endfunction

  // values that STATUS bit 1 may show when prdata loads at a pclk edge
  function automatic void status_error_allowed(input real load_time, output bit can_clear, output bit can_set);
    real at;
    can_clear = 1'b0;
    can_set = 1'b0;
    for (int n = 0; n <= 60 + rolled; n++) begin
      at = load_time - 3.0 * PCLK_NS - 1.0 + 0.1 * n;
      flag_possible(at, can_clear, can_set);
    end

    // an APB reset empties the synchroniser
    for (int n = 0; n < apb_resets; n++)
      if (apb_reset_fall[n] <= load_time && apb_reset_rise[n] + 3.0 * PCLK_NS >= load_time - 3.0 * PCLK_NS)
        can_clear = 1'b1;
  endfunction

  // core stimulus

  typedef struct packed {
    logic reset;
    logic valid;
    logic start;
    logic [7*LANES-1:0] i;
    logic [7*LANES-1:0] q;
    logic [31:0] tag;
  } cr_item_t;

  cr_item_t cr_queue [$];
  bit idle_toggle = 1'b0;
  bit idle_start_noise = 1'b0;
  int drive_tag = -1;
  int highest_tag = -1;
  int last_segment_tag = -1;
  int stimulus_segments = 0;

  function automatic cr_item_t idle_item();
    cr_item_t item;
    item.reset = 1'b0;
    item.valid = 1'b0;
    item.start = idle_start_noise ? random_word() % 2 : 1'b0;
    item.tag = 32'hFFFF_FFFF;
    if (idle_toggle) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        item.i[7*lane +: 7] = random_word() % 128;
        item.q[7*lane +: 7] = random_word() % 128;
      end
    end else begin
      item.i = cr_i;
      item.q = cr_q;
    end
    return item;
  endfunction

  function automatic cr_item_t transfer_item(input bit start, input int index, input int tag);
    cr_item_t item;
    item.reset = 1'b0;
    item.valid = 1'b1;
    item.start = start;
    item.tag = tag;
    for (int lane = 0; lane < lane_count; lane++) begin
      item.i[7*lane +: 7] = tx_i[lane][index];
      item.q[7*lane +: 7] = tx_q[lane][index];
    end
    return item;
  endfunction

  // drive one queued item per cycle, idle when the queue is empty
  always @(negedge clk) begin
    cr_item_t item;
    int queued;

    // Read the size before the pop. Verilator folds an if-else into one conditional
    // whose C++ arguments may pop the queue before its size is read.
    queued = cr_queue.size();
    item = idle_item();
    if (queued > 0)
      item = cr_queue.pop_front();
    rst_n = ~item.reset;
    cr_valid = item.valid;
    cr_start = item.start;
    cr_i = item.i;
    cr_q = item.q;
    drive_tag = int'(item.tag);
    if (drive_tag > highest_tag)
      highest_tag = drive_tag;
    if (scan_toggle)
      scan_in = 17'(random_word());
  end

  task automatic push_idle(input int cycles);
    for (int n = 0; n < cycles; n++)
      cr_queue.push_back(idle_item());
  endtask

  task automatic push_transfer(input bit start, input int index, input int tag);
    cr_queue.push_back(transfer_item(start, index, tag));
  endtask

  // one segment from tx_*, with optional idle cycles
  task automatic push_segment(input int gap_percent, input int max_gap, input bit alternate);
    int tag;
    tag = stimulus_segments * 1000;
    last_segment_tag = tag;
    stimulus_segments++;
    for (int k = 0; k < symbol_count; k++) begin
      if (alternate)
        push_idle(1);
      else if (k > 0 && gap_percent > 0 && random_below(100) < gap_percent)
        push_idle(1 + random_below(max_gap));
      push_transfer(k == 0, k, tag + k);
    end
  endtask

  // the first indices of a segment, without completing it
  task automatic push_partial(input int count);
    int tag;
    tag = stimulus_segments * 1000;
    stimulus_segments++;
    for (int k = 0; k < count; k++)
      push_transfer(k == 0, k, tag + k);
  endtask

  // rst_n low for a number of cycles, with random transfers if asked
  task automatic push_core_reset(input int cycles, input bit traffic);
    cr_item_t item;
    for (int n = 0; n < cycles; n++) begin
      item = idle_item();
      item.reset = 1'b1;
      if (traffic) begin
        item.valid = 1'b1;
        item.start = (random_below(8) == 0);
      end
      cr_queue.push_back(item);
    end
  endtask

  // the item in the first cycle after rst_n rises
  task automatic push_first_after_reset(input bit valid, input bit start);
    cr_item_t item;
    item = idle_item();
    item.valid = valid;
    item.start = start;
    cr_queue.push_back(item);
  endtask

  // transfers in the four cycles after rst_n rises, all of which must be dropped
  task automatic push_early_transfers(input bit first_start, input bit later_start);
    push_first_after_reset(1'b1, first_start);
    for (int n = 1; n < 4; n++)
      push_first_after_reset(1'b1, later_start && n == 2);
  endtask

  // cycles from the rise of rst_n to the first edge at the ready bound
  function automatic int ready_items();
    return $rtoi($ceil((ready_ns - clk_low_ns) / clk_ns - 1.0e-6));
  endfunction

  task automatic wait_tag(input int tag);
    while (drive_tag != tag)
      @(negedge clk);
  endtask

  // wait until the segment pushed last has begun at the port
  task automatic wait_started();
    while (last_segment_tag >= 0 && highest_tag <= last_segment_tag)
      @(negedge clk);
  endtask

  task automatic wait_stimulus();
    while (cr_queue.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  // core model and output scoreboard

  longint core_edges = 0;
  bit rst_seen = 1'b1;
  longint rst_fall_edge = -100;
  longint rst_rise_edge = -100;
  real rst_pin_fall = 0.0;
  real rst_pin_rise = NEVER;
  bit core_ready = 1'b0;
  bit core_checking = 1'b0;
  bit flushed = 1'b1;
  bit rise_in_apb_reset = 1'b0;

  always @(negedge rst_n) rst_pin_fall = $realtime;
  always @(posedge rst_n) rst_pin_rise = $realtime;

  // presetn at the pin, which the core model needs too
  real presetn_pin_fall = 0.0;
  real presetn_pin_rise = -NEVER;

  always @(negedge presetn) presetn_pin_fall = $realtime;
  always @(posedge presetn) presetn_pin_rise = $realtime;

  // open segment
  bit seg_open = 1'b0;
  int seg_index = 0;
  real seg_start_time = 0.0;
  longint seg_start_cycle = 0;
  logic [6:0] seg_i [LANES][SEG_LEN];
  logic [6:0] seg_q [LANES][SEG_LEN];

  // A start before the ready bound may have been dropped. It is kept as a segment until
  // its first beat is due, with the framing events that it gives if it was dropped.
  bit seg_tentative = 1'b0;
  real tentative_start = 0.0;
  real tentative_end = 0.0;
  real tentative_event [SEG_LEN];
  int tentative_events = 0;
  bit last_start_dropped = 1'b0;

  // counters
  int framing_events = 0;
  int abandoned_segments = 0;
  int dropped_transfers = 0;
  int accepted_starts = 0;
  longint beats_checked = 0;

  // scheduled output
  int sched_head = 0;
  int sched_count = 0;
  longint slot_first [SLOTS];
  longint slot_sample [SLOTS];
  int slot_sequence [SLOTS];
  int slot_candidates [SLOTS];
  int slot_case [SLOTS];
  bit slot_tentative [SLOTS];
  int slot_version [SLOTS][MAX_CANDIDATES];
  bit slot_alive [SLOTS][MAX_CANDIDATES];
  int slot_lanes [SLOTS][MAX_CANDIDATES];
  logic [6*LANES-1:0] slot_i [SLOTS][MAX_CANDIDATES][BEATS];
  logic [6*LANES-1:0] slot_q [SLOTS][MAX_CANDIDATES][BEATS];
  logic [6*LANES-1:0] held_i = '0;
  logic [6*LANES-1:0] held_q = '0;

  // per segment records
  int segments_completed = 0;
  int segments_output = 0;
  longint record_first_sample [MAX_SEGMENTS];
  longint record_first_beat [MAX_SEGMENTS];
  longint record_last_beat [MAX_SEGMENTS];
  real record_first_beat_time [MAX_SEGMENTS];
  real record_complete_time [MAX_SEGMENTS];
  int record_symbols [MAX_SEGMENTS];
  int record_candidates [MAX_SEGMENTS];

  // vectors of the Python model
  bit case_mode = 1'b0;
  int case_next = 0;
  logic [14*LANES-1:0] case_in [MAX_CASE_SEGMENTS*SEG_LEN];
  logic [12*LANES-1:0] case_out [MAX_CASE_SEGMENTS*BEATS];

  function automatic real core_ready_at();
    real ready;
    real bound;
    ready = rst_pin_rise + ready_ns;
    for (int n = 0; n < apb_resets; n++)
      if (apb_reset_fall[n] < ready && apb_reset_rise[n] + 3.0 * PCLK_NS > rst_pin_fall) begin
        if (apb_reset_rise[n] >= NEVER)
          return NEVER;
        if (apb_reset_fall[n] < rst_pin_rise && apb_reset_rise[n] > rst_pin_rise)
          bound = apb_reset_rise[n] + ready_ns;
        else
          bound = apb_reset_rise[n] + 3.0 * PCLK_NS + ready_ns;
        if (bound > ready)
          ready = bound;
      end
    return ready;
  endfunction

  function automatic bit presetn_low_at(input real at);
    if (presetn_pin_rise >= presetn_pin_fall)
      return at >= presetn_pin_fall && at < presetn_pin_rise;
    return at >= presetn_pin_fall;
  endfunction

  task automatic add_maybe_event(input real at);
    if (maybe_events == MAX_MAYBE_EVENTS)
      fail("bench: too many possible framing events");
    maybe_event[maybe_events] = at;
    maybe_events++;
  endtask

  // expected beats of the open segment under one settings version
  task automatic fill_candidate(input int slot, input int candidate, input int v);
    logic [6:0] level;
    logic [2:0] shift;
    level = version_level[v];
    shift = version_shift[v];
    for (int j = 0; j < beat_count; j++) begin
      slot_i[slot][candidate][j] = '0;
      slot_q[slot][candidate][j] = '0;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      if (version_enable[v][lane]) begin
        for (int k = 0; k < symbol_count; k++)
          model_r[k] = int'($signed(seg_i[lane][k]));
        detect_lane(int'(level), int'(shift));
        for (int j = 0; j < beat_count; j++)
          slot_i[slot][candidate][j][6*lane +: 6] = 6'(model_u[LAST_USEFUL - j]);
        for (int k = 0; k < symbol_count; k++)
          model_r[k] = int'($signed(seg_q[lane][k]));
        detect_lane(int'(level), int'(shift));
        for (int j = 0; j < beat_count; j++)
          slot_q[slot][candidate][j][6*lane +: 6] = 6'(model_u[LAST_USEFUL - j]);
      end
    end
    slot_version[slot][candidate] = v;
    slot_alive[slot][candidate] = 1'b1;
    slot_lanes[slot][candidate] = $countones(version_enable[v]);
  endtask

  // the open segment is complete: schedule its beats
  task automatic complete_segment(input longint cycle, input real at);
    int slot;
    int high;
    int low;
    int count;
    bit same;
    if (sched_count == SLOTS)
      fail("bench: output schedule full");
    slot = (sched_head + sched_count) % SLOTS;

    // versions that the snapshot may hold
    high = version_before(seg_start_time);
    if (high < 0)
      fail("bench: segment accepted before any register version");
    low = last_used_version;
    for (int v = 0; v <= high; v++)
      if (version_held_by(v) <= seg_start_time && v > low)
        low = v;
    for (int n = 0; n < settled_reads; n++)
      if (settled_time[n] <= seg_start_time && settled_version[n] > low)
        low = settled_version[n];

    // a core that left reset while presetn was low holds nothing older than the reset values
    for (int n = 0; n < core_resets; n++)
      if (core_reset_rise[n] < seg_start_time)
        for (int m = 0; m < apb_resets; m++)
          if (apb_reset_fall[m] < core_reset_rise[n] && apb_reset_rise[m] > core_reset_rise[n]
              && apb_reset_version[m] > low)
            low = apb_reset_version[m];
    if (low > high)
      fail($sformatf("bench: version range %0d to %0d is empty", low, high));

    // one candidate per distinct set
    count = 0;
    for (int v = low; v <= high; v++) begin
      same = 1'b0;
      for (int c = 0; c < count; c++) begin
        if (version_level[slot_version[slot][c]] == version_level[v]
            && version_shift[slot_version[slot][c]] == version_shift[v]
            && version_enable[slot_version[slot][c]] == version_enable[v])
          same = 1'b1;
      end
      if (!same) begin
        if (count == MAX_CANDIDATES)
          fail("bench: too many candidate settings for one segment");
        fill_candidate(slot, count, v);
        count++;
      end
    end
    slot_candidates[slot] = count;
    slot_first[slot] = cycle + OUT_DELAY;
    slot_sample[slot] = seg_start_cycle;
    slot_sequence[slot] = segments_completed;
    slot_case[slot] = -1;
    slot_tentative[slot] = seg_tentative;
    if (seg_tentative)
      tentative_end = at;
    seg_tentative = 1'b0;
    record_first_sample[segments_completed] = seg_start_cycle;
    record_complete_time[segments_completed] = at;
    record_candidates[segments_completed] = count;

    // cross-check against the Python vectors
    if (case_mode) begin
      slot_case[slot] = case_next;
      if (count != 1)
        fail($sformatf("bench: case segment %0d has %0d candidate settings", case_next, count));
      for (int j = 0; j < beat_count; j++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          if (slot_i[slot][0][j][6*lane +: 6] != case_out[case_next*BEATS + j][12*lane +: 6]
              || slot_q[slot][0][j][6*lane +: 6] != case_out[case_next*BEATS + j][12*lane + 6 +: 6])
            fail($sformatf("reference models differ: case segment %0d beat %0d lane %0d: bench I %0d Q %0d, Python I %0d Q %0d",
                           case_next, j, lane,
                           $signed(slot_i[slot][0][j][6*lane +: 6]), $signed(slot_q[slot][0][j][6*lane +: 6]),
                           $signed(case_out[case_next*BEATS + j][12*lane +: 6]),
                           $signed(case_out[case_next*BEATS + j][12*lane + 6 +: 6])));
        end
      end
      case_next++;
    end

    segments_completed++;
    sched_count++;
  endtask

  task automatic store_sample(input int index);
    for (int lane = 0; lane < lane_count; lane++) begin
      seg_i[lane][index] = cr_i[7*lane +: 7];
      seg_q[lane][index] = cr_q[7*lane +: 7];
    end
  endtask

  // one transfer through the framing table
  task automatic frame_transfer(input longint cycle, input real at);
    if (seg_tentative && seg_open) begin
      if (cr_start)
        fail("bench: a start while an earlier start may have been dropped");
      add_maybe_event(at);
      if (core_ready) begin
        tentative_event[tentative_events] = at;
        tentative_events++;
      end
    end
    if (!seg_open) begin
      if (cr_start) begin
        seg_open = 1'b1;
        seg_index = 0;
        seg_start_time = at;
        seg_start_cycle = cycle;
        accepted_starts++;
        last_start_dropped = 1'b0;
      end else begin
        framing_events++;
        dropped_transfers++;
        add_framing_event(at);
        return;
      end
    end else if (cr_start) begin
      framing_events++;
      abandoned_segments++;
      add_framing_event(at);
      seg_index = 0;
      seg_start_time = at;
      seg_start_cycle = cycle;
      accepted_starts++;
      last_start_dropped = 1'b0;
    end
    store_sample(seg_index);
    seg_index++;
    if (seg_index == SEG_LEN) begin
      seg_open = 1'b0;
      complete_segment(cycle, at);
    end
  endtask

  // a transfer that the core takes only if it is ready already
  task automatic uncertain_transfer(input longint cycle, input real at);
    if (cr_start && !seg_open) begin
      seg_tentative = 1'b1;
      tentative_start = at;
      tentative_events = 0;
      frame_transfer(cycle, at);
    end else if (seg_open) begin
      frame_transfer(cycle, at);
    end else begin
      dropped_transfers++;
      add_maybe_event(at);
    end
  endtask

  // sample the core inputs at every clk edge
  task automatic core_edge();
    real at;
    at = $realtime;
    core_edges++;

    // rst_n at the pin
    if (!rst_n && rst_seen) begin
      rst_fall_edge = core_edges;
      core_ready = 1'b0;
      flushed = 1'b0;
      seg_open = 1'b0;
      seg_tentative = 1'b0;
      if (core_resets == MAX_RESETS)
        fail("bench: too many resets");
      core_reset_fall[core_resets] = rst_pin_fall;
      core_reset_rise[core_resets] = NEVER;
      core_reset_clear[core_resets] = at + 3.0 * clk_ns + 0.01;
      core_resets++;
    end
    if (rst_n && !rst_seen) begin
      rst_rise_edge = core_edges;
      core_reset_rise[core_resets-1] = rst_pin_rise;
      rise_in_apb_reset = presetn_low_at(rst_pin_rise);
      for (int n = 0; n < clears; n++)
        if (clear_last[n] > core_reset_fall[core_resets-1]) begin
          clear_certain[n] = 1'b0;
          if (rst_pin_rise + ready_ns + hold_ns > clear_last[n])
            clear_last[n] = rst_pin_rise + ready_ns + hold_ns;
        end
    end
    rst_seen = rst_n;

    // Drop transfers up to the fourth edge after rst_n rises. The internal reset ends
    // after the second edge at the earliest, and a settings load then needs two more
    // edges through the request synchroniser, so the core cannot be ready before.
    // If presetn was low when rst_n rose, drop them until presetn rises too.
    if (!rst_n || core_edges <= rst_rise_edge + 3 || (rise_in_apb_reset && presetn_pin_rise < rst_pin_rise)) begin
      if (cr_valid)
        dropped_transfers++;
      if (cr_valid && cr_start)
        last_start_dropped = 1'b1;
    end else begin
      if (!core_ready && at + 0.001 >= core_ready_at())
        core_ready = 1'b1;
      if (!core_ready) begin
        if (cr_valid)
          uncertain_transfer(core_edges - 1, at);
      end else if (cr_valid) begin
        frame_transfer(core_edges - 1, at);
      end
    end
  endtask

  always @(posedge clk) core_edge();

  function automatic string lane_difference(input logic [6*LANES-1:0] seen_i, input logic [6*LANES-1:0] seen_q,
                                            input logic [6*LANES-1:0] want_i, input logic [6*LANES-1:0] want_q);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (seen_i[6*lane +: 6] !== want_i[6*lane +: 6])
        return $sformatf("lane %0d I expected %0d seen %0d", lane, $signed(want_i[6*lane +: 6]), $signed(seen_i[6*lane +: 6]));
      if (seen_q[6*lane +: 6] !== want_q[6*lane +: 6])
        return $sformatf("lane %0d Q expected %0d seen %0d", lane, $signed(want_q[6*lane +: 6]), $signed(seen_q[6*lane +: 6]));
    end
    return "no lane differs";
  endfunction

  // a complete segment leaves the schedule
  task automatic retire_slot(input int slot, input longint cycle);
    int number;
    int chosen;
    number = slot_sequence[slot];
    chosen = -1;
    for (int c = 0; c < slot_candidates[slot]; c++)
      if (slot_alive[slot][c] && chosen < 0)
        chosen = c;
    last_used_version = slot_version[slot][chosen];
    if (slot_candidates[slot] > 1)
      say($sformatf("segment %0d took setting %0d of the %0d allowed (h %0d s %0d lanes %h)", number, chosen + 1,
                    slot_candidates[slot], version_level[last_used_version], version_shift[last_used_version],
                    version_enable[last_used_version]));
    record_first_beat[number] = slot_first[slot];
    record_last_beat[number] = cycle;
    record_symbols[number] = BEATS * slot_lanes[slot][chosen];
    segments_output++;
    sched_head = (sched_head + 1) % SLOTS;
    sched_count--;
  endtask

  // the start was dropped: its transfers after the ready bound were framing events
  task automatic drop_tentative();
    say($sformatf("the start at %0.3f ns was dropped", tentative_start));
    accepted_starts--;
    for (int n = 0; n < tentative_events; n++) begin
      if (streaks > 0 && tentative_event[n] < streak_last[streaks-1])
        fail("bench: framing events out of order");
      framing_events++;
      dropped_transfers++;
      add_framing_event(tentative_event[n]);
    end
    last_start_dropped = 1'b1;
    sched_head = (sched_head + 1) % SLOTS;
    sched_count--;
  endtask

  // the start was accepted: its transfers were no framing events
  task automatic keep_tentative();
    int kept;
    say($sformatf("the start at %0.3f ns was accepted", tentative_start));
    kept = 0;
    for (int n = 0; n < maybe_events; n++)
      if (maybe_event[n] < tentative_start || maybe_event[n] > tentative_end) begin
        maybe_event[kept] = maybe_event[n];
        kept++;
      end
    maybe_events = kept;
  endtask

  // compare every core output in every cycle
  task automatic core_check();
    longint cycle;
    bit lenient;
    bit beat;
    bit matched;
    bit any_alive;
    int slot;
    int j;
    int first_alive;
    logic [6*LANES-1:0] seen_i;
    logic [6*LANES-1:0] seen_q;
    logic [12*LANES-1:0] python;
    cycle = core_edges;
    if (!core_checking) begin
      if (rst_fall_edge > 0 && cycle >= rst_fall_edge + 3)
        core_checking = 1'b1;
      else
        return;
    end
    seen_i = fec_llr_i;
    seen_q = fec_llr_q;

    // Check scan_out only for unknown bits, since stitched chains drive it
    if ($isunknown(scan_out))
      fail($sformatf("cycle %0d: scan_out is %h in the functional mode, expected known bits", cycle, scan_out));

    // rst_n abandons everything from the fourth edge after its fall
    lenient = (cycle >= rst_fall_edge && cycle <= rst_fall_edge + 2);
    if (!flushed && cycle >= rst_fall_edge + 3) begin
      sched_count = 0;
      held_i = '0;
      held_q = '0;
      flushed = 1'b1;
    end

    // the first beat of a start that may have been dropped tells which way it went
    if (!lenient && sched_count > 0 && slot_tentative[sched_head] && cycle >= slot_first[sched_head]) begin
      slot_tentative[sched_head] = 1'b0;
      if (fec_valid === 1'b0)
        drop_tentative();
      else
        keep_tentative();
    end

    slot = sched_head;
    beat = (sched_count > 0 && cycle >= slot_first[slot]);
    if (beat && cycle >= slot_first[slot] + BEATS)
      fail($sformatf("bench: beat schedule overran at cycle %0d", cycle));

    if (!beat) begin
      if (lenient) begin
        if (fec_valid !== 1'b0 || fec_start !== 1'b0)
          fail($sformatf("cycle %0d: fec_valid %b fec_start %b between beats, expected 0", cycle, fec_valid, fec_start));
        if ((seen_i !== held_i && seen_i !== '0) || (seen_q !== held_q && seen_q !== '0))
          fail($sformatf("cycle %0d: LLR not held during the rst_n fall: %s", cycle, lane_difference(seen_i, seen_q, held_i, held_q)));
      end else begin
        if (fec_valid !== 1'b0 || fec_start !== 1'b0)
          fail($sformatf("cycle %0d: fec_valid %b fec_start %b with no beat due", cycle, fec_valid, fec_start));
        if (seen_i !== held_i || seen_q !== held_q)
          fail($sformatf("cycle %0d: LLR not held between beats: %s", cycle, lane_difference(seen_i, seen_q, held_i, held_q)));
      end
      return;
    end

    j = int'(cycle - slot_first[slot]);

    // reject -32, the one 6-bit value outside -31 to 31
    for (int lane = 0; lane < lane_count; lane++) begin
      if (seen_i[6*lane +: 6] === 6'h20 || seen_q[6*lane +: 6] === 6'h20)
        fail($sformatf("cycle %0d: segment %0d beat %0d (u_%0d) lane %0d %s is -32, outside the output range -31 to 31",
                       cycle, slot_sequence[slot], j, LAST_USEFUL - j, lane,
                       (seen_i[6*lane +: 6] === 6'h20) ? "I" : "Q"));
    end

    if (lenient) begin
      matched = (seen_i === '0 && seen_q === '0);
      for (int c = 0; c < slot_candidates[slot]; c++)
        if (slot_alive[slot][c] && seen_i === slot_i[slot][c][j] && seen_q === slot_q[slot][c][j])
          matched = 1'b1;
      if (!(fec_valid === 1'b1 || fec_valid === 1'b0) || !(fec_start === (j == 0) || fec_start === 1'b0) || !matched)
        fail($sformatf("cycle %0d: beat %0d during the rst_n fall is neither the expected beat nor 0", cycle, j));
      return;
    end

    if (fec_valid !== 1'b1)
      fail($sformatf("cycle %0d: fec_valid is %b on beat %0d of segment %0d (first beat due in cycle %0d)",
                     cycle, fec_valid, j, slot_sequence[slot], slot_first[slot]));
    if (fec_start !== (j == 0))
      fail($sformatf("cycle %0d: fec_start is %b on beat %0d of segment %0d", cycle, fec_start, j, slot_sequence[slot]));

    // keep the candidate settings that match
    first_alive = -1;
    any_alive = 1'b0;
    for (int c = 0; c < slot_candidates[slot]; c++) begin
      if (slot_alive[slot][c]) begin
        if (first_alive < 0)
          first_alive = c;
        if (seen_i === slot_i[slot][c][j] && seen_q === slot_q[slot][c][j])
          any_alive = 1'b1;
        else
          slot_alive[slot][c] = 1'b0;
      end
    end
    if (!any_alive)
      fail($sformatf("cycle %0d: segment %0d beat %0d (u_%0d) with %0d candidate settings: %s (h %0d s %0d)",
                     cycle, slot_sequence[slot], j, LAST_USEFUL - j, slot_candidates[slot],
                     lane_difference(seen_i, seen_q, slot_i[slot][first_alive][j], slot_q[slot][first_alive][j]),
                     version_level[slot_version[slot][first_alive]], version_shift[slot_version[slot][first_alive]]));

    // the Python vectors once more, straight at the port
    if (slot_case[slot] >= 0) begin
      python = case_out[slot_case[slot]*BEATS + j];
      for (int lane = 0; lane < lane_count; lane++)
        if (seen_i[6*lane +: 6] !== python[12*lane +: 6] || seen_q[6*lane +: 6] !== python[12*lane + 6 +: 6])
          fail($sformatf("cycle %0d: case segment %0d beat %0d lane %0d differs from out.hex", cycle, slot_case[slot], j, lane));
    end

    held_i = seen_i;
    held_q = seen_q;
    beats_checked++;
    if (j == 0)
      record_first_beat_time[slot_sequence[slot]] = $realtime;
    if (j == BEATS - 1)
      retire_slot(slot, cycle);
  endtask

  always @(negedge clk) core_check();

  // APB model and scoreboard

  longint apb_edges = 0;
  bit presetn_seen = 1'b1;
  longint apb_fall_edge = -100;
  longint apb_rise_edge = -100;
  bit apb_checking = 1'b0;

  // register model
  logic [6:0] reg_level = RESET_LEVEL;
  logic [2:0] reg_shift = RESET_SHIFT;
  logic [LANES-1:0] reg_enable = RESET_ENABLE;
  real last_setting_write = -NEVER;
  real last_mapped_write = -NEVER;
  real last_write = -NEVER;

  // current access
  bit access_on = 1'b0;
  bit access_write = 1'b0;
  logic [7:0] access_addr = '0;
  logic [31:0] access_data = '0;
  real access_load = 0.0;
  longint accesses = 0;

  // expectation for the current access cycle
  logic [31:0] expect_data = '0;
  logic [31:0] reset_data = '0;
  bit reset_data_allowed = 1'b0;
  bit expect_error = 1'b0;
  bit expect_status = 1'b0;
  bit status_loose = 1'b0;
  bit pending_can_clear = 1'b0;
  bit pending_can_set = 1'b0;
  bit error_can_clear = 1'b0;
  bit error_can_set = 1'b0;

  // outputs as seen in the middle of each pclk cycle
  logic pready_seen = 1'b0;
  logic [31:0] prdata_seen = '0;
  logic pslverr_seen = 1'b0;

  function automatic bit is_mapped(input logic [7:0] addr);
    return addr == ADDR_LEVEL || addr == ADDR_SHIFT || addr == ADDR_ENABLE || addr == ADDR_STATUS;
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] addr, input logic [6:0] level,
                                                 input logic [2:0] shift, input logic [LANES-1:0] enable);
    case (addr)
      ADDR_LEVEL: return {25'd0, level};
      ADDR_SHIFT: return {29'd0, shift};
      ADDR_ENABLE: return 32'(enable);
      default: return 32'd0;
    endcase
  endfunction

  task automatic finish_access(input real at);
    int v;
    accesses++;
    if (access_write) begin
      if (access_addr == ADDR_LEVEL || access_addr == ADDR_SHIFT || access_addr == ADDR_ENABLE) begin
        if (access_addr == ADDR_LEVEL)
          reg_level = access_data[6:0];
        if (access_addr == ADDR_SHIFT)
          reg_shift = access_data[2:0];
        if (access_addr == ADDR_ENABLE)
          reg_enable = access_data[LANES-1:0];
        add_version(at, at + hold_ns, reg_level, reg_shift, reg_enable);
        last_setting_write = at;
      end
      if (access_addr == ADDR_STATUS && access_data[1]) begin
        if (clears == MAX_CLEARS)
          fail("bench: too many error clears");
        clear_first[clears] = at;
        clear_last[clears] = at + hold_ns + 2.0 * clk_ns;
        clear_certain[clears] = presetn && rst_n;
        clears++;
      end
      if (is_mapped(access_addr))
        last_mapped_write = at;
      last_write = at;
    end else if (access_addr == ADDR_STATUS && !prdata_seen[0] && !status_loose) begin
      v = version_before(access_load);
      if (v >= 0 && settled_reads < MAX_READS) begin
        settled_time[settled_reads] = at;
        settled_version[settled_reads] = v;
        settled_reads++;
      end
    end
  endtask

  // what the access cycle that starts at this edge must show
  task automatic prepare_access(input real at);
    bit must_set;
    bit must_clear;
    bit quiet;
    real fall;
    access_load = at;
    expect_error = !is_mapped(access_addr);
    expect_status = (access_addr == ADDR_STATUS) && !access_write;
    expect_data = access_write ? 32'd0 : register_value(access_addr, reg_level, reg_shift, reg_enable);
    reset_data = access_write ? 32'd0 : register_value(access_addr, RESET_LEVEL, RESET_SHIFT, RESET_ENABLE);

    // registers may already be at reset while presetn is low
    reset_data_allowed = (apb_fall_edge > apb_rise_edge) && (apb_edges >= apb_fall_edge + 2);
    status_loose = reset_data_allowed || (apb_fall_edge > apb_rise_edge && apb_edges >= apb_fall_edge);

    // UPDATE_PENDING must still be 1 two pclk edges after a write or after the APB reset
    // ends, because the acknowledge needs two synchroniser edges to return. It must be 0
    // once two rounds have passed with both domains running.
    must_set = (at - last_setting_write <= 2.0 * PCLK_NS + 0.01)
               || (at >= presetn_pin_rise && at <= presetn_pin_rise + 3.5 * PCLK_NS + 0.01)
               || !presetn;

    // A write stays pending through a core reset that acts before the core can load it,
    // and the earliest load follows a request toggled one pclk edge after the write.
    for (int n = 0; n < core_resets; n++)
      if (last_setting_write >= core_reset_clear[n] - 3.0 * clk_ns - PCLK_NS
          && last_setting_write < core_reset_rise[n] && at > last_setting_write
          && at <= core_reset_rise[n] + PCLK_NS)
        must_set = 1'b1;

    // a core reset with nothing pending leaves UPDATE_PENDING at 0
    quiet = 1'b0;
    if (core_resets > 0) begin
      fall = core_reset_fall[core_resets-1];
      quiet = fall >= last_mapped_write + hold_ns + PCLK_NS
              && fall >= presetn_pin_rise + 3.0 * PCLK_NS + hold_ns + PCLK_NS
              && (core_resets < 2 || fall >= core_reset_rise[core_resets-2] + ready_ns + hold_ns + PCLK_NS);
    end
    must_clear = at >= last_mapped_write + hold_ns + PCLK_NS
                 && at >= presetn_pin_rise + 3.0 * PCLK_NS + hold_ns + PCLK_NS
                 && (quiet || (rst_n && at >= rst_pin_rise + ready_ns + hold_ns + PCLK_NS));
    pending_can_set = !must_clear;
    pending_can_clear = !must_set;
    if (must_set && must_clear) begin
      pending_can_set = 1'b1;
      pending_can_clear = 1'b1;
    end

    // FRAMING_ERROR
    status_error_allowed(at, error_can_clear, error_can_set);
  endtask

  // sample the APB inputs at every pclk edge
  task automatic apb_edge();
    real at;
    at = $realtime;
    apb_edges++;

    // presetn at the pin
    if (!presetn && presetn_seen) begin
      apb_fall_edge = apb_edges;
      if (apb_resets == MAX_RESETS)
        fail("bench: too many resets");
      apb_reset_fall[apb_resets] = presetn_pin_fall;
      apb_reset_rise[apb_resets] = NEVER;
      apb_reset_version[apb_resets] = -1;
      apb_resets++;
      for (int n = 0; n < clears; n++)
        if (clear_last[n] > presetn_pin_fall)
          clear_certain[n] = 1'b0;
    end
    if (presetn && !presetn_seen) begin
      apb_rise_edge = apb_edges;
      apb_reset_rise[apb_resets-1] = presetn_pin_rise;
      reg_level = RESET_LEVEL;
      reg_shift = RESET_SHIFT;
      reg_enable = RESET_ENABLE;
      apb_reset_version[apb_resets-1] = versions;
      add_version(((last_write > presetn_pin_fall) ? last_write : presetn_pin_fall) + 0.001,
                  presetn_pin_rise + 3.0 * PCLK_NS + hold_ns, RESET_LEVEL, RESET_SHIFT, RESET_ENABLE);
      for (int n = 0; n < clears; n++)
        if (clear_last[n] > presetn_pin_fall && clear_last[n] < presetn_pin_rise + 3.0 * PCLK_NS + hold_ns)
          clear_last[n] = presetn_pin_rise + 3.0 * PCLK_NS + hold_ns;
    end
    presetn_seen = presetn;

    // end of the access phase
    if (access_on && pready_seen) begin
      finish_access(at);
      access_on = 1'b0;
    end

    // setup phase seen: the access phase starts now
    if (!access_on && psel && !penable) begin
      access_on = 1'b1;
      access_write = pwrite;
      access_addr = paddr;
      access_data = pwdata;
    end
    if (access_on)
      prepare_access(at);
  endtask

  always @(posedge pclk) apb_edge();

  function automatic bit read_data_ok(input logic [31:0] value);
    if (expect_status) begin
      if (value[31:2] !== '0)
        return 1'b0;
      if (status_loose)
        return !$isunknown(value);
      if (value[0] === 1'b1 && !pending_can_set)
        return 1'b0;
      if (value[0] === 1'b0 && !pending_can_clear)
        return 1'b0;
      if (value[1] === 1'b1 && !error_can_set)
        return 1'b0;
      if (value[1] === 1'b0 && !error_can_clear)
        return 1'b0;
      return !$isunknown(value);
    end
    return value === expect_data || (reset_data_allowed && value === reset_data);
  endfunction

  function automatic string status_rule();
    return $sformatf("UPDATE_PENDING may be %s%s, FRAMING_ERROR may be %s%s",
                     pending_can_clear ? "0 " : "", pending_can_set ? "1" : "",
                     error_can_clear ? "0 " : "", error_can_set ? "1" : "");
  endfunction

  // compare every APB output in every pclk cycle
  task automatic apb_check();
    longint cycle;
    bit low;
    bit zero_zone;
    bit either_zone;
    pready_seen = pready;
    prdata_seen = prdata;
    pslverr_seen = pslverr;
    cycle = apb_edges;
    if (!apb_checking) begin
      if (apb_fall_edge > 0 && cycle >= apb_fall_edge + 3)
        apb_checking = 1'b1;
      else
        return;
    end

    // pready is 0 from the third edge after the fall to the second edge after the rise
    low = apb_fall_edge > apb_rise_edge;
    either_zone = (cycle >= apb_fall_edge && cycle <= apb_fall_edge + 2) || (!low && cycle == apb_rise_edge + 2);
    zero_zone = (low && cycle >= apb_fall_edge + 3) || (!low && cycle >= apb_rise_edge && cycle <= apb_rise_edge + 1);

    if (!access_on) begin
      if (pready_seen !== 1'b0 || prdata_seen !== '0 || pslverr_seen !== 1'b0)
        fail($sformatf("pclk cycle %0d: outside an access pready %b prdata %h pslverr %b, expected all 0",
                       cycle, pready_seen, prdata_seen, pslverr_seen));
      return;
    end

    if (zero_zone && pready_seen !== 1'b0)
      fail($sformatf("pclk cycle %0d: pready is %b while the APB domain is in reset", cycle, pready_seen));
    if (!zero_zone && !either_zone && pready_seen !== 1'b1)
      fail($sformatf("pclk cycle %0d: pready is %b in the access phase to %h", cycle, pready_seen, access_addr));

    if (pready_seen === 1'b1) begin
      if (!read_data_ok(prdata_seen))
        fail(expect_status ? $sformatf("pclk cycle %0d: STATUS reads %h, %s", cycle, prdata_seen, status_rule())
                           : $sformatf("pclk cycle %0d: %s %h gives prdata %h, expected %h", cycle,
                                       access_write ? "write" : "read", access_addr, prdata_seen, expect_data));
      if (pslverr_seen !== expect_error)
        fail($sformatf("pclk cycle %0d: pslverr is %b for address %h", cycle, pslverr_seen, access_addr));
    end else begin
      if (prdata_seen !== '0 && !read_data_ok(prdata_seen))
        fail($sformatf("pclk cycle %0d: prdata %h while the access waits", cycle, prdata_seen));
      if (pslverr_seen !== 1'b0 && pslverr_seen !== expect_error)
        fail($sformatf("pclk cycle %0d: pslverr %b while the access waits", cycle, pslverr_seen));
    end
  endtask

  always @(negedge pclk) apb_check();

  // APB master

  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            input bit aligned, output logic [31:0] read_data);
    int waited;
    if (!aligned)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? data : 32'(random_word());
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

  task automatic apb_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, addr, data, 1'b0, ignored);
  endtask

  task automatic apb_read(input logic [7:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'd0, 1'b0, data);
  endtask

  task automatic write_settings(input int level, input int shift, input logic [31:0] enable);
    apb_write(ADDR_LEVEL, 32'(level));
    apb_write(ADDR_SHIFT, 32'(shift));
    apb_write(ADDR_ENABLE, enable);
  endtask

  // poll STATUS until UPDATE_PENDING reads 0
  task automatic wait_settled();
    logic [31:0] value;
    for (int n = 0; n < 40; n++) begin
      apb_read(ADDR_STATUS, value);
      if (value[0] === 1'b0)
        return;
    end
    fail("UPDATE_PENDING stayed 1 for 40 reads");
  endtask

  // read STATUS once the flag has settled, and demand a value
  task automatic expect_error_flag(input bit value);
    logic [31:0] status;
    repeat (14) @(negedge pclk);
    apb_read(ADDR_STATUS, status);
    if (status[1] !== value)
      fail($sformatf("FRAMING_ERROR reads %b, expected %b", status[1], value));
  endtask

  task automatic clear_error();
    apb_write(ADDR_STATUS, 32'h2);
  endtask

  // presetn low for a number of pclk cycles; the caller may start an access at the rise
  task automatic apb_reset_pulse(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // clocks and watchdog

  task automatic run_clk();
    int period_ps;
    real high_ns;
    period_ps = int'(clk_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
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

  // common steps

  // both resets from time 0, then the defaults settle
  task automatic start_run();
    model_self_check();
    push_core_reset(10, 1'b0);
    fork
      begin
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_core_ready();
    wait_settled();
    say("out of reset");
  endtask

  task automatic wait_core_ready();
    wait_stimulus();
    while (!core_ready)
      @(negedge clk);
  endtask

  task automatic wait_outputs();
    wait_stimulus();
    repeat (3) @(negedge clk);
    while (sched_count > 0)
      @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_segments(input int first, input int count);
    if (segments_output - first != count)
      fail($sformatf("%0d segments were output, expected %0d", segments_output - first, count));
  endtask

  task automatic finish_run();
    int loose;
    wait_outputs();
    repeat (8) @(negedge pclk);
    loose = 0;
    for (int n = 0; n < segments_completed; n++)
      if (record_candidates[n] > 1)
        loose++;
    say($sformatf("%0d segments (%0d with a choice of settings), %0d beats, %0d APB accesses, %0d framing events checked",
                  segments_output, loose, beats_checked, accesses, framing_events));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // runs

  // sustained full rate, all lanes
  task automatic test_workload();
    int first;
    longint cycles;
    longint symbols;
    longint latency;
    start_run();
    apb_write(ADDR_SHIFT, 32'd3);
    wait_settled();
    first = segments_completed;
    say("12 segments back to back at full rate");
    for (int n = 0; n < 12; n++) begin
      make_segment(24, 7.0);
      push_segment(0, 0, 1'b0);
    end
    wait_outputs();
    expect_segments(first, 12);

    // steady state over ten whole segment periods
    cycles = record_first_beat[first + 11] - record_first_beat[first + 1];
    symbols = 0;
    for (int n = first + 1; n < first + 11; n++)
      symbols += record_symbols[n];
    latency = 0;
    for (int n = first; n < first + 12; n++)
      if (record_last_beat[n] - record_first_sample[n] > latency)
        latency = record_last_beat[n] - record_first_sample[n];
    $display("FIGURE useful_symbols_per_cycle %0.3f", real'(symbols) / real'(cycles));
    $display("FIGURE segment_latency_cycles %0d", latency);
    $display("FIGURE power_from_ns %0.1f", record_first_beat_time[first]);
    $display("FIGURE power_to_ns %0.1f", record_complete_time[first + 11]);
    if (latency > 512)
      fail($sformatf("segment latency %0d cycles exceeds 512", latency));
  endtask

  // clock running, lane data toggling, nothing valid
  task automatic test_idle();
    real from;
    start_run();
    idle_toggle = 1'b1;
    from = $realtime;
    say("3000 idle cycles with toggling lane data");
    repeat (3000) @(negedge clk);
    $display("FIGURE power_from_ns %0.1f", from);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    if (segments_output != 0 || accepted_starts != 0)
      fail("idle run produced output");
  endtask

  // valid on alternate cycles
  task automatic test_half_rate();
    int first;
    start_run();
    apb_write(ADDR_SHIFT, 32'd3);
    wait_settled();
    idle_toggle = 1'b1;
    first = segments_completed;
    say("6 segments with valid on alternate cycles");
    for (int n = 0; n < 6; n++) begin
      make_segment(24, 7.0);
      push_segment(0, 0, 1'b1);
    end
    wait_outputs();
    expect_segments(first, 6);
    $display("FIGURE power_from_ns %0.1f", record_first_beat_time[first]);
    $display("FIGURE power_to_ns %0.1f", record_complete_time[first + 5]);
  endtask

  // random idle cycles within and between segments
  task automatic test_gaps();
    int first;
    int percent [6] = '{5, 20, 50, 10, 35, 70};
    int longest [6] = '{3, 8, 2, 40, 5, 1};
    start_run();
    apb_write(ADDR_SHIFT, 32'd2);
    wait_settled();
    idle_toggle = 1'b1;
    idle_start_noise = 1'b1;
    scan_toggle = 1'b1;
    first = segments_output;
    for (int n = 0; n < 6; n++) begin
      say($sformatf("segment %0d with gaps in %0d%% of cycles", n, percent[n]));
      make_segment(20 + random_below(10), 6.0);
      push_segment(percent[n], longest[n], 1'b0);
      if (random_below(3) > 0)
        push_idle(random_below(300));
    end
    wait_outputs();
    expect_segments(first, 6);
    if (framing_events != 0)
      fail("cr_start without cr_valid was taken as a transfer");
  endtask

  // read one hex file of a case, one word per line after the comment line
  task automatic read_case_file(input string path, input int words, input bit input_file);
    int fd;
    int count;
    int got;
    string line;
    logic [14*LANES-1:0] word;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      got = $fgets(line, fd);
      if (got == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (line.len() <= 1)
        continue;
      word = '0;
      if ($sscanf(line, "%h", word) != 1)
        fail($sformatf("%s line %0d does not parse", path, count + 2));
      if (count >= words)
        fail($sformatf("%s has more than %0d words", path, words));
      if (input_file)
        case_in[count] = word;
      else
        case_out[count] = word[12*LANES-1:0];
      count++;
    end
    $fclose(fd);
    if (count != words)
      fail($sformatf("%s has %0d words, expected %0d", path, count, words));
  endtask

  // the vectors of the Python model
  task automatic run_case(input string name);
    int fd;
    int level;
    int shift;
    int count;
    int first;
    logic [31:0] enable;
    string folder;
    folder = {"tests/cases/", name};
    fd = $fopen({folder, "/params.txt"}, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s/params.txt", folder));
    if ($fscanf(fd, "%d %d %d %h", level, shift, count, enable) != 4)
      fail($sformatf("%s/params.txt does not parse", folder));
    $fclose(fd);
    if (count < 1 || count > MAX_CASE_SEGMENTS)
      fail($sformatf("%s has %0d segments, the bench takes 1 to %0d", folder, count, MAX_CASE_SEGMENTS));
    read_case_file({folder, "/in.hex"}, count * SEG_LEN, 1'b1);
    read_case_file({folder, "/out.hex"}, count * BEATS, 1'b0);
    say($sformatf("case %s: h %0d s %0d lanes %h, %0d segments", name, level, shift, enable, count));

    write_settings(level, shift, enable);
    wait_settled();
    wait_outputs();
    case_mode = 1'b1;
    case_next = 0;
    first = segments_output;
    for (int n = 0; n < count; n++) begin
      for (int k = 0; k < symbol_count; k++)
        for (int lane = 0; lane < lane_count; lane++) begin
          tx_i[lane][k] = case_in[n*SEG_LEN + k][14*lane +: 7];
          tx_q[lane][k] = case_in[n*SEG_LEN + k][14*lane + 7 +: 7];
        end
      push_segment(0, 0, 1'b0);
    end
    wait_outputs();
    case_mode = 1'b0;
    expect_segments(first, count);
  endtask

  task automatic test_model_cases();
    start_run();
    run_case("nominal");
    run_case("saturation");
    run_case("shift7");
    run_case("clipping");
  endtask

  // register map, every shift, level changes, writes during traffic
  task automatic test_settings();
    logic [31:0] value;
    logic [7:0] unmapped [12] = '{8'h10, 8'h14, 8'h20, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0D, 8'h0F};
    int levels [8] = '{24, 0, 10, 63, 64, 127, 40, 16};
    int first;
    int offset;
    int tag;
    start_run();

    say("reset values and reserved bits");
    apb_read(ADDR_LEVEL, value);
    apb_read(ADDR_SHIFT, value);
    apb_read(ADDR_ENABLE, value);
    apb_read(ADDR_STATUS, value);
    for (int n = 0; n < 4; n++) begin
      value = (n == 0) ? 32'hFFFF_FFFF : ((n == 1) ? 32'h0 : 32'(random_word()));
      apb_write(ADDR_LEVEL, value);
      apb_write(ADDR_SHIFT, ~value);
      apb_write(ADDR_ENABLE, value);
      apb_read(ADDR_LEVEL, value);
      apb_read(ADDR_SHIFT, value);
      apb_read(ADDR_ENABLE, value);
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFD);
    apb_write(ADDR_STATUS, 32'h1);
    apb_read(ADDR_STATUS, value);
    wait_settled();

    say("unmapped addresses");
    for (int n = 0; n < 12; n++) begin
      apb_write(unmapped[n], 32'(random_word()));
      apb_read(unmapped[n], value);
    end
    apb_read(ADDR_LEVEL, value);
    apb_read(ADDR_SHIFT, value);
    apb_read(ADDR_ENABLE, value);
    apb_read(ADDR_STATUS, value);

    say("every OUTPUT_SHIFT with LEVEL_OFFSET changes");
    first = segments_output;
    for (int s = 0; s < 8; s++) begin
      wait_started();
      write_settings(levels[s], s, (s == 5) ? 32'hFFFF_0FFF : 32'hFFFF_FFFF);
      wait_settled();
      make_segment((levels[s] > 31) ? 31 : ((levels[s] < 6) ? 12 : levels[s]), 6.0);
      push_segment(0, 0, 1'b0);
    end

    say("whole register sets written during traffic");
    for (int n = 0; n < 8; n++) begin
      make_segment(20, 6.0);
      tag = stimulus_segments * 1000;
      push_segment(0, 0, 1'b0);
      make_segment(20, 6.0);
      push_segment(0, 0, 1'b0);

      // land the three writes around the next segment start
      offset = 2 + 7 * n;
      wait_tag(tag + SEG_LEN - 40 - offset);
      write_settings(20 + 4 * (n % 3), 1 + n % 3, (n % 2) ? 32'hFFFF_FFFF : 32'h7FFF_FFFE);
      apb_read(ADDR_STATUS, value);
      wait_settled();
      apb_read(ADDR_LEVEL, value);
      apb_read(ADDR_SHIFT, value);
      apb_read(ADDR_ENABLE, value);
    end
    wait_outputs();
    expect_segments(first, 24);
  endtask

  // disabled lanes, and lanes that return at a segment start
  task automatic test_lane_enable();
    int first;
    int tag;
    start_run();
    write_settings(16, 0, 32'hFFFF_FFFF);
    wait_settled();
    first = segments_output;

    say("lanes 3 and 20 carry LLRs, then are disabled");
    make_segment(16, 5.0);
    tx_i[3][SEG_LEN-1] = 7'd0;
    tx_q[3][SEG_LEN-1] = 7'd0;
    tx_i[20][SEG_LEN-1] = 7'd0;
    tx_q[20][SEG_LEN-1] = 7'd0;
    tag = stimulus_segments * 1000;
    push_segment(0, 0, 1'b0);
    wait_tag(tag + 10);
    apb_write(ADDR_ENABLE, ~((32'd1 << 3) | (32'd1 << 20)));
    wait_settled();

    make_segment(16, 5.0);
    tx_i[3][SEG_LEN-1] = 7'd0;
    tx_q[3][SEG_LEN-1] = 7'd0;
    tx_i[20][SEG_LEN-1] = 7'd0;
    tx_q[20][SEG_LEN-1] = 7'd0;
    tag = stimulus_segments * 1000;
    push_segment(0, 0, 1'b0);
    wait_tag(tag + 10);
    apb_write(ADDR_ENABLE, 32'hFFFF_FFFF);
    wait_settled();

    say("lanes 3 and 20 return with the sample-0 case, back to back");
    make_segment(16, 5.0);
    make_first_sample_case(3, 1'b1);
    make_first_sample_case(20, 1'b0);
    tag = stimulus_segments * 1000;
    push_segment(0, 0, 1'b0);
    wait_tag(tag + 10);
    apb_write(ADDR_ENABLE, 32'h0);
    wait_settled();

    say("every lane disabled");
    make_segment(16, 5.0);
    for (int lane = 0; lane < lane_count; lane++) begin
      tx_i[lane][SEG_LEN-1] = 7'd0;
      tx_q[lane][SEG_LEN-1] = 7'd0;
    end
    tag = stimulus_segments * 1000;
    push_segment(0, 0, 1'b0);
    wait_tag(tag + 10);
    apb_write(ADDR_ENABLE, 32'hFFFF_FFFF);
    wait_settled();

    say("every lane returns with the sample-0 case after a gap");
    make_segment(16, 5.0);
    for (int lane = 0; lane < lane_count; lane += 2)
      make_first_sample_case(lane, 1'b1);
    for (int lane = 1; lane < lane_count; lane += 2)
      make_first_sample_case(lane, 1'b0);
    push_idle(5);
    tag = stimulus_segments * 1000;
    push_segment(0, 0, 1'b0);

    say("random lane masks");
    for (int n = 0; n < 3; n++) begin
      wait_tag(tag + 10);
      apb_write(ADDR_ENABLE, 32'(random_word()));
      wait_settled();
      make_segment(16, 5.0);
      tag = stimulus_segments * 1000;
      push_segment(0, 0, 1'b0);
    end
    wait_outputs();
    expect_segments(first, 8);
  endtask

  // the framing table, the sticky flag and its clear
  task automatic test_framing();
    int first;
    int marks [3] = '{1, 137, 255};
    logic [31:0] value;
    start_run();
    apb_write(ADDR_SHIFT, 32'd2);
    wait_settled();
    first = segments_output;

    say("closed, no start, right after reset");
    make_segment(20, 6.0);
    push_transfer(1'b0, 0, -1);
    push_transfer(1'b0, 1, -1);
    push_transfer(1'b0, 2, -1);
    wait_stimulus();
    expect_error_flag(1'b1);
    apb_write(ADDR_STATUS, 32'h0);
    apb_write(ADDR_STATUS, 32'h1);
    expect_error_flag(1'b1);
    clear_error();
    expect_error_flag(1'b0);

    say("closed, no start, between segments");
    make_segment(20, 6.0);
    push_segment(0, 0, 1'b0);
    for (int n = 0; n < 5; n++)
      push_transfer(1'b0, n, -1);
    make_segment(20, 6.0);
    push_segment(0, 0, 1'b0);
    wait_stimulus();
    expect_error_flag(1'b1);
    clear_error();
    expect_error_flag(1'b0);

    for (int m = 0; m < 3; m++) begin
      say($sformatf("cr_start where index %0d was expected", marks[m]));
      make_segment(20, 6.0);
      push_partial(marks[m]);
      make_segment(20, 6.0);
      push_segment(0, 0, 1'b0);
      wait_stimulus();
      expect_error_flag(1'b1);
      clear_error();
      expect_error_flag(1'b0);
    end

    say("cr_start at every index from 1 to 255, each abandoning the last");
    make_segment(20, 6.0);
    for (int k = 1; k < symbol_count; k++)
      push_partial(k);
    push_segment(0, 0, 1'b0);
    wait_stimulus();
    expect_error_flag(1'b1);
    clear_error();
    expect_error_flag(1'b0);

    say("cr_start without cr_valid inside a segment");
    make_segment(20, 6.0);
    for (int k = 0; k < symbol_count; k++) begin
      if (k == 60 || k == 61 || k == 200) begin
        push_first_after_reset(1'b0, 1'b1);
      end
      push_transfer(k == 0, k, -1);
    end
    wait_stimulus();
    expect_error_flag(1'b0);

    say("clears against a stream of errors");
    for (int n = 0; n < 12; n++) begin
      push_idle(random_below(10));
      wait_stimulus();
      for (int k = 0; k < 130; k++)
        push_transfer(1'b0, k, -1);
      repeat (25) @(negedge clk);
      clear_error();
      apb_read(ADDR_STATUS, value);
      apb_read(ADDR_STATUS, value);
      apb_read(ADDR_STATUS, value);
      wait_stimulus();
      expect_error_flag(1'b1);
    end
    clear_error();
    expect_error_flag(1'b0);

    say("errors after rst_n");
    push_transfer(1'b0, 0, -1);
    wait_stimulus();
    expect_error_flag(1'b1);
    push_core_reset(4, 1'b1);
    push_early_transfers(1'b0, 1'b0);
    push_idle(ready_items() - 4);
    wait_stimulus();
    expect_error_flag(1'b0);
    push_core_reset(4, 1'b0);
    push_early_transfers(1'b1, 1'b1);
    push_idle(ready_items() - 4);
    push_transfer(1'b0, 0, -1);
    wait_stimulus();
    expect_error_flag(1'b1);
    clear_error();
    expect_error_flag(1'b0);
    make_segment(20, 6.0);
    push_segment(0, 0, 1'b0);
    wait_stimulus();
    expect_error_flag(1'b0);

    say("errors after presetn");
    push_transfer(1'b0, 0, -1);
    wait_stimulus();
    expect_error_flag(1'b1);
    apb_reset_pulse(4);
    apb_read(ADDR_STATUS, value);

    // check that presetn emptied the error synchroniser
    if (value[1] !== 1'b0)
      fail($sformatf("STATUS reads %h in the first access after presetn, expected FRAMING_ERROR at its reset value 0", value));
    expect_error_flag(1'b1);
    clear_error();
    expect_error_flag(1'b0);
    apb_reset_pulse(4);
    apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, value);
    expect_error_flag(1'b0);
    wait_settled();
    apb_reset_pulse(4);
    @(negedge clk);
    push_transfer(1'b0, 0, -1);
    wait_stimulus();
    expect_error_flag(1'b1);
    wait_settled();
    clear_error();
    expect_error_flag(1'b0);
    wait_outputs();
    expect_segments(first, 8);
  endtask

  // saturation patterns
  // Each holds at h = 1, from any metrics before and after it, and sets x at its third symbol.
  // Every negative L(d) is at least -64 from the zero start, so x = -64 is the lowest L(u)
  // and rounds to 0 at s = 7. An output of -32 at s = 7 would need x of -4160 or less.
  localparam int PATTERNS = 10;
  localparam int PATTERN_LENGTH = 5;
  localparam int PATTERN_LEVEL = 1;
  int pattern_sample [PATTERNS][PATTERN_LENGTH] = '{
    '{-64, -64, 0, 63, -64}, '{-64, -64, 1, 63, 0}, '{-64, -32, -1, 63, 0}, '{-64, -64, 32, 0, 0},
    '{-64, -32, 1, 32, 0}, '{-64, -32, -1, -64, 0}, '{-64, -1, 32, -64, 0}, '{-64, -64, -1, -64, 0},
    '{-64, -64, -64, 0, 32}, '{-64, -64, -64, -64, 0}};
  int pattern_x [PATTERNS] = '{-64, -63, -33, -32, -31, 31, 32, 63, 64, 126};
  int pattern_shift [3] = '{0, 1, 7};
  int pattern_u [3][PATTERNS] = '{
    '{-31, -31, -31, -31, -31, 31, 31, 31, 31, 31},
    '{-31, -31, -16, -16, -15, 16, 16, 31, 31, 31},
    '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1}};
  int pattern_start [2][LANES][PATTERNS];

  // lay every pattern on every lane and dimension, in an order of its own for each
  function automatic void place_patterns();
    int pattern;
    int start;
    for (int lane = 0; lane < lane_count; lane++)
      for (int dimension = 0; dimension < 2 + rolled; dimension++)
        for (int slot = 0; slot < PATTERNS + rolled; slot++) begin
          pattern = (slot + lane + 3 * dimension) % PATTERNS;
          start = 14 + 22 * slot + (lane + 5 * dimension) % 8;
          pattern_start[dimension][lane][pattern] = start;
          for (int n = 0; n < PATTERN_LENGTH + rolled; n++)
            if (dimension == 0)
              tx_i[lane][start + n] = 7'(pattern_sample[pattern][n]);
            else
              tx_q[lane][start + n] = 7'(pattern_sample[pattern][n]);
        end
  endfunction

  // confirm x and the output of every pattern in the bench's model before driving it
  task automatic check_patterns(input int variant);
    int symbol;
    int step_clamps;
    int output_clamps;
    step_clamps = model_step_clamps;
    output_clamps = model_output_clamps;
    for (int lane = 0; lane < lane_count; lane++)
      for (int dimension = 0; dimension < 2 + rolled; dimension++) begin
        for (int k = 0; k < symbol_count; k++)
          model_r[k] = int'($signed((dimension == 0) ? tx_i[lane][k] : tx_q[lane][k]));
        detect_lane(PATTERN_LEVEL, pattern_shift[variant]);
        for (int pattern = 0; pattern < PATTERNS + rolled; pattern++) begin
          symbol = pattern_start[dimension][lane][pattern] + 2;
          if (model_x[symbol] != pattern_x[pattern] || model_u[symbol] != pattern_u[variant][pattern])
            fail($sformatf("bench: pattern %0d on lane %0d %s gives x %0d and u_%0d = %0d at s %0d, expected x %0d and %0d",
                           pattern, lane, (dimension == 0) ? "I" : "Q", model_x[symbol], symbol, model_u[symbol],
                           pattern_shift[variant], pattern_x[pattern], pattern_u[variant][pattern]));
        end
      end
    model_step_clamps = step_clamps;
    model_output_clamps = output_clamps;
  endtask

  // The step clamp cannot act, since from the zero start every metric stays within
  // -64 to 63. This run covers the widest branch metrics and the output clamp.
  task automatic test_saturation();
    int first;
    int levels [8] = '{0, 63, 64, 65, 66, 100, 127, 127};
    int shifts [8] = '{2, 0, 0, 1, 0, 2, 0, 3};
    int amplitudes [8] = '{40, 63, 40, 45, 63, 63, 63, 30};
    start_run();
    first = segments_output;
    for (int n = 0; n < 8; n++) begin
      say($sformatf("h %0d s %0d", levels[n], shifts[n]));
      wait_started();
      write_settings(levels[n], shifts[n], 32'hFFFF_FFFF);
      wait_settled();
      make_segment(amplitudes[n], 12.0);
      for (int k = 0; k < symbol_count; k += 5) begin
        tx_i[random_below(LANES)][k] = 7'h40;
        tx_q[random_below(LANES)][k] = 7'h3F;
      end
      push_segment(0, 0, 1'b0);
    end

    // drive x from -64 to 126 on every lane at s = 0, 1 and 7
    for (int variant = 0; variant < 3; variant++) begin
      say($sformatf("h %0d s %0d, x of -64 to 126 on every lane and dimension", PATTERN_LEVEL, pattern_shift[variant]));
      wait_started();
      write_settings(PATTERN_LEVEL, pattern_shift[variant], 32'hFFFF_FFFF);
      wait_settled();
      make_segment(30, 12.0);
      place_patterns();
      check_patterns(variant);
      push_segment(0, 0, 1'b0);
    end

    wait_outputs();
    expect_segments(first, 11);
    say($sformatf("metrics within %0d to %0d, step clamp acted %0d times, output clamp %0d times",
                  model_metric_low, model_metric_high, model_step_clamps, model_output_clamps));
    if (model_output_clamps == 0)
      fail("the output clamp never acted");
  endtask

  // A long rst_n with a write to OUTPUT_SHIFT that the core cannot load before its reset
  // acts: on the last pclk edge before the fall, on each of the first three pclk edges
  // after the reset has acted (the fourth clk edge after the fall), or no write at all.
  localparam int ROUND_PAIR_CYCLES = 27;
  localparam int LONG_RESET_CYCLES = 200;
  localparam real SETTLE_NS = 120.0;
  localparam real SEGMENT_SETTLE_NS = 408.0;

  task automatic write_across_core_reset();
    int shift;
    int stride;
    int waits;
    int reads;
    bit segment;
    real settle;
    real anchor;
    real fall;
    real acted;
    real write_end;
    string place [5] = '{"a write to OUTPUT_SHIFT just before the fall",
                         "a write to OUTPUT_SHIFT on the first pclk edge after the reset acts",
                         "a write to OUTPUT_SHIFT on the second pclk edge after the reset acts",
                         "a write to OUTPUT_SHIFT on the third pclk edge after the reset acts",
                         "no write"};
    logic [31:0] value;
    write_settings(26, 0, 32'hFFFF_FFFF);
    wait_settled();
    shift = 0;
    settle = 0.0;

    for (int placement = 0; placement < 5; placement++) begin
      stride = (placement < 2) ? 2 : 3;
      say($sformatf("rst_n for %0d cycles with %s, the fall moved in steps of %0d cycles",
                    LONG_RESET_CYCLES, place[placement], stride));

      for (int delay = 0; delay < ROUND_PAIR_CYCLES; delay += stride) begin
        // Start each step a fixed time after the last rst_n rose, and end each reset on a
        // fixed clk edge, so that the rounds keep one phase and the fall moves across them.
        // The longer wait for a segment is a whole number of round pairs.
        wait_stimulus();
        do
          @(negedge pclk);
        while ($realtime < rst_pin_rise + settle);
        anchor = $realtime;
        @(posedge clk);
        push_idle(11 + delay);
        push_core_reset(LONG_RESET_CYCLES + ROUND_PAIR_CYCLES - delay, 1'b0);
        fall = $realtime + (clk_ns - clk_low_ns) + (11 + delay) * clk_ns;
        acted = fall + clk_low_ns + 3.0 * clk_ns;

        // end the write's access phase on the chosen pclk rising edge
        if (placement == 0)
          write_end = anchor + PCLK_NS / 2.0 + PCLK_NS * ($ceil((fall - anchor - PCLK_NS / 2.0) / PCLK_NS) - 1.0);
        else
          write_end = anchor + PCLK_NS / 2.0
                      + PCLK_NS * ($floor((acted - anchor - PCLK_NS / 2.0) / PCLK_NS) + real'(placement));
        if (placement < 4) begin
          waits = $rtoi((write_end - 1.5 * PCLK_NS - anchor) / PCLK_NS + 0.5);
          repeat (waits) @(negedge pclk);
          shift = (shift + 3) % 8;
          apb_access(1'b1, ADDR_SHIFT, 32'(shift), 1'b1, value);
        end

        // read STATUS back to back while rst_n is low
        if (rst_n === 1'b1)
          @(negedge rst_n);
        reads = 0;
        while (rst_n === 1'b0) begin
          apb_read(ADDR_STATUS, value);
          reads++;
        end
        if (reads < 10)
          fail($sformatf("bench: only %0d STATUS reads while rst_n was low", reads));
        wait_settled();

        // check on every other write that the next segment uses it
        segment = placement < 4 && (delay / stride) % 2 == 1;
        settle = segment ? SEGMENT_SETTLE_NS : SETTLE_NS;
        if (segment) begin
          make_segment(24, 7.0);
          push_segment(0, 0, 1'b0);
          wait_stimulus();
          repeat (OUT_DELAY + 2) @(negedge clk);
          if (!newest_segment_uses(7'd26, 3'(shift)))
            fail($sformatf("the segment after rst_n did not use OUTPUT_SHIFT %0d", shift));
        end
      end
    end
    wait_outputs();
  endtask

  // rst_n alone in mid-traffic and mid-output
  task automatic test_reset_core();
    int first;
    int tag;
    logic [31:0] value;
    int cut [4] = '{100, 5, 255, 250};
    start_run();
    write_settings(30, 2, 32'hFFF7_FFBF);
    wait_settled();
    first = segments_output;

    for (int n = 0; n < 4; n++) begin
      say($sformatf("rst_n at index %0d of a segment, while the last one is output", cut[n]));
      make_segment(30, 8.0);
      push_segment(0, 0, 1'b0);
      make_segment(30, 8.0);
      push_partial(cut[n]);
      push_core_reset(4, n % 2 == 0);
      if (n == 3) begin
        push_early_transfers(1'b0, 1'b1);
        push_idle(ready_items() - 4);
      end else begin
        push_first_after_reset(1'b1, n < 2);
        push_idle(ready_items() - 1);
      end
      make_segment(30, 8.0);
      push_segment(0, 0, 1'b0);
      make_segment(30, 8.0);
      push_segment(0, 0, 1'b0);
      wait_outputs();
      expect_error_flag(1'b0);
      apb_read(ADDR_LEVEL, value);
      apb_read(ADDR_SHIFT, value);
      apb_read(ADDR_ENABLE, value);
    end

    say("rst_n during the output only");
    make_segment(30, 8.0);
    tag = stimulus_segments * 1000;
    push_segment(0, 0, 1'b0);
    wait_stimulus();
    repeat (100) @(negedge clk);
    push_core_reset(4, 1'b0);
    push_idle(ready_items());
    wait_outputs();

    say("rst_n after one and after two writes");
    for (int writes = 1; writes <= 2; writes++) begin
      for (int w = 0; w < writes; w++)
        apb_write(ADDR_LEVEL, 32'(26 + 2 * w + writes));
      push_core_reset(4, 1'b0);
      push_early_transfers(1'b1, writes == 2);
      push_idle(ready_items() - 4);
      make_segment(28, 8.0);
      push_segment(0, 0, 1'b0);
      make_segment(28, 8.0);
      push_segment(0, 0, 1'b0);
      wait_outputs();
    end
    expect_segments(first, 13);

    write_across_core_reset();
  endtask

  // presetn alone in mid-access, an access at its end, reset values reach the core
  task automatic test_reset_apb();
    int first;
    logic [31:0] value;
    start_run();
    write_settings(30, 3, 32'hF0F0_FFFF);
    wait_settled();
    first = segments_output;

    // traffic runs through every APB reset
    for (int n = 0; n < 8; n++) begin
      make_segment(28, 7.0);
      push_segment(0, 0, 1'b0);
    end

    for (int n = 0; n < 6; n++) begin
      say($sformatf("presetn %0d pclk cycles into a run of accesses", n));
      write_settings(34 + n, 1 + n % 3, 32'hFF00_FFFF);
      wait_settled();
      fork
        begin
          for (int a = 0; a < 4; a++) begin
            apb_write(ADDR_LEVEL, 32'(40 + a));
            apb_read(ADDR_ENABLE, value);
          end
        end
        begin
          repeat (n + 1) @(negedge pclk);
          apb_reset_pulse(4);
        end
      join
      apb_read(ADDR_LEVEL, value);
      apb_read(ADDR_SHIFT, value);
      apb_read(ADDR_ENABLE, value);
      wait_settled();
      repeat (10) @(negedge pclk);

      say("an access in the first pclk cycle after presetn");
      apb_write(ADDR_SHIFT, 32'd5);
      apb_reset_pulse(4);
      if (n % 2 == 0)
        apb_access(1'b0, (n % 4 == 0) ? ADDR_STATUS : ADDR_LEVEL, 32'd0, 1'b1, value);
      else
        apb_access(1'b1, ADDR_LEVEL, 32'd50, 1'b1, value);
      apb_read(ADDR_LEVEL, value);
      apb_read(ADDR_SHIFT, value);
      apb_read(ADDR_ENABLE, value);
      wait_settled();
    end
    wait_outputs();
    expect_segments(first, 8);

    // Move the fall of presetn by an eighth of a pclk cycle per step across two rounds,
    // so that some resets act on the edge after a round has started.
    say("presetn at 48 phases of the rounds, each after LEVEL_OFFSET is written to 0x40");
    for (int step = 0; step < 48; step++) begin
      apb_write(ADDR_LEVEL, 32'h40);
      wait_settled();
      @(negedge pclk);
      #((real'(step) + 0.5) * PCLK_NS / 8.0);
      presetn = 1'b0;
      #(4.0 * PCLK_NS);
      presetn = 1'b1;
      apb_read(ADDR_LEVEL, value);
      wait_settled();
    end

    say("reset values in a segment");
    apb_reset_pulse(4);
    wait_settled();
    make_segment(24, 6.0);
    push_segment(0, 0, 1'b0);
    wait_outputs();
    if (version_level[last_used_version] != RESET_LEVEL || version_shift[last_used_version] != RESET_SHIFT
        || version_enable[last_used_version] != RESET_ENABLE)
      fail("the last segment did not use the reset values");
    expect_segments(first, 9);
  endtask

  // random activity on both sides
  task automatic random_activity(input int cycles);
    logic [31:0] value;
    logic [7:0] addresses [6] = '{ADDR_LEVEL, ADDR_SHIFT, ADDR_ENABLE, ADDR_STATUS, 8'h10, 8'h44};
    cr_item_t item;
    make_segment(24, 8.0);
    for (int n = 0; n < cycles; n++) begin
      item = idle_item();
      item.valid = random_below(100) < 70;
      item.start = item.valid && random_below(300) == 0;
      for (int lane = 0; lane < lane_count; lane++) begin
        item.i[7*lane +: 7] = tx_i[lane][n % SEG_LEN];
        item.q[7*lane +: 7] = tx_q[lane][n % SEG_LEN];
      end
      cr_queue.push_back(item);
    end
    while (cr_queue.size() > cycles / 4) begin
      if (random_below(2) == 0)
        apb_write(addresses[random_below(6)], 32'(random_word()));
      else
        apb_read(addresses[random_below(6)], value);
    end
  endtask

  // the segment scheduled last has one candidate with these settings
  function automatic bit newest_segment_uses(input logic [6:0] level, input logic [2:0] shift);
    int slot;
    if (sched_count == 0)
      return 1'b0;
    slot = (sched_head + sched_count - 1) % SLOTS;
    return slot_candidates[slot] == 1 && version_level[slot_version[slot][0]] == level
           && version_shift[slot_version[slot][0]] == shift;
  endfunction

  // Both resets at their shortest and together, after values other than the reset values
  // are held. A start comes 15 clk cycles after rst_n rises, when presetn has just risen,
  // or on the first clk edge at the ready bound after a start in every cycle that ends
  // while presetn is low. Indices 1 to 255 follow.
  task automatic shortest_resets_together(input int count);
    int lag;
    int early;
    int wait_cycles;
    int first;
    real rise;
    real apb_rise;
    string start_place [2] = '{"15 cycles after rst_n rises", "at the ready bound"};
    for (int n = 0; n < count; n++) begin
      say($sformatf("both resets at their shortest, start %s", start_place[n % 2]));
      write_settings(40 + n % 7, 1 + n % 5, 32'h5A5A_F0F0 ^ 32'(n));
      wait_settled();
      lag = random_below(ROUND_PAIR_CYCLES);
      repeat (lag) @(negedge clk);
      first = segments_output;
      make_segment(24, 7.0);
      fork
        apb_reset_pulse(4);
        begin
          @(negedge presetn);
          @(posedge clk);
          push_core_reset(4, 1'b0);
          if (n % 2 == 0) begin
            push_idle(15);
          end else begin
            @(negedge rst_n);
            rise = $realtime + 4.0 * clk_ns;
            apb_rise = presetn_pin_fall + 4.0 * PCLK_NS;
            early = $rtoi($ceil((apb_rise - rise - clk_low_ns) / clk_ns - 0.5));
            wait_cycles = $rtoi($ceil((apb_rise + ready_ns - rise - clk_low_ns) / clk_ns - 1.0e-6));
            for (int k = 0; k < early; k++)
              push_first_after_reset(1'b1, 1'b1);
            push_idle(wait_cycles - early);
          end
          push_segment(0, 0, 1'b0);
        end
      join
      wait_stimulus();
      repeat (OUT_DELAY + 4) @(negedge clk);

      // expect framing errors after a dropped start, else a segment with the reset values
      if (last_start_dropped) begin
        expect_error_flag(1'b1);
        clear_error();
        expect_error_flag(1'b0);
      end else begin
        wait_outputs();
        expect_segments(first, 1);
        if (version_level[last_used_version] != RESET_LEVEL || version_shift[last_used_version] != RESET_SHIFT
            || version_enable[last_used_version] != RESET_ENABLE)
          fail("the segment after both resets did not use the reset values");
        expect_error_flag(1'b0);
      end
    end
  endtask

  // both resets, and each reset in each cycle of a settings round
  task automatic test_reset_both();
    int first;
    int lag;
    logic [31:0] value;
    start_run();

    for (int n = 0; n < 3; n++) begin
      say($sformatf("both resets from a random state, round %0d", n));
      random_activity(500 + random_below(300));
      lag = random_below(12);
      wait_stimulus();
      fork
        begin
          push_core_reset(4, 1'b1);
          push_early_transfers(1'b1, 1'b1);
          wait_stimulus();
        end
        begin
          repeat (lag) @(negedge clk);
          apb_reset_pulse(4);
          apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, value);
        end
      join
      wait_core_ready();
      wait_settled();
      expect_error_flag(1'b0);
      first = segments_output;
      make_segment(24, 7.0);
      push_segment(0, 0, 1'b0);
      wait_outputs();
      expect_segments(first, 1);
      if (version_level[last_used_version] != RESET_LEVEL || version_shift[last_used_version] != RESET_SHIFT
          || version_enable[last_used_version] != RESET_ENABLE)
        fail("the segment after both resets did not use the reset values");
    end

    say("rst_n in each clk cycle of a settings round");
    for (int k = 0; k < 24; k++) begin
      apb_write(ADDR_LEVEL, 32'(20 + k % 9));
      apb_write(ADDR_SHIFT, 32'(k % 4));
      @(negedge clk);
      push_idle(k);
      push_core_reset(4, 1'b0);
      push_early_transfers(k % 2 == 0, 1'b1);
      wait_core_ready();
      wait_settled();
      make_segment(24, 7.0);
      push_segment(0, 0, 1'b0);
      wait_stimulus();
      repeat (OUT_DELAY + 24) @(negedge clk);
      if (!newest_segment_uses(7'(20 + k % 9), 3'(k % 4)))
        fail("the segment after rst_n did not use the last write");
    end
    wait_outputs();

    say("presetn in each clk cycle of a settings round");
    for (int k = 0; k < 24; k++) begin
      apb_write(ADDR_LEVEL, 32'(30 + k % 5));
      apb_write(ADDR_SHIFT, 32'(1 + k % 3));
      @(negedge clk);
      repeat (k) @(negedge clk);
      apb_reset_pulse(4);
      apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, value);
      wait_settled();
      make_segment(24, 7.0);
      push_segment(0, 0, 1'b0);
      wait_stimulus();
      repeat (OUT_DELAY + 24) @(negedge clk);
      if (!newest_segment_uses(RESET_LEVEL, RESET_SHIFT))
        fail("the segment after presetn did not use the reset values");
    end
    wait_outputs();

    shortest_resets_together(16);
  endtask

  // main

  initial begin : main
    real phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_ns));
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng == 0)
      rng = 1;
    round_ns = 3.0 * PCLK_NS + 4.0 * clk_ns;
    hold_ns = 2.0 * round_ns;
    ready_ns = 3.0 * PCLK_NS + 8.0 * clk_ns;
    flag_delay_ns = 4.0 * clk_ns;
    phase = 0.1 + 0.037 * (seed % 97);
    say($sformatf("seed %0d, clk %0.3f ns, pclk %0.1f ns", seed, clk_ns, PCLK_NS));
    fork
      run_clk();
      run_pclk(phase);
      watchdog(60000.0);
    join_none
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "half_rate": test_half_rate();
      "gaps": test_gaps();
      "model_cases": test_model_cases();
      "settings": test_settings();
      "lane_enable": test_lane_enable();
      "framing": test_framing();
      "saturation": test_saturation();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
