// ----------------------------------------------------------------------------
// fxu_apb_reset_race.sv
// APB crossing before the reset race fix
// ----------------------------------------------------------------------------

module fxu_apb
  import fxu_pkg::*;
(
  // APB
  input  logic                    apb_clk,
  input  logic                    apb_reset_n,
  input  logic                    apb_sel,
  input  logic                    apb_enable,
  input  logic                    apb_write,
  // Address bits 1:0 and data bits above the widest field are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             apb_addr,
  input  logic [31:0]             apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             apb_rdata,
  output logic                    apb_ready,
  output logic                    apb_slverr,

  // Core
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Register file
  output logic [SOURCE_WIDTH-1:0] chip_id,
  output logic [19:0]             threshold_dense,
  output logic [19:0]             threshold_sparse,
  output logic                    clear_misplaced,
  output logic                    clear_duplicate,
  input  logic [4:0]              status,
  input  logic [19:0]             frontier_count,
  input  logic [15:0]             level_count,
  input  logic [15:0]             misplaced_count,
  input  logic [15:0]             duplicate_count
);

  localparam logic [31:0] UNIT_ID      = 32'h4658_0001;
  localparam logic [19:0] DENSE_RESET  = 20'h08000;
  localparam logic [19:0] SPARSE_RESET = 20'h01000;

  // ==========================================================================
  // Register offsets, in words
  // ==========================================================================
  localparam logic [9:0] WORD_ID               = 10'h000;
  localparam logic [9:0] WORD_CHIP_ID          = 10'h001;
  localparam logic [9:0] WORD_THRESHOLD_DENSE  = 10'h002;
  localparam logic [9:0] WORD_THRESHOLD_SPARSE = 10'h003;
  localparam logic [9:0] WORD_STATUS           = 10'h004;
  localparam logic [9:0] WORD_FRONTIER_COUNT   = 10'h005;
  localparam logic [9:0] WORD_LEVEL_COUNT      = 10'h006;
  localparam logic [9:0] WORD_MISPLACED_COUNT  = 10'h007;
  localparam logic [9:0] WORD_DUPLICATE_COUNT  = 10'h008;

  // ==========================================================================
  // APB domain resets
  // ==========================================================================
  logic apb_reset;
  logic core_in_reset;
  logic apb_crossing_reset;

  always_ff @(posedge apb_clk) begin
    apb_reset <= ~apb_reset_n;
  end

  fxu_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (apb_clk),
    .reset    (apb_reset),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  assign apb_crossing_reset = apb_reset | core_in_reset;

  // ==========================================================================
  // APB slave
  // ==========================================================================
  logic        busy;
  logic        setup;
  logic        launch;
  logic        request_toggle;
  logic [9:0]  request_word;
  logic        request_write;
  logic [19:0] request_wdata;
  logic        request_clk;
  logic        ack_toggle;
  logic        ack_synced;
  logic        ack_seen;
  logic        response_arrived;
  logic [31:0] response_data;
  logic        response_error;

  assign setup            = apb_sel & ~apb_enable & ~busy;
  assign launch           = setup & ~core_in_reset;
  assign response_arrived = busy & (ack_synced != ack_seen);

  // The slave takes the reset port itself, not its registered copy, so that
  // its outputs are low from the first edge of the reset and an access can
  // start in the first cycle after it. A core reset seen while an access
  // waits abandons the request, since the core half no longer answers it.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      busy       <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else if (busy && core_in_reset) begin
      busy       <= 1'b0;
      apb_ready  <= 1'b1;
      apb_slverr <= 1'b1;
      apb_rdata  <= '0;
    end else if (response_arrived) begin
      busy       <= 1'b0;
      apb_ready  <= 1'b1;
      apb_slverr <= response_error;
      apb_rdata  <= response_data;
    end else if (setup && core_in_reset) begin
      apb_ready  <= 1'b1;
      apb_slverr <= 1'b1;
      apb_rdata  <= '0;
    end else begin
      busy       <= busy | launch;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
    end
  end

  // ==========================================================================
  // Crossing, APB half
  // ==========================================================================
  always_ff @(posedge apb_clk) begin
    if (apb_crossing_reset) begin
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ launch;
      ack_seen       <= response_arrived ? ack_synced : ack_seen;
    end
  end

  fxu_clock_gate u_request_gate (
    .clk       (apb_clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_word  <= apb_addr[11:2];
    request_write <= apb_write;
    request_wdata <= apb_wdata[19:0];
  end

  fxu_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (apb_clk),
    .reset    (apb_crossing_reset),
    .data_in  (ack_toggle),
    .data_out (ack_synced)
  );

  // ==========================================================================
  // Crossing, core half
  // ==========================================================================
  logic apb_in_reset;
  logic core_crossing_reset;
  logic request_synced;
  logic request_seen;
  logic request_event;
  logic response_clk;

  fxu_sync #(
    .RESET_VALUE (1'b1)
  ) u_apb_reset_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (apb_reset),
    .data_out (apb_in_reset)
  );

  assign core_crossing_reset = core_reset | apb_in_reset;

  fxu_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (core_crossing_reset),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign request_event = request_synced != request_seen;

  always_ff @(posedge clk) begin
    if (core_crossing_reset) begin
      request_seen <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      request_seen <= request_synced;
      ack_toggle   <= ack_toggle ^ request_event;
    end
  end

  // ==========================================================================
  // Register decode
  // ==========================================================================
  logic        mapped;
  logic        writable;
  logic        access_error;
  logic        write_event;
  logic [31:0] read_data;

  always_comb begin
    mapped    = 1'b1;
    writable  = 1'b0;
    read_data = '0;
    case (request_word)
      WORD_ID: begin
        read_data = UNIT_ID;
      end
      WORD_CHIP_ID: begin
        read_data = 32'(chip_id);
        writable  = 1'b1;
      end
      WORD_THRESHOLD_DENSE: begin
        read_data = 32'(threshold_dense);
        writable  = 1'b1;
      end
      WORD_THRESHOLD_SPARSE: begin
        read_data = 32'(threshold_sparse);
        writable  = 1'b1;
      end
      WORD_STATUS: begin
        read_data = 32'(status);
      end
      WORD_FRONTIER_COUNT: begin
        read_data = 32'(frontier_count);
      end
      WORD_LEVEL_COUNT: begin
        read_data = 32'(level_count);
      end
      WORD_MISPLACED_COUNT: begin
        read_data = 32'(misplaced_count);
        writable  = 1'b1;
      end
      WORD_DUPLICATE_COUNT: begin
        read_data = 32'(duplicate_count);
        writable  = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign access_error    = ~mapped | (request_write & ~writable);
  assign write_event     = request_event & request_write & ~access_error;
  assign clear_misplaced = write_event & (request_word == WORD_MISPLACED_COUNT);
  assign clear_duplicate = write_event & (request_word == WORD_DUPLICATE_COUNT);

  fxu_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (request_event),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= access_error ? 32'd0 : read_data;
    response_error <= access_error;
  end

  // ==========================================================================
  // Register file
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chip_id          <= '0;
      threshold_dense  <= DENSE_RESET;
      threshold_sparse <= SPARSE_RESET;
    end else if (write_event) begin
      if (request_word == WORD_CHIP_ID) begin
        chip_id <= request_wdata[SOURCE_WIDTH-1:0];
      end
      if (request_word == WORD_THRESHOLD_DENSE) begin
        threshold_dense <= request_wdata[19:0];
      end
      if (request_word == WORD_THRESHOLD_SPARSE) begin
        threshold_sparse <= request_wdata[19:0];
      end
    end
  end

endmodule
