// =============================================================================
// grf_counters.sv
// Event counters and core copy of CTRL
// =============================================================================

module grf_counters
  import galjoen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ev_issued,
  input  logic        ev_conflict,
  input  logic [1:0]  ev_lrf_hits,
  input  logic [1:0]  ev_orf_hits,
  input  logic [2:0]  ev_mrf_reads,
  input  logic        ev_result,
  input  logic        ev_load,
  input  logic        ev_ld_stall,
  input  logic        ev_reassign,

  input  logic        cfg_req,
  input  logic [1:0]  cfg_data,
  output logic        cfg_ack,
  output logic        cfg_orf_alloc,
  output logic        cfg_count_en,

  input  logic        cnt_req,
  input  logic [3:0]  cnt_index,
  output logic        cnt_ack,
  output logic [31:0] cnt_snapshot
);

  // ---------------------------------------------------------------------------
  // Configuration handshake
  // ---------------------------------------------------------------------------
  logic cfg_req_sync;
  logic config_capture;

  grf_sync u_sync_cfg_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  assign config_capture = cfg_req_sync && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  // cfg_data is held by the APB side while cfg_req is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_count_en  <= CTRL_RESET[1];
      cfg_orf_alloc <= CTRL_RESET[0];
    end else if (config_capture) begin
      cfg_count_en  <= cfg_data[1];
      cfg_orf_alloc <= cfg_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  // Registered first to keep the tag stage's event logic off the adders
  logic       issued_q;
  logic       conflict_q;
  logic [1:0] lrf_hits_q;
  logic [1:0] orf_hits_q;
  logic [2:0] mrf_reads_q;
  logic       result_q;
  logic       load_q;
  logic       ld_stall_q;
  logic       reassign_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_count_en) begin
      issued_q    <= 1'b0;
      conflict_q  <= 1'b0;
      lrf_hits_q  <= '0;
      orf_hits_q  <= '0;
      mrf_reads_q <= '0;
      result_q    <= 1'b0;
      load_q      <= 1'b0;
      ld_stall_q  <= 1'b0;
      reassign_q  <= 1'b0;
    end else begin
      issued_q    <= ev_issued;
      conflict_q  <= ev_conflict;
      lrf_hits_q  <= ev_lrf_hits;
      orf_hits_q  <= ev_orf_hits;
      mrf_reads_q <= ev_mrf_reads;
      result_q    <= ev_result;
      load_q      <= ev_load;
      ld_stall_q  <= ev_ld_stall;
      reassign_q  <= ev_reassign;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [2:0]  increment [COUNTERS];
  logic [31:0] count     [COUNTERS];

  always_comb begin
    increment[CNT_ISSUED]   = {2'b00, issued_q};
    increment[CNT_CONFLICT] = {2'b00, conflict_q};
    increment[CNT_LRF_HIT]  = {1'b0, lrf_hits_q};
    increment[CNT_ORF_HIT]  = {1'b0, orf_hits_q};
    increment[CNT_MRF_READ] = mrf_reads_q;
    increment[CNT_RESULT]   = {2'b00, result_q};
    increment[CNT_LOAD]     = {2'b00, load_q};
    increment[CNT_LD_STALL] = {2'b00, ld_stall_q};
    increment[CNT_REASSIGN] = {2'b00, reassign_q};
  end

  // A counter's low half is clocked only in a cycle that adds to it, and its
  // high half only when the low half carries, or at a reset.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic        low_clk;
    logic        high_clk;
    logic [16:0] low_sum;
    logic [15:0] low_q;
    logic [15:0] high_q;

    assign low_sum = {1'b0, low_q} + {14'd0, increment[i]};

    grf_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (!rst_n || increment[i] != '0),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    grf_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (!rst_n || low_sum[16]),
      .test_enable (test_mode),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        low_q <= '0;
      end else begin
        low_q <= low_sum[15:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high_q <= '0;
      end else begin
        high_q <= high_q + {15'd0, low_sum[16]};
      end
    end

    assign count[i] = {high_q, low_q};
  end

  // ---------------------------------------------------------------------------
  // Counter read handshake
  // ---------------------------------------------------------------------------
  logic        cnt_req_sync;
  logic        read_armed;
  logic        read_capture;
  logic [31:0] selected_count;

  // Not cleared by the core reset, so a request left up across it is seen
  grf_sync u_sync_cnt_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cnt_req),
    .q     (cnt_req_sync)
  );

  // A request left up across a core reset may have an acknowledge still on
  // its way to the APB side, and a second capture would change the snapshot
  // under it. The core answers only a request that it has seen low since its
  // own reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
    end else if (!cnt_req_sync) begin
      read_armed <= 1'b1;
    end
  end

  assign read_capture = cnt_req_sync && read_armed && !cnt_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_ack <= 1'b0;
    end else begin
      cnt_ack <= cnt_req_sync && read_armed;
    end
  end

  // Counter select
  always_comb begin
    selected_count = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (cnt_index == 4'(i)) begin
        selected_count = count[i];
      end
    end
  end

  // Kept through a core reset so an acknowledged read stays stable
  always_ff @(posedge clk) begin
    if (read_capture) begin
      cnt_snapshot <= selected_count;
    end
  end

endmodule
