// ----------------------------------------------------------------------------
// fxu_tb.sv
// Self-checking top-level bench of the exchange unit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fxu_tb;

  import fxu_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE       = 32'h4658_0001;
  localparam logic [19:0] DENSE_RESET    = 20'h0_8000;
  localparam logic [19:0] SPARSE_RESET   = 20'h0_1000;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CHIP_ID   = 12'h004;
  localparam logic [11:0] ADDR_DENSE     = 12'h008;
  localparam logic [11:0] ADDR_SPARSE    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_FRONTIER  = 12'h014;
  localparam logic [11:0] ADDR_LEVEL     = 12'h018;
  localparam logic [11:0] ADDR_MISPLACED = 12'h01C;
  localparam logic [11:0] ADDR_DUPLICATE = 12'h020;
  localparam int          REGISTERS      = 9;

  localparam int  CORE_RESET_CYCLES = 40;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam int  RESET_PIPELINE    = 4;
  localparam int  APB_ERROR_WINDOW  = 3;
  localparam real APB_PERIOD_NS     = 10.0;
  localparam int  APB_TIMEOUT       = 64;
  localparam int  SETTLE_CYCLES     = 320;
  localparam int  DRAIN_CYCLES      = 64;
  localparam int  MAX_ERRORS        = 24;

  localparam int  RING_LATENCY      = 3;
  localparam int  KILL_LATENCY      = 7;
  localparam int  PARENT_LATENCY    = 3;
  localparam real MIN_PROBE_RATE    = 12.0;
  localparam real MIN_FLIT_RATE     = 0.95;
  localparam int  RATE_WINDOW       = 800;
  localparam int  RATE_WARMUP       = 50;
  localparam int  RATE_WARMUP_FLITS = 64;
  localparam int  RATE_PROBES       = 24000;
  localparam int  UNEVEN_SIZES [10] = '{1, 1, 1, 1, 1, 1, 1, 1, 8, 32};
  localparam real MIN_SPREAD_RATE   = 15.0;
  localparam int  SPREAD_BUNDLES    = 700;
  localparam int  SPREAD_WINDOW     = 500;
  localparam int  STALL_CYCLES      = 600;
  localparam int  LATE_SOURCE       = 9;
  localparam int  SWEEP_CYCLES      = 256;

  localparam logic [SOURCES-1:0] ALL_SOURCES = '1;
  localparam int                 WORDS       = 1024;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [FLIT_WIDTH-1:0]   data;
    logic [SOURCE_WIDTH-1:0] source;
    logic [INDEX_WIDTH-1:0]  index;
    logic                    parity;
    logic                    sparse;
    logic                    last;
  } flit_t;

  typedef struct packed {
    flit_t flit;
    int    frontier;
  } rx_item_t;

  typedef struct packed {
    flit_t flit;
    logic  optional;
  } tx_item_t;

  typedef struct packed {
    logic [LANES-1:0]                   lane_valid;
    logic [LANES-1:0][VERTEX_WIDTH-1:0] vertex;
    logic [LANES-1:0][SLOT_WIDTH-1:0]   slot;
    logic [LANES-1:0][VERTEX_WIDTH-1:0] child;
    logic [LANES-1:0]                   first;
    logic [LANES-1:0]                   last;
    logic                               level_end;
    int                                 level;
  } bundle_t;

  typedef struct packed {
    logic [VERTEX_WIDTH-1:0] child;
    logic [VERTEX_WIDTH-1:0] vertex;
    logic                    found;
  } result_t;

  typedef struct packed {
    logic [SLOT_WIDTH-1:0] slot;
    logic                  found;
  } close_t;

  typedef struct packed {
    logic [VERTEX_WIDTH-1:0] child;
    int                      start;
    int                      count;
    int                      level;
  } child_t;

  // Fetcher forms of the rate workloads
  typedef enum {
    OFFER_WHOLE,
    OFFER_ALTERNATE,
    OFFER_RANGE,
    OFFER_UNEVEN,
    OFFER_GEOMETRIC
  } offer_t;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic                                 clk;
  logic                                 rst_n;

  logic                                 rx_valid;
  logic                                 rx_ready;
  logic [FLIT_WIDTH-1:0]                rx_data;
  logic [SOURCE_WIDTH-1:0]              rx_source;
  logic [INDEX_WIDTH-1:0]               rx_index;
  logic                                 rx_parity;
  logic                                 rx_sparse;
  logic                                 rx_last;

  logic                                 tx_valid;
  logic                                 tx_ready;
  logic [FLIT_WIDTH-1:0]                tx_data;
  logic [SOURCE_WIDTH-1:0]              tx_source;
  logic [INDEX_WIDTH-1:0]               tx_index;
  logic                                 tx_parity;
  logic                                 tx_sparse;
  logic                                 tx_last;

  logic                                 probe_valid;
  logic                                 probe_ready;
  logic [LANES-1:0]                     probe_lane_valid;
  logic [LANES*VERTEX_WIDTH-1:0]        probe_vertex;
  logic [LANES*SLOT_WIDTH-1:0]          probe_slot;
  logic [LANES*VERTEX_WIDTH-1:0]        probe_child;
  logic [LANES-1:0]                     probe_first;
  logic [LANES-1:0]                     probe_last;
  logic                                 probe_level_end;
  logic                                 probe_frontier_done;
  logic                                 probe_mode_dense;

  logic [SLOTS-1:0]                     kill_slots;
  logic [SLOTS-1:0]                     kill_closed;

  logic [RESULT_LANES-1:0]              parent_valid;
  logic                                 parent_ready;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_child;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_vertex;
  logic [RESULT_LANES-1:0]              parent_found;

  logic                                 apb_clk;
  logic                                 apb_reset_n;
  logic                                 apb_sel;
  logic                                 apb_enable;
  logic                                 apb_write;
  logic [11:0]                          apb_addr;
  logic [31:0]                          apb_wdata;
  logic [31:0]                          apb_rdata;
  logic                                 apb_ready;
  logic                                 apb_slverr;

  logic                                 scan_en;
  logic [SCAN_CHAINS-1:0]               scan_in;
  logic [SCAN_CHAINS-1:0]               scan_out;

  fxu_top dut (.*);

  // ==========================================================================
  // Run control
  // ==========================================================================

  string           test_name;
  int              seed;
  real             period_ns;
  realtime         clock_half;
  longint          cycle;
  int              errors;

  function automatic void finish_run();
    $display("Run %s: %0d cycles, %0d flits, %0d probes, %0d results checked", test_name, cycle, flits_accepted,
             lanes_accepted, results_checked);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Methods of a class are called rather than inlined, which keeps the build small
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed_value);
      state = seed_value == 0 ? 64'd1 : seed_value;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int range);
      if (range <= 1) return 0;
      return int'(next() % 64'(range));
    endfunction

    function logic [FLIT_WIDTH-1:0] bits();
      logic [FLIT_WIDTH-1:0] value;
      for (int k = 0; k < FLIT_WIDTH / 64; k++) value[k*64 +: 64] = next();
      return value;
    endfunction

    // Each step of sparseness halves the density of ones
    function logic [FLIT_WIDTH-1:0] image_word(int sparseness);
      logic [FLIT_WIDTH-1:0] value = bits();
      for (int k = 1; k < sparseness; k++) value &= bits();
      return value;
    endfunction

    // Each step halves the density and adds one bit of the level, from the
    // lowest, so that ones come at level / 256
    function logic [FLIT_WIDTH-1:0] density_word(int percent);
      int                    level = (percent * 256 + 50) / 100;
      logic [FLIT_WIDTH-1:0] value = '0;
      if (level >= 256) return '1;
      for (int step = 0; step < 8; step++) value = level[step] ? value | bits() : value & bits();
      return value;
    endfunction

    function logic [FLIT_WIDTH-1:0] junk_messages();
      logic [FLIT_WIDTH-1:0] value = bits();
      for (int m = 0; m < MESSAGES; m++) value[32*m + 31] = 1'b0;
      return value;
    endfunction
  endclass

  random_source dice;

  function automatic longint unsigned rnd64();
    return dice.next();
  endfunction

  function automatic int urand(int range);
    return dice.below(range);
  endfunction

  function automatic bit chance(int percent);
    return dice.below(100) < percent;
  endfunction

  function automatic logic [FLIT_WIDTH-1:0] rand_bits();
    return dice.bits();
  endfunction

  function automatic logic [FLIT_WIDTH-1:0] rand_image_word(int sparseness);
    return dice.image_word(sparseness);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  bit [FLIT_WIDTH-1:0]     image [4][WORDS];
  bit [SOURCES-1:0]        mask [4];
  int                      frontier_count [4];
  int                      open_frontier [2];
  int                      levels_ended;
  bit                      mode_dense;
  int                      active_dense;
  int                      active_sparse;
  int                      last_count;
  int                      core_epoch;

  // sweeps still to settle
  int                      settle_levels;
  bit                      settle_level_end [2];
  bit                      settle_flits [2];

  logic [3:0]              reg_chip;
  logic [19:0]             reg_dense;
  logic [19:0]             reg_sparse;
  int                      misplaced;
  int                      duplicates;
  bit                      chip_pending;
  logic [3:0]              chip_next;

  bit                      slot_open [SLOTS];
  logic [VERTEX_WIDTH-1:0] slot_child [SLOTS];

  bundle_t                 bundle_q [$];
  result_t                 result_q [$];
  close_t                  close_q [$];
  tx_item_t                tx_q [$];
  int                      tx_required;

  longint                  lanes_accepted;
  longint                  bundles_accepted;
  longint                  children_started;
  longint                  bundles_refused;
  longint                  bundles_idle;
  longint                  slots_exhausted;
  int                      refused_run;
  int                      refused_longest;
  longint                  flits_accepted;
  longint                  results_checked;
  longint                  closes_seen;
  longint                  closes_one_back;
  longint                  closes_two_back;

  function automatic bit frontier_complete(int frontier);
    int parity = frontier % 2;
    if (frontier < open_frontier[parity]) return 1;
    if (frontier > open_frontier[parity]) return 0;
    return mask[frontier % 4] == ALL_SOURCES;
  endfunction

  function automatic bit image_bit(int frontier, logic [VERTEX_WIDTH-1:0] vertex);
    return image[frontier % 4][vertex[18:9]][vertex[8:0]];
  endfunction

  function automatic void model_reset_core();
    for (int f = 0; f < 4; f++) begin
      for (int w = 0; w < WORDS; w++) image[f][w] = '0;
      mask[f]           = '0;
      frontier_count[f] = 0;
    end
    open_frontier[0] = 0;
    open_frontier[1] = 1;
    levels_ended     = 0;
    mode_dense       = 0;
    active_dense     = DENSE_RESET;
    active_sparse    = SPARSE_RESET;
    last_count       = 0;
    core_epoch++;
    settle_levels    = 0;
    settle_level_end = '{0, 0};
    settle_flits     = '{0, 0};

    reg_chip         = '0;
    reg_dense        = DENSE_RESET;
    reg_sparse       = SPARSE_RESET;
    misplaced        = 0;
    duplicates       = 0;
    chip_pending     = 0;

    for (int s = 0; s < SLOTS; s++) slot_open[s] = 0;
    bundle_q.delete();
    result_q.delete();
    close_q.delete();
    tx_q.delete();
    tx_required     = 0;
    results_checked = 0;
    closes_seen     = 0;
    closes_one_back = 0;
    closes_two_back = 0;
  endfunction

  // Mode decision on a complete frontier
  function automatic void decide(int frontier);
    int value = frontier_count[frontier % 4];
    if (!mode_dense && value >= active_dense)     mode_dense = 1;
    else if (mode_dense && value < active_sparse) mode_dense = 0;
    last_count = value & 32'h000F_FFFF;
  endfunction

  // Forward rule, with both rules allowed while a CHIP_ID write is in flight
  function automatic void forward_flit(flit_t flit);
    logic [3:0] downstream      = reg_chip + 4'd1;
    logic [3:0] downstream_next = chip_next + 4'd1;
    bit         drop            = flit.source == downstream;
    bit         drop_next       = flit.source == downstream_next;
    if (!chip_pending || drop == drop_next) begin
      if (!drop) begin
        tx_q.push_back('{flit: flit, optional: 1'b0});
        tx_required++;
      end
    end else begin
      tx_q.push_back('{flit: flit, optional: 1'b1});
    end
  endfunction

  function automatic void model_rx(flit_t flit);
    int                  parity   = flit.parity;
    int                  frontier = open_frontier[parity];
    int                  slot;
    int                  kept     = 0;
    logic [MESSAGES-1:0] keep     = '0;
    logic [31:0]         message;

    // a full mask means the flit opens the frontier two levels on
    if (mask[frontier % 4] == ALL_SOURCES) begin
      frontier += 2;
      foreach (bundle_q[k]) begin
        if (bundle_q[k].level == frontier - 4) fail("bench: frontier image reused while still probed");
      end
      open_frontier[parity] = frontier;
      for (int w = 0; w < WORDS; w++) image[frontier % 4][w] = '0;
      mask[frontier % 4]           = '0;
      frontier_count[frontier % 4] = 0;
    end
    slot = frontier % 4;
    if (frontier - 2 >= settle_levels) settle_flits[parity] = 1;

    forward_flit(flit);

    // messages and count
    if (flit.sparse) begin
      for (int m = 0; m < MESSAGES; m++) begin
        message = flit.data[32*m +: 32];
        if (message[31]) begin
          if (message[8:6] == 3'(m / 2) && message[18:15] == flit.source) begin
            keep[m] = 1;
            kept++;
          end else if (misplaced < 16'hFFFF) begin
            misplaced++;
          end
        end
      end
      frontier_count[slot] += kept;
    end else begin
      frontier_count[slot] += $countones(flit.data);
    end

    // merge
    if (mask[slot][flit.source]) begin
      if (flit.last && duplicates < 16'hFFFF) duplicates++;
    end else begin
      if (!flit.sparse) begin
        image[slot][{flit.source, flit.index}] = flit.data;
      end else begin
        for (int m = 0; m < MESSAGES; m++) begin
          if (keep[m]) image[slot][flit.data[32*m+9 +: 10]][flit.data[32*m +: 9]] = 1'b1;
        end
      end
      if (flit.last) begin
        mask[slot][flit.source] = 1'b1;
        if (mask[slot] == ALL_SOURCES) decide(frontier);
      end
    end
  endfunction

  function automatic void model_bundle(bundle_t bundle);
    bundle.level = levels_ended;
    bundle_q.push_back(bundle);
    bundles_accepted++;
    lanes_accepted   += $countones(bundle.lane_valid);
    children_started += $countones(bundle.lane_valid & bundle.first);
    if (bundle.level_end) begin
      settle_level_end[bundle.level % 2] = 1;
      levels_ended++;
      active_dense  = reg_dense;
      active_sparse = reg_sparse;
    end
  endfunction

  // Slot rules in list order: first hit decides, last closes, the rest is discarded
  function automatic void evaluate_bundle(bundle_t bundle);
    int                      slot;
    logic [VERTEX_WIDTH-1:0] vertex;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!bundle.lane_valid[lane]) continue;
      slot   = bundle.slot[lane];
      vertex = bundle.vertex[lane];
      if (bundle.first[lane]) begin
        if (slot_open[slot]) fail($sformatf("bench: slot %0d opened while open", slot));
        slot_open[slot]  = 1;
        slot_child[slot] = bundle.child[lane];
      end
      if (!slot_open[slot]) continue;
      if (image_bit(bundle.level, vertex)) begin
        result_q.push_back('{child: slot_child[slot], vertex: vertex, found: 1'b1});
        close_q.push_back('{slot: SLOT_WIDTH'(slot), found: 1'b1});
        slot_open[slot] = 0;
      end else if (bundle.last[lane]) begin
        result_q.push_back('{child: slot_child[slot], vertex: '0, found: 1'b0});
        close_q.push_back('{slot: SLOT_WIDTH'(slot), found: 1'b0});
        slot_open[slot] = 0;
      end
    end
  endfunction

  function automatic void model_retire();
    while (bundle_q.size() > 0 && (frontier_complete(bundle_q[0].level) || bundle_q[0].lane_valid == '0)) begin
      evaluate_bundle(bundle_q.pop_front());
    end
  endfunction

  // ==========================================================================
  // Checkers
  // ==========================================================================

  function automatic string flit_text(flit_t flit);
    return $sformatf("source %0d index %0d parity %0d sparse %0d last %0d data %h..%h",
                     flit.source, flit.index, flit.parity, flit.sparse, flit.last,
                     flit.data[FLIT_WIDTH-1 -: 32], flit.data[31:0]);
  endfunction

  function automatic void check_tx(flit_t flit);
    while (tx_q.size() > 0 && tx_q[0].optional && tx_q[0].flit != flit) void'(tx_q.pop_front());
    if (tx_q.size() == 0) begin
      fail({"tx flit with none due: ", flit_text(flit)});
      return;
    end
    if (tx_q[0].flit != flit) begin
      fail({"tx flit expected ", flit_text(tx_q[0].flit), ", seen ", flit_text(flit)});
    end
    if (!tx_q[0].optional) tx_required--;
    void'(tx_q.pop_front());
  endfunction

  function automatic void check_kills(logic [SLOTS-1:0] killed, logic [SLOTS-1:0] closed);
    int               number          = $countones(closed);
    logic [SLOTS-1:0] expected_closed = '0;
    logic [SLOTS-1:0] expected_killed = '0;
    close_t           entry;
    if ((killed & ~closed) != '0) fail($sformatf("kill_slots %h without kill_closed %h", killed, closed));
    if (number > close_q.size()) begin
      fail($sformatf("kill_closed %h with %0d results due", closed, close_q.size()));
      close_q.delete();
      return;
    end
    for (int k = 0; k < number; k++) begin
      entry = close_q.pop_front();
      expected_closed[entry.slot] = 1'b1;
      if (entry.found) expected_killed[entry.slot] = 1'b1;
    end
    if (closed != expected_closed) fail($sformatf("kill_closed expected %h, seen %h", expected_closed, closed));
    if (killed != expected_killed) fail($sformatf("kill_slots expected %h, seen %h", expected_killed, killed));
    closes_seen += number;
  endfunction

  function automatic void check_results();
    result_t expected;
    result_t seen;
    for (int lane = 0; lane < RESULT_LANES; lane++) begin
      if (!parent_valid[lane]) continue;
      seen = '{child:  parent_child[lane*VERTEX_WIDTH +: VERTEX_WIDTH],
               vertex: parent_vertex[lane*VERTEX_WIDTH +: VERTEX_WIDTH],
               found:  parent_found[lane]};
      results_checked++;
      if (result_q.size() == 0) begin
        fail($sformatf("result with none due: child %h vertex %h found %0d", seen.child, seen.vertex, seen.found));
        continue;
      end
      expected = result_q.pop_front();
      if (seen != expected) begin
        fail($sformatf("result lane %0d expected child %h vertex %h found %0d, seen child %h vertex %h found %0d",
                       lane, expected.child, expected.vertex, expected.found, seen.child, seen.vertex, seen.found));
      end
    end
    if (results_checked > closes_two_back) begin
      fail($sformatf("result sent less than %0d cycles after its kill_closed pulse", PARENT_LATENCY));
    end
  endfunction

  // ==========================================================================
  // Fetcher and ring state
  // ==========================================================================

  rx_item_t                rx_queue [$];
  bundle_t                 directed_q [$];
  child_t                  children_q [$];
  logic [VERTEX_WIDTH-1:0] parent_pool [$];
  int                      issue_order [$];

  bit                      fetch_busy [SLOTS];
  bit                      fetch_killed [SLOTS];
  bit                      fetch_reused [SLOTS];
  logic [VERTEX_WIDTH-1:0] fetch_child [SLOTS];
  int                      fetch_start [SLOTS];
  int                      fetch_count [SLOTS];
  int                      fetch_next [SLOTS];

  int                      generator_level;
  int                      generator_last_level;
  int                      generator_active;
  bit                      generator_packed;
  bit                      generator_whole;
  bit                      generator_fill;
  bit                      generator_alternate;
  bit                      slot_random;
  int                      lane_fill;
  int                      empty_rate;
  int                      directed_slot;
  int                      reuse_trigger;
  int                      reuse_offset;
  int                      reuse_skip;
  longint                  reuse_mark;

  int                      rx_rate;
  int                      probe_rate;
  int                      tx_ready_rate;
  int                      parent_ready_rate;
  bit                      drivers_on;

  bit                      done_seen;
  bit                      level_end_previous;
  bit                      rx_fired;
  bit                      probe_fired;
  bit                      tx_stalled;
  flit_t                   tx_previous;
  bit                      parent_stalled;
  logic [RESULT_LANES-1:0] parent_valid_previous;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_child_previous;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_vertex_previous;
  logic [RESULT_LANES-1:0] parent_found_previous;

  int                      reset_low_edges;
  int                      reset_high_edges;
  bit                      core_known;
  bit                      checks_armed;
  // The design's own assertions are off until the bench's reset checks
  // begin: the registers power up in any state, and a hardened slice is
  // simulated as its RTL at the top.
  bit                      design_checks_on;

  longint                  stamp_rx;
  longint                  stamp_probe;
  longint                  stamp_tx_rise;
  longint                  stamp_parent_rise;
  longint                  stamp_probes_busy;
  longint                  stamp_kill_slots [SLOTS];
  longint                  stamp_kill_closed [SLOTS];
  bit                      tx_valid_previous;
  bit                      parent_any_previous;

  function automatic void remove_issue(int slot);
    for (int k = 0; k < issue_order.size(); k++) begin
      if (issue_order[k] == slot) begin
        issue_order.delete(k);
        return;
      end
    end
  endfunction

  function automatic void clear_edge_history();
    rx_fired           = 0;
    probe_fired        = 0;
    tx_stalled         = 0;
    parent_stalled     = 0;
    level_end_previous = 0;
    tx_valid_previous  = 0;
    parent_any_previous = 0;
  endfunction

  function automatic void reset_traffic();
    model_reset_core();
    rx_queue.delete();
    directed_q.delete();
    children_q.delete();
    parent_pool.delete();
    issue_order.delete();
    for (int s = 0; s < SLOTS; s++) begin
      fetch_busy[s]   = 0;
      fetch_killed[s] = 0;
      fetch_reused[s] = 0;
    end
    reuse_trigger        = -1;
    generator_level      = 0;
    generator_last_level = -1;
    done_seen            = 0;
    rx_valid             = 0;
    probe_valid          = 0;
    clear_edge_history();
  endfunction

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  function automatic flit_t rx_port_flit();
    return '{data: rx_data, source: rx_source, index: rx_index, parity: rx_parity, sparse: rx_sparse, last: rx_last};
  endfunction

  function automatic flit_t tx_port_flit();
    return '{data: tx_data, source: tx_source, index: tx_index, parity: tx_parity, sparse: tx_sparse, last: tx_last};
  endfunction

  function automatic bundle_t probe_port_bundle();
    bundle_t bundle;
    bundle.lane_valid = probe_lane_valid;
    bundle.vertex     = probe_vertex;
    bundle.slot       = probe_slot;
    bundle.child      = probe_child;
    bundle.first      = probe_first;
    bundle.last       = probe_last;
    bundle.level_end  = probe_level_end;
    bundle.level      = 0;
    return bundle;
  endfunction

  function automatic void check_reset_outputs();
    if (rx_ready)            fail("rx_ready high during rst_n");
    if (probe_ready)         fail("probe_ready high during rst_n");
    if (tx_valid)            fail("tx_valid high during rst_n");
    if (parent_valid != '0)  fail("parent_valid set during rst_n");
    if (kill_slots != '0)    fail("kill_slots set during rst_n");
    if (kill_closed != '0)   fail("kill_closed set during rst_n");
    if (probe_frontier_done) fail("probe_frontier_done high during rst_n");
    if (probe_mode_dense)    fail("probe_mode_dense high during rst_n");
  endfunction

  function automatic void monitor_edge();
    bit    level_end_now = 0;
    flit_t flit;

    // frontier done against the model, before this edge's transfers
    if (probe_frontier_done) begin
      if (level_end_previous)
        fail("probe_frontier_done high in the cycle after a level end");
      else if (!frontier_complete(levels_ended))
        fail($sformatf("probe_frontier_done high while frontier %0d is incomplete", levels_ended));
    end

    // runs of refused bundles
    refused_run = probe_valid && !probe_ready ? refused_run + 1 : 0;
    if (probe_valid && !probe_ready) bundles_refused++;
    if (!probe_valid) bundles_idle++;
    if (refused_run > refused_longest) refused_longest = refused_run;

    // bundle acceptance
    if (probe_valid && probe_ready) begin
      model_bundle(probe_port_bundle());
      probe_fired   = 1;
      stamp_probe   = cycle;
      level_end_now = probe_level_end;
    end
    if (level_end_now)            done_seen = 0;
    else if (probe_frontier_done) done_seen = 1;
    level_end_previous = level_end_now;

    // flit acceptance
    if (rx_valid && rx_ready) begin
      model_rx(rx_port_flit());
      rx_fired = 1;
      stamp_rx = cycle;
      flits_accepted++;
    end

    model_retire();

    // parent results
    if (parent_stalled) begin
      if (parent_valid != parent_valid_previous)
        fail($sformatf("parent_valid changed from %b to %b while stalled", parent_valid_previous, parent_valid));
      for (int lane = 0; lane < RESULT_LANES; lane++) begin
        if (parent_valid_previous[lane] &&
            (parent_child[lane*VERTEX_WIDTH +: VERTEX_WIDTH]  != parent_child_previous[lane*VERTEX_WIDTH +: VERTEX_WIDTH] ||
             parent_vertex[lane*VERTEX_WIDTH +: VERTEX_WIDTH] != parent_vertex_previous[lane*VERTEX_WIDTH +: VERTEX_WIDTH] ||
             parent_found[lane] != parent_found_previous[lane]))
          fail($sformatf("parent lane %0d changed while stalled", lane));
      end
    end
    if (parent_valid != '0 && (parent_valid & (parent_valid + RESULT_LANES'(1))) != '0)
      fail($sformatf("parent_valid %b is not a thermometer code", parent_valid));
    if (parent_valid != '0 && parent_ready) check_results();
    if (parent_valid != '0 && !parent_any_previous) stamp_parent_rise = cycle;
    parent_any_previous    = parent_valid != '0;
    parent_stalled         = parent_valid != '0 && !parent_ready;
    parent_valid_previous  = parent_valid;
    parent_child_previous  = parent_child;
    parent_vertex_previous = parent_vertex;
    parent_found_previous  = parent_found;

    // kills
    if (kill_closed != '0 || kill_slots != '0) begin
      check_kills(kill_slots, kill_closed);
      for (int s = 0; s < SLOTS; s++) begin
        if (kill_slots[s]) stamp_kill_slots[s] = cycle;
        if (kill_closed[s]) stamp_kill_closed[s] = cycle;

        // a slot taken in the cycle of its kill_closed pulse already holds its next child
        if (fetch_reused[s] && kill_closed[s]) begin
          fetch_reused[s] = 0;
          continue;
        end
        if (kill_slots[s]) begin
          fetch_killed[s] = 1;
          remove_issue(s);
        end
        if (kill_closed[s]) fetch_busy[s] = 0;
      end
    end
    closes_two_back = closes_one_back;
    closes_one_back = closes_seen;

    // ring transmit
    flit = tx_port_flit();
    if (tx_stalled && (!tx_valid || flit != tx_previous)) fail("tx flit changed or dropped while stalled");
    if (tx_valid && tx_ready) check_tx(flit);
    if (tx_valid && !tx_valid_previous) stamp_tx_rise = cycle;
    tx_valid_previous = tx_valid;
    tx_stalled        = tx_valid && !tx_ready;
    tx_previous       = flit;

    if (probes_busy()) stamp_probes_busy = cycle;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_high_edges++;
      reset_low_edges = 0;
    end
    rx_fired    = 0;
    probe_fired = 0;
    if (reset_low_edges > 0) begin
      if (reset_low_edges > RESET_PIPELINE && checks_armed) begin
        if (core_known) check_reset_outputs();
        core_known = 1;
        if (!design_checks_on) begin
          $asserton;
          design_checks_on = 1;
        end
      end
      clear_edge_history();
    end else if (core_known) begin
      if (reset_high_edges < RESET_PIPELINE) begin
        if (rx_ready)    fail("rx_ready high while the core leaves reset");
        if (probe_ready) fail("probe_ready high while the core leaves reset");
      end
      monitor_edge();
    end
  end

  // ==========================================================================
  // APB monitor
  // ==========================================================================

  int apb_low_edges;
  bit apb_known;

  always @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_low_edges++;
      if (apb_low_edges >= 2 && apb_ready)
        fail($sformatf("apb_ready high in apb_clk cycle %0d of apb_reset_n, apb_sel %0d apb_enable %0d",
                       apb_low_edges, apb_sel, apb_enable));
      if (checks_armed) apb_known = 1;
    end else begin
      apb_low_edges = 0;
      if (apb_known && apb_ready && !(apb_sel && apb_enable)) fail("apb_ready high outside an access phase");
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  function automatic void junk_flit_fields();
    rx_data   = rand_bits();
    rx_source = SOURCE_WIDTH'(rnd64());
    rx_index  = INDEX_WIDTH'(rnd64());
    rx_parity = rnd64() & 1;
    rx_sparse = rnd64() & 1;
    rx_last   = rnd64() & 1;
  endfunction

  function automatic void drive_flits();
    rx_item_t item;
    if (rx_valid && rx_fired) rx_valid = 0;
    if (rx_valid) return;
    if (rx_queue.size() > 0 && rx_queue[0].frontier <= levels_ended + 1 && chance(rx_rate)) begin
      item = rx_queue.pop_front();
      {rx_data, rx_source, rx_index, rx_parity, rx_sparse, rx_last} = item.flit;
      rx_valid = 1;
    end else begin
      junk_flit_fields();
    end
  endfunction

  // ==========================================================================
  // Fetcher driver
  // ==========================================================================

  function automatic void scramble_unused(inout bundle_t bundle);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!bundle.lane_valid[lane]) begin
        bundle.vertex[lane] = VERTEX_WIDTH'(rnd64());
        bundle.slot[lane]   = SLOT_WIDTH'(rnd64());
        bundle.first[lane]  = rnd64() & 1;
        bundle.last[lane]   = rnd64() & 1;
      end
      if (!bundle.lane_valid[lane] || !bundle.first[lane]) bundle.child[lane] = VERTEX_WIDTH'(rnd64());
    end
  endfunction

  // A slot is freed at the edge that ends its kill_closed pulse, so the
  // generator reuses it in the next cycle at the earliest, as a fetcher that
  // registers kill_closed would. Only timed bundles reuse in the pulse cycle.
  function automatic int free_slot();
    int start = slot_random ? urand(SLOTS) : 0;
    int slot;
    for (int k = 0; k < SLOTS; k++) begin
      slot = (start + k) % SLOTS;
      if (!fetch_busy[slot]) return slot;
    end
    return -1;
  endfunction

  function automatic int pending_probes();
    int number = 0;
    foreach (issue_order[k]) number += fetch_count[issue_order[k]] - fetch_next[issue_order[k]];
    return number;
  endfunction

  function automatic int free_slot_count();
    int number = 0;
    for (int s = 0; s < SLOTS; s++) if (!fetch_busy[s]) number++;
    return number;
  endfunction

  // The trigger slot's kill_closed pulse is high in this cycle, or was
  // reuse_offset cycles ago. A pulse is stamped at the edge that ends it.
  function automatic bit reuse_due();
    longint closed = stamp_kill_closed[reuse_trigger];
    if (kill_closed[reuse_trigger]) return reuse_offset == 0;
    return closed > reuse_mark && cycle >= closed + reuse_offset - 1;
  endfunction

  // A timed bundle may take a slot in the cycle of its kill_closed pulse
  function automatic bit directed_ready(bundle_t bundle);
    bit timed = reuse_trigger >= 0 && reuse_skip == 0;
    int slot;
    if (bundle.level_end && !done_seen) return 0;
    if (timed && !reuse_due()) return 0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = bundle.slot[lane];
      if (bundle.lane_valid[lane] && bundle.first[lane] && fetch_busy[slot] && !(timed && kill_closed[slot])) return 0;
    end
    return 1;
  endfunction

  // Lanes of a child already killed are left out, as the fetcher stops issuing them
  function automatic bundle_t take_directed();
    bundle_t bundle = directed_q.pop_front();
    int      slot;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!bundle.lane_valid[lane]) continue;
      slot = bundle.slot[lane];
      if (bundle.first[lane]) begin
        fetch_reused[slot] = fetch_busy[slot] && kill_closed[slot];
        fetch_busy[slot]   = 1;
        fetch_killed[slot] = 0;
      end else if (fetch_killed[slot]) begin
        bundle.lane_valid[lane] = 0;
      end
    end
    if (bundle.level_end) generator_level++;
    if (reuse_trigger >= 0) begin
      if (reuse_skip > 0) reuse_skip--;
      else                reuse_trigger = -1;
    end
    return bundle;
  endfunction

  function automatic void start_child(int slot, child_t child);
    fetch_busy[slot]   = 1;
    fetch_killed[slot] = 0;
    fetch_child[slot]  = child.child;
    fetch_start[slot]  = child.start;
    fetch_count[slot]  = child.count;
    fetch_next[slot]   = 0;
    issue_order.push_back(slot);
  endfunction

  function automatic bit generator_pending();
    return issue_order.size() > 0 ||
           (children_q.size() > 0 && children_q[0].level == generator_level) ||
           generator_level <= generator_last_level;
  endfunction

  function automatic bit build_bundle(inout bundle_t bundle);
    int slot;
    int pick;
    int index;

    // no bundle in whole mode without a bundle's worth of free slots
    if (generator_whole && free_slot_count() < generator_active) begin
      bundle.lane_valid = '0;
      bundle.level_end  = 0;
      slots_exhausted++;
      return 0;
    end

    // start children
    // A filling fetcher starts a child only when the bundle has lanes left
    // for it, so that waiting children hold no slot.
    while (issue_order.size() < generator_active && children_q.size() > 0 &&
           children_q[0].level == generator_level && !(generator_fill && pending_probes() >= LANES)) begin
      slot = free_slot();
      if (slot < 0) begin
        slots_exhausted++;
        break;
      end
      start_child(slot, children_q.pop_front());
    end

    // fill lanes in list order of each child
    bundle.lane_valid = '0;
    bundle.level_end  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_order.size() == 0) break;
      if (generator_packed) begin
        pick = generator_alternate ? lane % issue_order.size() : 0;
      end else begin
        if (!chance(lane_fill)) continue;
        pick = urand(issue_order.size() < 4 ? issue_order.size() : 4);
      end
      slot  = issue_order[pick];
      index = fetch_start[slot] + fetch_next[slot];
      bundle.lane_valid[lane] = 1;
      bundle.vertex[lane]     = parent_pool[index];
      bundle.slot[lane]       = SLOT_WIDTH'(slot);
      bundle.first[lane]      = fetch_next[slot] == 0;
      bundle.last[lane]       = fetch_next[slot] == fetch_count[slot] - 1;
      bundle.child[lane]      = fetch_child[slot];
      fetch_next[slot]++;
      if (fetch_next[slot] == fetch_count[slot]) issue_order.delete(pick);
    end

    // level end once every child of the level is issued
    if (generator_level <= generator_last_level && done_seen && issue_order.size() == 0 &&
        !(children_q.size() > 0 && children_q[0].level <= generator_level)) begin
      bundle.level_end = 1;
      generator_level++;
    end
    return bundle.lane_valid != '0 || bundle.level_end || (generator_pending() && chance(empty_rate));
  endfunction

  function automatic void drive_probes();
    bundle_t bundle;
    bit      have = 0;
    if (probe_valid && probe_fired) probe_valid = 0;
    if (probe_valid) return;
    bundle = '0;
    if (directed_q.size() > 0) begin
      if (directed_ready(directed_q[0])) begin
        bundle = take_directed();
        have   = 1;
      end
    end else if (chance(probe_rate)) begin
      have = build_bundle(bundle);
    end
    if (!have) begin
      bundle.lane_valid = '0;
      bundle.level_end  = rnd64() & 1;
    end
    scramble_unused(bundle);
    probe_lane_valid = bundle.lane_valid;
    probe_vertex     = bundle.vertex;
    probe_slot       = bundle.slot;
    probe_child      = bundle.child;
    probe_first      = bundle.first;
    probe_last       = bundle.last;
    probe_level_end  = bundle.level_end;
    probe_valid      = have;
  endfunction

  always @(negedge clk) begin
    if (drivers_on) begin
      drive_flits();
      drive_probes();
      tx_ready     = chance(tx_ready_rate);
      parent_ready = chance(parent_ready_rate);
      scan_in      = SCAN_CHAINS'({rnd64(), rnd64()});
    end
  end

  // ==========================================================================
  // Frontier plans
  // ==========================================================================

  flit_t                   plan [SOURCES][$];
  logic [VERTEX_WIDTH-1:0] hits [8][$];
  logic [VERTEX_WIDTH-1:0] slice_bins [SLICES][$];
  logic [9:0]              check_words [$];
  logic [VERTEX_WIDTH-1:0] after_last_vertices [$];

  // Stimulus builders are class methods, called rather than inlined
  class stimulus;

    static function logic [VERTEX_WIDTH-1:0] make_vertex(int source, int index, int slice, int bit_index);
      return {SOURCE_WIDTH'(source), INDEX_WIDTH'(index), SLICE_WIDTH'(slice), 6'(bit_index)};
    endfunction

    static function flit_t blank_flit(int frontier, int source, bit sparse);
      flit_t flit;
      flit.data   = '0;
      flit.source = SOURCE_WIDTH'(source);
      flit.index  = INDEX_WIDTH'(rnd64());
      flit.parity = frontier % 2;
      flit.sparse = sparse;
      flit.last   = 0;
      return flit;
    endfunction

    static function logic [FLIT_WIDTH-1:0] junk_messages();
      return dice.junk_messages();
    endfunction

    static function logic [31:0] valid_message(logic [VERTEX_WIDTH-1:0] vertex);
      return {1'b1, 12'(rnd64()), vertex};
    endfunction

    static function void plan_start(int frontier);
      for (int source = 0; source < SOURCES; source++) plan[source].delete();
      hits[frontier % 8].delete();
    endfunction

    static function void plan_dense(int frontier, int source, int words, int sparseness);
      int    order [64];
      int    swap;
      int    other;
      flit_t flit;
      for (int i = 0; i < 64; i++) order[i] = i;
      for (int i = 63; i > 0; i--) begin
        other        = urand(i + 1);
        swap         = order[i];
        order[i]     = order[other];
        order[other] = swap;
      end
      for (int k = 0; k < words; k++) begin
        flit       = blank_flit(frontier, source, 0);
        flit.index = INDEX_WIDTH'(order[k]);
        flit.data  = rand_image_word(sparseness);
        plan[source].push_back(flit);
        for (int tries = 0; tries < 4; tries++) begin
          int position = urand(FLIT_WIDTH);
          if (flit.data[position]) hits[frontier % 8].push_back({flit.source, flit.index, 9'(position)});
        end
      end
    endfunction

    // Every word of every source, ones at a density in percent
    static function void plan_image(int frontier, int percent);
      flit_t flit;
      plan_start(frontier);
      for (int source = 0; source < SOURCES; source++) begin
        for (int index = 0; index < 64; index++) begin
          flit       = blank_flit(frontier, source, 0);
          flit.index = INDEX_WIDTH'(index);
          flit.data  = dice.density_word(percent);
          plan[source].push_back(flit);
        end
      end
      plan_finish(frontier);
    endfunction

    // Vertices binned by slice, two messages per slice and flit
    static function void plan_sparse(int frontier, int source, int vertices);
      logic [VERTEX_WIDTH-1:0] chosen [$];
      for (int k = 0; k < vertices; k++) chosen.push_back({SOURCE_WIDTH'(source), 15'(rnd64())});
      plan_vertices(frontier, source, chosen);
    endfunction

    // Vertices of one source in a few of its words
    static function void plan_sparse_words(int frontier, int source, int words, int vertices);
      logic [VERTEX_WIDTH-1:0] chosen [$];
      logic [INDEX_WIDTH-1:0]  index [$];
      for (int k = 0; k < words; k++) index.push_back(INDEX_WIDTH'(rnd64()));
      for (int k = 0; k < vertices; k++)
        chosen.push_back({SOURCE_WIDTH'(source), index[urand(words)], SLICE_WIDTH'(rnd64()), 6'(rnd64())});
      plan_vertices(frontier, source, chosen);
    endfunction

    static function void plan_vertices(int frontier, int source, logic [VERTEX_WIDTH-1:0] chosen [$]);
      logic [VERTEX_WIDTH-1:0] vertex;
      flit_t                   flit;
      bit                      any;
      for (int s = 0; s < SLICES; s++) slice_bins[s].delete();
      foreach (chosen[k]) begin
        vertex = chosen[k];
        slice_bins[vertex[8:6]].push_back(vertex);
        hits[frontier % 8].push_back(vertex);
      end
      do begin
        flit      = blank_flit(frontier, source, 1);
        flit.data = junk_messages();
        any       = 0;
        for (int s = 0; s < SLICES; s++) begin
          for (int j = 0; j < 2; j++) begin
            if (slice_bins[s].size() > 0 && chance(85)) begin
              flit.data[32*(2*s+j) +: 32] = valid_message(slice_bins[s].pop_front());
              any = 1;
            end
          end
        end
        if (!any) begin
          for (int s = 0; s < SLICES; s++) if (slice_bins[s].size() > 0) any = 1;
          if (any) continue;
          break;
        end
        plan[source].push_back(flit);
      end while (1);
    endfunction

    // One misplaced message of each kind beside a kept one
    static function void plan_misplaced(int frontier, int source);
      flit_t flit = blank_flit(frontier, source, 1);
      int    slice = urand(SLICES);
      flit.data = junk_messages();
      flit.data[32*(2*slice) +: 32]   = valid_message(make_vertex(source, urand(64), (slice + 1 + urand(7)) % SLICES, urand(64)));
      flit.data[32*(2*slice+1) +: 32] = valid_message(make_vertex((source + 1 + urand(15)) % SOURCES, urand(64), slice, urand(64)));
      flit.data[32*((2*slice+2)%MESSAGES) +: 32] = valid_message(make_vertex(source, urand(64), ((2*slice+2)%MESSAGES)/2, urand(64)));
      plan[source].push_back(flit);
    endfunction

    static function void plan_finish(int frontier);
      for (int source = 0; source < SOURCES; source++) begin
        if (plan[source].size() == 0) begin
          plan[source].push_back(blank_flit(frontier, source, 1));
          plan[source][0].data = junk_messages();
        end
        plan[source][plan[source].size() - 1].last = 1;
      end
    endfunction

    static function void push_flit(int frontier, flit_t flit);
      rx_queue.push_back('{flit: flit, frontier: frontier});
    endfunction

    static function void plan_push(int frontier, bit shuffle);
      int candidates [$];
      int source;
      forever begin
        candidates.delete();
        for (int s = 0; s < SOURCES; s++) if (plan[s].size() > 0) candidates.push_back(s);
        if (candidates.size() == 0) break;
        source = shuffle ? candidates[urand(candidates.size())] : candidates[0];
        push_flit(frontier, plan[source].pop_front());
      end
    endfunction

    static function void plan_push_in_turn(int frontier);
      bit any;
      do begin
        any = 0;
        for (int source = 0; source < SOURCES; source++) begin
          if (plan[source].size() == 0) continue;
          push_flit(frontier, plan[source].pop_front());
          any = 1;
        end
      end while (any);
    endfunction

    // Copy of a last flit, or a plain flit, sent after a source's last flit
    static function void insert_after_last(int frontier, int source, bit duplicate);
      int    position = -1;
      int    lasts_after = 0;
      flit_t flit;
      for (int k = 0; k < rx_queue.size(); k++) begin
        if (rx_queue[k].frontier != frontier || !rx_queue[k].flit.last) continue;
        if (rx_queue[k].flit.source == source) position = k;
        else if (position >= 0) lasts_after++;
      end
      if (position < 0 || lasts_after == 0) return;
      if (duplicate) begin
        flit = rx_queue[position].flit;
      end else begin
        flit      = blank_flit(frontier, source, 1);
        flit.data = junk_messages();
        flit.data[32*2 +: 32] = valid_message(make_vertex(source, urand(64), 1, urand(64)));
        after_last_vertices.push_back(flit.data[32*2 +: VERTEX_WIDTH]);
      end
      rx_queue.insert(position + 1, '{flit: flit, frontier: frontier});
    endfunction

    // Random frontier: dense, sparse and mixed sources, with error cases
    static function void plan_random(int frontier);
      int kind;
      plan_start(frontier);
      for (int source = 0; source < SOURCES; source++) begin
        kind = urand(100);
        if (kind < 25) begin
          plan_dense(frontier, source, 1 + urand(10), 2 + urand(3));
        end else if (kind < 90) begin
          plan_sparse(frontier, source, urand(36));
        end else begin
          plan_dense(frontier, source, 1 + urand(3), 3);
          plan_sparse(frontier, source, urand(12));
          plan_dense(frontier, source, 1, 3);
        end
        if (chance(6)) plan_misplaced(frontier, source);
      end
      plan_finish(frontier);
      plan_push(frontier, 1);
      if (chance(40)) insert_after_last(frontier, urand(SOURCES), 1);
      if (chance(30)) insert_after_last(frontier, urand(SOURCES), 0);
    endfunction

    static function logic [VERTEX_WIDTH-1:0] pick_parent(int level, int hit_rate, int stale_rate);
      int own   = level % 8;
      int stale = (level + 6) % 8;
      if (chance(hit_rate) && hits[own].size() > 0) return hits[own][urand(hits[own].size())];
      if (level >= 2 && chance(stale_rate) && hits[stale].size() > 0) return hits[stale][urand(hits[stale].size())];
      return VERTEX_WIDTH'(rnd64());
    endfunction

    static function void add_children(int level, int number, int min_probes, int max_probes, int hit_rate, int stale_rate);
      child_t child;
      for (int n = 0; n < number; n++) begin
        child.child = VERTEX_WIDTH'(rnd64());
        child.start = parent_pool.size();
        child.count = min_probes + urand(max_probes - min_probes + 1);
        child.level = level;
        for (int k = 0; k < child.count; k++) parent_pool.push_back(pick_parent(level, hit_rate, stale_rate));
        children_q.push_back(child);
      end
    endfunction

    // Bundles of a set number of children that share the 16 lanes between them
    static function void add_split_children(int level, int bundles, int number);
      int size;
      for (int n = 0; n < bundles; n++) begin
        for (int k = 0; k < number; k++) begin
          size = LANES * (k + 1) / number - LANES * k / number;
          add_children(level, 1, size, size, 0, 0);
        end
      end
    endfunction

    // At least fewest probes, with the given mean
    static function int geometric_size(int fewest, int mean);
      int size = fewest;
      while (!chance(100 / (mean - fewest + 1))) size++;
      return size;
    endfunction

    static function void add_probe_child(int level, logic [VERTEX_WIDTH-1:0] vertex);
      child_t child;
      child.child = VERTEX_WIDTH'(rnd64());
      child.start = parent_pool.size();
      child.count = 1;
      child.level = level;
      parent_pool.push_back(vertex);
      children_q.push_back(child);
    endfunction

    // Every vertex of a list checked against the complete frontier of the
    // level. A set bit gets a child of its own. Clear bits go in children of
    // up to 16 probes, so that any bit found set among them decides a child
    // that the model closes as not found.
    static function void add_check_children(int level, logic [VERTEX_WIDTH-1:0] vertices [$]);
      child_t child;
      child.count = 0;
      foreach (vertices[k]) begin
        if (image_bit(level, vertices[k])) begin
          add_probe_child(level, vertices[k]);
          continue;
        end
        if (child.count == 0) begin
          child.child = VERTEX_WIDTH'(rnd64());
          child.start = parent_pool.size();
          child.level = level;
        end
        parent_pool.push_back(vertices[k]);
        if (++child.count == LANES) begin
          children_q.push_back(child);
          child.count = 0;
        end
      end
      if (child.count > 0) children_q.push_back(child);
    endfunction

    // A vertex of the given state in the model image, optionally in one slice and bank
    static function logic [VERTEX_WIDTH-1:0] pick_vertex(int frontier, bit set, int slice, int bank);
      logic [VERTEX_WIDTH-1:0] vertex;
      int                      own = frontier % 8;
      if (set && hits[own].size() > 0) begin
        int start = urand(hits[own].size());
        for (int k = 0; k < hits[own].size(); k++) begin
          vertex = hits[own][(start + k) % hits[own].size()];
          if ((slice < 0 || vertex[8:6] == slice) && (bank < 0 || vertex[18:17] == bank) && image_bit(frontier, vertex))
            return vertex;
        end
      end
      for (int tries = 0; tries < 400000; tries++) begin
        vertex = VERTEX_WIDTH'(rnd64());
        if (slice >= 0) vertex[8:6]   = SLICE_WIDTH'(slice);
        if (bank >= 0)  vertex[18:17] = BANK_WIDTH'(bank);
        if (image_bit(frontier, vertex) == set) return vertex;
      end
      fail("bench: no vertex of the requested state");
      return vertex;
    endfunction

    // Lane l probes slice l % 8 in bank l / 8 + shift, so that no two lanes of a bundle share a bank
    static function logic [VERTEX_WIDTH-1:0] lane_vertex(int frontier, bit set, int lane, int shift);
      return pick_vertex(frontier, set, lane % SLICES, (lane / SLICES + shift) % BANKS);
    endfunction

    static function logic [VERTEX_WIDTH-1:0] other_child(logic [VERTEX_WIDTH-1:0] child);
      logic [VERTEX_WIDTH-1:0] other;
      do other = VERTEX_WIDTH'(rnd64()); while (other == child);
      return other;
    endfunction

    static function void set_lane(inout bundle_t bundle, input int lane, input int slot,
                                     input logic [VERTEX_WIDTH-1:0] vertex, input logic [VERTEX_WIDTH-1:0] child,
                                     input bit first, input bit last);
      bundle.lane_valid[lane] = 1;
      bundle.vertex[lane]     = vertex;
      bundle.slot[lane]       = SLOT_WIDTH'(slot);
      bundle.child[lane]      = child;
      bundle.first[lane]      = first;
      bundle.last[lane]       = last;
    endfunction

    static function void push_sparse_specials(int frontier);
      flit_t                 flit;
      logic [FLIT_WIDTH-1:0] word;

      // two vertices of one word in one flit, and one word across slices
      flit = blank_flit(frontier, 2, 1);
      flit.data = junk_messages();
      flit.data[32*4 +: 32]  = valid_message(make_vertex(2, 7, 2, 10));
      flit.data[32*5 +: 32]  = valid_message(make_vertex(2, 7, 2, 11));
      flit.data[32*0 +: 32]  = valid_message(make_vertex(2, 7, 0, 3));
      flit.data[32*15 +: 32] = valid_message(make_vertex(2, 7, 7, 60));
      push_flit(frontier, flit);

      // back-to-back flits on one word
      for (int k = 0; k < 3; k++) begin
        flit = blank_flit(frontier, 2, 1);
        flit.data = junk_messages();
        flit.data[32*6 +: 32] = valid_message(make_vertex(2, 8, 3, 1 + k));
        flit.data[32*7 +: 32] = valid_message(make_vertex(2, 8, 3, 40 + 2 * k));
        push_flit(frontier, flit);
      end

      // dense then sparse on one word
      word      = rand_image_word(1);
      word[100] = 1'b0;
      word[101] = 1'b1;
      flit       = blank_flit(frontier, 5, 0);
      flit.index = 9;
      flit.data  = word;
      push_flit(frontier, flit);
      flit = blank_flit(frontier, 5, 1);
      flit.data = junk_messages();
      flit.data[32*2 +: 32] = valid_message(make_vertex(5, 9, 1, 36));
      flit.data[32*3 +: 32] = valid_message(make_vertex(5, 9, 1, 37));
      push_flit(frontier, flit);

      // sparse then dense on one word
      flit = blank_flit(frontier, 5, 1);
      flit.data = junk_messages();
      flit.data[32*8 +: 32] = valid_message(make_vertex(5, 10, 4, 17));
      push_flit(frontier, flit);
      word       = rand_image_word(1);
      word[273]  = 1'b0;
      flit       = blank_flit(frontier, 5, 0);
      flit.index = 10;
      flit.data  = word;
      push_flit(frontier, flit);

      // misplaced: wrong slice, and a vertex of another source
      flit = blank_flit(frontier, 7, 1);
      flit.data = junk_messages();
      flit.data[32*6 +: 32] = valid_message(make_vertex(7, 3, 4, 5));
      flit.data[32*9 +: 32] = valid_message(make_vertex(8, 3, 4, 6));
      flit.data[32*8 +: 32] = valid_message(make_vertex(7, 3, 4, 7));
      push_flit(frontier, flit);

      check_words.delete();
      check_words.push_back({4'd2, 6'd7});
      check_words.push_back({4'd2, 6'd8});
      check_words.push_back({4'd5, 6'd9});
      check_words.push_back({4'd5, 6'd10});
      check_words.push_back({4'd7, 6'd3});
      check_words.push_back({4'd8, 6'd3});
    endfunction

    // Transfers offered from the first cycle after the core reset ends
    static function void offer_after_reset(logic [VERTEX_WIDTH-1:0] stale [$]);
      bundle_t bundle = '0;
      plan_start(0);
      for (int source = 0; source < SOURCES; source++) plan_sparse(0, source, 8);
      plan_finish(0);
      plan_push(0, 0);
      for (int lane = 0; lane < LANES && lane < stale.size(); lane++)
        set_lane(bundle, lane, lane, stale[lane], VERTEX_WIDTH'(rnd64()), 1, 1);
      directed_q.push_back(bundle);
    endfunction

    // Single-probe child on one lane, slots taken in turn
    static function void single_probe(inout bundle_t bundle, input int frontier, input int lane, input int slice,
                                      input int bank, input int hit_percent);
      set_lane(bundle, lane, directed_slot, pick_vertex(frontier, chance(hit_percent), slice, bank), VERTEX_WIDTH'(rnd64()),
               1, 1);
      directed_slot = (directed_slot + 1) % SLOTS;
    endfunction

    // Several probes to one bank of one slice in each bundle
    static function void push_bank_pressure(int frontier);
      bundle_t bundle;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bundle = '0;
          for (int lane = 0; lane < LANES; lane++) single_probe(bundle, frontier, lane, slice, bank, 50);
          directed_q.push_back(bundle);
          bundle = '0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (chance(50)) single_probe(bundle, frontier, lane, slice, bank, 50);
            else            single_probe(bundle, frontier, lane, urand(SLICES), urand(BANKS), 50);
          end
          directed_q.push_back(bundle);
        end
      end
    endfunction

    // Twelve probes to one bank, then a bundle whose hits in the other banks are read first
    static function void push_return_order(int frontier);
      bundle_t bundle;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bundle = '0;
          for (int lane = 0; lane < LANES; lane++)
            single_probe(bundle, frontier, lane, slice, lane < 12 ? bank : (bank + 1 + lane % 3) % BANKS, 50);
          directed_q.push_back(bundle);
          bundle = '0;
          for (int lane = 0; lane < LANES; lane++)
            single_probe(bundle, frontier, lane, slice, (bank + 1 + lane % 3) % BANKS, 60);
          directed_q.push_back(bundle);
        end
      end
    endfunction

    // One child of sixteen misses in one slice, all in one bank, or in any
    // bank but one when bank is negative
    static function void push_miss_child(int frontier, int slice, int bank, int avoid);
      bundle_t                 bundle = '0;
      logic [VERTEX_WIDTH-1:0] child  = VERTEX_WIDTH'(rnd64());
      int                      target;
      for (int lane = 0; lane < LANES; lane++) begin
        target = bank >= 0 ? bank : (avoid + 1 + urand(BANKS - 1)) % BANKS;
        set_lane(bundle, lane, directed_slot, pick_vertex(frontier, 0, slice, target), child, lane == 0, lane == LANES - 1);
      end
      directed_slot = (directed_slot + 1) % SLOTS;
      directed_q.push_back(bundle);
    endfunction

    // One bundle in one slice: the lanes of a mask as single-probe children
    // that hit in one bank, and the other lanes as one child of misses in
    // other slices
    static function void push_hit_lanes(int frontier, int slice, int bank, logic [LANES-1:0] hit_lanes);
      bundle_t                 bundle = '0;
      logic [VERTEX_WIDTH-1:0] child  = VERTEX_WIDTH'(rnd64());
      int                      first_miss = -1;
      int                      last_miss;
      for (int lane = 0; lane < LANES; lane++) begin
        if (hit_lanes[lane]) begin
          single_probe(bundle, frontier, lane, slice, bank, 100);
        end else begin
          if (first_miss < 0) first_miss = lane;
          last_miss = lane;
        end
      end
      if (first_miss >= 0) begin
        for (int lane = first_miss; lane <= last_miss; lane++) begin
          if (hit_lanes[lane]) continue;
          set_lane(bundle, lane, directed_slot, pick_vertex(frontier, 0, (slice + 1 + urand(SLICES - 1)) % SLICES, -1),
                   child, lane == first_miss, lane == last_miss);
        end
        directed_slot = (directed_slot + 1) % SLOTS;
      end
      directed_q.push_back(bundle);
    endfunction

    // A bank of one slice running two bundles ahead. A returns sixteen hits
    // from two other banks of the slice and B has no lane there, so the hits
    // of C in the fast bank are read while C waits for a return collector,
    // and are then taken two a cycle. A hit that lands on the wrong bundle
    // decides B or D, each one child of misses. The four lane groups of C put
    // every lane but 0 second in a pair. The groups run twice with a filler
    // bundle between, so that C meets either collector.
    static function void push_bank_ahead(int frontier);
      logic [LANES-1:0] groups [4] = '{16'h00FF, 16'hFF00, 16'h01FE, 16'hFE00};
      bundle_t          bundle;
      int               slow;
      int               other;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          slow  = (bank + 1) % BANKS;
          other = (bank + 2 + urand(2)) % BANKS;
          for (int round = 0; round < 2; round++) begin
            foreach (groups[group]) begin
              bundle = '0;
              for (int lane = 0; lane < LANES; lane++) single_probe(bundle, frontier, lane, slice, lane < 8 ? slow : other, 100);
              directed_q.push_back(bundle);
              push_miss_child(frontier, (slice + 1) % SLICES, -1, bank);
              push_hit_lanes(frontier, slice, bank, groups[group]);
              push_miss_child(frontier, slice, -1, bank);
            end
            if (round == 0) begin
              bundle = '0;
              single_probe(bundle, frontier, urand(LANES), -1, -1, 0);
              directed_q.push_back(bundle);
            end
          end
        end
      end
    endfunction

    // Two children on alternating lanes that all hit in one slice. Every
    // lane is a run of its own, so the slice returns sixteen hits in
    // LANES / RETURN_HITS beats, eight against the hub's four return entries
    // when a beat carries two hits.
    static function void push_alternate_hits(int frontier, int slice);
      bundle_t                 bundle = '0;
      logic [VERTEX_WIDTH-1:0] child [2];
      int                      slot [2];
      child[0] = VERTEX_WIDTH'(rnd64());
      child[1] = other_child(child[0]);
      for (int k = 0; k < 2; k++) begin
        slot[k]       = directed_slot;
        directed_slot = (directed_slot + 1) % SLOTS;
      end
      for (int lane = 0; lane < LANES; lane++)
        set_lane(bundle, lane, slot[lane % 2], pick_vertex(frontier, 1, slice, -1), child[lane % 2], lane < 2,
                 lane >= LANES - 2);
      directed_q.push_back(bundle);
    endfunction

    // Lanes in ascending order, the highest on top_lane and the rest at random below it
    static function void top_lanes(input int number, input int top_lane, output int lanes [$]);
      int order [$];
      int other;
      int swap;
      for (int lane = 0; lane < top_lane; lane++) order.push_back(lane);
      for (int k = order.size() - 1; k > 0; k--) begin
        other        = urand(k + 1);
        swap         = order[k];
        order[k]     = order[other];
        order[other] = swap;
      end
      lanes.delete();
      for (int k = 0; k < number - 1; k++) lanes.push_back(order[k]);
      lanes.push_back(top_lane);
      lanes.sort();
    endfunction

    // Lane between deciding children: empty, a miss in the slice or a
    // single-probe child of another slice
    static function void outside_lane(inout bundle_t bundle, input int frontier, input int lane, input int slice);
      case (urand(4))
        0:       ;
        1:       single_probe(bundle, frontier, lane, slice, -1, 0);
        default: single_probe(bundle, frontier, lane, (slice + 1 + urand(SLICES - 1)) % SLICES, -1, 50);
      endcase
    endfunction

    // One bundle whose kept hits in one slice each decide a child of their
    // own, the highest of them on top_lane (any lane when negative). A
    // deciding child may miss before its hit and may hit anywhere after it,
    // and its later hits in the slice are covered.
    static function int push_kept_hits(int frontier, int slice, int kept, int top_lane);
      bundle_t                 bundle = '0;
      int                      hit_lanes [$];
      int                      lane = 0;
      int                      start;
      int                      finish;
      int                      limit;
      logic [VERTEX_WIDTH-1:0] child;
      logic [VERTEX_WIDTH-1:0] vertex;

      if (top_lane < 0) top_lane = kept - 1 + urand(LANES - kept + 1);
      top_lanes(kept, top_lane, hit_lanes);

      // deciding children around their hits
      foreach (hit_lanes[k]) begin
        limit  = k + 1 < hit_lanes.size() ? hit_lanes[k + 1] : LANES;
        start  = lane + urand(hit_lanes[k] - lane + 1);
        finish = hit_lanes[k] + urand(limit - hit_lanes[k]);
        for (; lane < start; lane++) outside_lane(bundle, frontier, lane, slice);
        child = VERTEX_WIDTH'(rnd64());
        for (; lane <= finish; lane++) begin
          if (lane < hit_lanes[k])       vertex = pick_vertex(frontier, 0, -1, -1);
          else if (lane == hit_lanes[k]) vertex = pick_vertex(frontier, 1, slice, -1);
          else                           vertex = pick_vertex(frontier, chance(50), chance(50) ? slice : -1, -1);
          set_lane(bundle, lane, directed_slot, vertex, child, lane == start, lane == finish);
        end
        directed_slot = (directed_slot + 1) % SLOTS;
      end
      for (; lane < LANES; lane++) outside_lane(bundle, frontier, lane, slice);
      directed_q.push_back(bundle);
      return kept - RETURN_HITS;
    endfunction

    // Kept hits past the first beat of a slice, in every slice. The last of
    // 5, 9 or 13 kept hits is the only one left to ask for a further beat, so
    // it is placed on every lane in turn. Returns the children decided past
    // a slice's first beat.
    static function int push_late_hits(int frontier);
      bundle_t bundle;
      int      late = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        late += push_kept_hits(frontier, slice, LANES, LANES - 1);
        for (int kept = RETURN_HITS + 1; kept < LANES; kept += RETURN_HITS)
          for (int top = kept - 1; top < LANES; top++) late += push_kept_hits(frontier, slice, kept, top);
        late += push_kept_hits(frontier, slice, 6, -1);
        late += push_kept_hits(frontier, slice, 8, -1);
        late += push_kept_hits(frontier, slice, RETURN_HITS + 1 + urand(LANES - RETURN_HITS), -1);

        // eight kept hits in each of two slices
        bundle = '0;
        for (int lane = 0; lane < LANES; lane++)
          single_probe(bundle, frontier, lane, lane % 2 ? slice : (slice + 1) % SLICES, -1, 100);
        directed_q.push_back(bundle);
        late += 2 * (LANES / 2 - RETURN_HITS);
      end
      return late;
    endfunction

    // Bundles that close 8 to 13 slots, on random lanes
    static function void push_result_counts();
      bundle_t bundle;
      int      lanes [$];
      int      other;
      int      swap;
      for (int round = 0; round < 3; round++) begin
        for (int number = 8; number <= 13; number++) begin
          lanes.delete();
          for (int lane = 0; lane < LANES; lane++) lanes.push_back(lane);
          for (int k = LANES - 1; k > 0; k--) begin
            other        = urand(k + 1);
            swap         = lanes[k];
            lanes[k]     = lanes[other];
            lanes[other] = swap;
          end
          bundle = '0;
          for (int k = 0; k < number; k++) single_probe(bundle, 0, lanes[k], -1, -1, 50);
          directed_q.push_back(bundle);
        end
      end
    endfunction

    // Children of 16 misses, one a bundle. Lanes 0 to 7 go to banks 0 and 2
    // of slices 0 to 7 in turn and lanes 8 to 15 to banks 1 and 3, so that
    // every bank gets one probe in two bundles.
    static function void push_spread(int frontier, int bundles);
      bundle_t                 bundle;
      logic [VERTEX_WIDTH-1:0] child;
      int                      bank;
      for (int n = 0; n < bundles; n++) begin
        bundle = '0;
        child  = VERTEX_WIDTH'(rnd64());
        for (int lane = 0; lane < LANES; lane++) begin
          bank = lane / SLICES + 2 * (n % 2);
          set_lane(bundle, lane, directed_slot, pick_vertex(frontier, 0, lane % SLICES, bank), child, lane == 0,
                   lane == LANES - 1);
        end
        directed_slot = (directed_slot + 1) % SLOTS;
        directed_q.push_back(bundle);
      end
    endfunction

    // Sparse flits back to back with messages of one slice only, then full flits
    static function void push_credit_flits(int frontier);
      flit_t                   flit;
      logic [VERTEX_WIDTH-1:0] vertex;
      int                      source;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int n = 0; n < 32; n++) begin
          source    = (2 * slice + n) % SOURCES;
          flit      = blank_flit(frontier, source, 1);
          flit.data = junk_messages();
          for (int j = 0; j < 2; j++) begin
            vertex = make_vertex(source, urand(64), slice, urand(64));
            flit.data[32*(2*slice+j) +: 32] = valid_message(vertex);
            hits[frontier % 8].push_back(vertex);
          end
          push_flit(frontier, flit);
        end
      end
      for (int n = 0; n < 12; n++) begin
        source = urand(SOURCES);
        flit   = blank_flit(frontier, source, 1);
        for (int m = 0; m < MESSAGES; m++) begin
          vertex = make_vertex(source, urand(64), m / 2, urand(64));
          flit.data[32*m +: 32] = valid_message(vertex);
          hits[frontier % 8].push_back(vertex);
        end
        push_flit(frontier, flit);
      end
    endfunction

    // Sparse flit of one source with no valid message, marked last
    static function flit_t empty_last_flit(int frontier, int source);
      flit_t flit = blank_flit(frontier, source, 1);
      flit.data = junk_messages();
      flit.last = 1;
      return flit;
    endfunction
  endclass

  // ==========================================================================
  // Waits
  // ==========================================================================

  function automatic void report_state();
    $display("  state: rx queue %0d, directed %0d, children %0d, issuing %0d, bundles %0d, results %0d, closes %0d, tx %0d",
             rx_queue.size(), directed_q.size(), children_q.size(), issue_order.size(), bundle_q.size(),
             result_q.size(), close_q.size(), tx_required);
    $display("  level %0d, open frontiers %0d %0d, masks %h %h %h %h, generator level %0d last %0d, done seen %0d",
             levels_ended, open_frontier[0], open_frontier[1], mask[0], mask[1], mask[2], mask[3],
             generator_level, generator_last_level, done_seen);
  endfunction

  function automatic void timeout(string what);
    fail({"timed out waiting for ", what});
    report_state();
    finish_run();
  endfunction

  task automatic wait_cycles(int number);
    repeat (number) @(negedge clk);
  endtask

  function automatic bit probes_busy();
    return directed_q.size() > 0 || probe_valid || generator_pending() || bundle_q.size() > 0 ||
           result_q.size() > 0 || close_q.size() > 0 || parent_valid != '0;
  endfunction

  function automatic bit traffic_busy();
    return probes_busy() || rx_queue.size() > 0 || rx_valid || tx_required > 0 || tx_valid;
  endfunction

  // A clear sweep holds back the flits of its parity for up to 256 cycles,
  // and the registers follow the model only once those flits are merged. The
  // sweep after a core reset starts when rst_n rises. The sweep after the end
  // of level n starts when the level end returns, before the probes fall
  // quiet, and it can hold only flits of frontier n + 2. Otherwise the flit
  // FIFOs and the probe pipeline drain well within DRAIN_CYCLES.
  function automatic bit sweep_may_hold_flits();
    for (int parity = 0; parity < 2; parity++) begin
      if (settle_level_end[parity] && settle_flits[parity]) return 1;
    end
    return 0;
  endfunction

  function automatic bit sweeps_done();
    return reset_high_edges >= SETTLE_CYCLES && cycle - stamp_probes_busy >= SETTLE_CYCLES;
  endfunction

  // A flit that opened its frontier before the level on its image ended
  // still waits for that level's sweep, so it stays counted.
  function automatic void settle_done();
    settle_levels = levels_ended;
    for (int parity = 0; parity < 2; parity++) begin
      settle_level_end[parity] = 0;
      settle_flits[parity]     = open_frontier[parity] - 2 >= levels_ended;
    end
  endfunction

  function automatic bit settled(int quiet);
    if (quiet < DRAIN_CYCLES || reset_high_edges < SETTLE_CYCLES) return 0;
    return !sweep_may_hold_flits() || sweeps_done();
  endfunction

  task automatic wait_idle(int limit);
    int quiet  = 0;
    int waited = 0;
    do begin
      @(negedge clk);
      quiet = traffic_busy() ? 0 : quiet + 1;
      if (++waited > limit) timeout("idle");
    end while (!settled(quiet));
    if (sweeps_done()) settle_done();
    tx_q.delete();
  endtask

  task automatic wait_levels(int target, int limit);
    int waited = 0;
    while (levels_ended < target) begin
      @(negedge clk);
      if (++waited > limit) timeout($sformatf("the end of level %0d", target - 1));
    end
  endtask

  task automatic wait_done(int limit);
    int waited = 0;
    while (!done_seen) begin
      @(negedge clk);
      if (++waited > limit) timeout("probe_frontier_done");
    end
  endtask

  task automatic wait_lanes(longint target, int limit);
    int waited = 0;
    while (lanes_accepted < target) begin
      @(negedge clk);
      if (++waited > limit) timeout("accepted probes");
    end
  endtask

  function automatic void set_rates(int rx, int probe, int tx, int parent);
    rx_rate           = rx;
    probe_rate        = probe;
    tx_ready_rate     = tx;
    parent_ready_rate = parent;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit      apb_busy;
  realtime apb_start_time;

  // Bus accesses are class methods, called rather than inlined
  class bus;

    static function void apb_idle_fields();
      apb_sel    = 0;
      apb_enable = 0;
      apb_write  = rnd64() & 1;
      apb_addr   = 12'(rnd64());
      apb_wdata  = 32'(rnd64());
    endfunction

    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit immediate,
                              output logic [31:0] read_data, output bit error, output bit aborted);
      int waited = 0;
      read_data = '0;
      error     = 0;
      aborted   = 0;
      if (!immediate) @(negedge apb_clk);
      apb_sel        = 1;
      apb_enable     = 0;
      apb_write      = write;
      apb_addr       = address;
      apb_wdata      = data;
      apb_busy       = 1;
      apb_start_time = $realtime;
      @(posedge apb_clk);
      if (!apb_reset_n) begin
        aborted = 1;
      end else begin
        @(negedge apb_clk);
        apb_enable = 1;
        forever begin
          @(posedge apb_clk);
          if (!apb_reset_n) begin
            aborted = 1;
            break;
          end
          if (apb_ready) begin
            read_data = apb_rdata;
            error     = apb_slverr;
            break;
          end
          if (++waited >= APB_TIMEOUT) begin
            fail($sformatf("APB access to %h without apb_ready", address));
            aborted = 1;
            break;
          end
        end
      end
      @(negedge apb_clk);
      apb_idle_fields();
      apb_busy = 0;
      if (!aborted && error && read_data != '0) fail($sformatf("apb_rdata %h with apb_slverr at %h", read_data, address));
    endtask

    static function bit apb_error_expected(bit write, logic [11:0] address);
      int word = address[11:2];
      if (word >= REGISTERS) return 1;
      if (write && (word == 0 || word == 4 || word == 5 || word == 6)) return 1;
      return 0;
    endfunction

    static function void apply_write(logic [11:0] address, logic [31:0] data);
      case (address[11:2])
        1:       reg_chip   = data[3:0];
        2:       reg_dense  = data[19:0];
        3:       reg_sparse = data[19:0];
        7:       misplaced  = 0;
        8:       duplicates = 0;
        default: ;
      endcase
    endfunction

    static function bit image_complete(int parity);
      int frontier = open_frontier[parity];
      return mask[frontier % 4] == ALL_SOURCES && levels_ended <= frontier;
    endfunction

    static function logic [31:0] register_expected(int word);
      int parity = levels_ended % 2;
      case (word)
        0:       return ID_VALUE;
        1:       return {28'b0, reg_chip};
        2:       return {12'b0, reg_dense};
        3:       return {12'b0, reg_sparse};
        4:       return {27'b0, image_complete(parity), image_complete(1), image_complete(0), parity[0], mode_dense};
        5:       return last_count & 32'h000F_FFFF;
        6:       return levels_ended & 32'h0000_FFFF;
        7:       return misplaced;
        8:       return duplicates;
        default: return '0;
      endcase
    endfunction

    static task register_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit          error;
      bit          aborted;
      bit          expect_error = apb_error_expected(1, address);
      bit          chip         = address[11:2] == 1 && !expect_error;
      int          epoch        = core_epoch;
      if (chip) begin
        chip_next    = data[3:0];
        chip_pending = 1;
      end
      apb_access(1, address, data, 0, unused, error, aborted);
      if (aborted) fail($sformatf("APB write to %h abandoned", address));
      else if (error != expect_error) fail($sformatf("APB write to %h ended with apb_slverr %0d", address, error));
      else if (!error && epoch == core_epoch) apply_write(address, data);
      if (chip) chip_pending = 0;
    endtask

    static task register_read(input logic [11:0] address, output logic [31:0] data, input bit immediate = 0);
      bit error;
      bit aborted;
      apb_access(0, address, 32'(rnd64()), immediate, data, error, aborted);
      if (aborted) fail($sformatf("APB read of %h abandoned", address));
      else if (error != apb_error_expected(0, address)) fail($sformatf("APB read of %h ended with apb_slverr %0d", address, error));
    endtask

    static task register_check(input int word, input bit immediate = 0);
      logic [31:0] data;
      logic [31:0] expected;
      register_read(12'(word * 4), data, immediate);
      expected = register_expected(word);
      if (data !== expected) fail($sformatf("register %h expected %h, read %h", word * 4, expected, data));
    endtask

    // Every register, the mode output and frontier done, on a settled unit
    // The reads after the first follow back to back, each setup phase right
    // after the previous access phase as APB3 allows.
    static task check_registers();
      logic [31:0] status;
      for (int word = 0; word < REGISTERS; word++) register_check(word, word > 0);
      if (probe_mode_dense !== mode_dense) fail($sformatf("probe_mode_dense expected %0d", mode_dense));
      status = register_expected(4);
      if (probe_frontier_done !== status[4]) fail($sformatf("probe_frontier_done expected %0d", status[4]));
    endtask
  endclass

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    reset_traffic();
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  // Random select and enable while in reset, to show that nothing is taken
  task automatic apb_reset(int cycles);
    @(negedge apb_clk);
    apb_reset_n = 0;
    repeat (cycles) begin
      apb_sel    = rnd64() & 1;
      apb_enable = rnd64() & 1;
      apb_addr   = 12'(rnd64());
      @(negedge apb_clk);
    end
    bus::apb_idle_fields();
    apb_reset_n = 1;
  endtask

  // Random inputs from time zero, then both resets with random traffic offered
  // The APB half runs in a process of its own, as the resets below do, for
  // the same reason: a fork here broke the coverage build.
  event apb_start_request;
  bit   apb_start_done;

  initial begin
    forever begin
      @(apb_start_request);
      repeat (2) begin
        @(negedge apb_clk);
        apb_sel     = rnd64() & 1;
        apb_enable  = rnd64() & 1;
        apb_write   = rnd64() & 1;
        apb_addr    = 12'(rnd64());
        apb_wdata   = 32'(rnd64());
        apb_reset_n = rnd64() & 1;
      end
      apb_start_done = 1;
    end
  end

  task automatic random_start();
    drivers_on     = 0;
    apb_start_done = 0;
    -> apb_start_request;
    repeat (16) begin
      @(negedge clk);
      junk_flit_fields();
      rx_valid         = rnd64() & 1;
      tx_ready         = rnd64() & 1;
      probe_valid      = rnd64() & 1;
      probe_lane_valid = 16'(rnd64());
      probe_vertex     = (LANES*VERTEX_WIDTH)'(rand_bits());
      probe_slot       = (LANES*SLOT_WIDTH)'({rnd64(), rnd64()});
      probe_child      = (LANES*VERTEX_WIDTH)'(rand_bits());
      probe_first      = 16'(rnd64());
      probe_last       = 16'(rnd64());
      probe_level_end  = rnd64() & 1;
      parent_ready     = rnd64() & 1;
      rst_n            = rnd64() & 1;
    end
    wait (apb_start_done);
    checks_armed = 1;
    both_resets_random();
  endtask

  // Both resets together, with random traffic offered on the core side
  // The APB reset runs in a process of its own rather than in a fork. With
  // the sign-off build's function splitting, the simulator's generated code
  // lost the join state of a fork placed here, and the bench did not compile.
  event apb_reset_request;
  bit   apb_reset_done;

  initial begin
    forever begin
      @(apb_reset_request);
      apb_reset(APB_RESET_CYCLES);
      apb_reset_done = 1;
    end
  end

  task automatic both_resets_random();
    apb_reset_done = 0;
    -> apb_reset_request;
    @(negedge clk);
    rst_n = 0;
    reset_traffic();
    repeat (CORE_RESET_CYCLES) begin
      @(negedge clk);
      junk_flit_fields();
      rx_valid     = rnd64() & 1;
      probe_valid  = rnd64() & 1;
      tx_ready     = rnd64() & 1;
      parent_ready = rnd64() & 1;
    end
    rx_valid    = 0;
    probe_valid = 0;
    rst_n       = 1;
    wait (apb_reset_done);
    drivers_on = 1;
    repeat (APB_ERROR_WINDOW + 1) @(negedge apb_clk);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  real   rate_worst;
  real   flit_worst;
  string rate_worst_name;
  string rate_below;

  // One level probed at full rate while the next frontier streams in at one
  // dense flit a cycle. The chip's own last flit of that frontier is sent
  // only once the level has retired (specification, section 5.4, rule 2),
  // so the flits keep coming through the window. The whole forms give
  // bundles of split children, whose lanes alternate in OFFER_ALTERNATE.
  // The packed forms fill lanes in list order with children of fewest to
  // most probes, of UNEVEN_SIZES in turn, or of geometric sizes of at least
  // fewest probes and a mean of most. The rate of section 4.5 holds for any
  // split whose results fit the 8 lanes of parent_*. Only single-probe
  // children break that, so their workload is measured but not specified.
  // With offer_empty the fetcher offers a bundle in every cycle and leaves
  // invalid the lanes that find no free slot, rather than waiting for slots.
  task automatic rate_level(input string name, input offer_t form, input int split, input int fewest, input int most,
                            input bit specified, input int next_percent, input bit offer_empty);
    int     level = levels_ended;
    int     waited;
    int     size;
    longint ones  = 0;
    string  offer;
    string  entry;
    flit_t  own_last;
    longint start_cycle;
    longint start_lanes;
    longint start_bundles;
    longint start_children;
    longint start_flits;
    longint start_idle;
    longint start_exhausted;
    longint lanes;
    longint bundles;
    longint children;
    real    rate;
    real    flit_rate;

    // fetcher
    generator_packed    = 1;
    generator_whole     = form == OFFER_WHOLE || form == OFFER_ALTERNATE;
    generator_alternate = form == OFFER_ALTERNATE;
    generator_fill      = 1;
    generator_active    = generator_whole ? split : LANES;
    empty_rate          = offer_empty ? 100 : 0;
    if (generator_whole) begin
      stimulus::add_split_children(level, RATE_PROBES / LANES, split);
      if (LANES == split)         offer = $sformatf("%0d children of one probe a bundle", split);
      else if (LANES % split == 0) offer = $sformatf("%0d children of %0d probes a bundle", split, LANES / split);
      else offer = $sformatf("%0d children of %0d to %0d probes a bundle", split, LANES / split, LANES / split + 1);
      if (generator_alternate) offer = {offer, " on alternating lanes"};
    end else begin
      for (int probes = 0, n = 0; probes < RATE_PROBES; probes += children_q[children_q.size() - 1].count, n++) begin
        case (form)
          OFFER_UNEVEN: begin
            size = UNEVEN_SIZES[n % $size(UNEVEN_SIZES)];
            stimulus::add_children(level, 1, size, size, 0, 0);
          end
          OFFER_GEOMETRIC: begin
            size = stimulus::geometric_size(fewest, most);
            stimulus::add_children(level, 1, size, size, 0, 0);
          end
          default: stimulus::add_children(level, 1, fewest, most, 0, 0);
        endcase
      end
      case (form)
        OFFER_UNEVEN: begin
          offer = "children of";
          foreach (UNEVEN_SIZES[k]) begin
            if (k == $size(UNEVEN_SIZES) - 1) offer = $sformatf("%0s and %0d", offer, UNEVEN_SIZES[k]);
            else if (k == 0)                  offer = $sformatf("%0s %0d", offer, UNEVEN_SIZES[k]);
            else                              offer = $sformatf("%0s, %0d", offer, UNEVEN_SIZES[k]);
          end
          offer = {offer, " probes in turn, packed"};
        end
        OFFER_GEOMETRIC:
          offer = $sformatf("children of geometric size, at least %0d and mean %0d probes, packed", fewest, most);
        default: begin
          if (fewest == most) offer = $sformatf("children of %0d probes packed", fewest);
          else                offer = $sformatf("children of %0d to %0d probes packed", fewest, most);
        end
      endcase
    end
    if (offer_empty) offer = {offer, ", a bundle every cycle"};
    for (int w = 0; w < WORDS; w++) ones += $countones(image[level % 4][w]);

    // next frontier, the own last flit held back
    stimulus::plan_image(level + 1, next_percent);
    own_last = plan[reg_chip].pop_back();
    stimulus::plan_push_in_turn(level + 1);

    // warm-up, past the clear of the image two levels back
    start_flits = flits_accepted;
    waited      = 0;
    while (flits_accepted < start_flits + RATE_WARMUP_FLITS) begin
      @(negedge clk);
      if (++waited > 2000) timeout("the flits of the next frontier");
    end
    wait_cycles(RATE_WARMUP);

    // window
    start_cycle     = cycle;
    start_lanes     = lanes_accepted;
    start_bundles   = bundles_accepted;
    start_children  = children_started;
    start_flits     = flits_accepted;
    start_idle      = bundles_idle;
    start_exhausted = slots_exhausted;
    wait_cycles(RATE_WINDOW);
    lanes     = lanes_accepted - start_lanes;
    bundles   = bundles_accepted - start_bundles;
    children  = children_started - start_children;
    rate      = real'(lanes) / real'(cycle - start_cycle);
    flit_rate = real'(flits_accepted - start_flits) / real'(cycle - start_cycle);

    // report
    $display("  %0s: %0s, image %0.1f%% ones, %0d probes in %0d bundles (%0.2f lanes each) over %0d cycles,",
             name, offer, 100.0 * real'(ones) / real'(WORDS * FLIT_WIDTH), lanes, bundles,
             bundles > 0 ? real'(lanes) / real'(bundles) : 0.0, cycle - start_cycle);
    $display("  %0s: %0d children started (%0.2f a bundle), %0d cycles with no bundle offered, %0d short of free slots, %0.3f dense flits a cycle",
             name, children, bundles > 0 ? real'(children) / real'(bundles) : 0.0, bundles_idle - start_idle,
             slots_exhausted - start_exhausted, flit_rate);
    if (!specified) $display("  %0s: more results a cycle than the 8 lanes of parent_* carry, so left out of probes_per_cycle", name);
    $display("FIGURE rate_%0s %0.2f", name, rate);
    if (children_q.size() == 0) fail({"bench: the fetcher ran out of children in the window of ", name});
    if (flit_rate < MIN_FLIT_RATE)
      fail($sformatf("%0s: dense flits gathered at %0.3f a cycle beside probes, below %0.2f", name, flit_rate, MIN_FLIT_RATE));

    // worst figures and the workloads below the rate
    if (flit_rate < flit_worst) flit_worst = flit_rate;
    if (specified && rate < rate_worst) begin
      rate_worst      = rate;
      rate_worst_name = name;
    end
    entry = $sformatf("%0s (%0.2f)", name, rate);
    if (specified && rate < MIN_PROBE_RATE) rate_below = {rate_below, rate_below == "" ? "" : ", ", entry};

    // level end once the started children are issued
    children_q.delete();
    generator_last_level = level;
    wait_levels(level + 1, 4000);
    waited = 0;
    while (bundle_q.size() > 0 || close_q.size() > 0) begin
      @(negedge clk);
      if (++waited > 4000) timeout("the retirement of the level");
    end
    stimulus::push_flit(level + 1, own_last);
    wait_done(4000);
  endtask

  task automatic test_workload();
    set_rates(100, 100, 100, 100);
    slot_random        = 1;
    rate_worst         = 1.0e9;
    flit_worst         = 1.0e9;
    rate_worst_name    = "";
    rate_below         = "";

    // frontier 0 empty, dense from every source
    stimulus::plan_image(0, 0);
    stimulus::plan_push_in_turn(0);
    wait_done(6000);

    // workloads, each on the frontier that the one before it gathered
    // The next column is the density in percent of that next frontier.
    // registered_2 stands for a fetcher that registers kill_closed and offers
    // a bundle in every cycle. It runs last, on the 5% image gathered under
    // single_probe, so that the others keep their random stream.
    //         name                  form             split  probes  specified  next  empty
    rate_level("four_children",      OFFER_WHOLE,     4,     0, 0,   1,         0,    0);
    rate_level("three_children",     OFFER_WHOLE,     3,     0, 0,   1,         0,    0);
    rate_level("two_children",       OFFER_WHOLE,     2,     0, 0,   1,         5,    0);
    rate_level("mixed_1_8",          OFFER_RANGE,     0,     1, 8,   1,         25,   0);
    rate_level("mixed_1_16",         OFFER_RANGE,     0,     1, 16,  1,         50,   0);
    rate_level("mixed_1_16_half",    OFFER_RANGE,     0,     1, 16,  1,         50,   0);
    rate_level("four_children_half", OFFER_WHOLE,     4,     0, 0,   1,         50,   0);
    rate_level("dense_half",         OFFER_RANGE,     0,     8, 64,  1,         30,   0);
    rate_level("dense_30",           OFFER_RANGE,     0,     8, 64,  1,         100,  0);
    rate_level("dense_full",         OFFER_RANGE,     0,     8, 64,  1,         100,  0);
    rate_level("four_children_full", OFFER_WHOLE,     4,     0, 0,   1,         0,    0);
    rate_level("five_children",      OFFER_WHOLE,     5,     0, 0,   1,         0,    0);
    rate_level("six_children",       OFFER_WHOLE,     6,     0, 0,   1,         0,    0);
    rate_level("eight_children",     OFFER_WHOLE,     8,     0, 0,   1,         0,    0);
    rate_level("mixed_1_3",          OFFER_RANGE,     0,     1, 3,   1,         0,    0);
    rate_level("packed_3",           OFFER_RANGE,     0,     3, 3,   1,         0,    0);
    rate_level("packed_2",           OFFER_RANGE,     0,     2, 2,   1,         25,   0);
    rate_level("geometric_4",        OFFER_GEOMETRIC, 0,     1, 4,   1,         100,  0);
    rate_level("alternating_full",   OFFER_ALTERNATE, 2,     0, 0,   1,         5,    0);
    rate_level("uneven_sizes",       OFFER_UNEVEN,    0,     0, 0,   1,         0,    0);
    rate_level("single_probe",       OFFER_WHOLE,     16,    0, 0,   0,         5,    0);
    rate_level("registered_2",       OFFER_RANGE,     0,     2, 2,   1,         25,   1);

    // figures and the pass rule
    $display("FIGURE dense_flits_per_cycle %0.3f", flit_worst);
    $display("  probes_per_cycle: lowest rate from %0s", rate_worst_name);
    $display("FIGURE probes_per_cycle %0.2f", rate_worst);
    if (rate_below != "")
      fail($sformatf("sustained rate below %0.1f probes per cycle on %0s", MIN_PROBE_RATE, rate_below));

    // one more level of random children, then idle
    generator_packed    = 0;
    generator_whole     = 0;
    generator_alternate = 0;
    generator_fill      = 0;
    generator_active    = 16;
    empty_rate          = 0;
    lane_fill           = 70;
    stimulus::add_children(levels_ended, 64, 1, 8, 50, 0);
    generator_last_level = levels_ended;
    wait_levels(generator_last_level + 1, 6000);
    wait_idle(8000);
    bus::check_registers();
  endtask

  // ==========================================================================
  // Run: spread, outside the sign-off runs
  // ==========================================================================

  // Bundles without bank conflicts and parent_ready high, so that the lane
  // buffer credits alone set the rate. Three credits give one bundle a cycle.
  task automatic test_spread();
    longint start_lanes;
    longint start_cycle;
    longint start_refused;
    longint start_idle;
    real    rate;
    set_rates(100, 100, 100, 100);

    stimulus::plan_start(0);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_dense(0, source, 64, 2);
    stimulus::plan_finish(0);
    stimulus::plan_push(0, 0);
    wait_done(6000);

    stimulus::push_spread(0, SPREAD_BUNDLES);
    wait_lanes(lanes_accepted + 1, 2000);
    wait_cycles(50);
    start_lanes   = lanes_accepted;
    start_cycle   = cycle;
    start_refused = bundles_refused;
    start_idle    = bundles_idle;
    wait_cycles(SPREAD_WINDOW);
    rate = real'(lanes_accepted - start_lanes) / real'(cycle - start_cycle);
    $display("  spread bundles: %0d cycles with a bundle refused, %0d with none offered",
             bundles_refused - start_refused, bundles_idle - start_idle);
    $display("FIGURE spread_probes_per_cycle %0.2f", rate);
    if (rate < MIN_SPREAD_RATE)
      fail($sformatf("bundles without bank conflicts taken at %0.2f probes per cycle, below %0.1f", rate, MIN_SPREAD_RATE));
    if (directed_q.size() == 0) fail("bench: the spread bundles ran out before the end of the window");

    wait_idle(4000);
    generator_last_level = 0;
    wait_levels(1, 2000);
    wait_idle(4000);
    bus::check_registers();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic test_latency();
    flit_t                   flit;
    bundle_t                 bundle;
    logic [VERTEX_WIDTH-1:0] vertex;
    longint                  mark;
    longint                  ring;
    longint                  kill;
    longint                  parent;
    longint                  worst = 0;
    int                      slot;
    int                      waited;
    set_rates(100, 100, 100, 100);
    wait_cycles(300);

    // one flit alone, sparse and then dense
    stimulus::plan_start(0);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(0, source, 6);
    stimulus::plan_finish(0);
    for (int k = 0; k < 2; k++) begin
      flit      = stimulus::blank_flit(0, 3 + k, k == 0);
      flit.data = k == 0 ? stimulus::junk_messages() : rand_image_word(2);
      if (k == 0) flit.data[32*4 +: 32] = stimulus::valid_message(stimulus::make_vertex(3, 12, 2, 33));
      mark = cycle;
      stimulus::push_flit(0, flit);
      waited = 0;
      while (!(stamp_rx > mark && stamp_tx_rise > stamp_rx)) begin
        @(negedge clk);
        if (++waited > 200) timeout("the forwarded flit");
      end
      ring = stamp_tx_rise - stamp_rx;
      if (k == 0) $display("FIGURE ring_latency_cycles %0d", ring);
      if (ring != RING_LATENCY) fail($sformatf("ring latency %0d cycles, specified %0d", ring, RING_LATENCY));
      wait_cycles(10);
    end
    stimulus::plan_push(0, 1);
    wait_done(3000);
    wait_idle(3000);

    // a hit in each slice, one bundle at a time
    for (int slice = 0; slice < SLICES; slice++) begin
      slot   = 5 + 7 * slice;
      vertex = stimulus::pick_vertex(0, 1, slice, slice % BANKS);
      bundle = '0;
      stimulus::set_lane(bundle, (3 * slice) % LANES, slot, vertex, VERTEX_WIDTH'(rnd64()), 1, 1);
      mark = cycle;
      directed_q.push_back(bundle);
      waited = 0;
      while (!(stamp_probe > mark && stamp_kill_slots[slot] > stamp_probe && stamp_parent_rise > stamp_kill_slots[slot])) begin
        @(negedge clk);
        if (++waited > 200) timeout("the kill of a hit");
      end
      kill   = stamp_kill_slots[slot] - stamp_probe;
      parent = stamp_parent_rise - stamp_kill_slots[slot];
      if (kill > worst) worst = kill;
      if (kill != KILL_LATENCY) fail($sformatf("kill latency %0d cycles in slice %0d, specified %0d", kill, slice, KILL_LATENCY));
      if (stamp_kill_closed[slot] != stamp_kill_slots[slot]) fail("kill_closed and kill_slots of a hit in different cycles");
      if (parent != PARENT_LATENCY) fail($sformatf("result %0d cycles after its kill, specified %0d", parent, PARENT_LATENCY));
      wait_cycles(12);
    end
    $display("FIGURE probe_kill_cycles %0d", worst);

    // no parent: kill_closed alone
    for (int slice = 0; slice < SLICES; slice += 3) begin
      slot   = 2 + slice;
      vertex = stimulus::pick_vertex(0, 0, slice, -1);
      bundle = '0;
      stimulus::set_lane(bundle, 15 - slice, slot, vertex, VERTEX_WIDTH'(rnd64()), 1, 1);
      mark = cycle;
      directed_q.push_back(bundle);
      waited = 0;
      while (!(stamp_probe > mark && stamp_kill_closed[slot] > stamp_probe)) begin
        @(negedge clk);
        if (++waited > 200) timeout("the close of a miss");
      end
      kill = stamp_kill_closed[slot] - stamp_probe;
      if (kill != KILL_LATENCY) fail($sformatf("close latency %0d cycles, specified %0d", kill, KILL_LATENCY));
      if (stamp_kill_slots[slot] > mark) fail("kill_slots pulsed for a child without parent");
      wait_cycles(12);
    end

    generator_last_level = 0;
    wait_levels(1, 2000);
    wait_idle(3000);
    bus::check_registers();
  endtask

  // ==========================================================================
  // Run: sparse merge and collisions
  // ==========================================================================

  task automatic test_sparse();
    set_rates(100, 100, 100, 100);
    generator_packed = 1;
    generator_active = SLOTS;
    slot_random      = 1;
    for (int frontier = 0; frontier < 2; frontier++) begin
      stimulus::plan_start(frontier);
      for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(frontier, source, 16 + urand(24));
      stimulus::plan_finish(frontier);
      stimulus::push_credit_flits(frontier);
      stimulus::push_sparse_specials(frontier);
      stimulus::plan_push(frontier, 1);
      foreach (hits[frontier % 8][k]) begin
        stimulus::add_probe_child(frontier, hits[frontier % 8][k]);
        stimulus::add_probe_child(frontier, hits[frontier % 8][k] ^ 19'h1);
      end
      foreach (check_words[k]) begin
        for (int position = 0; position < FLIT_WIDTH; position++) stimulus::add_probe_child(frontier, {check_words[k], 9'(position)});
      end
      for (int k = 0; k < 64; k++) stimulus::add_probe_child(frontier, VERTEX_WIDTH'(rnd64()));
      generator_last_level = frontier;
      wait_levels(frontier + 1, 20000);
      wait_idle(20000);
      bus::check_registers();
    end
    bus::register_write(ADDR_MISPLACED, 32'hA5A5_0000);
    bus::check_registers();
  endtask

  // ==========================================================================
  // Run: level sequence
  // ==========================================================================

  task automatic test_levels();
    flit_t held;
    set_rates(90, 80, 85, 85);
    generator_packed = 0;
    generator_active = 12;
    slot_random      = 1;
    lane_fill        = 70;

    // frontier 0 sparse; frontier 1 mixed, one last flit held back
    stimulus::plan_start(0);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(0, source, 10 + urand(30));
    stimulus::plan_finish(0);
    stimulus::plan_push(0, 1);
    stimulus::plan_start(1);
    for (int source = 0; source < SOURCES; source++) begin
      if (source < 4) stimulus::plan_dense(1, source, 4 + urand(6), 2);
      else            stimulus::plan_sparse(1, source, urand(30));
    end
    stimulus::plan_dense(1, 9, 2, 3);
    stimulus::plan_finish(1);
    held = plan[7].pop_back();
    stimulus::plan_push(1, 1);
    stimulus::add_children(0, 40, 1, 12, 40, 0);
    generator_last_level = 0;
    wait_levels(1, 10000);

    // level 1 probed while frontier 2 arrives ahead of the held flit
    stimulus::add_children(1, 40, 1, 12, 40, 30);
    generator_last_level = 1;
    wait_lanes(lanes_accepted + 8, 2000);
    if (frontier_complete(1)) fail("bench: frontier 1 complete before frontier 2 flits");
    stimulus::plan_start(2);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(2, source, 8 + urand(20));
    stimulus::plan_finish(2);
    for (int k = 0; k < 3 && plan[0].size() > 1; k++) stimulus::push_flit(2, plan[0].pop_front());
    for (int k = 0; k < 2 && plan[1].size() > 1; k++) stimulus::push_flit(2, plan[1].pop_front());
    stimulus::push_flit(1, held);
    while (plan[9].size() > 0) stimulus::push_flit(2, plan[9].pop_front());
    stimulus::push_flit(2, rx_queue[rx_queue.size() - 1].flit);
    while (plan[10].size() > 0) stimulus::push_flit(2, plan[10].pop_front());
    stimulus::plan_push(2, 1);
    stimulus::insert_after_last(2, 10, 0);
    wait_levels(2, 12000);

    // level 2 with THRESHOLD_DENSE written in mid-level: frontier 3 keeps sparse
    stimulus::add_children(2, 30, 1, 10, 40, 40);
    foreach (after_last_vertices[k]) stimulus::add_probe_child(2, after_last_vertices[k]);
    stimulus::plan_start(3);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(3, source, 4 + urand(8));
    stimulus::plan_finish(3);
    bus::register_write(ADDR_DENSE, 32'd20);
    stimulus::plan_push(3, 1);
    wait_idle(12000);
    if (mode_dense || last_count < 20) fail("bench: frontier 3 does not test the threshold copy");
    bus::check_registers();

    // frontier 4 decides with the copied threshold and turns dense
    generator_last_level = 2;
    wait_levels(3, 4000);
    stimulus::add_children(3, 30, 1, 10, 40, 40);
    stimulus::plan_start(4);
    for (int source = 0; source < SOURCES; source++) begin
      if (source % 5 == 0) stimulus::plan_dense(4, source, 2, 3);
      else                 stimulus::plan_sparse(4, source, 2 + urand(8));
    end
    stimulus::plan_finish(4);
    stimulus::plan_push(4, 1);
    wait_idle(12000);
    if (!mode_dense) fail("bench: frontier 4 does not turn the mode dense");
    bus::check_registers();

    // THRESHOLD_SPARSE written in mid-level 3: frontier 5 turns sparse
    bus::register_write(ADDR_SPARSE, 32'hFFFF_FFFF);
    generator_last_level = 3;
    wait_levels(4, 4000);
    stimulus::plan_start(5);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(5, source, urand(10));
    stimulus::plan_finish(5);
    stimulus::plan_push(5, 1);

    // level 4 ends with an empty bundle
    generator_last_level = 4;
    wait_levels(5, 8000);
    stimulus::add_children(5, 40, 1, 12, 40, 40);
    generator_last_level = 5;
    wait_levels(6, 8000);
    wait_idle(12000);
    if (mode_dense) fail("bench: frontier 5 does not turn the mode sparse");
    bus::check_registers();

    // levels 6 and 8 end with nothing to probe while one source is late
    set_rates(100, 100, 100, 100);
    late_source_phase(6, 0);
    late_source_phase(8, 1);
  endtask

  // Level `level` is ended at once, with no probe, while frontier level + 1
  // has arrived from every source but one. The sweep of the other image must
  // wait for that source. The dense variant ends the level once the other
  // sources' flits are merged, the sparse one while they still stream. Level
  // level + 1 then probes every bit of the words of frontier level + 1 and
  // every vertex of frontier level - 1, which shared its image.
  task automatic late_source_phase(int level, bit sparse);
    flit_t                   late [$];
    logic [9:0]              words [$];
    logic [VERTEX_WIDTH-1:0] probes [$];
    bundle_t                 bundle;
    int                      queued;
    int                      waited;
    longint                  start;
    generator_packed = 1;
    generator_active = SLOTS;
    slot_random      = 1;

    // frontier of the level, complete
    stimulus::plan_start(level);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(level, source, 4 + urand(8));
    stimulus::plan_finish(level);
    stimulus::plan_push(level, 1);
    wait_done(8000);

    // next frontier from every source but one
    stimulus::plan_start(level + 1);
    for (int source = 0; source < SOURCES; source++) begin
      if (sparse) stimulus::plan_sparse_words(level + 1, source, 1 + (source == LATE_SOURCE), 6 + urand(10));
      else        stimulus::plan_dense(level + 1, source, 1 + (source == LATE_SOURCE), 2);
    end
    stimulus::plan_finish(level + 1);
    for (int source = 0; source < SOURCES; source++) begin
      foreach (plan[source][k]) begin
        flit_t flit = plan[source][k];
        if (!flit.sparse) begin
          words.push_back({flit.source, flit.index});
        end else begin
          for (int m = 0; m < MESSAGES; m++)
            if (flit.data[32*m + 31]) words.push_back(flit.data[32*m + 9 +: 10]);
        end
      end
    end
    words = words.unique();
    late = plan[LATE_SOURCE];
    plan[LATE_SOURCE].delete();
    stimulus::plan_push(level + 1, 1);
    queued = rx_queue.size();

    // level end with nothing to probe
    waited = 0;
    if (sparse) begin
      while (rx_queue.size() > queued - 4) begin
        @(negedge clk);
        if (++waited > 4000) timeout("the first flits of the late frontier");
      end
    end else begin
      while (rx_queue.size() > 0 || rx_valid) begin
        @(negedge clk);
        if (++waited > 4000) timeout("the flits of the late frontier");
      end
      wait_cycles(40);
    end
    bundle           = '0;
    bundle.level_end = 1;
    directed_q.push_back(bundle);
    wait_levels(level + 1, 4000);
    if (frontier_complete(level + 1)) fail("bench: the late frontier is complete before its last source");
    wait_cycles(2 * SWEEP_CYCLES);
    bus::check_registers();

    // the late source completes the frontier
    foreach (late[k]) stimulus::push_flit(level + 1, late[k]);
    wait_done(8000);
    for (int position = 0; position < WORD_WIDTH; position++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        foreach (words[k]) probes.push_back({words[k], SLICE_WIDTH'(slice), 6'(position)});
      end
    end
    probes = {probes, hits[(level + 7) % 8]};
    stimulus::add_check_children(level + 1, probes);
    start = cycle;
    generator_last_level = level + 1;
    wait_levels(level + 2, 20000);
    $display("  late frontier %0d: %0d probes in %0d cycles", level + 1, probes.size(), cycle - start);
    wait_idle(12000);
    bus::check_registers();
  endtask

  // ==========================================================================
  // Run: slots
  // ==========================================================================

  // parent_ready held low for STALL_CYCLES while the fetcher offers bundles
  // of long children with many hits. The return path has to push back to
  // probe_ready once the pair queue is full, and every result must still come
  // out once and in order. Bundles whose lanes are all discarded can retire
  // during the stall, so the bound on bundles taken is loose.
  task automatic return_stall_phase(int frontier);
    int     longest       = 0;
    int     accepted      = 0;
    longint bundles_start = 0;
    longint start_lanes   = lanes_accepted;
    generator_packed = 1;
    generator_active = 12;
    slot_random      = 1;
    stimulus::add_children(frontier, 140, 16, 40, 85, 0);
    wait_lanes(start_lanes + 4 * LANES, 2000);

    parent_ready_rate = 0;
    @(negedge clk);
    bundles_start   = bundles_accepted;
    refused_longest = 0;
    wait_cycles(STALL_CYCLES);
    parent_ready_rate = 100;
    accepted = bundles_accepted - bundles_start;
    longest  = refused_longest;

    $display("  parent stall: %0d bundles taken in %0d cycles, probe_ready held low for up to %0d cycles",
             accepted, STALL_CYCLES, longest);
    if (longest < STALL_CYCLES - 150)
      fail($sformatf("probe_ready held low for only %0d of %0d cycles of a parent stall", longest, STALL_CYCLES));
    if (accepted > 4 * WINDOW)
      fail($sformatf("%0d bundles taken during a parent stall of %0d cycles", accepted, STALL_CYCLES));
    if (children_q.size() == 0) fail("bench: the fetcher ran out of children during the parent stall");
    wait_idle(8000);
  endtask

  // Four hits of one slice in one bundle, one in each bank and the highest
  // on each lane in turn. They fill exactly one return beat, so the kill
  // must show in cycle 7 as for a single hit.
  task automatic single_beat_phase(int frontier);
    bundle_t bundle;
    int      lanes [$];
    int      offset;
    int      slot;
    int      waited;
    longint  mark;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int top = RETURN_HITS - 1; top < LANES; top++) begin
        stimulus::top_lanes(RETURN_HITS, top, lanes);
        bundle = '0;
        slot   = directed_slot;
        offset = urand(BANKS);
        foreach (lanes[k]) stimulus::single_probe(bundle, frontier, lanes[k], slice, (k + offset) % BANKS, 100);
        mark = cycle;
        directed_q.push_back(bundle);
        waited = 0;
        while (!(stamp_probe > mark && stamp_kill_slots[slot] > stamp_probe)) begin
          @(negedge clk);
          if (++waited > 200) timeout("the kill of a full return beat");
        end
        check_kill("bundle of one full return beat", stamp_probe, stamp_kill_slots[slot]);
        wait_cycles(4);
      end
    end
  endtask

  // ==========================================================================
  // Slot reuse while the packer holds a bundle
  // ==========================================================================

  // In each round a bundle is held in the result packer when it commits, and
  // a later bundle gives some of its slots new children. That bundle is
  // offered in the cycle of the held bundle's kill_closed pulse or one or two
  // cycles later, so that its child writes reach the slot table before the
  // held bundle's children are read.

  int     slot_pool [$];
  int     trigger_slot;
  longint round_seen;
  longint accept_stamps [$];
  longint round_close [SLOTS];

  function automatic void fill_slot_pool();
    int other;
    int swap;
    slot_pool.delete();
    for (int s = 0; s < SLOTS; s++) slot_pool.push_back(s);
    for (int k = SLOTS - 1; k > 0; k--) begin
      other            = urand(k + 1);
      swap             = slot_pool[k];
      slot_pool[k]     = slot_pool[other];
      slot_pool[other] = swap;
    end
  endfunction

  // The directed bundle after the next skip ones waits for the trigger
  function automatic void time_reuse(int trigger, int offset, int skip);
    reuse_trigger = trigger;
    reuse_offset  = offset;
    reuse_skip    = skip;
    reuse_mark    = cycle;
    trigger_slot  = trigger;
    round_seen    = bundles_accepted;
    accept_stamps.delete();
    for (int s = 0; s < SLOTS; s++) round_close[s] = 0;
  endfunction

  // Acceptance of each bundle of the round and the first close of each slot
  function automatic void poll_round();
    if (bundles_accepted > round_seen) begin
      round_seen++;
      accept_stamps.push_back(stamp_probe);
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (round_close[s] == 0 && stamp_kill_closed[s] > reuse_mark) round_close[s] = stamp_kill_closed[s];
    end
  endfunction

  task automatic wait_accepted(int number);
    int waited = 0;
    while (accept_stamps.size() < number) begin
      @(negedge clk);
      poll_round();
      if (++waited > 400) timeout("the bundles of a reuse round");
    end
  endtask

  task automatic wait_round();
    int waited = 0;
    while (directed_q.size() > 0 || probe_valid || close_q.size() > 0 || result_q.size() > 0 || parent_valid != '0) begin
      @(negedge clk);
      poll_round();
      if (++waited > 600) timeout("the results of a reuse round");
    end
    wait_cycles(8);
  endtask

  function automatic void check_kill(string what, longint accepted, longint closed);
    if (closed - accepted != KILL_LATENCY)
      fail($sformatf("kill latency %0d cycles for the %s, specified %0d", closed - accepted, what, KILL_LATENCY));
  endfunction

  function automatic void check_offset(int bundle, int offset);
    longint taken = accept_stamps[bundle] - round_close[trigger_slot];
    if (taken != offset)
      fail($sformatf("bench: reusing bundle taken %0d cycles after the kill_closed pulse, planned %0d", taken, offset));
  endfunction

  // The closing bundle ends size children opened by an earlier one, so that
  // its beat is wide, and the bundle right behind it is held while the pair
  // stage reads the second half. The held bundle has four children on lanes
  // group, group + 4, group + 8 and group + 12, and the reusing bundle takes
  // their slots on ports rotated by turn.
  //
  // With stale set, the closing bundle decides its last child by a hit, and
  // that child's last probe, already issued, stands in lane 0 of the held
  // bundle. The reusing bundle takes that slot on port turn beside fresh
  // slots, and a single hit follows it. No lane of the held bundle reads the
  // slot, so neither bundle waits and both keep the kill latency.
  task automatic wide_round(int frontier, int size, int group, int turn, int offset, bit stale);
    bundle_t                 opener = '0;
    bundle_t                 closer = '0;
    bundle_t                 held   = '0;
    bundle_t                 reuser = '0;
    bundle_t                 behind = '0;
    int                      closing [RESULT_LANES];
    int                      slots [4];
    logic [VERTEX_WIDTH-1:0] children [4];
    logic [VERTEX_WIDTH-1:0] child;
    bit                      decided;
    int                      lane;
    int                      fresh;
    fill_slot_pool();

    // opening and closing bundles
    for (int k = 0; k < size; k++) begin
      closing[k] = slot_pool.pop_front();
      child      = VERTEX_WIDTH'(rnd64());
      decided    = stale && k == size - 1;
      stimulus::set_lane(opener, k, closing[k], stimulus::lane_vertex(frontier, 0, k, 0), child, 1, 0);
      stimulus::set_lane(closer, k, closing[k], stimulus::lane_vertex(frontier, decided || chance(50), k, 1), child, 0,
                         !decided);
    end
    directed_q.push_back(opener);
    wait_cycles(14);

    // held bundle
    for (int k = 0; k < 4; k++) begin
      lane        = stale ? k + 1 : group + 4 * k;
      slots[k]    = slot_pool.pop_front();
      children[k] = VERTEX_WIDTH'(rnd64());
      stimulus::set_lane(held, lane, slots[k], stimulus::lane_vertex(frontier, k % 2, lane, 2), children[k], 1, 1);
    end
    if (stale) stimulus::set_lane(held, 0, closing[size - 1], stimulus::lane_vertex(frontier, 1, 0, 2), '0, 0, 1);

    // reusing bundle
    if (stale) begin
      for (int port = 0; port <= turn; port++) begin
        fresh = port == turn ? closing[size - 1] : slot_pool.pop_front();
        stimulus::set_lane(reuser, port, fresh, stimulus::lane_vertex(frontier, chance(50), port, 3), VERTEX_WIDTH'(rnd64()),
                           1, 1);
      end
      fresh = slot_pool.pop_front();
      stimulus::set_lane(behind, 8, fresh, stimulus::lane_vertex(frontier, 1, 8, 3), VERTEX_WIDTH'(rnd64()), 1, 1);
    end else begin
      for (int port = 0; port < 4; port++) begin
        lane = (port + turn) % 4;
        stimulus::set_lane(reuser, port, slots[lane], stimulus::lane_vertex(frontier, chance(50), port, 3),
                           stimulus::other_child(children[lane]), 1, 1);
      end
    end

    time_reuse(slots[0], offset, 2);
    directed_q.push_back(closer);
    directed_q.push_back(held);
    directed_q.push_back(reuser);
    if (stale) directed_q.push_back(behind);
    wait_round();

    check_kill("bundle with a wide beat", accept_stamps[0], round_close[closing[0]]);
    check_kill("bundle held behind it", accept_stamps[1], round_close[slots[0]]);
    check_offset(2, offset);
    if (stale) begin
      check_kill("bundle reusing a slot beside a held bundle", accept_stamps[2], stamp_kill_closed[closing[size - 1]]);
      check_kill("single hit behind it", accept_stamps[3], stamp_kill_closed[fresh]);
    end
  endtask

  // The held bundle closes size slots in two beats, lane 0 among them.
  // Without a port, the reusing bundle takes up to CHILD_PORTS slots of the
  // second beat on ports rotated by turn. With one, it is offered two cycles
  // after the kill, once the held bundle has left the packer, and takes the
  // slot of lane 0, which the first beat has already read, on that port
  // beside fresh slots, with a single hit behind it.
  task automatic two_beat_round(int frontier, int size, int turn, int offset, int port);
    bundle_t                 held   = '0;
    bundle_t                 reuser = '0;
    bundle_t                 behind = '0;
    int                      lanes [$];
    int                      second [$];
    int                      slots [LANES];
    logic [VERTEX_WIDTH-1:0] children [LANES];
    int                      other;
    int                      swap;
    int                      fresh;
    fill_slot_pool();

    // held bundle
    for (int lane = 1; lane < LANES; lane++) lanes.push_back(lane);
    for (int k = lanes.size() - 1; k > 0; k--) begin
      other        = urand(k + 1);
      swap         = lanes[k];
      lanes[k]     = lanes[other];
      lanes[other] = swap;
    end
    lanes = lanes[0:size-2];
    lanes.push_front(0);
    lanes.sort();
    foreach (lanes[k]) begin
      slots[lanes[k]]    = slot_pool.pop_front();
      children[lanes[k]] = VERTEX_WIDTH'(rnd64());
      stimulus::set_lane(held, lanes[k], slots[lanes[k]], stimulus::lane_vertex(frontier, chance(50), lanes[k], turn),
                         children[lanes[k]], 1, 1);
      if (k >= RESULT_LANES) second.push_back(lanes[k]);
    end

    // reusing bundle
    if (port < 0) begin
      for (int k = 0; k < CHILD_PORTS && k < second.size(); k++) begin
        other = second[(k + turn) % second.size()];
        stimulus::set_lane(reuser, k, slots[other], stimulus::lane_vertex(frontier, chance(50), k, turn + 1),
                           stimulus::other_child(children[other]), 1, 1);
      end
    end else begin
      for (int k = 0; k <= port; k++) begin
        fresh = k == port ? slots[0] : slot_pool.pop_front();
        stimulus::set_lane(reuser, k, fresh, stimulus::lane_vertex(frontier, chance(50), k, turn + 1), VERTEX_WIDTH'(rnd64()),
                           1, 1);
      end
      fresh = slot_pool.pop_front();
      stimulus::set_lane(behind, 12, fresh, stimulus::lane_vertex(frontier, 1, 12, turn + 2), VERTEX_WIDTH'(rnd64()), 1, 1);
    end

    time_reuse(slots[0], offset, 1);
    directed_q.push_back(held);
    directed_q.push_back(reuser);
    if (port >= 0) directed_q.push_back(behind);
    wait_round();

    check_kill("bundle of two beats", accept_stamps[0], round_close[slots[0]]);
    check_offset(1, offset);
    if (port >= 0) begin
      check_kill("bundle reusing a slot after a held bundle", accept_stamps[1], stamp_kill_closed[slots[0]]);
      check_kill("single hit behind it", accept_stamps[2], stamp_kill_closed[fresh]);
    end
  endtask

  // Five single results and the first beat of the held bundle fill the pair
  // queue while parent_ready is low, so that its second beat waits for a
  // credit. The reusing bundle takes a slot of that beat on each write port.
  task automatic credit_round(int frontier, int turn, int offset);
    bundle_t                 single;
    bundle_t                 held   = '0;
    bundle_t                 reuser = '0;
    int                      slots [LANES];
    logic [VERTEX_WIDTH-1:0] children [LANES];
    int                      lane;
    int                      step = RESULT_LANES > CHILD_PORTS ? RESULT_LANES / CHILD_PORTS : 1;
    fill_slot_pool();
    parent_ready_rate = 0;

    // single results and the held bundle
    for (int k = 0; k < PAIR_QUEUE_DEPTH - 1; k++) begin
      single = '0;
      lane   = urand(LANES);
      stimulus::set_lane(single, lane, slot_pool.pop_front(), stimulus::lane_vertex(frontier, chance(50), lane, k),
                         VERTEX_WIDTH'(rnd64()), 1, 1);
      directed_q.push_back(single);
    end
    for (int k = 0; k < LANES; k++) begin
      slots[k]    = slot_pool.pop_front();
      children[k] = VERTEX_WIDTH'(rnd64());
      stimulus::set_lane(held, k, slots[k], stimulus::lane_vertex(frontier, chance(50), k, turn), children[k], 1, 1);
    end

    // reusing bundle
    for (int port = 0; port < CHILD_PORTS && port < RESULT_LANES; port++) begin
      lane = RESULT_LANES + (step * port + turn) % RESULT_LANES;
      stimulus::set_lane(reuser, port, slots[lane], stimulus::lane_vertex(frontier, chance(50), port, turn + 1),
                         stimulus::other_child(children[lane]), 1, 1);
    end

    time_reuse(slots[0], offset, PAIR_QUEUE_DEPTH);
    directed_q.push_back(held);
    directed_q.push_back(reuser);
    wait_accepted(PAIR_QUEUE_DEPTH + 1);
    wait_cycles(10);
    parent_ready_rate = 100;
    wait_round();
    check_offset(PAIR_QUEUE_DEPTH, offset);
  endtask

  task automatic held_reuse_phase(int frontier);
    // behind a wide beat
    for (int offset = 0; offset < 3; offset++) begin
      for (int group = 0; group < 4; group++) begin
        for (int turn = 0; turn < 4; turn++) wide_round(frontier, 5 + (group + turn) % 4, group, turn, offset, 0);
      end
    end

    // lane 0 that decides nothing
    for (int port = 0; port < 4; port++) wide_round(frontier, 5 + port, 0, port, 0, 1);

    // two beats
    for (int size = RESULT_LANES + 1; size <= LANES; size++) begin
      for (int offset = 0; offset < 2; offset++) two_beat_round(frontier, size, size % 4, offset, -1);
    end

    // lane 0 once the held bundle has left the packer
    for (int port = 0; port < 4; port++) two_beat_round(frontier, RESULT_LANES + 1 + 2 * port, port, 2, port);

    // second beat waiting for a credit
    for (int offset = 0; offset < 3; offset++) credit_round(frontier, offset, offset);
  endtask

  // ==========================================================================
  // Child writes behind recent and held bundles
  // ==========================================================================

  // A commit waits while child writes are pending and its bundle is one of
  // the two newest in the window. The sparse streams reach that wait, and the
  // held rounds keep writes waiting for the slots of a held bundle while more
  // bundles with children queue behind them.

  int     write_rounds [3];
  longint write_bundles;
  longint write_late;
  longint write_results;
  int     close_slots [$];
  longint close_accepted [$];

  function automatic void pick_lanes(input int number, output int lanes [$]);
    int other;
    int swap;
    lanes.delete();
    for (int lane = 0; lane < LANES; lane++) lanes.push_back(lane);
    for (int k = LANES - 1; k > 0; k--) begin
      other        = urand(k + 1);
      swap         = lanes[k];
      lanes[k]     = lanes[other];
      lanes[other] = swap;
    end
    lanes = lanes[0:number-1];
    lanes.sort();
  endfunction

  // Close latency of each stream bundle in flight, from its first slot
  function automatic void poll_closes();
    for (int k = close_slots.size() - 1; k >= 0; k--) begin
      if (stamp_kill_closed[close_slots[k]] > close_accepted[k]) begin
        if (stamp_kill_closed[close_slots[k]] - close_accepted[k] > KILL_LATENCY) write_late++;
        close_slots.delete(k);
        close_accepted.delete(k);
      end
    end
  endfunction

  // Two chains of bundles of single-probe children. Each bundle takes the
  // slots that the previous bundle of its chain has just closed, so the
  // window holds one or two bundles. The chains probe different banks, and
  // the second starts gap cycles after the first. A bundle is timed on the
  // close of its chain's previous bundle only while that close is still to
  // come, because a timed bundle waits for the pulse.
  //
  // A wide bundle starts more children than there are write ports, up to a
  // full bundle. One of more than RESULT_LANES children leaves in two beats,
  // so the packer still holds it when the next bundle of its chain writes
  // into its slots.
  task automatic sparse_reuse_round(int frontier, int gap, int offset, bit wide, int bundles);
    bundle_t bundle;
    int      chain_slots [2][$];
    longint  chain_open [2];
    int      lanes [$];
    int      slots [$];
    int      number;
    int      chain;
    int      trigger;
    longint  accepted;
    int      waited;
    fill_slot_pool();

    for (int k = 0; k < bundles; k++) begin
      chain  = k % 2;
      number = wide ? CHILD_PORTS + 1 + urand(LANES - CHILD_PORTS) : CHILD_PORTS;
      pick_lanes(number, lanes);
      slots.delete();
      foreach (lanes[r]) slots.push_back(r < chain_slots[chain].size() ? chain_slots[chain][r] : slot_pool.pop_front());
      for (int r = number; r < chain_slots[chain].size(); r++) slot_pool.push_back(chain_slots[chain][r]);
      bundle = '0;
      foreach (lanes[r])
        stimulus::set_lane(bundle, lanes[r], slots[r], stimulus::lane_vertex(frontier, chance(50), lanes[r], 2 * chain),
                           stimulus::other_child(slot_child[slots[r]]), 1, 1);

      trigger = chain_slots[chain].size() > 0 ? chain_slots[chain][0] : -1;
      if (trigger >= 0 && (kill_closed[trigger] || stamp_kill_closed[trigger] <= chain_open[chain]))
        time_reuse(trigger, offset, 0);
      if (k == 1) wait_cycles(gap - 1);
      accepted = bundles_accepted;
      directed_q.push_back(bundle);
      waited = 0;
      while (bundles_accepted == accepted) begin
        @(negedge clk);
        poll_closes();
        if (++waited > 400) timeout("a bundle of a sparse reuse stream");
      end

      chain_slots[chain] = slots;
      chain_open[chain]  = stamp_probe;
      close_slots.push_back(slots[0]);
      close_accepted.push_back(stamp_probe);
      write_bundles++;
      write_results += number;
    end

    waited = 0;
    while (close_slots.size() > 0) begin
      @(negedge clk);
      poll_closes();
      if (++waited > 400) timeout("the closes of a sparse reuse stream");
    end
    wait_round();
    write_rounds[0]++;
  endtask

  // The held bundle closes sixteen slots in two beats, so the packer holds
  // it for its second beat. With credit set, five single results and its
  // first beat fill the pair queue while parent_ready is low, and its second
  // beat waits for a credit until stall cycles after the reusing bundle is
  // taken. The reusing bundle starts size children, and those of pick group
  // group take slots of the second beat on ports rotated by turn. The
  // followers take the held bundle's other slots beside fresh ones.
  task automatic held_write_round(int frontier, int size, int group, int turn, int offset, int followers, bit credit,
                                  int stall);
    bundle_t                 single;
    bundle_t                 held   = '0;
    bundle_t                 reuser = '0;
    bundle_t                 follower;
    int                      slots [LANES];
    logic [VERTEX_WIDTH-1:0] children [LANES];
    bit                      taken [LANES];
    int                      spare [$];
    int                      lanes [$];
    int                      singles;
    int                      lane;
    int                      slot;
    int                      number;
    int                      step = RESULT_LANES > CHILD_PORTS ? RESULT_LANES / CHILD_PORTS : 1;
    fill_slot_pool();
    singles = credit ? PAIR_QUEUE_DEPTH - 1 : 0;
    if (credit) parent_ready_rate = 0;

    // single results and the held bundle
    for (int k = 0; k < singles; k++) begin
      single = '0;
      lane   = urand(LANES);
      slot   = slot_pool.pop_front();
      stimulus::set_lane(single, lane, slot, stimulus::lane_vertex(frontier, chance(50), lane, k),
                         stimulus::other_child(slot_child[slot]), 1, 1);
      directed_q.push_back(single);
    end
    for (int k = 0; k < LANES; k++) begin
      slots[k]    = slot_pool.pop_front();
      children[k] = stimulus::other_child(slot_child[slots[k]]);
      taken[k]    = 0;
      stimulus::set_lane(held, k, slots[k], stimulus::lane_vertex(frontier, chance(50), k, turn), children[k], 1, 1);
    end

    // reusing bundle
    pick_lanes(size, lanes);
    foreach (lanes[r]) begin
      if (r / CHILD_PORTS == group) begin
        lane        = RESULT_LANES + (step * (r % CHILD_PORTS) + turn) % RESULT_LANES;
        taken[lane] = 1;
        stimulus::set_lane(reuser, lanes[r], slots[lane], stimulus::lane_vertex(frontier, chance(50), lanes[r], turn + 1),
                           stimulus::other_child(children[lane]), 1, 1);
      end else begin
        slot = slot_pool.pop_front();
        stimulus::set_lane(reuser, lanes[r], slot, stimulus::lane_vertex(frontier, chance(50), lanes[r], turn + 1),
                           stimulus::other_child(slot_child[slot]), 1, 1);
      end
    end
    write_results += singles + LANES + size;

    // followers, two held slots each beside fresh ones
    for (int k = 0; k < LANES; k++) if (!taken[(k + 5 * turn) % LANES]) spare.push_back((k + 5 * turn) % LANES);
    time_reuse(slots[0], offset, singles + 1);
    directed_q.push_back(held);
    directed_q.push_back(reuser);
    for (int f = 0; f < followers; f++) begin
      follower = '0;
      number   = CHILD_PORTS + urand(3);
      pick_lanes(number, lanes);
      foreach (lanes[r]) begin
        if (r < 2 && spare.size() > 0) begin
          lane = spare.pop_front();
          stimulus::set_lane(follower, lanes[r], slots[lane], stimulus::lane_vertex(frontier, chance(50), lanes[r], turn + 2 + f),
                             stimulus::other_child(children[lane]), 1, 1);
        end else begin
          slot = slot_pool.pop_front();
          stimulus::set_lane(follower, lanes[r], slot, stimulus::lane_vertex(frontier, chance(50), lanes[r], turn + 2 + f),
                             stimulus::other_child(slot_child[slot]), 1, 1);
        end
      end
      directed_q.push_back(follower);
      write_results += number;
    end

    if (credit) begin
      wait_accepted(singles + 2);
      wait_cycles(stall);
      parent_ready_rate = 100;
    end
    wait_round();
    write_rounds[size > CHILD_PORTS ? 2 : 1]++;
  endtask

  task automatic write_register_phase(int frontier);
    longint checked = results_checked;
    write_rounds  = '{0, 0, 0};
    write_bundles = 0;
    write_late    = 0;
    write_results = 0;

    // sparse streams, reuse in the kill_closed cycle and one cycle later
    for (int offset = 0; offset < 2; offset++) begin
      for (int gap = 1; gap <= 6; gap++) begin
        for (int wide = 0; wide < 2; wide++) sparse_reuse_round(frontier, gap, offset, wide, 12);
      end
    end

    // one pick group waiting behind a second beat without a credit
    for (int turn = 0; turn < 4; turn++) begin
      for (int offset = 0; offset < 3; offset++) held_write_round(frontier, CHILD_PORTS, 0, turn, offset, 1 + (turn + offset) % 3, 1, 12);
    end

    // more children than write ports, the held slots in each pick group
    for (int size = CHILD_PORTS + 1; size <= LANES; size++) begin
      for (int group = 0; group * CHILD_PORTS < size; group++)
        held_write_round(frontier, size, group, (size + group) % 4, (size + group) % 3, 1, 1, size % 2 == 0 ? 12 : 4);
      held_write_round(frontier, size, 0, size % 4, 0, 1, 0, 0);
    end

    if (results_checked - checked != write_results)
      fail($sformatf("child write rounds: %0d results checked, %0d due", results_checked - checked, write_results));
    $display("  child writes: %0d sparse rounds of %0d bundles, %0d of them closed after cycle %0d", write_rounds[0], write_bundles,
             write_late, KILL_LATENCY);
    $display("  child writes: %0d rounds of %0d and %0d rounds of more children behind a held bundle, %0d results checked",
             write_rounds[1], CHILD_PORTS, write_rounds[2], results_checked - checked);
  endtask

  task automatic test_slots();
    bundle_t                 bundle;
    bundle_t                 second;
    logic [VERTEX_WIDTH-1:0] child;
    int                      hit_lane;
    int                      lanes [$];
    int                      late_hits;
    longint                  bundles_before;
    set_rates(100, 100, 100, 100);
    stimulus::plan_start(0);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(0, source, 40);
    stimulus::plan_finish(0);
    stimulus::plan_push(0, 1);
    wait_done(3000);

    // reuse of one slot right after kill_closed
    for (int k = 0; k < 4; k++) begin
      bundle = '0;
      stimulus::set_lane(bundle, k * 5, 3, stimulus::pick_vertex(0, k % 2, -1, -1), VERTEX_WIDTH'(rnd64()), 1, 1);
      directed_q.push_back(bundle);
    end
    wait_idle(3000);
    slot_random      = 0;
    generator_active = 1;
    generator_packed = 0;
    lane_fill        = 60;
    stimulus::add_children(0, 20, 2, 6, 30, 0);
    wait_idle(6000);

    // more than 64 children without a parent
    slot_random      = 1;
    generator_active = SLOTS;
    for (int n = 0; n < 100; n++) begin
      child_t entry;
      entry.child = VERTEX_WIDTH'(rnd64());
      entry.start = parent_pool.size();
      entry.count = 2 + urand(3);
      entry.level = 0;
      for (int k = 0; k < entry.count; k++) parent_pool.push_back(stimulus::pick_vertex(0, 0, -1, -1));
      children_q.push_back(entry);
    end
    wait_idle(6000);

    // sixteen probes to one bank of one slice, as children and as one child
    bundle = '0;
    for (int lane = 0; lane < LANES; lane++)
      stimulus::set_lane(bundle, lane, lane, stimulus::pick_vertex(0, lane % 3 != 0, 5, 2), VERTEX_WIDTH'(rnd64()), 1, 1);
    directed_q.push_back(bundle);
    bundle = '0;
    child  = VERTEX_WIDTH'(rnd64());
    for (int lane = 0; lane < LANES; lane++)
      stimulus::set_lane(bundle, lane, 30, stimulus::pick_vertex(0, lane == 11, 5, 2), child, lane == 0, lane == 15);
    directed_q.push_back(bundle);
    bundle = '0;
    child  = VERTEX_WIDTH'(rnd64());
    for (int lane = 0; lane < LANES; lane++)
      stimulus::set_lane(bundle, lane, 31, stimulus::pick_vertex(0, 0, 1, 3), child, lane == 0, lane == 15);
    directed_q.push_back(bundle);
    wait_idle(3000);

    // one slot on lanes that are not contiguous
    bundle = '0;
    child  = VERTEX_WIDTH'(rnd64());
    lanes  = '{1, 4, 9, 13};
    foreach (lanes[k]) stimulus::set_lane(bundle, lanes[k], 40, stimulus::pick_vertex(0, k >= 2, -1, -1), child, k == 0, k == 3);
    child = VERTEX_WIDTH'(rnd64());
    lanes = '{0, 2, 3, 14};
    foreach (lanes[k]) stimulus::set_lane(bundle, lanes[k], 41, stimulus::pick_vertex(0, 0, -1, -1), child, k == 0, k == 3);
    child = VERTEX_WIDTH'(rnd64());
    lanes = '{5, 6, 7, 8, 10, 11, 12, 15};
    foreach (lanes[k]) stimulus::set_lane(bundle, lanes[k], 42, stimulus::pick_vertex(0, k == 0 || k == 6, -1, -1), child, k == 0, k == 7);
    directed_q.push_back(bundle);

    // children across two bundles
    bundle = '0;
    second = '0;
    child  = VERTEX_WIDTH'(rnd64());
    for (int lane = 0; lane < 4; lane++) begin
      stimulus::set_lane(bundle, lane, 43, stimulus::pick_vertex(0, lane % 2, -1, -1), child, lane == 0, 0);
      stimulus::set_lane(second, lane, 43, stimulus::pick_vertex(0, 1, -1, -1), child, 0, lane == 3);
    end
    child = VERTEX_WIDTH'(rnd64());
    for (int lane = 4; lane < 8; lane++) begin
      stimulus::set_lane(bundle, lane, 44, stimulus::pick_vertex(0, 0, -1, -1), child, lane == 4, 0);
      stimulus::set_lane(second, lane, 44, stimulus::pick_vertex(0, lane == 6, -1, -1), child, 0, lane == 7);
    end
    child = VERTEX_WIDTH'(rnd64());
    for (int lane = 8; lane < LANES; lane++) begin
      stimulus::set_lane(bundle, lane, 45, stimulus::pick_vertex(0, 0, -1, -1), child, lane == 8, 0);
      stimulus::set_lane(second, lane, 45, stimulus::pick_vertex(0, 0, -1, -1), child, 0, lane == 15);
    end
    directed_q.push_back(bundle);
    directed_q.push_back(second);
    wait_idle(3000);

    // a bundle closing sixteen slots
    bundle   = '0;
    hit_lane = urand(LANES);
    for (int lane = 0; lane < LANES; lane++)
      stimulus::set_lane(bundle, lane, 48 + lane, stimulus::pick_vertex(0, lane < 11, -1, -1), VERTEX_WIDTH'(rnd64()), 1, 1);
    directed_q.push_back(bundle);
    wait_idle(3000);

    // bundles that close 8 to 13 slots
    stimulus::push_result_counts();
    wait_idle(3000);

    // up to sixteen probes to one bank, in every bank of every slice
    stimulus::push_bank_pressure(0);
    wait_idle(8000);

    // a later bundle read before an earlier one is complete, in every slice
    stimulus::push_return_order(0);
    wait_idle(8000);

    // a bank two bundles ahead of another, its probes taken two a cycle
    stimulus::push_bank_ahead(0);
    wait_idle(8000);

    // eight return beats of one slice for each bundle, then under a parent stall
    for (int round = 0; round < 2; round++)
      for (int slice = 0; slice < SLICES; slice++) stimulus::push_alternate_hits(0, slice);
    wait_idle(4000);
    bundles_before    = bundles_accepted;
    parent_ready_rate = 0;
    for (int round = 0; round < 3; round++)
      for (int slice = 0; slice < SLICES; slice++) stimulus::push_alternate_hits(0, slice);
    wait_cycles(300);
    parent_ready_rate = 100;
    $display("  alternating hits: %0d of %0d bundles taken during a parent stall of 300 cycles",
             bundles_accepted - bundles_before, 3 * SLICES);
    wait_idle(4000);

    // children decided by kept hits past a slice's first beat
    late_hits = stimulus::push_late_hits(0);
    wait_idle(8000);
    $display("  late kept hits: %0d children decided past the first return beat of their slice", late_hits);

    // four hits of one slice in a single beat, one bundle at a time
    single_beat_phase(0);
    wait_idle(3000);

    // pair queue held full, then drained slowly
    generator_active = 24;
    lane_fill        = 80;
    stimulus::add_children(0, 150, 1, 6, 40, 0);
    parent_ready_rate = 0;
    wait_cycles(300);
    parent_ready_rate = 40;
    wait_cycles(300);
    parent_ready_rate = 100;
    wait_idle(6000);

    // long parent stall while bundles full of hits keep coming
    return_stall_phase(0);

    generator_last_level = 0;
    wait_levels(1, 3000);
    wait_idle(3000);

    // bank pressure and return order again on the image of parity 1
    stimulus::plan_start(1);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(1, source, 40);
    stimulus::plan_finish(1);
    stimulus::plan_push(1, 1);
    wait_done(3000);
    stimulus::push_bank_pressure(1);
    stimulus::push_return_order(1);
    wait_idle(12000);

    // slot reuse while the packer holds a bundle
    held_reuse_phase(1);

    // child writes behind recent and held bundles
    write_register_phase(1);
    generator_last_level = 1;
    wait_levels(2, 12000);
    wait_idle(3000);
    bus::check_registers();
  endtask

  // ==========================================================================
  // Run: merge rules at frontier boundaries
  // ==========================================================================

  function automatic void add_message_children(int level, flit_t flit);
    for (int m = 0; m < MESSAGES; m++) begin
      if (flit.data[32*m + 31]) stimulus::add_probe_child(level, flit.data[32*m +: VERTEX_WIDTH]);
    end
  endfunction

  // One slice's clear held back by a probe backlog while flits of its parity queue behind it
  task automatic credit_phase(int level, int slice);
    bundle_t                 bundle;
    flit_t                   early [$];
    logic [VERTEX_WIDTH-1:0] children [4];
    int                      base;
    int                      waited;
    stimulus::plan_start(level);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(level, source, 4 + urand(8));
    stimulus::plan_finish(level);
    stimulus::plan_push(level, 1);
    wait_done(8000);

    // four children of 64 misses each, all in bank 0 of the slice
    base          = directed_slot;
    directed_slot = (directed_slot + 4) % SLOTS;
    for (int child = 0; child < 4; child++) children[child] = VERTEX_WIDTH'(rnd64());
    for (int k = 0; k < 16; k++) begin
      bundle = '0;
      for (int lane = 0; lane < LANES; lane++)
        stimulus::set_lane(bundle, lane, (base + lane / 4) % SLOTS, stimulus::pick_vertex(level, 0, slice, 0),
                           children[lane / 4], k == 0 && lane % 4 == 0, k == 15 && lane % 4 == 3);
      directed_q.push_back(bundle);
    end
    bundle           = '0;
    bundle.level_end = 1;
    directed_q.push_back(bundle);

    // dense flits of the frontier two levels on, then the next frontier behind them
    stimulus::plan_start(level + 2);
    for (int source = 0; source < SOURCES; source++) if (source != reg_chip) stimulus::plan_dense(level + 2, source, 3, 1);
    for (int source = 0; source < SOURCES; source++) begin
      while (plan[source].size() > 0) begin
        early.push_back(plan[source][0]);
        stimulus::push_flit(level + 2, plan[source].pop_front());
      end
    end
    stimulus::plan_start(level + 1);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(level + 1, source, 4 + urand(8));
    stimulus::plan_finish(level + 1);
    stimulus::plan_push(level + 1, 1);
    stimulus::add_children(level + 1, 10, 1, 6, 40, 0);
    generator_last_level = level + 1;
    wait_levels(level + 2, 8000);

    // last flits once level + 1 has retired, and probes on the slice's bits of the early flits
    waited = 0;
    while (bundle_q.size() > 0 || close_q.size() > 0) begin
      @(negedge clk);
      if (++waited > 4000) timeout("the retirement of the level");
    end
    stimulus::plan_finish(level + 2);
    stimulus::plan_push(level + 2, 1);
    foreach (early[k]) begin
      for (int n = 0; n < 8; n++)
        stimulus::add_probe_child(level + 2, {early[k].source, early[k].index, SLICE_WIDTH'(slice), 6'(urand(64))});
    end
    generator_last_level = level + 2;
    wait_levels(level + 3, 8000);
    wait_idle(8000);
    bus::check_registers();
  endtask

  task automatic test_protocol();
    bundle_t bundle;
    flit_t   repeated;
    flit_t   dropped [$];
    flit_t   own_last;
    int      waited;
    set_rates(100, 100, 100, 100);
    generator_packed = 0;
    generator_active = 8;
    slot_random      = 1;
    lane_fill        = 70;
    bus::register_write(ADDR_DENSE, 32'd16);
    bus::register_write(ADDR_SPARSE, 32'h0000_2100);

    // duplicate last flits right behind their originals, sparse and dense
    stimulus::plan_start(0);
    for (int source = 0; source < SOURCES; source++) begin
      if (source == 9) stimulus::plan_dense(0, source, 3, 2);
      else             stimulus::plan_sparse(0, source, 4 + urand(12));
    end
    stimulus::plan_finish(0);
    stimulus::plan_push(0, 0);
    stimulus::insert_after_last(0, 3, 1);
    stimulus::insert_after_last(0, 9, 1);
    wait_idle(6000);
    bundle = '0;
    for (int lane = 0; lane < LANES; lane++) stimulus::single_probe(bundle, 0, lane, -1, -1, 60);
    directed_q.push_back(bundle);
    wait_idle(3000);
    stimulus::plan_start(1);
    for (int source = 0; source < SOURCES; source++) begin
      if (source == 6) stimulus::plan_dense(1, source, 2, 2);
      else             stimulus::plan_sparse(1, source, 4 + urand(12));
    end
    stimulus::plan_finish(1);
    stimulus::plan_push(1, 0);
    stimulus::insert_after_last(1, 6, 1);
    wait_idle(6000);
    if (duplicates != 3) fail("bench: frontiers 0 and 1 do not hold three duplicate last flits");
    bus::check_registers();

    // level 0 ended and its image cleared before level 1 ends
    generator_last_level = 0;
    wait_levels(1, 8000);
    wait_cycles(300);

    // frontier 2, then a flit of frontier 4 right behind the last flit that completes it
    // Each early flit is an empty last flit. It adds nothing to either count, wherever the
    // hub's restart falls, and the run hangs if a slice drops it.
    stimulus::plan_start(2);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(2, source, 4 + urand(8));
    stimulus::plan_finish(2);
    stimulus::plan_push(2, 0);
    stimulus::push_flit(2, stimulus::empty_last_flit(4, 4));

    // frontier 3 dense near 4,096 ones, then a flit of frontier 5 from the completing source
    stimulus::plan_start(3);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_dense(3, source, 1, 1);
    stimulus::plan_finish(3);
    stimulus::plan_push(3, 0);
    stimulus::push_flit(3, stimulus::empty_last_flit(5, 15));

    stimulus::add_children(2, 20, 1, 6, 40, 40);
    generator_last_level = 2;
    wait_levels(3, 8000);
    if (!mode_dense) fail("bench: frontier 2 does not turn the mode dense");

    // THRESHOLD_SPARSE 0x2100 turns the mode sparse only with its bit 13
    wait_idle(8000);
    if (mode_dense || last_count >= 32'h2100 || last_count < 32'h0100)
      fail($sformatf("bench: frontier 3 count %0d does not test bit 13 of THRESHOLD_SPARSE", last_count));
    bus::register_check(5);
    bus::register_check(8);
    if (probe_mode_dense !== mode_dense) fail($sformatf("probe_mode_dense expected %0d", mode_dense));

    // level 3, then frontier 4 without source 4, which has sent its only flit
    stimulus::add_children(3, 20, 1, 6, 40, 40);
    generator_last_level = 3;
    wait_levels(4, 8000);
    stimulus::plan_start(4);
    for (int source = 0; source < SOURCES; source++) if (source != 4) stimulus::plan_sparse(4, source, 4 + urand(8));
    stimulus::plan_finish(4);
    plan[4].delete();
    repeated = plan[5][plan[5].size() - 1];
    stimulus::plan_push(4, 1);
    stimulus::add_children(4, 20, 1, 6, 40, 40);

    // a last flit repeated once its image is complete joins frontier 6
    wait_done(8000);
    stimulus::push_flit(4, repeated);
    generator_last_level = 4;
    wait_levels(5, 8000);

    // frontier 5 without source 15, frontier 6 with source 5 first
    stimulus::plan_start(5);
    for (int source = 0; source < SOURCES; source++) if (source != 15) stimulus::plan_sparse(5, source, 4 + urand(8));
    stimulus::plan_finish(5);
    plan[15].delete();
    stimulus::plan_push(5, 1);
    stimulus::add_children(5, 20, 1, 6, 40, 40);
    generator_last_level = 5;
    stimulus::plan_start(6);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(6, source, 4 + urand(8));
    stimulus::plan_finish(6);
    dropped = plan[5];
    while (plan[5].size() > 0) stimulus::push_flit(6, plan[5].pop_front());
    stimulus::plan_push(6, 1);
    wait_levels(6, 8000);

    // level 6 probes the repeated flit and the dropped flits of source 5
    stimulus::add_children(6, 20, 1, 6, 40, 0);
    add_message_children(6, repeated);
    foreach (dropped[k]) add_message_children(6, dropped[k]);
    wait_idle(8000);
    if (duplicates != 4) fail("bench: the last flit of source 5 in frontier 6 is not counted as a duplicate");

    // frontier 7 but the chip's own last flit, then level 6 probes and its end
    stimulus::plan_start(7);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(7, source, 4 + urand(8));
    stimulus::plan_finish(7);
    own_last = plan[reg_chip].pop_back();
    stimulus::plan_push(7, 1);
    wait_idle(8000);
    bundle = '0;
    for (int lane = 0; lane < LANES; lane++) stimulus::single_probe(bundle, 6, lane, -1, -1, 60);
    directed_q.push_back(bundle);
    bundle           = '0;
    bundle.level_end = 1;
    directed_q.push_back(bundle);
    directed_q.push_back(bundle);

    // the own last flit once level 6 has retired, so that level 7 ends right behind level 6
    waited = 0;
    while (directed_q.size() > 1 || bundle_q.size() > 0 || close_q.size() > 0) begin
      @(negedge clk);
      if (++waited > 2000) timeout("the retirement of level 6");
    end
    stimulus::push_flit(7, own_last);

    // level 8 probes on set bits of frontier 6 while its image waits for the clear
    for (int k = 0; k < 3; k++) begin
      bundle = '0;
      for (int lane = 0; lane < LANES; lane++) stimulus::single_probe(bundle, 6, lane, -1, -1, 100);
      directed_q.push_back(bundle);
    end
    stimulus::plan_start(8);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(8, source, 4 + urand(8));
    stimulus::plan_finish(8);
    stimulus::plan_push(8, 1);
    stimulus::add_children(8, 20, 1, 6, 40, 40);
    generator_last_level = 8;
    wait_levels(9, 8000);
    wait_idle(8000);
    bus::check_registers();
    credit_phase(9, 0);
    credit_phase(12, 7);
  endtask

  // ==========================================================================
  // Run: random traffic with backpressure
  // ==========================================================================

  task automatic random_rates();
    set_rates(50 + urand(51), 40 + urand(61), 25 + urand(76), 25 + urand(76));
    lane_fill        = 30 + urand(71);
    generator_active = 2 + urand(40);
  endtask

  task automatic test_random();
    int levels = 12;
    random_rates();
    generator_packed = 0;
    slot_random      = 1;
    empty_rate       = 3;
    bus::register_write(ADDR_CHIP_ID, 32'(urand(16)));
    bus::register_write(ADDR_DENSE, 32'(150 + urand(300)));
    bus::register_write(ADDR_SPARSE, 32'(40 + urand(150)));
    stimulus::plan_random(0);
    stimulus::plan_random(1);
    for (int level = 0; level < levels; level++) begin
      stimulus::add_children(level, 20 + urand(40), 1, 20, 35, 25);
      generator_last_level = level;
      if (level == 2) bus::register_write(ADDR_CHIP_ID, {28'(rnd64()), reg_chip + 4'd1 + 4'(urand(15))});
      if (level == 3) begin
        bus::register_check(0);
        bus::register_check(1);
        bus::register_check(2);
      end
      wait_levels(level + 1, 30000);
      if (level + 2 < levels) stimulus::plan_random(level + 2);
      random_rates();
    end
    wait_idle(30000);
    bus::check_registers();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] unmapped [$] = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [$] = '{ADDR_ID, ADDR_STATUS, ADDR_FRONTIER, ADDR_LEVEL};
    flit_t       flit;
    set_rates(100, 100, 100, 100);

    // reset values
    bus::check_registers();

    // read-write registers and their widths
    bus::register_write(ADDR_CHIP_ID, 32'hFFFF_FFFF);
    bus::register_write(ADDR_DENSE, 32'hFFFF_FFFF);
    bus::register_write(ADDR_SPARSE, 32'h1234_5678);
    bus::check_registers();
    bus::register_write(ADDR_CHIP_ID, 32'h5A5A_5A5A);
    bus::register_write(ADDR_DENSE, 32'h0000_0000);
    bus::register_write(ADDR_SPARSE, 32'h8000_0001);
    bus::check_registers();
    bus::register_write(ADDR_CHIP_ID | 12'h003, 32'h0000_0009);
    bus::register_read(ADDR_DENSE | 12'h002, data);
    if (data != {12'b0, reg_dense}) fail($sformatf("read of THRESHOLD_DENSE with byte offset gave %h", data));
    bus::check_registers();

    // read-only and unmapped offsets
    foreach (read_only[k]) bus::register_write(read_only[k], 32'(rnd64()));
    foreach (unmapped[k]) begin
      bus::register_write(unmapped[k], 32'(rnd64()));
      bus::register_read(unmapped[k], data);
    end
    bus::check_registers();

    // counters set by traffic, then cleared by any write
    stimulus::plan_start(0);
    for (int source = 0; source < SOURCES; source++) stimulus::plan_sparse(0, source, 6);
    stimulus::plan_misplaced(0, 6);
    stimulus::plan_misplaced(0, 12);
    stimulus::plan_finish(0);
    stimulus::plan_push(0, 1);
    stimulus::insert_after_last(0, 4, 1);
    stimulus::insert_after_last(0, 11, 1);
    stimulus::insert_after_last(0, 13, 0);
    wait_idle(4000);
    bus::check_registers();
    bus::register_write(ADDR_MISPLACED, 32'h0);
    bus::register_write(ADDR_DUPLICATE, 32'hFFFF_FFFF);
    bus::check_registers();

    // MISPLACED_COUNT saturates
    // The first flit is marked last. Source 3 is then in the mask of frontier 1,
    // so the merge drops the others in one cycle each instead of running the
    // four phases of a sparse flit, and the port still counts every message.
    for (int n = 0; n < 4100; n++) begin
      flit = stimulus::blank_flit(1, 3, 1);
      flit.last = n == 0;
      for (int m = 0; m < MESSAGES; m++) flit.data[32*m +: 32] = stimulus::valid_message(stimulus::make_vertex(3, urand(64), (m / 2 + 1) % SLICES, urand(64)));
      stimulus::push_flit(1, flit);
    end
    wait_idle(40000);
    bus::check_registers();
    bus::register_write(ADDR_MISPLACED, 32'h1);
    bus::check_registers();

    // CHIP_ID against the forward rule
    for (int k = 0; k < 4; k++) begin
      bus::register_write(ADDR_CHIP_ID, 32'(k == 0 ? 15 : urand(16)));
      for (int source = 0; source < SOURCES; source++) begin
        flit = stimulus::blank_flit(1, source, 1);
        flit.data = stimulus::junk_messages();
        stimulus::push_flit(1, flit);
      end
      wait_idle(2000);
    end

    // CHIP_ID written while flits stream
    for (int n = 0; n < 400; n++) begin
      flit = stimulus::blank_flit(1, n % SOURCES, 1);
      flit.data = stimulus::junk_messages();
      stimulus::push_flit(1, flit);
    end
    wait_cycles(40);
    bus::register_write(ADDR_CHIP_ID, 32'(reg_chip + 4'd5));
    wait_idle(4000);
    bus::check_registers();
  endtask

  // ==========================================================================
  // Runs: resets
  // ==========================================================================

  // Traffic of two levels to interrupt
  task automatic start_traffic();
    random_rates();
    generator_packed = 0;
    slot_random      = 1;
    stimulus::plan_random(0);
    stimulus::plan_random(1);
    stimulus::add_children(0, 30, 1, 12, 40, 0);
    stimulus::add_children(1, 30, 1, 12, 40, 0);
    generator_last_level = 1;
  endtask

  // APB accesses from the first cycle after rst_n rises; errors only in the first three apb_clk cycles
  task automatic apb_after_core_reset(realtime released, bit immediate);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    realtime     start;
    for (int k = 0; k < 8; k++) begin
      start = $realtime;
      bus::apb_access(0, ADDR_ID, 32'(rnd64()), immediate && k == 0, data, error, aborted);
      if (aborted) fail("APB read after rst_n abandoned");
      else if (!error && data != ID_VALUE) fail($sformatf("ID read %h after rst_n", data));
      else if (error && start - released > APB_ERROR_WINDOW * APB_PERIOD_NS)
        fail($sformatf("APB read %0.1f ns after rst_n rose ended with apb_slverr", start - released));
      if (!error) break;
    end
  endtask

  task automatic core_reset_with_offers(input int cycles, input bit check_apb, output realtime released);
    logic [VERTEX_WIDTH-1:0] stale [$];
    stale = hits[0];
    core_reset_assert();
    repeat (8) @(negedge clk);
    stimulus::offer_after_reset(stale);
    repeat (cycles - 8) @(negedge clk);
    rst_n    = 1;
    released = $realtime;
    if (check_apb) begin
      @(negedge apb_clk);
      apb_after_core_reset(released, 1);
    end
  endtask

  task automatic finish_levels_after_reset();
    stimulus::add_children(0, 30, 1, 8, 40, 0);
    generator_last_level = 0;
    wait_levels(1, 8000);
    wait_idle(8000);
    bus::check_registers();
  endtask

  // Core reset at an offset into an APB transfer; the register ends at its reset value
  task automatic sweep_core_reset(bit write, int offset);
    logic [31:0] data;
    logic [31:0] value = 32'(rnd64());
    bit          error;
    bit          aborted;
    realtime     released;
    fork
      bus::apb_access(write, write ? ADDR_DENSE : ADDR_ID, value, 0, data, error, aborted);
      begin
        while (!apb_busy) @(negedge clk);
        repeat (offset) @(negedge clk);
        core_reset_assert();
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n    = 1;
        released = $realtime;
      end
    join
    if (aborted) fail("APB access abandoned by rst_n");
    if (!write && !error && data != ID_VALUE) fail($sformatf("ID read %h across rst_n", data));
    repeat (APB_ERROR_WINDOW + 1) @(negedge apb_clk);
    bus::register_check(2);
    bus::register_check(0, 1);
  endtask

  // After a reset, two frontiers of one root vertex each, and level by level
  // a probe into every word of every SRAM of the level's parity, at a random
  // bit. A word that the reset sweep missed gives a false parent.
  task automatic root_phase();
    logic [VERTEX_WIDTH-1:0] root;
    logic [VERTEX_WIDTH-1:0] roots [$];
    logic [VERTEX_WIDTH-1:0] probes [$];
    int                      frontier;
    longint                  start;
    set_rates(100, 100, 100, 100);
    generator_packed = 1;
    generator_active = SLOTS;
    slot_random      = 1;
    for (int step = 0; step < 2; step++) begin
      frontier = levels_ended;
      root     = VERTEX_WIDTH'(rnd64());
      roots    = '{root};
      stimulus::plan_start(frontier);
      stimulus::plan_vertices(frontier, root[18:15], roots);
      stimulus::plan_finish(frontier);
      stimulus::plan_push(frontier, 1);
      wait_done(4000);
      probes = '{root};
      for (int address = 0; address < 256; address++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          for (int slice = 0; slice < SLICES; slice++)
            probes.push_back({BANK_WIDTH'(bank), ADDR_WIDTH'(address), SLICE_WIDTH'(slice), 6'(rnd64())});
        end
      end
      stimulus::add_check_children(frontier, probes);
      start = cycle;
      generator_last_level = frontier;
      wait_levels(frontier + 1, 20000);
      $display("  root frontier %0d: level probed in %0d cycles", frontier, cycle - start);
    end
    wait_idle(8000);
    if (results_checked == 0) fail("bench: no result checked after the reset");
  endtask

  // Both images filled with dense frontiers, then rst_n while the level probes
  task automatic core_reset_full_images();
    int level  = levels_ended;
    int waited = 0;
    set_rates(100, 100, 100, 100);
    generator_packed = 0;
    generator_active = 16;
    lane_fill        = 70;
    for (int frontier = level; frontier < level + 2; frontier++) begin
      stimulus::plan_start(frontier);
      for (int source = 0; source < SOURCES; source++) stimulus::plan_dense(frontier, source, 8, 1);
      stimulus::plan_finish(frontier);
      stimulus::plan_push(frontier, 1);
    end
    stimulus::add_children(level, 400, 1, 8, 50, 0);
    while (!frontier_complete(level) || !frontier_complete(level + 1)) begin
      @(negedge clk);
      if (++waited > 8000) timeout("two complete frontiers before rst_n");
    end
    wait_cycles(20);
    core_reset(CORE_RESET_CYCLES);
    repeat (APB_ERROR_WINDOW + 1) @(negedge apb_clk);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    realtime     released;

    // power-up content of the SRAMs swept
    root_phase();

    // rst_n alone in mid-traffic, at its minimum length
    bus::register_write(ADDR_CHIP_ID, 32'd3);
    bus::register_write(ADDR_DENSE, 32'd100);
    bus::register_write(ADDR_SPARSE, 32'd50);
    start_traffic();
    wait_cycles(150 + urand(200));
    set_rates(100, 100, 100, 100);
    core_reset_with_offers(CORE_RESET_CYCLES, 1, released);
    finish_levels_after_reset();

    // APB accesses while the core is held in reset
    start_traffic();
    wait_cycles(100 + urand(100));
    core_reset_assert();
    repeat (APB_ERROR_WINDOW + 1) @(negedge apb_clk);
    bus::apb_access(0, ADDR_ID, 32'h0, 0, data, error, aborted);
    if (!error || data != '0) fail($sformatf("ID read during rst_n: apb_slverr %0d data %h", error, data));
    bus::apb_access(1, ADDR_CHIP_ID, 32'h9, 0, data, error, aborted);
    if (!error) fail("CHIP_ID write during rst_n ended without apb_slverr");
    repeat (200) @(negedge clk);
    rst_n = 1;
    repeat (APB_ERROR_WINDOW + 1) @(negedge apb_clk);
    bus::check_registers();

    // rst_n at every core cycle of an APB write and read
    for (int offset = 0; offset < 48; offset++) sweep_core_reset(1, offset);
    for (int offset = 0; offset < 48; offset += 4) sweep_core_reset(0, offset);

    // rst_n during an APB write in mid-traffic
    start_traffic();
    wait_cycles(100);
    fork
      bus::apb_access(1, ADDR_SPARSE, 32'h777, 0, data, error, aborted);
      begin
        wait_cycles(20);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    if (aborted) fail("APB write abandoned by rst_n");
    repeat (APB_ERROR_WINDOW + 1) @(negedge apb_clk);
    set_rates(100, 100, 100, 100);
    stimulus::offer_after_reset(hits[0]);
    finish_levels_after_reset();

    // rst_n with both images full, then one root vertex
    core_reset_full_images();
    root_phase();
    bus::check_registers();
  endtask

  // Read just after apb_reset_n; a failure is reported, and the read repeated to go on
  task automatic read_after_apb_reset(input logic [11:0] address, input bit immediate, output logic [31:0] data);
    bit error;
    bit aborted;
    bus::apb_access(0, address, 32'h0, immediate, data, error, aborted);
    if (aborted) fail($sformatf("read of %h in the %0s cycle after apb_reset_n ended without apb_ready", address,
                                immediate ? "first" : "second"));
    // An error is allowed while the APB side has not yet seen the core out of reset
    if (aborted || error) begin
      repeat (APB_ERROR_WINDOW + 1) @(negedge apb_clk);
      bus::apb_access(0, address, 32'h0, 0, data, error, aborted);
      if (aborted || error) fail($sformatf("read of %h after the error window of apb_reset_n failed", address));
    end
  endtask

  // APB reset at an offset into an access; a write may land or not, and nothing else moves
  task automatic sweep_apb_reset(bit write, int offset);
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] value = 32'(rnd64() & 32'h000F_FFFF);
    logic [19:0] previous = reg_dense;
    bit          first_error;
    bit          first_aborted;
    fork
      bus::apb_access(write, write ? ADDR_DENSE : ADDR_ID, value, 0, first_data, first_error, first_aborted);
      begin
        while (!apb_busy) @(negedge apb_clk);
        repeat (offset) @(negedge apb_clk);
        apb_reset(APB_RESET_CYCLES);
        read_after_apb_reset(ADDR_DENSE, 1, data);
        if (data[19:0] != previous && !(write && data[19:0] == value[19:0]))
          fail($sformatf("THRESHOLD_DENSE %h after an abandoned write, expected %h or %h", data, previous, value));
        else reg_dense = data[19:0];
      end
    join
    bus::register_check(2);
    bus::register_check(0, 1);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    bus::register_write(ADDR_CHIP_ID, 32'd6);
    bus::register_write(ADDR_DENSE, 32'd300);
    bus::register_write(ADDR_SPARSE, 32'd40);

    // apb_reset_n alone in mid-traffic, then an access in its first cycle after
    start_traffic();
    wait_cycles(150 + urand(200));
    apb_reset(APB_RESET_CYCLES);
    read_after_apb_reset(ADDR_CHIP_ID, 1, data);
    if (data != 32'd6) fail($sformatf("CHIP_ID read %h after apb_reset_n", data));
    wait_levels(2, 20000);
    wait_idle(20000);
    bus::check_registers();

    // apb_reset_n at every apb_clk cycle of a write and a read
    for (int offset = 0; offset < 7; offset++) begin
      sweep_apb_reset(1, offset);
      sweep_apb_reset(0, offset);
    end

    // a CHIP_ID write abandoned while flits stream
    for (int n = 0; n < 300; n++) begin
      flit_t flit = stimulus::blank_flit(3, n % SOURCES, 1);
      flit.data = stimulus::junk_messages();
      stimulus::push_flit(1, flit);
    end
    for (int offset = 0; offset < 4; offset++) begin
      chip_next    = reg_chip + 4'd3;
      chip_pending = 1;
      fork
        bus::apb_access(1, ADDR_CHIP_ID, {28'h0, chip_next}, 0, data, error, aborted);
        begin
          while (!apb_busy) @(negedge apb_clk);
          repeat (offset) @(negedge apb_clk);
          apb_reset(APB_RESET_CYCLES);
        end
      join
      read_after_apb_reset(ADDR_CHIP_ID, 0, data);
      if (data[3:0] != reg_chip && data[3:0] != chip_next) fail($sformatf("CHIP_ID %h after an abandoned write", data));
      reg_chip     = data[3:0];
      chip_pending = 0;
    end
    wait_idle(8000);
    bus::check_registers();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    realtime     released;

    // both resets in mid-traffic, each at its minimum length
    for (int round = 0; round < 2; round++) begin
      bus::register_write(ADDR_CHIP_ID, 32'(urand(16)));
      bus::register_write(ADDR_DENSE, 32'(urand(1000)));
      start_traffic();
      wait_cycles(100 + urand(300));
      set_rates(100, 100, 100, 100);
      fork
        core_reset_with_offers(CORE_RESET_CYCLES, 0, released);
        apb_reset(APB_RESET_CYCLES);
      join
      apb_after_core_reset(released, 1);
      finish_levels_after_reset();
    end

    // both resets at an offset into an APB write
    for (int offset = 0; offset < 6; offset++) begin
      fork
        bus::apb_access(1, ADDR_DENSE, 32'(rnd64()), 0, data, error, aborted);
        begin
          while (!apb_busy) @(negedge apb_clk);
          repeat (offset) @(negedge apb_clk);
          fork
            core_reset(CORE_RESET_CYCLES);
            apb_reset(APB_RESET_CYCLES);
          join
          released = $realtime;
        end
      join
      apb_after_core_reset(released, 0);
      repeat (APB_ERROR_WINDOW + 1) @(negedge apb_clk);
      bus::check_registers();
    end

    start_traffic();
    wait_levels(2, 20000);
    wait_idle(20000);
    bus::check_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    longint unsigned name_hash = 0;

    $assertoff;
    design_checks_on = 0;
    cycle            = 0;
    errors           = 0;
    clk              = 0;
    apb_clk          = 0;
    rst_n            = 0;
    apb_reset_n      = 0;
    scan_en          = 0;
    scan_in          = '0;
    tx_ready         = 0;
    parent_ready     = 0;
    rx_valid         = 0;
    probe_valid      = 0;
    apb_sel          = 0;
    apb_enable       = 0;
    apb_busy         = 0;
    apb_low_edges    = 0;
    apb_known        = 0;
    checks_armed     = 0;
    core_known       = 0;
    reset_low_edges  = 0;
    reset_high_edges = 0;
    drivers_on       = 0;
    core_epoch       = 0;
    lanes_accepted   = 0;
    bundles_accepted = 0;
    children_started = 0;
    bundles_refused  = 0;
    bundles_idle     = 0;
    slots_exhausted  = 0;
    refused_run      = 0;
    refused_longest  = 0;
    flits_accepted   = 0;
    stamp_rx         = 0;
    stamp_probe      = 0;
    stamp_tx_rise    = 0;
    stamp_parent_rise = 0;
    stamp_probes_busy = 0;
    for (int s = 0; s < SLOTS; s++) begin
      stamp_kill_slots[s]  = 0;
      stamp_kill_closed[s] = 0;
    end
    generator_active    = 8;
    generator_packed    = 0;
    generator_whole     = 0;
    generator_fill      = 0;
    generator_alternate = 0;
    slot_random         = 1;
    lane_fill           = 70;
    empty_rate          = 0;
    set_rates(100, 100, 100, 100);

    if (!$value$plusargs("test=%s", test_name))     test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))          seed      = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    for (int k = 0; k < test_name.len(); k++) name_hash = name_hash * 131 + test_name[k];
    dice       = new(64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03) ^ name_hash);
    clock_half = period_ns / 2.0;
    reset_traffic();

    fork
      forever #(clock_half) clk = ~clk;
      begin
        #(urand(10000) * 0.001);
        forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
      end
      begin
        #(400000.0);
        fail("watchdog");
        finish_run();
      end
    join_none

    random_start();
    case (test_name)
      "workload":   test_workload();
      "spread":     test_spread();
      "latency":    test_latency();
      "sparse":     test_sparse();
      "levels":     test_levels();
      "slots":      test_slots();
      "protocol":   test_protocol();
      "random":     test_random();
      "apb":        test_apb();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      default:      fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
