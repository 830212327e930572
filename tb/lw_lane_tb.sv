`timescale 1ns / 1ps

module lw_lane_tb;

  localparam int STRIP_WORDS = lw_pkg::STRIP_WORDS;
  localparam int LINES = 8;
  localparam int LABELS = 2048;
  localparam int UNION_QUEUE = 16;
  localparam int READ_LATENCY = 2;
  localparam int FLUSH_CYCLES = 12;
  localparam int HOLD_LINE = 2;
  localparam int HOLD_AFTER_READS = 20;
  localparam int PAUSE_LINE = 4;
  localparam int PAUSE_OVERFLOWS = 4;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_INIT = 3'd2;
  localparam logic [2:0] OP_ACC = 3'd3;
  localparam logic [3:0] EVT_UNION = 4'd1;
  localparam logic [3:0] EVT_TOP = 4'd2;
  localparam logic [3:0] EVT_BOTTOM = 4'd3;
  localparam logic [3:0] EVT_CAND = 4'd8;
  localparam logic [1:0] STATE_LIVE = 2'd1;
  localparam logic [1:0] STATE_CHILD = 2'd2;

  // lane ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_in = 1'b0;
  wire          scan_out;
  logic [1:0]   cfg_index = 2'd1;
  logic         mask_valid = 1'b0;
  logic [4:0]   mask_word = '0;
  logic [31:0]  mask_data = '0;
  logic         mask_commit = 1'b0;
  logic         mask_abort = 1'b0;
  wire          mask_room;
  wire          mask_overfull;
  logic         row_start = 1'b0;
  logic         row_empty = 1'b0;
  logic [1:0]   row_tag = '0;
  logic [8:0]   row_line = '0;
  logic         row_hold = 1'b0;
  logic         row_cand = 1'b0;
  wire          row_done;
  wire          row_held;
  wire          row_cand_done;
  wire          row_overflow;
  wire          req_valid;
  wire          req_ready;
  wire  [2:0]   req_op;
  wire  [10:0]  req_label;
  wire  [127:0] req_payload;
  logic         rsp_valid = 1'b0;
  logic [10:0]  rsp_label = '0;
  logic [127:0] rsp_data = '0;
  wire          evt_valid;
  wire          evt_ready;
  wire  [3:0]   evt_type;
  wire  [23:0]  evt_data;
  logic         lbl_valid = 1'b0;
  logic [10:0]  lbl_label = '0;
  wire          lbl_ready;

  lw_lane dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_index     (cfg_index),
    .mask_valid    (mask_valid),
    .mask_word     (mask_word),
    .mask_data     (mask_data),
    .mask_commit   (mask_commit),
    .mask_abort    (mask_abort),
    .mask_room     (mask_room),
    .mask_overfull (mask_overfull),
    .row_start     (row_start),
    .row_empty     (row_empty),
    .row_tag       (row_tag),
    .row_line      (row_line),
    .row_hold      (row_hold),
    .row_cand      (row_cand),
    .row_done      (row_done),
    .row_held      (row_held),
    .row_cand_done (row_cand_done),
    .row_overflow  (row_overflow),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_label     (req_label),
    .req_payload   (req_payload),
    .rsp_valid     (rsp_valid),
    .rsp_label     (rsp_label),
    .rsp_data      (rsp_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_type      (evt_type),
    .evt_data      (evt_data),
    .lbl_valid     (lbl_valid),
    .lbl_label     (lbl_label),
    .lbl_ready     (lbl_ready)
  );

  int rule_failures;

  lw_lane_rules u_rules (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .row_held    (row_held),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_op      (req_op),
    .req_label   (req_label),
    .req_payload (req_payload),
    .rsp_valid   (rsp_valid),
    .failures    (rule_failures)
  );

  // clock
  real core_period = 8.70;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.70;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // line 0 has 2-pixel runs every 4 columns. line 1 starts with seven runs that
  // touch two of them, and its 7-pixel runs after that touch three, so that the
  // union queue first fills between the two unions of one run. line 3 has 16
  // runs a word, more than HALF_RUNS at either lane count, and is dropped.
  function automatic logic [31:0] line_word(input int line, input int word);
    logic [31:0] data;
    data = '0;
    case (line)
      0, 2: if (word < 12) data = 32'h3333_3333;
      1: if (word == 0) data = 32'h0EEE_EEEE; else if (word < 12) data = 32'hFEFE_FEFE;
      3: data = 32'h5555_5555;
      4, 6: if (word < 3) data = 32'h3333_3333;
      5: if (word < 3) data = 32'hEEEE_EEEE;
      default: data = '0;
    endcase
    if (line <= 2 && word == STRIP_WORDS - 1) data = 32'h8000_0000;
    return data;
  endfunction

  // bank and engine model
  typedef enum {HUB_RUN, HUB_HOLD, HUB_FLUSH, HUB_SETTLE, HUB_SETTLED} hub_t;

  hub_t        hub_state = HUB_RUN;
  logic [10:0] parent [LABELS];
  logic [1:0]  state [LABELS];
  logic [10:0] read_labels [$];
  longint      read_due [$];
  logic [10:0] union_taken [$];
  logic [10:0] union_other [$];
  logic [10:0] batch [$];
  longint      cycle = 0;
  logic [31:0] random_state = 32'h2468_ace1;
  logic        grant = 1'b0;
  logic        union_ready = 1'b1;
  logic        other_ready = 1'b1;
  logic        supply_on = 1'b1;
  int          next_label = 1;
  bit          flush_step = 1'b0;
  int          countdown = 0;
  int          phase_reads = 0;
  int          pause_overflows = 0;
  bit          directed_done = 1'b0;

  // set by the sequence below
  logic        phase_active = 1'b0;
  logic        settle_request = 1'b0;
  logic        settle_done = 1'b0;
  logic        hold_directed = 1'b0;
  logic        label_pause = 1'b0;

  // figures of the run
  int          reads = 0;
  int          inits = 0;
  int          accumulates = 0;
  int          unions = 0;
  int          candidates = 0;
  int          overflows = 0;
  int          flushes = 0;
  int          directed_holds = 0;
  int          holds_over_reads = 0;
  int          held_union_takes = 0;

  assign req_ready = req_valid & grant;
  assign evt_ready = (evt_type == EVT_TOP) || (evt_type == EVT_BOTTOM)
                   || ((evt_type == EVT_UNION) ? union_ready : other_ready);

  initial begin
    for (int label = 0; label < LABELS; label++) begin
      parent[label] = 11'(label);
      state[label] = '0;
    end
  end

  function automatic logic [10:0] root_of(input logic [10:0] label);
    logic [10:0] root;
    root = label;
    for (int step = 0; step < LABELS && parent[root] != root; step++) root = parent[root];
    return root;
  endfunction

  // the smaller root survives, and label 0 takes part in no union
  task automatic perform_union();
    logic [10:0] first;
    logic [10:0] second;
    first = root_of(union_taken.pop_front());
    second = root_of(union_other.pop_front());
    if (first != '0 && second != '0 && first != second) begin
      if (second < first) {first, second} = {second, first};
      parent[second] = first;
      state[second] = STATE_CHILD;
      batch.push_back(second);
    end
  endtask

  task automatic compress();
    while (batch.size() != 0) begin
      logic [10:0] child;
      child = batch.pop_front();
      parent[child] = root_of(child);
    end
  endtask

  always @(posedge clk_core) begin
    logic [10:0] label;

    cycle++;
    random_state = next_random(random_state);

    // bank requests, with inits and accumulates posted
    if (req_valid && req_ready) begin
      case (req_op)
        OP_READ: begin
          read_labels.push_back(req_label);
          read_due.push_back(cycle + READ_LATENCY + longint'(random_state[3:2] % 2'd3));
          reads++;
          phase_reads++;
        end
        OP_INIT: begin
          parent[req_label] = req_label;
          state[req_label] = STATE_LIVE;
          inits++;
        end
        OP_ACC: accumulates++;
        default: fail($sformatf("bank request with op %0d, which a lane does not issue", req_op));
      endcase
    end

    // read responses, in order
    rsp_valid <= 1'b0;
    rsp_label <= '0;
    rsp_data <= '0;
    if (read_due.size() != 0 && read_due[0] <= cycle) begin
      label = read_labels.pop_front();
      void'(read_due.pop_front());
      rsp_valid <= 1'b1;
      rsp_label <= label;
      rsp_data <= {115'd0, state[label], parent[label]};
    end

    // events
    if (evt_valid && evt_ready) begin
      case (evt_type)
        EVT_UNION: begin
          union_taken.push_back(evt_data[10:0]);
          union_other.push_back(evt_data[21:11]);
          unions++;
          if (row_held) held_union_takes++;
        end
        EVT_CAND: candidates++;
        default: begin
        end
      endcase
    end

    // unions from the other lanes, between labels of the upper half, which
    // this lane is never given
    if (phase_active && hub_state == HUB_RUN && random_state[10:8] == '0
        && union_taken.size() < UNION_QUEUE) begin
      union_taken.push_back({1'b1, random_state[31:22]});
      union_other.push_back({1'b1, random_state[21:12]});
    end

    // label queue refill, paused on one line until some runs have taken label 0
    if (lbl_valid && lbl_ready) next_label++;
    if (row_overflow) overflows++;
    if (row_start) begin
      phase_reads = 0;
      directed_done = 1'b0;
      if (label_pause) begin
        supply_on = 1'b0;
        pause_overflows = 0;
      end
    end
    if (!supply_on && row_overflow) begin
      pause_overflows++;
      if (pause_overflows == PAUSE_OVERFLOWS) supply_on = 1'b1;
    end
    lbl_valid <= supply_on && next_label < LABELS;
    lbl_label <= 11'(next_label);

    // union flush and settle, and on one line a hold at the grant of a read
    case (hub_state)
      HUB_RUN: begin
        if (phase_active && (union_taken.size() >= UNION_QUEUE
                             || (hold_directed && !directed_done && phase_reads >= HOLD_AFTER_READS))) begin
          row_hold <= 1'b1;
          if (read_labels.size() != 0) holds_over_reads++;
          if (union_taken.size() < UNION_QUEUE) begin
            directed_done = 1'b1;
            directed_holds++;
          end
          hub_state = HUB_HOLD;
        end else if (settle_request) begin
          hub_state = HUB_SETTLE;
        end
      end
      HUB_HOLD: begin
        if ((row_held || row_done) && read_labels.size() == 0) begin
          flushes++;
          flush_step = 1'b0;
          countdown = FLUSH_CYCLES;
          hub_state = HUB_FLUSH;
        end
      end
      HUB_FLUSH: begin
        if (union_taken.size() != 0) begin
          if (flush_step) perform_union();
          flush_step = !flush_step;
        end else if (countdown != 0) begin
          countdown--;
        end else begin
          compress();
          row_hold <= 1'b0;
          hub_state = HUB_RUN;
        end
      end
      HUB_SETTLE: begin
        if (union_taken.size() != 0) begin
          perform_union();
        end else begin
          compress();
          settle_done <= 1'b1;
          hub_state = HUB_SETTLED;
        end
      end
      HUB_SETTLED: begin
        if (!settle_request) begin
          settle_done <= 1'b0;
          hub_state = HUB_RUN;
        end
      end
      default: hub_state = HUB_RUN;
    endcase

    grant <= random_state[1:0] != 2'd0;
    other_ready <= random_state[5:4] != 2'd0;
    union_ready <= union_taken.size() < UNION_QUEUE && random_state[7:6] != 2'd0;
  end

  // the sequence below drives the lane and the hub model at the falling edge,
  // because Verilator runs a nonblocking assignment of an initial block at once,
  // possibly ahead of the flip-flops of the same rising edge

  // mask writer, as far ahead as the ring has room
  bit kept [LINES];
  int decided = 0;

  task automatic write_lines();
    for (int line = 0; line < LINES; line++) begin
      do @(negedge clk_core); while (!mask_room);
      for (int word = 0; word < STRIP_WORDS; word++) begin
        mask_valid = 1'b1;
        mask_word = 5'(word);
        mask_data = line_word(line, word);
        @(negedge clk_core);
      end
      mask_valid = 1'b0;
      mask_word = '0;
      mask_data = '0;
      repeat (3) @(negedge clk_core);
      kept[line] = !mask_overfull;
      mask_commit = !mask_overfull;
      mask_abort = mask_overfull;
      @(negedge clk_core);
      mask_commit = 1'b0;
      mask_abort = 1'b0;
      repeat (2) @(negedge clk_core);
      decided++;
    end
  endtask

  task automatic run_phase(input int tag, input int line, input bit empty);
    hold_directed = (line == HOLD_LINE);
    label_pause = (line == PAUSE_LINE);
    @(negedge clk_core);
    row_start = 1'b1;
    row_empty = empty;
    row_tag = 2'(tag);
    row_line = 9'(line);
    @(negedge clk_core);
    row_start = 1'b0;
    do @(negedge clk_core); while (row_done);
    phase_active = 1'b1;
    do @(negedge clk_core); while (!row_done);
    phase_active = 1'b0;

    // settle with the queued unions, then the retire candidates
    settle_request = 1'b1;
    do @(negedge clk_core); while (!settle_done);
    settle_request = 1'b0;
    row_cand = 1'b1;
    @(negedge clk_core);
    row_cand = 1'b0;
    do @(negedge clk_core); while (row_cand_done);
    do @(negedge clk_core); while (!row_cand_done);
  endtask

  task automatic run_lines();
    int tag;
    bit gap;
    tag = 0;
    gap = 1'b0;
    fork
      write_lines();
    join_none
    for (int line = 0; line < LINES; line++) begin
      wait (decided > line);
      if (!kept[line]) begin
        gap = 1'b1;
      end else begin
        if (gap) begin
          run_phase(tag, line - 1, 1'b1);
          tag++;
          gap = 1'b0;
        end
        run_phase(tag, line, 1'b0);
        tag++;
      end
    end
  endtask

  initial begin : stimulus
    bit finished;

    // reset, asserted after time 0 so that its edge reaches every flip-flop
    #(core_period / 4.0);
    rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_core);

    finished = 1'b0;
    fork
      begin
        run_lines();
        finished = 1'b1;
      end
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk_core);
        fail($sformatf("watchdog: no end after %0d cycles, hub state %s, row_done %b, row_held %b",
                       WATCHDOG_CYCLES, hub_state.name(), row_done, row_held));
      end
      wait (rule_failures != 0);
    join_any
    disable fork;

    $display("lane bench: %0d cycles, %0d reads, %0d inits, %0d accumulates, %0d unions, %0d candidates",
             cycle, reads, inits, accumulates, unions, candidates);
    $display("lane bench: %0d flushes, %0d directed, %0d over a read, %0d unions taken from a held lane, %0d label 0 runs",
             flushes, directed_holds, holds_over_reads, held_union_takes, overflows);

    // cases the run is built to reach
    if (finished && rule_failures == 0) begin
      if (directed_holds == 0) fail("the hold in mid-line did not come");
      if (flushes <= directed_holds) fail("the union queue never filled");
      if (holds_over_reads == 0) fail("no hold came while a read was outstanding");
      if (held_union_takes == 0) fail("no union was taken from a held lane");
      if (overflows < PAUSE_OVERFLOWS) fail("no run took label 0");
    end

    if (failures == 0 && rule_failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
