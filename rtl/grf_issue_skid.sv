// =============================================================================
// grf_issue_skid.sv
// Two-entry issue skid buffer
// =============================================================================

module grf_issue_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        ready_en,

  input  logic        iss_valid,
  input  logic [63:0] iss_instr,
  output logic        iss_ready,

  output logic        head_valid,
  output logic [63:0] head_instr,
  input  logic        head_done,

  output logic        ev_issued
);

  logic        push;
  logic        pop;

  logic        tail_valid;
  logic [63:0] tail_instr;

  logic        head_valid_next;
  logic        tail_valid_next;
  logic        head_from_tail;
  logic        head_from_input;
  logic        tail_from_input;

  assign push = iss_valid & iss_ready;
  assign pop  = head_valid & head_done;

  // ---------------------------------------------------------------------------
  // Entry control
  // ---------------------------------------------------------------------------
  // The tail word is loaded whenever the tail is free or moves up, and the
  // handshake sets only its valid bit, so iss_valid drives no tail enable.
  assign head_from_tail  = pop & tail_valid;
  assign head_from_input = push & (pop ? !tail_valid : !head_valid);
  assign tail_from_input = pop | !tail_valid;

  always_comb begin
    if (pop) begin
      head_valid_next = tail_valid | push;
      tail_valid_next = tail_valid & push;
    end else begin
      head_valid_next = head_valid | push;
      tail_valid_next = tail_valid | (head_valid & push);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The head word is cleared by reset, because the tag stage decodes it in
  // every cycle whether or not it is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_instr <= '0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;

      if (head_from_tail) begin
        head_instr <= tail_instr;
      end else if (head_from_input) begin
        head_instr <= iss_instr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_from_input) begin
      tail_instr <= iss_instr;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= ready_en & !tail_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue event
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_issued <= 1'b0;
    end else begin
      ev_issued <= push;
    end
  end

endmodule
