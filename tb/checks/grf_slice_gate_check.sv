// =============================================================================
// grf_slice_gate_check.sv
// Partition clock gate enables against the ports
// =============================================================================

// =============================================================================
// Expected enables, shared by the port monitor and the gate cells
// =============================================================================
package grf_slice_gate_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import galjoen_pkg::*;

  // ---------------------------------------------------------------------------
  // Gate numbers
  // ---------------------------------------------------------------------------
  localparam int GATE_IMMEDIATE = 0;
  localparam int GATE_RESULT    = 1;
  localparam int GATE_LOAD      = 2;
  localparam int GATE_SECOND    = 3;
  localparam int GATE_OPERAND   = 4;
  localparam int GATE_READ      = GATE_OPERAND + SOURCES;
  localparam int GATE_WRITE     = GATE_READ + 2 * BANKS;
  localparam int GATE_LRF       = GATE_WRITE + 2 * BANKS;
  localparam int GATE_ORF       = GATE_LRF + ACTIVE_WARPS;
  localparam int GATES          = GATE_ORF + ORF_ENTRIES;

  localparam int PARTITIONS   = 16;
  localparam int REPORT_LIMIT = 10;

  // Cell instance of each gate, below the partition
  function automatic string gate_name(int gate);
    if (gate == GATE_IMMEDIATE)
      return "u_imm_gate.u_icg";
    if (gate == GATE_RESULT)
      return "u_result_gate.u_icg";
    if (gate == GATE_LOAD)
      return "u_load_gate.u_icg";
    if (gate == GATE_SECOND)
      return "u_load_second.u_second_gate.u_icg";
    if (gate < GATE_READ)
      return $sformatf("u_opd_gate%0d.u_icg", gate - GATE_OPERAND);
    if (gate < GATE_WRITE)
      return $sformatf("u_mrf_b%0d_h%0d.u_read_gate.u_icg", (gate - GATE_READ) / 2, (gate - GATE_READ) % 2);
    if (gate < GATE_LRF)
      return $sformatf("u_mrf_b%0d_h%0d.u_write_gate.u_icg", (gate - GATE_WRITE) / 2, (gate - GATE_WRITE) % 2);
    if (gate < GATE_ORF)
      return $sformatf("u_cache.g_lrf[%0d].u_gate.u_icg", gate - GATE_LRF);
    return $sformatf("u_cache.g_orf[%0d].u_gate.u_icg", gate - GATE_ORF);
  endfunction

  // Hierarchical path without its last name
  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".")
        return path.substr(0, i - 1);
    end
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  // Written by each partition's monitor on the falling clock edge and read by
  // the gate cells on the rising one.
  int               partitions;
  string            partition_scope [PARTITIONS];
  bit               armed           [PARTITIONS];
  logic [GATES-1:0] expected        [PARTITIONS];
  bit   [GATES-1:0] known           [PARTITIONS];
  logic             test_enable     [PARTITIONS];
  int               gates_found     [PARTITIONS];
  int               mismatches;

  function automatic int add_partition(string scope);
    if (partitions == PARTITIONS) begin
      $display("gate check: more than %0d partitions, %s unchecked", PARTITIONS, scope);
      return -1;
    end
    partition_scope[partitions] = scope;
    armed[partitions]           = 1'b0;
    gates_found[partitions]     = 0;
    partitions++;
    return partitions - 1;
  endfunction

  // Partition and gate of a cell, -1 where none
  function automatic void find_gate(string cell_path, output int partition, output int gate);
    partition = -1;
    gate      = -1;
    for (int p = 0; p < partitions; p++) begin
      int length = partition_scope[p].len();
      if (cell_path.len() > length + 1 && cell_path.substr(0, length) == {partition_scope[p], "."}) begin
        string below = cell_path.substr(length + 1, cell_path.len() - 1);
        partition = p;
        for (int g = 0; g < GATES; g++) begin
          if (below == gate_name(g))
            gate = g;
        end
        return;
      end
    end
  endfunction

endpackage

// =============================================================================
// Port monitor, bound into the partition
// =============================================================================
// Follows the partition's registered reset, decision word (B), operand and
// fill enables (R), load pointers and captured load masks from the ports,
// and gives each gate's enable for the cycle ahead.
module grf_slice_gate_monitor
  import galjoen_pkg::*;
  import grf_slice_gate_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic [3*SOURCES-1:0]          dec_src_sel,
  input logic [SOURCES-1:0]            dec_src_load,
  input logic [ENTRY_BITS*SOURCES-1:0] dec_src_index,
  input logic [SOURCES-1:0]            dec_src_fill,
  input logic [BANKS-1:0]              dec_rd_en,
  input logic                          dec_res_take,
  input logic                          dec_res_wr,
  input logic [1:0]                    dec_res_bank,
  input logic                          dec_res_lrf,
  input logic [SLOT_BITS-1:0]          dec_res_slot,
  input logic                          dec_ld_wr,
  input logic [1:0]                    dec_ld_bank,
  input logic                          ld_capture,
  input logic [SLICE_LANES-1:0]        ld_mask,
  input logic                          scan_en,
  input logic                          test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  int partition;

  initial begin
    partition = add_partition(parent_of($sformatf("%m")));
  end

  // ---------------------------------------------------------------------------
  // Registered reset and decision word (B)
  // ---------------------------------------------------------------------------
  bit                            reset_sampled;
  logic                          reset_q;
  logic [3*SOURCES-1:0]          select_b;
  logic [SOURCES-1:0]            load_b;
  logic [ENTRY_BITS*SOURCES-1:0] index_b;
  logic [SOURCES-1:0]            fill_b;
  logic [BANKS-1:0]              read_b;
  logic                          take_b;
  logic                          result_write_b;
  logic [1:0]                    result_bank_b;
  logic                          lrf_write_b;
  logic [SLOT_BITS-1:0]          result_slot_b;
  logic                          load_write_b;
  logic [1:0]                    load_bank_b;

  always @(posedge clk) begin
    reset_sampled <= 1'b1;
    reset_q       <= rst_n;

    if (!reset_q) begin
      load_b         <= '0;
      fill_b         <= '0;
      read_b         <= '0;
      take_b         <= 1'b0;
      result_write_b <= 1'b0;
      lrf_write_b    <= 1'b0;
      load_write_b   <= 1'b0;
    end else begin
      load_b         <= dec_src_load;
      fill_b         <= dec_src_fill;
      read_b         <= dec_rd_en;
      take_b         <= dec_res_take;
      result_write_b <= dec_res_wr;
      lrf_write_b    <= dec_res_lrf;
      load_write_b   <= dec_ld_wr;
    end

    select_b      <= dec_src_sel;
    index_b       <= dec_src_index;
    result_bank_b <= dec_res_bank;
    result_slot_b <= dec_res_slot;
    load_bank_b   <= dec_ld_bank;
  end

  // ---------------------------------------------------------------------------
  // Operand and fill enables (R)
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0]     operand_r;
  logic [ORF_ENTRIES-1:0] fill_r;

  always @(posedge clk) begin
    logic [ORF_ENTRIES-1:0] fill_next;

    fill_next = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int j = 0; j < ORF_ENTRIES; j++) begin
        fill_next[j] = fill_next[j] | (fill_b[s] & (index_b[ENTRY_BITS*s +: ENTRY_BITS] == ENTRY_BITS'(j)));
      end
    end

    if (!reset_q) begin
      operand_r <= '0;
      fill_r    <= '0;
    end else begin
      operand_r <= load_b;
      fill_r    <= fill_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Load pointers and captured masks
  // ---------------------------------------------------------------------------
  // Test mode opens both load registers' gates, so both masks then follow
  // ld_mask at every edge.
  logic                   capture_pointer;
  logic                   write_pointer;
  logic [SLICE_LANES-1:0] load_mask [2];

  always @(posedge clk) begin
    if (!reset_q) begin
      capture_pointer <= 1'b0;
      write_pointer   <= 1'b0;
    end else begin
      capture_pointer <= capture_pointer ^ ld_capture;
      write_pointer   <= write_pointer ^ load_write_b;
    end

    if ((ld_capture && !capture_pointer) || test_mode)
      load_mask[0] <= ld_mask;
    if ((ld_capture && capture_pointer) || test_mode)
      load_mask[1] <= ld_mask;
  end

  // ---------------------------------------------------------------------------
  // Model validity
  // ---------------------------------------------------------------------------
  // The model holds from the first edge with the registered reset low. A scan
  // shift leaves chain data in the registers, so only the next reset brings
  // the model back. A mask is known once a capture or test mode has loaded it
  // into a register that the model can name.
  bit       tracking;
  bit [1:0] mask_known;

  always @(posedge clk) begin
    bit tracking_next;

    tracking_next = 1'b0;
    if (scan_en === 1'b0)
      tracking_next = tracking || (reset_sampled && reset_q === 1'b0);
    tracking <= tracking_next;

    for (int r = 0; r < 2; r++) begin
      if (!tracking_next)
        mask_known[r] <= 1'b0;
      else if (test_mode === 1'b1 || (tracking && ld_capture === 1'b1 && capture_pointer === 1'(r)))
        mask_known[r] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Expected enables for the cycle ahead
  // ---------------------------------------------------------------------------
  // The ports settle early in the cycle, and the gates' latches are open
  // while the clock is low, so the enables are set at the falling edge.
  always @(negedge clk) begin
    logic [GATES-1:0] enable;
    bit   [GATES-1:0] defined;

    enable  = '0;
    defined = '1;

    // Immediate and result registers
    for (int s = 0; s < SOURCES; s++) begin
      enable[GATE_IMMEDIATE] = enable[GATE_IMMEDIATE] | (load_b[s] & (select_b[3*s +: 3] == SEL_IMM));
    end
    enable[GATE_RESULT] = take_b;

    // Load registers
    enable[GATE_LOAD]   = ld_capture & !capture_pointer;
    enable[GATE_SECOND] = ld_capture & capture_pointer;

    // Operand registers
    for (int s = 0; s < SOURCES; s++) begin
      enable[GATE_OPERAND + s] = operand_r[s];
    end

    // Macros
    for (int b = 0; b < BANKS; b++) begin
      logic result_hit;
      logic load_hit;

      result_hit = result_write_b & (result_bank_b == 2'(b));
      load_hit   = load_write_b & (load_bank_b == 2'(b));
      for (int h = 0; h < 2; h++) begin
        enable[GATE_READ + 2*b + h]  = read_b[b];
        enable[GATE_WRITE + 2*b + h] = result_hit | (load_hit & (|load_mask[write_pointer][2*h +: 2]));
        if (result_hit !== 1'b1 && load_hit === 1'b1 && !mask_known[write_pointer])
          defined[GATE_WRITE + 2*b + h] = 1'b0;
      end
    end

    // LRF and ORF entries
    for (int j = 0; j < ACTIVE_WARPS; j++) begin
      enable[GATE_LRF + j] = lrf_write_b & (result_slot_b == SLOT_BITS'(j));
    end
    for (int j = 0; j < ORF_ENTRIES; j++) begin
      enable[GATE_ORF + j] = fill_r[j];
    end

    if (partition >= 0) begin
      if (tracking && !armed[partition]) begin
        $display("gate check: %0d of %0d clock gates of %s checked against the ports",
                 gates_found[partition], GATES, partition_scope[partition]);
      end
      expected[partition]    = enable;
      known[partition]       = defined;
      test_enable[partition] = test_mode;
      armed[partition]       = tracking;
    end
  end

endmodule

// =============================================================================
// Gate cell check, bound into every clock gate cell
// =============================================================================
// Compares the enable that the cell's latch holds at the rising edge with
// the monitor's. Cells outside a monitored partition are left alone.
module grf_slice_gate_check
  import grf_slice_gate_pkg::*;
(
  input logic clk,
  input logic enable,
  input logic test_enable_pin
);

  timeunit 1ns;
  timeprecision 1ps;

  string cell_path;
  bit    resolved;
  int    partition;
  int    gate;
  logic  latched_enable;
  logic  latched_test;

  // Same transparency as the cell's latch
  always_latch begin
    if (!clk) begin
      latched_enable = enable;
      latched_test   = test_enable_pin;
    end
  end

  // Name lookup waits for the first edge, when every monitor has registered
  always @(posedge clk) begin
    if (!resolved) begin
      resolved  = 1'b1;
      cell_path = parent_of($sformatf("%m"));
      find_gate(cell_path, partition, gate);
      if (partition >= 0 && gate < 0)
        $display("gate check: no enable rule for %s", cell_path);
      if (gate >= 0)
        gates_found[partition]++;
    end

    if (gate >= 0 && armed[partition]) begin
      if (known[partition][gate] && !$isunknown(expected[partition][gate])
          && latched_enable !== expected[partition][gate]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $error("gate check: %s enable %b, expected %b", cell_path, latched_enable, expected[partition][gate]);
      end
      if (!$isunknown(test_enable[partition]) && latched_test !== test_enable[partition]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $error("gate check: %s test enable %b, test_mode %b", cell_path, latched_test, test_enable[partition]);
      end
    end
  end

endmodule

// =============================================================================
// Binds
// =============================================================================
bind grf_slice grf_slice_gate_monitor u_gate_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .dec_src_sel   (dec_src_sel),
  .dec_src_load  (dec_src_load),
  .dec_src_index (dec_src_index),
  .dec_src_fill  (dec_src_fill),
  .dec_rd_en     (dec_rd_en),
  .dec_res_take  (dec_res_take),
  .dec_res_wr    (dec_res_wr),
  .dec_res_bank  (dec_res_bank),
  .dec_res_lrf   (dec_res_lrf),
  .dec_res_slot  (dec_res_slot),
  .dec_ld_wr     (dec_ld_wr),
  .dec_ld_bank   (dec_ld_bank),
  .ld_capture    (ld_capture),
  .ld_mask       (ld_mask),
  .scan_en       (scan_en),
  .test_mode     (test_mode)
);

bind ICGx1_ASAP7_75t_R grf_slice_gate_check u_slice_gate_check (
  .clk             (CLK),
  .enable          (ENA),
  .test_enable_pin (SE)
);
