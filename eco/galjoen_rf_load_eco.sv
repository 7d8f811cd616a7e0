// =============================================================================
// galjoen_rf_load_eco.sv
// Load capture and ready logic for the routed top
// =============================================================================

// The logic that the load-rate patch changes in the top's load control, cut
// at registers and ports of the routed netlist. A register of that netlist
// is a scan flop with an inverted output only, so its value enters here as
// the complement (names ending in _n). Two next states are taken where the
// routed netlist makes them: win_d, the win under the spine's reset at the
// decision word's load write register, and capture_d, the capture under the
// same reset ahead of the capture register's buffers. The spine's reset and
// the ready enable enter from their test-mode bypass cells.
module galjoen_rf_load_eco
  import galjoen_pkg::*;
(
  input  logic        parity_clk,
  input  logic        spine_rst_n,
  input  logic        ready_en,
  input  logic        ld_valid,
  input  logic        ld_ready_n,
  input  logic        ld_capture_n,
  input  logic        register_held_n,
  input  logic        won_n,
  input  logic        head_valid_n,
  input  logic        tail_valid_n,
  input  logic [2:0]  entry_valid_n,
  input  logic        arrival_n,
  input  logic [3:0]  cand_warp_n,
  input  logic [4:0]  cand_reg_n,
  input  logic        res_t_valid_n,
  input  logic [3:0]  res_t_warp_n,
  input  logic [4:0]  res_t_reg_n,
  input  logic        issue_valid_n,
  input  logic [24:0] head_instr_n,
  input  logic        win_d,
  input  logic        capture_d,
  output logic        register_held_d,
  output logic        ld_ready_d
);

  // ---------------------------------------------------------------------------
  // Register values
  // ---------------------------------------------------------------------------
  logic push;
  logic ld_capture;
  logic register_held;
  logic head_valid;
  logic tail_valid;

  assign push          = ld_valid & !ld_ready_n;
  assign ld_capture    = !ld_capture_n;
  assign register_held = !register_held_n;
  assign head_valid    = !head_valid_n;
  assign tail_valid    = !tail_valid_n;

  // ---------------------------------------------------------------------------
  // Held registers
  // ---------------------------------------------------------------------------
  logic capture_parity;
  logic win_parity;
  logic one_held;

  always_ff @(posedge parity_clk) begin
    capture_parity <= spine_rst_n & (capture_parity ^ ld_capture);
    win_parity     <= spine_rst_n & (win_parity ^ !won_n);
  end

  assign one_held        = register_held | (capture_parity ^ win_parity ^ ld_capture ^ !won_n);
  assign register_held_d = spine_rst_n & !win_d & (register_held | (one_held & capture_d));

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // ld_valid arrives late at the east edge, so the next ready is chosen by
  // it last, between the cases with and without a load taken now, which come
  // from registers alone. The pending record stands beside the tag stage at
  // the west end, and the load buffer's arrival register at the east end with
  // the ready register. The record's room bits (at most k of its loads
  // pending, less a sure win, for k = 0 to 2) are kept as nets, so that the
  // logic behind them stands beside the tag stage and a single wire carries
  // each bit east, where the arrival chooses between them.
  logic       capture_next;
  logic [2:0] record_count;
  logic       arrival;
  logic [2:0] names_cand;
  logic       cand_bank_taken;
  logic       ld_win_sure;
  (* keep *) logic room_0;
  (* keep *) logic room_1;
  (* keep *) logic room_2;
  logic       room_push;
  logic       room_idle;
  logic       ready_push;
  logic       ready_idle;
  logic [3:0] cand_warp;
  logic [4:0] cand_reg;
  logic [3:0] head_warp;

  assign capture_next  = !register_held & (ld_capture ? tail_valid : head_valid);
  assign record_count  = 3'(!entry_valid_n[0]) + 3'(!entry_valid_n[1]) + 3'(!entry_valid_n[2]);
  assign arrival       = !arrival_n;

  assign cand_warp = ~cand_warp_n;
  assign cand_reg  = ~cand_reg_n;
  assign head_warp = ~head_instr_n[ISS_WARP_LSB +: 4];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [4:0] source_reg;
      logic [1:0] source_mode;
      source_reg    = ~head_instr_n[ISS_SRC_LSB + ISS_SRC_BITS * s +: 5];
      source_mode   = ~head_instr_n[ISS_SRC_LSB + ISS_SRC_BITS * s + 5 +: 2];
      names_cand[s] = (source_mode == MODE_REG || source_mode == MODE_NOALLOC)
                   && head_warp == cand_warp && source_reg == cand_reg;
    end
  end

  assign cand_bank_taken = !res_t_valid_n && bank_of(~res_t_warp_n, ~res_t_reg_n) == bank_of(cand_warp, cand_reg);
  assign ld_win_sure     = !entry_valid_n[0] && !cand_bank_taken && !(!issue_valid_n && |names_cand);
  assign room_0          = record_count <= 3'(ld_win_sure);
  assign room_1          = record_count <= 3'd1 + 3'(ld_win_sure);
  assign room_2          = record_count <= 3'd2 + 3'(ld_win_sure);

  // An arrival adds one load to the count
  assign room_push = arrival ? room_0 : room_1;
  assign room_idle = arrival ? room_1 : room_2;

  // Tail after this edge with and without a load taken
  assign ready_push = ready_en & room_push
                    & (!(ld_capture ? tail_valid : (tail_valid | head_valid)) | capture_next);
  assign ready_idle = ready_en & room_idle & (!(!ld_capture & tail_valid) | capture_next);

  assign ld_ready_d = (ld_valid & !ld_ready_n) ? ready_push : ready_idle;

endmodule
