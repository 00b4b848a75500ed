// ----------------------------------------------------------------------------
// fxu_return.sv
// In-order return of hit lanes and positions
// ----------------------------------------------------------------------------

module fxu_return
  import fxu_pkg::*;
#(
  parameter  int TAKE_PORTS = 2,
  localparam int BIT_WIDTH  = $clog2(WORD_WIDTH),
  localparam int TAKES      = BANKS*TAKE_PORTS
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // Bundle descriptor
  input  logic                                  descriptor_push,
  input  logic [BANKS-1:0]                      descriptor_used,
  input  logic                                  descriptor_parity,
  input  logic                                  descriptor_level_end,
  input  logic [LANES-1:1]                      descriptor_continue,

  // Oldest probes of the bank queues
  input  logic [TAKES-1:0]                      head_ready,
  input  logic [TAKES-1:0]                      head_hit,
  input  logic [TAKES-1:0]                      head_last,
  input  logic [TAKES*LANE_WIDTH-1:0]           head_lane,
  input  logic [TAKES*ADDR_WIDTH-1:0]           head_address,
  input  logic [TAKES*BIT_WIDTH-1:0]            head_bit,
  output logic [TAKES-1:0]                      take,

  // Return beats to the hub (E4)
  output logic                                  ret_valid,
  output logic                                  ret_last,
  output logic [RETURN_HITS-1:0]                ret_lane_valid,
  output logic [RETURN_HITS*LANE_WIDTH-1:0]     ret_lane,
  output logic [RETURN_HITS*POSITION_WIDTH-1:0] ret_position,
  input  logic                                  ret_credit,

  // Level end returned, by parity
  output logic [1:0]                            level_returned
);

  // Two collectors, for the head bundle and the next one, sit in front of
  // the descriptor store.
  localparam int COLLECTORS          = 2;
  localparam int STORE_DEPTH         = WINDOW - COLLECTORS;
  localparam int STORE_POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int STORE_COUNT_WIDTH   = $clog2(STORE_DEPTH + 1);
  localparam int DESCRIPTOR_WIDTH    = BANKS + 1 + LANES;
  localparam int CREDIT_WIDTH        = $clog2(RETURN_DEPTH + 1);
  localparam int HIT_RANK_WIDTH      = $clog2(RETURN_HITS + 1);

  function automatic logic [STORE_POINTER_WIDTH-1:0] increment(
    input logic [STORE_POINTER_WIDTH-1:0] pointer
  );
    return (pointer == STORE_POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Descriptor store
  // ==========================================================================

  logic [DESCRIPTOR_WIDTH-1:0]    push_descriptor;
  logic [DESCRIPTOR_WIDTH-1:0]    store_entry [STORE_DEPTH];
  logic [STORE_POINTER_WIDTH-1:0] store_write;
  logic [STORE_POINTER_WIDTH-1:0] store_read;
  logic [STORE_COUNT_WIDTH-1:0]   store_count;
  logic                           store_empty;
  logic                           store_push;
  logic                           store_pop;
  logic [DESCRIPTOR_WIDTH-1:0]    front;
  logic                           load;

  assign push_descriptor = {descriptor_continue, descriptor_level_end, descriptor_parity, descriptor_used};
  assign store_empty     = store_count == '0;
  assign front           = store_empty ? push_descriptor : store_entry[store_read];
  assign store_pop       = load & ~store_empty;
  assign store_push      = descriptor_push & ~(load & store_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      store_write <= '0;
      store_read  <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        store_write <= increment(store_write);
      end
      if (store_pop) begin
        store_read <= increment(store_read);
      end
      store_count <= store_count + STORE_COUNT_WIDTH'(store_push) - STORE_COUNT_WIDTH'(store_pop);
    end
  end

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic                        entry_clock;
    logic [DESCRIPTOR_WIDTH-1:0] stored;

    fxu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (store_push && (store_write == STORE_POINTER_WIDTH'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_descriptor;
    end

    assign store_entry[entry] = stored;
  end

  // ==========================================================================
  // Bundle collectors
  // ==========================================================================

  // A finished head frees its collector, which loads the bundle after the
  // next one. An empty collector loads at once, so that the banks of every
  // bundle are known before the first of its reads completes.
  logic                  head_collector;
  logic [COLLECTORS-1:0] collector_valid;
  logic [COLLECTORS-1:0] collector_parity;
  logic [COLLECTORS-1:0] collector_level_end;
  logic [LANES-1:1]      collector_continue [COLLECTORS];
  logic                  head_valid;
  logic                  next_valid;
  logic                  load_collector;
  logic                  finish;

  assign head_valid     = collector_valid[head_collector];
  assign next_valid     = collector_valid[~head_collector];
  assign load_collector = (head_valid & ~finish) ? ~head_collector : head_collector;
  assign load           = (~store_empty | descriptor_push)
                        & ((load_collector == head_collector) ? (~head_valid | finish) : ~next_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_collector  <= 1'b0;
      collector_valid <= '0;
    end else begin
      head_collector <= head_collector ^ (finish & next_valid);
      for (int collector = 0; collector < COLLECTORS; collector++) begin
        collector_valid[collector] <= (collector_valid[collector] & ~(finish & (head_collector == 1'(collector))))
                                    | (load & (load_collector == 1'(collector)));
      end
    end
  end

  for (genvar collector = 0; collector < COLLECTORS; collector++) begin : g_descriptor
    logic             descriptor_clock;
    logic             stored_parity;
    logic             stored_level_end;
    logic [LANES-1:1] stored_continue;

    fxu_clock_gate u_descriptor_gate (
      .clk       (clk),
      .enable    (load && (load_collector == 1'(collector))),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
      stored_parity    <= front[BANKS];
      stored_level_end <= front[BANKS + 1];
      stored_continue  <= front[BANKS + 2 +: LANES - 1];
    end

    assign collector_parity[collector]    = stored_parity;
    assign collector_level_end[collector] = stored_level_end;
    assign collector_continue[collector]  = stored_continue;
  end

  // ==========================================================================
  // Return credit
  // ==========================================================================

  logic                    credit_returned;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_available;
  logic                    fire;

  // A credit is usable in the cycle after its pulse is captured, which keeps
  // the loop within the RETURN_DEPTH entries of the hub's return FIFO.
  assign credit_available = (credits != '0) | credit_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
      credits         <= CREDIT_WIDTH'(RETURN_DEPTH);
    end else begin
      credit_returned <= ret_credit;
      credits         <= credits + CREDIT_WIDTH'(credit_returned) - CREDIT_WIDTH'(fire);
    end
  end

  // ==========================================================================
  // Lane hits of the head and next bundles (E3)
  // ==========================================================================

  // A bank's oldest probes belong to the head bundle until the bank's last
  // probe of it is taken, and then to the next bundle, so that a bank can run
  // one bundle ahead of the others. A bank hands over up to TAKE_PORTS probes
  // a cycle, in queue order.
  logic [COLLECTORS-1:0][BANKS-1:0]                     collector_done;
  logic [COLLECTORS-1:0][LANES-1:0]                     collector_hit;
  logic [COLLECTORS-1:0][LANES-1:0][POSITION_WIDTH-1:0] collector_position;

  logic [BANKS-1:0]                  head_done;
  logic [BANKS-1:0]                  next_done;
  logic [TAKES-1:0]                  take_head;
  logic [TAKES-1:0]                  take_next;
  logic [TAKES-1:0][LANE_WIDTH-1:0]  take_lane_number;
  logic [TAKES-1:0][LANES-1:0]       take_lane;
  logic [COLLECTORS-1:0][TAKES-1:0]  collector_take;
  logic [LANES-1:0]                  emitted;
  logic                              complete;

  assign head_done = collector_done[head_collector];
  assign next_done = collector_done[~head_collector];
  assign complete  = head_valid & (&head_done);

  always_comb begin
    for (int source = 0; source < TAKES; source++) begin
      take_lane_number[source] = head_lane[source*LANE_WIDTH +: LANE_WIDTH];
    end
  end

  // A probe for the next bundle waits while another bank takes its lane for
  // the head bundle, so that each lane has a single position source.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < TAKE_PORTS; port++) begin
        int source;

        source = bank*TAKE_PORTS + port;
        if (port == 0) begin
          take_head[source] = head_ready[source] & head_valid & ~head_done[bank];
        end else begin
          take_head[source] = take_head[source-1] & ~head_last[source-1] & head_ready[source];
        end
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < TAKE_PORTS; port++) begin
        int   source;
        logic conflict;

        source   = bank*TAKE_PORTS + port;
        conflict = 1'b0;
        for (int other = 0; other < TAKES; other++) begin
          if ((other / TAKE_PORTS) != bank) begin
            conflict = conflict | (take_head[other] & (take_lane_number[other] == take_lane_number[source]));
          end
        end
        if (port == 0) begin
          take_next[source] = head_ready[source] & next_valid & head_done[bank] & ~next_done[bank] & ~conflict;
        end else begin
          take_next[source] = take_next[source-1] & ~head_last[source-1] & head_ready[source] & ~conflict;
        end
      end
    end

    take = take_head | take_next;
    for (int collector = 0; collector < COLLECTORS; collector++) begin
      collector_take[collector] = (head_collector == 1'(collector)) ? take_head : take_next;
    end
    for (int source = 0; source < TAKES; source++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        take_lane[source][lane] = take[source] & (take_lane_number[source] == LANE_WIDTH'(lane));
      end
    end
  end

  // Position of each lane from the probe that takes it
  logic [LANES-1:0][POSITION_WIDTH-1:0] taken_position;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      taken_position[lane] = '0;
      for (int source = 0; source < TAKES; source++) begin
        if (take_lane[source][lane]) begin
          taken_position[lane] = taken_position[lane]
                               | {BANK_WIDTH'(source / TAKE_PORTS),
                                  head_address[source*ADDR_WIDTH +: ADDR_WIDTH],
                                  head_bit[source*BIT_WIDTH +: BIT_WIDTH]};
        end
      end
    end
  end

  for (genvar collector = 0; collector < COLLECTORS; collector++) begin : g_collector
    logic [LANES-1:0] write;
    logic [LANES-1:0] taken_hit;
    logic [BANKS-1:0] taken_last;
    logic [LANES-1:0] collector_emitted;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        write[lane]     = 1'b0;
        taken_hit[lane] = 1'b0;
        for (int source = 0; source < TAKES; source++) begin
          write[lane]     = write[lane]     | (collector_take[collector][source] & take_lane[source][lane]);
          taken_hit[lane] = taken_hit[lane] | (collector_take[collector][source] & take_lane[source][lane] & head_hit[source]);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        taken_last[bank] = |(collector_take[collector][bank*TAKE_PORTS +: TAKE_PORTS]
                             & head_last[bank*TAKE_PORTS +: TAKE_PORTS]);
      end
    end

    assign collector_emitted = (head_collector == 1'(collector)) ? emitted : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        collector_done[collector] <= '0;
        collector_hit[collector]  <= '0;
      end else begin
        if (load && (load_collector == 1'(collector))) begin
          collector_done[collector] <= ~front[BANKS-1:0];
        end else begin
          collector_done[collector] <= collector_done[collector] | taken_last;
        end
        collector_hit[collector] <= (collector_hit[collector] & ~collector_emitted) | taken_hit;
      end
    end

    // Positions are written for every taken lane, hit or not, so that the
    // write enable does not wait for the SRAM data.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                      position_clock;
      logic [POSITION_WIDTH-1:0] stored_position;

      fxu_clock_gate u_position_gate (
        .clk       (clk),
        .enable    (write[lane]),
        .scan_en   (scan_en),
        .gated_clk (position_clock)
      );

      always_ff @(posedge position_clock) begin
        stored_position <= taken_position[lane];
      end

      assign collector_position[collector][lane] = stored_position;
    end
  end

  // ==========================================================================
  // Beat select
  // ==========================================================================

  logic [LANES-1:0]                             lane_hit;
  logic [LANES-1:0]                             lane_run;
  logic [LANES-1:0]                             covered;
  logic [LANES-1:0]                             kept;
  logic [RETURN_HITS-1:0][LANES-1:0]            pick;
  logic [LANES-1:0]                             picked;
  logic                                         more;
  logic [RETURN_HITS-1:0][LANE_WIDTH-1:0]       pick_lane;
  logic [RETURN_HITS-1:0][POSITION_WIDTH-1:0]   pick_position;
  logic [RETURN_HITS-1:0]                       pick_valid;

  assign lane_hit = collector_hit[head_collector];
  assign lane_run = {collector_continue[head_collector], 1'b0};

  // A hit is covered when an earlier lane of its run hit, anywhere in the
  // run. The hub decides a slot on its first hit, so covered hits are
  // dropped. The segmented prefix OR is built in four levels.
  always_comb begin
    logic [LANES-1:0] seen;
    logic [LANES-1:0] joined;

    seen   = {lane_hit[LANES-2:0], 1'b0} & lane_run;
    joined = {lane_run[LANES-2:0], 1'b0} & lane_run;
    for (int step = 1; step < LANES; step = step * 2) begin
      seen   = seen | (joined & (seen << step));
      joined = joined & (joined << step);
    end
    covered = seen;
  end

  assign kept = lane_hit & ~covered;

  // Kept hits by rank in lane order, one for each place in the beat. The
  // rank is a prefix count in four levels, saturated at RETURN_HITS, which
  // marks a hit left for a later beat.
  always_comb begin
    logic [LANES-1:0][HIT_RANK_WIDTH-1:0] count;
    logic [LANES-1:0][HIT_RANK_WIDTH-1:0] rank;
    logic [HIT_RANK_WIDTH:0]              sum;

    for (int lane = 0; lane < LANES; lane++) begin
      count[lane] = HIT_RANK_WIDTH'(kept[lane]);
    end
    for (int step = 1; step < LANES; step = step * 2) begin
      for (int lane = LANES - 1; lane >= step; lane--) begin
        sum         = (HIT_RANK_WIDTH+1)'(count[lane]) + (HIT_RANK_WIDTH+1)'(count[lane-step]);
        count[lane] = (sum > (HIT_RANK_WIDTH+1)'(RETURN_HITS)) ? HIT_RANK_WIDTH'(RETURN_HITS) : HIT_RANK_WIDTH'(sum);
      end
    end
    rank[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      rank[lane] = count[lane-1];
    end

    picked = '0;
    more   = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      more = more | (kept[lane] & (rank[lane] == HIT_RANK_WIDTH'(RETURN_HITS)));
    end
    for (int h = 0; h < RETURN_HITS; h++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pick[h][lane] = kept[lane] & (rank[lane] == HIT_RANK_WIDTH'(h));
      end
      picked        = picked | pick[h];
      pick_valid[h] = |pick[h];
    end
  end

  always_comb begin
    for (int h = 0; h < RETURN_HITS; h++) begin
      pick_lane[h]     = '0;
      pick_position[h] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pick[h][lane]) begin
          pick_lane[h]     = pick_lane[h]     | LANE_WIDTH'(lane);
          pick_position[h] = pick_position[h] | collector_position[head_collector][lane];
        end
      end
    end
  end

  assign fire    = complete & credit_available;
  assign finish  = fire & ~more;
  assign emitted = fire ? (picked | (lane_hit & covered)) : '0;

  // ==========================================================================
  // Return beat (E4)
  // ==========================================================================

  logic beat_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid      <= 1'b0;
      ret_last       <= 1'b0;
      ret_lane_valid <= '0;
      level_returned <= '0;
    end else begin
      ret_valid         <= fire;
      ret_last          <= finish;
      ret_lane_valid    <= fire ? pick_valid : '0;
      level_returned[0] <= finish & collector_level_end[head_collector] & ~collector_parity[head_collector];
      level_returned[1] <= finish & collector_level_end[head_collector] & collector_parity[head_collector];
    end
  end

  fxu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (fire),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    ret_lane     <= pick_lane;
    ret_position <= pick_position;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(store_push && (store_count == STORE_COUNT_WIDTH'(STORE_DEPTH))))
        else $error("more bundles in flight than the window");
      assert (!(next_valid && !head_valid))
        else $error("next bundle collector without a head");
    end
  end

endmodule
