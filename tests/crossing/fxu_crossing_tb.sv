// ----------------------------------------------------------------------------
// fxu_crossing_tb.sv
// Register crossing under resets of either clock domain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fxu_crossing_tb;

  import fxu_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real         CLK_PERIOD_NS     = 0.888;
  localparam real         APB_PERIOD_NS     = 10.0;
  localparam int          CORE_RESET_CYCLES = 40;
  localparam int          APB_RESET_CYCLES  = 4;
  localparam int          ERROR_WINDOW      = 3;
  localparam real         SEEN_IN_RESET_NS  = 40.0;
  localparam real         LAUNCH_MARGIN_NS  = 5.0;
  localparam int          LEAD_CYCLES       = 4;
  localparam int          ACCESS_TIMEOUT    = 64;
  localparam int          MAX_ERRORS        = 20;
  localparam int          PHASES            = 7;
  localparam int          MIN_PER_PHASE     = 3;

  localparam logic [31:0] ID_VALUE          = 32'h4658_0001;
  localparam int          WORD_ID           = 0;
  localparam int          WORD_CHIP_ID      = 1;
  localparam int          WORD_DENSE        = 2;
  localparam int          WORD_SPARSE       = 3;
  localparam int          WORD_LEVEL        = 6;
  localparam int          WORD_UNMAPPED     = 9;

  typedef enum int {OKAY, ERROR, ABANDONED, HUNG} outcome_t;
  typedef enum int {CORE, APB, BOTH} kind_t;

  typedef struct {
    bit          write;
    int          word;
    logic [31:0] data;
    outcome_t    outcome;
    logic [31:0] read_data;
    realtime     start;
    realtime     finish;
    bit          started;
  } access_t;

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
  // Run control and random numbers
  // ==========================================================================

  int              seed;
  int              trials;
  int              errors;
  int              trial_number;
  longint unsigned state;

  function automatic longint unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int urand(int range);
    return range <= 1 ? 0 : int'(next_random() % 64'(range));
  endfunction

  function automatic bit chance(int percent);
    return urand(100) < percent;
  endfunction

  string trial_text;
  int    reported_trial;

  function automatic void fail(string message);
    errors++;
    if (reported_trial != trial_number) $display("  trial %0d: %0s", trial_number, trial_text);
    reported_trial = trial_number;
    $display("CROSSING FAIL trial %0d (%0t): %s", trial_number, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("CROSSING FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      CORE:    return "core";
      APB:     return "apb";
      default: return "both";
    endcase
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  logic [31:0] known [4];

  function automatic logic [31:0] field_mask(int word);
    case (word)
      WORD_CHIP_ID: return 32'h0000_000F;
      WORD_DENSE:   return 32'h000F_FFFF;
      WORD_SPARSE:  return 32'h000F_FFFF;
      default:      return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int word);
    case (word)
      WORD_ID:     return ID_VALUE;
      WORD_DENSE:  return 32'h0000_8000;
      WORD_SPARSE: return 32'h0000_1000;
      default:     return 32'h0;
    endcase
  endfunction

  function automatic bit read_write(int word);
    return word == WORD_CHIP_ID || word == WORD_DENSE || word == WORD_SPARSE;
  endfunction

  function automatic bit error_expected(bit write, int word);
    if (word >= WORD_UNMAPPED) return 1;
    return write && !read_write(word);
  endfunction

  function automatic int random_word();
    int pick = urand(10);
    if (pick < 6) return WORD_CHIP_ID + urand(3);
    if (pick < 8) return WORD_ID;
    if (pick < 9) return WORD_LEVEL;
    return WORD_UNMAPPED + urand(4);
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  function automatic void bus_idle();
    apb_sel    = 0;
    apb_enable = 0;
    apb_write  = next_random() & 1;
    apb_addr   = 12'(next_random());
    apb_wdata  = 32'(next_random());
  endfunction

  // Starts at a falling edge of apb_clk. An access is abandoned, as a bridge
  // in reset would, once apb_reset_n is seen low at a rising edge.
  task automatic access(inout access_t item);
    int waited = 0;
    item.started   = 1;
    item.read_data = '0;
    item.start     = $realtime;
    apb_sel        = 1;
    apb_enable     = 0;
    apb_write      = item.write;
    apb_addr       = 12'(item.word * 4) | 12'(urand(4));
    apb_wdata      = item.data;
    @(posedge apb_clk);
    if (!apb_reset_n) begin
      item.outcome = ABANDONED;
    end else begin
      @(negedge apb_clk);
      apb_enable = 1;
      forever begin
        @(posedge apb_clk);
        if (!apb_reset_n) begin
          item.outcome = ABANDONED;
          break;
        end
        if (apb_ready) begin
          item.outcome   = apb_slverr ? ERROR : OKAY;
          item.read_data = apb_rdata;
          break;
        end
        if (++waited >= ACCESS_TIMEOUT) begin
          item.outcome = HUNG;
          break;
        end
      end
    end
    item.finish = $realtime;
    @(negedge apb_clk);
    bus_idle();
  endtask

  function automatic access_t new_access(bit write, int word);
    access_t item;
    item.write   = write;
    item.word    = word;
    item.data    = 32'(next_random());
    item.outcome = HUNG;
    item.started = 0;
    item.start   = 0;
    item.finish  = 0;
    return item;
  endfunction

  function automatic string access_text(access_t item);
    return $sformatf("%0s of word %0d (data %h) from %0.3f to %0.3f ns: %0s, read %h",
                     item.write ? "write" : "read", item.word, item.data, item.start, item.finish,
                     item.outcome.name(), item.read_data);
  endfunction

  // Checks that hold for every access, whatever the resets did
  function automatic void check_common(access_t item);
    if (item.outcome == HUNG) fail({"access hung: ", access_text(item)});
    if (item.outcome == ERROR && item.read_data != '0) fail({"read data with apb_slverr: ", access_text(item)});
    if (item.outcome == OKAY && error_expected(item.write, item.word))
      fail({"access to a read-only or unmapped word ended without apb_slverr: ", access_text(item)});
    if (item.outcome == OKAY && !item.write && !read_write(item.word) && item.read_data != reset_value(item.word))
      fail({"constant register read wrong: ", access_text(item)});
  endfunction

  // An access on a settled unit: it must complete, and reads give the known value
  task automatic settled_access(bit write, int word);
    access_t item = new_access(write, word);
    access(item);
    check_common(item);
    if (item.outcome == ERROR && !error_expected(write, word)) fail({"access failed on a settled unit: ", access_text(item)});
    if (item.outcome == ABANDONED) fail({"access abandoned on a settled unit: ", access_text(item)});
    if (item.outcome != OKAY || !read_write(word)) return;
    if (write) begin
      known[word] = item.data & field_mask(word);
    end else if (item.read_data != known[word]) begin
      fail($sformatf("word %0d read %h, expected %h", word, item.read_data, known[word]));
      known[word] = item.read_data;
    end
  endtask

  task automatic check_all_registers();
    for (int word = WORD_ID; word <= WORD_SPARSE; word++) settled_access(0, word);
    settled_access(0, WORD_LEVEL);
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int apb_reset_edges;

  always @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 2 && apb_ready) fail("apb_ready high during apb_reset_n");
    end else begin
      apb_reset_edges = 0;
      if (apb_ready && !(apb_sel && apb_enable)) fail("apb_ready high outside an access phase");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime core_fall;
  realtime core_rise;
  realtime apb_fall;
  realtime apb_rise;

  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n     = 0;
    core_fall = $realtime;
    repeat (cycles) @(negedge clk);
    rst_n     = 1;
    core_rise = $realtime;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(negedge apb_clk);
    apb_reset_n = 0;
    apb_fall    = $realtime;
    repeat (cycles) @(negedge apb_clk);
    apb_reset_n = 1;
    apb_rise    = $realtime;
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  int covered [3][PHASES];

  // Phase of an access in which a reset is asserted: before it, its setup
  // cycle, access cycles 1 to 4, and after it
  function automatic int phase_of(realtime moment, access_t item);
    real cycles = (moment - item.start) / APB_PERIOD_NS;
    if (!item.started || moment > item.finish) return PHASES - 1;
    if (cycles < 0.0) return 0;
    if (cycles >= real'(PHASES - 2)) return PHASES - 2;
    return int'($floor(cycles)) + 1;
  endfunction

  // Order of an access against rst_n, by the rising edge of apb_clk that
  // launches its request. A request launched before the core reset is
  // executed before it or not at all, and one launched after it only once
  // the APB side has seen the reset end. Between the two either may hold.
  typedef enum int {BEFORE, AROUND, AFTER} order_t;

  function automatic order_t order_of(access_t item);
    realtime launch = item.start + APB_PERIOD_NS / 2.0;
    if (launch <= core_fall - LAUNCH_MARGIN_NS) return BEFORE;
    if (launch >= core_fall + LAUNCH_MARGIN_NS) return AFTER;
    return AROUND;
  endfunction

  // Values a read-write word may hold once the trial's resets and access
  // are over. A write in flight when rst_n falls may complete, but the reset
  // clears it.
  function automatic void expected_after(input kind_t kind, input access_t target, input int word,
                                         output logic [31:0] value, output logic [31:0] other, output bit either);
    bit          core_reset = kind != APB;
    bit          writes     = target.write && target.word == word;
    logic [31:0] written    = target.data & field_mask(word);
    order_t      order      = order_of(target);
    either = 0;
    other  = '0;
    value  = core_reset ? reset_value(word) : known[word];
    if (!writes) return;
    if (!core_reset) begin
      if (target.outcome == OKAY) value = written;
      else if (target.outcome == ABANDONED && written != value) {either, other} = {1'b1, written};
    end else if (target.outcome == OKAY) begin
      if (order == AFTER) value = written;
      else if (order == AROUND && written != value) {either, other} = {1'b1, written};
    end
  endfunction

  task automatic trial();
    kind_t       kind          = kind_t'(urand(3));
    bit          long_reset    = chance(30);
    int          core_cycles   = CORE_RESET_CYCLES + (long_reset ? urand(240) : 0);
    int          apb_cycles    = APB_RESET_CYCLES + (long_reset ? urand(24) : 0);
    int          phase         = urand(PHASES);
    realtime     offset        = phase == 0          ? real'(urand(40000)) / 1000.0 - 40.0 :
                                 phase == PHASES - 1 ? real'(urand(50000)) / 1000.0 + 75.0 :
                                                       real'(urand(8000)) / 1000.0 + 10.0 * real'(phase - 1);
    realtime     both_skew     = real'(urand(10000)) / 1000.0;
    realtime     last_rise;
    access_t     target;
    access_t     late;
    logic [31:0] value;
    logic [31:0] other;
    bit          either;
    bit          core_reset;
    bit          apb_reset;
    int          word;
    int          late_cycles;

    // half of the resets near the launch of the access, the others spread
    // over its phases
    if (chance(50)) offset = real'(urand(45000)) / 1000.0 - 30.0;

    // random parity of both toggles
    repeat (urand(3)) settled_access(chance(50), WORD_CHIP_ID + urand(3));

    target     = new_access(chance(60), random_word());
    core_reset = kind != APB;
    apb_reset  = kind != CORE;
    core_fall  = 0;
    core_rise  = 0;
    apb_fall   = 0;
    apb_rise   = 0;

    @(negedge apb_clk);
    fork
      begin
        repeat (LEAD_CYCLES) @(negedge apb_clk);
        access(target);
      end
      begin
        #(LEAD_CYCLES * APB_PERIOD_NS + offset);
        case (kind)
          CORE: pulse_core_reset(core_cycles);
          APB:  pulse_apb_reset(apb_cycles);
          BOTH: fork
                  pulse_core_reset(core_cycles);
                  begin
                    #(both_skew);
                    pulse_apb_reset(apb_cycles);
                  end
                join
        endcase
      end
    join

    trial_text = $sformatf("%0s reset, rst_n %0.3f to %0.3f ns, apb_reset_n %0.3f to %0.3f ns; %0s",
                           kind_name(kind), core_fall, core_rise, apb_fall, apb_rise, access_text(target));
    if (core_reset) covered[kind][phase_of(core_fall, target)]++;
    else            covered[kind][phase_of(apb_fall, target)]++;

    // the target access
    check_common(target);
    if (target.outcome == ABANDONED && !(apb_reset && target.finish >= apb_fall))
      fail({"access abandoned without apb_reset_n: ", access_text(target)});
    if (core_reset && target.start >= core_fall + SEEN_IN_RESET_NS && target.start <= core_rise - APB_PERIOD_NS &&
        target.outcome != ERROR && target.outcome != ABANDONED)
      fail({"access during rst_n ended without apb_slverr: ", access_text(target)});
    if (target.outcome == OKAY && !target.write && read_write(target.word)) begin
      value = core_reset && order_of(target) == AFTER ? reset_value(target.word) : known[target.word];
      other = core_reset && order_of(target) == AROUND ? reset_value(target.word) : value;
      if (target.read_data != value && target.read_data != other)
        fail($sformatf("%0s, expected %h", access_text(target), value));
    end
    for (int k = WORD_CHIP_ID; k <= WORD_SPARSE; k++) begin
      expected_after(kind, target, k, value, other, either);
      known[k] = value;
      if (either && k == target.word) begin
        // a write that may have landed or not is read back first
        access_t probe = new_access(0, k);
        repeat (ERROR_WINDOW + 2) @(negedge apb_clk);
        access(probe);
        check_common(probe);
        if (probe.outcome != OKAY) fail({"read after a write cut by a reset failed: ", access_text(probe)});
        else if (probe.read_data != value && probe.read_data != other)
          fail($sformatf("word %0d read %h after a write cut by a reset, expected %h or %h", k, probe.read_data, value, other));
        else known[k] = probe.read_data;
      end
    end

    // an access soon after the last release, perhaps inside the error window
    last_rise   = core_rise > apb_rise ? core_rise : apb_rise;
    late_cycles = urand(2 * ERROR_WINDOW + 2);
    repeat (late_cycles) @(negedge apb_clk);
    word = random_word();
    late = new_access(chance(60), word);
    access(late);
    check_common(late);
    if (late.outcome == ABANDONED) fail({"access abandoned without a reset: ", access_text(late)});
    if (late.outcome == ERROR && !error_expected(late.write, word) &&
        !(core_reset && late.start - core_rise <= ERROR_WINDOW * APB_PERIOD_NS) &&
        !(apb_reset && late.start - apb_rise <= ERROR_WINDOW * APB_PERIOD_NS))
      fail($sformatf("access %0.1f ns after the last reset ended with apb_slverr: %0s", late.start - last_rise,
                     access_text(late)));
    if (late.outcome == OKAY && read_write(word)) begin
      if (late.write) known[word] = late.data & field_mask(word);
      else if (late.read_data != known[word]) fail($sformatf("%0s, expected %h", access_text(late), known[word]));
    end

    // settled unit
    repeat (ERROR_WINDOW + 2) @(negedge apb_clk);
    check_all_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int missing = 0;

    if (!$value$plusargs("seed=%d", seed))     seed   = 1;
    if (!$value$plusargs("trials=%d", trials)) trials = 400;
    state            = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    errors           = 0;
    trial_number     = 0;
    reported_trial   = -1;
    trial_text       = "before the trials";
    apb_reset_edges  = 0;

    clk              = 0;
    apb_clk          = 0;
    rst_n            = 0;
    apb_reset_n      = 0;
    rx_valid         = 0;
    rx_data          = '0;
    rx_source        = '0;
    rx_index         = '0;
    rx_parity        = 0;
    rx_sparse        = 0;
    rx_last          = 0;
    tx_ready         = 1;
    probe_valid      = 0;
    probe_lane_valid = '0;
    probe_vertex     = '0;
    probe_slot       = '0;
    probe_child      = '0;
    probe_first      = '0;
    probe_last       = '0;
    probe_level_end  = 0;
    parent_ready     = 1;
    scan_en          = 0;
    scan_in          = '0;
    bus_idle();
    for (int k = 0; k < 4; k++) known[k] = reset_value(k);
    foreach (covered[kind, phase]) covered[kind][phase] = 0;

    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(real'(urand(10000)) / 1000.0);
        forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
      end
    join_none

    // both resets from time zero
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (APB_RESET_CYCLES + 1) @(negedge apb_clk);
        apb_reset_n = 1;
      end
    join
    repeat (ERROR_WINDOW + 2) @(negedge apb_clk);
    check_all_registers();

    for (trial_number = 1; trial_number <= trials; trial_number++) trial();
    trial_text = "all trials";

    $display("Trials by reset and phase of the access at assertion (before, setup, access 1 to 4, after):");
    for (int kind = 0; kind < 3; kind++) begin
      $display("  %-5s %4d %4d %4d %4d %4d %4d %4d", kind_name(kind), covered[kind][0], covered[kind][1],
               covered[kind][2], covered[kind][3], covered[kind][4], covered[kind][5], covered[kind][6]);
      for (int phase = 0; phase < PHASES; phase++) if (covered[kind][phase] < MIN_PER_PHASE) missing++;
    end
    if (trials >= 300 && missing > 0) fail($sformatf("%0d reset and phase pairs reached fewer than %0d times", missing, MIN_PER_PHASE));
    $display("Seed %0d: %0d trials, %0d errors", seed, trials, errors);
    if (errors == 0) $display("CROSSING PASS");
    else             $display("CROSSING FAIL %0d errors", errors);
    $finish;
  end

endmodule
