// =============================================================================
// galjoen_rf_gate_check.sv
// ORF way order after reset at the fill gates
// =============================================================================

// =============================================================================
// Fill enables, shared by the port monitor and the gate cells
// =============================================================================
package galjoen_rf_gate_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import galjoen_pkg::*;

  localparam int TOPS         = 4;
  localparam int REPORT_LIMIT = 10;

  // ---------------------------------------------------------------------------
  // Tops
  // ---------------------------------------------------------------------------
  // The fill gates write their enables on the falling clock edge and the
  // monitor reads them on the rising one.
  int                     tops;
  string                  top_scope   [TOPS];
  logic [ORF_ENTRIES-1:0] fill_enable [TOPS][SLICES];
  int                     gates_found [TOPS];
  int                     violations;

  function automatic int add_top(string scope);
    if (tops == TOPS) begin
      $display("fill gate check: more than %0d tops, %s unchecked", TOPS, scope);
      return -1;
    end
    top_scope[tops]   = scope;
    gates_found[tops] = 0;
    for (int p = 0; p < SLICES; p++)
      fill_enable[tops][p] = '0;
    tops++;
    return tops - 1;
  endfunction

  // Hierarchical path without its last name
  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".")
        return path.substr(0, i - 1);
    end
    return "";
  endfunction

  // Top, partition and ORF entry of a fill gate cell, -1 where none
  function automatic void find_fill_gate(string cell_path, output int top, output int slice,
                                         output int entry);
    top   = -1;
    slice = -1;
    entry = -1;
    for (int t = 0; t < tops; t++) begin
      int length = top_scope[t].len();
      if (cell_path.len() > length + 1 && cell_path.substr(0, length) == {top_scope[t], "."}) begin
        string below = cell_path.substr(length + 1, cell_path.len() - 1);
        for (int p = 0; p < SLICES; p++) begin
          string partition = $sformatf("u_slice%0d.", p);
          if (below.substr(0, partition.len() - 1) == partition) begin
            for (int j = 0; j < ORF_ENTRIES; j++) begin
              if (below == {partition, $sformatf("u_cache.g_orf[%0d].u_gate.u_icg", j)}) begin
                top   = t;
                slice = p;
                entry = j;
              end
            end
            return;
          end
        end
      end
    end
  endfunction

endpackage

// =============================================================================
// Port monitor, bound into the top
// =============================================================================
// After a core reset every way of a slot is unused, and ways 0 to 3 are the
// least recently used in that order, so a slot's first four allocations
// take the ways in order. The ways filled since the reset must therefore be
// 0 to m-1 for some m, in every slot of every partition. The fills of words
// in flight when the reset is asserted land while rst_n is still low.
module galjoen_rf_gate_monitor
  import galjoen_pkg::*;
  import galjoen_rf_gate_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  int                     top;
  bit                     tracking;
  bit                     reported;
  logic [ORF_ENTRIES-1:0] filled [SLICES];

  initial begin
    top = add_top(parent_of($sformatf("%m")));
  end

  function automatic bit in_way_order(logic [ORF_WAYS-1:0] ways);
    return ways == 4'b0000 || ways == 4'b0001 || ways == 4'b0011 || ways == 4'b0111 || ways == 4'b1111;
  endfunction

  always @(posedge clk) begin
    if (top >= 0) begin

      // Core reset, or a shift that leaves chain data in the tags
      if (rst_n === 1'b0 || scan_en !== 1'b0 || test_mode !== 1'b0) begin
        tracking = rst_n === 1'b0 && scan_en === 1'b0 && test_mode === 1'b0;
        for (int p = 0; p < SLICES; p++)
          filled[p] = '0;
      end

      // Ways filled since the reset
      else if (tracking) begin
        if (!reported) begin
          reported = 1'b1;
          $display("fill gate check: %0d ORF fill gates of %s checked for way order",
                   gates_found[top], top_scope[top]);
        end
        for (int p = 0; p < SLICES; p++) begin
          for (int k = 0; k < ACTIVE_WARPS; k++) begin
            logic [ORF_WAYS-1:0] opening;
            logic [ORF_WAYS-1:0] taken;

            opening = fill_enable[top][p][ORF_WAYS*k +: ORF_WAYS];
            taken   = filled[p][ORF_WAYS*k +: ORF_WAYS] | opening;
            if ($isunknown(opening) || !in_way_order(taken)) begin
              violations++;
              if (violations <= REPORT_LIMIT)
                $error("fill gate check: partition %0d slot %0d fills ways %b, ways %b filled since reset",
                       p, k, opening, filled[p][ORF_WAYS*k +: ORF_WAYS]);
            end
            filled[p][ORF_WAYS*k +: ORF_WAYS] = taken;
          end
        end
      end
    end
  end

endmodule

// =============================================================================
// Fill gate cell, bound into every clock gate cell
// =============================================================================
module galjoen_rf_gate_check
  import galjoen_rf_gate_pkg::*;
(
  input logic clk,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  bit resolved;
  int top;
  int slice;
  int entry;

  // The enable comes from a register, so it is steady while the latch is open
  always @(negedge clk) begin
    if (!resolved) begin
      resolved = 1'b1;
      find_fill_gate(parent_of($sformatf("%m")), top, slice, entry);
      if (top >= 0)
        gates_found[top]++;
    end

    if (top >= 0)
      fill_enable[top][slice][entry] = enable;
  end

endmodule

// =============================================================================
// Binds
// =============================================================================
bind galjoen_rf galjoen_rf_gate_monitor u_fill_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .test_mode (test_mode)
);

bind ICGx1_ASAP7_75t_R galjoen_rf_gate_check u_top_gate_check (
  .clk    (CLK),
  .enable (ENA)
);
