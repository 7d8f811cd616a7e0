// =============================================================================
// grf_load_ctrl.sv
// Load buffer, pending loads and starvation control
// =============================================================================

module grf_load_ctrl (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,
  input  logic          ready_en,
  input  logic          test_mode,

  input  logic          ld_valid,
  input  logic [3:0]    ld_warp,
  input  logic [4:0]    ld_reg,
  input  logic [31:0]   ld_mask,
  input  logic [1023:0] ld_data,
  output logic          ld_ready,

  output logic          ld_capture,
  output logic [1023:0] ld_part_data,
  output logic [31:0]   ld_part_mask,

  output logic [2:0]    pend_valid,
  output logic [11:0]   pend_warp,
  output logic [14:0]   pend_reg,
  output logic          cand_valid,
  output logic [3:0]    cand_warp,
  output logic [4:0]    cand_reg,
  input  logic          ld_win,
  input  logic          ld_lost,

  output logic          ld_force_gap,
  output logic          ev_ld_stall,
  output logic          ev_load
);

  typedef struct packed {
    logic [3:0]    warp;
    logic [4:0]    reg_index;
    logic [31:0]   mask;
    logic [1023:0] data;
  } load_entry_t;

  // ---------------------------------------------------------------------------
  // Load buffer
  // ---------------------------------------------------------------------------
  load_entry_t incoming;
  load_entry_t head;
  load_entry_t tail;

  logic        push;
  logic        pop;
  logic        head_valid;
  logic        tail_valid;

  logic        head_valid_next;
  logic        tail_valid_next;
  logic        head_from_tail;
  logic        head_from_input;
  logic        tail_from_input;

  assign incoming.warp      = ld_warp;
  assign incoming.reg_index = ld_reg;
  assign incoming.mask      = ld_mask;
  assign incoming.data      = ld_data;

  assign push = ld_valid & ld_ready;
  assign pop  = ld_capture;

  assign head_from_tail  = pop & tail_valid;
  assign head_from_input = pop ? !tail_valid : !head_valid;
  assign tail_from_input = pop ? tail_valid : (head_valid & !tail_valid);

  always_comb begin
    if (pop) begin
      head_valid_next = tail_valid | push;
      tail_valid_next = tail_valid & push;
    end else begin
      head_valid_next = head_valid | push;
      tail_valid_next = tail_valid | (head_valid & push);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  // An entry is clocked only when a load is pushed into it or moves from the
  // tail to the head, and a free entry keeps stale contents, which no output
  // reads. The gates are split by lane so that each drives a leaf's worth of
  // flops; ld_valid reaches them beside the east-edge pins.
  logic        head_load;
  logic        tail_load;
  load_entry_t head_next;

  assign head_load = head_from_tail | (head_from_input & push);
  assign tail_load = tail_from_input & push;
  assign head_next = head_from_tail ? tail : incoming;

  for (genvar lane = 0; lane < 32; lane++) begin : head_lane
    logic        lane_clk;
    logic [32:0] lane_q;

    grf_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= {head_next.mask[lane], head_next.data[32*lane +: 32]};
    end

    assign head.data[32*lane +: 32] = lane_q[31:0];
    assign head.mask[lane]          = lane_q[32];
  end

  for (genvar lane = 0; lane < 32; lane++) begin : tail_lane
    logic        lane_clk;
    logic [32:0] lane_q;

    grf_clock_gate u_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= {incoming.mask[lane], incoming.data[32*lane +: 32]};
    end

    assign tail.data[32*lane +: 32] = lane_q[31:0];
    assign tail.mask[lane]          = lane_q[32];
  end

  // Warp and register
  logic       head_index_clk;
  logic       tail_index_clk;
  logic [8:0] head_index_q;
  logic [8:0] tail_index_q;

  grf_clock_gate u_head_index_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_index_clk)
  );

  grf_clock_gate u_tail_index_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_mode),
    .gated_clk   (tail_index_clk)
  );

  always_ff @(posedge head_index_clk) begin
    head_index_q <= {head_next.warp, head_next.reg_index};
  end

  always_ff @(posedge tail_index_clk) begin
    tail_index_q <= {incoming.warp, incoming.reg_index};
  end

  assign {head.warp, head.reg_index} = head_index_q;
  assign {tail.warp, tail.reg_index} = tail_index_q;

  // Load bus from the head
  assign ld_part_data = head.data;
  assign ld_part_mask = head.mask;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= ready_en & !tail_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Load register capture
  // ---------------------------------------------------------------------------
  // A captured load holds the load register until it wins. A load can win at
  // the edge that registers its own capture, because its data then reaches the
  // load register one edge before its macro write. No capture is registered
  // at the edge of a win, so the winner's data stays until its write.
  logic register_held;
  logic capture_next;

  assign capture_next = !register_held & (ld_capture ? tail_valid : head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_capture    <= 1'b0;
      register_held <= 1'b0;
    end else begin
      ld_capture    <= capture_next;
      register_held <= (capture_next | register_held) & !ld_win;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending record
  // ---------------------------------------------------------------------------
  // A load joins the record one edge after its acceptance. At that time it is
  // the newest buffer entry, which is the tail when the tail is valid.
  logic            arrival;
  logic [3:0]      arrival_warp;
  logic [4:0]      arrival_reg;

  logic [2:0]      entry_valid;
  logic [2:0][3:0] entry_warp;
  logic [2:0][4:0] entry_reg;

  logic [2:0]      kept_valid;
  logic [2:0][3:0] kept_warp;
  logic [2:0][4:0] kept_reg;
  logic [2:0]      append_at;

  assign arrival_warp = tail_valid ? tail.warp : head.warp;
  assign arrival_reg  = tail_valid ? tail.reg_index : head.reg_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= push;
    end
  end

  // Winner leaves
  assign kept_valid = ld_win ? {1'b0, entry_valid[2:1]} : entry_valid;
  assign kept_warp  = ld_win ? {entry_warp[2], entry_warp[2:1]} : entry_warp;
  assign kept_reg   = ld_win ? {entry_reg[2], entry_reg[2:1]} : entry_reg;

  // Arrival joins behind the last entry
  assign append_at[0] = arrival & !kept_valid[0];
  assign append_at[1] = arrival & kept_valid[0] & !kept_valid[1];
  assign append_at[2] = arrival & kept_valid[1] & !kept_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_warp  <= '0;
      entry_reg   <= '0;
    end else begin
      entry_valid <= kept_valid | append_at;

      for (int i = 0; i < 3; i++) begin
        if (append_at[i]) begin
          entry_warp[i] <= arrival_warp;
          entry_reg[i]  <= arrival_reg;
        end else begin
          entry_warp[i] <= kept_warp[i];
          entry_reg[i]  <= kept_reg[i];
        end
      end
    end
  end

  assign pend_valid = entry_valid;
  assign pend_warp  = entry_warp;
  assign pend_reg   = entry_reg;

  // The oldest pending load is held, or is captured at the end of this cycle.
  assign cand_valid = entry_valid[0];
  assign cand_warp  = entry_warp[0];
  assign cand_reg   = entry_reg[0];

  // ---------------------------------------------------------------------------
  // Starvation
  // ---------------------------------------------------------------------------
  // The count wraps after the fourth loss. A loss to the result accepted just
  // before the gap then starts a new run and asks for no second gap.
  logic [1:0] loss_count;

  assign ld_force_gap = ld_lost & (loss_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_count <= '0;
    end else if (ld_lost) begin
      loss_count <= loss_count + 2'd1;
    end else begin
      loss_count <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ld_stall <= 1'b0;
    end else begin
      ev_ld_stall <= ld_valid & !ld_ready;
    end
  end

  assign ev_load = ld_win;

endmodule
