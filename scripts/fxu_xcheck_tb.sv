// ----------------------------------------------------------------------------
// fxu_xcheck_tb.sv
// Four-state reset and unknown-value check of fxu_top
// ----------------------------------------------------------------------------

// Given first on the command line, so every later file takes this timescale
`timescale 1ps/1ps

module fxu_xcheck_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // Kept local, because the elaborated netlist carries no package
  localparam int LANES         = 16;
  localparam int VERTEX_WIDTH  = 19;
  localparam int SLOT_WIDTH    = 6;
  localparam int SLOTS         = 64;
  localparam int RESULT_LANES  = 8;
  localparam int MESSAGES      = 16;
  localparam int SCAN_CHAINS   = 89;

  localparam int CLK_HALF      = 444;
  localparam int APB_HALF      = 5000;
  localparam int APB_PHASE     = 2500;

  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int RESET_PIPELINE    = 4;

  // Unknown samples printed for each checked output
  localparam int X_REPORT_LIMIT = 3;
  localparam int CHECKED        = 41;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                              clk;
  logic                              rst_n;
  logic                              rx_valid;
  logic                              rx_ready;
  logic [511:0]                      rx_data;
  logic [3:0]                        rx_source;
  logic [5:0]                        rx_index;
  logic                              rx_parity;
  logic                              rx_sparse;
  logic                              rx_last;
  logic                              tx_valid;
  logic                              tx_ready;
  logic [511:0]                      tx_data;
  logic [3:0]                        tx_source;
  logic [5:0]                        tx_index;
  logic                              tx_parity;
  logic                              tx_sparse;
  logic                              tx_last;
  logic                              probe_valid;
  logic                              probe_ready;
  logic [LANES-1:0]                  probe_lane_valid;
  logic [LANES*VERTEX_WIDTH-1:0]     probe_vertex;
  logic [LANES*SLOT_WIDTH-1:0]       probe_slot;
  logic [LANES*VERTEX_WIDTH-1:0]     probe_child;
  logic [LANES-1:0]                  probe_first;
  logic [LANES-1:0]                  probe_last;
  logic                              probe_level_end;
  logic                              probe_frontier_done;
  logic                              probe_mode_dense;
  logic [SLOTS-1:0]                  kill_slots;
  logic [SLOTS-1:0]                  kill_closed;
  logic [RESULT_LANES-1:0]           parent_valid;
  logic                              parent_ready;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_child;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_vertex;
  logic [RESULT_LANES-1:0]           parent_found;
  logic                              apb_clk;
  logic                              apb_reset_n;
  logic                              apb_sel;
  logic                              apb_enable;
  logic                              apb_write;
  logic [11:0]                       apb_addr;
  logic [31:0]                       apb_wdata;
  logic [31:0]                       apb_rdata;
  logic                              apb_ready;
  logic                              apb_slverr;
  logic                              scan_en;
  logic [SCAN_CHAINS-1:0]            scan_in;
  logic [SCAN_CHAINS-1:0]            scan_out;

  fxu_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rx_valid            (rx_valid),
    .rx_ready            (rx_ready),
    .rx_data             (rx_data),
    .rx_source           (rx_source),
    .rx_index            (rx_index),
    .rx_parity           (rx_parity),
    .rx_sparse           (rx_sparse),
    .rx_last             (rx_last),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .tx_data             (tx_data),
    .tx_source           (tx_source),
    .tx_index            (tx_index),
    .tx_parity           (tx_parity),
    .tx_sparse           (tx_sparse),
    .tx_last             (tx_last),
    .probe_valid         (probe_valid),
    .probe_ready         (probe_ready),
    .probe_lane_valid    (probe_lane_valid),
    .probe_vertex        (probe_vertex),
    .probe_slot          (probe_slot),
    .probe_child         (probe_child),
    .probe_first         (probe_first),
    .probe_last          (probe_last),
    .probe_level_end     (probe_level_end),
    .probe_frontier_done (probe_frontier_done),
    .probe_mode_dense    (probe_mode_dense),
    .kill_slots          (kill_slots),
    .kill_closed         (kill_closed),
    .parent_valid        (parent_valid),
    .parent_ready        (parent_ready),
    .parent_child        (parent_child),
    .parent_vertex       (parent_vertex),
    .parent_found        (parent_found),
    .apb_clk             (apb_clk),
    .apb_reset_n         (apb_reset_n),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_addr            (apb_addr),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #APB_PHASE;
    forever #APB_HALF apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================
  int  idle_cycles;
  int  drain_cycles;
  int  wait_limit;

  int  core_cycle;
  int  apb_cycle;
  bit  core_in_reset_checked;
  bit  core_checked;
  bit  apb_checked;
  bit  apb_configured;
  bit  traffic_done;
  bit  apb_done;

  int  x_events;
  int  x_samples [CHECKED];
  string x_names [CHECKED];
  int  failures;

  int  tx_beats;
  int  parent_beats;
  int  kill_pulses;
  int  close_pulses;
  int  done_cycles;
  int  apb_accesses;
  int  apb_errors;

  task automatic fail(input string reason);
    failures++;
    $display("XCHECK FAIL %0t %s", $time, reason);
  endtask

  // ==========================================================================
  // Idle inputs
  // ==========================================================================
  task automatic ring_idle();
    rx_valid  = 1'b0;
    rx_data   = '0;
    rx_source = '0;
    rx_index  = '0;
    rx_parity = 1'b0;
    rx_sparse = 1'b0;
    rx_last   = 1'b0;
  endtask

  // Fields of invalid probe lanes are free, so they are left unknown
  task automatic probe_idle();
    probe_valid      = 1'b0;
    probe_lane_valid = '0;
    probe_vertex     = 'x;
    probe_slot       = 'x;
    probe_child      = 'x;
    probe_first      = 'x;
    probe_last       = 'x;
    probe_level_end  = 1'b0;
  endtask

  task automatic apb_idle();
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  endtask

  initial begin
    rst_n        = 1'b0;
    apb_reset_n  = 1'b0;
    tx_ready     = 1'b1;
    parent_ready = 1'b1;
    scan_en      = 1'b0;
    scan_in      = '0;
    ring_idle();
    probe_idle();
    apb_idle();
  end

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("XCHECK INFO rst_n released at %0t after %0d clk cycles", $time, CORE_RESET_CYCLES);
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_reset_n = 1'b1;
    $display("XCHECK INFO apb_reset_n released at %0t after %0d apb_clk cycles", $time, APB_RESET_CYCLES);
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  function automatic bit unknown(input logic [511:0] value);
    return ^value === 1'bx;
  endfunction

  // Outputs are numbered: control outputs 0 to 9, tx_* fields 10 to 15,
  // parent lane fields from 16, and apb_rdata 40.
  task automatic report_x(input string window, input int id, input string name, input string value, input int cycle);
    x_events++;
    x_samples[id]++;
    x_names[id] = name;
    if (x_samples[id] <= X_REPORT_LIMIT) begin
      $display("XCHECK X %s %0t cycle %0d %s = %s", window, $time, cycle, name, value);
    end
  endtask

  task automatic check_control(input string window, input int id, input string name, input logic [63:0] value,
                               input int width, input int cycle);
    if (!unknown(value)) begin
      return;
    end
    if (width == 1) begin
      report_x(window, id, name, $sformatf("%b", value[0]), cycle);
    end else begin
      report_x(window, id, name, $sformatf("%h", value), cycle);
    end
  endtask

  // Bits 30 to 19 of every sparse message are free on rx_data and come out
  // unchanged on tx_data, and so does rx_index of a sparse flit.
  function automatic logic [511:0] sparse_free_bits();
    logic [511:0] mask;
    mask = '0;
    for (int m = 0; m < MESSAGES; m++) begin
      mask[32*m + 19 +: 12] = '1;
    end
    return mask;
  endfunction

  task automatic check_core(input string window);
    logic [511:0] data_seen;
    check_control(window, 0, "rx_ready", rx_ready, 1, core_cycle);
    check_control(window, 1, "tx_valid", tx_valid, 1, core_cycle);
    check_control(window, 2, "probe_ready", probe_ready, 1, core_cycle);
    check_control(window, 3, "probe_frontier_done", probe_frontier_done, 1, core_cycle);
    check_control(window, 4, "probe_mode_dense", probe_mode_dense, 1, core_cycle);
    check_control(window, 5, "kill_slots", kill_slots, 64, core_cycle);
    check_control(window, 6, "kill_closed", kill_closed, 64, core_cycle);
    check_control(window, 7, "parent_valid", parent_valid, 8, core_cycle);

    // Ring transmit
    if (tx_valid === 1'b1) begin
      data_seen = tx_data;
      if (tx_sparse === 1'b1) begin
        data_seen = tx_data & ~sparse_free_bits();
      end
      if (unknown(data_seen)) report_x(window, 10, "tx_data", $sformatf("%h", tx_data), core_cycle);
      if (unknown(tx_source)) report_x(window, 11, "tx_source", $sformatf("%h", tx_source), core_cycle);
      if (tx_sparse !== 1'b1 && unknown(tx_index)) report_x(window, 12, "tx_index", $sformatf("%h", tx_index), core_cycle);
      if (unknown(tx_parity)) report_x(window, 13, "tx_parity", $sformatf("%b", tx_parity), core_cycle);
      if (unknown(tx_sparse)) report_x(window, 14, "tx_sparse", $sformatf("%b", tx_sparse), core_cycle);
      if (unknown(tx_last)) report_x(window, 15, "tx_last", $sformatf("%b", tx_last), core_cycle);
    end

    // Parent results, lane by lane
    for (int lane = 0; lane < RESULT_LANES; lane++) begin
      if (parent_valid[lane] === 1'b1) begin
        if (unknown(parent_child[lane*VERTEX_WIDTH +: VERTEX_WIDTH]))
          report_x(window, 16 + 3*lane, $sformatf("parent_child lane %0d", lane),
                   $sformatf("%h", parent_child[lane*VERTEX_WIDTH +: VERTEX_WIDTH]), core_cycle);
        if (unknown(parent_vertex[lane*VERTEX_WIDTH +: VERTEX_WIDTH]))
          report_x(window, 17 + 3*lane, $sformatf("parent_vertex lane %0d", lane),
                   $sformatf("%h", parent_vertex[lane*VERTEX_WIDTH +: VERTEX_WIDTH]), core_cycle);
        if (unknown(parent_found[lane]))
          report_x(window, 18 + 3*lane, $sformatf("parent_found lane %0d", lane), $sformatf("%b", parent_found[lane]),
                   core_cycle);
      end
    end
  endtask

  task automatic check_apb();
    check_control("run", 8, "apb_ready", apb_ready, 1, apb_cycle);
    check_control("run", 9, "apb_slverr", apb_slverr, 1, apb_cycle);
    if (apb_ready === 1'b1 && unknown(apb_rdata)) begin
      report_x("run", 40, "apb_rdata", $sformatf("%h", apb_rdata), apb_cycle);
    end
  endtask

  // Coverage of the traffic, counted in the same samples
  task automatic count_core();
    if (tx_valid === 1'b1 && tx_ready === 1'b1) tx_beats++;
    if (|parent_valid === 1'b1 && parent_ready === 1'b1) parent_beats++;
    if (|kill_slots === 1'b1) kill_pulses++;
    if (|kill_closed === 1'b1) close_pulses++;
    if (probe_frontier_done === 1'b1) done_cycles++;
  endtask

  always @(posedge clk) begin
    core_cycle++;
  end

  always @(posedge apb_clk) begin
    apb_cycle++;
  end

  // Samples at the falling edge. The core's outputs settle at the fourth
  // rising edge of reset, after the reset pipeline.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && core_cycle >= RESET_PIPELINE) begin
      core_in_reset_checked = 1'b1;
      check_core("reset");
    end else if (rst_n === 1'b1) begin
      core_checked = 1'b1;
      check_core("run");
      count_core();
    end
  end

  always @(negedge apb_clk) begin
    if (apb_reset_n === 1'b1) begin
      apb_checked = 1'b1;
      check_apb();
    end
  end

  // ==========================================================================
  // APB accesses
  // ==========================================================================
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    waited = 0;
    @(negedge apb_clk);
    apb_sel   = 1'b1;
    apb_write = write;
    apb_addr  = address;
    apb_wdata = data;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    @(posedge apb_clk);
    while (apb_ready !== 1'b1 && waited < wait_limit) begin
      waited++;
      @(posedge apb_clk);
    end
    if (apb_ready !== 1'b1) begin
      fail($sformatf("APB access to %h saw no apb_ready in %0d cycles", address, wait_limit));
    end
    read_data = apb_rdata;
    error     = apb_slverr;
    apb_accesses++;
    if (error === 1'b1) apb_errors++;
    $display("XCHECK INFO APB %s %h data %h slverr %b after %0d wait states",
             write ? "write" : "read", address, write ? data : read_data, error, waited);
    @(negedge apb_clk);
    apb_idle();
  endtask

  initial begin : apb_traffic
    logic [31:0] data;
    logic        error;
    wait (apb_reset_n === 1'b1 && rst_n === 1'b1);
    repeat (4) @(posedge apb_clk);

    // Identifier, chip number and thresholds, then two accesses that fail
    apb_access(1'b0, 12'h000, '0, data, error);
    apb_access(1'b1, 12'h004, 32'h2, data, error);
    apb_access(1'b0, 12'h004, '0, data, error);
    apb_access(1'b1, 12'h008, 32'h40, data, error);
    apb_access(1'b1, 12'h000, 32'h1234, data, error);
    apb_access(1'b0, 12'h100, '0, data, error);
    apb_configured = 1'b1;

    wait (traffic_done);
    apb_access(1'b0, 12'h010, '0, data, error);
    apb_access(1'b0, 12'h014, '0, data, error);
    apb_access(1'b0, 12'h018, '0, data, error);
    apb_access(1'b0, 12'h01C, '0, data, error);
    apb_access(1'b0, 12'h020, '0, data, error);
    apb_done = 1'b1;
  end

  // ==========================================================================
  // Ring flits
  // ==========================================================================
  function automatic logic [31:0] message(input bit valid, input logic [18:0] vertex);
    logic [31:0] word;
    word        = {1'b0, 12'bx, vertex};
    word[31]    = valid;
    return word;
  endfunction

  function automatic logic [18:0] vertex_of(input int source, input int word, input int slice, input int bit_index);
    return 19'((source << 15) | (word << 9) | (slice << 6) | bit_index);
  endfunction

  task automatic send_flit(input int source, input logic [5:0] index, input bit sparse, input bit last,
                           input logic [511:0] data);
    int waited;
    waited = 0;
    @(negedge clk);
    rx_valid  = 1'b1;
    rx_data   = data;
    rx_source = 4'(source);
    rx_index  = sparse ? 6'bx : index;
    rx_parity = 1'b0;
    rx_sparse = sparse;
    rx_last   = last;
    @(posedge clk);
    while (rx_ready !== 1'b1 && waited < wait_limit) begin
      waited++;
      @(posedge clk);
    end
    if (rx_ready !== 1'b1) begin
      fail($sformatf("flit of source %0d not accepted in %0d cycles", source, wait_limit));
    end
    @(negedge clk);
    ring_idle();
  endtask

  function automatic logic [511:0] dense_data(input int source, input int index);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = {32'hF00F_3CC3 ^ 32'(source * 977), 32'h0FF0_A55A ^ 32'(index * 131 + word)};
    end
    return data;
  endfunction

  // Messages 2s and 2s + 1 go to slice s. Message 15 names slice 6, so the
  // hub drops it as misplaced.
  function automatic logic [511:0] sparse_data(input int source);
    logic [511:0] data;
    for (int slice = 0; slice < 8; slice++) begin
      data[64*slice +: 32]      = message(1'b1, vertex_of(source, 5, slice, slice + 7));
      data[64*slice + 32 +: 32] = message(1'b0, 19'd0);
    end
    data[32*15 +: 32] = message(1'b1, vertex_of(source, 9, 6, 1));
    return data;
  endfunction

  // ==========================================================================
  // Probe bundles
  // ==========================================================================
  logic [LANES-1:0]              bundle_valid;
  logic [LANES*VERTEX_WIDTH-1:0] bundle_vertex;
  logic [LANES*SLOT_WIDTH-1:0]   bundle_slot;
  logic [LANES*VERTEX_WIDTH-1:0] bundle_child;
  logic [LANES-1:0]              bundle_first;
  logic [LANES-1:0]              bundle_last;

  task automatic bundle_clear();
    bundle_valid  = '0;
    bundle_vertex = 'x;
    bundle_slot   = 'x;
    bundle_child  = 'x;
    bundle_first  = 'x;
    bundle_last   = 'x;
  endtask

  // probe_child is read on first lanes only, so other lanes leave it unknown
  task automatic bundle_lane(input int lane, input logic [18:0] vertex, input int slot,
                             input bit first, input bit last, input logic [18:0] child);
    bundle_valid[lane]                              = 1'b1;
    bundle_vertex[lane*VERTEX_WIDTH +: VERTEX_WIDTH] = vertex;
    bundle_slot[lane*SLOT_WIDTH +: SLOT_WIDTH]       = 6'(slot);
    bundle_first[lane]                              = first;
    bundle_last[lane]                               = last;
    bundle_child[lane*VERTEX_WIDTH +: VERTEX_WIDTH]  = first ? child : 19'bx;
  endtask

  task automatic send_bundle(input bit level_end);
    int waited;
    waited = 0;
    @(negedge clk);
    probe_valid      = 1'b1;
    probe_lane_valid = bundle_valid;
    probe_vertex     = bundle_vertex;
    probe_slot       = bundle_slot;
    probe_child      = bundle_child;
    probe_first      = bundle_first;
    probe_last       = bundle_last;
    probe_level_end  = level_end;
    @(posedge clk);
    while (probe_ready !== 1'b1 && waited < wait_limit) begin
      waited++;
      @(posedge clk);
    end
    if (probe_ready !== 1'b1) begin
      fail($sformatf("bundle not accepted in %0d cycles", wait_limit));
    end
    @(negedge clk);
    probe_idle();
  endtask

  // ==========================================================================
  // Core traffic
  // ==========================================================================
  initial begin : core_traffic
    int waited;

    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 300;
    if (!$value$plusargs("drain_cycles=%d", drain_cycles)) drain_cycles = 200;
    if (!$value$plusargs("wait_limit=%d", wait_limit)) wait_limit = 2000;
    $display("XCHECK INFO idle %0d cycles, drain %0d cycles, wait limit %0d cycles",
             idle_cycles, drain_cycles, wait_limit);

    wait (rst_n === 1'b1);
    repeat (idle_cycles) @(posedge clk);
    $display("XCHECK INFO idle period ended at %0t", $time);

    waited = 0;
    while (!apb_configured && waited < wait_limit) begin
      waited++;
      @(posedge clk);
    end
    if (!apb_configured) fail("APB configuration did not finish");

    // Frontier 0: one last flit from every source, with source 5 sending a
    // flit before its last and source 3 (downstream of chip 2) sparse
    for (int source = 0; source < 16; source++) begin
      if (source == 3) begin
        send_flit(source, 6'd0, 1'b1, 1'b1, sparse_data(source));
      end else if (source == 5) begin
        send_flit(source, 6'd1, 1'b0, 1'b0, dense_data(source, 1));
        send_flit(source, 6'd2, 1'b0, 1'b1, dense_data(source, 2));
      end else begin
        send_flit(source, 6'd0, 1'b0, 1'b1, dense_data(source, 0));
      end
    end
    $display("XCHECK INFO flits of frontier 0 accepted at %0t", $time);

    waited = 0;
    while (probe_frontier_done !== 1'b1 && waited < wait_limit) begin
      waited++;
      @(posedge clk);
    end
    if (probe_frontier_done !== 1'b1) begin
      fail($sformatf("probe_frontier_done not high within %0d cycles of the last flit", wait_limit));
    end
    $display("XCHECK INFO probe_frontier_done high at %0t", $time);

    // Single-probe children, a two-probe child within one bundle and one
    // across two bundles, in several slices
    bundle_clear();
    bundle_lane(0, vertex_of(0, 0, 0, 4), 0, 1'b1, 1'b1, 19'd100);
    bundle_lane(1, vertex_of(1, 0, 2, 9), 1, 1'b1, 1'b1, 19'd101);
    bundle_lane(2, vertex_of(7, 0, 3, 17), 2, 1'b1, 1'b0, 19'd102);
    bundle_lane(3, vertex_of(7, 0, 4, 33), 2, 1'b0, 1'b1, 19'd0);
    bundle_lane(4, vertex_of(3, 5, 2, 9), 3, 1'b1, 1'b1, 19'd103);
    bundle_lane(5, vertex_of(12, 0, 7, 60), 4, 1'b1, 1'b0, 19'd104);
    send_bundle(1'b0);

    bundle_clear();
    bundle_lane(0, vertex_of(9, 0, 5, 2), 4, 1'b0, 1'b1, 19'd0);
    bundle_lane(7, vertex_of(5, 2, 6, 40), 5, 1'b1, 1'b1, 19'd105);
    bundle_lane(15, vertex_of(14, 0, 1, 63), 6, 1'b1, 1'b1, 19'd106);
    send_bundle(1'b0);

    // Level end without probes
    bundle_clear();
    send_bundle(1'b1);
    $display("XCHECK INFO bundles accepted at %0t", $time);

    repeat (drain_cycles) @(posedge clk);
    traffic_done = 1'b1;

    waited = 0;
    while (!apb_done && waited < wait_limit) begin
      waited++;
      @(posedge clk);
    end
    if (!apb_done) fail("closing APB reads did not finish");
    repeat (8) @(posedge clk);

    // Summary
    $display("XCHECK COUNT core_cycles %0d", core_cycle);
    $display("XCHECK COUNT apb_cycles %0d", apb_cycle);
    $display("XCHECK COUNT tx_beats %0d", tx_beats);
    $display("XCHECK COUNT parent_beats %0d", parent_beats);
    $display("XCHECK COUNT kill_slots_pulses %0d", kill_pulses);
    $display("XCHECK COUNT kill_closed_pulses %0d", close_pulses);
    $display("XCHECK COUNT frontier_done_cycles %0d", done_cycles);
    $display("XCHECK COUNT apb_accesses %0d", apb_accesses);
    $display("XCHECK COUNT apb_errors %0d", apb_errors);
    $display("XCHECK COUNT x_events %0d", x_events);
    for (int id = 0; id < CHECKED; id++) begin
      if (x_samples[id] > 0) $display("XCHECK XTOTAL %0d %s", x_samples[id], x_names[id]);
    end

    if (!core_in_reset_checked || !core_checked || !apb_checked) fail("a check window was never entered");
    if (tx_beats == 0) fail("no flit left on tx_*");
    if (parent_beats == 0) fail("no result left on parent_*");
    if (close_pulses == 0) fail("kill_closed never pulsed");
    if (x_events > 0) fail($sformatf("%0d unknown samples on checked outputs", x_events));

    if (failures == 0) $display("XCHECK PASS");
    $finish;
  end

endmodule
