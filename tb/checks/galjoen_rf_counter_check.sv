// =============================================================================
// galjoen_rf_counter_check.sv
// Counter snapshot loads only during an open read
// =============================================================================

// =============================================================================
// Snapshot check, bound into the counters
// =============================================================================
// The snapshot may load only at an edge at which the core sees the read
// request through its synchronizer and has not yet acknowledged it. A request
// acknowledged before a core reset counts as answered until the core sees it
// fall, because the reset clears the acknowledge while the APB side may still
// be taking the snapshot. The snapshot is never reset, so the rule holds
// through a core reset as well.
module galjoen_rf_counter_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        cnt_req_sync,
  input logic        cnt_ack,
  input logic [31:0] cnt_snapshot
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  bit          after_reset;
  bit          judged;
  bit          open_read;
  bit          answered;
  bit          reported;
  int          violations;
  logic [31:0] last_snapshot;

  always @(posedge clk) begin

    // Load at the previous edge
    if (judged && !open_read && cnt_snapshot !== last_snapshot) begin
      violations++;
      if (violations <= REPORT_LIMIT)
        $error("counter snapshot check: snapshot changed from %08h to %08h with no open read",
               last_snapshot, cnt_snapshot);
    end

    // Handshake at this edge
    if (rst_n === 1'b0)
      after_reset = 1'b1;
    judged    = after_reset && test_mode === 1'b0 && !$isunknown({cnt_req_sync, cnt_ack});
    open_read = cnt_req_sync && !cnt_ack && !answered;

    if (judged) begin
      if (!cnt_req_sync)
        answered = 1'b0;
      else if (cnt_ack)
        answered = 1'b1;
    end
    last_snapshot = cnt_snapshot;

    // First acknowledged read
    if (judged && cnt_ack && !reported) begin
      reported = 1'b1;
      $display("counter snapshot check: read handshakes of %m checked");
    end
  end

endmodule

// =============================================================================
// Bind
// =============================================================================
bind grf_counters galjoen_rf_counter_check u_counter_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .cnt_req_sync (cnt_req_sync),
  .cnt_ack      (cnt_ack),
  .cnt_snapshot (cnt_snapshot)
);
