// ----------------------------------------------------------------------------
// fxu_bank_read.sv
// Bank SRAMs, probe reads and hit select
// ----------------------------------------------------------------------------

module fxu_bank_read
  import fxu_pkg::*;
#(
  localparam int BIT_WIDTH = $clog2(WORD_WIDTH)
) (
  input  logic                          clk,
  input  logic                          reset,

  // Oldest waiting probe of each queue
  input  logic [BANKS-1:0]              queue_waiting,
  input  logic [BANKS*ADDR_WIDTH-1:0]   queue_address,
  input  logic [BANKS*BIT_WIDTH-1:0]    queue_bit,
  input  logic [BANKS-1:0]              queue_parity,

  // First probe enqueued this cycle in each bank
  input  logic [BANKS-1:0]              bypass_valid,
  input  logic [BANKS*ADDR_WIDTH-1:0]   bypass_address,
  input  logic [BANKS*BIT_WIDTH-1:0]    bypass_bit,
  input  logic                          bypass_parity,

  // Release of each bank and parity, bit 2k + p
  input  logic [BANKS*2-1:0]            bank_release,

  // Probe reads, and their hits in the following cycle
  output logic [BANKS-1:0]              read_issue,
  output logic [BANKS-1:0]              result_valid,
  output logic [BANKS-1:0]              result_hit,

  // Merge access
  input  logic                          merge_select,
  input  logic                          merge_write,
  input  logic [BANK_WIDTH-1:0]         merge_bank,
  input  logic                          merge_parity,
  input  logic [ADDR_WIDTH-1:0]         merge_address,
  input  logic [WORD_WIDTH-1:0]         merge_data,
  output logic [WORD_WIDTH-1:0]         merge_read_data,

  // Clear sweep of each parity
  input  logic [1:0]                    clear_active,
  input  logic [2*ADDR_WIDTH-1:0]       clear_address
);

  // ==========================================================================
  // Probe enable and read issue
  // ==========================================================================

  logic [BANKS-1:0]                 probe_enable;
  logic [BANKS-1:0]                 probe_parity;
  logic [BANKS-1:0][ADDR_WIDTH-1:0] probe_address;
  logic [BANKS-1:0][BIT_WIDTH-1:0]  probe_bit;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      probe_parity[bank]  = queue_waiting[bank] ? queue_parity[bank] : bypass_parity;
      probe_address[bank] = queue_waiting[bank]
                          ? queue_address[bank*ADDR_WIDTH +: ADDR_WIDTH]
                          : bypass_address[bank*ADDR_WIDTH +: ADDR_WIDTH];
      probe_bit[bank]     = queue_waiting[bank]
                          ? queue_bit[bank*BIT_WIDTH +: BIT_WIDTH]
                          : bypass_bit[bank*BIT_WIDTH +: BIT_WIDTH];
      probe_enable[bank]  = bank_release[2*bank + int'(probe_parity[bank])];
      read_issue[bank]    = probe_enable[bank] & (queue_waiting[bank] | bypass_valid[bank]);
    end
  end

  // ==========================================================================
  // SRAM pairs
  // ==========================================================================

  logic [WORD_WIDTH-1:0] clear_data [2];
  logic [WORD_WIDTH-1:0] read_data  [BANKS][2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      clear_data[parity] = clear_active[parity] ? '0 : merge_data;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic                  probe_select;
      logic                  merge_here;
      logic                  chip_select;
      logic                  write_enable;
      logic [ADDR_WIDTH-1:0] address;

      assign probe_select = read_issue[bank] & (probe_parity[bank] == 1'(parity));
      assign merge_here   = merge_select
                          & (merge_bank == BANK_WIDTH'(bank))
                          & (merge_parity == 1'(parity));
      assign chip_select  = probe_select | merge_here | clear_active[parity];
      assign write_enable = (merge_here & merge_write) | clear_active[parity];

      // A released SRAM serves only probes, and a clear never overlaps a merge
      // of its parity, so the address needs no arbitration.
      always_comb begin
        if (bank_release[2*bank + parity]) begin
          address = probe_address[bank];
        end else if (clear_active[parity]) begin
          address = clear_address[parity*ADDR_WIDTH +: ADDR_WIDTH];
        end else begin
          address = merge_address;
        end
      end

      fxu_sram_256x64 u_sram (
        .clk          (clk),
        .chip_select  (chip_select),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (clear_data[parity]),
        .read_data    (read_data[bank][parity])
      );

      always_ff @(posedge clk) begin
        if (!reset) begin
          assert (!(probe_select && (merge_here || clear_active[parity])))
            else $error("probe read and merge on one SRAM");
          assert (!(merge_here && bank_release[2*bank + parity]))
            else $error("merge into a released SRAM");
        end
      end
    end
  end

  // ==========================================================================
  // Hit select (E2 to E3)
  // ==========================================================================

  // The E3 registers are the return's lane hits and the queue entries, so
  // that a bundle's hits are collected by lane in the cycle of its reads.
  logic [BANKS-1:0]                read_parity;
  logic [BANKS-1:0][BIT_WIDTH-1:0] read_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end else begin
      result_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_parity <= probe_parity;
    read_bit    <= probe_bit;
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      result_hit[bank] = read_data[bank][read_parity[bank]][read_bit[bank]];
    end
  end

  // ==========================================================================
  // Merge read word
  // ==========================================================================

  assign merge_read_data = read_data[merge_bank][merge_parity];

endmodule
