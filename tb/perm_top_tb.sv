// Darningo-PERM top-level testbench
module perm_top_tb;

  import perm_pkg::*;
  import perm_tb_model::*;

  // Port timing and limits
  localparam int PART_LATENCY          = 5;
  localparam int FULL_LATENCY          = 9 + BEATS;
  localparam int FULL_LIMIT            = 10 + BEATS;
  localparam int LAUNCH_TO_RESULT      = 8 + BEATS;
  localparam int PART_MISS_LATENCY     = TILE_SOLVE_CYCLES + 8;
  localparam int FULL_MISS_LATENCY     = 2 * TILE_SOLVE_CYCLES + ROUTER_CYCLES + INDEX_BEATS + COLOUR_BEATS + BEATS + 20;
  localparam int PREFETCH_CYCLES       = 2 * TILE_SOLVE_CYCLES + ROUTER_CYCLES + INDEX_BEATS + COLOUR_BEATS + 26;
  localparam int PREFETCH_AHEAD        = 2 * (TILE_SOLVE_CYCLES + 2);
  // A miss may wait behind one bank solve in its tile, and 8 more cycles cover the bank write
  localparam int PART_MISS_BEHIND_BANK = PART_MISS_LATENCY + TILE_SOLVE_CYCLES + 8;
  localparam int DELIVERY_RING         = 10;
  localparam int DELIVERY_CORE         = 16;
  localparam int RING_DELAY            = 9;
  localparam int CORE_RESET_CYCLES     = 8;
  localparam int RING_RESET_CYCLES     = 4;
  localparam int CORE_RESET_EFFECT     = 8;
  localparam int CORE_READY_AFTER      = 8;
  localparam int RING_RESUME_EDGE      = 8;
  localparam int RING_KEEP_EDGE        = 2;
  localparam int RING_LOSE_EDGE        = 8;
  localparam int CROSSING_RING         = 8;
  localparam int HELD_RESET_CYCLES     = 1400;
  localparam int RELEASE_POSITIONS     = 10;
  localparam int RING_RESET_TAIL       = 17;
  // With both resets applied, core reset must stay low this many ring_clk cycles after ring reset falls
  localparam int BOTH_RING_HOLD        = 6;

  // Capture sequence, counted in captures. Both resets are held for 8 captures, which covers each
  // minimum and the hold of core reset after ring reset, and one operand is offered once op_ready
  // must be up.
  localparam int CAPTURE_PULSES   = 2;
  localparam int CAPTURE_RESET    = 2 * RING_RESET_CYCLES;
  localparam int CAPTURE_CLEAR    = (CORE_RESET_EFFECT + CAPTURE_PULSES - 1) / CAPTURE_PULSES;
  localparam int CAPTURE_READY    = CAPTURE_RESET + (CORE_READY_AFTER + CAPTURE_PULSES - 1) / CAPTURE_PULSES;
  localparam int CAPTURE_OFFER    = CAPTURE_READY + 1;
  localparam int CAPTURE_EDGE     = CAPTURE_PULSES * (CAPTURE_OFFER - 1) + 1 + PART_MISS_LATENCY;
  localparam int CAPTURE_RESULT   = (CAPTURE_EDGE + CAPTURE_PULSES - 1) / CAPTURE_PULSES;
  localparam int CAPTURE_COUNT    = CAPTURE_RESULT + 3;
  localparam int CAPTURE_RING_OUT = CAPTURE_RESET + RING_RESET_TAIL + 1;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 2.5;
  // Load more shift cycles than the longest chain (1,786 flops), because the placement-ordered stitch can lengthen it
  localparam int  SCAN_LOAD_CYCLES = 2048;

  // Test-mode waits of the integration notes (Test modes): at least 4 ring_clk cycles after each rise
  // of test_mode or scan_en, and 8 after the fall of scan_en, by which the capture pulses have passed
  localparam real TEST_WAIT_NS      = 5 * RING_PERIOD_NS;
  localparam real CAPTURE_SETTLE_NS = 8 * RING_PERIOD_NS;
  localparam real CAPTURE_HOLD_NS   = 3 * RING_PERIOD_NS;
  localparam int  DATA_WIDTH     = GROUPS * GROUP_DATA;
  localparam int  INDEX_WIDTH    = GROUPS * GROUP_INDEX;
  localparam int  TAG_WIDTH      = GROUP_LANES * LOCAL_BITS;

  typedef logic [GROUP_DATA-1:0]  group_data_t;
  typedef logic [GROUP_INDEX-1:0] group_index_t;
  typedef logic [DATA_WIDTH-1:0]  full_data_t;
  typedef logic [INDEX_WIDTH-1:0] full_index_t;
  typedef logic [8*PREFETCH_BYTES-1:0] payload_t;
  typedef logic [2*GROUPS+DATA_WIDTH+RING_BITS:0] outputs_t;

  typedef enum int {MODE_PART, MODE_FULL, MODE_PROBE} model_mode_t;

  typedef struct {
    group_data_t  data;
    group_index_t index;
    int           gap;
    bit           generated;
  } operand_t;

  typedef struct {
    group_data_t data;
    group_data_t alternative;
    bit          has_alternative;
    longint      accepted;
    int          exact;
    int          limit;
    bit          miss;
    bit          full;
    bit          probe;
    bit          measured;
    longint      vector;
    longint      previous;
  } expect_t;

  typedef struct {
    group_data_t  data;
    group_index_t index;
    longint       accepted;
  } part_t;

  typedef struct {
    int  target;
    real entry_ns;
    real bound_ns;
    bit  bound_known;
  } mode_write_t;

  typedef struct {
    logic [7:0] data;
    logic       frame;
    int         mode;
  } ring_byte_t;

  // Ports
  logic                      core_clk;
  logic                      ring_clk;
  logic                      scan_clk;
  logic                      core_rst_n;
  logic                      ring_rst_n;
  logic [GROUPS-1:0]         op_valid;
  logic [GROUPS-1:0]         op_ready;
  logic [DATA_WIDTH-1:0]     op_data;
  logic [INDEX_WIDTH-1:0]    op_index;
  logic [GROUPS-1:0]         res_valid;
  logic [DATA_WIDTH-1:0]     res_data;
  logic [RING_BITS-1:0]      ring_in_data;
  logic                      ring_in_frame;
  logic [RING_BITS-1:0]      ring_out_data;
  logic                      ring_out_frame;
  logic                      test_mode;
  logic                      scan_en;
  logic [SCAN_CHAINS-1:0]    scan_in;
  logic [SCAN_CHAINS-1:0]    scan_out;

  perm_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_data        (op_data),
    .op_index       (op_index),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Ring pass-through check
  bit     ring_checks = 0;
  int     ring_errors;
  longint ring_checked;

  perm_tb_ring_monitor #(
    .DELAY      (RING_DELAY),
    .RESET_TAIL (RING_RESET_TAIL)
  ) u_ring_monitor (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .enable         (ring_checks),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .errors         (ring_errors),
    .checked        (ring_checked)
  );

  // Run state
  string       test_name = "";
  int unsigned seed = 0;
  real         core_period_ns = 1.0;
  real         ring_stretch_ns = 0.0;
  int          errors = 0;
  int          max_errors = 20;
  bit          running = 0;
  bit          core_checks = 0;
  bit          data_junk = 1;
  bit          ring_junk = 0;
  bit          ports_held = 0;
  bit          ring_feed_in_reset = 0;
  logic [8:0]  capture_byte = '0;
  longint      core_cycle = 0;
  longint      ring_cycle = 0;
  event        core_step;
  event        ring_step;

  // Operand driver
  operand_t          offer_queue [GROUPS][$];
  bit                hold [GROUPS];
  bit                auto_on [GROUPS];
  group_index_t      auto_index [GROUPS];
  bit                auto_random_high = 0;
  int                drop_percent = 0;
  logic [GROUPS-1:0] offered = '0;
  logic [GROUPS-1:0] ready_seen = '0;
  operand_t          offer_item [GROUPS];
  bit                offer_from_queue [GROUPS];

  // Scoreboard
  expect_t     expect_queue [GROUPS][$];
  part_t       part_queue [GROUPS][$];
  part_t       probe_parts [GROUPS][$];
  model_mode_t model_mode = MODE_PART;
  int          mode_written = 0;
  mode_write_t mode_writes [$];
  longint      rules_from_cycle = 0;

  logic [TAG_WIDTH-1:0] part_tag [GROUPS];
  bit                   part_tag_valid [GROUPS];
  full_index_t          full_tag = '0;
  bit                   full_tag_valid = 0;
  real                  prefetch_busy_until_ns = 0.0;

  // Full-width launch tracking
  longint vector_count = 0;
  bit     launch_known = 0;
  longint last_launch = 0;
  bit     no_launch_yet = 1;
  bit     launch_wait = 0;
  longint launch_wait_vector = 0;
  bit     ready_after_miss_seen = 0;
  longint ready_after_miss_cycle = 0;
  bit     early_part_seen = 0;
  longint early_part_cycle = 0;
  longint result_vector = -1;
  longint result_vector_edge = 0;
  longint vector_first_log [$];
  longint vector_last_log [$];
  longint vector_result_log [$];

  // Probe outcome
  int probe_part_votes = 0;
  int probe_full_votes = 0;
  int outcomes_full = 0;
  int outcomes_part = 0;

  // Core reset tracking
  bit                core_low = 0;
  real               core_fall_ns = 0.0;
  real               core_rise_ns = 0.0;
  longint            core_fall_cycle = 0;
  longint            core_rise_cycle = 0;
  bit                core_recovering = 0;
  logic [GROUPS-1:0] ready_since_rise = '0;

  // Ring reset tracking
  real    ring_fall_ns = 0.0;
  longint ring_hold_until_edge = 0;

  // Capture tracking
  outputs_t    capture_held;
  group_data_t capture_expect [GROUPS];
  bit          capture_result_seen;
  bit          capture_moved;
  bit          capture_early;
  bit          capture_wrong;

  // Measurement
  bit     measure_on = 0;
  longint part_count [GROUPS];
  longint part_first [GROUPS];
  longint part_last [GROUPS];
  longint full_count = 0;
  longint full_first = 0;
  longint full_last = 0;
  int     part_latency_max = 0;
  int     full_latency_max = 0;
  int     last_latency [GROUPS];
  longint results_seen [GROUPS];
  longint accepts_seen [GROUPS];
  longint last_accept [GROUPS];

  // Ring driver
  ring_byte_t ring_queue [$];
  real        ring_last_entry_ns = 0.0;
  longint     spine_last_edge = -100;
  bit         spine_header_sent = 0;

  // Reporting

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void finish_run();
    if (errors == 0 && ring_errors == 0) begin
      $display("[%0.1f ns] %s: %0d ring bytes checked", now_ns(), test_name, ring_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, %0d ring errors", test_name, errors, ring_errors);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= max_errors) begin
      $display("BENCH FAIL %0.1f ns (cycle %0d) %s: %s", now_ns(), core_cycle, test_name, message);
    end
    if (errors == max_errors) begin
      finish_run();
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s: %s", now_ns(), test_name, message);
  endfunction

  // Random vectors

  // Loops outside the per-cycle code carry unroll_disable. Verilator would otherwise unroll them at every
  // inlined call, and the bench's C++ would take tens of minutes to compile.
  function automatic group_data_t random_group_data();
    group_data_t value;
    /*verilator unroll_disable*/
    for (int i = 0; i < GROUP_DATA / 32; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic full_data_t random_full_data();
    full_data_t value;
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      value[GROUP_DATA*g +: GROUP_DATA] = random_group_data();
    end
    return value;
  endfunction

  // Draw a group permutation on bits [3:0], upper bits random
  function automatic group_index_t random_group_permutation();
    int order [GROUP_LANES];
    int pick;
    int swap;
    group_index_t value;
    /*verilator unroll_disable*/
    for (int l = 0; l < GROUP_LANES; l++) begin
      order[l] = l;
    end
    /*verilator unroll_disable*/
    for (int l = GROUP_LANES - 1; l > 0; l--) begin
      pick        = $urandom_range(l, 0);
      swap        = order[l];
      order[l]    = order[pick];
      order[pick] = swap;
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < GROUP_LANES; l++) begin
      value[INDEX_BITS*l +: INDEX_BITS] = INDEX_BITS'(order[l] + GROUP_LANES * $urandom_range(7, 0));
    end
    return value;
  endfunction

  // Draw a group vector from a small window of sources, placed anywhere in the group, to repeat them
  function automatic group_index_t random_group_duplicates();
    group_index_t value;
    int range;
    int low;
    range = $urandom_range(8, 2);
    low   = $urandom_range(GROUP_LANES - range, 0);
    /*verilator unroll_disable*/
    for (int l = 0; l < GROUP_LANES; l++) begin
      value[INDEX_BITS*l +: INDEX_BITS] = INDEX_BITS'(low + $urandom_range(range - 1, 0) +
                                                     GROUP_LANES * $urandom_range(7, 0));
    end
    return value;
  endfunction

  function automatic group_index_t set_local(input group_index_t index, input int lane, input int source);
    group_index_t value;
    value = index;
    value[INDEX_BITS*lane +: LOCAL_BITS] = LOCAL_BITS'(source);
    return value;
  endfunction

  // Point one lane at another source, which leaves a repeat for the repair
  function automatic group_index_t change_lane(input group_index_t index, input int lane);
    int source;
    source = (int'(index[INDEX_BITS*lane +: LOCAL_BITS]) + $urandom_range(GROUP_LANES - 1, 1)) % GROUP_LANES;
    return set_local(index, lane, source);
  endfunction

  // Give one source to lanes 0 and 15 and leave one higher source free, so that the repair must
  // see the repeat after every lane and must not hand that source out again
  function automatic group_index_t bracket_vector(input int source);
    int free;
    int order [GROUP_LANES];
    int count;
    int pick;
    int swap;
    group_index_t value;

    free = (source < GROUP_LANES - 1) ? $urandom_range(GROUP_LANES - 1, source + 1) : $urandom_range(source - 1, 0);
    count = 0;
    /*verilator unroll_disable*/
    for (int s = 0; s < GROUP_LANES; s++) begin
      if (s != source && s != free) begin
        order[count] = s;
        count++;
      end
    end
    /*verilator unroll_disable*/
    for (int i = count - 1; i > 0; i--) begin
      pick        = $urandom_range(i, 0);
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end

    value = random_group_permutation();
    value = set_local(value, 0, source);
    value = set_local(value, GROUP_LANES - 1, source);
    /*verilator unroll_disable*/
    for (int l = 1; l < GROUP_LANES - 1; l++) begin
      value = set_local(value, l, order[l - 1]);
    end
    return value;
  endfunction

  // Draw a permutation whose looping solve closes a loop at lane 9 on source 4. Lanes 0 to 7 take
  // four whole source pairs other than (4, 5), so switch 4 opens the second set of loops. A short
  // loop leaves lane 8 on source 5, so a further loop must start after it.
  function automatic group_index_t closed_loop_permutation(input bit short_loop);
    int pairs [7];
    int sources [GROUP_LANES];
    int lanes [GROUP_LANES];
    int count;
    int pick;
    int swap;
    group_index_t value;

    count = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < GROUP_LANES / 2; p++) begin
      if (p != 2) begin
        pairs[count] = p;
        count++;
      end
    end
    /*verilator unroll_disable*/
    for (int i = 6; i > 0; i--) begin
      pick        = $urandom_range(i, 0);
      swap        = pairs[i];
      pairs[i]    = pairs[pick];
      pairs[pick] = swap;
    end

    // List the sources, lanes 0 to 7 first
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      sources[2*i]     = 2 * pairs[i];
      sources[2*i + 1] = 2 * pairs[i] + 1;
    end
    /*verilator unroll_disable*/
    for (int i = 4; i < 7; i++) begin
      sources[2*i + 2] = 2 * pairs[i];
      sources[2*i + 3] = 2 * pairs[i] + 1;
    end
    sources[8] = 5;
    sources[9] = 4;

    // Shuffle within lanes 0 to 7 and within the lanes after 9, and take lane 8 into the second
    // shuffle unless the loop is short
    /*verilator unroll_disable*/
    for (int i = 7; i > 0; i--) begin
      pick          = $urandom_range(i, 0);
      swap          = sources[i];
      sources[i]    = sources[pick];
      sources[pick] = swap;
    end
    count = 0;
    if (!short_loop) begin
      lanes[count] = 8;
      count++;
    end
    /*verilator unroll_disable*/
    for (int l = 10; l < GROUP_LANES; l++) begin
      lanes[count] = l;
      count++;
    end
    /*verilator unroll_disable*/
    for (int i = count - 1; i > 0; i--) begin
      pick                 = $urandom_range(i, 0);
      swap                 = sources[lanes[i]];
      sources[lanes[i]]    = sources[lanes[pick]];
      sources[lanes[pick]] = swap;
    end

    /*verilator unroll_disable*/
    for (int l = 0; l < GROUP_LANES; l++) begin
      value[INDEX_BITS*l +: INDEX_BITS] = INDEX_BITS'(sources[l] + GROUP_LANES * $urandom_range(7, 0));
    end
    return value;
  endfunction

  function automatic full_index_t random_full_permutation();
    int order [LANES];
    int pick;
    int swap;
    full_index_t value;
    /*verilator unroll_disable*/
    for (int d = 0; d < LANES; d++) begin
      order[d] = d;
    end
    /*verilator unroll_disable*/
    for (int d = LANES - 1; d > 0; d--) begin
      pick        = $urandom_range(d, 0);
      swap        = order[d];
      order[d]    = order[pick];
      order[pick] = swap;
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < LANES; d++) begin
      value[INDEX_BITS*d +: INDEX_BITS] = INDEX_BITS'(order[d]);
    end
    return value;
  endfunction

  function automatic full_index_t random_full_duplicates();
    full_index_t value;
    /*verilator unroll_disable*/
    for (int d = 0; d < LANES; d++) begin
      value[INDEX_BITS*d +: INDEX_BITS] = INDEX_BITS'($urandom_range(LANES / 2 - 1, 0));
    end
    return value;
  endfunction

  function automatic group_index_t slice_index(input full_index_t index, input int g);
    return index[GROUP_INDEX*g +: GROUP_INDEX];
  endfunction

  function automatic payload_t index_payload(input group_index_t index);
    payload_t payload;
    payload = '0;
    payload[GROUP_INDEX-1:0] = index;
    return payload;
  endfunction

  // Scoreboard

  function automatic int outstanding();
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      count += expect_queue[g].size() + part_queue[g].size() + probe_parts[g].size();
    end
    return count;
  endfunction

  function automatic bit block_empty();
    return outstanding() == 0 && now_ns() >= prefetch_busy_until_ns;
  endfunction

  function automatic bit group_has_miss(input int g);
    foreach (expect_queue[g][i]) begin
      if (expect_queue[g][i].miss) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit any_part_waiting();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      if (part_queue[g].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit any_result_waiting();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      if (expect_queue[g].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic expect_t blank_expect();
    expect_t entry;
    entry.data            = '0;
    entry.alternative     = '0;
    entry.has_alternative = 0;
    entry.accepted        = core_cycle;
    entry.exact           = 0;
    entry.limit           = 0;
    entry.miss            = 0;
    entry.full            = 0;
    entry.probe           = 0;
    entry.measured        = 0;
    entry.vector          = -1;
    entry.previous        = -1;
    return entry;
  endfunction

  // Add the wait for permutes still in the input array, which the bank must not change under
  function automatic int part_miss_latency(input int accepted, input int previous);
    int gap;

    gap = accepted - previous;
    if (previous >= 0 && gap < 3) begin
      return PART_MISS_LATENCY + 3 - gap;
    end
    return PART_MISS_LATENCY;
  endfunction

  function automatic void accept_part(input int g, input operand_t item);
    expect_t entry;
    logic [TAG_WIDTH-1:0] tag;
    bit hit;
    bit waiting;

    tag     = local_tag(item.index);
    hit     = part_tag_valid[g] && part_tag[g] == tag;
    waiting = group_has_miss(g);
    entry          = blank_expect();
    entry.data     = group_gather(item.data, item.index);
    entry.miss     = !hit;
    entry.previous = last_accept[g];

    if (hit && !waiting) begin
      entry.exact    = PART_LATENCY;
      entry.limit    = PART_LATENCY;
      entry.measured = measure_on;
    end else if (!hit && !waiting) begin
      // A prefetch bank solve can hold the solver for one solve, so only a limit applies
      if (now_ns() < prefetch_busy_until_ns) begin
        entry.limit = PART_MISS_BEHIND_BANK;
      end else begin
        entry.exact = part_miss_latency(core_cycle, last_accept[g]);
      end
    end

    if (!hit) begin
      part_tag[g]       = tag;
      part_tag_valid[g] = 1;
    end

    if (measure_on) begin
      if (part_count[g] == 0) begin
        part_first[g] = core_cycle;
      end
      part_count[g]++;
      part_last[g] = core_cycle;
    end
    expect_queue[g].push_back(entry);
  endfunction

  function automatic void form_vector();
    full_data_t  data;
    full_index_t index;
    full_data_t  result;
    part_t       part;
    longint      first;
    longint      last;
    bit          hit;
    bit          drained;
    expect_t     entry;

    first   = core_cycle;
    last    = 0;
    drained = !any_result_waiting();
    for (int g = 0; g < GROUPS; g++) begin
      part = part_queue[g].pop_front();
      data[GROUP_DATA*g +: GROUP_DATA]    = part.data;
      index[GROUP_INDEX*g +: GROUP_INDEX] = part.index;
      if (part.accepted < first) begin
        first = part.accepted;
      end
      if (part.accepted > last) begin
        last = part.accepted;
      end
    end

    result = full_gather(data, index);
    hit    = full_tag_valid && full_tag == index;

    for (int g = 0; g < GROUPS; g++) begin
      entry          = blank_expect();
      entry.data     = result[GROUP_DATA*g +: GROUP_DATA];
      entry.accepted = last;
      entry.full     = 1;
      entry.miss     = !hit;
      entry.vector   = vector_count;
      if (hit) begin
        entry.exact    = FULL_LATENCY;
        entry.limit    = FULL_LIMIT;
        entry.measured = measure_on;
      end else if (drained) begin
        entry.exact = FULL_MISS_LATENCY;
      end else begin
        entry.limit = FULL_MISS_LATENCY + FULL_LATENCY;
      end
      expect_queue[g].push_back(entry);
    end

    if (!hit) begin
      full_tag       = index;
      full_tag_valid = 1;
    end

    // Track the launch edge for the pacing rules
    if (hit) begin
      launch_known = 1;
      last_launch  = last + 1;
    end else begin
      launch_known          = 0;
      launch_wait           = 1;
      launch_wait_vector    = vector_count;
      ready_after_miss_seen = 0;
      early_part_seen       = 0;
    end
    no_launch_yet = 0;

    if (measure_on) begin
      if (full_count == 0) begin
        full_first = last;
      end
      full_count++;
      full_last = last;
    end
    vector_first_log.push_back(first);
    vector_last_log.push_back(last);
    vector_count++;
  endfunction

  function automatic void accept_full(input int g, input operand_t item);
    part_t part;

    if (part_queue[g].size() > 0) begin
      fail($sformatf("group %0d accepted a second part before its vector launched", g));
    end

    // Check the pacing after the last launch
    if (!no_launch_yet) begin
      if (launch_known && core_cycle < last_launch + BEATS - 1) begin
        fail($sformatf("group %0d accepted at edge %0d, before launch %0d + B - 1", g, core_cycle, last_launch));
      end
      if (!launch_known && !early_part_seen) begin
        early_part_seen  = 1;
        early_part_cycle = core_cycle;
      end
    end

    part.data     = item.data;
    part.index    = item.index;
    part.accepted = core_cycle;
    part_queue[g].push_back(part);

    for (int h = 0; h < GROUPS; h++) begin
      if (part_queue[h].size() == 0) begin
        return;
      end
    end
    form_vector();
  endfunction

  function automatic void accept_probe(input int g, input operand_t item);
    expect_t entry;
    part_t   part;
    full_data_t  data;
    full_index_t index;
    full_data_t  result;

    entry       = blank_expect();
    entry.data  = group_gather(item.data, item.index);
    entry.probe = 1;
    expect_queue[g].push_back(entry);

    part.data     = item.data;
    part.index    = item.index;
    part.accepted = core_cycle;
    probe_parts[g].push_back(part);

    for (int h = 0; h < GROUPS; h++) begin
      if (probe_parts[h].size() == 0) begin
        return;
      end
    end

    // Fill in the full-width reading of the probe
    for (int h = 0; h < GROUPS; h++) begin
      part = probe_parts[h].pop_front();
      data[GROUP_DATA*h +: GROUP_DATA]    = part.data;
      index[GROUP_INDEX*h +: GROUP_INDEX] = part.index;
    end
    result = full_gather(data, index);
    for (int h = 0; h < GROUPS; h++) begin
      for (int i = 0; i < expect_queue[h].size(); i++) begin
        if (expect_queue[h][i].probe && !expect_queue[h][i].has_alternative) begin
          expect_queue[h][i].alternative     = result[GROUP_DATA*h +: GROUP_DATA];
          expect_queue[h][i].has_alternative = 1;
          break;
        end
      end
    end
  endfunction

  // The operand on the port is taken even if auto_stop withdrew it after it was driven
  function automatic void accept(input int g);
    operand_t item;
    item = offer_item[g];
    if (offer_from_queue[g]) begin
      void'(offer_queue[g].pop_front());
    end
    accepts_seen[g]++;
    case (model_mode)
      MODE_PART:  accept_part(g, item);
      MODE_FULL:  accept_full(g, item);
      default:    accept_probe(g, item);
    endcase
    last_accept[g] = core_cycle;
  endfunction

  function automatic string kind(input bit full, input bit miss);
    string text;
    text = full ? string'("full-width") : string'("partitioned");
    return miss ? {text, " miss"} : {text, " hit"};
  endfunction

  function automatic string lane_difference(input group_data_t seen, input group_data_t expected);
    for (int l = 0; l < GROUP_LANES; l++) begin
      if (seen[ELEMENT_BITS*l +: ELEMENT_BITS] !== expected[ELEMENT_BITS*l +: ELEMENT_BITS]) begin
        return $sformatf("lane %0d seen %04h expected %04h", l, seen[ELEMENT_BITS*l +: ELEMENT_BITS],
                         expected[ELEMENT_BITS*l +: ELEMENT_BITS]);
      end
    end
    return "no lane differs";
  endfunction

  function automatic void take_result(input int g);
    expect_t     entry;
    group_data_t seen;
    int          latency;
    int          behind;
    longint      miss_launch;

    seen = res_data[GROUP_DATA*g +: GROUP_DATA];
    if (expect_queue[g].size() == 0) begin
      fail($sformatf("res_valid on group %0d with no accepted operand", g));
      return;
    end
    entry   = expect_queue[g].pop_front();
    latency = int'(core_cycle - entry.accepted);
    last_latency[g] = latency;
    results_seen[g]++;

    // Check the data
    if (entry.probe) begin
      if (seen == entry.data) begin
        probe_part_votes++;
      end else if (entry.has_alternative && seen == entry.alternative) begin
        probe_full_votes++;
      end else begin
        fail($sformatf("group %0d probe result matches neither mode: %s", g, lane_difference(seen, entry.data)));
      end
    end else if (seen !== entry.data) begin
      fail($sformatf("group %0d %s result accepted at edge %0d wrong: %s", g, kind(entry.full, entry.miss),
                     entry.accepted, lane_difference(seen, entry.data)));
    end

    // Check the latency
    if (entry.exact != 0 && latency != entry.exact) begin
      fail($sformatf("group %0d %s latency %0d, expected exactly %0d (accepted at edge %0d, previous at %0d)", g,
                     kind(entry.full, entry.miss), latency, entry.exact, entry.accepted, entry.previous));
    end else if (entry.limit != 0 && latency > entry.limit) begin
      fail($sformatf("group %0d %s latency %0d over the limit %0d (accepted at edge %0d)", g,
                     kind(entry.full, entry.miss), latency, entry.limit, entry.accepted));
    end

    if (entry.measured && !entry.full && latency > part_latency_max) begin
      part_latency_max = latency;
    end
    if (entry.measured && entry.full && latency > full_latency_max) begin
      full_latency_max = latency;
    end

    // Check that all groups of a vector deliver together
    if (entry.full) begin
      if (entry.vector != result_vector) begin
        result_vector      = entry.vector;
        result_vector_edge = core_cycle;
        vector_result_log.push_back(core_cycle);
      end else if (core_cycle != result_vector_edge) begin
        fail($sformatf("group %0d result of vector %0d at edge %0d, other groups at %0d", g, entry.vector, core_cycle,
                       result_vector_edge));
      end
    end

    // Learn a missed vector's launch edge from its result. A later hit vector may already have set a newer one.
    if (entry.full && entry.miss && launch_wait && entry.vector == launch_wait_vector) begin
      launch_wait = 0;
      miss_launch = core_cycle - LAUNCH_TO_RESULT;
      if (launch_wait_vector == vector_count - 1) begin
        launch_known = 1;
        last_launch  = miss_launch;
      end
      if (ready_after_miss_seen && ready_after_miss_cycle < miss_launch + BEATS - 2) begin
        fail($sformatf("op_ready high at edge %0d while the missed vector waited for launch %0d",
                       ready_after_miss_cycle, miss_launch));
      end
      if (early_part_seen && early_part_cycle < miss_launch + BEATS - 1) begin
        fail($sformatf("part accepted at edge %0d, before launch %0d + B - 1", early_part_cycle, miss_launch));
      end
    end

    // Count the operands taken while the miss waited
    if (!entry.full && !entry.probe && entry.miss) begin
      behind = 0;
      foreach (expect_queue[g][i]) begin
        if (expect_queue[g][i].accepted <= core_cycle - 4) begin
          behind++;
        end
      end
      if (behind > 1) begin
        fail($sformatf("group %0d accepted %0d operands while a miss waited", g, behind));
      end
    end
  endfunction

  // Mode writes

  function automatic void register_mode_write(input int target, input real entry_ns);
    mode_write_t write;
    if (target == mode_written) begin
      return;
    end
    mode_written      = target;
    write.target      = target;
    write.entry_ns    = entry_ns;
    write.bound_ns    = 0.0;
    write.bound_known = 0;
    mode_writes.push_back(write);
  endfunction

  function automatic void update_mode_writes();
    real now;
    now = now_ns();
    if (mode_writes.size() == 0) begin
      return;
    end
    if (!mode_writes[0].bound_known && now >= mode_writes[0].entry_ns && block_empty()) begin
      mode_writes[0].bound_ns    = now + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns;
      mode_writes[0].bound_known = 1;
    end
    if (mode_writes[0].bound_known && now >= mode_writes[0].bound_ns) begin
      model_mode       = mode_writes[0].target ? MODE_FULL : MODE_PART;
      rules_from_cycle = core_cycle + 3;
      no_launch_yet    = 1;
      launch_known     = 0;
      note($sformatf("mode %s from edge %0d", mode_writes[0].target ? string'("full-width") : string'("partitioned"),
                     core_cycle));
      void'(mode_writes.pop_front());
    end
  endfunction

  // op_ready rules

  function automatic void check_ready();
    bit owed;

    // Check the ports in core reset
    if (core_low) begin
      if (core_cycle >= core_fall_cycle + CORE_RESET_EFFECT) begin
        if (op_ready != '0) begin
          fail($sformatf("op_ready %02h during core reset", op_ready));
        end
        if (res_valid != '0) begin
          fail($sformatf("res_valid %02h during core reset", res_valid));
        end
      end
      return;
    end

    // Wait for op_ready after core reset
    if (core_recovering) begin
      ready_since_rise |= op_ready;
      if (core_cycle >= core_rise_cycle + CORE_READY_AFTER) begin
        core_recovering = 0;
        for (int g = 0; g < GROUPS; g++) begin
          if (!ready_since_rise[g]) begin
            fail($sformatf("op_ready[%0d] still low %0d edges after core reset", g, CORE_READY_AFTER));
          end
        end
      end
      return;
    end

    if (model_mode == MODE_PROBE) begin
      return;
    end

    // Note op_ready while a missed vector waits
    if (model_mode == MODE_FULL && launch_wait && op_ready != '0 && !ready_after_miss_seen) begin
      ready_after_miss_seen  = 1;
      ready_after_miss_cycle = core_cycle;
    end

    for (int g = 0; g < GROUPS; g++) begin
      if (model_mode == MODE_FULL) begin
        owed = part_queue[g].size() == 0 && any_part_waiting();
        if (part_queue[g].size() > 0) begin
          if (op_ready[g]) begin
            fail($sformatf("op_ready[%0d] high while the group holds an unlaunched part", g));
          end
        end else if (launch_known && !no_launch_yet && core_cycle < last_launch + BEATS - 2) begin
          if (op_ready[g]) begin
            fail($sformatf("op_ready[%0d] high at edge %0d, before launch %0d + B - 1", g, core_cycle, last_launch));
          end
        end else if (launch_wait) begin
          // Launch edge unknown until the result
        end else if (owed || (mode_writes.size() == 0 && core_cycle >= rules_from_cycle)) begin
          if (!op_ready[g]) begin
            fail($sformatf("op_ready[%0d] low with no part waiting in the group%s", g,
                           owed ? string'(" (part owed)") : string'("")));
          end
        end
      end else if (mode_writes.size() == 0 && core_cycle >= rules_from_cycle) begin
        if (!op_ready[g] && !group_has_miss(g)) begin
          fail($sformatf("op_ready[%0d] low with no miss waiting in the group", g));
        end
      end
    end
  endfunction

  // Core-side monitor and driver

  function automatic bit may_offer(input int g);
    if (mode_writes.size() == 0) begin
      return 1;
    end
    return model_mode == MODE_FULL && part_queue[g].size() == 0 && any_part_waiting();
  endfunction

  function automatic void drive_operands();
    operand_t item;
    bit       offer;

    for (int g = 0; g < GROUPS; g++) begin
      if (offer_queue[g].size() == 0 && auto_on[g]) begin
        item.data      = random_group_data();
        item.index     = auto_index[g];
        item.gap       = 0;
        item.generated = 1;
        if (auto_random_high) begin
          for (int l = 0; l < GROUP_LANES; l++) begin
            item.index[INDEX_BITS*l + LOCAL_BITS +: INDEX_BITS - LOCAL_BITS] = 3'($urandom_range(7, 0));
          end
        end
        offer_queue[g].push_back(item);
      end

      offer = 0;
      if (offer_queue[g].size() > 0) begin
        if (offer_queue[g][0].gap > 0) begin
          offer_queue[g][0].gap = offer_queue[g][0].gap - 1;
        end else if (!hold[g] && may_offer(g) && $urandom_range(99, 0) >= drop_percent) begin
          offer = 1;
        end
      end

      op_valid[g]         = offer;
      offer_from_queue[g] = offer;
      if (offer) begin
        offer_item[g]                          = offer_queue[g][0];
        op_data[GROUP_DATA*g +: GROUP_DATA]    = offer_queue[g][0].data;
        op_index[GROUP_INDEX*g +: GROUP_INDEX] = offer_queue[g][0].index;
      end else if (data_junk) begin
        op_data[GROUP_DATA*g +: GROUP_DATA] = random_group_data();
        for (int l = 0; l < GROUP_LANES; l++) begin
          op_index[GROUP_INDEX*g + INDEX_BITS*l +: INDEX_BITS] = INDEX_BITS'($urandom_range(127, 0));
        end
      end
    end
    offered = op_valid;
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge core_clk) begin
    if (running && core_checks) begin
      if ($isunknown({op_ready, res_valid})) begin
        fail($sformatf("unknown op_ready %b or res_valid %b", op_ready, res_valid));
      end

      // Take the operands accepted at the last edge
      for (int g = 0; g < GROUPS; g++) begin
        if (offered[g] && ready_seen[g]) begin
          accept(g);
        end
      end

      // Check the results registered at the last edge
      for (int g = 0; g < GROUPS; g++) begin
        if (res_valid[g]) begin
          take_result(g);
        end
      end

      update_mode_writes();
      check_ready();
    end

    if (running && !ports_held) begin
      drive_operands();
    end
    ready_seen = op_ready;
    -> core_step;
  end

  // Ring driver

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge ring_clk) begin
    ring_byte_t next;
    if (ports_held) begin
      ring_in_data  = capture_byte[7:0];
      ring_in_frame = capture_byte[8];
    end else if (!running) begin
      ring_in_data  = '0;
      ring_in_frame = 0;
    end else if (!ring_rst_n && !ring_feed_in_reset) begin
      ring_in_data  = 8'($urandom);
      ring_in_frame = 1'($urandom);
    end else if (ring_cycle + 1 < ring_hold_until_edge) begin
      ring_in_data  = '0;
      ring_in_frame = 0;
    end else if (ring_queue.size() > 0 && !spine_too_close()) begin
      next               = ring_queue.pop_front();
      ring_in_data       = next.data;
      ring_in_frame      = next.frame;
      ring_last_entry_ns = now_ns() + RING_PERIOD_NS / 2.0;
      if (next.mode >= 0) begin
        register_mode_write(next.mode, ring_last_entry_ns);
      end
      if (!next.frame && spine_header_sent) begin
        spine_last_edge = ring_cycle + 1;
      end
      spine_header_sent = next.frame && next.data[7:4] == 4'(SPINE_NODE);
    end else begin
      ring_in_data  = ring_junk ? 8'($urandom) : 8'h00;
      ring_in_frame = 0;
    end
    -> ring_step;
  end

  // Hold a spine frame back so that its last byte enters at least 8 ring cycles after the previous one's
  function automatic bit spine_too_close();
    if (!ring_queue[0].frame || ring_queue[0].data[7:4] != 4'(SPINE_NODE)) begin
      return 0;
    end
    return ring_cycle + 2 < spine_last_edge + CROSSING_RING;
  endfunction

  task automatic ring_push(input logic [7:0] data, input logic frame, input int mode = -1);
    ring_byte_t entry;
    entry.data  = data;
    entry.frame = frame;
    entry.mode  = mode;
    ring_queue.push_back(entry);
  endtask

  // Queue a frame, tagging a MODE frame's last byte with its value
  task automatic ring_frame(input int node, input int register, input int count, input payload_t payload,
                            input int mode = -1);
    ring_push({4'(node), 4'(register)}, 1);
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      ring_push(payload[8*k +: 8], 0, k == count - 1 ? mode : -1);
    end
  endtask

  task automatic ring_idle(input int count);
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      ring_push(ring_junk ? 8'($urandom) : 8'h00, 0);
    end
  endtask

  // Wait until every queued byte has entered ring_in
  task automatic ring_send(output real entry_ns);
    while (ring_queue.size() > 0) begin
      @(ring_step);
    end
    @(posedge ring_clk);
    entry_ns = ring_last_entry_ns;
  endtask

  task automatic write_mode(input int value, output real entry_ns);
    ring_frame(SPINE_NODE, 0, 1, payload_t'(value), value);
    ring_send(entry_ns);
  endtask

  task automatic write_prefetch(input int tile, input group_index_t index);
    ring_frame(tile, 0, PREFETCH_BYTES, index_payload(index));
  endtask

  task automatic write_command(output real entry_ns);
    ring_frame(SPINE_NODE, 1, 1, payload_t'(1));
    ring_send(entry_ns);
  endtask

  // Stretch the next high phase of ring_clk. The low phase stays 5 ns, because entry times are taken
  // as a falling edge plus 5 ns.
  task automatic shift_ring_phase();
    @(ring_step);
    ring_stretch_ns = $urandom_range(900, 100) / 100.0;
    @(ring_step);
  endtask

  // Test steps

  task automatic step(input int count = 1);
    repeat (count) @(core_step);
  endtask

  task automatic step_ns(input real delay_ns);
    real end_ns;
    end_ns = now_ns() + delay_ns;
    while (now_ns() < end_ns) begin
      @(core_step);
    end
  endtask

  task automatic step_until_ns(input real end_ns);
    while (now_ns() < end_ns) begin
      @(core_step);
    end
  endtask

  function automatic void offer(input int g, input group_data_t data, input group_index_t index, input int gap = 0);
    operand_t item;
    item.data      = data;
    item.index     = index;
    item.gap       = gap;
    item.generated = 0;
    offer_queue[g].push_back(item);
  endfunction

  function automatic void offer_vector(input full_data_t data, input full_index_t index);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      offer(g, data[GROUP_DATA*g +: GROUP_DATA], slice_index(index, g));
    end
  endfunction

  function automatic void auto_start(input group_index_t index [GROUPS]);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      auto_index[g] = index[g];
      auto_on[g]    = 1;
    end
  endfunction

  // Withdraw generated operands that were not taken
  function automatic void auto_stop();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      auto_on[g] = 0;
      /*verilator unroll_disable*/
      for (int i = offer_queue[g].size() - 1; i >= 0; i--) begin
        if (offer_queue[g][i].generated) begin
          offer_queue[g].delete(i);
          if (i == 0) begin
            offer_from_queue[g] = 0;
          end
        end
      end
    end
  endfunction

  function automatic bit offers_pending();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      if (offer_queue[g].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_idle(input int timeout, input string what);
    longint start;
    start = core_cycle;
    while (offers_pending() || outstanding() != 0 || mode_writes.size() != 0) begin
      step();
      if (core_cycle - start > timeout) begin
        fail($sformatf("%s: not finished after %0d cycles (%0d operands waiting, %0d results owed, %0d mode writes)",
                       what, timeout, offer_queue[0].size() + offer_queue[GROUPS-1].size(), outstanding(),
                       mode_writes.size()));
        /*verilator unroll_disable*/
        for (int g = 0; g < GROUPS; g++) begin
          offer_queue[g].delete();
          offer_from_queue[g] = 0;
          hold[g]             = 0;
        end
        return;
      end
    end
  endtask

  task automatic wait_mode(input string what);
    wait_idle(4 * FULL_MISS_LATENCY, what);
    step(4);
  endtask

  function automatic void measure_start();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      part_count[g] = 0;
      part_first[g] = 0;
      part_last[g]  = 0;
    end
    full_count       = 0;
    part_latency_max = 0;
    full_latency_max = 0;
    measure_on       = 1;
  endfunction

  function automatic void report_part_figures();
    real interval;
    real worst;
    worst = 0.0;
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      if (part_count[g] < 2) begin
        fail($sformatf("group %0d accepted %0d operands in the measured stream", g, part_count[g]));
        return;
      end
      interval = real'(part_last[g] - part_first[g]) / real'(part_count[g] - 1);
      if (interval > worst) begin
        worst = interval;
      end
    end
    $display("FIGURE part_interval %0.3f", worst);
    $display("FIGURE part_latency %0d", part_latency_max);
    if (worst != 1.0) begin
      fail($sformatf("partitioned interval %0.3f, expected 1", worst));
    end
  endfunction

  function automatic void report_full_figures();
    real interval;
    if (full_count < 2) begin
      fail($sformatf("%0d full-width vectors in the measured stream", full_count));
      return;
    end
    interval = real'(full_last - full_first) / real'(full_count - 1);
    $display("FIGURE full_interval %0.3f", interval);
    $display("FIGURE full_latency %0d", full_latency_max);
    $display("FIGURE slice_width %0d", SLICE_WIDTH);
    if (interval != real'(BEATS)) begin
      fail($sformatf("full-width interval %0.3f, expected %0d", interval, BEATS));
    end
  endfunction

  // Resets

  task automatic core_reset(input int cycles);
    int fraction;
    fraction = $urandom_range(44, 3);
    if ($urandom_range(1, 0) == 1) begin
      fraction = fraction + 50;
    end
    #((fraction / 100.0) * core_period_ns * 1ns);
    core_rst_n      = 0;
    core_low        = 1;
    core_fall_ns    = now_ns();
    core_fall_cycle = core_cycle;
    #(cycles * core_period_ns * 1ns);
    core_rst_n = 1;
    core_low   = 0;
    core_rise_ns     = now_ns();
    core_rise_cycle  = core_cycle;
    core_recovering  = 1;
    ready_since_rise = '0;
    forget_core_state();
  endtask

  // Cover the ring hold after a ring reset that falls up to a ring period after core reset
  function automatic int both_core_cycles();
    return int'($ceil((BOTH_RING_HOLD + 1) * RING_PERIOD_NS / core_period_ns));
  endfunction

  // Drop what the core reset cleared
  function automatic void forget_core_state();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      expect_queue[g].delete();
      part_queue[g].delete();
      probe_parts[g].delete();
      part_tag_valid[g] = 0;
    end
    full_tag_valid         = 0;
    model_mode             = MODE_PART;
    mode_written           = 0;
    mode_writes.delete();
    prefetch_busy_until_ns = 0.0;
    launch_known           = 0;
    launch_wait            = 0;
    no_launch_yet          = 1;
    result_vector          = -1;
    rules_from_cycle       = core_rise_cycle + CORE_READY_AFTER + 1;
  endfunction

  // Assert ring_rst_n after delay_ns, or at a random point of a ring cycle
  task automatic ring_reset(input int cycles, input real delay_ns = -1.0);
    if (delay_ns < 0.0) begin
      delay_ns = ($urandom_range(95, 5) / 100.0) * RING_PERIOD_NS;
    end
    #(delay_ns * 1ns);
    ring_rst_n   = 0;
    ring_fall_ns = now_ns();
    ring_queue.delete();
    spine_header_sent = 0;
    #(cycles * RING_PERIOD_NS * 1ns);
    ring_rst_n           = 1;
    ring_hold_until_edge = ring_cycle + RING_RESUME_EDGE;
  endtask

  // Start every run from both resets at their minimum lengths
  task automatic power_on();
    core_rst_n = 0;
    ring_rst_n = 0;
    core_low   = 1;
    step_until_ns((RING_RESET_CYCLES + 1) * RING_PERIOD_NS);
    ring_rst_n           = 1;
    ring_hold_until_edge = ring_cycle + RING_RESUME_EDGE;

    // Release core reset once ring reset has reached every crossing
    step_until_ns((BOTH_RING_HOLD + 1) * RING_PERIOD_NS);
    core_rst_n       = 1;
    core_low         = 0;
    core_rise_cycle  = core_cycle;
    core_recovering  = 1;
    ready_since_rise = '0;
    forget_core_state();
    core_checks = 1;
    step_ns((RING_RESUME_EDGE + 1) * RING_PERIOD_NS);
    ring_checks = 1;
    step(CORE_READY_AFTER + 2);
  endtask

  // Common sequences

  // Solve a partitioned route in every group
  task automatic solve_part_routes(input group_index_t index [GROUPS]);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      offer(g, random_group_data(), index[g]);
    end
    wait_idle(4 * PART_MISS_LATENCY, "partitioned route solve");
  endtask

  // Leave the skid pointers of every other group on the second entry before full-width mode
  task automatic skew_pointers(input int parity);
    /*verilator unroll_disable*/
    for (int g = parity; g < GROUPS; g += 2) begin
      offer(g, random_group_data(), random_group_permutation());
    end
    wait_idle(4 * PART_MISS_LATENCY, "one partitioned operand on every other group");
  endtask

  task automatic change_mode(input int value);
    real entry_ns;
    write_mode(value, entry_ns);
    wait_mode($sformatf("mode write %0d", value));
  endtask

  task automatic send_vector(input full_index_t index, input string what);
    offer_vector(random_full_data(), index);
    wait_idle(2 * FULL_MISS_LATENCY, what);
  endtask

  // Write every tile's prefetch vector in the given tile order
  task automatic write_prefetch_all(input full_index_t index, input int order [GROUPS]);
    /*verilator unroll_disable*/
    for (int k = 0; k < GROUPS; k++) begin
      write_prefetch(order[k], slice_index(index, order[k]));
    end
  endtask

  // Offer one vector that reads differently in the two modes
  task automatic probe_vector(input full_index_t index);
    model_mode       = MODE_PROBE;
    probe_part_votes = 0;
    probe_full_votes = 0;
    no_launch_yet    = 1;
    launch_known     = 0;
    offer_vector(random_full_data(), index);
  endtask

  // Runs

  task automatic run_part_stream();
    group_index_t routes [GROUPS];
    group_index_t special [GROUPS];

    note("solving a route in every group");
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      routes[g] = random_group_permutation();
    end
    solve_part_routes(routes);

    note("sustained stream, bits [6:4] random");
    auto_random_high = 1;
    auto_start(routes);
    step(20);
    measure_start();
    step(500);
    measure_on = 0;
    auto_stop();
    wait_idle(100, "sustained stream");
    report_part_figures();
    auto_random_high = 0;

    note("misses with operands queued behind them");
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        routes[g] = random_group_permutation();
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          offer(g, random_group_data(), routes[g]);
        end
      end
      wait_idle(8 * PART_MISS_LATENCY, "misses");
    end

    // The first changed vector enters behind a hit or into an empty buffer. The second waits in the
    // spare entry while the first is solved, so it is compared with the new tag as it is held.
    note("misses that differ from the route in one lane, entering and held");
    /*verilator unroll_disable*/
    for (int lane = 0; lane < GROUP_LANES; lane++) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        if (lane % 2 == 0) begin
          offer(g, random_group_data(), routes[g]);
        end
        routes[g] = change_lane(routes[g], lane);
        offer(g, random_group_data(), routes[g]);
        routes[g] = change_lane(routes[g], lane);
        offer(g, random_group_data(), routes[g]);
      end
      wait_idle(8 * PART_MISS_LATENCY, "misses in one lane");
    end

    note("loops that close at lane 9, then random permutations");
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        offer(g, random_group_data(), closed_loop_permutation(k % 2 == 0));
        offer(g, random_group_data(), random_group_permutation());
      end
    end
    wait_idle(40 * PART_MISS_LATENCY, "closed loops");

    note("each source repeated by lanes 0 and 15 with a higher source free");
    /*verilator unroll_disable*/
    for (int k = 0; k < GROUP_LANES; k++) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        offer(g, random_group_data(), bracket_vector((k + g) % GROUP_LANES));
      end
    end
    wait_idle(40 * PART_MISS_LATENCY, "repeated sources");

    note("all-zero and duplicate indices, each sent twice");
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      case (g)
        0:       special[g] = '0;
        1:       special[g] = {GROUP_LANES{7'h0f}};
        2:       special[g] = {GROUP_LANES{7'h75}};
        default: special[g] = random_group_duplicates();
      endcase
      offer(g, random_group_data(), special[g]);
    end
    wait_idle(4 * PART_MISS_LATENCY, "duplicate indices");
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      offer(g, random_group_data(), special[g]);
    end
    wait_idle(4 * PART_MISS_LATENCY, "duplicate indices again");

    note("random gaps and pattern changes");
    drop_percent = 30;
    auto_start(special);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      step($urandom_range(120, 20));
      auto_index[$urandom_range(GROUPS - 1, 0)] = ($urandom_range(1, 0) == 1) ? random_group_permutation() :
                                                   random_group_duplicates();
    end
    auto_stop();
    drop_percent = 0;
    wait_idle(8 * PART_MISS_LATENCY, "random gaps");
  endtask

  task automatic run_full_stream();
    full_index_t pattern;
    full_index_t changed;
    full_index_t special;
    group_index_t slices [GROUPS];
    logic [INDEX_BITS-1:0] lane;

    skew_pointers(1);
    note("full-width mode through the ring");
    change_mode(1);
    pattern = random_full_permutation();
    note("full-width miss");
    send_vector(pattern, "full-width miss");

    note("sustained full-width stream");
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      slices[g] = slice_index(pattern, g);
    end
    auto_start(slices);
    step(6 * BEATS);
    measure_start();
    step(60 * BEATS);
    measure_on = 0;
    auto_stop();
    wait_idle(4 * FULL_LATENCY, "sustained stream");
    report_full_figures();

    note("all-zero indices twice");
    special = '0;
    offer_vector(random_full_data(), special);
    offer_vector(random_full_data(), special);
    wait_idle(2 * FULL_MISS_LATENCY, "all-zero indices");

    note("random duplicate indices twice");
    special = random_full_duplicates();
    offer_vector(random_full_data(), special);
    offer_vector(random_full_data(), special);
    wait_idle(2 * FULL_MISS_LATENCY, "duplicate indices");

    // Partitioned tags hold only bits [3:0], so only full-width vectors test the compare of the rest
    note("full-width misses that differ in bits [6:4] of one lane, one group at a time");
    changed = pattern;
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      lane = 7'(GROUP_LANES * g + $urandom_range(GROUP_LANES - 1, 0));
      changed[INDEX_BITS*lane + LOCAL_BITS +: INDEX_BITS - LOCAL_BITS] ^= 3'($urandom_range(7, 1));
      offer_vector(random_full_data(), changed);
      offer_vector(random_full_data(), changed);
      wait_idle(2 * FULL_MISS_LATENCY, "change in the upper bits of one lane");
    end

    note("pattern change confined to group 7 (lanes 113 and 115 swapped)");
    send_vector(pattern, "pattern before the change");
    changed = pattern;
    lane = changed[INDEX_BITS*113 +: INDEX_BITS];
    changed[INDEX_BITS*113 +: INDEX_BITS] = changed[INDEX_BITS*115 +: INDEX_BITS];
    changed[INDEX_BITS*115 +: INDEX_BITS] = lane;
    offer_vector(random_full_data(), changed);
    offer_vector(random_full_data(), changed);
    wait_idle(2 * FULL_MISS_LATENCY, "changed pattern");
    send_vector(pattern, "first pattern again");

    note("hits with random late groups");
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) begin
      full_data_t data;
      data = random_full_data();
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        offer(g, data[GROUP_DATA*g +: GROUP_DATA], slice_index(pattern, g), $urandom_range(6, 0));
      end
    end
    wait_idle(40 * FULL_LATENCY, "late groups");

    // Partitioned solves reuse the solver that wrote the full-width banks, which must stay in place
    note("partitioned misses, then the full-width route again");
    change_mode(0);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      offer(g, random_group_data(), random_group_permutation());
      offer(g, random_group_data(), random_group_duplicates());
    end
    wait_idle(8 * PART_MISS_LATENCY, "partitioned misses between full-width vectors");
    change_mode(1);
    send_vector(pattern, "full-width hit after partitioned misses");
    change_mode(0);
  endtask

  task automatic run_peak();
    group_index_t routes [GROUPS];
    full_index_t  pattern;
    int           order [GROUPS];
    real          command_ns;
    real          start_ns;

    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      routes[g] = random_group_permutation();
      order[g]  = g;
    end
    solve_part_routes(routes);

    note("all groups streaming while a prefetch is written");
    auto_start(routes);
    step(20);
    measure_start();
    pattern = random_full_permutation();
    write_prefetch_all(pattern, order);
    write_command(command_ns);
    prefetch_busy_until_ns = command_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    start_ns = command_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns;
    $display("FIGURE peak_start_ns %0.1f", start_ns);
    $display("FIGURE peak_end_ns %0.1f", start_ns + ROUTER_CYCLES * core_period_ns);
    note("router solving in the background");
    step_until_ns(prefetch_busy_until_ns + 20.0);
    measure_on = 0;
    auto_stop();
    wait_idle(100, "peak stream");
    report_part_figures();

    note("prefetched pattern must hit");
    change_mode(1);
    full_tag       = pattern;
    full_tag_valid = 1;
    send_vector(pattern, "prefetched pattern");
    change_mode(0);
  endtask

  task automatic run_idle();
    real    entry_ns;
    real    end_ns;
    int     kind;
    payload_t payload;

    data_junk = 0;
    end_ns    = now_ns() + 3000.0 * core_period_ns;
    $display("FIGURE idle_start_ns %0.1f", now_ns());
    note("harts idle, ring running");
    while (now_ns() < end_ns - 300.0) begin
      step_ns($urandom_range(500, 200));
      kind = $urandom_range(3, 0);
      case (kind)
        0: write_mode(0, entry_ns);
        1: begin
          write_prefetch($urandom_range(GROUPS - 1, 0), random_group_permutation());
          ring_send(entry_ns);
        end
        2: begin
          ring_frame($urandom_range(15, 9), 0, 1, payload_t'(1));
          ring_send(entry_ns);
        end
        default: begin
          ring_frame(SPINE_NODE, 1, 1, payload_t'(0));
          ring_send(entry_ns);
        end
      endcase
    end
    step_until_ns(end_ns);
    $display("FIGURE idle_end_ns %0.1f", now_ns());
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      if (results_seen[g] != 0) begin
        fail($sformatf("group %0d gave %0d results while idle", g, results_seen[g]));
      end
    end
  endtask

  function automatic outputs_t port_outputs();
    return {op_ready, res_valid, res_data, ring_out_frame, ring_out_data};
  endfunction

  // Draw a ring byte that no node takes, a header to nodes 9 to 15 or a data byte
  function automatic logic [8:0] stray_ring_byte();
    logic [8:0] value;
    value = 9'($urandom);
    if (value[8]) begin
      value[7:4] = 4'($urandom_range(15, 9));
    end
    return value;
  endfunction

  // Watch the ports through part of a capture
  task automatic capture_watch(input real duration_ns, input int number, input bit settled);
    real end_ns;
    end_ns = now_ns() + duration_ns;
    while (now_ns() < end_ns) begin
      step();
      if (settled && !capture_moved && port_outputs() != capture_held) begin
        capture_moved = 1;
        fail($sformatf("outputs changed with the clocks stopped after capture %0d", number));
      end
      if (number > CAPTURE_CLEAR && number < CAPTURE_RESULT && res_valid != '0 && !capture_early) begin
        capture_early = 1;
        fail($sformatf("res_valid %02h in capture %0d, before the miss can complete in capture %0d", res_valid,
                       number, CAPTURE_RESULT));
      end
      if (number >= CAPTURE_RESULT) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (res_valid[g] && res_data[GROUP_DATA*g +: GROUP_DATA] != capture_expect[g] && !capture_wrong) begin
            capture_wrong = 1;
            fail($sformatf("group %0d result in capture %0d wrong: %s", g, number,
                           lane_difference(res_data[GROUP_DATA*g +: GROUP_DATA], capture_expect[g])));
          end
        end
      end
      if (number == CAPTURE_RESULT && res_valid == '1) begin
        capture_result_seen = 1;
      end
    end
  endtask

  // Capture again and again without shifting, from both resets to a partitioned miss
  task automatic run_captures();
    full_data_t  data;
    full_index_t index;
    logic [8:0]  bytes [CAPTURE_COUNT + 1];

    note($sformatf("%0d captures: resets, a miss offered in capture %0d, its result due in capture %0d", CAPTURE_COUNT,
                   CAPTURE_OFFER, CAPTURE_RESULT));
    data = random_full_data();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      index[GROUP_INDEX*g +: GROUP_INDEX] = random_group_permutation();
      capture_expect[g] = group_gather(data[GROUP_DATA*g +: GROUP_DATA], slice_index(index, g));
    end
    ports_held          = 1;
    op_valid            = '0;
    op_data             = data;
    op_index            = index;
    capture_result_seen = 0;
    capture_moved       = 0;
    capture_early       = 0;
    capture_wrong       = 0;

    /*verilator unroll_disable*/
    for (int k = 1; k <= CAPTURE_COUNT; k++) begin
      // Change the inputs while every clock is stopped
      bytes[k]     = stray_ring_byte();
      capture_byte = bytes[k];
      core_rst_n   = k > CAPTURE_RESET;
      ring_rst_n   = k > CAPTURE_RESET;
      op_valid     = (k == CAPTURE_OFFER) ? '1 : '0;
      capture_watch(TEST_WAIT_NS, k - 1, k > 1);

      scan_en = 0;
      capture_watch(CAPTURE_SETTLE_NS, k, 0);
      capture_held = port_outputs();

      // Check the state that the pulses left
      if (k >= CAPTURE_CLEAR && k <= CAPTURE_RESET && (op_ready != '0 || res_valid != '0)) begin
        fail($sformatf("op_ready %02h, res_valid %02h after capture %0d in core reset", op_ready, res_valid, k));
      end
      if (k >= CAPTURE_READY && k < CAPTURE_OFFER && op_ready != '1) begin
        fail($sformatf("op_ready %02h after capture %0d, %0d edges after core reset", op_ready, k,
                       CAPTURE_PULSES * (k - CAPTURE_RESET)));
      end
      if (k >= CAPTURE_RING_OUT && {ring_out_frame, ring_out_data} != bytes[k - RING_DELAY + 1]) begin
        fail($sformatf("ring_out %03h after capture %0d, expected %03h from capture %0d, one node a capture",
                       {ring_out_frame, ring_out_data}, k, bytes[k - RING_DELAY + 1], k - RING_DELAY + 1));
      end

      capture_watch(CAPTURE_HOLD_NS, k, 1);
      if (k < CAPTURE_COUNT) begin
        scan_en = 1;
      end
    end

    if (!capture_result_seen) begin
      fail($sformatf("no result on every group in capture %0d, %0d edges after the miss was offered", CAPTURE_RESULT,
                     PART_MISS_LATENCY));
    end
    op_valid   = '0;
    ports_held = 0;
  endtask

  // Pulse scan_clk with random scan_in on every chain
  task automatic shift_pulses(input int pulses);
    /*verilator unroll_disable*/
    for (int p = 0; p < pulses; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        scan_in[c] = 1'($urandom);
      end
      #(SCAN_PERIOD_NS / 2.0 * 1ns);
      scan_clk = 1;
      #(SCAN_PERIOD_NS / 2.0 * 1ns);
      scan_clk = 0;
      if ($isunknown({op_ready, res_valid, res_data, ring_out_data, ring_out_frame, scan_out})) begin
        fail("unknown output in shift mode");
      end
    end
  endtask

  task automatic run_shift();
    group_index_t routes [GROUPS];

    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      routes[g] = random_group_permutation();
    end
    solve_part_routes(routes);
    auto_start(routes);
    step(100);
    auto_stop();
    wait_idle(100, "stream before shift");

    note("shift mode, random scan data");
    core_checks = 0;
    ring_checks = 0;
    data_junk   = 0;
    step(3);
    test_mode = 1;
    step_ns(TEST_WAIT_NS);
    scan_en = 1;
    step_ns(TEST_WAIT_NS);
    note($sformatf("loading every chain, %0d shift cycles per group", SCAN_LOAD_CYCLES));
    shift_pulses(4 * SCAN_LOAD_CYCLES);
    $display("FIGURE shift_start_ns %0.1f", now_ns());
    shift_pulses(4 * 256);
    $display("FIGURE shift_end_ns %0.1f", now_ns());

    scan_in = '0;
    step(5);
    run_captures();
    note("back to func mode and reset");
    step(5);
    test_mode = 0;
    step(5);
    data_junk = 1;
    fork
      core_reset(both_core_cycles());
      ring_reset(RING_RESET_CYCLES);
    join
    core_checks = 1;
    step_ns((RING_RESUME_EDGE + 20) * RING_PERIOD_NS);
    ring_checks = 1;

    note("normal operation after shift");
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      routes[g] = random_group_permutation();
    end
    solve_part_routes(routes);
    auto_start(routes);
    step(200);
    auto_stop();
    wait_idle(100, "stream after shift");
    change_mode(1);
    change_mode(0);
  endtask

  task automatic run_mode_change();
    full_index_t  pattern;
    group_index_t slices [GROUPS];
    real          entry_ns;

    pattern = random_full_permutation();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      slices[g] = slice_index(pattern, g);
    end
    solve_part_routes(slices);

    // Partitioned operands carry the full-width pattern's slices, so they read sensibly in either mode
    note("partitioned stream, then full-width written during traffic");
    auto_start(slices);
    step(100);
    write_mode(1, entry_ns);
    step(200);
    note("full-width stream after the first miss");
    step(FULL_MISS_LATENCY + 200);
    note("partitioned written during full-width traffic");
    write_mode(0, entry_ns);
    step(300);
    auto_stop();
    wait_idle(200, "partitioned stream after the change");

    note("full-width with group 7 late and group 0 a vector ahead");
    change_mode(1);
    hold[GROUPS-1] = 1;
    offer_vector(random_full_data(), pattern);
    offer(0, random_group_data(), slices[0]);
    while (part_queue[0].size() == 0 || part_queue[GROUPS-2].size() == 0) begin
      step();
    end
    step(20);
    write_mode(0, entry_ns);
    step_until_ns(entry_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns + 50.0);
    if (op_ready[GROUPS-1] !== 1'b1 || op_ready[GROUPS-2:0] !== '0) begin
      fail($sformatf("op_ready %02h while group 7 owes its part, expected only bit 7", op_ready));
    end
    note("group 7 hands over its part");
    hold[GROUPS-1] = 0;
    /*verilator unroll_disable*/
    for (int g = 1; g < GROUPS; g++) begin
      offer(g, random_group_data(), slices[g]);
    end
    wait_idle(400, "late group and first partitioned permutes");

    note("mode write bound with the block empty");
    write_mode(1, entry_ns);
    offer_vector(random_full_data(), pattern);
    wait_idle(400, "first full-width vector after the bound");

    note("mode write bound with vectors in flight");
    auto_start(slices);
    step(40);
    write_mode(0, entry_ns);
    step(5);
    auto_stop();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      offer(g, random_group_data(), slices[g]);
    end
    wait_idle(400, "first partitioned permutes after the bound");

    note("mode write while a partitioned miss is solved");
    offer(3, random_group_data(), random_group_permutation());
    step(10);
    write_mode(1, entry_ns);
    offer_vector(random_full_data(), pattern);
    wait_idle(400, "full-width vector after the miss");
    change_mode(0);
  endtask

  task automatic run_late_group();
    full_index_t  pattern;
    full_data_t   data;
    int           late;
    longint       late_edge;
    longint       previous;

    skew_pointers(0);
    change_mode(1);
    pattern = random_full_permutation();
    send_vector(pattern, "full-width miss");

    note("stream with group 7 three cycles late on vector 8");
    late = vector_count + 8;
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      data = random_full_data();
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        offer(g, data[GROUP_DATA*g +: GROUP_DATA], slice_index(pattern, g),
              (k == 8 && g == GROUPS - 1) ? BEATS + 2 : 0);
      end
    end
    while (vector_count < late + 1) begin
      step();
    end
    measure_start();
    wait_idle(60 * FULL_LATENCY, "late group stream");
    measure_on = 0;

    late_edge = vector_last_log[late];
    if (late_edge - vector_first_log[late] != 3) begin
      fail($sformatf("group 7 was %0d cycles late, expected 3", late_edge - vector_first_log[late]));
    end
    previous = late_edge;
    /*verilator unroll_disable*/
    for (int v = late + 1; v < vector_count; v++) begin
      if (vector_first_log[v] != vector_last_log[v]) begin
        fail($sformatf("vector %0d parts accepted from edge %0d to %0d", v, vector_first_log[v], vector_last_log[v]));
      end
      if (vector_last_log[v] - previous != BEATS) begin
        fail($sformatf("vector %0d accepted %0d cycles after the previous, expected %0d", v,
                       vector_last_log[v] - previous, BEATS));
      end
      previous = vector_last_log[v];
    end
    report_full_figures();

    // A part offered k cycles after the previous acceptance is k + 1 - B cycles late, so each vector
    // moves its launch against the result beats of the vector before it
    note("group 7 late by 1 to 2B cycles, one vector each");
    /*verilator unroll_disable*/
    for (int k = BEATS; k < 3 * BEATS; k++) begin
      data = random_full_data();
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        offer(g, data[GROUP_DATA*g +: GROUP_DATA], slice_index(pattern, g), (g == GROUPS - 1) ? k : 0);
      end
    end
    wait_idle(60 * FULL_LATENCY, "growing lateness");
    change_mode(0);
  endtask

  task automatic run_prefetch();
    group_index_t routes [GROUPS];
    full_index_t  first;
    full_index_t  second;
    full_index_t  third;
    full_index_t  fourth;
    full_index_t  fifth;
    full_index_t  sixth;
    int           order [GROUPS];
    real          command_ns;
    real          entry_ns;
    real          solve_start_ns;

    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      routes[g] = random_group_permutation();
    end
    order = '{0, 1, 2, 3, 5, 6, 7, 4};
    solve_part_routes(routes);

    // Hold the mode bound back until the command's entry time is known
    note("prefetch with tile 4 last, the command at once and MODE 8 ring cycles later");
    auto_start(routes);
    first = random_full_permutation();
    write_prefetch_all(first, order);
    prefetch_busy_until_ns = now_ns() + 1.0e6;
    ring_frame(SPINE_NODE, 1, 1, payload_t'(1));
    ring_idle(CROSSING_RING - 2);
    ring_frame(SPINE_NODE, 0, 1, payload_t'(1), 1);
    ring_send(entry_ns);
    command_ns = entry_ns - CROSSING_RING * RING_PERIOD_NS;
    prefetch_busy_until_ns = command_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    auto_stop();
    offer_vector(random_full_data(), first);
    full_tag       = first;
    full_tag_valid = 1;
    wait_idle(2 * FULL_MISS_LATENCY, "first full-width permute after the prefetch");

    note("prefetch written during full-width traffic is held");
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      routes[g] = slice_index(first, g);
    end
    auto_start(routes);
    second = random_full_permutation();
    order  = '{0, 1, 2, 3, 4, 5, 6, 7};
    write_prefetch_all(second, order);
    write_command(command_ns);
    step(FULL_MISS_LATENCY / 2);
    auto_stop();
    wait_idle(200, "full-width stream during the held prefetch");

    note("partitioned mode starts the held prefetch; misses meet it");
    write_mode(0, entry_ns);
    wait_mode("partitioned mode");
    solve_start_ns = now_ns();
    prefetch_busy_until_ns = solve_start_ns + (PREFETCH_CYCLES + PREFETCH_AHEAD) * core_period_ns;
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      routes[g] = random_group_permutation();
    end
    auto_start(routes);
    step(100);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      auto_index[g] = random_group_permutation();
    end
    step_until_ns(solve_start_ns + (PREFETCH_CYCLES - 120) * core_period_ns);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      auto_index[g] = random_group_permutation();
      step(14);
    end
    step_until_ns(prefetch_busy_until_ns);
    auto_stop();
    wait_idle(4 * PART_MISS_BEHIND_BANK, "partitioned misses during the prefetch");

    note("held prefetch must hit");
    change_mode(1);
    full_tag       = second;
    full_tag_valid = 1;
    send_vector(second, "held prefetch pattern");
    send_vector(first, "earlier pattern misses");
    change_mode(0);

    note("command waits for a tile written after it");
    third = random_full_permutation();
    order = '{0, 1, 2, 3, 4, 5, 7, 6};
    /*verilator unroll_disable*/
    for (int k = 0; k < GROUPS - 1; k++) begin
      write_prefetch(order[k], slice_index(third, order[k]));
    end
    ring_send(entry_ns);
    write_command(command_ns);
    step(400);
    write_prefetch(6, slice_index(third, 6));
    ring_send(entry_ns);
    prefetch_busy_until_ns = entry_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    change_mode(1);
    full_tag       = third;
    full_tag_valid = 1;
    send_vector(third, "pattern completed after the command");
    change_mode(0);

    note("tile frame that arrives during a solve is kept for the next prefetch");
    fourth = random_full_permutation();
    order  = '{0, 1, 2, 3, 4, 5, 6, 7};
    write_prefetch_all(fourth, order);
    ring_send(entry_ns);
    step_ns(DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns);
    fifth = random_full_permutation();
    fifth[GROUP_INDEX*4 +: GROUP_INDEX] = slice_index(third, 4);
    ring_frame(SPINE_NODE, 1, 1, payload_t'(1));
    write_prefetch(4, slice_index(fifth, 4));
    ring_send(entry_ns);
    command_ns = entry_ns - (PREFETCH_BYTES + 1) * RING_PERIOD_NS;
    prefetch_busy_until_ns = entry_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    change_mode(1);
    full_tag       = fourth;
    full_tag_valid = 1;
    send_vector(fourth, "pattern solved while tile 4 was rewritten");
    change_mode(0);
    order = '{0, 1, 2, 3, 5, 6, 7, 4};
    /*verilator unroll_disable*/
    for (int k = 0; k < GROUPS - 1; k++) begin
      write_prefetch(order[k], slice_index(fifth, order[k]));
    end
    write_command(command_ns);
    prefetch_busy_until_ns = command_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    change_mode(1);
    full_tag       = fifth;
    full_tag_valid = 1;
    send_vector(fifth, "pattern using tile 4's kept vector");
    change_mode(0);

    // The command must wait for each tile in turn. A tile whose loaded flag outlived the last solve
    // would let the solve start early with its old vector.
    note("command waits for each tile in turn");
    /*verilator unroll_disable*/
    for (int late = 0; late < GROUPS; late++) begin
      third = random_full_permutation();
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        if (g != late) begin
          write_prefetch(g, slice_index(third, g));
        end
      end
      ring_send(entry_ns);
      write_command(command_ns);
      step(100);
      write_prefetch(late, slice_index(third, late));
      ring_send(entry_ns);
      prefetch_busy_until_ns = entry_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                               PREFETCH_CYCLES * core_period_ns;
      change_mode(1);
      full_tag       = third;
      full_tag_valid = 1;
      send_vector(third, $sformatf("prefetch that waited for tile %0d", late));
      change_mode(0);
    end

    // A command is used up by its solve, so eight new vectors alone must start nothing
    note("eight new vectors without a command leave the routes alone");
    sixth = random_full_permutation();
    order = '{0, 1, 2, 3, 4, 5, 6, 7};
    write_prefetch_all(sixth, order);
    ring_send(entry_ns);
    step_ns(DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns + 100.0);
    change_mode(1);
    send_vector(third, "earlier prefetch after new vectors alone");
    change_mode(0);

    note("a command after the new vectors solves them");
    write_command(command_ns);
    prefetch_busy_until_ns = command_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    change_mode(1);
    full_tag       = sixth;
    full_tag_valid = 1;
    send_vector(sixth, "vectors solved by a later command");
    change_mode(0);
  endtask

  task automatic run_ring_spacing();
    full_index_t  probe;
    full_index_t  pattern;
    full_index_t  garbage;
    group_index_t slices [GROUPS];
    int           order [GROUPS];
    int           from;
    int           first;
    int           second;
    real          entry_ns;
    real          command_ns;

    probe = random_full_permutation();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      slices[g] = slice_index(probe, g);
      order[g]  = g;
    end
    solve_part_routes(slices);
    change_mode(1);
    send_vector(probe, "probe route");
    ring_junk = 1;

    // Even pairs change the mode twice, odd pairs only with the later frame
    note("MODE frames 8 ring cycles apart");
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      from   = mode_written;
      first  = (k % 2 == 0) ? 1 - from : from;
      second = 1 - first;
      shift_ring_phase();
      ring_frame(SPINE_NODE, 0, 1, payload_t'(first), first);
      ring_idle(CROSSING_RING - 2);
      ring_frame(SPINE_NODE, 0, 1, payload_t'(second), second);
      ring_send(entry_ns);
      wait_mode("MODE pair");
      note($sformatf("MODE %0d then %0d from %0d, probing", first, second, from));
      send_vector(probe, "probe after a MODE pair");
    end
    if (mode_written != 0) begin
      change_mode(0);
    end

    note("abandoned frames, unknown registers and nodes");
    ring_push({4'(SPINE_NODE), 4'd0}, 1);
    ring_push({4'd15, 4'd0}, 1);
    ring_push(8'h01, 0);
    /*verilator unroll_disable*/
    for (int r = 2; r < 16; r += 3) begin
      ring_frame(SPINE_NODE, r, 1, payload_t'(1));
    end
    /*verilator unroll_disable*/
    for (int n = 9; n < 16; n++) begin
      ring_frame(n, 0, 1, payload_t'(1));
    end
    ring_frame(9, 0, PREFETCH_BYTES, payload_t'(1));
    ring_frame(0, 1, PREFETCH_BYTES, payload_t'(1));
    ring_send(entry_ns);
    step_ns((DELIVERY_RING + 10) * RING_PERIOD_NS);
    send_vector(probe, "probe after ignored frames");

    note("bytes after a completed MODE frame");
    ring_idle(CROSSING_RING);
    ring_frame(SPINE_NODE, 0, 1, payload_t'(1), 1);
    ring_push(8'h00, 0);
    ring_push(8'h00, 0);
    ring_send(entry_ns);
    wait_mode("MODE with trailing bytes");
    send_vector(probe, "probe after trailing zeros");
    ring_idle(CROSSING_RING);
    ring_frame(SPINE_NODE, 0, 1, payload_t'(0), 0);
    ring_push(8'h01, 0);
    ring_push(8'h01, 0);
    ring_send(entry_ns);
    wait_mode("MODE with trailing bytes");
    send_vector(probe, "probe after trailing ones");

    // Tile 3 gets an abandoned frame and tile 5 two frames in a row
    note("abandoned and repeated tile frames before a prefetch");
    pattern = random_full_permutation();
    garbage = random_full_permutation();
    write_prefetch_all(pattern, order);
    ring_push({4'd3, 4'd0}, 1);
    /*verilator unroll_disable*/
    for (int k = 0; k < PREFETCH_BYTES - 1; k++) begin
      ring_push(8'($urandom), 0);
    end
    ring_push({4'd15, 4'd0}, 1);
    write_prefetch(5, slice_index(garbage, 5));
    write_prefetch(5, slice_index(pattern, 5));
    ring_send(entry_ns);
    write_command(command_ns);
    prefetch_busy_until_ns = command_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    step_until_ns(prefetch_busy_until_ns);
    change_mode(1);
    full_tag       = pattern;
    full_tag_valid = 1;
    send_vector(pattern, "prefetched pattern");
    ring_junk = 0;
    change_mode(0);
  endtask

  // Core reset at a given time after a MODE frame entered ring_in
  task automatic core_reset_during_transfer(input real offset_ns, input full_index_t probe);
    real   entry_ns;
    real   complete_ns;
    bit    must_full;
    bit    must_part;
    string outcome;

    // The scoreboard cannot know the outcome, so the probe decides it
    write_mode(1, entry_ns);
    mode_writes.delete();
    mode_written = 0;
    model_mode   = MODE_PROBE;
    step_until_ns(entry_ns + offset_ns - core_period_ns);
    core_reset(CORE_RESET_CYCLES);
    model_mode = MODE_PROBE;
    complete_ns = entry_ns + CROSSING_RING * RING_PERIOD_NS;
    must_full   = core_fall_ns <= complete_ns;
    must_part   = core_fall_ns >= complete_ns + (CROSSING_RING + 1) * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns;

    // Let a waiting frame load and apply before probing
    step_until_ns(entry_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns + 10.0);
    step(DELIVERY_CORE + 8);
    probe_vector(probe);
    step(PART_MISS_LATENCY + 20);
    if (probe_part_votes == GROUPS) begin
      outcome = "partitioned";
      wait_idle(20, "probe");
    end else begin
      outcome = "full-width";
      if (probe_part_votes != 0) begin
        outcome = "mixed";
        fail($sformatf("%0d groups answered the probe in partitioned mode", probe_part_votes));
      end
      core_reset(CORE_RESET_CYCLES);
      step(CORE_READY_AFTER + 4);
    end
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      offer_queue[g].delete();
      offer_from_queue[g] = 0;
      part_tag[g]         = local_tag(slice_index(probe, g));
      part_tag_valid[g]   = outcome == "partitioned";
    end
    model_mode = MODE_PART;
    if (outcome == "full-width") begin
      outcomes_full++;
    end else begin
      outcomes_part++;
    end
    if (must_full && outcome != "full-width") begin
      fail($sformatf("core reset %0.2f ns after the MODE frame entered: %s, expected full-width",
                     core_fall_ns - entry_ns, outcome));
    end
    if (must_part && outcome != "partitioned") begin
      fail($sformatf("core reset %0.2f ns after the MODE frame entered: %s, expected partitioned",
                     core_fall_ns - entry_ns, outcome));
    end
  endtask

  task automatic run_reset_core();
    group_index_t routes [GROUPS];
    full_index_t  pattern;
    full_index_t  other;
    group_index_t slices [GROUPS];
    int           order [GROUPS];
    real          entry_ns;
    real          command_ns;
    real          offset;
    int           positions;

    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      routes[g] = random_group_permutation();
    end
    solve_part_routes(routes);

    note("core reset in partitioned traffic");
    drop_percent = 20;
    auto_start(routes);
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      step($urandom_range(300, 100));
      auto_index[$urandom_range(GROUPS - 1, 0)] = random_group_permutation();
      step($urandom_range(40, 0));
      core_reset(k == 0 ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + 12 * k);
      note("core reset released");
    end
    step(200);
    auto_stop();
    drop_percent = 0;
    wait_idle(8 * PART_MISS_LATENCY, "partitioned traffic after reset");

    note("core reset during a full-width miss");
    pattern = random_full_permutation();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      slices[g] = slice_index(pattern, g);
    end
    change_mode(1);
    offer_vector(random_full_data(), pattern);
    step($urandom_range(ROUTER_CYCLES, 100));
    core_reset(CORE_RESET_CYCLES);
    auto_start(slices);
    step(200);
    auto_stop();
    wait_idle(4 * PART_MISS_LATENCY, "partitioned after the reset");

    note("core reset in a full-width stream");
    change_mode(1);
    auto_start(slices);
    step(FULL_MISS_LATENCY + $urandom_range(200, 20));
    core_reset(CORE_RESET_CYCLES);
    step(200);
    auto_stop();
    wait_idle(4 * PART_MISS_LATENCY, "partitioned after the full-width reset");

    note("MODE frames during a long core reset: the first is held, the second lost");
    fork
      core_reset(CORE_RESET_CYCLES + 300);
      begin
        step(3);
        ring_frame(SPINE_NODE, 0, 1, payload_t'(1));
        ring_idle(CROSSING_RING);
        ring_frame(SPINE_NODE, 0, 1, payload_t'(0));
        ring_send(entry_ns);
      end
    join
    register_mode_write(1, core_rise_ns);
    offer_vector(random_full_data(), pattern);
    wait_idle(2 * FULL_MISS_LATENCY, "full-width vector after the held MODE frame");
    change_mode(0);

    // Even tiles then get a second whole frame and odd tiles a frame abandoned after three bytes.
    // Neither may reach the vector that the crossing holds.
    note("PREFETCH frames during a long core reset: the first is held, a second lost");
    pattern = random_full_permutation();
    other   = random_full_permutation();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      order[g] = g;
    end
    fork
      core_reset(CORE_RESET_CYCLES + 2600);
      begin
        step(3);
        write_prefetch_all(pattern, order);
        /*verilator unroll_disable*/
        for (int g = 0; g < GROUPS; g += 2) begin
          write_prefetch(g, slice_index(other, g));
        end
        /*verilator unroll_disable*/
        for (int g = 1; g < GROUPS; g += 2) begin
          ring_push({4'(g), 4'd0}, 1);
          ring_push(8'($urandom), 0);
          ring_push(8'($urandom), 0);
          ring_push(8'($urandom), 0);
        end
        ring_push({4'd15, 4'd0}, 1);
        ring_send(entry_ns);
        if (!core_low) begin
          fail("PREFETCH frames still entering the ring after core reset ended");
        end
      end
    join
    write_command(command_ns);
    prefetch_busy_until_ns = command_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    change_mode(1);
    full_tag       = pattern;
    full_tag_valid = 1;
    send_vector(pattern, "prefetch of the frames held through core reset");
    change_mode(0);

    // A solve cut short by reset leaves marked lanes behind, which the next solve must not use
    note("core reset while a repair fills, then a miss at once");
    /*verilator unroll_disable*/
    for (int delay = 0; delay < 8; delay++) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        offer(g, random_group_data(), '0);
      end
      while (offers_pending()) begin
        step();
      end
      step(delay);
      core_reset(CORE_RESET_CYCLES);
      /*verilator unroll_disable*/
      for (int g = 0; g < GROUPS; g++) begin
        offer(g, random_group_data(), random_group_permutation());
      end
      wait_idle(4 * PART_MISS_LATENCY, "miss after a reset in the repair");
    end

    note("core reset in each cycle of a MODE transfer");
    positions     = 0;
    outcomes_full = 0;
    outcomes_part = 0;
    offset        = (CROSSING_RING - 1) * RING_PERIOD_NS;
    while (offset < (2 * CROSSING_RING + 2) * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns) begin
      core_reset_during_transfer(offset + $urandom_range(90, 10) / 100.0, pattern);
      offset += core_period_ns;
      positions++;
    end
    note($sformatf("%0d reset positions: %0d kept the MODE write, %0d did not", positions, outcomes_full,
                   outcomes_part));
  endtask

  // Ring reset at a given time after a MODE frame entered ring_in
  task automatic ring_reset_during_transfer(input real offset_ns, input full_index_t probe);
    real   entry_ns;
    real   offset;
    int    first_edge;
    bit    must_full;
    bit    must_part;
    string outcome;

    write_mode(1, entry_ns);
    mode_writes.delete();
    mode_written = 0;
    model_mode   = MODE_PROBE;
    step_until_ns(entry_ns + offset_ns);
    ring_reset(RING_RESET_CYCLES, 0.0);

    // The frame completes at the spine 8 edges after entry. It must be delivered if that is by the
    // second edge after the fall, and lost from the eighth on.
    offset     = ring_fall_ns - entry_ns;
    first_edge = int'($floor(offset / RING_PERIOD_NS)) + 1;
    must_full  = CROSSING_RING <= first_edge + RING_KEEP_EDGE - 1;
    must_part  = CROSSING_RING >= first_edge + RING_LOSE_EDGE - 1;

    step_until_ns(entry_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns + 10.0);
    step(DELIVERY_CORE);
    probe_vector(probe);
    wait_idle(FULL_MISS_LATENCY, "probe");
    if (probe_full_votes == GROUPS) begin
      outcome    = "full-width";
      model_mode = MODE_FULL;
    end else if (probe_part_votes == GROUPS) begin
      outcome    = "partitioned";
      model_mode = MODE_PART;
    end else begin
      outcome    = "mixed";
      model_mode = MODE_PART;
      fail($sformatf("probe answered %0d partitioned and %0d full-width", probe_part_votes, probe_full_votes));
    end
    if (outcome == "full-width") begin
      outcomes_full++;
    end else begin
      outcomes_part++;
    end
    if (must_full && outcome != "full-width") begin
      fail($sformatf("ring reset %0.2f ns after the MODE frame entered lost it", offset));
    end
    if (must_part && outcome != "partitioned") begin
      fail($sformatf("ring reset %0.2f ns after the MODE frame entered kept it", offset));
    end
    mode_written = model_mode == MODE_FULL;
    if (mode_written != 0) begin
      change_mode(0);
    end
  endtask

  task automatic run_reset_ring();
    full_index_t  probe;
    full_index_t  pattern;
    full_index_t  stray;
    group_index_t slices [GROUPS];
    int           order [GROUPS];
    real          entry_ns;
    real          command_ns;
    real          offset;
    int           positions;
    int           position;

    probe = random_full_permutation();
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      slices[g] = slice_index(probe, g);
      order[g]  = g;
    end
    solve_part_routes(slices);
    change_mode(1);
    send_vector(probe, "probe route");
    change_mode(0);

    note("ring resets in the middle of frames, core streaming");
    pattern = random_full_permutation();
    write_prefetch_all(pattern, order);
    ring_send(entry_ns);
    step_ns((DELIVERY_RING + 4) * RING_PERIOD_NS);
    auto_start(slices);
    write_prefetch(2, random_group_permutation());
    step_ns(6 * RING_PERIOD_NS);
    ring_reset(RING_RESET_CYCLES);
    step_ns((RING_RESUME_EDGE + 1) * RING_PERIOD_NS);

    // This MODE frame is still inside the ring when the reset takes effect
    ring_frame(SPINE_NODE, 0, 1, payload_t'(1));
    ring_send(entry_ns);
    step_ns(RING_PERIOD_NS);
    ring_reset(RING_RESET_CYCLES + 2);
    step_ns(40 * RING_PERIOD_NS);
    auto_stop();
    wait_idle(100, "stream across ring resets");

    note("first frames at the eighth edge after a ring reset");
    ring_reset(RING_RESET_CYCLES);
    write_command(command_ns);
    prefetch_busy_until_ns = command_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    step_until_ns(prefetch_busy_until_ns);
    ring_reset(RING_RESET_CYCLES);
    write_mode(1, entry_ns);
    wait_mode("MODE after a ring reset");
    full_tag       = pattern;
    full_tag_valid = 1;
    send_vector(pattern, "prefetched pattern after ring resets");
    send_vector(probe, "probe route again");
    change_mode(0);

    note("ring reset in each cycle of a MODE transfer");
    positions     = 0;
    outcomes_full = 0;
    outcomes_part = 0;
    offset        = 0.0;
    while (offset < (CROSSING_RING + 8) * RING_PERIOD_NS) begin
      ring_reset_during_transfer(offset + $urandom_range(90, 10) / 100.0, probe);
      offset += 2.0 * core_period_ns;
      positions++;
    end
    note($sformatf("%0d reset positions: %0d kept the MODE write, %0d did not", positions, outcomes_full,
                   outcomes_part));

    // Every tile holds a loaded vector while the frames below are lost, so a frame that a node took
    // anyway would replace it and the prefetched pattern would miss. Only tile 0 sees ring_in during
    // a ring reset, because the nodes after it forward zeros, so each other tile is tested with a
    // reset in the middle of its own frame, which the zeros would otherwise complete.
    note("tile frames inside a long ring reset and cut by a ring reset are lost");
    pattern = random_full_permutation();
    stray   = random_full_permutation();
    write_prefetch_all(pattern, order);
    ring_send(entry_ns);
    step_ns(DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns);
    fork
      ring_reset(3 * RING_LOSE_EDGE + GROUPS * (PREFETCH_BYTES + 1));
      begin
        while (ring_rst_n) begin
          step();
        end
        step_ns(RING_LOSE_EDGE * RING_PERIOD_NS);
        ring_feed_in_reset = 1;
        write_prefetch_all(stray, order);
        ring_send(entry_ns);
        if (ring_rst_n) begin
          fail("tile frames still entering the ring after ring reset ended");
        end
      end
    join
    step_ns((RING_RESUME_EDGE + 1) * RING_PERIOD_NS);

    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      // Find the tile's place on the ring, tiles 0 to 3 and then 7 to 4
      position = (g < 4) ? g : 11 - g;
      write_prefetch(g, slice_index(stray, g));
      while (ring_queue.size() > PREFETCH_BYTES - position - 2) begin
        @(ring_step);
      end
      ring_reset(RING_RESET_CYCLES);
      step_ns((RING_RESUME_EDGE + 1) * RING_PERIOD_NS);
    end
    ring_feed_in_reset = 0;

    write_command(command_ns);
    prefetch_busy_until_ns = command_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                             PREFETCH_CYCLES * core_period_ns;
    change_mode(1);
    full_tag       = pattern;
    full_tag_valid = 1;
    send_vector(pattern, "prefetch of the vectors written before the ring resets");
    change_mode(0);
  endtask

  task automatic run_reset_both();
    group_index_t routes [GROUPS];
    full_index_t  pattern;
    int           order [GROUPS];
    real          entry_ns;

    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      routes[g] = random_group_permutation();
      order[g]  = g;
    end
    solve_part_routes(routes);

    note("both resets together in mid traffic");
    auto_start(routes);
    write_prefetch(1, random_group_permutation());
    step_ns(5 * RING_PERIOD_NS);
    fork
      core_reset(both_core_cycles());
      ring_reset(RING_RESET_CYCLES);
    join
    step_ns((RING_RESUME_EDGE + 2) * RING_PERIOD_NS);
    step(100);
    auto_stop();
    wait_idle(4 * PART_MISS_LATENCY, "traffic after both resets");

    note("ring reset first, core reset inside it, released in the other order");
    auto_start(routes);
    fork
      ring_reset(BOTH_RING_HOLD + 3);
      begin
        step(5);
        core_reset(both_core_cycles());
      end
    join
    step_ns((RING_RESUME_EDGE + 2) * RING_PERIOD_NS);
    step(100);
    auto_stop();
    wait_idle(4 * PART_MISS_LATENCY, "traffic after overlapping resets");

    note("normal operation in both modes");
    pattern = random_full_permutation();
    change_mode(1);
    send_vector(pattern, "full-width miss");
    send_vector(pattern, "full-width hit");
    change_mode(0);

    // Rewrite the vectors after the command. A false load during the resets then solves a wrong vector
    // and the pattern misses, while a lost load is made good by the rewrite.
    note("ring reset at the latest points allowed before core reset releases waiting tile frames");
    /*verilator unroll_disable*/
    for (int k = 0; k < RELEASE_POSITIONS; k++) begin
      pattern = random_full_permutation();
      fork
        core_reset(HELD_RESET_CYCLES);
        begin
          write_prefetch_all(pattern, order);
          ring_send(entry_ns);
        end
        begin
          while (!core_low) begin
            step();
          end
          step_until_ns(core_fall_ns + HELD_RESET_CYCLES * core_period_ns - (BOTH_RING_HOLD + 1) * RING_PERIOD_NS +
                        k * core_period_ns);
          ring_reset(RING_RESET_CYCLES, 0.0);
        end
      join
      step_ns((RING_RESUME_EDGE + 2) * RING_PERIOD_NS);
      write_command(entry_ns);
      write_prefetch_all(pattern, order);
      ring_send(entry_ns);
      prefetch_busy_until_ns = entry_ns + DELIVERY_RING * RING_PERIOD_NS + DELIVERY_CORE * core_period_ns +
                               PREFETCH_CYCLES * core_period_ns;
      change_mode(1);
      full_tag       = pattern;
      full_tag_valid = 1;
      send_vector(pattern, $sformatf("prefetched pattern, ring reset %0.1f ns before core release",
                                     core_rise_ns - ring_fall_ns));
      change_mode(0);
    end
  endtask

  // Test pin timing

  // The top's implementation constraints give test_mode and scan_en four periods of the capturing shift
  // clock, and the tile clock muxes switch on scan_en. Every change of either pin is therefore checked at
  // the ports: scan_clk low and its next pulse at least four shift periods away, and for scan_en also
  // both clock controllers stopped (test_mode steady for 4 ring_clk cycles, capture pulses 8 cycles past).
  localparam real SHIFT_SETTLE_NS      = 4 * 4 * SCAN_PERIOD_NS;
  localparam int  CONTROLLER_STOP_RING = 4;
  localparam int  CAPTURE_DONE_RING    = 8;

  logic   test_mode_seen = 0;
  logic   scan_en_seen = 0;
  int     test_pin_changes = 0;
  int     test_pin_pending = 0;
  int     test_pin_pulsed = 0;
  real    test_pin_change_ns = 0.0;
  string  test_pin_last = "";
  real    test_pin_closest_ns = -1.0;
  longint test_mode_ring_cycle = 0;
  longint scan_en_fall_ring_cycle = 0;
  bit     scan_en_fallen = 0;
  int     shift_phase = 0;

  function automatic void test_pin_change(input string name, input logic value);
    string change;
    change = $sformatf("%s %s", name, value ? "rise" : "fall");
    test_pin_changes++;
    test_pin_pending++;
    test_pin_change_ns = now_ns();
    test_pin_last      = change;

    // Check that the shift clocks are stopped
    if (scan_clk !== 1'b0) begin
      fail($sformatf("%s with scan_clk high", change));
    end

    // Check that the clock controllers have stopped the functional clocks
    if (name == "scan_en") begin
      if (test_mode !== 1'b1 || ring_cycle - test_mode_ring_cycle < CONTROLLER_STOP_RING) begin
        fail($sformatf("%s with test_mode %b for %0d ring_clk cycles, needs 1 for %0d", change, test_mode,
                       ring_cycle - test_mode_ring_cycle, CONTROLLER_STOP_RING));
      end
      if (value && scan_en_fallen && ring_cycle - scan_en_fall_ring_cycle < CAPTURE_DONE_RING) begin
        fail($sformatf("%s %0d ring_clk cycles after its fall, before the capture pulses are done (%0d)", change,
                       ring_cycle - scan_en_fall_ring_cycle, CAPTURE_DONE_RING));
      end
      if (!value) begin
        scan_en_fall_ring_cycle = ring_cycle;
        scan_en_fallen          = 1;
      end
    end else begin
      test_mode_ring_cycle = ring_cycle;
    end
  endfunction

  always @(test_mode or scan_en) begin
    if (running && test_mode !== test_mode_seen) begin
      test_pin_change("test_mode", test_mode);
    end
    if (running && scan_en !== scan_en_seen) begin
      test_pin_change("scan_en", scan_en);
    end
    test_mode_seen = test_mode;
    scan_en_seen   = scan_en;
  end

  // Judge the pending changes at the next shift pulse
  // The phase follows the shift clock generator, which is held clear while test_mode is low.
  always @(posedge scan_clk or negedge test_mode) begin
    real gap_ns;
    if (test_mode !== 1'b1) begin
      shift_phase = 0;
    end
    if (scan_clk === 1'b1 && test_pin_pending != 0) begin
      gap_ns = now_ns() - test_pin_change_ns;
      if (gap_ns < SHIFT_SETTLE_NS) begin
        fail($sformatf("scan_clk pulse to shift group %0d %0.2f ns after %s, needs %0.1f ns", shift_phase, gap_ns,
                       test_pin_last, SHIFT_SETTLE_NS));
      end
      if (test_pin_closest_ns < 0.0 || gap_ns < test_pin_closest_ns) begin
        test_pin_closest_ns = gap_ns;
      end
      test_pin_pulsed  += test_pin_pending;
      test_pin_pending = 0;
    end
    if (scan_clk === 1'b1 && test_mode === 1'b1) begin
      shift_phase = (shift_phase + 1) % 4;
    end
  end

  // Report the checked changes
  // A change with no later pulse held its settle time to the end of the run, so it counts as checked.
  function automatic void report_test_pins();
    note($sformatf("%0d test_mode and scan_en changes checked, %0d of them before a shift pulse", test_pin_changes,
                   test_pin_pulsed));
    if (test_pin_pulsed != 0) begin
      note($sformatf("closest shift pulse %0.2f ns after a change (limit %0.1f ns)", test_pin_closest_ns,
                     SHIFT_SETTLE_NS));
    end
    if (test_name == "shift" && (test_pin_changes == 0 || test_pin_pulsed == 0)) begin
      fail($sformatf("shift run checked %0d test pin changes, %0d of them before a shift pulse", test_pin_changes,
                     test_pin_pulsed));
    end
  endfunction

  // Main

  initial begin
    real core_phase_ns;
    real ring_phase_ns;
    real run_limit_ns;

    core_clk      = 0;
    ring_clk      = 0;
    scan_clk      = 0;
    core_rst_n    = 0;
    ring_rst_n    = 0;
    op_valid      = '0;
    op_data       = '0;
    op_index      = '0;
    ring_in_data  = '0;
    ring_in_frame = 0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = '0;
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      hold[g]             = 0;
      offer_from_queue[g] = 0;
      offer_item[g].data  = '0;
      offer_item[g].index = '0;
      offer_item[g].gap   = 0;
      auto_on[g]          = 0;
      auto_index[g]     = '0;
      part_tag[g]       = '0;
      part_tag_valid[g] = 0;
      part_count[g]     = 0;
      part_first[g]     = 0;
      part_last[g]      = 0;
      last_latency[g]   = 0;
      results_seen[g]   = 0;
      accepts_seen[g]   = 0;
      last_accept[g]    = -1;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "part_stream";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 20;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + test_name[i];
    end
    void'($urandom(seed));

    // Place the three clocks at unrelated phases
    core_phase_ns = $urandom_range(999, 1) / 1000.0 * core_period_ns;
    ring_phase_ns = $urandom_range(9999, 1) / 1000.0;
    note($sformatf("seed %0d, core_clk %0.3f ns at phase %0.3f, ring_clk %0.1f ns at phase %0.3f, SLICE_WIDTH %0d",
                   seed, core_period_ns, core_phase_ns, RING_PERIOD_NS, ring_phase_ns, SLICE_WIDTH));
    fork
      begin
        #(core_phase_ns * 1ns);
        forever begin
          #(core_period_ns / 2.0 * 1ns);
          core_clk = ~core_clk;
        end
      end
      begin
        #(ring_phase_ns * 1ns);
        forever begin
          #(RING_PERIOD_NS / 2.0 * 1ns);
          ring_clk = 1;
          #((RING_PERIOD_NS / 2.0 + ring_stretch_ns) * 1ns);
          ring_stretch_ns = 0.0;
          ring_clk = 0;
        end
      end
    join_none

    // Watchdog
    run_limit_ns = 400000.0 * core_period_ns;
    fork
      begin
        #(run_limit_ns * 1ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", run_limit_ns));
        finish_run();
      end
    join_none

    // Check the model on a known repair
    begin
      lane_vector_t example;
      lane_vector_t repaired;
      /*verilator unroll_disable*/
      for (int i = 0; i < LANES; i++) begin
        example[i] = 0;
      end
      example[0] = 2;
      example[1] = 2;
      example[2] = 0;
      example[3] = 2;
      repaired = repair(4, example);
      if (repaired[0] != 2 || repaired[1] != 1 || repaired[2] != 0 || repaired[3] != 3) begin
        fail("reference model repairs (2, 2, 0, 2) wrongly");
      end
    end

    running = 1;
    power_on();
    note("out of reset");

    case (test_name)
      "part_stream":  run_part_stream();
      "full_stream":  run_full_stream();
      "peak":         run_peak();
      "idle":         run_idle();
      "shift":        run_shift();
      "mode_change":  run_mode_change();
      "late_group":   run_late_group();
      "prefetch":     run_prefetch();
      "ring_spacing": run_ring_spacing();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "reset_both":   run_reset_both();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    auto_stop();
    wait_idle(2 * FULL_MISS_LATENCY, "end of run");
    step_ns(20 * RING_PERIOD_NS);
    /*verilator unroll_disable*/
    for (int g = 0; g < GROUPS; g++) begin
      if (expect_queue[g].size() != 0) begin
        fail($sformatf("group %0d still owes %0d results", g, expect_queue[g].size()));
      end
    end
    note($sformatf("accepted %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d operands, %0d full-width vectors", accepts_seen[0],
                   accepts_seen[1], accepts_seen[2], accepts_seen[3], accepts_seen[4], accepts_seen[5],
                   accepts_seen[6], accepts_seen[7], vector_count));
    report_test_pins();
    finish_run();
  end

endmodule
