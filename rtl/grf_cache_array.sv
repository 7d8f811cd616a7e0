// =============================================================================
// grf_cache_array.sv
// LRF and ORF entries in flops
// =============================================================================

module grf_cache_array
  import galjoen_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 test_mode,
  input  logic                                 lrf_write,
  input  logic [SLOT_BITS-1:0]                 lrf_write_slot,
  input  logic [SLICE_BITS-1:0]                lrf_write_data,
  input  logic [SOURCES-1:0][ORF_ENTRIES-1:0]  orf_fill_select,
  input  logic [SOURCES-1:0][SLICE_BITS-1:0]   orf_fill_data,
  input  logic [SOURCES-1:0][ACTIVE_WARPS-1:0] lrf_read_select,
  input  logic [SOURCES-1:0][ORF_ENTRIES-1:0]  orf_read_select,
  output logic [SOURCES-1:0][SLICE_BITS-1:0]   read_data
);

  logic [ACTIVE_WARPS-1:0][SLICE_BITS-1:0] lrf_value;
  logic [ORF_ENTRIES-1:0][SLICE_BITS-1:0]  orf_value;

  // ---------------------------------------------------------------------------
  // LRF, one entry a slot
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < ACTIVE_WARPS; j++) begin : g_lrf
    logic                  entry_write;
    logic                  entry_clk;
    logic [SLICE_BITS-1:0] entry_q;

    assign entry_write = lrf_write & (lrf_write_slot == SLOT_BITS'(j));

    grf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lrf_write_data;
    end

    assign lrf_value[j] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // ORF, four entries a slot
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < ORF_ENTRIES; j++) begin : g_orf
    logic                  entry_write;
    logic [SLICE_BITS-1:0] entry_next;
    logic                  entry_clk;
    logic [SLICE_BITS-1:0] entry_q;

    // Sources fill one entry together only when they name one register, so
    // their data can be ORed
    always_comb begin
      entry_write = 1'b0;
      entry_next  = '0;
      for (int s = 0; s < SOURCES; s++) begin
        entry_write = entry_write | orf_fill_select[s][j];
        entry_next  = entry_next | ({SLICE_BITS{orf_fill_select[s][j]}} & orf_fill_data[s]);
      end
    end

    grf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_next;
    end

    assign orf_value[j] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Read ports, one a source
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      read_data[s] = '0;
      for (int j = 0; j < ACTIVE_WARPS; j++) begin
        read_data[s] = read_data[s] | ({SLICE_BITS{lrf_read_select[s][j]}} & lrf_value[j]);
      end
      for (int j = 0; j < ORF_ENTRIES; j++) begin
        read_data[s] = read_data[s] | ({SLICE_BITS{orf_read_select[s][j]}} & orf_value[j]);
      end
    end
  end

endmodule
