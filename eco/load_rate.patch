diff -ruN a/rtl/galjoen_rf.f b/rtl/galjoen_rf.f
--- a/rtl/galjoen_rf.f
+++ b/rtl/galjoen_rf.f
@@ -15,6 +15,7 @@
 // Partition
 rtl/grf_cache_array.sv
 rtl/grf_operand_mux.sv
+rtl/grf_load_second.sv
 rtl/grf_slice.sv
 
 // Spine
diff -ruN a/rtl/galjoen_rf.sv b/rtl/galjoen_rf.sv
--- a/rtl/galjoen_rf.sv
+++ b/rtl/galjoen_rf.sv
@@ -113,6 +113,7 @@
   logic [4:0]      cand_reg;
   logic            ld_win;
   logic            ld_lost;
+  logic            ld_win_sure;
   logic            ld_force_gap;
 
   logic            word_last;
@@ -216,6 +217,8 @@
     .cand_warp    (cand_warp),
     .cand_reg     (cand_reg),
     .ld_win       (ld_win),
+    .ld_win_sure  (ld_win_sure),
+    .ld_won       (dec_ld_wr),
     .ld_lost      (ld_lost),
     .ld_force_gap (ld_force_gap),
     .ev_ld_stall  (ev_ld_stall),
@@ -243,6 +246,7 @@
     .cand_reg      (cand_reg),
     .ld_win        (ld_win),
     .ld_lost       (ld_lost),
+    .ld_win_sure   (ld_win_sure),
     .dec_src_sel   (dec_src_sel),
     .dec_src_load  (dec_src_load),
     .dec_src_index (dec_src_index),
diff -ruN a/rtl/grf_load_ctrl.sv b/rtl/grf_load_ctrl.sv
--- a/rtl/grf_load_ctrl.sv
+++ b/rtl/grf_load_ctrl.sv
@@ -28,6 +28,8 @@
   output logic [3:0]    cand_warp,
   output logic [4:0]    cand_reg,
   input  logic          ld_win,
+  input  logic          ld_win_sure,
+  input  logic          ld_won,
   input  logic          ld_lost,
 
   output logic          ld_force_gap,
@@ -181,35 +183,36 @@
   assign ld_part_mask = head.mask;
 
   // ---------------------------------------------------------------------------
-  // Ready
-  // ---------------------------------------------------------------------------
-  always_ff @(posedge clk or negedge rst_async_n) begin
-    if (!rst_async_n) begin
-      ld_ready <= 1'b0;
-    end else begin
-      ld_ready <= ready_en & !tail_valid_next;
-    end
-  end
-
-  // ---------------------------------------------------------------------------
   // Load register capture
   // ---------------------------------------------------------------------------
-  // A captured load holds the load register until it wins. A load can win at
-  // the edge that registers its own capture, because its data then reaches the
-  // load register one edge before its macro write. No capture is registered
-  // at the edge of a win, so the winner's data stays until its write.
+  // The partitions' two load registers take captures in turn, and a captured
+  // load holds its register until it wins. A load can win at the edge that
+  // registers its own capture, because its data then reaches the register one
+  // edge before its macro write. register_held is set while both registers
+  // hold loads that have not won, so a register is refilled no earlier than
+  // one edge after its load's win and keeps the winner's data until its
+  // write. The parities of the captures and wins so far, like the
+  // partitions' two pointers, tell one held register from none.
   logic register_held;
   logic capture_next;
+  logic one_held;
+  logic capture_parity;
+  logic win_parity;
 
   assign capture_next = !register_held & (ld_capture ? tail_valid : head_valid);
+  assign one_held     = register_held | (capture_parity ^ win_parity ^ ld_capture ^ ld_won);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ld_capture    <= 1'b0;
-      register_held <= 1'b0;
+      ld_capture     <= 1'b0;
+      register_held  <= 1'b0;
+      capture_parity <= 1'b0;
+      win_parity     <= 1'b0;
     end else begin
-      ld_capture    <= capture_next;
-      register_held <= (capture_next | register_held) & !ld_win;
+      ld_capture     <= capture_next;
+      register_held  <= ((one_held & capture_next) | register_held) & !ld_win;
+      capture_parity <= capture_parity ^ ld_capture;
+      win_parity     <= win_parity ^ ld_won;
     end
   end
 
@@ -282,6 +285,33 @@
   assign cand_reg   = entry_reg[0];
 
   // ---------------------------------------------------------------------------
+  // Ready
+  // ---------------------------------------------------------------------------
+  // A load is taken at the next edge only if the buffer then has room and
+  // no more than three loads can be pending after it. The ready register
+  // stands at the east edge, far from the tag stage, so the pending count
+  // comes from registers alone, less a win that no decision word can hold
+  // back. The buffer entry that a registered capture pops at the next edge
+  // makes room.
+  logic [2:0] pending_count;
+  logic       room_push;
+  logic       room_idle;
+  logic       buffer_room;
+
+  assign pending_count = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(arrival);
+  assign room_push     = pending_count <= 3'd1 + 3'(ld_win_sure);
+  assign room_idle     = pending_count <= 3'd2 + 3'(ld_win_sure);
+  assign buffer_room   = (!tail_valid_next | capture_next) & (push ? room_push : room_idle);
+
+  always_ff @(posedge clk or negedge rst_async_n) begin
+    if (!rst_async_n) begin
+      ld_ready <= 1'b0;
+    end else begin
+      ld_ready <= ready_en & buffer_room;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Starvation
   // ---------------------------------------------------------------------------
   // The count wraps after the fourth loss. A loss to the result accepted just
diff -ruN a/rtl/grf_load_second.sv b/rtl/grf_load_second.sv
--- a/rtl/grf_load_second.sv
+++ b/rtl/grf_load_second.sv
@@ -0,0 +1,68 @@
+// =============================================================================
+// grf_load_second.sv
+// Second load register and its pointers
+// =============================================================================
+
+module grf_load_second
+  import galjoen_pkg::*;
+(
+  input  logic                   clk,
+  input  logic                   rst_n,
+  input  logic                   test_mode,
+  input  logic                   ld_capture,
+  input  logic                   load_write,
+  input  logic [SLICE_BITS-1:0]  ld_data,
+  input  logic [SLICE_LANES-1:0] ld_mask,
+  input  logic [SLICE_BITS-1:0]  first_data,
+  input  logic [SLICE_LANES-1:0] first_mask,
+  output logic                   first_capture,
+  output logic [SLICE_BITS-1:0]  write_data,
+  output logic [SLICE_LANES-1:0] write_mask
+);
+
+  // ---------------------------------------------------------------------------
+  // Pointers
+  // ---------------------------------------------------------------------------
+  // Loads are captured and written in acceptance order, one write for each
+  // capture, so a pointer that follows the captures and one that follows the
+  // writes name the same register for the same load. A write moves its
+  // pointer whatever the mask, since a masked-off partition still counts it.
+  logic capture_pointer;
+  logic write_pointer;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      capture_pointer <= 1'b0;
+      write_pointer   <= 1'b0;
+    end else begin
+      capture_pointer <= capture_pointer ^ ld_capture;
+      write_pointer   <= write_pointer ^ load_write;
+    end
+  end
+
+  assign first_capture = ld_capture & !capture_pointer;
+
+  // ---------------------------------------------------------------------------
+  // Second register
+  // ---------------------------------------------------------------------------
+  logic [SLICE_BITS-1:0]  second_data_q;
+  logic [SLICE_LANES-1:0] second_mask_q;
+  logic                   second_clk;
+
+  grf_clock_gate u_second_gate (
+    .clk         (clk),
+    .enable      (ld_capture & capture_pointer),
+    .test_enable (test_mode),
+    .gated_clk   (second_clk)
+  );
+
+  always_ff @(posedge second_clk) begin
+    second_data_q <= ld_data;
+    second_mask_q <= ld_mask;
+  end
+
+  // Macro write data
+  assign write_data = write_pointer ? second_data_q : first_data;
+  assign write_mask = write_pointer ? second_mask_q : first_mask;
+
+endmodule
diff -ruN a/rtl/grf_slice.f b/rtl/grf_slice.f
--- a/rtl/grf_slice.f
+++ b/rtl/grf_slice.f
@@ -7,4 +7,5 @@
 rtl/grf_sram_128x64.sv
 rtl/grf_cache_array.sv
 rtl/grf_operand_mux.sv
+rtl/grf_load_second.sv
 rtl/grf_slice.sv
diff -ruN a/rtl/grf_slice.sv b/rtl/grf_slice.sv
--- a/rtl/grf_slice.sv
+++ b/rtl/grf_slice.sv
@@ -213,17 +213,22 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Load register
+  // Load registers
   // ---------------------------------------------------------------------------
+  // Captures alternate between two registers. The first keeps the names of
+  // the single register that it replaces.
   logic [SLICE_BITS-1:0]  load_data_q;
   logic [SLICE_LANES-1:0] load_mask_q;
   logic                   load_clk;
+  logic                   first_capture;
+  logic [SLICE_BITS-1:0]  write_data;
+  logic [SLICE_LANES-1:0] write_mask;
 
   // ld_capture arrives late from the east end of the spine, but it drives
   // one gate's enable in place of 132 data selects.
   grf_clock_gate u_load_gate (
     .clk         (clk),
-    .enable      (ld_capture),
+    .enable      (first_capture),
     .test_enable (test_mode),
     .gated_clk   (load_clk)
   );
@@ -233,6 +238,21 @@
     load_mask_q <= ld_mask;
   end
 
+  grf_load_second u_load_second (
+    .clk           (clk),
+    .rst_n         (reset_q),
+    .test_mode     (test_mode),
+    .ld_capture    (ld_capture),
+    .load_write    (dec_ld_wr_q),
+    .ld_data       (ld_data),
+    .ld_mask       (ld_mask),
+    .first_data    (load_data_q),
+    .first_mask    (load_mask_q),
+    .first_capture (first_capture),
+    .write_data    (write_data),
+    .write_mask    (write_mask)
+  );
+
   // ---------------------------------------------------------------------------
   // Main register file banks
   // ---------------------------------------------------------------------------
@@ -248,7 +268,7 @@
   // Lane mask to bit mask
   always_comb begin
     for (int i = 0; i < SLICE_LANES; i++) begin
-      load_bit_mask[32*i +: 32] = {32{load_mask_q[i]}};
+      load_bit_mask[32*i +: 32] = {32{write_mask[i]}};
     end
   end
 
@@ -259,7 +279,7 @@
       res_bank_hit[b]    = dec_res_wr_q & (dec_res_bank_q == 2'(b));
       ld_bank_hit[b]     = dec_ld_wr_q & (dec_ld_bank_q == 2'(b));
       bank_write_row[b]  = res_bank_hit[b] ? dec_res_row_q : dec_ld_row_q;
-      bank_write_data[b] = res_bank_hit[b] ? last_result_q : load_data_q;
+      bank_write_data[b] = res_bank_hit[b] ? last_result_q : write_data;
       bank_write_mask[b] = res_bank_hit[b] ? '1 : load_bit_mask;
     end
   end
@@ -269,7 +289,7 @@
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       for (int h = 0; h < 2; h++) begin
-        half_write[b][h] = res_bank_hit[b] | (ld_bank_hit[b] & (|load_mask_q[2*h +: 2]));
+        half_write[b][h] = res_bank_hit[b] | (ld_bank_hit[b] & (|write_mask[2*h +: 2]));
       end
     end
   end
diff -ruN a/rtl/grf_tag_unit.sv b/rtl/grf_tag_unit.sv
--- a/rtl/grf_tag_unit.sv
+++ b/rtl/grf_tag_unit.sv
@@ -26,6 +26,7 @@
   input  logic [4:0]  cand_reg,
   output logic        ld_win,
   output logic        ld_lost,
+  output logic        ld_win_sure,
 
   output logic [8:0]  dec_src_sel,
   output logic [2:0]  dec_src_load,
@@ -451,6 +452,10 @@
 
     ld_win  = cand_valid && !cand_bank_taken && !reader_hold;
     ld_lost = cand_valid && !ld_win;
+
+    // A win that no decision word can hold back, from registers alone, for
+    // the load buffer's ready at the far end of the spine
+    ld_win_sure = cand_valid && !cand_bank_taken && !(head_valid && |names_cand);
   end
 
   // ---------------------------------------------------------------------------
