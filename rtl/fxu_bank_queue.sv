// ----------------------------------------------------------------------------
// fxu_bank_queue.sv
// Request and result queue of one bank
// ----------------------------------------------------------------------------

module fxu_bank_queue
  import fxu_pkg::*;
#(
  parameter  int ENQUEUE_PORTS = 4,
  parameter  int TAKE_PORTS    = 2,
  localparam int BIT_WIDTH     = $clog2(WORD_WIDTH),
  localparam int ROOM_WIDTH    = $clog2(ENQUEUE_PORTS + 1)
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Enqueue, ports 0 up
  output logic [ROOM_WIDTH-1:0]                enqueue_room,
  input  logic [ENQUEUE_PORTS-1:0]             enqueue_valid,
  input  logic [ENQUEUE_PORTS*LANE_WIDTH-1:0]  enqueue_lane,
  input  logic [ENQUEUE_PORTS*ADDR_WIDTH-1:0]  enqueue_address,
  input  logic [ENQUEUE_PORTS*BIT_WIDTH-1:0]   enqueue_bit,
  input  logic [ENQUEUE_PORTS-1:0]             enqueue_last,
  input  logic                                 enqueue_parity,

  // Oldest waiting probe
  output logic                                 waiting,
  output logic [ADDR_WIDTH-1:0]                read_address,
  output logic [BIT_WIDTH-1:0]                 read_bit,
  output logic                                 read_parity,
  input  logic                                 read_issue,

  // Hit of the read issued in the previous cycle
  input  logic                                 result_valid,
  input  logic                                 result_hit,

  // Oldest probes, taken by the return in order
  output logic [TAKE_PORTS-1:0]                head_ready,
  output logic [TAKE_PORTS-1:0]                head_hit,
  output logic [TAKE_PORTS-1:0]                head_last,
  output logic [TAKE_PORTS*LANE_WIDTH-1:0]     head_lane,
  output logic [TAKE_PORTS*ADDR_WIDTH-1:0]     head_address,
  output logic [TAKE_PORTS*BIT_WIDTH-1:0]      head_bit,
  input  logic [TAKE_PORTS-1:0]                take
);

  localparam int DEPTH           = BANK_QUEUE_DEPTH;
  localparam int POINTER_WIDTH   = $clog2(DEPTH);
  localparam int OCCUPANCY_WIDTH = $clog2(DEPTH + 1);
  localparam int SUM_WIDTH       = POINTER_WIDTH + 1;

  // The columns must tile the entries.
  if (((DEPTH % ENQUEUE_PORTS) != 0) || (DEPTH < 8) || (DEPTH > 24)) begin : g_depth_check
    $error("BANK_QUEUE_DEPTH must be a multiple of the enqueue ports from 8 to 24");
  end

  if (TAKE_PORTS > ENQUEUE_PORTS) begin : g_take_check
    $error("the oldest probes are read one a column");
  end

  function automatic logic [POINTER_WIDTH-1:0] advance(
    input logic [POINTER_WIDTH-1:0] pointer,
    input logic [ROOM_WIDTH-1:0]    step
  );
    logic [SUM_WIDTH-1:0] sum;

    sum = SUM_WIDTH'(pointer) + SUM_WIDTH'(step);
    if (sum >= SUM_WIDTH'(DEPTH)) begin
      sum = sum - SUM_WIDTH'(DEPTH);
    end
    return POINTER_WIDTH'(sum);
  endfunction

  // ==========================================================================
  // Counts and pointers
  // ==========================================================================

  // Entries run from head (oldest, result held) through issue (next read)
  // to tail (next write). The read issued in the previous cycle is the entry
  // just below issue.
  logic [OCCUPANCY_WIDTH-1:0] occupancy;
  logic [OCCUPANCY_WIDTH-1:0] waiting_count;
  logic [OCCUPANCY_WIDTH-1:0] stored_count;
  logic [POINTER_WIDTH-1:0]   head_pointer;
  logic [POINTER_WIDTH-1:0]   issue_pointer;
  logic [POINTER_WIDTH-1:0]   tail_pointer;

  logic [ROOM_WIDTH-1:0]      enqueue_count;
  logic [ROOM_WIDTH-1:0]      take_count;
  logic [OCCUPANCY_WIDTH-1:0] free;

  always_comb begin
    enqueue_count = '0;
    for (int port = 0; port < ENQUEUE_PORTS; port++) begin
      enqueue_count = enqueue_count + ROOM_WIDTH'(enqueue_valid[port]);
    end
    take_count = '0;
    for (int port = 0; port < TAKE_PORTS; port++) begin
      take_count = take_count + ROOM_WIDTH'(take[port]);
    end
  end

  assign free         = OCCUPANCY_WIDTH'(DEPTH) - occupancy;
  assign enqueue_room = (free < OCCUPANCY_WIDTH'(ENQUEUE_PORTS)) ? ROOM_WIDTH'(free) : ROOM_WIDTH'(ENQUEUE_PORTS);
  assign waiting      = waiting_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy     <= '0;
      waiting_count <= '0;
      stored_count  <= '0;
      head_pointer  <= '0;
      issue_pointer <= '0;
      tail_pointer  <= '0;
    end else begin
      occupancy     <= occupancy + OCCUPANCY_WIDTH'(enqueue_count) - OCCUPANCY_WIDTH'(take_count);
      waiting_count <= waiting_count + OCCUPANCY_WIDTH'(enqueue_count) - OCCUPANCY_WIDTH'(read_issue);
      stored_count  <= stored_count + OCCUPANCY_WIDTH'(result_valid) - OCCUPANCY_WIDTH'(take_count);
      head_pointer  <= advance(head_pointer, take_count);
      issue_pointer <= advance(issue_pointer, ROOM_WIDTH'(read_issue));
      tail_pointer  <= advance(tail_pointer, enqueue_count);
    end
  end

  // ==========================================================================
  // Column write
  // ==========================================================================

  // Entry e sits in column e mod ENQUEUE_PORTS. Consecutive writes fall in
  // distinct columns: each column rotates the ports once for all its entries.
  localparam int COLUMNS      = ENQUEUE_PORTS;
  localparam int COLUMN_WIDTH = $clog2(COLUMNS);
  localparam int ROWS         = DEPTH / COLUMNS;
  localparam int ROW_WIDTH    = $clog2(ROWS);

  logic [COLUMN_WIDTH-1:0] tail_column;
  logic [ROW_WIDTH-1:0]    tail_row;
  logic [COLUMNS-1:0]      column_valid;
  logic [ROW_WIDTH-1:0]    column_row     [COLUMNS];
  logic [LANE_WIDTH-1:0]   column_lane    [COLUMNS];
  logic [ADDR_WIDTH-1:0]   column_address [COLUMNS];
  logic [BIT_WIDTH-1:0]    column_bit     [COLUMNS];
  logic [COLUMNS-1:0]      column_last;

  assign tail_column = tail_pointer[COLUMN_WIDTH-1:0];
  assign tail_row    = ROW_WIDTH'(tail_pointer / POINTER_WIDTH'(COLUMNS));

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      logic [COLUMN_WIDTH-1:0] port;

      port                   = COLUMN_WIDTH'(column) - tail_column;
      column_valid[column]   = enqueue_valid[port];
      column_lane[column]    = enqueue_lane[port*LANE_WIDTH +: LANE_WIDTH];
      column_address[column] = enqueue_address[port*ADDR_WIDTH +: ADDR_WIDTH];
      column_bit[column]     = enqueue_bit[port*BIT_WIDTH +: BIT_WIDTH];
      column_last[column]    = enqueue_last[port];

      if (COLUMN_WIDTH'(column) >= tail_column) begin
        column_row[column] = tail_row;
      end else if (tail_row == ROW_WIDTH'(ROWS - 1)) begin
        column_row[column] = '0;
      end else begin
        column_row[column] = tail_row + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [LANE_WIDTH-1:0] entry_lane    [DEPTH];
  logic [ADDR_WIDTH-1:0] entry_address [DEPTH];
  logic [BIT_WIDTH-1:0]  entry_bit     [DEPTH];
  logic                  entry_parity  [DEPTH];
  logic                  entry_last    [DEPTH];
  logic                  entry_hit     [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    localparam int COLUMN = entry % COLUMNS;
    localparam int ROW    = entry / COLUMNS;

    logic                  write;
    logic                  entry_clock;
    logic [LANE_WIDTH-1:0] stored_lane;
    logic [ADDR_WIDTH-1:0] stored_address;
    logic [BIT_WIDTH-1:0]  stored_bit;
    logic                  stored_parity;
    logic                  stored_last;
    logic                  stored_hit;

    assign write = column_valid[COLUMN] & (column_row[COLUMN] == ROW_WIDTH'(ROW));

    fxu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_lane    <= column_lane[COLUMN];
      stored_address <= column_address[COLUMN];
      stored_bit     <= column_bit[COLUMN];
      stored_parity  <= enqueue_parity;
      stored_last    <= column_last[COLUMN];
    end

    // Kept for the return when it is still busy with an older bundle
    always_ff @(posedge clk) begin
      if (result_valid && (issue_pointer == POINTER_WIDTH'((entry + 1) % DEPTH))) begin
        stored_hit <= result_hit;
      end
    end

    assign entry_lane[entry]    = stored_lane;
    assign entry_address[entry] = stored_address;
    assign entry_bit[entry]     = stored_bit;
    assign entry_parity[entry]  = stored_parity;
    assign entry_last[entry]    = stored_last;
    assign entry_hit[entry]     = stored_hit;
  end

  // ==========================================================================
  // Next read
  // ==========================================================================

  assign read_address = entry_address[issue_pointer];
  assign read_bit     = entry_bit[issue_pointer];
  assign read_parity  = entry_parity[issue_pointer];

  // ==========================================================================
  // Oldest probes to the return
  // ==========================================================================

  // Consecutive entries sit in distinct columns, so each column reads the
  // head's row or the row after it and the oldest probes come from a turn of
  // the columns.
  logic [COLUMN_WIDTH-1:0] head_column;
  logic [ROW_WIDTH-1:0]    head_row;

  assign head_column = head_pointer[COLUMN_WIDTH-1:0];
  assign head_row    = ROW_WIDTH'(head_pointer / POINTER_WIDTH'(COLUMNS));

  logic [LANE_WIDTH-1:0] oldest_lane    [COLUMNS];
  logic [ADDR_WIDTH-1:0] oldest_address [COLUMNS];
  logic [BIT_WIDTH-1:0]  oldest_bit     [COLUMNS];
  logic [COLUMNS-1:0]    oldest_last;
  logic [COLUMNS-1:0]    oldest_hit;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      logic [ROW_WIDTH-1:0] row;

      if (COLUMN_WIDTH'(column) >= head_column) begin
        row = head_row;
      end else if (head_row == ROW_WIDTH'(ROWS - 1)) begin
        row = '0;
      end else begin
        row = head_row + 1'b1;
      end

      oldest_lane[column]    = entry_lane[row*COLUMNS + column];
      oldest_address[column] = entry_address[row*COLUMNS + column];
      oldest_bit[column]     = entry_bit[row*COLUMNS + column];
      oldest_last[column]    = entry_last[row*COLUMNS + column];
      oldest_hit[column]     = entry_hit[row*COLUMNS + column];
    end
  end

  // Beyond the stored results, the read of the previous cycle comes next.
  always_comb begin
    for (int port = 0; port < TAKE_PORTS; port++) begin
      logic [COLUMN_WIDTH-1:0] column;
      logic                    stored;

      column = head_column + COLUMN_WIDTH'(port);
      stored = stored_count > OCCUPANCY_WIDTH'(port);

      head_ready[port]                            = stored | ((stored_count == OCCUPANCY_WIDTH'(port)) & result_valid);
      head_hit[port]                              = stored ? oldest_hit[column] : result_hit;
      head_last[port]                             = oldest_last[column];
      head_lane[port*LANE_WIDTH +: LANE_WIDTH]    = oldest_lane[column];
      head_address[port*ADDR_WIDTH +: ADDR_WIDTH] = oldest_address[column];
      head_bit[port*BIT_WIDTH +: BIT_WIDTH]       = oldest_bit[column];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_issue && !waiting && !enqueue_valid[0]))
        else $error("read issued from an empty queue");
      assert (!(|(enqueue_valid & ~(enqueue_valid << 1) & ~ENQUEUE_PORTS'(1))))
        else $error("enqueue ports not filled from port 0");
      assert (!(|(take & ~head_ready)))
        else $error("head taken before its result");
      assert (!(|(take & ~(take << 1) & ~TAKE_PORTS'(1))))
        else $error("probe taken before an older one");
      assert (OCCUPANCY_WIDTH'(enqueue_count) <= free)
        else $error("enqueue into a full queue");
    end
  end

endmodule
