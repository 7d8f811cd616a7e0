// =============================================================================
// grf_tag_unit.sv
// Slot map, cache tags and operand source choice
// =============================================================================

module grf_tag_unit
  import galjoen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_orf_alloc,

  input  logic        head_valid,
  input  logic [63:0] head_instr,
  output logic        head_done,

  input  logic        res_t_valid,
  input  logic [3:0]  res_t_warp,
  input  logic [4:0]  res_t_reg,

  input  logic [2:0]  pend_valid,
  input  logic [11:0] pend_warp,
  input  logic [14:0] pend_reg,
  input  logic        cand_valid,
  input  logic [3:0]  cand_warp,
  input  logic [4:0]  cand_reg,
  output logic        ld_win,
  output logic        ld_lost,

  output logic [8:0]  dec_src_sel,
  output logic [2:0]  dec_src_load,
  output logic [14:0] dec_src_index,
  output logic [5:0]  dec_src_bank,
  output logic [2:0]  dec_src_fill,
  output logic [31:0] dec_imm,
  output logic [3:0]  dec_rd_en,
  output logic [27:0] dec_rd_row,
  output logic        dec_res_wr,
  output logic [1:0]  dec_res_bank,
  output logic [6:0]  dec_res_row,
  output logic        dec_res_lrf,
  output logic [2:0]  dec_res_slot,
  output logic        dec_ld_wr,
  output logic [1:0]  dec_ld_bank,
  output logic [6:0]  dec_ld_row,

  output logic        word_last,
  output logic [6:0]  word_tag,
  output logic [2:0]  word_regread,
  output logic [3:0]  word_src_warp,
  output logic [14:0] word_src_reg,

  output logic        ev_conflict,
  output logic [1:0]  ev_lrf_hits,
  output logic [1:0]  ev_orf_hits,
  output logic [2:0]  ev_mrf_reads,
  output logic        ev_reassign
);

  // ---------------------------------------------------------------------------
  // Sizes and order encoding
  // ---------------------------------------------------------------------------
  localparam int SLOTS      = ACTIVE_WARPS;
  localparam int SLOT_PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int WAY_PAIRS  = ORF_WAYS * (ORF_WAYS - 1) / 2;
  localparam int WAY_BITS   = ENTRY_BITS - SLOT_BITS;
  localparam int LOADS      = 3;

  // Recency orders are triangles of pair bits. A set bit means that the lower
  // numbered member of the pair was used less recently than the other.
  function automatic int pair_index(input int first, input int second, input int count);
    return first * (2 * count - first - 1) / 2 + second - first - 1;
  endfunction

  // Exactly n of three bits set
  function automatic logic count_is(input logic [2:0] bits, input int n);
    case (n)
      0:       return bits == 3'b000;
      1:       return bits == 3'b001 || bits == 3'b010 || bits == 3'b100;
      2:       return bits == 3'b011 || bits == 3'b101 || bits == 3'b110;
      default: return bits == 3'b111;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]      slot_valid;
  logic [3:0]            slot_warp        [SLOTS];
  logic [SLOT_PAIRS-1:0] slot_order;

  logic [SLOTS-1:0]      lrf_valid;
  logic [4:0]            lrf_reg          [SLOTS];

  logic [ORF_WAYS-1:0]   stored_orf_valid [SLOTS];
  logic [4:0]            stored_orf_reg   [SLOTS][ORF_WAYS];
  logic [WAY_PAIRS-1:0]  stored_way_order [SLOTS];

  logic [SLOTS-1:0]      last_slot;
  logic [SOURCES-1:0]    last_allocate;
  logic [ORF_WAYS-1:0]   last_pick        [SOURCES];
  logic [ORF_WAYS-1:0]   last_read_by     [SOURCES];
  logic [4:0]            last_source_reg  [SOURCES];

  logic [SOURCES-1:0]    served;
  logic [LOADS-1:0]      recorded;

  // ---------------------------------------------------------------------------
  // Writes of the last word
  // ---------------------------------------------------------------------------
  // The ORF fills and the way use update of a word are worked out and written
  // one cycle late, from the word's allocations, ranked ways and reads, and
  // are read through a bypass meanwhile. This keeps the victim choice away
  // from the per-slot tag and order registers and their wide fan-out. The
  // bypass reads registers only, so it settles early in the cycle.
  logic [SOURCES-1:0]   last_rank           [SOURCES];
  logic [ORF_WAYS-1:0]  last_allocation_way [SOURCES];
  logic [ORF_WAYS-1:0]  fill_ways;
  logic [4:0]           fill_reg            [ORF_WAYS];
  logic [ORF_WAYS-1:0]  way_touched;
  logic [ORF_WAYS-1:0]  read_later          [SOURCES];
  logic                 order_reads         [ORF_WAYS][ORF_WAYS];
  logic                 order_first         [ORF_WAYS][ORF_WAYS];
  logic                 order_second        [ORF_WAYS][ORF_WAYS];
  logic                 order_keep          [ORF_WAYS][ORF_WAYS];
  logic                 order_value         [ORF_WAYS][ORF_WAYS];

  always_comb begin
    // One-hot rank of each source
    last_rank[0] = SOURCES'(1);
    for (int s = 1; s < SOURCES; s++) begin
      last_rank[s] = last_allocate[s-1] ? last_rank[s-1] << 1 : last_rank[s-1];
    end

    for (int s = 0; s < SOURCES; s++) begin
      last_allocation_way[s] = '0;
      for (int n = 0; n < SOURCES; n++) begin
        last_allocation_way[s] |= last_allocate[s] && last_rank[s][n] ? last_pick[n] : '0;
      end
    end

    fill_ways   = '0;
    way_touched = '0;
    for (int s = 0; s < SOURCES; s++) begin
      fill_ways   |= last_allocation_way[s];
      way_touched |= last_allocation_way[s] | last_read_by[s];
    end

    for (int w = 0; w < ORF_WAYS; w++) begin
      fill_reg[w] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        fill_reg[w] |= last_allocation_way[s][w] ? last_source_reg[s] : '0;
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      read_later[s] = '0;
      for (int t = s + 1; t < SOURCES; t++) begin
        read_later[s] |= last_read_by[t];
      end
    end

    // Every way touched by the word becomes more recent than every way left
    // alone, and among touched ways the later source wins. Two filled ways
    // keep their order, since ranks follow age and sources take ranks in
    // source order.
    for (int i = 0; i < ORF_WAYS; i++) begin
      for (int j = 0; j < ORF_WAYS; j++) begin
        // Reads alone, in source order
        order_reads[i][j] = 1'b0;
        for (int s = 0; s < SOURCES; s++) begin
          if (last_read_by[s][i]) begin
            order_reads[i][j] = 1'b0;
          end else if (last_read_by[s][j]) begin
            order_reads[i][j] = 1'b1;
          end
        end

        // One way of the pair filled
        order_first[i][j]  = 1'b0;
        order_second[i][j] = 1'b0;
        for (int s = 0; s < SOURCES; s++) begin
          order_first[i][j]  |= last_allocation_way[s][i] && read_later[s][j];
          order_second[i][j] |= last_allocation_way[s][j] && !read_later[s][i];
        end

        order_keep[i][j] = fill_ways[i] && fill_ways[j] || !way_touched[i] && !way_touched[j];

        if (fill_ways[i]) begin
          order_value[i][j] = order_first[i][j];
        end else if (fill_ways[j]) begin
          order_value[i][j] = order_second[i][j];
        end else begin
          order_value[i][j] = order_reads[i][j];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tags with the last word's writes
  // ---------------------------------------------------------------------------
  logic [ORF_WAYS-1:0]  orf_valid [SLOTS];
  logic [4:0]           orf_reg   [SLOTS][ORF_WAYS];
  logic [WAY_PAIRS-1:0] way_order [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int w = 0; w < ORF_WAYS; w++) begin
        orf_valid[k][w] = stored_orf_valid[k][w] || last_slot[k] && fill_ways[w];
        orf_reg[k][w]   = last_slot[k] && fill_ways[w] ? fill_reg[w] : stored_orf_reg[k][w];
      end

      way_order[k] = stored_way_order[k];
      for (int i = 0; i < ORF_WAYS; i++) begin
        for (int j = i + 1; j < ORF_WAYS; j++) begin
          if (last_slot[k] && !order_keep[i][j]) begin
            way_order[k][pair_index(i, j, ORF_WAYS)] = order_value[i][j];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head instruction fields
  // ---------------------------------------------------------------------------
  logic [3:0] head_warp;
  logic [4:0] source_reg  [SOURCES];
  logic [1:0] source_mode [SOURCES];
  logic [1:0] source_bank [SOURCES];
  logic [6:0] source_row  [SOURCES];

  always_comb begin
    head_warp = head_instr[ISS_WARP_LSB +: 4];

    for (int s = 0; s < SOURCES; s++) begin
      source_reg[s]  = head_instr[ISS_SRC_LSB + ISS_SRC_BITS * s +: 5];
      source_mode[s] = head_instr[ISS_SRC_LSB + ISS_SRC_BITS * s + 5 +: 2];
      source_bank[s] = bank_of(head_warp, source_reg[s]);
      source_row[s]  = row_of(head_warp, source_reg[s]);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot lookup
  // ---------------------------------------------------------------------------
  logic             slot_older [SLOTS][SLOTS];
  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] slot_victim;
  logic [SLOTS-1:0] slot_select;
  logic [SLOTS-1:0] slot_cleared;
  logic             slot_found;
  logic             reassign;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          slot_older[i][j] = slot_order[pair_index(i, j, SLOTS)];
        end else if (i > j) begin
          slot_older[i][j] = !slot_order[pair_index(j, i, SLOTS)];
        end else begin
          slot_older[i][j] = 1'b1;
        end
      end
    end

    // Least recent issue
    for (int i = 0; i < SLOTS; i++) begin
      slot_victim[i] = 1'b1;
      for (int j = 0; j < SLOTS; j++) begin
        slot_victim[i] &= slot_older[i][j];
      end
    end

    for (int k = 0; k < SLOTS; k++) begin
      slot_hit[k] = slot_valid[k] && slot_warp[k] == head_warp;
    end

    slot_found   = |slot_hit;
    reassign     = head_valid && !slot_found;
    slot_select  = slot_found ? slot_hit : slot_victim;
    slot_cleared = reassign ? slot_victim : '0;
  end

  // ---------------------------------------------------------------------------
  // Results and loads against the current slot map
  // ---------------------------------------------------------------------------
  // Copies of a loaded register are invalidated when the load wins its port.
  // A source that did not record the load may read or allocate a copy while
  // it is pending, and the win removes it. A result never installs the
  // register of the winning load in the same cycle, because both would need
  // one bank.
  //
  // The copies are cleared in every T cycle in which no result takes the
  // load's bank, which adds the cycle in which a reader holds the load back.
  // That clear changes no operand, because the holding word serves every
  // source of the register at once and each later instruction records the
  // load and waits for its win. It keeps the reader hold off the tag
  // invalidation.
  logic [SLOTS-1:0] result_slot;
  logic [SLOTS-1:0] cand_slot;
  logic             cand_bank_taken;
  logic             cand_clear;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      result_slot[k] = slot_valid[k] && slot_warp[k] == res_t_warp;
      cand_slot[k]   = slot_valid[k] && slot_warp[k] == cand_warp;
    end

    cand_bank_taken = res_t_valid && bank_of(res_t_warp, res_t_reg) == bank_of(cand_warp, cand_reg);
    cand_clear      = cand_valid && !cand_bank_taken;
  end

  // ---------------------------------------------------------------------------
  // Tag compare for the head
  // ---------------------------------------------------------------------------
  // The head slot's tags are picked by the hit vector first, so each source
  // field drives a few comparators, not one in every slot. The oldest load's
  // clear is left out of the next-state view. No source of its register is
  // served in the cycle of its win, since a source that recorded the load
  // waits and any other holds it back, and in a holding cycle the sources
  // read ahead of the load's write. Last cycle's fills are compared apart and
  // chosen at the end, so the bypass stays off the tag side of the compare.
  logic                result_to_head;
  logic                head_filled;
  logic                head_lrf_valid;
  logic [4:0]          head_lrf_reg;
  logic [ORF_WAYS-1:0] head_orf_valid;
  logic [4:0]          head_orf_reg   [ORF_WAYS];
  logic [ORF_WAYS-1:0] stored_way_hit [SOURCES];
  logic [ORF_WAYS-1:0] fill_way_hit   [SOURCES];
  logic [SOURCES-1:0]  lrf_current_hit;
  logic [SOURCES-1:0]  lrf_hit;
  logic [SOURCES-1:0]  orf_hit;
  logic [ORF_WAYS-1:0] orf_way_hit    [SOURCES];
  logic [SOURCES-1:0]  result_same;
  logic [LOADS-1:0]    waited;
  logic [SOURCES-1:0]  load_wait;

  always_comb begin
    waited         = pend_valid & recorded;
    result_to_head = res_t_valid && res_t_warp == head_warp && slot_found;
    head_filled    = |(slot_hit & last_slot);

    // Tags of the head slot
    head_lrf_valid = |(slot_hit & lrf_valid);
    head_lrf_reg   = '0;
    head_orf_valid = '0;
    for (int w = 0; w < ORF_WAYS; w++) begin
      head_orf_reg[w] = '0;
    end
    for (int k = 0; k < SLOTS; k++) begin
      head_lrf_reg   |= slot_hit[k] ? lrf_reg[k] : '0;
      head_orf_valid |= slot_hit[k] ? stored_orf_valid[k] : '0;
      for (int w = 0; w < ORF_WAYS; w++) begin
        head_orf_reg[w] |= slot_hit[k] ? stored_orf_reg[k][w] : '0;
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      lrf_current_hit[s] = head_lrf_valid && head_lrf_reg == source_reg[s];

      for (int w = 0; w < ORF_WAYS; w++) begin
        stored_way_hit[s][w] = head_orf_valid[w] && head_orf_reg[w] == source_reg[s];
        fill_way_hit[s][w]   = fill_reg[w] == source_reg[s];
        orf_way_hit[s][w]    = head_filled && fill_ways[w] ? fill_way_hit[s][w] : stored_way_hit[s][w];
      end

      lrf_hit[s]     = result_to_head ? res_t_reg == source_reg[s] : lrf_current_hit[s];
      orf_hit[s]     = |orf_way_hit[s];
      result_same[s] = res_t_valid && res_t_warp == head_warp && res_t_reg == source_reg[s];

      load_wait[s] = 1'b0;
      for (int i = 0; i < LOADS; i++) begin
        load_wait[s] |= waited[i] && pend_warp[4*i +: 4] == head_warp && pend_reg[5*i +: 5] == source_reg[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Source choice and bank reads
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0] is_register;
  logic [SOURCES-1:0] usable;
  logic [SOURCES-1:0] lrf_take;
  logic [SOURCES-1:0] orf_take;
  logic [SOURCES-1:0] need_read;
  logic [SOURCES-1:0] bank_read;
  logic [SOURCES-1:0] read_shared;
  logic [SOURCES-1:0] bank_conflict;
  logic [SOURCES-1:0] served_now;
  logic [SOURCES-1:0] waiting;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      is_register[s] = source_mode[s] == MODE_REG || source_mode[s] == MODE_NOALLOC;
      usable[s]      = head_valid && !served[s] && is_register[s] && !load_wait[s];
      lrf_take[s]    = usable[s] && lrf_hit[s];
      orf_take[s]    = usable[s] && !lrf_hit[s] && orf_hit[s];

      // A source whose row this cycle's result writes waits one cycle, since
      // the macro cannot read and write one row at one edge.
      need_read[s]   = usable[s] && !lrf_hit[s] && !orf_hit[s] && !result_same[s];
    end

    // First reader of a bank in source order. The earliest source that needs
    // a bank reads it, so each source looks at need_read alone, and the
    // earliest match is taken last.
    for (int s = 0; s < SOURCES; s++) begin
      bank_read[s]     = need_read[s];
      read_shared[s]   = 1'b0;
      bank_conflict[s] = 1'b0;
      for (int t = s - 1; t >= 0; t--) begin
        if (need_read[t] && source_bank[t] == source_bank[s]) begin
          bank_read[s]     = 1'b0;
          read_shared[s]   = need_read[s] && source_reg[t] == source_reg[s];
          bank_conflict[s] = need_read[s] && source_reg[t] != source_reg[s];
        end
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      served_now[s] = head_valid && !served[s]
                   && (!is_register[s] || lrf_take[s] || orf_take[s] || bank_read[s] || read_shared[s]);
      waiting[s]    = !served[s] && is_register[s]
                   && (load_wait[s] || bank_conflict[s] || !lrf_hit[s] && !orf_hit[s] && result_same[s]);
    end

    head_done = head_valid && !(|waiting);
  end

  // ---------------------------------------------------------------------------
  // Load port
  // ---------------------------------------------------------------------------
  // The oldest pending load loses its port to a result on its bank, and to a
  // word that serves a source of its register, whose row read then comes
  // before the load's write. When no result takes the bank, such a source is
  // served exactly when it is usable and free of a bank conflict, since a
  // result to its row would take the bank, so the hold uses those two terms.
  logic [SOURCES-1:0] names_cand;
  logic               reader_hold;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      names_cand[s] = is_register[s] && head_warp == cand_warp && source_reg[s] == cand_reg;
    end
    reader_hold = |(names_cand & usable & ~bank_conflict);

    ld_win  = cand_valid && !cand_bank_taken && !reader_hold;
    ld_lost = cand_valid && !ld_win;
  end

  // ---------------------------------------------------------------------------
  // ORF allocation
  // ---------------------------------------------------------------------------
  // Ways are ranked by age among those that no source of this word reads, and
  // the n-th allocating source in source order takes the way of rank n. Ranks
  // of sources are one-hot, so no count lies between the tag compare and the
  // victim, and the way of each rank settles in parallel with the allocation.
  // Only the decision word needs the chosen ways in this cycle.
  logic [SOURCES-1:0]   allocate;
  logic [ORF_WAYS-1:0]  read_by         [SOURCES];
  logic [ORF_WAYS-1:0]  way_read;
  logic                 head_updated;
  logic [WAY_PAIRS-1:0] victim_order;
  logic [WAY_PAIRS-1:0] head_way_order;
  logic                 way_older       [ORF_WAYS][ORF_WAYS];
  logic [2:0]           older_free      [ORF_WAYS];
  logic [ORF_WAYS-1:0]  way_pick        [SOURCES];
  logic [SOURCES-1:0]   source_rank     [SOURCES];
  logic [WAY_BITS-1:0]  pick_number     [SOURCES];

  always_comb begin
    way_read = '0;
    for (int s = 0; s < SOURCES; s++) begin
      allocate[s] = bank_read[s] && source_mode[s] == MODE_REG && cfg_orf_alloc;
      read_by[s]  = orf_take[s] ? orf_way_hit[s] : '0;
      way_read   |= read_by[s];
    end

    // Age order of the head slot. The hit vector drives the slot mux itself
    // and only the victim's order waits for slot_found, so the lookup's OR
    // stays off the hit side. The last word's update is merged after the mux.
    head_updated   = |(slot_hit & last_slot) || !slot_found && |(slot_victim & last_slot);
    head_way_order = '0;
    victim_order   = '0;
    for (int k = 0; k < SLOTS; k++) begin
      head_way_order |= slot_hit[k] ? stored_way_order[k] : '0;
      victim_order   |= slot_victim[k] ? stored_way_order[k] : '0;
    end
    head_way_order |= slot_found ? '0 : victim_order;
    for (int i = 0; i < ORF_WAYS; i++) begin
      for (int j = i + 1; j < ORF_WAYS; j++) begin
        if (head_updated && !order_keep[i][j]) begin
          head_way_order[pair_index(i, j, ORF_WAYS)] = order_value[i][j];
        end
      end
    end

    for (int i = 0; i < ORF_WAYS; i++) begin
      for (int j = 0; j < ORF_WAYS; j++) begin
        if (i < j) begin
          way_older[i][j] = head_way_order[pair_index(i, j, ORF_WAYS)];
        end else if (i > j) begin
          way_older[i][j] = !head_way_order[pair_index(j, i, ORF_WAYS)];
        end else begin
          way_older[i][j] = 1'b0;
        end
      end
    end

    // Free ways older than each way
    for (int w = 0; w < ORF_WAYS; w++) begin
      older_free[w] = '0;
      for (int j = 0; j < ORF_WAYS; j++) begin
        if (j != w) begin
          older_free[w][j < w ? j : j - 1] = !way_read[j] && way_older[j][w];
        end
      end
    end

    // Free way of each rank
    for (int w = 0; w < ORF_WAYS; w++) begin
      for (int n = 0; n < SOURCES; n++) begin
        way_pick[n][w] = !way_read[w] && count_is(older_free[w], n);
      end
    end

    // One-hot rank of each source
    source_rank[0] = SOURCES'(1);
    for (int s = 1; s < SOURCES; s++) begin
      source_rank[s] = allocate[s-1] ? source_rank[s-1] << 1 : source_rank[s-1];
    end

    for (int n = 0; n < SOURCES; n++) begin
      pick_number[n] = '0;
      for (int w = 0; w < ORF_WAYS; w++) begin
        pick_number[n] |= way_pick[n][w] ? WAY_BITS'(w) : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]      slot_valid_next;
  logic [3:0]            slot_warp_next [SLOTS];
  logic [SLOT_PAIRS-1:0] slot_order_next;
  logic [SLOTS-1:0]      lrf_valid_next;
  logic [4:0]            lrf_reg_next   [SLOTS];
  logic [ORF_WAYS-1:0]   orf_valid_next [SLOTS];

  always_comb begin
    // Slot map and issue order
    for (int k = 0; k < SLOTS; k++) begin
      slot_valid_next[k] = slot_valid[k] || slot_cleared[k];
      slot_warp_next[k]  = slot_cleared[k] ? head_warp : slot_warp[k];
    end

    slot_order_next = slot_order;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (head_valid && slot_select[i]) begin
          slot_order_next[pair_index(i, j, SLOTS)] = 1'b0;
        end else if (head_valid && slot_select[j]) begin
          slot_order_next[pair_index(i, j, SLOTS)] = 1'b1;
        end
      end
    end

    for (int k = 0; k < SLOTS; k++) begin

      // LRF tag
      lrf_valid_next[k] = lrf_valid[k];
      lrf_reg_next[k]   = lrf_reg[k];
      if (slot_cleared[k]) begin
        lrf_valid_next[k] = 1'b0;
      end else if (res_t_valid && result_slot[k]) begin
        lrf_valid_next[k] = 1'b1;
        lrf_reg_next[k]   = res_t_reg;
      end else if (cand_clear && cand_slot[k] && cand_reg == lrf_reg[k]) begin
        lrf_valid_next[k] = 1'b0;
      end

      // ORF invalidation, the last word's fills included. This word's own
      // fills land in the tags next cycle and are not cleared here: a
      // result's register hits the LRF instead, and a load does not win in a
      // cycle whose word serves its register.
      for (int w = 0; w < ORF_WAYS; w++) begin
        orf_valid_next[k][w] = orf_valid[k][w]
                            && !slot_cleared[k]
                            && !(res_t_valid && result_slot[k] && res_t_reg == orf_reg[k][w])
                            && !(cand_clear && cand_slot[k] && cand_reg == orf_reg[k][w]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------------------
  // Slot 0 and way 0 start as the least recently used. The loads recorded
  // for the head are all ones before its first T cycle, so that cycle waits
  // for every pending load, and then shift down with the pending record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_order <= '1;
      lrf_valid  <= '0;
      served     <= '0;
      recorded   <= '1;
      last_slot  <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        stored_orf_valid[k] <= '0;
        stored_way_order[k] <= '1;
      end
    end else begin
      slot_valid <= slot_valid_next;
      slot_order <= slot_order_next;
      lrf_valid  <= lrf_valid_next;
      served     <= head_done ? '0 : served | served_now;
      recorded   <= !head_valid || head_done ? '1 : ld_win ? waited >> 1 : waited;
      last_slot  <= slot_select;
      for (int k = 0; k < SLOTS; k++) begin
        stored_orf_valid[k] <= orf_valid_next[k];
        stored_way_order[k] <= way_order[k];
      end
    end
  end

  // Tag contents and pending writes, no reset
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_warp[k] <= slot_warp_next[k];
      lrf_reg[k]   <= lrf_reg_next[k];
      for (int w = 0; w < ORF_WAYS; w++) begin
        stored_orf_reg[k][w] <= orf_reg[k][w];
      end
    end
    last_allocate   <= allocate;
    last_pick       <= way_pick;
    last_read_by    <= read_by;
    last_source_reg <= source_reg;
  end

  // ---------------------------------------------------------------------------
  // Decision word
  // ---------------------------------------------------------------------------
  logic [SLOT_BITS-1:0] slot_number;
  logic [SLOT_BITS-1:0] result_slot_number;
  logic [WAY_BITS-1:0]  way_number [SOURCES];
  logic [2:0]           select     [SOURCES];
  logic [3:0]           read_enable;
  logic [6:0]           read_row   [BANKS];

  always_comb begin
    slot_number        = '0;
    result_slot_number = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_number        |= slot_select[k] ? SLOT_BITS'(k) : '0;
      result_slot_number |= result_slot[k] ? SLOT_BITS'(k) : '0;
    end

    for (int s = 0; s < SOURCES; s++) begin
      // Way read, or way of the source's rank
      way_number[s] = '0;
      for (int w = 0; w < ORF_WAYS; w++) begin
        way_number[s] |= read_by[s][w] ? WAY_BITS'(w) : '0;
      end
      for (int n = 0; n < SOURCES; n++) begin
        way_number[s] |= allocate[s] && source_rank[s][n] ? pick_number[n] : '0;
      end

      if (source_mode[s] == MODE_UNUSED) begin
        select[s] = SEL_ZERO;
      end else if (source_mode[s] == MODE_IMM) begin
        select[s] = SEL_IMM;
      end else if (lrf_hit[s]) begin
        select[s] = SEL_LRF;
      end else if (orf_hit[s]) begin
        select[s] = SEL_ORF;
      end else begin
        select[s] = SEL_MRF;
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = 1'b0;
      read_row[b]    = '0;
      for (int s = 0; s < SOURCES; s++) begin
        read_enable[b] |= bank_read[s] && source_bank[s] == 2'(b);
        read_row[b]    |= bank_read[s] && source_bank[s] == 2'(b) ? source_row[s] : '0;
      end
    end
  end

  // Control fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_src_load <= '0;
      dec_src_fill <= '0;
      dec_rd_en    <= '0;
      dec_res_wr   <= 1'b0;
      dec_res_lrf  <= 1'b0;
      dec_ld_wr    <= 1'b0;
      word_last    <= 1'b0;
      word_regread <= '0;
    end else begin
      dec_src_load <= served_now;
      dec_src_fill <= allocate;
      dec_rd_en    <= read_enable;
      dec_res_wr   <= res_t_valid;
      dec_res_lrf  <= res_t_valid && |result_slot;
      dec_ld_wr    <= ld_win;
      word_last    <= head_done;
      word_regread <= served_now & is_register;
    end
  end

  // Data fields, no reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      dec_src_sel[3*s +: 3]   <= select[s];
      dec_src_index[5*s +: 5] <= lrf_take[s] ? ENTRY_BITS'(slot_number) : {slot_number, way_number[s]};
      dec_src_bank[2*s +: 2]  <= source_bank[s];
      word_src_reg[5*s +: 5]  <= source_reg[s];
    end
    for (int b = 0; b < BANKS; b++) begin
      dec_rd_row[7*b +: 7] <= read_row[b];
    end
    dec_imm       <= head_instr[ISS_IMM_LSB +: 32];
    dec_res_bank  <= bank_of(res_t_warp, res_t_reg);
    dec_res_row   <= row_of(res_t_warp, res_t_reg);
    dec_res_slot  <= result_slot_number;
    dec_ld_bank   <= bank_of(cand_warp, cand_reg);
    dec_ld_row    <= row_of(cand_warp, cand_reg);
    word_tag      <= head_instr[ISS_TAG_LSB +: 7];
    word_src_warp <= head_warp;
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  // Three sources read at most three banks, so the top bit of ev_mrf_reads
  // is always 0 and has no register.
  logic [1:0] lrf_count;
  logic [1:0] orf_count;
  logic [1:0] read_count;
  logic [1:0] read_events;

  always_comb begin
    lrf_count  = '0;
    orf_count  = '0;
    read_count = '0;
    for (int s = 0; s < SOURCES; s++) begin
      lrf_count  += 2'(lrf_take[s]);
      orf_count  += 2'(orf_take[s]);
      read_count += 2'(bank_read[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_conflict  <= 1'b0;
      ev_lrf_hits  <= '0;
      ev_orf_hits  <= '0;
      read_events  <= '0;
      ev_reassign  <= 1'b0;
    end else begin
      ev_conflict  <= |bank_conflict;
      ev_lrf_hits  <= lrf_count;
      ev_orf_hits  <= orf_count;
      read_events  <= read_count;
      ev_reassign  <= reassign;
    end
  end

  assign ev_mrf_reads = {1'b0, read_events};

endmodule
