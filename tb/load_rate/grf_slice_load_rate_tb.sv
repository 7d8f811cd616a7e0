// =============================================================================
// grf_slice_load_rate_tb.sv
// Partition testbench of load captures and writes
// =============================================================================

`timescale 1ns/1ps

module grf_slice_load_rate_tb;

  import galjoen_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam real SAMPLE_GUARD_NS = 0.05;
  localparam int  ROW_BITS        = 7;
  localparam int  LOAD_ROWS       = 16;
  localparam int  RESULT_ROWS     = 16;
  localparam int  MAX_FAILURES    = 30;

  // Edges from the release of rst_n to the first capture, as the spine allows
  localparam int  RESET_TO_CAPTURE = 4;

  localparam int  SELECT_BITS     = 3*SOURCES;
  localparam int  INDEX_BITS      = ENTRY_BITS*SOURCES;
  localparam int  BANK_BITS       = 2*SOURCES;
  localparam int  READ_ROW_BITS   = ROW_BITS*BANKS;

  typedef logic [SLICE_BITS-1:0] row_t;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                          clk;
  logic                          rst_n;
  logic [3*SOURCES-1:0]          dec_src_sel;
  logic [SOURCES-1:0]            dec_src_load;
  logic [ENTRY_BITS*SOURCES-1:0] dec_src_index;
  logic [2*SOURCES-1:0]          dec_src_bank;
  logic [SOURCES-1:0]            dec_src_fill;
  logic [31:0]                   dec_imm;
  logic [BANKS-1:0]              dec_rd_en;
  logic [ROW_BITS*BANKS-1:0]     dec_rd_row;
  logic                          dec_res_take;
  logic                          dec_res_wr;
  logic [1:0]                    dec_res_bank;
  logic [ROW_BITS-1:0]           dec_res_row;
  logic                          dec_res_lrf;
  logic [SLOT_BITS-1:0]          dec_res_slot;
  logic                          dec_ld_wr;
  logic [1:0]                    dec_ld_bank;
  logic [ROW_BITS-1:0]           dec_ld_row;
  logic [SOURCES-1:0]            dec_late;
  logic                          ld_capture;
  row_t                          ld_data;
  logic [SLICE_LANES-1:0]        ld_mask;
  row_t                          res_data;
  row_t                          opd_src0;
  row_t                          opd_src1;
  row_t                          opd_src2;
  logic [SLICE_CHAINS-1:0]       scan_out;

  grf_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .ld_data       (ld_data),
    .ld_mask       (ld_mask),
    .res_data      (res_data),
    .opd_src0      (opd_src0),
    .opd_src1      (opd_src1),
    .opd_src2      (opd_src2),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SLICE_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Cycle plan
  // ===========================================================================
  // plan[n] holds what the spine launches at edge n, which the partition
  // samples at edge n+1. A write in word n reaches its macro at edge n+2, a
  // read in word n reads at edge n+2 and loads the operand register at n+3.
  // The model fields carry the data that a write of the word puts in its row.
  typedef struct {
    bit                     reset;
    bit                     capture;
    row_t                   capture_data;
    logic [SLICE_LANES-1:0] capture_mask;
    bit                     load_write;
    int                     load_bank;
    int                     load_row;
    row_t                   load_data;
    logic [SLICE_LANES-1:0] load_mask;
    bit                     load_uncertain;
    bit                     result_take;
    bit                     result_input;
    row_t                   result_input_data;
    bit                     result_write;
    int                     result_bank;
    int                     result_row;
    row_t                   result_data;
    bit                     read[SOURCES];
    int                     read_bank[SOURCES];
    int                     read_row[SOURCES];
  } word_t;

  word_t plan[int];
  int    plan_end;

  // Loads captured and not yet written, in order
  typedef struct {
    int                     capture_cycle;
    row_t                   data;
    logic [SLICE_LANES-1:0] mask;
  } held_load_t;

  held_load_t held[$];
  int         win_cycles[$];
  int         epoch_captures;

  // ===========================================================================
  // Bench state
  // ===========================================================================
  real    clk_period_ns;
  string  test_name;
  int     seed;
  int     failures;
  int     cycle;
  int     loads_written;
  int     captures;
  int     operands_checked;
  int     two_held;

  row_t                   mrf_data  [BANKS][ROWS];
  logic [SLICE_LANES-1:0] mrf_known [BANKS][ROWS];

  // Operands due in a cycle, by source
  typedef struct {
    bit                     valid[SOURCES];
    row_t                   value[SOURCES];
    logic [SLICE_LANES-1:0] known[SOURCES];
    string                  origin[SOURCES];
  } expectation_t;

  expectation_t expected[int];

  event sampled;

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("BENCH FAIL [%0t] cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  // A plan that breaks the spine's rules is a bench fault, not a design one
  function automatic void bench_fault(input string message);
    $display("BENCH FAIL: illegal plan: %s", message);
    $fatal(1, "illegal plan");
  endfunction

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin
    clk_period_ns = 0.85;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ===========================================================================
  // Data
  // ===========================================================================
  function automatic row_t random_row();
    row_t value;
    for (int lane = 0; lane < SLICE_LANES; lane++) begin
      value[32*lane +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic row_t lane_bits(input logic [SLICE_LANES-1:0] lanes);
    row_t bits;
    for (int lane = 0; lane < SLICE_LANES; lane++) begin
      bits[32*lane +: 32] = {32{lanes[lane]}};
    end
    return bits;
  endfunction

  // Every mask, the empty and full ones more often
  function automatic logic [SLICE_LANES-1:0] random_mask();
    case ($urandom() % 6)
      0:       return '0;
      1:       return '1;
      default: return SLICE_LANES'($urandom());
    endcase
  endfunction

  // ===========================================================================
  // Driving and sampling
  // ===========================================================================
  // Fields that a word leaves unused carry junk
  function automatic void drive(input int n);
    word_t word;
    bit    has_word = plan.exists(n);
    if (has_word) word = plan[n];

    rst_n         = !(has_word && word.reset);
    dec_src_sel   = SELECT_BITS'($urandom());
    dec_src_load  = '0;
    dec_src_index = INDEX_BITS'($urandom());
    dec_src_bank  = BANK_BITS'($urandom());
    dec_src_fill  = '0;
    dec_imm       = $urandom();
    dec_rd_en     = '0;
    dec_rd_row    = READ_ROW_BITS'($urandom());
    dec_res_take  = 1'b0;
    dec_res_wr    = 1'b0;
    dec_res_bank  = 2'($urandom());
    dec_res_row   = ROW_BITS'($urandom());
    dec_res_lrf   = 1'b0;
    dec_res_slot  = SLOT_BITS'($urandom());
    dec_ld_wr     = 1'b0;
    dec_ld_bank   = 2'($urandom());
    dec_ld_row    = ROW_BITS'($urandom());
    dec_late      = '0;
    ld_capture    = 1'b0;
    ld_data       = random_row();
    ld_mask       = SLICE_LANES'($urandom());
    res_data      = random_row();
    if (!has_word || word.reset) begin
      return;
    end

    if (word.capture) begin
      ld_capture = 1'b1;
      ld_data    = word.capture_data;
      ld_mask    = word.capture_mask;
    end
    if (word.load_write) begin
      dec_ld_wr   = 1'b1;
      dec_ld_bank = 2'(word.load_bank);
      dec_ld_row  = ROW_BITS'(word.load_row);
    end
    if (word.result_input) begin
      res_data = word.result_input_data;
    end
    dec_res_take = word.result_take;
    if (word.result_write) begin
      dec_res_wr   = 1'b1;
      dec_res_bank = 2'(word.result_bank);
      dec_res_row  = ROW_BITS'(word.result_row);
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (word.read[source]) begin
        dec_rd_en[word.read_bank[source]]                              = 1'b1;
        dec_rd_row[ROW_BITS*word.read_bank[source] +: ROW_BITS]        = ROW_BITS'(word.read_row[source]);
        dec_src_load[source]                                           = 1'b1;
        dec_src_sel[3*source +: 3]                                     = SEL_MRF;
        dec_src_bank[2*source +: 2]                                    = 2'(word.read_bank[source]);
      end
    end
  endfunction

  // Operands loaded at the last edge, then the macro edge ahead: writes and
  // reads of word n-1. A write whose word fell just before a reset may or may
  // not land, so its lanes become unknown.
  function automatic void sample(input int n);
    row_t observed[SOURCES];
    observed[0] = opd_src0;
    observed[1] = opd_src1;
    observed[2] = opd_src2;
    if (expected.exists(n)) begin
      expectation_t due = expected[n];
      for (int source = 0; source < SOURCES; source++) begin
        if (!due.valid[source]) continue;
        for (int lane = 0; lane < SLICE_LANES; lane++) begin
          if (due.known[source][lane] && (observed[source][32*lane +: 32] !== due.value[source][32*lane +: 32])) begin
            fail($sformatf("opd_src%0d lane %0d is %08h, expected %08h (%s)", source, lane,
                           observed[source][32*lane +: 32], due.value[source][32*lane +: 32],
                           due.origin[source]));
          end
        end
        operands_checked++;
      end
      expected.delete(n);
    end

    if (plan.exists(n - 1)) begin
      word_t word = plan[n - 1];
      if (word.load_write) begin
        int bank = word.load_bank;
        int row  = word.load_row;
        mrf_data[bank][row] = (mrf_data[bank][row] & ~lane_bits(word.load_mask))
                              | (word.load_data & lane_bits(word.load_mask));
        if (word.load_uncertain) begin
          mrf_known[bank][row] &= ~word.load_mask;
        end else begin
          mrf_known[bank][row] |= word.load_mask;
        end
        loads_written++;
      end
      if (word.result_write) begin
        mrf_data[word.result_bank][word.result_row]  = word.result_data;
        mrf_known[word.result_bank][word.result_row] = '1;
      end
      if (word.read[0] || word.read[1] || word.read[2]) begin
        expectation_t due;
        for (int source = 0; source < SOURCES; source++) begin
          due.valid[source]  = word.read[source];
          due.value[source]  = mrf_data[word.read_bank[source]][word.read_row[source]];
          due.known[source]  = mrf_known[word.read_bank[source]][word.read_row[source]];
          due.origin[source] = $sformatf("bank %0d row %0d read by the word of cycle %0d",
                                         word.read_bank[source], word.read_row[source], n - 1);
        end
        expected[n + 2] = due;
      end
      plan.delete(n - 1);
    end
  endfunction

  initial begin
    cycle = 0;
    forever begin
      @(negedge clk);
      drive(cycle);
      #(clk_period_ns / 2.0 - SAMPLE_GUARD_NS);
      sample(cycle);
      cycle++;
      -> sampled;
    end
  end

  // ===========================================================================
  // Planning
  // ===========================================================================
  function automatic word_t blank_word();
    word_t word;
    word.reset          = 1'b0;
    word.capture        = 1'b0;
    word.capture_data   = '0;
    word.capture_mask   = '0;
    word.load_write     = 1'b0;
    word.load_bank      = 0;
    word.load_row       = 0;
    word.load_data      = '0;
    word.load_mask      = '0;
    word.load_uncertain = 1'b0;
    word.result_take    = 1'b0;
    word.result_input   = 1'b0;
    word.result_input_data = '0;
    word.result_write   = 1'b0;
    word.result_bank    = 0;
    word.result_row     = 0;
    word.result_data    = '0;
    for (int source = 0; source < SOURCES; source++) begin
      word.read[source]      = 1'b0;
      word.read_bank[source] = 0;
      word.read_row[source]  = 0;
    end
    return word;
  endfunction

  function automatic void touch(input int n);
    if (n <= cycle) begin
      bench_fault($sformatf("word %0d planned at cycle %0d", n, cycle));
    end
    if (!plan.exists(n)) begin
      plan[n] = blank_word();
    end
    if (n > plan_end) begin
      plan_end = n;
    end
  endfunction

  // A write and a read of one row never meet at one macro edge, and a result
  // and a load never write one bank in one word
  function automatic bit row_written(input int n, input int bank, input int row);
    if (!plan.exists(n)) return 1'b0;
    return (plan[n].load_write && (plan[n].load_bank == bank) && (plan[n].load_row == row))
           || (plan[n].result_write && (plan[n].result_bank == bank) && (plan[n].result_row == row));
  endfunction

  function automatic bit row_read(input int n, input int bank, input int row);
    if (!plan.exists(n)) return 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (plan[n].read[source] && (plan[n].read_bank[source] == bank) && (plan[n].read_row[source] == row)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit bank_read(input int n, input int bank);
    if (!plan.exists(n)) return 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (plan[n].read[source] && (plan[n].read_bank[source] == bank)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The register that a capture fills held the load captured two before,
  // which must have won in an earlier word
  function automatic bit capture_allowed(input int n);
    int previous = epoch_captures - 2;
    return (previous < 0) || ((win_cycles.size() > previous) && (win_cycles[previous] < n));
  endfunction

  function automatic void plan_capture(input int n, input row_t data, input logic [SLICE_LANES-1:0] mask);
    held_load_t load;
    touch(n);
    if (plan[n].capture) bench_fault($sformatf("two captures in word %0d", n));
    if (!capture_allowed(n)) begin
      bench_fault($sformatf("capture in word %0d into a register whose load has not won", n));
    end
    plan[n].capture      = 1'b1;
    plan[n].capture_data = data;
    plan[n].capture_mask = mask;
    load.capture_cycle   = n;
    load.data            = data;
    load.mask            = mask;
    held.push_back(load);
    epoch_captures++;
    captures++;
  endfunction

  // The oldest held load wins in word n and is written at n+2
  function automatic void plan_load_write(input int n, input int bank, input int row);
    held_load_t load;
    touch(n);
    if (held.size() == 0) bench_fault($sformatf("load write in word %0d with no capture", n));
    load = held[0];
    if (n < load.capture_cycle) bench_fault($sformatf("load write in word %0d before its capture", n));
    if (plan[n].load_write) bench_fault($sformatf("two load writes in word %0d", n));
    if (plan[n].result_write && (plan[n].result_bank == bank)) bench_fault("result and load write one bank");
    if (row_read(n, bank, row)) bench_fault("read and load write of one row");
    void'(held.pop_front());
    win_cycles.push_back(n);
    plan[n].load_write = 1'b1;
    plan[n].load_bank  = bank;
    plan[n].load_row   = row;
    plan[n].load_data  = load.data;
    plan[n].load_mask  = load.mask;
  endfunction

  // Result accepted at edge n-1, written by word n
  function automatic bit plan_result(input int n, input int bank, input int row);
    row_t data = random_row();
    if ((n - 2 <= cycle) || (plan.exists(n) && (plan[n].result_write
        || (plan[n].load_write && (plan[n].load_bank == bank)))) || row_read(n, bank, row)) begin
      return 1'b0;
    end
    touch(n - 2);
    touch(n - 1);
    touch(n);
    plan[n - 2].result_input      = 1'b1;
    plan[n - 2].result_input_data = data;
    plan[n - 1].result_take       = 1'b1;
    plan[n].result_write          = 1'b1;
    plan[n].result_bank           = bank;
    plan[n].result_row            = row;
    plan[n].result_data           = data;
    return 1'b1;
  endfunction

  // The word is copied out and back, because Verilator 5.046 cannot assign
  // an element of an array field in place
  function automatic bit plan_read(input int n, input int source, input int bank, input int row);
    word_t word;
    if (row_written(n, bank, row) || bank_read(n, bank)) return 1'b0;
    touch(n);
    word = plan[n];
    if (word.read[source]) return 1'b0;
    word.read[source]      = 1'b1;
    word.read_bank[source] = bank;
    word.read_row[source]  = row;
    plan[n] = word;
    return 1'b1;
  endfunction

  // Rows read three to a word, one bank a source, from word n on
  task automatic plan_read_back(input int n, input int banks[$], input int rows[$], output int last);
    int next = 0;
    last = n;
    while (next < banks.size()) begin
      for (int source = 0; (source < SOURCES) && (next < banks.size()); source++) begin
        if (plan_read(last, source, banks[next], rows[next])) begin
          next++;
        end
      end
      last++;
    end
  endtask

  task automatic run_plan();
    while (cycle <= plan_end + 4) begin
      @(sampled);
    end
  endtask

  // Every row that loads may write, from results
  task automatic initialize_rows();
    int n = cycle + 3;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < LOAD_ROWS + RESULT_ROWS; row++) begin
        while (!plan_result(n, bank, row)) n++;
        n++;
      end
    end
    run_plan();
  endtask

  // Loads captured and not written are dropped, as the spine drops them
  function automatic void plan_reset(input int first, input int length);
    for (int n = first; n < first + length; n++) begin
      touch(n);
      plan[n].reset = 1'b1;
    end
    held.delete();
    win_cycles.delete();
    epoch_captures = 0;
  endfunction

  task automatic reset_partition(input int length);
    plan_reset(cycle + 2, length);
    run_plan();
    wait_cycles(RESET_TO_CAPTURE);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  // Every load row and every result row against the model
  task automatic check_all_rows(input string label);
    int banks[$];
    int rows[$];
    int last;
    int first_count = operands_checked;
    for (int row = 0; row < LOAD_ROWS + RESULT_ROWS; row++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        banks.push_back(bank);
        rows.push_back(row);
      end
    end
    plan_read_back(cycle + 3, banks, rows, last);
    run_plan();
    $display("%s: %0d operands checked", label, operands_checked - first_count);
  endtask

  // Results to the result rows in about half the words from n to last
  task automatic plan_background(input int first, input int last);
    for (int n = first; n <= last; n++) begin
      if (($urandom() % 2) == 0) begin
        void'(plan_result(n, $urandom() % BANKS, LOAD_ROWS + ($urandom() % RESULT_ROWS)));
      end
    end
  endtask

  // ===========================================================================
  // Captures and writes in every order
  // ===========================================================================
  // Three loads a trial: captures at c0, c1 = c0 + g and c2, wins at t0, t1
  // and t2. Each win comes at or after its own capture, and a capture into a
  // register comes at least one edge after the win of the load it held, so
  // t0 >= c1 puts two captures before the first write, and c2 = t0 + 1 fills
  // a register at the edge of its previous load's macro write. A read of the
  // first load's row at the first edge after its write runs while the others
  // are held, and results write other banks in the same words.
  task automatic test_alternate();
    int trial = 0;
    initialize_rows();

    for (int gap = 1; gap <= 3; gap++) begin
      for (int first_wait = 0; first_wait <= 4; first_wait++) begin
        for (int second_wait = 0; second_wait <= 2; second_wait++) begin
          for (int third_gap = 0; third_gap <= 1; third_gap++) begin
            for (int third_wait = 0; third_wait <= 1; third_wait++) begin
              int capture_at[3];
              int win_at[3];
              int banks[3];
              int rows[3];
              int read_banks[$];
              int read_rows[$];
              int last;
              int start = cycle + 4;

              capture_at[0] = start;
              capture_at[1] = start + gap;
              win_at[0]     = capture_at[0] + first_wait;
              win_at[1]     = ((capture_at[1] > win_at[0] + 1) ? capture_at[1] : (win_at[0] + 1)) + second_wait;
              capture_at[2] = ((capture_at[1] + 1 > win_at[0] + 1) ? (capture_at[1] + 1) : (win_at[0] + 1))
                              + third_gap;
              win_at[2]     = ((capture_at[2] > win_at[1] + 1) ? capture_at[2] : (win_at[1] + 1)) + third_wait;
              if (win_at[0] >= capture_at[1]) two_held++;

              for (int load = 0; load < 3; load++) begin
                banks[load] = $urandom() % BANKS;
                rows[load]  = $urandom() % LOAD_ROWS;
              end
              // The third load now and then goes to the first one's row
              if (($urandom() % 4) == 0) begin
                banks[2] = banks[0];
                rows[2]  = rows[0];
              end

              // Captures and writes in time order, as the pointers see them
              for (int n = start; n <= win_at[2]; n++) begin
                for (int load = 0; load < 3; load++) begin
                  if (capture_at[load] == n) plan_capture(n, random_row(), random_mask());
                end
                for (int load = 0; load < 3; load++) begin
                  if (win_at[load] == n) plan_load_write(n, banks[load], rows[load]);
                end
              end
              plan_background(start - 1, win_at[2] + 2);
              void'(plan_read(win_at[0] + 1, 0, banks[0], rows[0]));

              read_banks = '{banks[0], banks[1], banks[2]};
              read_rows  = '{rows[0], rows[1], rows[2]};
              plan_read_back(win_at[2] + 1, read_banks, read_rows, last);
              run_plan();
              trial++;
            end
          end
        end
      end
    end
    $display("alternate: %0d trials, %0d with two captures before the first write", trial, two_held);
    check_all_rows("alternate");
  endtask

  // ===========================================================================
  // One load an edge
  // ===========================================================================
  // Captures in every word, each load winning one edge after its capture or
  // at the capture's own edge, so a register is refilled at the edge of its
  // previous load's macro write throughout. Reads of rows just written run
  // alongside.
  task automatic test_stream();
    initialize_rows();
    for (int lag = 1; lag >= 0; lag--) begin
      int start = cycle + 4;
      int count = 64;
      int banks[$];
      int rows[$];
      int last;
      for (int load = 0; load < count; load++) begin
        banks.push_back($urandom() % BANKS);
        rows.push_back($urandom() % LOAD_ROWS);
      end
      for (int n = start; n <= start + count + lag; n++) begin
        if (n - start < count) begin
          plan_capture(n, random_row(), random_mask());
        end
        if ((n - lag - start >= 0) && (n - lag - start < count)) begin
          plan_load_write(n, banks[n - lag - start], rows[n - lag - start]);
        end
      end
      plan_background(start - 1, start + count + 2);

      // Each row at the first edge after its write
      for (int load = 0; load < count; load++) begin
        void'(plan_read(start + load + lag + 1, load % SOURCES, banks[load], rows[load]));
      end
      plan_read_back(start + count + lag + 1, banks, rows, last);
      run_plan();
      $display("stream, wins %0d edge after the capture: %0d loads written", lag, count);
    end
    check_all_rows("stream");
  endtask

  // ===========================================================================
  // Random legal traffic
  // ===========================================================================
  // Captures, wins, results and reads at random in every order that the
  // spine's rules allow, planned a few words ahead of the design.
  task automatic test_random();
    int cycles = 6000;
    int pending_banks[$];
    int pending_rows[$];
    void'($value$plusargs("cycles=%d", cycles));
    initialize_rows();

    for (int step = 0; step < cycles; step++) begin
      int n = cycle + 6;
      int phase = (step / 1000) % 3;
      int win_percent = (phase == 0) ? 80 : (phase == 1) ? 35 : 60;

      // Capture into a register whose load has won
      if ((($urandom() % 100) < 70) && capture_allowed(n)) begin
        plan_capture(n, random_row(), random_mask());
      end

      // Win of the oldest held load
      if ((held.size() > 0) && (held[0].capture_cycle <= n) && (($urandom() % 100) < win_percent)) begin
        int bank = $urandom() % BANKS;
        int row  = $urandom() % LOAD_ROWS;
        if (!row_read(n, bank, row) && !(plan.exists(n) && plan[n].result_write && (plan[n].result_bank == bank))) begin
          plan_load_write(n, bank, row);
        end
      end

      if (($urandom() % 2) == 0) begin
        void'(plan_result(n, $urandom() % BANKS, ($urandom() % (LOAD_ROWS + RESULT_ROWS))));
      end
      for (int source = 0; source < SOURCES; source++) begin
        if (($urandom() % 3) == 0) begin
          void'(plan_read(n, source, $urandom() % BANKS, $urandom() % (LOAD_ROWS + RESULT_ROWS)));
        end
      end
      if (held.size() == 2) two_held++;
      @(sampled);
    end

    // Drain the held loads
    while (held.size() > 0) begin
      int n = cycle + 6;
      plan_load_write(n, $urandom() % BANKS, $urandom() % LOAD_ROWS);
      @(sampled);
    end
    run_plan();
    $display("random: %0d captures, %0d cycles with both load registers held", captures, two_held);
    check_all_rows("random");
  endtask

  // ===========================================================================
  // Partition reset
  // ===========================================================================
  // The reset falls with 0, 1 or 2 loads captured and not written, after an
  // even or odd number of captures, and in some trials with a load write in
  // the word just before it. Loads after the release must each write their
  // own data.
  task automatic test_reset();
    int trial = 0;
    initialize_rows();

    for (int written = 1; written <= 4; written++) begin
      for (int unwritten = 0; unwritten <= 2; unwritten++) begin
        for (int in_flight = 0; in_flight < 2; in_flight++) begin
          int start = cycle + 4;
          int banks[$];
          int rows[$];
          int last;
          int n;

          // Loads before the reset, the last ones left unwritten
          for (int load = 0; load < written + unwritten; load++) begin
            plan_capture(start + 2*load, random_row(), random_mask());
            if (load < written) begin
              plan_load_write(start + 2*load + 1, $urandom() % BANKS, $urandom() % LOAD_ROWS);
            end
          end
          n = start + 2*(written + unwritten);
          if (in_flight != 0) begin
            if (held.size() == 0) begin
              plan_capture(n, random_row(), random_mask());
            end
            plan_load_write(n + 1, $urandom() % BANKS, $urandom() % LOAD_ROWS);
            plan[n + 1].load_uncertain = 1'b1;
          end
          plan_reset(n + 2, 2 + trial % 3);
          run_plan();
          wait_cycles(RESET_TO_CAPTURE);

          // Loads after the release, each winning the edge after its capture
          start = cycle + 3;
          for (int load = 0; load < 4; load++) begin
            banks.push_back($urandom() % BANKS);
            rows.push_back(load + 4 * (trial % 4));
            plan_capture(start + load, random_row(), random_mask() | 4'b0001);
            plan_load_write(start + load + 1, banks[load], rows[load]);
          end
          plan_read_back(start + 6, banks, rows, last);
          run_plan();
          trial++;
        end
      end
    end
    $display("reset: %0d trials", trial);
    check_all_rows("reset");
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================
  initial begin
    int watchdog_us;

    failures         = 0;
    loads_written    = 0;
    captures         = 0;
    operands_checked = 0;
    two_held         = 0;
    plan_end         = 0;
    epoch_captures   = 0;
    rst_n            = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        mrf_data[bank][row]  = '0;
        mrf_known[bank][row] = '0;
      end
    end

    test_name = "alternate";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_us = 40;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %0d us of simulated time", watchdog_us));
        finish_run();
      end
    join_none

    // Power-up reset, in the words before the first drive
    for (int n = 0; n < 4; n++) begin
      plan[n] = blank_word();
      plan[n].reset = 1'b1;
    end
    plan_end = 3;
    run_plan();
    wait_cycles(RESET_TO_CAPTURE);

    case (test_name)
      "alternate": test_alternate();
      "stream":    test_stream();
      "random":    test_random();
      "reset":     test_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("%0d captures, %0d loads written, %0d operands checked", captures, loads_written, operands_checked);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

endmodule
