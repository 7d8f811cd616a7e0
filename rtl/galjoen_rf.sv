// =============================================================================
// galjoen_rf.sv
// Galjoen-RF top level with spine and partitions
// =============================================================================

module galjoen_rf (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          iss_valid,
  output logic          iss_ready,
  input  logic [63:0]   iss_instr,

  input  logic          res_valid,
  output logic          res_ready,
  input  logic [3:0]    res_warp,
  input  logic [4:0]    res_reg,
  input  logic [1023:0] res_data,

  input  logic          ld_valid,
  output logic          ld_ready,
  input  logic [3:0]    ld_warp,
  input  logic [4:0]    ld_reg,
  input  logic [31:0]   ld_mask,
  input  logic [1023:0] ld_data,

  output logic          opd_valid,
  output logic [6:0]    opd_tag,
  output logic [1023:0] opd_src0,
  output logic [1023:0] opd_src1,
  output logic [1023:0] opd_src2,

  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  logic spine_rst_n;
  logic slice_rst_q;
  logic ready_en_q;
  logic slice_rst_n;
  logic ready_en;

  grf_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (spine_rst_n)
  );

  // The partitions leave reset one edge after the spine, and the ready flops
  // are released one edge after the partitions. Like the synchronizer, these
  // stages are bypassed in test mode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_rst_q <= 1'b0;
      ready_en_q  <= 1'b0;
    end else begin
      slice_rst_q <= spine_rst_n;
      ready_en_q  <= slice_rst_q;
    end
  end

  grf_reset_bypass u_slice_rst_bypass (
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .stage_n   (slice_rst_q),
    .rst_out_n (slice_rst_n)
  );

  grf_reset_bypass u_ready_bypass (
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .stage_n   (ready_en_q),
    .rst_out_n (ready_en)
  );

  // ---------------------------------------------------------------------------
  // APB reset
  // ---------------------------------------------------------------------------
  logic apb_spine_rst_n;

  grf_reset_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_spine_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Spine signals
  // ---------------------------------------------------------------------------
  logic            head_valid;
  logic [63:0]     head_instr;
  logic            head_done;

  logic            res_t_valid;
  logic [3:0]      res_t_warp;
  logic [4:0]      res_t_reg;

  logic [1023:0]   ld_part_data;
  logic [31:0]     ld_part_mask;
  logic            ld_capture;
  logic [2:0]      pend_valid;
  logic [11:0]     pend_warp;
  logic [14:0]     pend_reg;
  logic            cand_valid;
  logic [3:0]      cand_warp;
  logic [4:0]      cand_reg;
  logic            ld_win;
  logic            ld_lost;
  logic            ld_force_gap;

  logic            word_last;
  logic [6:0]      word_tag;
  logic [2:0]      word_regread;
  logic [3:0]      word_src_warp;
  logic [14:0]     word_src_reg;

  logic            cfg_req;
  logic [1:0]      cfg_data;
  logic            cfg_ack;
  logic            cfg_orf_alloc;
  logic            cnt_req;
  logic [3:0]      cnt_index;
  logic            cnt_ack;
  logic [31:0]     cnt_snapshot;

  logic            ev_issued;
  logic            ev_conflict;
  logic [1:0]      ev_lrf_hits;
  logic [1:0]      ev_orf_hits;
  logic [2:0]      ev_mrf_reads;
  logic            ev_load;
  logic            ev_ld_stall;
  logic            ev_reassign;

  // ---------------------------------------------------------------------------
  // Decision word
  // ---------------------------------------------------------------------------
  logic [8:0]      dec_src_sel;
  logic [2:0]      dec_src_load;
  logic [14:0]     dec_src_index;
  logic [5:0]      dec_src_bank;
  logic [2:0]      dec_src_fill;
  logic [31:0]     dec_imm;
  logic [3:0]      dec_rd_en;
  logic [27:0]     dec_rd_row;
  logic            dec_res_take;
  logic            dec_res_wr;
  logic [1:0]      dec_res_bank;
  logic [6:0]      dec_res_row;
  logic            dec_res_lrf;
  logic [2:0]      dec_res_slot;
  logic            dec_ld_wr;
  logic [1:0]      dec_ld_bank;
  logic [6:0]      dec_ld_row;
  logic [2:0]      dec_late;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  grf_issue_skid u_issue (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .rst_async_n (rst_n),
    .ready_en    (ready_en),
    .iss_valid   (iss_valid),
    .iss_instr   (iss_instr),
    .iss_ready   (iss_ready),
    .head_valid  (head_valid),
    .head_instr  (head_instr),
    .head_done   (head_done),
    .ev_issued   (ev_issued)
  );

  grf_result_ctrl u_result (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .rst_async_n  (rst_n),
    .ready_en     (ready_en),
    .ld_force_gap (ld_force_gap),
    .res_valid    (res_valid),
    .res_warp     (res_warp),
    .res_reg      (res_reg),
    .res_ready    (res_ready),
    .res_t_valid  (res_t_valid),
    .res_t_warp   (res_t_warp),
    .res_t_reg    (res_t_reg),
    .dec_res_take (dec_res_take)
  );

  grf_load_ctrl u_load (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .rst_async_n  (rst_n),
    .ready_en     (ready_en),
    .test_mode    (test_mode),
    .ld_valid     (ld_valid),
    .ld_warp      (ld_warp),
    .ld_reg       (ld_reg),
    .ld_mask      (ld_mask),
    .ld_data      (ld_data),
    .ld_ready     (ld_ready),
    .ld_capture   (ld_capture),
    .ld_part_data (ld_part_data),
    .ld_part_mask (ld_part_mask),
    .pend_valid   (pend_valid),
    .pend_warp    (pend_warp),
    .pend_reg     (pend_reg),
    .cand_valid   (cand_valid),
    .cand_warp    (cand_warp),
    .cand_reg     (cand_reg),
    .ld_win       (ld_win),
    .ld_lost      (ld_lost),
    .ld_force_gap (ld_force_gap),
    .ev_ld_stall  (ev_ld_stall),
    .ev_load      (ev_load)
  );

  // ---------------------------------------------------------------------------
  // Tag stage and late bypass
  // ---------------------------------------------------------------------------
  grf_tag_unit u_tag (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .cfg_orf_alloc (cfg_orf_alloc),
    .head_valid    (head_valid),
    .head_instr    (head_instr),
    .head_done     (head_done),
    .res_t_valid   (res_t_valid),
    .res_t_warp    (res_t_warp),
    .res_t_reg     (res_t_reg),
    .pend_valid    (pend_valid),
    .pend_warp     (pend_warp),
    .pend_reg      (pend_reg),
    .cand_valid    (cand_valid),
    .cand_warp     (cand_warp),
    .cand_reg      (cand_reg),
    .ld_win        (ld_win),
    .ld_lost       (ld_lost),
    .dec_src_sel   (dec_src_sel),
    .dec_src_load  (dec_src_load),
    .dec_src_index (dec_src_index),
    .dec_src_bank  (dec_src_bank),
    .dec_src_fill  (dec_src_fill),
    .dec_imm       (dec_imm),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_row    (dec_rd_row),
    .dec_res_wr    (dec_res_wr),
    .dec_res_bank  (dec_res_bank),
    .dec_res_row   (dec_res_row),
    .dec_res_lrf   (dec_res_lrf),
    .dec_res_slot  (dec_res_slot),
    .dec_ld_wr     (dec_ld_wr),
    .dec_ld_bank   (dec_ld_bank),
    .dec_ld_row    (dec_ld_row),
    .word_last     (word_last),
    .word_tag      (word_tag),
    .word_regread  (word_regread),
    .word_src_warp (word_src_warp),
    .word_src_reg  (word_src_reg),
    .ev_conflict   (ev_conflict),
    .ev_lrf_hits   (ev_lrf_hits),
    .ev_orf_hits   (ev_orf_hits),
    .ev_mrf_reads  (ev_mrf_reads),
    .ev_reassign   (ev_reassign)
  );

  grf_bypass_ctrl u_bypass (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .res_t_valid   (res_t_valid),
    .res_t_warp    (res_t_warp),
    .res_t_reg     (res_t_reg),
    .word_regread  (word_regread),
    .word_src_warp (word_src_warp),
    .word_src_reg  (word_src_reg),
    .dec_late      (dec_late)
  );

  // ---------------------------------------------------------------------------
  // Operand control
  // ---------------------------------------------------------------------------
  // The last word's flag and tag follow the partitions' B, R and O registers,
  // so opd_valid rises with the operand registers.
  logic       last_b;
  logic       last_r;
  logic [6:0] tag_b;
  logic [6:0] tag_r;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      last_b    <= 1'b0;
      last_r    <= 1'b0;
      opd_valid <= 1'b0;
      tag_b     <= '0;
      tag_r     <= '0;
      opd_tag   <= '0;
    end else begin
      last_b    <= word_last;
      last_r    <= last_b;
      opd_valid <= last_r;
      tag_b     <= word_tag;
      tag_r     <= tag_b;
      opd_tag   <= tag_r;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and configuration
  // ---------------------------------------------------------------------------
  grf_counters u_counters (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .test_mode     (test_mode),
    .ev_issued     (ev_issued),
    .ev_conflict   (ev_conflict),
    .ev_lrf_hits   (ev_lrf_hits),
    .ev_orf_hits   (ev_orf_hits),
    .ev_mrf_reads  (ev_mrf_reads),
    .ev_result     (res_t_valid),
    .ev_load       (ev_load),
    .ev_ld_stall   (ev_ld_stall),
    .ev_reassign   (ev_reassign),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .cfg_orf_alloc (cfg_orf_alloc),
    .cfg_count_en  (),
    .cnt_req       (cnt_req),
    .cnt_index     (cnt_index),
    .cnt_ack       (cnt_ack),
    .cnt_snapshot  (cnt_snapshot)
  );

  grf_apb_regs u_apb (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_spine_rst_n),
    .apb_rst_async_n (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cnt_req         (cnt_req),
    .cnt_index       (cnt_index),
    .cnt_ack         (cnt_ack),
    .cnt_snapshot    (cnt_snapshot),
    .core_ready      (ready_en)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  grf_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .dec_src_sel   (dec_src_sel),
    .dec_src_load  (dec_src_load),
    .dec_src_index (dec_src_index),
    .dec_src_bank  (dec_src_bank),
    .dec_src_fill  (dec_src_fill),
    .dec_imm       (dec_imm),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_row    (dec_rd_row),
    .dec_res_take  (dec_res_take),
    .dec_res_wr    (dec_res_wr),
    .dec_res_bank  (dec_res_bank),
    .dec_res_row   (dec_res_row),
    .dec_res_lrf   (dec_res_lrf),
    .dec_res_slot  (dec_res_slot),
    .dec_ld_wr     (dec_ld_wr),
    .dec_ld_bank   (dec_ld_bank),
    .dec_ld_row    (dec_ld_row),
    .dec_late      (dec_late),
    .ld_capture    (ld_capture),
    .ld_data       (ld_part_data[127:0]),
    .ld_mask       (ld_part_mask[3:0]),
    .res_data      (res_data[127:0]),
    .opd_src0      (opd_src0[127:0]),
    .opd_src1      (opd_src1[127:0]),
    .opd_src2      (opd_src2[127:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  grf_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .dec_src_sel   (dec_src_sel),
    .dec_src_load  (dec_src_load),
    .dec_src_index (dec_src_index),
    .dec_src_bank  (dec_src_bank),
    .dec_src_fill  (dec_src_fill),
    .dec_imm       (dec_imm),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_row    (dec_rd_row),
    .dec_res_take  (dec_res_take),
    .dec_res_wr    (dec_res_wr),
    .dec_res_bank  (dec_res_bank),
    .dec_res_row   (dec_res_row),
    .dec_res_lrf   (dec_res_lrf),
    .dec_res_slot  (dec_res_slot),
    .dec_ld_wr     (dec_ld_wr),
    .dec_ld_bank   (dec_ld_bank),
    .dec_ld_row    (dec_ld_row),
    .dec_late      (dec_late),
    .ld_capture    (ld_capture),
    .ld_data       (ld_part_data[255:128]),
    .ld_mask       (ld_part_mask[7:4]),
    .res_data      (res_data[255:128]),
    .opd_src0      (opd_src0[255:128]),
    .opd_src1      (opd_src1[255:128]),
    .opd_src2      (opd_src2[255:128]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  grf_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .dec_src_sel   (dec_src_sel),
    .dec_src_load  (dec_src_load),
    .dec_src_index (dec_src_index),
    .dec_src_bank  (dec_src_bank),
    .dec_src_fill  (dec_src_fill),
    .dec_imm       (dec_imm),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_row    (dec_rd_row),
    .dec_res_take  (dec_res_take),
    .dec_res_wr    (dec_res_wr),
    .dec_res_bank  (dec_res_bank),
    .dec_res_row   (dec_res_row),
    .dec_res_lrf   (dec_res_lrf),
    .dec_res_slot  (dec_res_slot),
    .dec_ld_wr     (dec_ld_wr),
    .dec_ld_bank   (dec_ld_bank),
    .dec_ld_row    (dec_ld_row),
    .dec_late      (dec_late),
    .ld_capture    (ld_capture),
    .ld_data       (ld_part_data[383:256]),
    .ld_mask       (ld_part_mask[11:8]),
    .res_data      (res_data[383:256]),
    .opd_src0      (opd_src0[383:256]),
    .opd_src1      (opd_src1[383:256]),
    .opd_src2      (opd_src2[383:256]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  grf_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .dec_src_sel   (dec_src_sel),
    .dec_src_load  (dec_src_load),
    .dec_src_index (dec_src_index),
    .dec_src_bank  (dec_src_bank),
    .dec_src_fill  (dec_src_fill),
    .dec_imm       (dec_imm),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_row    (dec_rd_row),
    .dec_res_take  (dec_res_take),
    .dec_res_wr    (dec_res_wr),
    .dec_res_bank  (dec_res_bank),
    .dec_res_row   (dec_res_row),
    .dec_res_lrf   (dec_res_lrf),
    .dec_res_slot  (dec_res_slot),
    .dec_ld_wr     (dec_ld_wr),
    .dec_ld_bank   (dec_ld_bank),
    .dec_ld_row    (dec_ld_row),
    .dec_late      (dec_late),
    .ld_capture    (ld_capture),
    .ld_data       (ld_part_data[511:384]),
    .ld_mask       (ld_part_mask[15:12]),
    .res_data      (res_data[511:384]),
    .opd_src0      (opd_src0[511:384]),
    .opd_src1      (opd_src1[511:384]),
    .opd_src2      (opd_src2[511:384]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  grf_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .dec_src_sel   (dec_src_sel),
    .dec_src_load  (dec_src_load),
    .dec_src_index (dec_src_index),
    .dec_src_bank  (dec_src_bank),
    .dec_src_fill  (dec_src_fill),
    .dec_imm       (dec_imm),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_row    (dec_rd_row),
    .dec_res_take  (dec_res_take),
    .dec_res_wr    (dec_res_wr),
    .dec_res_bank  (dec_res_bank),
    .dec_res_row   (dec_res_row),
    .dec_res_lrf   (dec_res_lrf),
    .dec_res_slot  (dec_res_slot),
    .dec_ld_wr     (dec_ld_wr),
    .dec_ld_bank   (dec_ld_bank),
    .dec_ld_row    (dec_ld_row),
    .dec_late      (dec_late),
    .ld_capture    (ld_capture),
    .ld_data       (ld_part_data[639:512]),
    .ld_mask       (ld_part_mask[19:16]),
    .res_data      (res_data[639:512]),
    .opd_src0      (opd_src0[639:512]),
    .opd_src1      (opd_src1[639:512]),
    .opd_src2      (opd_src2[639:512]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  grf_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .dec_src_sel   (dec_src_sel),
    .dec_src_load  (dec_src_load),
    .dec_src_index (dec_src_index),
    .dec_src_bank  (dec_src_bank),
    .dec_src_fill  (dec_src_fill),
    .dec_imm       (dec_imm),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_row    (dec_rd_row),
    .dec_res_take  (dec_res_take),
    .dec_res_wr    (dec_res_wr),
    .dec_res_bank  (dec_res_bank),
    .dec_res_row   (dec_res_row),
    .dec_res_lrf   (dec_res_lrf),
    .dec_res_slot  (dec_res_slot),
    .dec_ld_wr     (dec_ld_wr),
    .dec_ld_bank   (dec_ld_bank),
    .dec_ld_row    (dec_ld_row),
    .dec_late      (dec_late),
    .ld_capture    (ld_capture),
    .ld_data       (ld_part_data[767:640]),
    .ld_mask       (ld_part_mask[23:20]),
    .res_data      (res_data[767:640]),
    .opd_src0      (opd_src0[767:640]),
    .opd_src1      (opd_src1[767:640]),
    .opd_src2      (opd_src2[767:640]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  grf_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .dec_src_sel   (dec_src_sel),
    .dec_src_load  (dec_src_load),
    .dec_src_index (dec_src_index),
    .dec_src_bank  (dec_src_bank),
    .dec_src_fill  (dec_src_fill),
    .dec_imm       (dec_imm),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_row    (dec_rd_row),
    .dec_res_take  (dec_res_take),
    .dec_res_wr    (dec_res_wr),
    .dec_res_bank  (dec_res_bank),
    .dec_res_row   (dec_res_row),
    .dec_res_lrf   (dec_res_lrf),
    .dec_res_slot  (dec_res_slot),
    .dec_ld_wr     (dec_ld_wr),
    .dec_ld_bank   (dec_ld_bank),
    .dec_ld_row    (dec_ld_row),
    .dec_late      (dec_late),
    .ld_capture    (ld_capture),
    .ld_data       (ld_part_data[895:768]),
    .ld_mask       (ld_part_mask[27:24]),
    .res_data      (res_data[895:768]),
    .opd_src0      (opd_src0[895:768]),
    .opd_src1      (opd_src1[895:768]),
    .opd_src2      (opd_src2[895:768]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  grf_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .dec_src_sel   (dec_src_sel),
    .dec_src_load  (dec_src_load),
    .dec_src_index (dec_src_index),
    .dec_src_bank  (dec_src_bank),
    .dec_src_fill  (dec_src_fill),
    .dec_imm       (dec_imm),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_row    (dec_rd_row),
    .dec_res_take  (dec_res_take),
    .dec_res_wr    (dec_res_wr),
    .dec_res_bank  (dec_res_bank),
    .dec_res_row   (dec_res_row),
    .dec_res_lrf   (dec_res_lrf),
    .dec_res_slot  (dec_res_slot),
    .dec_ld_wr     (dec_ld_wr),
    .dec_ld_bank   (dec_ld_bank),
    .dec_ld_row    (dec_ld_row),
    .dec_late      (dec_late),
    .ld_capture    (ld_capture),
    .ld_data       (ld_part_data[1023:896]),
    .ld_mask       (ld_part_mask[31:28]),
    .res_data      (res_data[1023:896]),
    .opd_src0      (opd_src0[1023:896]),
    .opd_src1      (opd_src1[1023:896]),
    .opd_src2      (opd_src2[1023:896]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:32]),
    .scan_out      (scan_out[35:32])
  );

  // ---------------------------------------------------------------------------
  // Spine scan chains
  // ---------------------------------------------------------------------------
  // Chains 0 to 3 are stitched after placement.
  assign scan_out[3:0] = '0;

endmodule
