// ----------------------------------------------------------------------------
// fxu_slot_table.sv
// Child vertex of every slot
// ----------------------------------------------------------------------------

module fxu_slot_table
  import fxu_pkg::*;
#(
  parameter int WRITE_PORTS = CHILD_PORTS,
  parameter int READ_PORTS  = RESULT_LANES
) (
  input  logic                                 clk,
  input  logic                                 scan_en,

  // Child writes
  input  logic [WRITE_PORTS-1:0]               write_valid,
  input  logic [WRITE_PORTS-1:0]               write_loaded,
  input  logic [WRITE_PORTS*SLOT_WIDTH-1:0]    write_slot,
  input  logic [WRITE_PORTS*VERTEX_WIDTH-1:0]  write_child,

  // Reads, a beat a cycle
  input  logic [READ_PORTS*SLOT_WIDTH-1:0]     read_slot,
  output logic [READ_PORTS*VERTEX_WIDTH-1:0]   read_child
);

  logic [SLOTS-1:0][VERTEX_WIDTH-1:0] child;
  logic [READ_PORTS-1:0][SLOTS-1:0]   read_select;

  // ==========================================================================
  // Entries
  // ==========================================================================
  // The loaded ports never hold one slot together, because they hold lanes
  // of one bundle and a bundle has at most one first lane of a slot. The
  // data is therefore selected by the loaded ports, and the write block
  // reaches only the clock gate.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                    entry_clk;
    logic [WRITE_PORTS-1:0]  write_match;
    logic [WRITE_PORTS-1:0]  write_here;
    logic [VERTEX_WIDTH-1:0] write_data;
    logic [VERTEX_WIDTH-1:0] entry;

    always_comb begin
      write_data = '0;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        write_match[p] = write_slot[p*SLOT_WIDTH +: SLOT_WIDTH] == SLOT_WIDTH'(s);
        write_here[p]  = write_valid[p] & write_match[p];
        write_data     = write_data | ({VERTEX_WIDTH{write_loaded[p] & write_match[p]}}
                                       & write_child[p*VERTEX_WIDTH +: VERTEX_WIDTH]);
      end
    end

    fxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (|write_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign child[s] = entry;
  end

  // ==========================================================================
  // Reads
  // ==========================================================================
  always_comb begin
    read_child = '0;
    for (int k = 0; k < READ_PORTS; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        read_select[k][s] = read_slot[k*SLOT_WIDTH +: SLOT_WIDTH] == SLOT_WIDTH'(s);
        read_child[k*VERTEX_WIDTH +: VERTEX_WIDTH] = read_child[k*VERTEX_WIDTH +: VERTEX_WIDTH]
                                                   | ({VERTEX_WIDTH{read_select[k][s]}} & child[s]);
      end
    end
  end

endmodule
