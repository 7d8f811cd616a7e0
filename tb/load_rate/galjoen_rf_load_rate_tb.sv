// =============================================================================
// galjoen_rf_load_rate_tb.sv
// Top-level testbench of one load a cycle
// =============================================================================

`timescale 1ns/1ps

module galjoen_rf_load_rate_tb;

  import galjoen_pkg::*;
  import galjoen_model_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam real APB_PERIOD_NS     = 5.0;
  localparam real APB_PHASE_NS      = 1.3;
  localparam real SAMPLE_GUARD_NS   = 0.05;

  // Minimum reset lengths
  localparam int  RESET_CLK_CYCLES  = 18;
  localparam int  RESET_APB_CYCLES  = 3;
  localparam int  APB_RESET_CYCLES  = 3;
  localparam int  APB_RESET_CLOCKS  = 3;

  // Limits
  localparam int  STREAM_LOADS      = 32;
  localparam int  STREAM_CYCLES     = 34;
  localparam int  T_WAIT_BOUND      = 18;
  localparam int  HEAD_TO_OPERANDS  = 22;
  localparam int  HANG_CYCLES       = 400;
  localparam int  APB_TIMEOUT       = 100;
  localparam int  MAX_FAILURES      = 30;

  localparam logic [31:0] ID_VALUE  = {8'h47, 8'h52, ID_VERSION, 8'(ACTIVE_WARPS)};

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                   clk;
  logic                   rst_n;
  logic                   iss_valid;
  logic                   iss_ready;
  logic [63:0]            iss_instr;
  logic                   res_valid;
  logic                   res_ready;
  logic [3:0]             res_warp;
  logic [4:0]             res_reg;
  logic [LANES*32-1:0]    res_data;
  logic                   ld_valid;
  logic                   ld_ready;
  logic [3:0]             ld_warp;
  logic [4:0]             ld_reg;
  logic [LANES-1:0]       ld_mask;
  logic [LANES*32-1:0]    ld_data;
  logic                   opd_valid;
  logic [6:0]             opd_tag;
  logic [LANES*32-1:0]    opd_src0;
  logic [LANES*32-1:0]    opd_src1;
  logic [LANES*32-1:0]    opd_src2;
  logic                   apb_clk;
  logic                   apb_rst_n;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  galjoen_rf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .iss_valid   (iss_valid),
    .iss_ready   (iss_ready),
    .iss_instr   (iss_instr),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_warp    (res_warp),
    .res_reg     (res_reg),
    .res_data    (res_data),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_warp     (ld_warp),
    .ld_reg      (ld_reg),
    .ld_mask     (ld_mask),
    .ld_data     (ld_data),
    .opd_valid   (opd_valid),
    .opd_tag     (opd_tag),
    .opd_src0    (opd_src0),
    .opd_src1    (opd_src1),
    .opd_src2    (opd_src2),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  typedef struct {
    logic [63:0]      word;
    int               at_edge;
  } issue_item_t;

  typedef struct {
    int               warp;
    int               register_index;
    operand_t         data;
    int               at_edge;
  } result_item_t;

  typedef struct {
    int               warp;
    int               register_index;
    logic [LANES-1:0] mask;
    operand_t         data;
    int               at_edge;
    int               id;
  } load_item_t;

  typedef struct {
    operand_t         source[SOURCES];
    logic [63:0]      word;
    int               issue_edge;
    int               opd_edge;
  } delivery_t;

  register_file_model model;
  issue_item_t        issue_queue[$];
  result_item_t       result_queue[$];
  load_item_t         load_queue[$];

  real                clk_period_ns;
  string              test_name;
  int                 seed;
  int                 failures;
  bit                 trace;
  int                 core_edge;
  int                 next_tag;
  int                 next_load_id;

  // Reset state of the core side
  bit                 core_in_reset;
  bit                 core_ran;
  bit                 ready_seen;
  int                 first_ready_edge;
  logic [2:0]         ready_at_drive;
  logic               reset_at_drive;
  bit                 result_ready_low;
  logic [1:0]         ctrl_apb;

  // Port events since the last core reset
  int                 issue_accepts;
  int                 result_accepts;
  int                 load_accepts;
  int                 load_stalls;
  int                 result_ready_drops;

  // Records by tag and by load
  int                 accept_edge_of[int];
  delivery_t          delivered[int];
  int                 load_accept_edge[int];
  int                 last_opd_edge;
  int                 t_wait_of[int];
  int                 worst_t_wait;

  event               sampled;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("BENCH FAIL [%0t] edge %0d: %s", $time, core_edge, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t] edge %0d: %s", $time, core_edge, message);
  endfunction

  // ===========================================================================
  // Clocks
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

  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  int clk_rises = 0;
  int apb_rises = 0;

  always @(posedge clk) clk_rises <= clk_rises + 1;
  always @(posedge apb_clk) apb_rises <= apb_rises + 1;

  // ===========================================================================
  // Data
  // ===========================================================================
  class operand_source;
    static function operand_t random_operand();
      operand_t value;
      for (int lane = 0; lane < LANES; lane++) begin
        value[lane*32 +: 32] = $urandom();
      end
      return value;
    endfunction

    static function operand_t merge(input operand_t base, input operand_t data,
                                    input logic [LANES-1:0] mask);
      operand_t value = base;
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) begin
          value[lane*32 +: 32] = data[lane*32 +: 32];
        end
      end
      return value;
    endfunction
  endclass

  function automatic operand_t random_operand();
    return operand_source::random_operand();
  endfunction

  // A register of the warp in the given bank and row
  function automatic int register_at(input int warp, input int bank, input int row);
    return 4*row + ((bank - warp) & 3);
  endfunction

  function automatic logic [LANES-1:0] random_mask();
    case ($urandom() % 10)
      0:       return '1;
      1:       return '0;
      2:       return 32'h0000_00F0;
      3:       return 32'hF0F0_F0F0;
      4:       return 32'h3333_3333;
      5:       return 32'hCCCC_0000;
      default: return $urandom();
    endcase
  endfunction

  function automatic int take_tag();
    int tag = next_tag;
    next_tag = (next_tag + 1) % 128;
    return tag;
  endfunction

  function automatic logic [63:0] word_of(input int warp,
                                          input logic [1:0] mode0, input int register0,
                                          input logic [1:0] mode1, input int register1,
                                          input logic [1:0] mode2, input int register2,
                                          input int tag);
    return make_word(warp, mode0, register0, mode1, register1, mode2, register2, tag, $urandom());
  endfunction

  // One register in source 0, an immediate in source 1
  function automatic logic [63:0] reader_of(input int warp, input int register_index,
                                            input logic [1:0] mode, input int tag);
    return word_of(warp, mode, register_index, MODE_IMM, 0, MODE_UNUSED, 0, tag);
  endfunction

  // ===========================================================================
  // Core side
  // ===========================================================================
  // Inputs change at the falling edge and outputs are sampled just before the
  // rising edge. core_edge is the number of the rising edge being sampled.
  initial begin
    core_edge = 1;
    forever begin
      @(negedge clk);
      ready_at_drive = {iss_ready, res_ready, ld_ready};
      reset_at_drive = rst_n;
      drive_core();
      #(clk_period_ns / 2.0 - SAMPLE_GUARD_NS);
      sample_core();
      core_edge++;
      -> sampled;
    end
  end

  // Idle fields carry junk, so that a capture of the wrong cycle shows
  function automatic void drive_core();
    if ((issue_queue.size() > 0) && (issue_queue[0].at_edge <= core_edge)) begin
      iss_valid = 1'b1;
      iss_instr = issue_queue[0].word;
    end else begin
      iss_valid = 1'b0;
      iss_instr = {$urandom(), $urandom()};
    end

    if ((result_queue.size() > 0) && (result_queue[0].at_edge <= core_edge)) begin
      res_valid = 1'b1;
      res_warp  = 4'(result_queue[0].warp);
      res_reg   = 5'(result_queue[0].register_index);
      res_data  = result_queue[0].data;
    end else begin
      res_valid = 1'b0;
      res_warp  = 4'($urandom());
      res_reg   = 5'($urandom());
      res_data  = random_operand();
    end

    if ((load_queue.size() > 0) && (load_queue[0].at_edge <= core_edge)) begin
      ld_valid = 1'b1;
      ld_warp  = 4'(load_queue[0].warp);
      ld_reg   = 5'(load_queue[0].register_index);
      ld_mask  = load_queue[0].mask;
      ld_data  = load_queue[0].data;
    end else begin
      ld_valid = 1'b0;
      ld_warp  = 4'($urandom());
      ld_reg   = 5'($urandom());
      ld_mask  = $urandom();
      ld_data  = random_operand();
    end
  endfunction

  function automatic void sample_core();
    int load_losses;
    bit take_issue;
    bit take_result;
    bit take_load;

    // Core reset
    if (rst_n !== 1'b1) begin
      if ({iss_ready, res_ready, ld_ready} !== 3'b000) begin
        fail($sformatf("ready outputs %b while rst_n is low", {iss_ready, res_ready, ld_ready}));
      end
      if (!core_in_reset) begin
        if (core_ran) begin
          check_delivery();
        end
        model.core_reset(core_edge);
        core_in_reset      = 1'b1;
        last_opd_edge      = -1;
        issue_accepts      = 0;
        result_accepts     = 0;
        load_accepts       = 0;
        load_stalls        = 0;
      end else if (core_ran && (opd_valid !== 1'b0)) begin
        fail($sformatf("opd_valid %b in reset", opd_valid));
      end
      ready_seen       = 1'b0;
      result_ready_low = 1'b0;
      return;
    end
    core_in_reset = 1'b0;

    if ((reset_at_drive === 1'b1) && ready_seen
        && ({iss_ready, res_ready, ld_ready} !== ready_at_drive)) begin
      fail($sformatf("ready outputs moved from %b to %b within a cycle", ready_at_drive,
                     {iss_ready, res_ready, ld_ready}));
    end
    if ($isunknown({iss_ready, res_ready, ld_ready, opd_valid})) begin
      fail($sformatf("control output unknown: ready %b%b%b opd_valid %b", iss_ready, res_ready,
                     ld_ready, opd_valid));
    end

    check_delivery();
    load_losses = model.oldest_load_losses();
    model.step(core_edge);

    // Readies rise together after a core reset
    if (!ready_seen && ({iss_ready, res_ready, ld_ready} !== 3'b000)) begin
      if ({iss_ready, res_ready, ld_ready} !== 3'b111) begin
        fail($sformatf("ready outputs %b at their release, expected 111", {iss_ready, res_ready, ld_ready}));
      end
      ready_seen       = 1'b1;
      core_ran         = 1'b1;
      first_ready_edge = core_edge;
    end

    take_issue  = (iss_valid === 1'b1) && (iss_ready === 1'b1);
    take_result = (res_valid === 1'b1) && (res_ready === 1'b1);
    take_load   = (ld_valid === 1'b1) && (ld_ready === 1'b1);
    if (trace) begin
      $display("edge %0d ready %b%b%b valid %b%b%b result w%0d r%0d load w%0d r%0d mask %08h opd %b tag %0d losses %0d",
               core_edge, iss_ready, res_ready, ld_ready, iss_valid, res_valid, ld_valid, res_warp,
               res_reg, ld_warp, ld_reg, ld_mask, opd_valid, opd_tag, load_losses);
    end

    if (take_issue) begin
      instruction_record record;
      record = model.accept_issue(issue_queue[0].word, core_edge);
      accept_edge_of[record.tag] = core_edge;
      void'(issue_queue.pop_front());
      issue_accepts++;
    end

    if (take_result) begin
      result_item_t item = result_queue.pop_front();
      model.write_result(item.warp, item.register_index, item.data, core_edge);
      result_accepts++;
    end

    // Forced result bubble
    if (ready_seen && (res_ready === 1'b0)) begin
      result_ready_drops++;
      if (result_ready_low) begin
        fail("res_ready low for more than one cycle");
      end
      if (load_losses < 4) begin
        fail($sformatf("res_ready low while the oldest pending load has lost its port %0d times",
                       load_losses));
      end
    end
    result_ready_low = ready_seen && (res_ready === 1'b0);

    if (take_load) begin
      load_item_t item = load_queue.pop_front();
      model.write_load(item.warp, item.register_index, item.mask, item.data, core_edge, 1'b0);
      load_accept_edge[item.id] = core_edge;
      load_accepts++;
      if (model.arriving_loads.size() + model.pending_loads.size() > 3) begin
        fail($sformatf("load taken with %0d loads accepted and not yet won",
                       model.arriving_loads.size() + model.pending_loads.size() - 1));
      end
    end else if (ready_seen && (ld_valid === 1'b1)) begin
      model.count_event(CNT_LD_STALL, 1);
      load_stalls++;
    end
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  function automatic void check_delivery();
    instruction_record record;
    operand_t          observed[SOURCES];
    delivery_t         delivery;
    string             detail;
    int                opd_edge;
    int                head_edge;
    int                t_wait;

    opd_edge = core_edge - 1;
    if (opd_valid !== 1'b1) begin
      if (model.outstanding.size() > 0) begin
        record = model.outstanding[0];
        if (record.finished && record.timing_known && (opd_edge > record.last_edge + 3)) begin
          fail($sformatf("tag %0d (issued at %0d) missing: operands due at edge %0d",
                         record.tag, record.issue_edge, record.last_edge + 3));
          record.timing_known = 1'b0;
        end
        if (opd_edge - record.issue_edge == HANG_CYCLES) begin
          fail($sformatf("tag %0d (issued at %0d) never delivered", record.tag, record.issue_edge));
        end
      end
      return;
    end

    if (model.outstanding.size() == 0) begin
      fail($sformatf("opd_valid with tag %0d and no instruction outstanding", opd_tag));
      return;
    end
    record = model.outstanding.pop_front();

    // Schedule
    if (!record.finished) begin
      if (record.timing_known) begin
        fail($sformatf("tag %0d delivered at edge %0d, before its last decision word left T",
                       record.tag, opd_edge));
      end
      model.force_finish(record);
    end else if (record.timing_known && (record.last_edge + 3 != opd_edge)) begin
      fail($sformatf("tag %0d (issued at %0d, last word at %0d) delivered at edge %0d, expected %0d",
                     record.tag, record.issue_edge, record.last_edge, opd_edge, record.last_edge + 3));
    end
    if (opd_edge - record.issue_edge < 4) begin
      fail($sformatf("tag %0d delivered %0d edges after issue", record.tag, opd_edge - record.issue_edge));
    end

    // Stay in T. An instruction reaches the head of the issue buffer at its
    // issue edge, or when the one before it leaves T, three edges before that
    // one's operands.
    head_edge = record.issue_edge;
    if (last_opd_edge - 3 > head_edge) begin
      head_edge = last_opd_edge - 3;
    end
    t_wait                = opd_edge - head_edge - 4;
    last_opd_edge         = opd_edge;
    t_wait_of[record.tag] = t_wait;
    if (t_wait > worst_t_wait) begin
      worst_t_wait = t_wait;
    end
    if ((t_wait > T_WAIT_BOUND) || (opd_edge - head_edge > HEAD_TO_OPERANDS)) begin
      fail($sformatf("tag %0d (issued at %0d, at the head at %0d) left T %0d T cycles after its first, operands %0d edges after the head",
                     record.tag, record.issue_edge, head_edge, t_wait, opd_edge - head_edge));
    end

    // Tag and operands
    if (opd_tag !== 7'(record.tag)) begin
      fail($sformatf("opd_tag %0d, expected %0d (issued at %0d)", opd_tag, record.tag, record.issue_edge));
    end
    observed[0] = opd_src0;
    observed[1] = opd_src1;
    observed[2] = opd_src2;
    for (int source = 0; source < SOURCES; source++) begin
      if (!model.operand_ok(record, source, observed[source], opd_edge, detail)) begin
        fail($sformatf("tag %0d (issued at %0d, warp %0d) src%0d mode %0d: %s", record.tag,
                       record.issue_edge, record.warp, source, record.mode[source], detail));
      end
    end

    delivery.source     = observed;
    delivery.word       = record.word;
    delivery.issue_edge = record.issue_edge;
    delivery.opd_edge   = opd_edge;
    delivered[record.tag] = delivery;
  endfunction

  // ===========================================================================
  // Versions of one register
  // ===========================================================================
  // Version 0 is the value before a group of loads, version i the value
  // after load i. A reader issued at edge k must see every load accepted at
  // k-1 or earlier. A source served at edge e may see a load accepted at e-2
  // or earlier, never a later one, and sees one version whole. The last word
  // leaves T three edges before the operands, so that edge stands for e.
  class register_history;
    int       warp;
    int       register_index;
    operand_t value[$];
    int       load_id[$];

    function void add(input int id, input logic [LANES-1:0] mask, input operand_t data);
      load_id.push_back(id);
      value.push_back(operand_source::merge(value[value.size() - 1], data, mask));
    endfunction
  endclass

  int version_seen[int];

  // Filled here rather than in a constructor, because Verilator 5.046 loses
  // a 1024-bit constructor argument
  function automatic register_history new_history(input int warp, input int register_index);
    register_history history = new();
    history.warp           = warp;
    history.register_index = register_index;
    history.value.push_back(known_value(warp, register_index));
    return history;
  endfunction

  function automatic string relative(input int edge_number, input int first_edge);
    int offset = edge_number - first_edge;
    if (offset == 0) return "l";
    return (offset > 0) ? $sformatf("l+%0d", offset) : $sformatf("l-%0d", -offset);
  endfunction

  // Returns the version that the reader saw, or -1
  function automatic int check_reader(input int tag, register_history history, input int first_edge,
                                      input string label);
    delivery_t delivery;
    int        must;
    int        may;
    int        served_edge;
    int        seen;
    string     named;

    if (!delivered.exists(tag)) begin
      fail($sformatf("%s: reader tag %0d was not delivered", label, tag));
      return -1;
    end
    delivery    = delivered[tag];
    served_edge = delivery.opd_edge - 3;
    must = 0;
    may  = 0;
    foreach (history.load_id[index]) begin
      int edge_of_load;
      if (!load_accept_edge.exists(history.load_id[index])) begin
        fail($sformatf("%s: load %0d of the group never accepted", label, index + 1));
        return -1;
      end
      edge_of_load = load_accept_edge[history.load_id[index]];
      if (edge_of_load <= delivery.issue_edge - 1) must = index + 1;
      if (edge_of_load <= served_edge - 2)         may  = index + 1;
    end

    seen  = -2;
    named = "";
    for (int source = 0; source < SOURCES; source++) begin
      logic [1:0] mode = delivery.word[ISS_SRC_LSB + source*ISS_SRC_BITS + 5 +: 2];
      int         register_index = int'(delivery.word[ISS_SRC_LSB + source*ISS_SRC_BITS +: 5]);
      int         match = -1;
      if (((mode != MODE_REG) && (mode != MODE_NOALLOC)) || (register_index != history.register_index)) begin
        continue;
      end
      for (int version = must; version <= may; version++) begin
        if ((delivery.source[source] === history.value[version]) && (match < 0)) begin
          match = version;
        end
      end
      for (int version = 0; version < history.value.size(); version++) begin
        if ((delivery.source[source] === history.value[version]) && (match < 0)) begin
          match = version;
        end
      end
      if ((match < must) || (match > may)) begin
        fail($sformatf("%s: src%0d issued at %s and served at %s saw %s, allowed versions %0d to %0d",
                       label, source, relative(delivery.issue_edge, first_edge), relative(served_edge, first_edge),
                       (match < 0) ? "no version whole" : $sformatf("version %0d", match), must, may));
      end
      if ((seen != -2) && (match != seen)) begin
        fail($sformatf("%s: sources of one register saw versions %0d and %0d", label, seen, match));
      end
      seen  = match;
      named = {named, $sformatf(" src%0d", source)};
    end
    if (seen == -2) begin
      fail($sformatf("%s: reader tag %0d names no source of w%0d r%0d", label, tag, history.warp,
                     history.register_index));
      return -1;
    end
    note($sformatf("%s: issued at %s, served at %s,%s saw version %0d (%0d to %0d allowed)", label,
                   relative(delivery.issue_edge, first_edge), relative(served_edge, first_edge), named, seen,
                   must, may));
    version_seen[seen]++;
    return seen;
  endfunction

  // ===========================================================================
  // APB side
  // ===========================================================================
  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits);
    read_data = '0;
    error     = 1'b0;
    waits     = 0;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      #(APB_PERIOD_NS / 2.0 - SAMPLE_GUARD_NS);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error     = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h never completes", address));
        break;
      end
      @(negedge apb_clk);
    end
    @(negedge apb_clk);
    apb_idle();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, '0, data, error, waits);
    if (error) begin
      fail($sformatf("APB read of %03h ends with pslverr", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, unused, error, waits);
    if (error) begin
      fail($sformatf("APB write of %03h ends with pslverr", address));
    end
  endtask

  task automatic wait_ctrl_transfer();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while ((status[1] !== 1'b0) && (polls < 40));
    if (status[1] !== 1'b0) begin
      fail("STATUS keeps a CTRL transfer in flight");
    end
  endtask

  task automatic write_ctrl(input logic [1:0] value);
    model.set_config(ctrl_apb, 1'b0);
    apb_write(ADDR_CTRL, 32'(value));
    ctrl_apb = value;
    wait_ctrl_transfer();
    model.set_config(ctrl_apb, 1'b1);
  endtask

  // Counters against the port events since the last core reset
  task automatic check_counters(input string context_name);
    logic [31:0] value[COUNTERS];
    for (int index = 0; index < COUNTERS; index++) begin
      apb_read(ADDR_COUNTERS + 12'(4*index), value[index]);
    end
    if (value[CNT_ISSUED] != 32'(issue_accepts)) begin
      fail($sformatf("%s: issued counter %0d, %0d accepted", context_name, value[CNT_ISSUED], issue_accepts));
    end
    if (value[CNT_RESULT] != 32'(result_accepts)) begin
      fail($sformatf("%s: results counter %0d, %0d accepted", context_name, value[CNT_RESULT], result_accepts));
    end
    if (value[CNT_LOAD] != 32'(load_accepts)) begin
      fail($sformatf("%s: loads counter %0d, %0d accepted and drained", context_name, value[CNT_LOAD],
                     load_accepts));
    end
    if (value[CNT_LD_STALL] != 32'(load_stalls)) begin
      fail($sformatf("%s: load stall counter %0d, %0d cycles seen", context_name, value[CNT_LD_STALL],
                     load_stalls));
    end
    note($sformatf("%s: issued %0d, results %0d, loads %0d, load stalls %0d", context_name,
                   value[CNT_ISSUED], value[CNT_RESULT], value[CNT_LOAD], value[CNT_LD_STALL]));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Low for the minimum number of cycles of both clocks, from the given phase
  // after a rising edge of clk
  task automatic assert_core_reset(input real assert_ns, input real release_ns);
    int clk_start;
    int apb_start;
    @(posedge clk);
    #(assert_ns);
    rst_n     = 1'b0;
    clk_start = clk_rises;
    apb_start = apb_rises;
    wait ((clk_rises - clk_start >= RESET_CLK_CYCLES) && (apb_rises - apb_start >= RESET_APB_CYCLES));
    #(release_ns);
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset(input real assert_ns, input real release_ns);
    int clk_start;
    int apb_start;
    @(posedge apb_clk);
    #(assert_ns);
    apb_rst_n = 1'b0;
    clk_start = clk_rises;
    apb_start = apb_rises;
    wait ((clk_rises - clk_start >= APB_RESET_CLOCKS) && (apb_rises - apb_start >= APB_RESET_CYCLES));
    #(release_ns);
    apb_rst_n = 1'b1;
    ctrl_apb  = CTRL_RESET;
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (!ready_seen && (waited < limit)) begin
      @(sampled);
      waited++;
    end
    if (!ready_seen) begin
      fail($sformatf("no ready output rises within %0d cycles of the reset's release", limit));
    end
  endtask

  task automatic reset_all();
    fork
      assert_core_reset(0.3, 0.2);
      assert_apb_reset(0.4, 0.6);
    join
    wait_ready(60);
    wait_ctrl_transfer();
    model.set_config(ctrl_apb, 1'b1);
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_quiet(input int limit = 3000);
    int waited = 0;
    while (((issue_queue.size() > 0) || (result_queue.size() > 0) || (load_queue.size() > 0)
            || (model.outstanding.size() > 0) || (model.waiting.size() > 0) || !model.loads_idle())
           && (waited < limit)) begin
      @(sampled);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic does not drain: %0d issue, %0d result, %0d load queued, %0d outstanding",
                     issue_queue.size(), result_queue.size(), load_queue.size(), model.outstanding.size()));
    end
    wait_cycles(8);
  endtask

  task automatic push_issue(input logic [63:0] word, input int at_edge = 0);
    issue_item_t item;
    item.word    = word;
    item.at_edge = at_edge;
    issue_queue.push_back(item);
  endtask

  task automatic push_result(input int warp, input int register_index, input operand_t data,
                             input int at_edge = 0);
    result_item_t item;
    item.warp           = warp;
    item.register_index = register_index;
    item.data           = data;
    item.at_edge        = at_edge;
    result_queue.push_back(item);
  endtask

  task automatic push_load(input int warp, input int register_index, input logic [LANES-1:0] mask,
                           input operand_t data, input int at_edge, output int id);
    load_item_t item;
    item.warp           = warp;
    item.register_index = register_index;
    item.mask           = mask;
    item.data           = data;
    item.at_edge        = at_edge;
    item.id             = next_load_id++;
    load_queue.push_back(item);
    id = item.id;
  endtask

  // Load recorded in a register's history
  task automatic load_into(register_history history, input logic [LANES-1:0] mask, input int at_edge,
                           output int id);
    operand_t data = random_operand();
    push_load(history.warp, history.register_index, mask, data, at_edge, id);
    history.add(id, mask, data);
  endtask

  task automatic expect_load_at(input int id, input int at_edge, input string label);
    if (!load_accept_edge.exists(id) || (load_accept_edge[id] != at_edge)) begin
      fail($sformatf("%s: load accepted at edge %0d, planned %0d", label,
                     load_accept_edge.exists(id) ? load_accept_edge[id] : -1, at_edge));
    end
  endtask

  function automatic register_value_t value_of(input int warp, input int register_index);
    return model.latest_value(warp, register_index);
  endfunction

  function automatic operand_t known_value(input int warp, input int register_index);
    register_value_t value = model.latest_value(warp, register_index);
    if (value.known != '1) begin
      fail($sformatf("w%0d r%0d is not known in every lane", warp, register_index));
    end
    return value.data;
  endfunction

  // Every register of every warp, from results
  task automatic initialize_registers();
    for (int warp = 0; warp < WARPS; warp++) begin
      for (int register_index = 0; register_index < REGS; register_index++) begin
        push_result(warp, register_index, random_operand());
      end
    end
    wait_quiet();
  endtask

  // A reader of each given register, checked against the register's latest
  // value in every known lane. Tags wrap at 128, so the readers go in
  // batches that drain in between.
  task automatic read_back(input int warps[$], input int registers[$], input string label);
    int tags[$];
    int checked = 0;
    for (int first = 0; first < warps.size(); first += 64) begin
      tags.delete();
      delivered.delete();
      for (int index = first; (index < first + 64) && (index < warps.size()); index++) begin
        int tag = take_tag();
        push_issue(word_of(warps[index], MODE_NOALLOC, registers[index], MODE_UNUSED, 0, MODE_UNUSED, 0, tag));
        tags.push_back(tag);
      end
      wait_quiet();
      foreach (tags[position]) begin
        int index = first + position;
        register_value_t expected = value_of(warps[index], registers[index]);
        if (!delivered.exists(tags[position])) begin
          fail($sformatf("%s: reader of w%0d r%0d not delivered", label, warps[index], registers[index]));
          continue;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (expected.known[lane]
              && (delivered[tags[position]].source[0][lane*32 +: 32] !== expected.data[lane*32 +: 32])) begin
            fail($sformatf("%s: w%0d r%0d lane %0d reads %08h, expected %08h", label, warps[index],
                           registers[index], lane, delivered[tags[position]].source[0][lane*32 +: 32],
                           expected.data[lane*32 +: 32]));
            break;
          end
        end
        checked++;
      end
    end
    note($sformatf("%s: %0d registers read back", label, checked));
  endtask

  // Results to the given registers while running is set, kept two deep
  task automatic feed_results(input int warps[$], input int registers[$], ref bit running);
    int turn = 0;
    while (running) begin
      while (result_queue.size() < 2) begin
        push_result(warps[turn % warps.size()], registers[turn % registers.size()], random_operand());
        turn++;
      end
      @(sampled);
    end
  endtask

  task automatic wait_loads(input int count, input int first_count);
    int waited = 0;
    while ((load_accepts - first_count < count) && (waited < 200)) begin
      @(sampled);
      waited++;
    end
    if (load_accepts - first_count < count) begin
      fail($sformatf("only %0d of %0d loads accepted", load_accepts - first_count, count));
    end
  endtask

  // ===========================================================================
  // Load stream
  // ===========================================================================
  // Loads to eight warps and all four banks with nothing else on the ports,
  // measured from the first acceptance to the last. Consecutive loads go to
  // different banks in the first half and in pairs to one bank in the second.
  task automatic test_load_stream();
    int ids[$];
    int warps[$];
    int registers[$];
    int stalls_before;
    int cycles;

    reset_all();
    initialize_registers();

    stalls_before = load_stalls;
    for (int index = 0; index < STREAM_LOADS; index++) begin
      int warp = 8 + (index % 8);
      int bank = (index < STREAM_LOADS / 2) ? (index % 4) : ((index / 2) % 4);
      int register_index = register_at(warp, bank, index / 8);
      int id;
      push_load(warp, register_index, random_mask(), random_operand(), 0, id);
      ids.push_back(id);
      warps.push_back(warp);
      registers.push_back(register_index);
    end
    while (load_queue.size() > 0) begin
      @(sampled);
    end

    cycles = load_accept_edge[ids[STREAM_LOADS - 1]] - load_accept_edge[ids[0]] + 1;
    $display("FIGURE load_stream_cycles %0d", cycles);
    note($sformatf("%0d loads in %0d cycles, %0d with ld_ready at 0", STREAM_LOADS, cycles,
                   load_stalls - stalls_before));
    if (cycles > STREAM_CYCLES) begin
      fail($sformatf("%0d loads with no result took %0d cycles, limit %0d", STREAM_LOADS, cycles,
                     STREAM_CYCLES));
    end
    wait_quiet();

    read_back(warps, registers, "load stream");
    check_counters("after the load stream");
  endtask

  // ===========================================================================
  // Loads to one register at consecutive edges
  // ===========================================================================
  // Groups of n loads (n = 1 to 3) accepted from edge l on, one an edge,
  // with one reader issued at an edge from l-1 to l+n+1 in each trial, then
  // four readers issued at l-1 to l+2 together. The register holds a cached copy before the loads in
  // some trials: an ORF entry from an earlier read, or the LRF from a result.
  task automatic test_back_to_back();
    int warp;
    int register_index;
    int trial;
    int first_edge;
    int id;
    int reader_tags[$];
    int readers;
    logic [LANES-1:0] masks[3];
    register_history history;

    reset_all();
    initialize_registers();
    trial = 0;

    for (int group = 1; group <= 3; group++) begin
      for (int offset = -1; offset <= group + 2; offset++) begin
        readers = (offset == group + 2) ? 4 : 1;
        for (int copy = 0; copy < 3; copy++) begin
          warp           = (trial * 5) % WARPS;
          register_index = (trial * 7 + 3) % REGS;
          trial++;

          // Cached copy
          if (copy == 1) begin
            push_issue(reader_of(warp, register_index, MODE_REG, take_tag()));
          end else if (copy == 2) begin
            push_result(warp, register_index, random_operand());
            push_issue(reader_of(warp, (register_index + 1) % REGS, MODE_NOALLOC, take_tag()));
          end
          wait_quiet();

          history    = new_history(warp, register_index);
          first_edge = core_edge + 4;
          masks[0]   = (($urandom() % 2) == 0) ? '1 : (32'hFFFF_0000 | $urandom());
          masks[1]   = 32'h0F0F_F0F0 ^ $urandom();
          masks[2]   = ~masks[1] | 32'h8000_0001;
          for (int load = 0; load < group; load++) begin
            load_into(history, masks[load], first_edge + load, id);
          end
          reader_tags.delete();
          for (int reader = 0; reader < readers; reader++) begin
            int tag = take_tag();
            logic [63:0] word;
            if (reader % 2 == 0) begin
              word = word_of(warp, MODE_REG, register_index, MODE_NOALLOC, register_index, MODE_IMM, 0, tag);
            end else begin
              word = reader_of(warp, register_index, MODE_NOALLOC, tag);
            end
            push_issue(word, first_edge + ((readers == 1) ? offset : reader - 1));
            reader_tags.push_back(tag);
          end
          delivered.delete();
          wait_quiet();

          for (int load = 0; load < group; load++) begin
            expect_load_at(history.load_id[load], first_edge + load,
                           $sformatf("group of %0d, load %0d", group, load + 1));
          end
          foreach (reader_tags[index]) begin
            void'(check_reader(reader_tags[index], history, first_edge,
                               $sformatf("group of %0d, copy %0d, w%0d r%0d", group, copy, warp,
                                         register_index)));
          end

          // Last version afterwards
          reader_tags.delete();
          reader_tags.push_back(take_tag());
          push_issue(reader_of(warp, register_index, MODE_REG, reader_tags[0]));
          delivered.delete();
          wait_quiet();
          if (check_reader(reader_tags[0], history, first_edge, "after the group") != group) begin
            fail($sformatf("w%0d r%0d does not hold the last load after the group", warp, register_index));
          end
        end
      end
    end
    note($sformatf("versions seen, count: 0:%0d 1:%0d 2:%0d 3:%0d", version_seen[0], version_seen[1],
                   version_seen[2], version_seen[3]));
  endtask

  // ===========================================================================
  // Reader of the second load register
  // ===========================================================================
  // Results take the first load's bank from the cycle it becomes pending, so
  // the second load is captured before the first wins, and a third and a
  // fourth wait behind them. More results then take the second load's bank,
  // and readers that recorded it wait. A lone load before the burst makes
  // either load register the second one.
  task automatic test_second_register();
    int warp = 5;
    int trial = 0;
    int id;
    int first_edge;
    int first_count;
    int drops_before;
    int tags[$];
    int whole_tag;
    int banks[4];
    register_history history[4];

    reset_all();
    initialize_registers();

    for (int parity = 0; parity < 2; parity++) begin
      for (int same_bank = 0; same_bank < 2; same_bank++) begin
        for (int held = 2; held <= 6; held += 2) begin
          int bank_first  = trial % 4;
          int bank_second = (same_bank != 0) ? bank_first : ((bank_first + 1) % 4);

          // Parity of the load registers
          if (parity == 1) begin
            push_load(12, trial, 32'hFFFF_FFFF, random_operand(), 0, id);
            wait_quiet();
          end

          banks = '{bank_first, bank_second, (bank_first + 2) % 4, bank_first};
          foreach (history[load]) begin
            history[load] = new_history(warp, register_at(warp, banks[load], load));
          end
          first_count  = load_accepts;
          drops_before = result_ready_drops;
          tags.delete();
          delivered.delete();

          first_edge = core_edge + 4;
          for (int index = 0; index < held + 4; index++) begin
            push_result(warp, register_at(warp, (index < held) ? bank_first : bank_second, 4 + (index % 4)),
                        random_operand(), first_edge + 1);
          end
          foreach (history[load]) begin
            load_into(history[load], $urandom() | (32'h1 << load), first_edge + load, id);
          end
          wait_loads(2, first_count);

          // Readers that record the second load, one of them the first too
          tags.push_back(take_tag());
          push_issue(reader_of(warp, history[1].register_index, MODE_REG, tags[0]));
          whole_tag = take_tag();
          push_issue(word_of(warp, MODE_NOALLOC, history[1].register_index, MODE_REG, history[0].register_index,
                             MODE_NOALLOC, history[1].register_index, whole_tag));
          tags.push_back(whole_tag);
          wait_quiet();

          expect_load_at(history[0].load_id[0], first_edge, "first load");
          expect_load_at(history[1].load_id[0], first_edge + 1, "second load");
          foreach (tags[index]) begin
            if (check_reader(tags[index], history[1], first_edge,
                             $sformatf("second load, parity %0d, %s, %0d results first", parity,
                                       (same_bank != 0) ? "one bank" : "two banks", held)) != 1) begin
              fail("a reader that recorded the second load did not see it");
            end
          end
          if (check_reader(whole_tag, history[0], first_edge, "first load") != 1) begin
            fail("a reader that recorded the first load did not see it");
          end
          begin
            int warps[$] = '{warp, warp};
            int registers[$] = '{history[2].register_index, history[3].register_index};
            read_back(warps, registers, "third and fourth loads");
          end
          note($sformatf("res_ready low for %0d cycles", result_ready_drops - drops_before));
          trial++;
        end
      end
    end
  endtask

  // ===========================================================================
  // Port win after a capture into the other register
  // ===========================================================================
  // Load A loses its port to n results, load B follows g cycles after A, and
  // loads C and D right after B. With n equal to g, A wins in the cycle after
  // B's capture and C's capture follows A's win at once; the sweep covers the
  // cycles around it. Readers issued the cycle after each load must see it.
  task automatic test_win_after_capture();
    int warp;
    int bank_a;
    int bank_b;
    int id;
    int first_edge;
    int tags[4];
    int banks[4];
    int offsets[4];
    register_history history[4];
    int trial = 0;

    reset_all();
    initialize_registers();

    for (int results = 0; results <= 5; results++) begin
      for (int gap = 1; gap <= 4; gap++) begin
        for (int other_bank = 0; other_bank < 2; other_bank++) begin
          warp    = trial % WARPS;
          bank_a  = trial % 4;
          bank_b  = (other_bank != 0) ? ((bank_a + 2) % 4) : bank_a;
          banks   = '{bank_a, bank_b, bank_a, bank_b};
          offsets = '{0, gap, gap + 1, gap + 2};
          foreach (history[load]) begin
            history[load] = new_history(warp, register_at(warp, banks[load], load));
          end

          first_edge = core_edge + 4;
          for (int index = 0; index < results; index++) begin
            push_result(warp, register_at(warp, bank_a, 4 + (index % 4)), random_operand(), first_edge + 1);
          end
          foreach (history[load]) begin
            load_into(history[load], $urandom() | (32'h1 << (8 * load)), first_edge + offsets[load], id);
            tags[load] = take_tag();
            push_issue(reader_of(warp, history[load].register_index, (load % 2 == 0) ? MODE_REG : MODE_NOALLOC,
                                 tags[load]), first_edge + offsets[load] + 1);
          end
          delivered.delete();
          wait_quiet();

          foreach (history[load]) begin
            string label = $sformatf("%0d results, gap %0d, %s, load %0d", results, gap,
                                     (other_bank != 0) ? "two banks" : "one bank", load);
            // D may wait at the port, so its reader may come first
            if (load < 3) begin
              expect_load_at(history[load].load_id[0], first_edge + offsets[load], label);
              if (check_reader(tags[load], history[load], first_edge, label) != 1) begin
                fail($sformatf("%s: the reader issued after the load did not see it", label));
              end
            end else begin
              void'(check_reader(tags[load], history[load], first_edge, label));
            end
          end
          trial++;
        end
      end
    end
  endtask

  // ===========================================================================
  // Full load buffer
  // ===========================================================================
  // Five loads at the port with the buffer full for most of the burst. The
  // oldest is held back by n results on its bank, or by a reader in T that
  // did not record it: one whose second word reads its register after a bank
  // conflict, or one that waits for an earlier load to the same register and
  // is served while the load is the oldest. A load taken at the edge at which
  // the oldest leaves the buffer must not displace a held one.
  task automatic test_full_buffer();
    int warp;
    int bank_a;
    int bank_b;
    int id;
    int first_edge;
    int first_count;
    int banks[5];
    int rows[5];
    int tags[5];
    register_history history[5];
    int trial = 0;

    reset_all();
    initialize_registers();

    for (int results = 0; results <= 4; results++) begin
      for (int gap = 1; gap <= 2; gap++) begin
        for (int holder = 0; holder < 3; holder++) begin
          for (int other_bank = 0; other_bank < 2; other_bank++) begin
            warp   = trial % WARPS;
            bank_a = trial % 4;
            bank_b = (other_bank != 0) ? ((bank_a + 2) % 4) : bank_a;
            banks  = '{bank_a, bank_b, bank_a, bank_b, bank_a};
            rows   = '{0, 3, 1, 4, 2};
            foreach (history[load]) begin
              int register_index = register_at(warp, banks[load], rows[load]);
              history[load] = new_history(warp, register_index);
            end
            first_count = load_accepts;
            delivered.delete();
            first_edge = core_edge + 5;

            // What holds the oldest
            for (int index = 0; index < results; index++) begin
              push_result(warp, register_at(warp, bank_a, 6 + (index % 2)), random_operand(), first_edge + 1);
            end
            if (holder == 1) begin
              push_issue(word_of(warp, MODE_NOALLOC, register_at(warp, bank_a, 5), MODE_NOALLOC,
                                 history[0].register_index, MODE_IMM, 0, take_tag()), first_edge);
            end else if (holder == 2) begin
              load_into(history[0], $urandom(), first_edge - 1, id);
              push_issue(reader_of(warp, history[0].register_index, MODE_NOALLOC, take_tag()), first_edge);
            end

            load_into(history[0], $urandom() | 32'h0100_0000, first_edge, id);
            for (int load = 1; load < 5; load++) begin
              load_into(history[load], $urandom() | 32'h0000_0010, first_edge + gap, id);
            end
            wait_loads((holder == 2) ? 6 : 5, first_count);
            foreach (tags[load]) begin
              tags[load] = take_tag();
              push_issue(reader_of(warp, history[load].register_index, ((load % 2) != 0) ? MODE_REG : MODE_NOALLOC,
                                   tags[load]));
            end
            wait_quiet();

            foreach (tags[load]) begin
              string label = $sformatf("%0d results, holder %0d, gap %0d, %s, load %0d", results, holder, gap,
                                       (other_bank != 0) ? "two banks" : "one bank", load);
              if (check_reader(tags[load], history[load], first_edge, label) != history[load].load_id.size()) begin
                fail($sformatf("%s: a reader issued after the load did not see it", label));
              end
            end
            trial++;
          end
        end
      end
    end
  endtask

  // ===========================================================================
  // Loads under a result stream
  // ===========================================================================
  // Results take the loads' bank in every cycle that res_ready allows, so
  // every load starves until the forced bubble. Bursts of three loads fill
  // the load buffer. Readers that record all three, and readers issued
  // before the loads are pending, wait for them.
  task automatic test_loads_under_results();
    int warp = 3;
    int bank = 1;
    int loaded[3];
    int result_warps[$];
    int result_registers[$];
    int readers[$];
    int first_count;
    int drops_before;
    int id;
    int worst = -1;
    int bursts = 6;
    bit feeding;
    string waits = "";

    reset_all();
    initialize_registers();
    t_wait_of.delete();

    for (int row = 0; row < 8; row++) begin
      if (row < 3) begin
        loaded[row] = register_at(warp, bank, row);
      end else begin
        result_warps.push_back(warp);
        result_registers.push_back(register_at(warp, bank, row));
      end
    end
    // Other warps' rows of the bank
    for (int other = 0; other < 4; other++) begin
      result_warps.push_back(8 + other);
      result_registers.push_back(register_at(8 + other, bank, other));
    end

    first_count  = load_accepts;
    drops_before = result_ready_drops;
    feeding      = 1'b1;
    fork
      feed_results(result_warps, result_registers, feeding);
      begin
        wait_cycles(4);
        for (int burst = 0; burst < bursts; burst++) begin
          int tag;
          // Read before the loads are pending, which may hold one of them
          tag = take_tag();
          push_issue(word_of(warp, MODE_REG, loaded[burst % 3], MODE_UNUSED, 0, MODE_IMM, 0, tag));
          readers.push_back(tag);
          for (int index = 0; index < 3; index++) begin
            push_load(warp, loaded[(burst + index) % 3], random_mask(), random_operand(), 0, id);
          end
          wait_loads(3 * burst + 3, first_count);

          // Records all three
          tag = take_tag();
          push_issue(word_of(warp, MODE_REG, loaded[0], MODE_NOALLOC, loaded[1], MODE_REG, loaded[2], tag));
          readers.push_back(tag);
          tag = take_tag();
          push_issue(word_of(warp, MODE_NOALLOC, loaded[2], MODE_IMM, 0, MODE_NOALLOC, loaded[2], tag));
          readers.push_back(tag);
          wait_cycles(2 + burst);
        end
        while (model.outstanding.size() > 0) begin
          @(sampled);
        end
        wait_cycles(4);
        feeding = 1'b0;
      end
    join
    wait_quiet();

    foreach (readers[index]) begin
      int tag = readers[index];
      if (!t_wait_of.exists(tag)) begin
        continue;
      end
      waits = {waits, $sformatf(" %0d", t_wait_of[tag])};
      if (t_wait_of[tag] > worst) begin
        worst = t_wait_of[tag];
      end
    end
    note($sformatf("readers, T cycles after the first:%s", waits));
    $display("reader wait: worst %0d T cycles, bound %0d", worst, T_WAIT_BOUND);
    if (result_ready_drops - drops_before != 3 * bursts) begin
      fail($sformatf("res_ready low for %0d cycles while %0d loads starved under results",
                     result_ready_drops - drops_before, 3 * bursts));
    end

    // A reader of each register after the stream
    begin
      int warps[$] = '{warp, warp, warp};
      int registers[$] = '{loaded[0], loaded[1], loaded[2]};
      read_back(warps, registers, "after the result stream");
    end
  endtask

  // ===========================================================================
  // Masks
  // ===========================================================================
  // A stream of loads whose masks leave whole partitions, half-partitions or
  // every lane untouched, so each partition sees runs of loads that do not
  // write it between loads that do. Pairs of loads to one register at
  // consecutive edges carry complementary masks.
  task automatic test_masks();
    logic [LANES-1:0] masks[$];
    int warps[$];
    int registers[$];
    int id;
    int first_count;

    reset_all();
    initialize_registers();

    masks = '{32'h0000_0000, 32'h0000_000F, 32'h0000_0000, 32'hF000_0000, 32'h00FF_FF00,
              32'h0000_0000, 32'h3333_3333, 32'hCCCC_CCCC, 32'h0000_0000, 32'h0F0F_0F0F,
              32'hF0F0_F0F0, 32'h0000_0000, 32'h0000_00F0, 32'h0000_0000, 32'h000F_0000,
              32'hFFFF_FFFF, 32'h0000_0000, 32'h8000_0001, 32'h0000_0000, 32'h0000_0003};

    for (int round = 0; round < 3; round++) begin
      first_count = load_accepts;
      warps.delete();
      registers.delete();
      foreach (masks[index]) begin
        int warp = (round * 3 + index) % WARPS;
        int register_index = (index * 5 + round) % REGS;
        logic [LANES-1:0] mask = (round == 2) ? masks[masks.size() - 1 - index] : masks[index];
        push_load(warp, register_index, mask, random_operand(), 0, id);
        warps.push_back(warp);
        registers.push_back(register_index);
        if (index % 5 == 4) begin
          push_load(warp, register_index, ~mask, random_operand(), 0, id);
        end
      end
      while (load_queue.size() > 0) begin
        @(sampled);
      end
      note($sformatf("round %0d: %0d loads accepted", round, load_accepts - first_count));
      wait_quiet();
      read_back(warps, registers, $sformatf("masks, round %0d", round));
    end
    check_counters("after the mask streams");
  endtask

  // ===========================================================================
  // Core reset with the load buffer full
  // ===========================================================================
  // Results hold a burst of loads so that three fill the buffer and more wait
  // on the port when rst_n falls. The trials fall before, at and after the
  // first win of the burst, and one in a result-free stream with a load won
  // and not yet written. A load, an instruction and a result wait at the
  // ports from the release and must be taken at the first edge with the
  // readies at 1.
  task automatic test_core_reset();
    int warp = 6;
    int bank = 2;
    int result_warps[$];
    int result_registers[$];
    int touched_warps[$];
    int touched_registers[$];
    int offsets[6];
    real phases[6];
    int first_count;
    int id;
    int first_id;
    int first_tag;
    bit feeding;

    offsets = '{2, 3, 5, 8, 10, 4};
    phases  = '{0.05, 0.3, 0.6, 0.72, 0.45, 0.2};
    reset_all();
    initialize_registers();

    for (int row = 4; row < 8; row++) begin
      result_warps.push_back(warp);
      result_registers.push_back(register_at(warp, bank, row));
    end

    foreach (offsets[trial]) begin
      first_count = load_accepts;
      feeding     = (trial != 5);
      fork
        feed_results(result_warps, result_registers, feeding);
        begin
          wait_cycles(2);
          for (int index = 0; index < 6; index++) begin
            int register_index = (trial == 5) ? register_at(warp, index % 4, 4 + index / 4)
                                              : register_at(warp, bank, index % 4);
            push_load(warp, register_index, random_mask(), random_operand(), 0, id);
          end
          push_issue(word_of(warp, MODE_REG, register_at(warp, bank, 0), MODE_NOALLOC,
                             register_at(warp, bank, 1), MODE_REG, register_at(warp, bank, 2), take_tag()));
          wait_loads(1, first_count);
          wait_cycles(offsets[trial] - 1);
          fork
            assert_core_reset(phases[trial], 0.8 - phases[trial]);
            begin
              // Producers drop what they had not handed over
              while (rst_n !== 1'b0) @(rst_n);
              note($sformatf("trial %0d: rst_n falls %0d cycles after the first load with %0d loads accepted, ld_valid %b ld_ready %b",
                             trial, offsets[trial], load_accepts - first_count, ld_valid, ld_ready));
              feeding = 1'b0;
              #(0.01);
              issue_queue.delete();
              result_queue.delete();
              load_queue.delete();
            end
          join
        end
      join

      // First accesses, waiting at the ports from the release
      push_load(warp, register_at(warp, bank, 3), 32'hFFFF_FFFF, random_operand(), 0, first_id);
      first_tag = take_tag();
      push_issue(word_of(warp, MODE_NOALLOC, register_at(warp, bank, 5), MODE_IMM, 0, MODE_UNUSED, 0,
                         first_tag));
      push_result(warp, register_at(warp, bank, 6), random_operand());
      wait_ready(60);
      wait_cycles(1);
      if (!load_accept_edge.exists(first_id) || (load_accept_edge[first_id] != first_ready_edge)
          || !accept_edge_of.exists(first_tag) || (accept_edge_of[first_tag] != first_ready_edge)
          || (result_accepts != 1)) begin
        fail($sformatf("trial %0d: first load, instruction and result not all taken at edge %0d",
                       trial, first_ready_edge));
      end
      wait_quiet();
      wait_ctrl_transfer();
      model.set_config(ctrl_apb, 1'b1);

      // Registers of the trial, then every one of them written again
      touched_warps.delete();
      touched_registers.delete();
      for (int row = 0; row < 8; row++) begin
        for (int other = 0; other < 4; other++) begin
          touched_warps.push_back(warp);
          touched_registers.push_back(register_at(warp, other, row));
        end
      end
      read_back(touched_warps, touched_registers, $sformatf("trial %0d after the reset", trial));
      foreach (touched_registers[index]) begin
        if (index % 2 == 0) begin
          push_load(warp, touched_registers[index], 32'hFFFF_FFFF, random_operand(), 0, id);
        end else begin
          push_result(warp, touched_registers[index], random_operand());
        end
      end
      wait_quiet();
      read_back(touched_warps, touched_registers, $sformatf("trial %0d rewritten", trial));
    end
  endtask

  // ===========================================================================
  // APB reset with the load buffer full
  // ===========================================================================
  // The core runs on while apb_rst_n is low for its minimum length. A load
  // burst under results fills the load buffer, and the first APB access and
  // the next core accesses follow the release at once.
  task automatic test_apb_reset();
    int warp = 10;
    int bank = 3;
    int result_warps[$];
    int result_registers[$];
    int touched_warps[$];
    int touched_registers[$];
    int first_count;
    int issued_before;
    int id;
    int waits;
    int first_tag;
    int first_id;
    int release_edge;
    bit error;
    bit feeding;
    logic [31:0] data;

    reset_all();
    initialize_registers();

    for (int row = 4; row < 8; row++) begin
      result_warps.push_back(warp);
      result_registers.push_back(register_at(warp, bank, row));
    end
    for (int row = 0; row < 8; row++) begin
      for (int other = 0; other < 4; other++) begin
        touched_warps.push_back(warp);
        touched_registers.push_back(register_at(warp, other, row));
      end
    end

    for (int trial = 0; trial < 4; trial++) begin
      // A CTRL value that differs from the reset value
      write_ctrl(((trial % 2) != 0) ? 2'b10 : 2'b01);
      model.set_config(ctrl_apb, 1'b0);

      first_count   = load_accepts;
      issued_before = issue_accepts;
      feeding       = 1'b1;
      fork
        feed_results(result_warps, result_registers, feeding);
        begin
          wait_cycles(2);
          for (int index = 0; index < 8; index++) begin
            push_load(warp, register_at(warp, bank, index % 4), random_mask(), random_operand(), 0, id);
          end
          push_issue(word_of(warp, MODE_REG, register_at(warp, bank, 0), MODE_NOALLOC,
                             register_at(warp, bank, 1), MODE_REG, register_at(warp, bank, 2), take_tag()));
          wait_loads(3, first_count);
          wait_cycles(trial);
          fork
            assert_apb_reset(0.4 + 1.1 * trial, 0.3 + 0.9 * trial);
            begin
              while (apb_rst_n !== 1'b0) @(apb_rst_n);
              note($sformatf("trial %0d: apb_rst_n falls with %0d loads accepted, ld_valid %b ld_ready %b",
                             trial, load_accepts - first_count, ld_valid, ld_ready));
            end
          join

          // First core accesses in the cycle after the release
          @(sampled);
          release_edge = core_edge;
          first_tag = take_tag();
          push_issue(word_of(warp, MODE_IMM, 0, MODE_NOALLOC, register_at(warp, bank, 7), MODE_UNUSED, 0,
                             first_tag), release_edge);
          push_load(warp, register_at(warp, bank, 3), 32'h00FF_FF00, random_operand(), release_edge, first_id);

          // First APB access after the release
          apb_transfer(1'b0, ADDR_ID, '0, data, error, waits);
          if (error || (data !== ID_VALUE) || (waits > 1)) begin
            fail($sformatf("trial %0d: first APB read after the reset %08h, pslverr %b, %0d waits",
                           trial, data, error, waits));
          end
          apb_read(ADDR_CTRL, data);
          if (data !== 32'(CTRL_RESET)) begin
            fail($sformatf("trial %0d: CTRL %08h after the APB reset", trial, data));
          end
          wait_ctrl_transfer();
          model.set_config(ctrl_apb, 1'b1);
          feeding = 1'b0;
        end
      join
      wait_quiet();

      if (!accept_edge_of.exists(first_tag) || (accept_edge_of[first_tag] != release_edge)) begin
        fail($sformatf("trial %0d: instruction at the release taken at edge %0d, expected %0d", trial,
                       accept_edge_of.exists(first_tag) ? accept_edge_of[first_tag] : -1, release_edge));
      end
      if (!load_accept_edge.exists(first_id)) begin
        fail($sformatf("trial %0d: load at the release never taken", trial));
      end
      if (issue_accepts - issued_before < 2) begin
        fail($sformatf("trial %0d: core took %0d instructions", trial, issue_accepts - issued_before));
      end
      read_back(touched_warps, touched_registers, $sformatf("trial %0d after the APB reset", trial));
    end
  endtask

  // ===========================================================================
  // Wait cycles of the first access after an APB reset
  // ===========================================================================
  // Rising edges of apb_clk are numbered from the release of apb_rst_n, E0
  // being the first one after it. The APB logic leaves reset at E2, so an
  // access set up at E0 or E1 is taken there and completes at E3.
  localparam int          APB_RELEASE_PHASES = 8;
  localparam int          APB_LIVE_EDGE      = 2;
  localparam int          APB_SETUP_EDGES    = 4;
  localparam logic [11:0] ADDR_UNMAPPED      = 12'h00C;

  typedef enum int {
    FIRST_ID_READ,
    FIRST_CTRL_WRITE,
    FIRST_CTRL_READ,
    FIRST_STATUS_READ,
    FIRST_UNMAPPED_READ
  } first_access_t;

  function automatic string first_access_name(input first_access_t kind);
    case (kind)
      FIRST_ID_READ:     return "ID read";
      FIRST_CTRL_WRITE:  return "CTRL write";
      FIRST_CTRL_READ:   return "CTRL read";
      FIRST_STATUS_READ: return "STATUS read";
      default:           return "unmapped read";
    endcase
  endfunction

  // Asserts apb_rst_n at phase_ns after a rising edge of apb_clk, releases it
  // at the same phase once both minimum lengths have passed, and plays one
  // access whose setup cycle ends at E(setup_edge). The bus is driven at the
  // falling edge, so for a late release the setup cycle of an access at E0
  // starts while apb_rst_n is still low.
  task automatic apb_access_after_reset(input real phase_ns, input int setup_edge, input bit write,
                                        input logic [11:0] address, input logic [31:0] write_data,
                                        output logic [31:0] read_data, output bit error,
                                        output int waits, output int done_edge);
    int          first_rise = 0;
    int          edge_number;
    int          wait_count = 0;
    int          completion = -1;
    bit          error_seen = 1'b0;
    logic [31:0] data_seen  = '0;

    apb_idle();
    @(posedge apb_clk);
    fork
      // Reset pulse
      begin
        int clk_start;
        int apb_start;
        #(phase_ns);
        apb_rst_n = 1'b0;
        clk_start = clk_rises;
        apb_start = apb_rises;
        while ((apb_rises - apb_start < APB_RESET_CYCLES) || (clk_rises - clk_start < APB_RESET_CLOCKS)) begin
          @(apb_rises);
        end
        first_rise = apb_rises + 1;
        #(phase_ns);
        apb_rst_n = 1'b1;
        ctrl_apb  = CTRL_RESET;
      end

      // Master and monitor
      begin
        forever begin
          @(negedge apb_clk);
          edge_number = (first_rise == 0) ? -1 : apb_rises + 1 - first_rise;
          if (completion >= 0) begin
            apb_idle();
            break;
          end
          if (edge_number == setup_edge) begin
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = write;
            apb_paddr   = address;
            apb_pwdata  = write_data;
          end else if (edge_number > setup_edge) begin
            apb_penable = 1'b1;
          end

          #(APB_PERIOD_NS / 2.0 - SAMPLE_GUARD_NS);
          if ((edge_number <= APB_LIVE_EDGE) && (apb_pready !== 1'b0)) begin
            fail($sformatf("apb_pready %b at %s, release %.4f ns after the edge, setup at E%0d", apb_pready,
                           (edge_number < 0) ? "an edge in reset" : $sformatf("E%0d", edge_number), phase_ns,
                           setup_edge));
          end
          if (edge_number > setup_edge) begin
            if (apb_pready === 1'b1) begin
              completion = edge_number;
              data_seen  = apb_prdata;
              error_seen = apb_pslverr;
            end else if (wait_count == APB_TIMEOUT) begin
              fail($sformatf("APB access to %03h after the reset never completes", address));
              apb_idle();
              break;
            end else begin
              wait_count++;
            end
          end
        end
      end
    join

    read_data = data_seen;
    error     = error_seen;
    waits     = wait_count;
    done_edge = completion;
  endtask

  // One reset and first access, then the accesses that check its effect
  task automatic reset_wait_case(input real phase_ns, input int setup_edge, input first_access_t kind,
                                 inout string summary);
    int          expected_waits = (setup_edge < APB_LIVE_EDGE) ? APB_LIVE_EDGE - setup_edge : 0;
    int          expected_done  = (setup_edge < APB_LIVE_EDGE) ? APB_LIVE_EDGE + 1 : setup_edge + 1;
    logic [1:0]  ctrl_value     = ((setup_edge % 2) == 0) ? 2'b01 : 2'b10;
    logic [11:0] address;
    logic [31:0] data;
    bit          error;
    int          waits;
    int          done_edge;
    logic [31:0] next_data;
    bit          next_error;
    int          next_waits;
    string       label;

    case (kind)
      FIRST_ID_READ:       address = ADDR_ID;
      FIRST_STATUS_READ:   address = ADDR_STATUS;
      FIRST_UNMAPPED_READ: address = ADDR_UNMAPPED;
      default:             address = ADDR_CTRL;
    endcase
    label = $sformatf("%s, release %.4f ns after the edge, setup at E%0d", first_access_name(kind), phase_ns,
                      setup_edge);

    model.set_config(ctrl_apb, 1'b0);
    apb_access_after_reset(phase_ns, setup_edge, kind == FIRST_CTRL_WRITE, address, 32'(ctrl_value), data,
                           error, waits, done_edge);
    if ((waits != expected_waits) || (done_edge != expected_done)) begin
      fail($sformatf("%s: %0d wait cycles, completes at E%0d, expected %0d and E%0d", label, waits, done_edge,
                     expected_waits, expected_done));
    end
    if (error !== (kind == FIRST_UNMAPPED_READ)) begin
      fail($sformatf("%s: pslverr %b", label, error));
    end

    // Read data, and the write's effect
    case (kind)
      FIRST_ID_READ: begin
        if (data !== ID_VALUE) begin
          fail($sformatf("%s: ID %08h, expected %08h", label, data, ID_VALUE));
        end
      end
      FIRST_CTRL_READ: begin
        if (data !== 32'(CTRL_RESET)) begin
          fail($sformatf("%s: CTRL %08h after the APB reset", label, data));
        end
      end
      FIRST_STATUS_READ: begin
        if (data[0] !== 1'b0) begin
          fail($sformatf("%s: STATUS %08h shows the core in reset", label, data));
        end
      end
      FIRST_CTRL_WRITE: begin
        ctrl_apb = ctrl_value;
        apb_transfer(1'b0, ADDR_CTRL, '0, next_data, next_error, next_waits);
        if (next_error || (next_waits != 0) || (next_data !== 32'(ctrl_value))) begin
          fail($sformatf("%s: CTRL reads back %08h, pslverr %b, %0d waits, written %08h", label, next_data,
                         next_error, next_waits, 32'(ctrl_value)));
        end
        apb_transfer(1'b0, ADDR_STATUS, '0, next_data, next_error, next_waits);
        if (next_error || (next_waits != 0) || (next_data[0] !== 1'b0)) begin
          fail($sformatf("%s: STATUS after the write %08h, pslverr %b, %0d waits", label, next_data, next_error,
                         next_waits));
        end
      end
      default: ;
    endcase

    wait_ctrl_transfer();
    model.set_config(ctrl_apb, 1'b1);
    summary = {summary, (summary == "") ? "" : ", ",
               $sformatf("%s %0d waits to E%0d", first_access_name(kind), waits, done_edge)};
  endtask

  // An ID read after every reset, and at the first and last phase every
  // other kind of first access. Each CTRL read follows a CTRL write of
  // another value, so it also shows CTRL back at its reset value. rst_n
  // stays high after the first reset.
  task automatic test_apb_reset_waits();
    first_access_t kinds[$];
    int            cases = 0;

    reset_all();
    for (int phase = 0; phase < APB_RELEASE_PHASES; phase++) begin
      real phase_ns = (phase + 0.5) * APB_PERIOD_NS / APB_RELEASE_PHASES;
      kinds = '{FIRST_ID_READ};
      if ((phase == 0) || (phase == APB_RELEASE_PHASES - 1)) begin
        kinds = '{FIRST_ID_READ, FIRST_CTRL_WRITE, FIRST_CTRL_READ, FIRST_STATUS_READ, FIRST_UNMAPPED_READ};
      end
      for (int setup_edge = 0; setup_edge < APB_SETUP_EDGES; setup_edge++) begin
        string summary = "";
        foreach (kinds[index]) begin
          reset_wait_case(phase_ns, setup_edge, kinds[index], summary);
          cases++;
        end
        note($sformatf("release %.4f ns after the edge, setup at E%0d: %s", phase_ns, setup_edge, summary));
      end
    end
    $display("FIGURE apb_reset_wait_cases %0d", cases);
  endtask

  // ===========================================================================
  // Random loads
  // ===========================================================================
  // Loads offered in every cycle, results and instructions at random. A
  // result and a load to one register are never in flight together.
  function automatic bit result_queued(input int warp, input int register_index);
    foreach (result_queue[index]) begin
      if ((result_queue[index].warp == warp) && (result_queue[index].register_index == register_index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit load_queued(input int warp, input int register_index);
    foreach (load_queue[index]) begin
      if ((load_queue[index].warp == warp) && (load_queue[index].register_index == register_index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Test mode passes each reset around its synchronizer and release stages,
  // so the logic behind each port leaves reset at the first edge after the
  // release: the ready outputs are 1 after that edge of clk, and an APB
  // access set up at that edge of apb_clk takes no wait cycle.
  task automatic test_test_mode_resets();
    int clk_start;
    int apb_start;

    reset_all();
    test_mode = 1'b1;
    wait_cycles(4);

    // Core reset
    @(posedge clk);
    #(0.3);
    rst_n     = 1'b0;
    clk_start = clk_rises;
    apb_start = apb_rises;
    wait ((clk_rises - clk_start >= RESET_CLK_CYCLES) && (apb_rises - apb_start >= RESET_APB_CYCLES));
    #(0.2);
    rst_n = 1'b1;
    @(posedge clk);
    #(clk_period_ns / 2.0);
    if ({iss_ready, res_ready, ld_ready} !== 3'b111) begin
      fail($sformatf("test mode: ready outputs %b after the first clk edge of the release, expected 111",
                     {iss_ready, res_ready, ld_ready}));
    end
    wait_cycles(4);

    // APB reset, then an ID read whose setup cycle ends at the first edge
    apb_idle();
    @(posedge apb_clk);
    #(APB_PERIOD_NS / 4.0);
    apb_rst_n = 1'b0;
    clk_start = clk_rises;
    apb_start = apb_rises;
    wait ((clk_rises - clk_start >= APB_RESET_CLOCKS) && (apb_rises - apb_start >= APB_RESET_CYCLES));
    @(negedge apb_clk);
    #(APB_PERIOD_NS / 4.0);
    apb_rst_n = 1'b1;
    ctrl_apb  = CTRL_RESET;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h000;
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #(APB_PERIOD_NS / 2.0 - SAMPLE_GUARD_NS);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("test mode: ID read set up at the first apb_clk edge of the release waits (apb_pready %b)",
                     apb_pready));
    end else if (apb_prdata !== ID_VALUE) begin
      fail($sformatf("test mode: ID read %08h after the APB reset, expected %08h", apb_prdata, ID_VALUE));
    end
    @(posedge apb_clk);
    apb_idle();

    test_mode = 1'b0;
    reset_all();
  endtask

  task automatic test_random_loads();
    int cycles = 3000;
    int id;
    int first_count;
    int warps[$];
    int registers[$];

    reset_all();
    initialize_registers();
    first_count = load_accepts;
    void'($value$plusargs("cycles=%d", cycles));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      int warp;
      int register_index;
      int focus = (cycle / 500) % 3;

      // Loads, to a few registers of eight warps
      if (load_queue.size() < 2) begin
        warp           = 8 + ($urandom() % 8);
        register_index = (focus == 0) ? ($urandom() % REGS) : ($urandom() % 8);
        if (!result_queued(warp, register_index) && !model.result_in_flight(warp, register_index, core_edge)) begin
          push_load(warp, register_index, random_mask(), random_operand(), 0, id);
        end
      end

      // Results, heavier on the loads' warps in the second phase
      if ((result_queue.size() < 2) && (($urandom() % 3) != 0)) begin
        warp           = (focus == 1) ? (8 + ($urandom() % 8)) : ($urandom() % WARPS);
        register_index = $urandom() % REGS;
        if (!load_queued(warp, register_index) && !model.load_in_flight(warp, register_index, core_edge)) begin
          push_result(warp, register_index, random_operand());
        end
      end

      // Readers of the loaded registers
      if ((issue_queue.size() < 2) && (($urandom() % 2) == 0)) begin
        logic [1:0] mode[SOURCES];
        int         source_register[SOURCES];
        warp = (($urandom() % 4) == 0) ? ($urandom() % 8) : (8 + ($urandom() % 8));
        for (int source = 0; source < SOURCES; source++) begin
          int draw = $urandom() % 10;
          mode[source] = (draw < 5) ? MODE_REG : (draw < 8) ? MODE_NOALLOC : (draw < 9) ? MODE_IMM : MODE_UNUSED;
          source_register[source] = (focus == 0) ? ($urandom() % REGS) : ($urandom() % 8);
        end
        push_issue(word_of(warp, mode[0], source_register[0], mode[1], source_register[1], mode[2],
                           source_register[2], take_tag()));
      end
      @(sampled);
    end
    wait_quiet();
    note($sformatf("%0d loads accepted in %0d cycles, %0d with ld_ready at 0", load_accepts - first_count,
                   cycles, load_stalls));

    for (int warp = 8; warp < 16; warp++) begin
      for (int register_index = 0; register_index < REGS; register_index++) begin
        warps.push_back(warp);
        registers.push_back(register_index);
      end
    end
    read_back(warps, registers, "after random loads");
    check_counters("after random loads");
  endtask

  // ===========================================================================
  // Failing sequences of the two-register models
  // ===========================================================================
  // Each case plays one sequence of the models' notes, with edge n of the
  // sequence at case_origin + n. Model register w0 r0 maps to row 0 of a bank
  // of warp case_warp, w0 r1 to row 1 of that bank and w1 r0 to row 0 of the
  // next bank of warp case_warp + 1, so the bank conflicts are the models'.
  // Results go to rows 4 to 7 of the loads' bank rather than to the loaded
  // registers, because the reference orders a result and a load to one
  // register by acceptance and the macro orders them by port win.
  localparam int CASE_EDGES = 14;

  int               case_origin;
  int               case_warp;
  int               case_bank;
  int               case_load_ids[$];
  int               case_load_edges[$];
  int               case_win_edges[$];
  int               case_result_edges[$];
  int               case_issue_tags[$];
  int               case_issue_edges[$];
  int               case_ready_low[$];
  int               case_results_seen[$];
  register_history  case_first;
  register_history  case_second;
  register_history  case_other;

  function automatic int case_edge(input int edge_number);
    return case_origin + edge_number;
  endfunction

  function automatic string edge_list(input int edges[$]);
    string text = "";
    foreach (edges[index]) begin
      text = {text, (index == 0) ? "" : " ", $sformatf("%0d", edges[index])};
    end
    return (edges.size() == 0) ? "none" : text;
  endfunction

  // Fresh warps, so that no LRF or ORF copy turns a macro read into a hit
  task automatic begin_case(input int warp);
    wait_quiet();
    case_warp   = warp;
    case_bank   = warp % 4;
    case_first  = new_history(warp, register_at(warp, case_bank, 0));
    case_second = new_history(warp, register_at(warp, case_bank, 1));
    case_other  = new_history(warp + 1, register_at(warp + 1, (case_bank + 1) % 4, 0));
    case_load_ids.delete();
    case_load_edges.delete();
    case_win_edges.delete();
    case_result_edges.delete();
    case_issue_tags.delete();
    case_issue_edges.delete();
    case_ready_low.delete();
    case_results_seen.delete();
    delivered.delete();
    case_origin = core_edge + 2;
  endtask

  task automatic case_load(register_history history, input int edge_number, input int win_edge,
                           input int accept_edge = edge_number);
    int id;
    load_into(history, $urandom() | 32'h0001_0001, case_edge(edge_number), id);
    case_load_ids.push_back(id);
    case_load_edges.push_back(accept_edge);
    case_win_edges.push_back(win_edge);
  endtask

  // A result on the loads' bank
  task automatic case_result(input int edge_number);
    push_result(case_warp, register_at(case_warp, case_bank, 4 + (case_result_edges.size() % 4)),
                random_operand(), case_edge(edge_number));
    case_result_edges.push_back(edge_number);
  endtask

  // Two register sources, which may name one register
  task automatic case_issue(input int warp, input int register0, input int register1, input int edge_number);
    int tag = take_tag();
    push_issue(word_of(warp, MODE_REG, register0, MODE_REG, register1, MODE_UNUSED, 0, tag),
               case_edge(edge_number));
    case_issue_tags.push_back(tag);
    case_issue_edges.push_back(edge_number);
  endtask

  task automatic watch_case();
    int results_before = result_accepts;
    repeat (CASE_EDGES + 2) begin
      @(sampled);
      if ((core_edge - 1 > case_origin) && (core_edge - 1 <= case_edge(CASE_EDGES))) begin
        if (ld_ready !== 1'b1) begin
          case_ready_low.push_back(core_edge - 1 - case_origin);
        end
        if (result_accepts != results_before) begin
          case_results_seen.push_back(core_edge - 1 - case_origin);
        end
      end
      results_before = result_accepts;
    end
  endtask

  function automatic int win_edge_of(input int id);
    if (!load_accept_edge.exists(id)) return -1;
    foreach (model.recent_loads[index]) begin
      if ((model.recent_loads[index].accept_edge == load_accept_edge[id]) && model.recent_loads[index].won) begin
        return model.recent_loads[index].won_edge - case_origin;
      end
    end
    return -1;
  endfunction

  // Plays the queued transfers and holds them to their planned edges. The
  // wins are the reference's, which the operand schedule follows.
  task automatic play_case(input int number, input string name, input int ready_low[$]);
    int    failures_before = failures;
    int    accepted[$];
    int    wins[$];
    int    issued[$];
    string label = $sformatf("model case %0d", number);

    fork
      watch_case();
      wait_quiet();
    join

    foreach (case_load_ids[index]) begin
      int id = case_load_ids[index];
      accepted.push_back(load_accept_edge.exists(id) ? load_accept_edge[id] - case_origin : -1);
      wins.push_back(win_edge_of(id));
      if (accepted[index] != case_load_edges[index]) begin
        fail($sformatf("%s: load %0d accepted at %0d, planned %0d", label, index + 1, accepted[index],
                       case_load_edges[index]));
      end
      if (wins[index] != case_win_edges[index]) begin
        fail($sformatf("%s: load %0d wins at %0d in the reference, planned %0d", label, index + 1, wins[index],
                       case_win_edges[index]));
      end
    end
    foreach (case_issue_tags[index]) begin
      int tag = case_issue_tags[index];
      issued.push_back(accept_edge_of.exists(tag) ? accept_edge_of[tag] - case_origin : -1);
      if (issued[index] != case_issue_edges[index]) begin
        fail($sformatf("%s: instruction tag %0d issued at %0d, planned %0d", label, tag, issued[index],
                       case_issue_edges[index]));
      end
    end
    if (case_results_seen != case_result_edges) begin
      fail($sformatf("%s: results taken at %s, planned %s", label, edge_list(case_results_seen),
                     edge_list(case_result_edges)));
    end
    if (case_ready_low != ready_low) begin
      fail($sformatf("%s: ld_ready low at edges %s, expected %s", label, edge_list(case_ready_low),
                     edge_list(ready_low)));
    end

    // Every reader that names a loaded register
    foreach (case_issue_tags[index]) begin
      register_history histories[3] = '{case_first, case_second, case_other};
      logic [63:0] word = delivered.exists(case_issue_tags[index]) ? delivered[case_issue_tags[index]].word : '0;
      foreach (histories[which]) begin
        if ((histories[which].load_id.size() > 0) && (int'(word[ISS_WARP_LSB +: 4]) == histories[which].warp)
            && ((int'(word[ISS_SRC_LSB +: 5]) == histories[which].register_index)
                || (int'(word[ISS_SRC_LSB + ISS_SRC_BITS +: 5]) == histories[which].register_index))) begin
          void'(check_reader(case_issue_tags[index], histories[which], case_origin, label));
        end
      end
    end
    begin
      int warps[$] = '{case_first.warp, case_second.warp, case_other.warp};
      int registers[$] = '{case_first.register_index, case_second.register_index, case_other.register_index};
      read_back(warps, registers, label);
    end

    $display("MODEL CASE %0d %s: loads at %s, wins at %s, issues at %s, results at %s, ld_ready low at %s: %s",
             number, name, edge_list(accepted), edge_list(wins), edge_list(issued), edge_list(case_results_seen),
             edge_list(case_ready_low), (failures == failures_before) ? "pass" : "FAIL");
  endtask

  // Case 3's sequence, which cases 4 and 6 repeat
  task automatic held_count_sequence(input int d_win);
    case_load(case_other, 1, 3);
    case_issue(case_other.warp, case_other.register_index, case_other.register_index, 2);
    case_issue(case_warp, case_first.register_index, case_second.register_index, 3);
    case_load(case_second, 4, 7);
    case_load(case_first, 5, 8);
    case_load(case_first, 6, d_win);
  endtask

  task automatic test_model_cases();
    int none[$];
    int id;

    reset_all();
    initialize_registers();

    // Case 1: capture at the edge of a write
    begin_case(2);
    case_result(1);
    case_load(case_second, 2, 4);
    case_load(case_first, 5, 7);
    play_case(1, "capture at the edge of a write", none);

    // Case 2: three loads pending in a first T cycle
    begin_case(4);
    case_load(case_first, 1, 5);
    case_result(2);
    case_load(case_first, 2, 6);
    case_result(3);
    case_load(case_second, 3, 7);
    case_issue(case_warp, case_first.register_index, case_second.register_index, 4);

    // ld_ready stays low at 6 as well. A's win at 5 is not a sure win, because
    // the instruction at the head names its register (specification, section
    // 13.2), so the ready register counts three loads after 5.
    play_case(2, "three loads pending in a first T cycle", '{4, 5, 6});

    // Case 3: capture ignores the held count
    begin_case(6);
    held_count_sequence(9);
    play_case(3, "capture ignores the held count", '{7});

    // Case 4: a win frees a register at its own edge. A lone load first puts
    // both pointers on the other register.
    push_load(1, 3, '1, random_operand(), 0, id);
    begin_case(8);
    held_count_sequence(9);
    play_case(4, "a win frees a register at its own edge", '{7});

    // Case 5: write pointer stuck
    begin_case(10);
    case_load(case_second, 1, 3);
    case_issue(case_warp, case_first.register_index, case_second.register_index, 2);
    case_issue(case_other.warp, case_other.register_index, case_other.register_index, 3);
    case_load(case_second, 4, 6);
    play_case(5, "write pointer stuck", none);

    // Case 6: ld_ready ignores the pending count. Load E, offered at 7, must
    // wait to 8, since B lost its port at 6 with three loads pending.
    begin_case(12);
    held_count_sequence(9);
    case_load(case_second, 7, 10, 8);
    play_case(6, "ld_ready ignores the pending count", '{7});

    // Load 4, offered at 4, waits to 6 behind three pending loads
    begin_case(14);
    case_load(case_first, 1, 5);
    case_result(2);
    case_load(case_first, 2, 6);
    case_result(3);
    case_load(case_first, 3, 7);
    case_load(case_first, 4, 8, 6);
    play_case(6, "ld_ready ignores the pending count, paired inputs", '{4, 5});

    // Case 7: ld_ready of release 1.1
    begin_case(0);
    case_load(case_first, 1, 3);
    case_load(case_second, 2, 4);
    play_case(7, "ld_ready of release 1.1", none);
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================
  task automatic run_test(input string name);
    case (name)
      "load_stream":         test_load_stream();
      "back_to_back":        test_back_to_back();
      "second_register":     test_second_register();
      "win_after_capture":   test_win_after_capture();
      "full_buffer":         test_full_buffer();
      "loads_under_results": test_loads_under_results();
      "masks":               test_masks();
      "core_reset":          test_core_reset();
      "apb_reset":           test_apb_reset();
      "apb_reset_waits":     test_apb_reset_waits();
      "random_loads":        test_random_loads();
      "model_cases":         test_model_cases();
      "test_mode_resets":    test_test_mode_resets();
      default:               fail($sformatf("unknown test %s", name));
    endcase
    wait_quiet();
  endtask

  initial begin
    int watchdog_us;

    failures           = 0;
    next_tag           = 0;
    next_load_id       = 0;
    core_in_reset      = 1'b0;
    core_ran           = 1'b0;
    ready_seen         = 1'b0;
    first_ready_edge   = -1;
    result_ready_low   = 1'b0;
    ctrl_apb           = CTRL_RESET;
    issue_accepts      = 0;
    result_accepts     = 0;
    load_accepts       = 0;
    load_stalls        = 0;
    result_ready_drops = 0;
    last_opd_edge      = -1;
    worst_t_wait       = 0;
    for (int version = 0; version < 4; version++) begin
      version_seen[version] = 0;
    end

    rst_n      = 1'b0;
    apb_rst_n  = 1'b0;
    iss_valid  = 1'b0;
    iss_instr  = '0;
    res_valid  = 1'b0;
    res_warp   = '0;
    res_reg    = '0;
    res_data   = '0;
    ld_valid   = 1'b0;
    ld_warp    = '0;
    ld_reg     = '0;
    ld_mask    = '0;
    ld_data    = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    apb_idle();

    model = new();

    test_name = "load_stream";
    seed      = 1;
    trace     = $test$plusargs("trace");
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

    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("%0d instructions, %0d results, %0d loads accepted since the last core reset; longest stay in T %0d T cycles",
                   issue_accepts, result_accepts, load_accepts, worst_t_wait));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

endmodule
