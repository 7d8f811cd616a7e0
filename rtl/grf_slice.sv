// =============================================================================
// grf_slice.sv
// Register file partition for four lanes
// =============================================================================

module grf_slice
  import galjoen_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [3*SOURCES-1:0]          dec_src_sel,
  input  logic [SOURCES-1:0]            dec_src_load,
  input  logic [ENTRY_BITS*SOURCES-1:0] dec_src_index,
  input  logic [2*SOURCES-1:0]          dec_src_bank,
  input  logic [SOURCES-1:0]            dec_src_fill,
  input  logic [31:0]                   dec_imm,
  input  logic [BANKS-1:0]              dec_rd_en,
  input  logic [7*BANKS-1:0]            dec_rd_row,
  input  logic                          dec_res_take,
  input  logic                          dec_res_wr,
  input  logic [1:0]                    dec_res_bank,
  input  logic [6:0]                    dec_res_row,
  input  logic                          dec_res_lrf,
  input  logic [SLOT_BITS-1:0]          dec_res_slot,
  input  logic                          dec_ld_wr,
  input  logic [1:0]                    dec_ld_bank,
  input  logic [6:0]                    dec_ld_row,
  input  logic [SOURCES-1:0]            dec_late,
  input  logic                          ld_capture,
  input  logic [SLICE_BITS-1:0]         ld_data,
  input  logic [SLICE_LANES-1:0]        ld_mask,
  input  logic [SLICE_BITS-1:0]         res_data,
  output logic [SLICE_BITS-1:0]         opd_src0,
  output logic [SLICE_BITS-1:0]         opd_src1,
  output logic [SLICE_BITS-1:0]         opd_src2,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SLICE_CHAINS-1:0]       scan_in,
  output logic [SLICE_CHAINS-1:0]       scan_out
);

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------
  // The reset arrives late from the spine and fans out to every control flop,
  // so it is registered once at the pin and the register drives the fan-out.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Decision word registers (B)
  // ---------------------------------------------------------------------------
  logic [3*SOURCES-1:0]          dec_src_sel_q;
  logic [SOURCES-1:0]            dec_src_load_q;
  logic [ENTRY_BITS*SOURCES-1:0] dec_src_index_q;
  logic [2*SOURCES-1:0]          dec_src_bank_q;
  logic [SOURCES-1:0]            dec_src_fill_q;
  logic [31:0]                   dec_imm_q;
  logic [BANKS-1:0]              dec_rd_en_q;
  logic [7*BANKS-1:0]            dec_rd_row_q;
  logic                          dec_res_take_q;
  logic                          dec_res_wr_q;
  logic [1:0]                    dec_res_bank_q;
  logic [6:0]                    dec_res_row_q;
  logic                          dec_res_lrf_q;
  logic [SLOT_BITS-1:0]          dec_res_slot_q;
  logic                          dec_ld_wr_q;
  logic [1:0]                    dec_ld_bank_q;
  logic [6:0]                    dec_ld_row_q;
  logic [SOURCES-1:0]            dec_late_q;

  // Enables
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      dec_src_load_q <= '0;
      dec_src_fill_q <= '0;
      dec_rd_en_q    <= '0;
      dec_res_take_q <= 1'b0;
      dec_res_wr_q   <= 1'b0;
      dec_res_lrf_q  <= 1'b0;
      dec_ld_wr_q    <= 1'b0;
    end else begin
      dec_src_load_q <= dec_src_load;
      dec_src_fill_q <= dec_src_fill;
      dec_rd_en_q    <= dec_rd_en;
      dec_res_take_q <= dec_res_take;
      dec_res_wr_q   <= dec_res_wr;
      dec_res_lrf_q  <= dec_res_lrf;
      dec_ld_wr_q    <= dec_ld_wr;
    end
  end

  // Selects, addresses and immediate
  always_ff @(posedge clk) begin
    dec_src_sel_q   <= dec_src_sel;
    dec_src_index_q <= dec_src_index;
    dec_src_bank_q  <= dec_src_bank;
    dec_imm_q       <= dec_imm;
    dec_rd_row_q    <= dec_rd_row;
    dec_res_bank_q  <= dec_res_bank;
    dec_res_row_q   <= dec_res_row;
    dec_res_slot_q  <= dec_res_slot;
    dec_ld_bank_q   <= dec_ld_bank;
    dec_ld_row_q    <= dec_ld_row;
    dec_late_q      <= dec_late;
  end

  // ---------------------------------------------------------------------------
  // Source select registers (R)
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0][ORF_ENTRIES-1:0]  orf_fill_d;
  logic [SOURCES-1:0][ACTIVE_WARPS-1:0] lrf_pick_d;
  logic [SOURCES-1:0][ORF_ENTRIES-1:0]  orf_pick_d;
  logic [SOURCES-1:0][BANKS-1:0]        bank_pick_d;
  logic [SOURCES-1:0]                   imm_pick_d;

  logic [SOURCES-1:0]                   opd_load_q;
  logic [SOURCES-1:0][ORF_ENTRIES-1:0]  orf_fill_q;
  logic [SOURCES-1:0][ACTIVE_WARPS-1:0] lrf_pick_q;
  logic [SOURCES-1:0][ORF_ENTRIES-1:0]  orf_pick_q;
  logic [SOURCES-1:0][BANKS-1:0]        bank_pick_q;
  logic [SOURCES-1:0]                   imm_pick_q;
  logic [31:0]                          imm_q;

  // One-hot decode
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic [2:0]            select;
      logic [ENTRY_BITS-1:0] index;
      logic [1:0]            bank;

      select = dec_src_sel_q[3*s +: 3];
      index  = dec_src_index_q[ENTRY_BITS*s +: ENTRY_BITS];
      bank   = dec_src_bank_q[2*s +: 2];

      imm_pick_d[s] = select == SEL_IMM;

      for (int j = 0; j < ACTIVE_WARPS; j++) begin
        lrf_pick_d[s][j] = (select == SEL_LRF) & (index == ENTRY_BITS'(j));
      end

      for (int j = 0; j < ORF_ENTRIES; j++) begin
        orf_pick_d[s][j] = (select == SEL_ORF) & (index == ENTRY_BITS'(j));
        orf_fill_d[s][j] = dec_src_fill_q[s] & (index == ENTRY_BITS'(j));
      end

      for (int b = 0; b < BANKS; b++) begin
        bank_pick_d[s][b] = (select == SEL_MRF) & (bank == 2'(b));
      end
    end
  end

  // Enables
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      opd_load_q <= '0;
      orf_fill_q <= '0;
    end else begin
      opd_load_q <= dec_src_load_q;
      orf_fill_q <= orf_fill_d;
    end
  end

  // Selects
  always_ff @(posedge clk) begin
    lrf_pick_q  <= lrf_pick_d;
    orf_pick_q  <= orf_pick_d;
    bank_pick_q <= bank_pick_d;
    imm_pick_q  <= imm_pick_d;
  end

  // The immediate reaches the pins only through a loaded operand that
  // selects it, so it is clocked only then. The load bits are reset and the
  // selects are not, which keeps the gate's enable known after reset.
  logic imm_clk;

  grf_clock_gate u_imm_gate (
    .clk         (clk),
    .enable      (|(imm_pick_d & dec_src_load_q)),
    .test_enable (test_mode),
    .gated_clk   (imm_clk)
  );

  always_ff @(posedge imm_clk) begin
    imm_q <= dec_imm_q;
  end

  // ---------------------------------------------------------------------------
  // Result path
  // ---------------------------------------------------------------------------
  logic [SLICE_BITS-1:0] res_input_q;
  logic [SLICE_BITS-1:0] res_second_q;
  logic                  result_clk;
  logic [SLICE_BITS-1:0] last_result_q;

  always_ff @(posedge clk) begin
    res_input_q  <= res_data;
    res_second_q <= res_input_q;
  end

  grf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (dec_res_take_q),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    last_result_q <= res_second_q;
  end

  // ---------------------------------------------------------------------------
  // Load register
  // ---------------------------------------------------------------------------
  logic [SLICE_BITS-1:0]  load_data_q;
  logic [SLICE_LANES-1:0] load_mask_q;
  logic                   load_clk;

  // ld_capture arrives late from the east end of the spine, but it drives
  // one gate's enable in place of 132 data selects.
  grf_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ld_capture),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data_q <= ld_data;
    load_mask_q <= ld_mask;
  end

  // ---------------------------------------------------------------------------
  // Main register file banks
  // ---------------------------------------------------------------------------
  logic [SLICE_BITS-1:0]                 load_bit_mask;
  logic [BANKS-1:0]                      res_bank_hit;
  logic [BANKS-1:0]                      ld_bank_hit;
  logic [BANKS-1:0][1:0]                 half_write;
  logic [BANKS-1:0][6:0]                 bank_write_row;
  logic [BANKS-1:0][SLICE_BITS-1:0]      bank_write_data;
  logic [BANKS-1:0][SLICE_BITS-1:0]      bank_write_mask;
  logic [BANKS-1:0][SLICE_BITS-1:0]      bank_data;

  // Lane mask to bit mask
  always_comb begin
    for (int i = 0; i < SLICE_LANES; i++) begin
      load_bit_mask[32*i +: 32] = {32{load_mask_q[i]}};
    end
  end

  // A result and a load never write one bank in one cycle, so the result hit
  // alone steers the row, data and mask of a bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      res_bank_hit[b]    = dec_res_wr_q & (dec_res_bank_q == 2'(b));
      ld_bank_hit[b]     = dec_ld_wr_q & (dec_ld_bank_q == 2'(b));
      bank_write_row[b]  = res_bank_hit[b] ? dec_res_row_q : dec_ld_row_q;
      bank_write_data[b] = res_bank_hit[b] ? last_result_q : load_data_q;
      bank_write_mask[b] = res_bank_hit[b] ? '1 : load_bit_mask;
    end
  end

  // A load that leaves both lanes of a macro out of its mask writes nothing
  // there, so that macro's write clock stays off.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < 2; h++) begin
        half_write[b][h] = res_bank_hit[b] | (ld_bank_hit[b] & (|load_mask_q[2*h +: 2]));
      end
    end
  end

  // Bank 0
  grf_sram_128x64 u_mrf_b0_h0 (
    .clk          (clk),
    .read_enable  (dec_rd_en_q[0]),
    .read_row     (dec_rd_row_q[6:0]),
    .read_data    (bank_data[0][63:0]),
    .write_enable (half_write[0][0]),
    .write_row    (bank_write_row[0]),
    .write_data   (bank_write_data[0][63:0]),
    .write_mask   (bank_write_mask[0][63:0]),
    .test_mode    (test_mode)
  );

  grf_sram_128x64 u_mrf_b0_h1 (
    .clk          (clk),
    .read_enable  (dec_rd_en_q[0]),
    .read_row     (dec_rd_row_q[6:0]),
    .read_data    (bank_data[0][127:64]),
    .write_enable (half_write[0][1]),
    .write_row    (bank_write_row[0]),
    .write_data   (bank_write_data[0][127:64]),
    .write_mask   (bank_write_mask[0][127:64]),
    .test_mode    (test_mode)
  );

  // Bank 1
  grf_sram_128x64 u_mrf_b1_h0 (
    .clk          (clk),
    .read_enable  (dec_rd_en_q[1]),
    .read_row     (dec_rd_row_q[13:7]),
    .read_data    (bank_data[1][63:0]),
    .write_enable (half_write[1][0]),
    .write_row    (bank_write_row[1]),
    .write_data   (bank_write_data[1][63:0]),
    .write_mask   (bank_write_mask[1][63:0]),
    .test_mode    (test_mode)
  );

  grf_sram_128x64 u_mrf_b1_h1 (
    .clk          (clk),
    .read_enable  (dec_rd_en_q[1]),
    .read_row     (dec_rd_row_q[13:7]),
    .read_data    (bank_data[1][127:64]),
    .write_enable (half_write[1][1]),
    .write_row    (bank_write_row[1]),
    .write_data   (bank_write_data[1][127:64]),
    .write_mask   (bank_write_mask[1][127:64]),
    .test_mode    (test_mode)
  );

  // Bank 2
  grf_sram_128x64 u_mrf_b2_h0 (
    .clk          (clk),
    .read_enable  (dec_rd_en_q[2]),
    .read_row     (dec_rd_row_q[20:14]),
    .read_data    (bank_data[2][63:0]),
    .write_enable (half_write[2][0]),
    .write_row    (bank_write_row[2]),
    .write_data   (bank_write_data[2][63:0]),
    .write_mask   (bank_write_mask[2][63:0]),
    .test_mode    (test_mode)
  );

  grf_sram_128x64 u_mrf_b2_h1 (
    .clk          (clk),
    .read_enable  (dec_rd_en_q[2]),
    .read_row     (dec_rd_row_q[20:14]),
    .read_data    (bank_data[2][127:64]),
    .write_enable (half_write[2][1]),
    .write_row    (bank_write_row[2]),
    .write_data   (bank_write_data[2][127:64]),
    .write_mask   (bank_write_mask[2][127:64]),
    .test_mode    (test_mode)
  );

  // Bank 3
  grf_sram_128x64 u_mrf_b3_h0 (
    .clk          (clk),
    .read_enable  (dec_rd_en_q[3]),
    .read_row     (dec_rd_row_q[27:21]),
    .read_data    (bank_data[3][63:0]),
    .write_enable (half_write[3][0]),
    .write_row    (bank_write_row[3]),
    .write_data   (bank_write_data[3][63:0]),
    .write_mask   (bank_write_mask[3][63:0]),
    .test_mode    (test_mode)
  );

  grf_sram_128x64 u_mrf_b3_h1 (
    .clk          (clk),
    .read_enable  (dec_rd_en_q[3]),
    .read_row     (dec_rd_row_q[27:21]),
    .read_data    (bank_data[3][127:64]),
    .write_enable (half_write[3][1]),
    .write_row    (bank_write_row[3]),
    .write_data   (bank_write_data[3][127:64]),
    .write_mask   (bank_write_mask[3][127:64]),
    .test_mode    (test_mode)
  );

  // ---------------------------------------------------------------------------
  // LRF and ORF
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0][SLICE_BITS-1:0] cache_data;
  logic [SOURCES-1:0][SLICE_BITS-1:0] mrf_data;

  grf_cache_array u_cache (
    .clk             (clk),
    .test_mode       (test_mode),
    .lrf_write       (dec_res_lrf_q),
    .lrf_write_slot  (dec_res_slot_q),
    .lrf_write_data  (last_result_q),
    .orf_fill_select (orf_fill_q),
    .orf_fill_data   (mrf_data),
    .lrf_read_select (lrf_pick_q),
    .orf_read_select (orf_pick_q),
    .read_data       (cache_data)
  );

  // ---------------------------------------------------------------------------
  // Operand select and registers (O)
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0][SLICE_BITS-1:0] operand_next;
  logic [SOURCES-1:0]                 opd_clk;
  logic [SLICE_BITS-1:0]              opd_src0_q;
  logic [SLICE_BITS-1:0]              opd_src1_q;
  logic [SLICE_BITS-1:0]              opd_src2_q;

  // Source 0
  grf_operand_mux u_mux0 (
    .bank_select      (bank_pick_q[0]),
    .bank_data        (bank_data),
    .cache_data       (cache_data[0]),
    .immediate_select (imm_pick_q[0]),
    .immediate        (imm_q),
    .late_select      (dec_late_q[0]),
    .last_result      (last_result_q),
    .mrf_data         (mrf_data[0]),
    .operand          (operand_next[0])
  );

  grf_clock_gate u_opd_gate0 (
    .clk         (clk),
    .enable      (opd_load_q[0]),
    .test_enable (test_mode),
    .gated_clk   (opd_clk[0])
  );

  always_ff @(posedge opd_clk[0]) begin
    opd_src0_q <= operand_next[0];
  end

  // Source 1
  grf_operand_mux u_mux1 (
    .bank_select      (bank_pick_q[1]),
    .bank_data        (bank_data),
    .cache_data       (cache_data[1]),
    .immediate_select (imm_pick_q[1]),
    .immediate        (imm_q),
    .late_select      (dec_late_q[1]),
    .last_result      (last_result_q),
    .mrf_data         (mrf_data[1]),
    .operand          (operand_next[1])
  );

  grf_clock_gate u_opd_gate1 (
    .clk         (clk),
    .enable      (opd_load_q[1]),
    .test_enable (test_mode),
    .gated_clk   (opd_clk[1])
  );

  always_ff @(posedge opd_clk[1]) begin
    opd_src1_q <= operand_next[1];
  end

  // Source 2
  grf_operand_mux u_mux2 (
    .bank_select      (bank_pick_q[2]),
    .bank_data        (bank_data),
    .cache_data       (cache_data[2]),
    .immediate_select (imm_pick_q[2]),
    .immediate        (imm_q),
    .late_select      (dec_late_q[2]),
    .last_result      (last_result_q),
    .mrf_data         (mrf_data[2]),
    .operand          (operand_next[2])
  );

  grf_clock_gate u_opd_gate2 (
    .clk         (clk),
    .enable      (opd_load_q[2]),
    .test_enable (test_mode),
    .gated_clk   (opd_clk[2])
  );

  always_ff @(posedge opd_clk[2]) begin
    opd_src2_q <= operand_next[2];
  end

  assign opd_src0 = opd_src0_q;
  assign opd_src1 = opd_src1_q;
  assign opd_src2 = opd_src2_q;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched after placement, where scan_en and scan_in are connected
  assign scan_out = '0;

endmodule
