module lw_lane (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,       // shift enable, held 0 in func
  input  logic         scan_mode,     // test mode: clock gate test enable
  input  logic         scan_in,
  output logic         scan_out,      // tied 0 in RTL; stitched by the flow
  input  logic [1:0]   cfg_index,     // lane number, strip base column = STRIP_COLUMNS*cfg_index
  // mask words from lw_cam_in
  input  logic         mask_valid,    // one strip word for this lane
  input  logic [4:0]   mask_word,     // word index within the strip line
  input  logic [31:0]  mask_data,     // bit j = strip column 32*mask_word + j
  input  logic         mask_commit,   // pulse: the line being written is complete and kept
  input  logic         mask_abort,    // pulse: the line being written is dropped
  output logic         mask_room,     // ring has a free slot (level, registered)
  output logic         mask_overfull, // the line being written has more than HALF_RUNS runs in this strip
  // row sequencing from lw_seam
  input  logic         row_start,     // pulse: a phase starts; lane swaps its run-record halves
  input  logic         row_empty,     // with row_start: gap phase, no mask line is consumed, zero runs
  input  logic [1:0]   row_tag,       // phase tag, valid with row_start and held through the phase
  input  logic [8:0]   row_line,      // line number mod 512, held through the phase
  input  logic         row_hold,      // level: union flush requested
  input  logic         row_cand,      // pulse: settle, stream unmarked previous runs as EVT_CAND
  output logic         row_done,      // level: phase work finished (runs, requests, seam reports); low from row_start
  output logic         row_held,      // level: stopped for a flush, no outstanding read, no event waiting
  output logic         row_cand_done, // level: every candidate sent; low from row_cand
  output logic         row_overflow,  // pulse: a run took label 0 because the label queue was empty
  // bank requests through lw_xbar (registered at the lane's pins)
  output logic         req_valid,
  input  logic         req_ready,     // combinational grant from the hub
  output logic [2:0]   req_op,
  output logic [10:0]  req_label,
  output logic [127:0] req_payload,
  input  logic         rsp_valid,     // registered inside the lane at its pins
  input  logic [10:0]  rsp_label,
  input  logic [127:0] rsp_data,
  // events: unions, seam reports and candidates to lw_seam; points to lw_curve
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [3:0]   evt_type,
  output logic [23:0]  evt_data,
  // free labels from lw_seam
  input  logic         lbl_valid,
  input  logic [10:0]  lbl_label,
  output logic         lbl_ready      // queue (8) has room
);

  import lw_pkg::*;

  localparam int COLUMN_WIDTH = $clog2(STRIP_COLUMNS);
  localparam int WORD_WIDTH = $clog2(STRIP_WORDS + 1);
  localparam int INDEX_WIDTH = $clog2(HALF_RUNS + 1);
  localparam int SLOT_WIDTH = $clog2(RING_WORDS);
  localparam int ADDRESS_WIDTH = $clog2(BUFFER_WORDS);
  localparam int QUEUE_WIDTH = $clog2(LABEL_QUEUE);
  localparam int PAYLOAD_WIDTH = PAY_LINE + 9;

  localparam logic [COLUMN_WIDTH-1:0] LAST_COLUMN = COLUMN_WIDTH'(STRIP_COLUMNS - 1);
  localparam logic [WORD_WIDTH-1:0] LAST_WORD = WORD_WIDTH'(STRIP_WORDS - 1);
  localparam logic [WORD_WIDTH-1:0] LINE_END = WORD_WIDTH'(STRIP_WORDS);
  localparam logic [SLOT_WIDTH-1:0] LAST_SLOT = SLOT_WIDTH'(RING_WORDS - STRIP_WORDS);
  localparam logic [SLOT_WIDTH-1:0] SLOT_STEP = SLOT_WIDTH'(STRIP_WORDS);
  localparam logic [2:0] RING_FULL = 3'(RING_LINES);
  localparam logic [QUEUE_WIDTH:0] QUEUE_FULL = (QUEUE_WIDTH + 1)'(LABEL_QUEUE);
  localparam logic [ADDRESS_WIDTH-1:0] HALF_A = ADDRESS_WIDTH'(HALF_A_BASE);
  localparam logic [ADDRESS_WIDTH-1:0] HALF_B = ADDRESS_WIDTH'(HALF_B_BASE);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_RUNS,
    PHASE_READ_FIRST,
    PHASE_READ_LAST,
    PHASE_CUR_LEFT,
    PHASE_CUR_RIGHT,
    PHASE_PREV_LEFT,
    PHASE_PREV_RIGHT,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [1:0] {
    CAND_IDLE,
    CAND_SCAN,
    CAND_READ,
    CAND_FINISH
  } cand_t;

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  function automatic logic [31:0] below_set(input logic [31:0] bits);
    logic [31:0] prefix;
    prefix = bits;
    for (int step = 1; step < 32; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return {prefix[30:0], 1'b0};
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] position;
    for (int k = 0; k < 5; k++) begin
      position[k] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (((i >> k) & 1) == 1) begin
          position[k] = position[k] | onehot[i];
        end
      end
    end
    return position;
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] next_slot(input logic [SLOT_WIDTH-1:0] base);
    return (base == LAST_SLOT) ? '0 : base + SLOT_STEP;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [COLUMN_WIDTH-1:0] middle(input logic [COLUMN_WIDTH-1:0] left,
                                                     input logic [COLUMN_WIDTH-1:0] right);
    logic [COLUMN_WIDTH:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return sum[COLUMN_WIDTH:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 1'b0;

  // scan_en and scan_in are used by the stitched chain only, and the bank
  // entry is read for its parent field alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = scan_en ^ scan_in ^ (^rsp_data);
  /* verilator lint_on UNUSEDSIGNAL */

  logic [COL_BITS-1:0] strip_base;

  assign strip_base = COL_BITS'(cfg_index) * COL_BITS'(STRIP_COLUMNS);

  function automatic logic [COL_BITS-1:0] chip_column(input logic [COL_BITS-1:0] base,
                                                      input logic [COLUMN_WIDTH-1:0] column);
    return base + COL_BITS'(column);
  endfunction

  // port registers

  logic                    mask_valid_q;
  logic [4:0]              mask_word_q;
  logic [31:0]             mask_data_q;
  logic                    mask_commit_q;
  logic                    mask_abort_q;
  logic                    row_start_q;
  logic                    row_empty_q;
  logic [1:0]              row_tag_q;
  logic [8:0]              row_line_q;
  logic                    row_hold_q;
  logic                    row_cand_q;
  logic                    rsp_valid_q;
  logic [LABEL_BITS-1:0]   rsp_label_q;
  logic [LABEL_BITS-1:0]   rsp_parent_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid_q <= 1'b0;
      mask_commit_q <= 1'b0;
      mask_abort_q <= 1'b0;
      row_start_q <= 1'b0;
      row_hold_q <= 1'b0;
      row_cand_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      mask_valid_q <= mask_valid;
      mask_commit_q <= mask_commit;
      mask_abort_q <= mask_abort;
      row_start_q <= row_start;
      row_hold_q <= row_hold;
      row_cand_q <= row_cand;
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    mask_word_q <= mask_word;
    mask_data_q <= mask_data;
    row_empty_q <= row_empty;
    row_tag_q <= row_tag;
    row_line_q <= row_line;
    rsp_label_q <= rsp_label;
    rsp_parent_q <= rsp_data[REC_PARENT +: LABEL_BITS];
  end

  // clock gate

  phase_t phase_state;
  cand_t  cand_state;
  logic   gate_enable;
  logic   gclk;

  assign gate_enable = (phase_state != PHASE_IDLE)
                     | (cand_state != CAND_IDLE)
                     | mask_valid_q
                     | mask_commit_q
                     | mask_abort_q
                     | row_start_q
                     | row_cand_q
                     | lbl_valid;

  lw_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  // run count of the line being written

  logic [INDEX_WIDTH-1:0] mask_runs;
  logic       mask_carry;
  logic       mask_overfull_q;
  logic       mask_first;
  logic [31:0] mask_starts;
  logic [INDEX_WIDTH:0] mask_runs_next;

  assign mask_first = (mask_word_q == '0);
  assign mask_starts = mask_data_q & ~{mask_data_q[30:0], mask_carry & ~mask_first};
  assign mask_runs_next = (mask_first ? (INDEX_WIDTH + 1)'(0) : {1'b0, mask_runs})
                        + {{(INDEX_WIDTH - 5){1'b0}}, count_ones(mask_starts)};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mask_runs <= '0;
      mask_carry <= 1'b0;
      mask_overfull_q <= 1'b0;
    end else if (mask_valid_q) begin
      mask_runs <= mask_runs_next[INDEX_WIDTH-1:0];
      mask_carry <= mask_data_q[31];
      mask_overfull_q <= (mask_overfull_q & ~mask_first) | (mask_runs_next > (INDEX_WIDTH + 1)'(HALF_RUNS));
    end else if (mask_commit_q | mask_abort_q) begin
      mask_overfull_q <= 1'b0;
    end
  end

  assign mask_overfull = mask_overfull_q;

  // mask ring slots

  logic [SLOT_WIDTH-1:0] write_base;
  logic [SLOT_WIDTH-1:0] read_base;
  logic [2:0]            committed;
  logic [2:0]            committed_next;
  logic                  slot_free;
  logic                  mask_room_q;

  assign committed_next = committed + 3'(mask_commit_q) - 3'(slot_free);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_base <= '0;
      read_base <= '0;
      committed <= '0;
    end else begin
      committed <= committed_next;
      if (mask_commit_q) begin
        write_base <= next_slot(write_base);
      end
      if (slot_free) begin
        read_base <= next_slot(read_base);
      end
    end
  end

  // the commit still at the pin counts as well, so that room falls in the
  // cycle after mask_commit and a line started then cannot overwrite a slot
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mask_room_q <= 1'b1;
    end else begin
      mask_room_q <= ({1'b0, committed_next} + 4'(mask_commit)) < {1'b0, RING_FULL};
    end
  end

  assign mask_room = mask_room_q;

  // line buffer port

  logic                     half_select;
  logic [INDEX_WIDTH-1:0]   current_count;
  logic [INDEX_WIDTH-1:0]   previous_count;
  logic [ADDRESS_WIDTH-1:0] current_base;
  logic [ADDRESS_WIDTH-1:0] previous_base;

  logic                     record_write_request;
  logic [31:0]              record_write_data;
  logic                     record_read_request;
  logic [INDEX_WIDTH-1:0]   record_read_index;
  logic                     word_read_request;
  logic [WORD_WIDTH-1:0]    word_fetch;

  logic                     grant_record_write;
  logic                     grant_record_read;
  logic                     grant_word_read;

  logic                     buffer_enable;
  logic                     buffer_write;
  logic [ADDRESS_WIDTH-1:0] buffer_address;
  logic [31:0]              buffer_wdata;
  logic [31:0]              buffer_rdata;
  logic [31:0]              buffer_q;

  logic                     record_issued;
  logic                     record_landed;
  logic                     word_issued;
  logic                     word_landed;

  assign current_base = half_select ? HALF_B : HALF_A;
  assign previous_base = half_select ? HALF_A : HALF_B;

  assign grant_record_write = record_write_request & ~mask_valid_q;
  assign grant_record_read = record_read_request & ~mask_valid_q & ~record_write_request;
  assign grant_word_read = word_read_request & ~mask_valid_q & ~record_write_request & ~record_read_request;

  always_comb begin
    buffer_enable = mask_valid_q | record_write_request | record_read_request | word_read_request;
    buffer_write = mask_valid_q | record_write_request;
    buffer_wdata = record_write_data;
    if (mask_valid_q) begin
      buffer_address = ADDRESS_WIDTH'(write_base) + ADDRESS_WIDTH'(mask_word_q);
      buffer_wdata = mask_data_q;
    end else if (record_write_request) begin
      buffer_address = current_base + ADDRESS_WIDTH'(current_count);
    end else if (record_read_request) begin
      buffer_address = previous_base + ADDRESS_WIDTH'(record_read_index);
    end else begin
      buffer_address = ADDRESS_WIDTH'(read_base) + ADDRESS_WIDTH'(word_fetch);
    end
  end

  // line buffer
  if (BUFFER_WORDS == 1024) begin : g_buffer
    lw_sram_1024x32 u_buffer (
      .clk    (gclk),
      .enable (buffer_enable),
      .write  (buffer_write),
      .addr   (buffer_address),
      .wdata  (buffer_wdata),
      .rdata  (buffer_rdata)
    );
  end else begin : g_buffer
    lw_sram_512x32 u_buffer (
      .clk    (gclk),
      .enable (buffer_enable),
      .write  (buffer_write),
      .addr   (buffer_address),
      .wdata  (buffer_wdata),
      .rdata  (buffer_rdata)
    );
  end

  always_ff @(posedge gclk) begin
    buffer_q <= buffer_rdata;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      record_issued <= 1'b0;
      record_landed <= 1'b0;
      word_issued <= 1'b0;
      word_landed <= 1'b0;
    end else begin
      record_issued <= grant_record_read;
      record_landed <= record_issued;
      word_issued <= grant_word_read;
      word_landed <= word_issued;
    end
  end

  logic [COLUMN_WIDTH-1:0] landed_start;
  logic [COLUMN_WIDTH-1:0] landed_end;
  logic [LABEL_BITS-1:0]   landed_label;

  assign landed_start = buffer_q[COLUMN_WIDTH-1:0];
  assign landed_end = buffer_q[10 +: COLUMN_WIDTH];
  assign landed_label = buffer_q[20 +: LABEL_BITS];

  // run extraction

  logic [31:0]             head_word;
  logic                    head_valid;
  logic [31:0]             tail_word;
  logic                    tail_valid;
  logic [WORD_WIDTH-1:0]   word_head;
  logic                    word_carry;
  logic                    run_open;
  logic [COLUMN_WIDTH-1:0] open_start;
  logic                    found_valid;
  logic [COLUMN_WIDTH-1:0] found_start;
  logic [COLUMN_WIDTH-1:0] found_end;
  logic                    found_take;
  logic                    extract_done;

  logic [31:0]             landed_edges;
  logic [1:0]              word_credit;
  logic [31:0]             head_below;
  logic [4:0]              edge_position;
  logic [COLUMN_WIDTH-1:0] edge_column;
  logic [31:0]             head_rest;
  logic                    head_empty;
  logic                    head_step;
  logic                    head_pop;
  logic                    found_load;
  logic                    phase_runs;

  assign phase_runs = (phase_state == PHASE_RUNS);
  assign landed_edges = buffer_q ^ {buffer_q[30:0], word_carry};
  assign word_credit = 2'(head_valid) + 2'(tail_valid) + 2'(word_issued) + 2'(word_landed);
  assign word_read_request = phase_runs & (word_fetch != LINE_END) & (word_credit < 2'd2);
  assign slot_free = grant_word_read & (word_fetch == LAST_WORD);

  assign head_below = below_set(head_word);
  assign edge_position = encode(head_word & ~head_below);
  assign edge_column = {word_head[4:0], edge_position};
  assign head_rest = head_word & head_below;
  assign head_empty = (head_word == '0);
  assign extract_done = (word_head == LINE_END);

  // a closing edge and the end of the strip both emit a run, and wait for the output register
  always_comb begin
    head_step = 1'b0;
    head_pop = 1'b0;
    found_load = 1'b0;
    if (head_valid) begin
      if (head_empty) begin
        found_load = run_open & (word_head == LAST_WORD);
        head_pop = ~found_load | ~found_valid;
      end else begin
        found_load = run_open;
        head_step = ~found_load | ~found_valid;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      word_fetch <= LINE_END;
      word_head <= LINE_END;
      word_carry <= 1'b0;
      run_open <= 1'b0;
      found_valid <= 1'b0;
      head_word <= '0;
      tail_word <= '0;
      open_start <= '0;
      found_start <= '0;
      found_end <= '0;
    end else if (row_start_q) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      word_fetch <= row_empty_q ? LINE_END : '0;
      word_head <= row_empty_q ? LINE_END : '0;
      word_carry <= 1'b0;
      run_open <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      if (grant_word_read) begin
        word_fetch <= word_fetch + 1'b1;
      end
      if (word_landed) begin
        word_carry <= buffer_q[31];
      end

      if (head_pop) begin
        word_head <= word_head + 1'b1;
        head_valid <= tail_valid | word_landed;
        tail_valid <= tail_valid & word_landed;
        if (tail_valid) begin
          head_word <= tail_word;
          tail_word <= landed_edges;
        end else begin
          head_word <= landed_edges;
        end
      end else begin
        if (head_step) begin
          head_word <= head_rest;
        end
        if (word_landed) begin
          if (head_valid) begin
            tail_valid <= 1'b1;
            tail_word <= landed_edges;
          end else begin
            head_valid <= 1'b1;
            head_word <= landed_edges;
          end
        end
      end

      if (head_step) begin
        run_open <= ~run_open;
        if (!run_open) begin
          open_start <= edge_column;
        end
      end
      if (head_pop & found_load) begin
        run_open <= 1'b0;
      end

      if (found_load & (head_step | head_pop)) begin
        found_valid <= 1'b1;
        found_start <= open_start;
        found_end <= head_pop ? LAST_COLUMN : edge_column - 1'b1;
      end else if (found_take) begin
        found_valid <= 1'b0;
      end
    end
  end

  // matching against the previous row

  logic                    cur_valid;
  logic [COLUMN_WIDTH-1:0] cur_start;
  logic [COLUMN_WIDTH-1:0] cur_end;
  logic [INDEX_WIDTH-1:0]  prev_index;
  logic                    prev_loaded;
  logic [COLUMN_WIDTH-1:0] prev_start;
  logic [COLUMN_WIDTH-1:0] prev_end;
  logic [LABEL_BITS-1:0]   prev_label;
  logic                    prev_held;
  logic [COLUMN_WIDTH-1:0] previous_run_end;
  logic                    run_touched;
  logic                    run_decided;
  logic                    run_closing;
  logic                    close_held;
  logic [COLUMN_WIDTH-1:0] last_end;
  logic                    zero_seen;
  logic [INDEX_WIDTH-1:0]  zero_first;
  logic                    replay;
  logic [INDEX_WIDTH-1:0]  replay_stop;
  logic [HALF_RUNS-1:0]    marks;

  logic                    cur_left_found;
  logic [COLUMN_WIDTH-1:0] cur_left_column;
  logic                    cur_right_found;
  logic [COLUMN_WIDTH-1:0] cur_right_column;
  logic                    prev_left_found;
  logic [COLUMN_WIDTH-1:0] prev_left_column;
  logic                    prev_right_found;
  logic [COLUMN_WIDTH-1:0] prev_right_column;

  logic                    item_valid;
  logic                    item_last;
  logic                    item_touched;
  logic [COLUMN_WIDTH-1:0] item_start;
  logic [COLUMN_WIDTH-1:0] item_end;
  logic [LABEL_BITS-1:0]   item_label;
  logic                    item_top;
  logic [COLUMN_WIDTH-1:0] item_top_column;
  logic                    item_bottom;
  logic [COLUMN_WIDTH-1:0] item_bottom_column;
  logic                    item_take;

  logic                    prev_exhausted;
  logic                    prev_skip;
  logic                    prev_stop;
  logic                    match_ready;
  logic                    match_read;
  logic                    prev_beyond;
  logic                    prev_last;
  logic [COLUMN_WIDTH:0]   cur_end_next;
  logic [COLUMN_WIDTH:0]   prev_end_next;

  assign prev_exhausted = (prev_index >= previous_count);
  assign cur_end_next = {1'b0, cur_end} + 1'b1;
  assign prev_end_next = {1'b0, prev_end} + 1'b1;
  assign prev_skip = prev_loaded & (prev_end_next < {1'b0, cur_start});
  assign prev_stop = ~prev_loaded | ({1'b0, prev_start} > cur_end_next);
  assign prev_beyond = (prev_end > cur_end);
  assign prev_last = (prev_index == previous_count - 1'b1);
  assign match_ready = phase_runs & cur_valid & (prev_loaded | prev_exhausted);
  assign match_read = phase_runs & cur_valid & ~prev_loaded & ~prev_exhausted
                    & ~record_issued & ~record_landed;
  assign found_take = phase_runs & found_valid & ~cur_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      prev_index <= '0;
      prev_loaded <= 1'b0;
      prev_held <= 1'b0;
      run_touched <= 1'b0;
      run_decided <= 1'b0;
      run_closing <= 1'b0;
      close_held <= 1'b0;
      zero_seen <= 1'b0;
      replay <= 1'b0;
      marks <= '0;
      cur_left_found <= 1'b0;
      cur_right_found <= 1'b0;
      prev_left_found <= 1'b0;
      prev_right_found <= 1'b0;
      item_valid <= 1'b0;
      cur_start <= '0;
      cur_end <= '0;
      prev_start <= '0;
      prev_end <= '0;
      prev_label <= '0;
      previous_run_end <= '0;
      last_end <= '0;
      zero_first <= '0;
      replay_stop <= '0;
      cur_left_column <= '0;
      cur_right_column <= '0;
      prev_left_column <= '0;
      prev_right_column <= '0;
      item_last <= '0;
      item_touched <= '0;
      item_start <= '0;
      item_end <= '0;
      item_label <= '0;
      item_top <= '0;
      item_top_column <= '0;
      item_bottom <= '0;
      item_bottom_column <= '0;
    end else if (row_start_q) begin
      cur_valid <= 1'b0;
      prev_index <= '0;
      prev_loaded <= 1'b0;
      prev_held <= 1'b0;
      run_closing <= 1'b0;
      replay <= 1'b0;
      marks <= '0;
      cur_left_found <= 1'b0;
      cur_right_found <= 1'b0;
      prev_left_found <= 1'b0;
      prev_right_found <= 1'b0;
      item_valid <= 1'b0;
    end else begin
      if (item_take) begin
        item_valid <= 1'b0;
      end

      if (phase_runs & record_landed) begin
        prev_loaded <= 1'b1;
        prev_start <= landed_start;
        prev_end <= landed_end;
        prev_label <= landed_label;
      end

      if (found_take) begin
        cur_valid <= 1'b1;
        cur_start <= found_start;
        cur_end <= found_end;
        run_touched <= 1'b0;
        run_decided <= 1'b0;
        run_closing <= 1'b0;
        zero_seen <= 1'b0;
        replay <= 1'b0;
      end

      if (match_ready & ~item_valid & run_closing) begin
        item_valid <= 1'b1;
        item_last <= 1'b1;
        item_touched <= run_touched;
        item_start <= cur_start;
        item_end <= cur_end;
        item_top <= 1'b0;
        item_bottom <= 1'b0;
        cur_valid <= 1'b0;
        run_closing <= 1'b0;
        previous_run_end <= cur_end;
        prev_held <= close_held;
      end else if (match_ready & replay) begin
        if (prev_index == replay_stop) begin
          replay <= 1'b0;
          run_touched <= 1'b1;
          last_end <= prev_end;
          if (prev_beyond) begin
            run_closing <= 1'b1;
            close_held <= 1'b1;
          end else begin
            prev_index <= prev_index + 1'b1;
            prev_loaded <= 1'b0;
          end
        end else if (!item_valid) begin
          item_valid <= 1'b1;
          item_last <= 1'b0;
          item_touched <= 1'b1;
          item_start <= cur_start;
          item_end <= cur_end;
          item_label <= '0;
          item_top <= run_touched;
          item_top_column <= middle(last_end, prev_start);
          item_bottom <= 1'b0;
          run_touched <= 1'b1;
          last_end <= prev_end;
          prev_index <= prev_index + 1'b1;
          prev_loaded <= 1'b0;
        end
      end else if (match_ready & ~run_closing) begin
        if (prev_skip) begin
          prev_index <= prev_index + 1'b1;
          prev_loaded <= 1'b0;
          prev_held <= 1'b0;
        end else if (prev_stop) begin
          run_closing <= 1'b1;
          close_held <= 1'b0;
        end else if (!item_valid || (prev_label == '0 && !run_decided)) begin
          marks[prev_index] <= 1'b1;
          run_touched <= 1'b1;
          last_end <= prev_end;
          prev_held <= 1'b0;
          if (cur_start == '0 && !run_touched) begin
            cur_left_found <= 1'b1;
            cur_left_column <= prev_start;
          end
          if (cur_end == LAST_COLUMN) begin
            cur_right_found <= 1'b1;
            cur_right_column <= prev_end;
          end
          if (prev_index == '0 && !prev_left_found) begin
            prev_left_found <= 1'b1;
            prev_left_column <= cur_start;
          end
          if (prev_last) begin
            prev_right_found <= 1'b1;
            prev_right_column <= cur_end;
          end

          // touched runs of label 0 ahead of the first labelled one are sent
          // after it, so that the run's label is known for their top points
          if (prev_label == '0 && !run_decided) begin
            if (!zero_seen) begin
              zero_seen <= 1'b1;
              zero_first <= prev_index;
            end
          end else begin
            item_valid <= 1'b1;
            item_last <= 1'b0;
            item_touched <= 1'b1;
            item_start <= cur_start;
            item_end <= cur_end;
            item_label <= prev_label;
            item_top <= run_touched;
            item_top_column <= middle(last_end, prev_start);
            item_bottom <= prev_held;
            item_bottom_column <= middle(previous_run_end, cur_start);
            run_decided <= 1'b1;
          end

          if (prev_label != '0 && !run_decided && zero_seen) begin
            replay <= 1'b1;
            replay_stop <= prev_index;
            prev_index <= zero_first;
            prev_loaded <= 1'b0;
            run_touched <= 1'b0;
          end else if (prev_beyond) begin
            run_closing <= 1'b1;
            close_held <= 1'b1;
          end else begin
            prev_index <= prev_index + 1'b1;
            prev_loaded <= 1'b0;
          end
        end
      end
    end
  end

  // label queue

  logic [LABEL_BITS-1:0]  queue [LABEL_QUEUE];
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic [QUEUE_WIDTH-1:0] queue_tail;
  logic [QUEUE_WIDTH:0]   queue_count;
  logic [QUEUE_WIDTH:0]   queue_count_next;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   lbl_ready_q;

  assign queue_push = lbl_valid & lbl_ready_q;
  assign queue_count_next = queue_count + (QUEUE_WIDTH + 1)'(queue_push) - (QUEUE_WIDTH + 1)'(queue_pop);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      lbl_ready_q <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      lbl_ready_q <= (queue_count_next < QUEUE_FULL);
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_push) begin
      queue[queue_tail] <= lbl_label;
    end
  end

  assign lbl_ready = lbl_ready_q;

  // root resolution, bank requests and point events

  logic                   run_active;
  logic                   label_taken;
  logic [LABEL_BITS-1:0]  run_label;
  logic [LABEL_BITS-1:0]  run_root;
  logic                   run_root_valid;
  logic [LABEL_BITS-1:0]  sent_first;
  logic                   sent_first_valid;
  logic [LABEL_BITS-1:0]  sent_second;
  logic                   sent_second_valid;
  logic [LABEL_BITS-1:0]  item_root;
  logic                   item_root_valid;
  logic                   union_done;
  logic                   top_done;
  logic                   bottom_done;
  logic                   new_label_done;
  logic [LABEL_BITS-1:0]  cache_label;
  logic [LABEL_BITS-1:0]  cache_root;
  logic                   cache_valid;
  logic                   find_active;
  logic                   find_for_run;
  logic                   read_outstanding;

  logic                   cur_left_run;
  logic [LABEL_BITS-1:0]  cur_left_label;
  logic                   cur_right_run;
  logic [LABEL_BITS-1:0]  cur_right_label;

  logic                   req_valid_q;
  logic [2:0]             req_op_q;
  logic [LABEL_BITS-1:0]  req_label_q;
  logic [PAYLOAD_WIDTH-1:0] req_payload_q;
  logic                   evt_valid_q;
  logic [3:0]             evt_type_q;
  logic [23:0]            evt_data_q;
  logic                   row_held_q;

  logic                   union_pending;
  logic                   resolve_stop;
  logic                   resolve_go;
  logic                   item_label_zero;
  logic                   need_root;
  logic                   cache_hit;
  logic                   union_duplicate;
  logic                   req_free;
  logic                   evt_free;
  logic                   root_found;

  logic                   act_cache;
  logic                   act_find_item;
  logic                   act_find_run;
  logic                   act_accumulate;
  logic                   act_union_skip;
  logic                   act_union;
  logic                   act_top;
  logic                   act_bottom;
  logic                   act_init;
  logic                   act_overflow;
  logic                   act_finish;
  logic                   find_next;

  logic [PAYLOAD_WIDTH-1:0] run_payload;

  assign union_pending = evt_valid_q & (evt_type_q == EVT_UNION);
  assign resolve_stop = row_hold_q & (~run_active | union_pending | row_held_q);
  assign resolve_go = phase_runs & item_valid & ~resolve_stop;
  assign req_free = ~req_valid_q;
  assign evt_free = ~evt_valid_q;
  assign item_label_zero = (item_label == '0);
  assign cache_hit = cache_valid & (cache_label == item_label);
  assign need_root = ~item_last & ~item_label_zero & ~item_root_valid
                   & (~label_taken | ~union_done | (item_bottom & ~bottom_done));
  assign union_duplicate = (item_root == run_label)
                         | (sent_first_valid & (item_root == sent_first))
                         | (sent_second_valid & (item_root == sent_second));
  assign root_found = rsp_valid_q & find_active & (rsp_parent_q == rsp_label_q);
  assign find_next = rsp_valid_q & find_active & (rsp_parent_q != rsp_label_q) & ~resolve_stop;

  assign run_payload = {row_line_q, row_tag_q,
                        chip_column(strip_base, item_end),
                        chip_column(strip_base, item_start)};

  always_comb begin
    act_cache = 1'b0;
    act_find_item = 1'b0;
    act_find_run = 1'b0;
    act_accumulate = 1'b0;
    act_union_skip = 1'b0;
    act_union = 1'b0;
    act_top = 1'b0;
    act_bottom = 1'b0;
    act_init = 1'b0;
    act_overflow = 1'b0;
    act_finish = 1'b0;
    record_write_request = 1'b0;
    if (resolve_go & ~find_active) begin
      if (item_last) begin
        if (!item_touched && !new_label_done) begin
          act_init = (queue_count != '0) & req_free;
          act_overflow = (queue_count == '0);
        end else begin
          record_write_request = 1'b1;
          act_finish = grant_record_write;
        end
      end else if (need_root) begin
        act_cache = cache_hit;
        act_find_item = ~cache_hit & req_free;
      end else if (!item_label_zero && !label_taken) begin
        act_accumulate = req_free;
      end else if (!item_label_zero && !union_done) begin
        act_union_skip = union_duplicate;
        act_union = ~union_duplicate & evt_free;
      end else if (item_top && label_taken && !top_done) begin
        act_find_run = ~run_root_valid & req_free;
        act_top = run_root_valid & evt_free;
      end else if (item_bottom && !item_label_zero && !bottom_done) begin
        act_bottom = evt_free;
      end else begin
        act_finish = 1'b1;
      end
    end
  end

  assign item_take = act_finish;
  assign queue_pop = act_init;
  assign record_write_data = {1'b0, run_label, item_end, item_start};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      label_taken <= 1'b0;
      run_label <= '0;
      run_root_valid <= 1'b0;
      sent_first_valid <= 1'b0;
      sent_second_valid <= 1'b0;
      item_root_valid <= 1'b0;
      union_done <= 1'b0;
      top_done <= 1'b0;
      bottom_done <= 1'b0;
      new_label_done <= 1'b0;
      cache_valid <= 1'b0;
      find_active <= 1'b0;
      find_for_run <= 1'b0;
      read_outstanding <= 1'b0;
      cur_left_run <= 1'b0;
      cur_right_run <= 1'b0;
      half_select <= 1'b0;
      current_count <= '0;
      previous_count <= '0;
      run_root <= '0;
      sent_first <= '0;
      sent_second <= '0;
      item_root <= '0;
      cache_label <= '0;
      cache_root <= '0;
      cur_left_label <= '0;
      cur_right_label <= '0;
    end else if (row_start_q) begin
      cache_valid <= 1'b0;
      cur_left_run <= 1'b0;
      cur_right_run <= 1'b0;
      half_select <= ~half_select;
      current_count <= '0;
      previous_count <= current_count;
    end else begin
      if (resolve_go) begin
        run_active <= 1'b1;
      end

      if (act_cache) begin
        item_root <= cache_root;
        item_root_valid <= 1'b1;
      end

      if (act_find_item | act_find_run) begin
        find_active <= 1'b1;
        find_for_run <= act_find_run;
        read_outstanding <= 1'b1;
      end

      if (root_found) begin
        find_active <= 1'b0;
        read_outstanding <= 1'b0;
        if (find_for_run) begin
          run_root <= rsp_label_q;
          run_root_valid <= 1'b1;
        end else begin
          item_root <= rsp_label_q;
          item_root_valid <= 1'b1;
          cache_label <= item_label;
          cache_root <= rsp_label_q;
          cache_valid <= 1'b1;
        end
      end else if (rsp_valid_q & find_active & ~find_next) begin
        find_active <= 1'b0;
        read_outstanding <= 1'b0;
      end

      if (act_accumulate) begin
        label_taken <= 1'b1;
        run_label <= item_root;
        run_root <= item_root;
        run_root_valid <= 1'b1;
        union_done <= 1'b1;
      end

      if (act_union_skip | act_union) begin
        union_done <= 1'b1;
      end
      if (act_union) begin
        sent_first <= item_root;
        sent_first_valid <= 1'b1;
        sent_second <= sent_first;
        sent_second_valid <= sent_first_valid;
      end

      if (act_top) begin
        top_done <= 1'b1;
      end
      if (act_bottom) begin
        bottom_done <= 1'b1;
      end

      if (act_init) begin
        new_label_done <= 1'b1;
        run_label <= queue[queue_head];
      end
      if (act_overflow) begin
        new_label_done <= 1'b1;
        run_label <= '0;
      end

      if (grant_record_write) begin
        current_count <= current_count + 1'b1;
      end

      if (act_finish) begin
        item_root_valid <= 1'b0;
        union_done <= 1'b0;
        top_done <= 1'b0;
        bottom_done <= 1'b0;
        if (item_last) begin
          run_active <= 1'b0;
          label_taken <= 1'b0;
          run_label <= '0;
          run_root_valid <= 1'b0;
          sent_first_valid <= 1'b0;
          sent_second_valid <= 1'b0;
          new_label_done <= 1'b0;
              if (item_start == '0) begin
            cur_left_run <= 1'b1;
            cur_left_label <= run_label;
          end
          if (item_end == LAST_COLUMN) begin
            cur_right_run <= 1'b1;
            cur_right_label <= run_label;
          end
        end
      end

      // roots found before a flush are stale once the engine has merged
      if (row_held_q) begin
        item_root_valid <= 1'b0;
        run_root_valid <= 1'b0;
        cache_valid <= 1'b0;
      end
    end
  end

  // seam reports and phase sequence

  logic                   edge_first_valid;
  logic [LABEL_BITS-1:0]  edge_first_label;
  logic                   edge_first_span;
  logic                   edge_last_valid;
  logic [LABEL_BITS-1:0]  edge_last_label;
  logic                   runs_finished;
  logic                   report_go;
  logic                   seam_read;
  logic                   act_report;
  logic [3:0]             report_type;
  logic [LABEL_BITS-1:0]  report_label;
  logic                   report_found;
  logic [COLUMN_WIDTH-1:0] report_column;
  logic                   report_span;
  logic [23:0]            report_data;

  assign runs_finished = extract_done & ~found_valid & ~cur_valid & ~item_valid & ~run_active;
  assign report_go = evt_free & ~row_hold_q;
  assign seam_read = ((phase_state == PHASE_READ_FIRST) | (phase_state == PHASE_READ_LAST))
                   & (previous_count != '0) & ~record_issued & ~record_landed;

  always_comb begin
    act_report = 1'b0;
    report_type = '0;
    report_label = '0;
    report_found = 1'b0;
    report_column = '0;
    report_span = 1'b0;
    case (phase_state)
      PHASE_CUR_LEFT: begin
        act_report = report_go & cur_left_run;
        report_type = EVT_CUR_LEFT;
        report_label = cur_left_label;
        report_found = cur_left_found;
        report_column = cur_left_column;
      end
      PHASE_CUR_RIGHT: begin
        act_report = report_go & cur_right_run;
        report_type = EVT_CUR_RIGHT;
        report_label = cur_right_label;
        report_found = cur_right_found;
        report_column = cur_right_column;
      end
      PHASE_PREV_LEFT: begin
        act_report = report_go & edge_first_valid;
        report_type = EVT_PREV_LEFT;
        report_label = edge_first_label;
        report_found = prev_left_found;
        report_column = prev_left_column;
        report_span = edge_first_span;
      end
      PHASE_PREV_RIGHT: begin
        act_report = report_go & edge_last_valid;
        report_type = EVT_PREV_RIGHT;
        report_label = edge_last_label;
        report_found = prev_right_found;
        report_column = prev_right_column;
      end
      default: begin
      end
    endcase
    // a previous run that no current run in the strip touches sends its span bit in place of the
    // column, so that the engine can carry a bottom point across a whole strip
    report_data = {report_found,
                   report_found ? chip_column(strip_base, report_column) : {{(COL_BITS - 1){1'b0}}, report_span},
                   report_label};
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_state <= PHASE_IDLE;
      edge_first_valid <= 1'b0;
      edge_last_valid <= 1'b0;
      edge_first_label <= '0;
      edge_last_label <= '0;
      edge_first_span <= 1'b0;
    end else begin
      case (phase_state)
        PHASE_IDLE: begin
          if (row_start_q) begin
            phase_state <= PHASE_RUNS;
          end
        end
        PHASE_RUNS: begin
          if (runs_finished) begin
            phase_state <= PHASE_READ_FIRST;
            edge_first_valid <= 1'b0;
            edge_last_valid <= 1'b0;
          end
        end
        PHASE_READ_FIRST: begin
          if (previous_count == '0) begin
            phase_state <= PHASE_CUR_LEFT;
          end else if (record_landed) begin
            edge_first_valid <= (landed_start == '0);
            edge_first_label <= landed_label;
            edge_first_span <= (landed_start == '0) & (landed_end == LAST_COLUMN);
            phase_state <= PHASE_READ_LAST;
          end
        end
        PHASE_READ_LAST: begin
          if (record_landed) begin
            edge_last_valid <= (landed_end == LAST_COLUMN);
            edge_last_label <= landed_label;
            phase_state <= PHASE_CUR_LEFT;
          end
        end
        PHASE_CUR_LEFT: begin
          if (act_report || !cur_left_run) begin
            phase_state <= PHASE_CUR_RIGHT;
          end
        end
        PHASE_CUR_RIGHT: begin
          if (act_report || !cur_right_run) begin
            phase_state <= PHASE_PREV_LEFT;
          end
        end
        PHASE_PREV_LEFT: begin
          if (act_report || !edge_first_valid) begin
            phase_state <= PHASE_PREV_RIGHT;
          end
        end
        PHASE_PREV_RIGHT: begin
          if (act_report || !edge_last_valid) begin
            phase_state <= PHASE_FINISH;
          end
        end
        PHASE_FINISH: begin
          if (evt_free && req_free) begin
            phase_state <= PHASE_IDLE;
          end
        end
        default: begin
          phase_state <= PHASE_IDLE;
        end
      endcase
    end
  end

  // retire candidates

  logic [INDEX_WIDTH-1:0] cand_index;
  logic                   cand_read;
  logic                   act_cand;
  logic                   cand_marked;

  assign cand_marked = marks[cand_index];
  assign cand_read = (cand_state == CAND_SCAN) & (cand_index != previous_count) & ~cand_marked & evt_free
                   & ~record_issued & ~record_landed;
  assign act_cand = (cand_state == CAND_READ) & record_landed;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cand_state <= CAND_IDLE;
      cand_index <= '0;
    end else begin
      case (cand_state)
        CAND_IDLE: begin
          if (row_cand_q) begin
            cand_state <= CAND_SCAN;
            cand_index <= '0;
          end
        end
        CAND_SCAN: begin
          if (cand_index == previous_count) begin
            cand_state <= CAND_FINISH;
          end else if (cand_marked) begin
            cand_index <= cand_index + 1'b1;
          end else if (grant_record_read) begin
            cand_state <= CAND_READ;
          end
        end
        CAND_READ: begin
          if (record_landed) begin
            cand_state <= CAND_SCAN;
            cand_index <= cand_index + 1'b1;
          end
        end
        CAND_FINISH: begin
          if (evt_free) begin
            cand_state <= CAND_IDLE;
          end
        end
        default: begin
          cand_state <= CAND_IDLE;
        end
      endcase
    end
  end

  // record reads of the previous half

  always_comb begin
    record_read_request = match_read | seam_read | cand_read;
    record_read_index = prev_index;
    if (phase_state == PHASE_READ_FIRST) begin
      record_read_index = '0;
    end else if (phase_state == PHASE_READ_LAST) begin
      record_read_index = previous_count - 1'b1;
    end else if (cand_state != CAND_IDLE) begin
      record_read_index = cand_index;
    end
  end

  // request register

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_op_q <= OP_NONE;
      req_label_q <= '0;
      req_payload_q <= '0;
    end else if (act_find_item | act_find_run | find_next) begin
      req_valid_q <= 1'b1;
      req_op_q <= OP_READ;
      req_payload_q <= '0;
      if (find_next) begin
        req_label_q <= rsp_parent_q;
      end else if (act_find_run) begin
        req_label_q <= run_label;
      end else begin
        req_label_q <= item_label;
      end
    end else if (act_accumulate | act_init) begin
      req_valid_q <= 1'b1;
      req_op_q <= act_init ? OP_INIT : OP_ACC;
      req_label_q <= act_init ? queue[queue_head] : item_root;
      req_payload_q <= run_payload;
    end else if (req_ready) begin
      req_valid_q <= 1'b0;
      req_op_q <= OP_NONE;
      req_label_q <= '0;
      req_payload_q <= '0;
    end
  end

  assign req_valid = req_valid_q;
  assign req_op = req_op_q;
  assign req_label = req_label_q;
  assign req_payload = {{(128 - PAYLOAD_WIDTH){1'b0}}, req_payload_q};

  // event register

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid_q <= 1'b0;
      evt_type_q <= '0;
      evt_data_q <= '0;
    end else if (act_union) begin
      evt_valid_q <= 1'b1;
      evt_type_q <= EVT_UNION;
      evt_data_q <= {2'b0, item_root, run_label};
    end else if (act_top) begin
      evt_valid_q <= 1'b1;
      evt_type_q <= EVT_TOP;
      evt_data_q <= {1'b0, chip_column(strip_base, item_top_column), run_root};
    end else if (act_bottom) begin
      evt_valid_q <= 1'b1;
      evt_type_q <= EVT_BOTTOM;
      evt_data_q <= {1'b0, chip_column(strip_base, item_bottom_column), item_root};
    end else if (act_report) begin
      evt_valid_q <= 1'b1;
      evt_type_q <= report_type;
      evt_data_q <= report_data;
    end else if (act_cand) begin
      evt_valid_q <= 1'b1;
      evt_type_q <= EVT_CAND;
      evt_data_q <= {13'b0, landed_label};
    end else if (evt_ready) begin
      evt_valid_q <= 1'b0;
      evt_type_q <= '0;
      evt_data_q <= '0;
    end
  end

  assign evt_valid = evt_valid_q;
  assign evt_type = evt_type_q;
  assign evt_data = evt_data_q;

  // row status outputs

  logic row_done_q;
  logic row_cand_done_q;
  logic row_overflow_q;
  logic quiet;

  assign quiet = ~read_outstanding & req_free
               & (evt_free | union_pending)
               & (~run_active | union_pending | ~phase_runs);

  // the raw row_start, row_cand and row_hold pins are used as well, so that
  // row_done and row_cand_done fall, and row_held releases, one cycle after the pin
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      row_done_q <= 1'b1;
      row_cand_done_q <= 1'b1;
      row_held_q <= 1'b0;
      row_overflow_q <= 1'b0;
    end else begin
      row_done_q <= (phase_state == PHASE_IDLE) & ~row_start & ~row_start_q;
      row_cand_done_q <= (cand_state == CAND_IDLE) & ~row_cand & ~row_cand_q;
      row_held_q <= row_hold & row_hold_q & (row_held_q | quiet);
      row_overflow_q <= act_overflow;
    end
  end

  assign row_done = row_done_q;
  assign row_held = row_held_q;
  assign row_cand_done = row_cand_done_q;
  assign row_overflow = row_overflow_q;

endmodule
