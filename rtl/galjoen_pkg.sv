// =============================================================================
// galjoen_pkg.sv
// Sizes, field positions and register mapping
// =============================================================================

package galjoen_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int ACTIVE_WARPS = 8;

  localparam int WARPS       = 16;
  localparam int REGS        = 32;
  localparam int LANES       = 32;
  localparam int SLICES      = 8;
  localparam int SLICE_LANES = 4;
  localparam int SLICE_BITS  = SLICE_LANES * 32;
  localparam int BANKS       = 4;
  localparam int ROWS        = 128;
  localparam int ORF_WAYS    = 4;
  localparam int SOURCES     = 3;

  localparam int SLOT_BITS   = 3;
  localparam int ENTRY_BITS  = 5;
  localparam int ORF_ENTRIES = ACTIVE_WARPS * ORF_WAYS;

  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS   = 4;
  localparam int SCAN_CHAINS  = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // ---------------------------------------------------------------------------
  // Issue word
  // ---------------------------------------------------------------------------
  localparam int ISS_WARP_LSB = 0;
  localparam int ISS_SRC_LSB  = 4;
  localparam int ISS_SRC_BITS = 7;
  localparam int ISS_TAG_LSB  = 25;
  localparam int ISS_IMM_LSB  = 32;

  // Source modes
  localparam logic [1:0] MODE_UNUSED  = 2'd0;
  localparam logic [1:0] MODE_REG     = 2'd1;
  localparam logic [1:0] MODE_IMM     = 2'd2;
  localparam logic [1:0] MODE_NOALLOC = 2'd3;

  // ---------------------------------------------------------------------------
  // Operand source select in the decision word
  // ---------------------------------------------------------------------------
  localparam logic [2:0] SEL_ZERO = 3'd0;
  localparam logic [2:0] SEL_IMM  = 3'd1;
  localparam logic [2:0] SEL_LRF  = 3'd2;
  localparam logic [2:0] SEL_ORF  = 3'd3;
  localparam logic [2:0] SEL_MRF  = 3'd4;

  // ---------------------------------------------------------------------------
  // APB register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;

  localparam int         COUNTERS     = 9;
  localparam logic [1:0] CTRL_RESET   = 2'b11;
  localparam logic [7:0] ID_VERSION   = 8'h01;

  localparam int CNT_ISSUED   = 0;
  localparam int CNT_CONFLICT = 1;
  localparam int CNT_LRF_HIT  = 2;
  localparam int CNT_ORF_HIT  = 3;
  localparam int CNT_MRF_READ = 4;
  localparam int CNT_RESULT   = 5;
  localparam int CNT_LOAD     = 6;
  localparam int CNT_LD_STALL = 7;
  localparam int CNT_REASSIGN = 8;

  // ---------------------------------------------------------------------------
  // Main register file mapping
  // ---------------------------------------------------------------------------
  function automatic logic [1:0] bank_of(input logic [3:0] warp, input logic [4:0] register);
    return register[1:0] + warp[1:0];
  endfunction

  function automatic logic [6:0] row_of(input logic [3:0] warp, input logic [4:0] register);
    return {warp, register[4:2]};
  endfunction

endpackage
