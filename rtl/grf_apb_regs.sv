// =============================================================================
// grf_apb_regs.sv
// APB registers and clock crossings to the core
// =============================================================================

module grf_apb_regs
  import galjoen_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_rst_async_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_req,
  output logic [1:0]  cfg_data,
  input  logic        cfg_ack,

  output logic        cnt_req,
  output logic [3:0]  cnt_index,
  input  logic        cnt_ack,
  input  logic [31:0] cnt_snapshot,

  input  logic        core_ready
);

  localparam logic [15:0] ID_DEVICE = 16'h4752;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  // No clear on these, so they track the core through an APB reset and the
  // first access after it sees the true core state.
  logic cfg_ack_sync;
  logic cnt_ack_sync;
  logic core_ready_sync;

  grf_sync u_sync_cfg_ack (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  grf_sync u_sync_cnt_ack (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (cnt_ack),
    .q     (cnt_ack_sync)
  );

  grf_sync u_sync_core_ready (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic [11:0] count_offset;
  logic        id_hit;
  logic        ctrl_hit;
  logic        status_hit;
  logic        register_hit;
  logic        count_hit;
  logic        access_error;

  assign count_offset = apb_paddr - ADDR_COUNTERS;

  assign id_hit       = apb_paddr == ADDR_ID;
  assign ctrl_hit     = apb_paddr == ADDR_CTRL;
  assign status_hit   = apb_paddr == ADDR_STATUS;
  assign register_hit = id_hit || ctrl_hit || status_hit;
  assign count_hit    = count_offset[11:2] < 10'(COUNTERS) && count_offset[1:0] == 2'b00;

  // Only CTRL takes a write
  assign access_error = !(register_hit || count_hit) || (apb_pwrite && !ctrl_hit);

  // ---------------------------------------------------------------------------
  // Register read data
  // ---------------------------------------------------------------------------
  logic [1:0]  ctrl;
  logic        config_due;
  logic        config_busy;
  logic [31:0] register_data;

  assign config_busy = cfg_req || cfg_ack_sync || config_due;

  always_comb begin
    register_data = '0;
    if (id_hit) begin
      register_data = {ID_DEVICE, ID_VERSION, 8'(ACTIVE_WARPS)};
    end
    if (ctrl_hit) begin
      register_data[1:0] = ctrl;
    end
    if (status_hit) begin
      register_data[1] = config_busy;
      register_data[0] = !core_ready_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  logic start;
  logic complete;
  logic immediate_done;
  logic immediate_error;
  logic count_accept;
  logic count_pending;
  logic count_abort;
  logic count_done;
  logic count_start;

  // A transfer starts in its setup cycle, or in an access cycle if its setup
  // cycle fell in reset, so that an access begun as the reset ends still
  // completes.
  assign start    = apb_psel && !apb_pready && !count_pending;
  assign complete = apb_psel && apb_penable && apb_pready;

  // Register accesses, errors and counter reads while the core is in reset
  assign immediate_error = start && (access_error || (count_hit && !core_ready_sync));
  assign immediate_done  = start && (access_error || register_hit || !core_ready_sync);

  assign count_accept = start && count_hit && !apb_pwrite && core_ready_sync;
  assign count_abort  = count_pending && !core_ready_sync;
  assign count_done   = count_pending && core_ready_sync && cnt_req && cnt_ack_sync;

  // A new request waits until the previous acknowledge has fallen
  assign count_start  = count_pending && core_ready_sync && !cnt_req && !cnt_ack_sync;

  // Cleared at once by the raw reset, so no transfer completes in reset
  always_ff @(posedge apb_clk or negedge apb_rst_async_n) begin
    if (!apb_rst_async_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= apb_rst_n && (immediate_done || count_abort || count_done);
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= immediate_error || count_abort;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (start && register_hit && !apb_pwrite) begin
      apb_prdata <= register_data;
    end else if (count_done) begin
      apb_prdata <= cnt_snapshot;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter read handshake
  // ---------------------------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      count_pending <= 1'b0;
      cnt_req       <= 1'b0;
    end else if (count_abort || count_done) begin
      count_pending <= 1'b0;
      cnt_req       <= 1'b0;
    end else if (count_start) begin
      cnt_req       <= 1'b1;
    end else if (count_accept) begin
      count_pending <= 1'b1;
    end
  end

  // Not reset, and changes only while the request is low
  always_ff @(posedge apb_clk) begin
    if (count_start) begin
      cnt_index <= count_offset[5:2];
    end
  end

  // ---------------------------------------------------------------------------
  // CTRL and its handshake
  // ---------------------------------------------------------------------------
  logic ctrl_write;
  logic config_resend;
  logic config_start;

  // Every error-free write is to CTRL
  assign ctrl_write = complete && apb_pwrite && !apb_pslverr;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ctrl <= CTRL_RESET;
    end else if (ctrl_write) begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  assign config_due = config_resend || ctrl != cfg_data;

  // Nothing starts in reset, because the core may still see the request that
  // the reset dropped and would take cfg_data as it changes.
  assign config_start = apb_rst_n && config_due && core_ready_sync && !cfg_req && !cfg_ack_sync;

  // Resend after an APB reset and after every core reset
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n || !core_ready_sync) begin
      config_resend <= 1'b1;
    end else if (config_start) begin
      config_resend <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      cfg_req <= 1'b0;
    end else if (config_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // Not reset, because the core may still be sampling it when an APB reset
  // drops the request. It changes only as a new request is raised.
  always_ff @(posedge apb_clk) begin
    if (config_start) begin
      cfg_data <= ctrl;
    end
  end

endmodule
