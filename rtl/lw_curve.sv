module lw_curve import lw_pkg::*; (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                cfg_neck_enable,
  input  logic                cfg_join_enable,
  input  logic [LANES-1:0]    pt_valid,    // lane points
  output logic [LANES-1:0]    pt_ready,
  input  logic [4*LANES-1:0]  pt_type,     // EVT_TOP or EVT_BOTTOM, lane k at [4k+3:4k]
  input  logic [24*LANES-1:0] pt_data,     // evt_data layout
  input  logic [3:0]          edge_valid,  // from the banks, never stalled
  input  logic [43:0]         edge_root,
  input  logic [127:0]        edge_steps,
  input  logic [47:0]         edge_left,
  input  logic [47:0]         edge_right,
  input  logic                crv_valid,   // from lw_seam, with handshake
  output logic                crv_ready,
  input  logic [1:0]          crv_type,
  input  logic [10:0]         crv_label,
  input  logic [11:0]         crv_value,
  output logic                crv_idle,    // every input queue empty and nothing in flight
  input  logic                phase_start,
  input  logic [15:0]         phase_line,
  input  logic                lanes_busy,  // some lane has not reported row_done
  input  logic [3:0]          queue_free,  // lw_fmt, registered: entries free after the last cycle
  input  logic                queue_pop,   // lw_fmt, registered: an entry left for the east port
  output logic                bank_hold,   // the banks take no request
  output logic                split_valid, // pulse; lw_fmt drops it if full, which pacing avoids
  output logic [79:0]         split_desc,
  output logic                stat_drop,   // pulse: an event or point was dropped
  output logic                stat_split   // pulse: a split line was sent
);

  localparam logic [1:0] KIND_RENAME = 2'd0;
  localparam logic [1:0] KIND_RETIRE = 2'd1;
  localparam logic [1:0] KIND_TOP = 2'd2;
  localparam logic [1:0] KIND_BOTTOM = 2'd3;

  // most cycles of waiting for queue room in one row
  localparam logic [10:0] SPLIT_PACE_CYCLES = 11'd1280;

  typedef enum logic [2:0] {
    C_IDLE,
    C_MATCH,
    C_APPLY,
    C_SCAN_PICK,
    C_SCAN_COMPARE,
    C_EMIT
  } state_t;

  function automatic logic neck_found(input logic [31:0] steps);
    logic open;
    logic inward;
    open = 1'b1;
    inward = 1'b0;
    for (int j = 1; j < 8; j++) begin
      if (open && steps[4*j +: 2] == STEP_IN && steps[4*j+2 +: 2] == STEP_IN) begin
        inward = 1'b1;
      end
      if (steps[4*j +: 2] == STEP_OUT || steps[4*j+2 +: 2] == STEP_OUT) begin
        open = 1'b0;
      end
    end
    return steps[1:0] == STEP_OUT && steps[3:2] == STEP_OUT && inward;
  endfunction

  function automatic logic [POINT_TABLE-1:0] lowest_set(input logic [POINT_TABLE-1:0] vector);
    return vector & (~vector + POINT_TABLE'(1));
  endfunction

  function automatic logic [3:0] lowest_index(input logic [POINT_TABLE-1:0] vector);
    logic [3:0] index;
    index = '0;
    for (int i = POINT_TABLE - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  state_t state;

  logic [15:0] line_now;
  logic [15:0] line_back1;
  logic [15:0] line_back2;

  logic [LANES-1:0] point_pop;
  logic [LANES-1:0] point_waiting;
  logic [23:0] point_head [LANES];

  logic [BANKS-1:0] neck_detected;
  logic [BANKS-1:0] neck_load;
  logic [1:0] neck_source [BANKS];
  logic [BANKS-1:0] neck_valid;
  logic [BANKS-1:0] neck_pop;
  logic [BANKS-1:0] neck_drop;
  logic [11:0] neck_left [BANKS];
  logic [11:0] neck_right [BANKS];

  logic crv_held;
  logic [1:0] crv_held_type;
  logic [10:0] crv_held_label;
  logic [11:0] crv_held_value;
  logic crv_pop;

  logic [1:0] op_kind;
  logic [10:0] op_label;
  logic [11:0] op_value;

  logic [POINT_TABLE-1:0] entry_valid;
  logic [POINT_TABLE-1:0] entry_fresh;
  logic [10:0] entry_root [POINT_TABLE];
  logic [11:0] entry_column [POINT_TABLE];
  logic [8:0] entry_line [POINT_TABLE];

  logic [POINT_TABLE-1:0] root_hit;
  logic [POINT_TABLE-1:0] match_vector;
  logic [POINT_TABLE-1:0] free_select;
  logic [3:0] scan_index;
  logic [10:0] write_root;
  logic table_full;
  logic table_drop;

  logic [3:0] scan_entry;
  logic [11:0] scan_column;
  logic [8:0] scan_line;
  logic [11:0] scan_distance;
  logic best_valid;
  logic [3:0] best_entry;
  logic [11:0] best_column;
  logic [11:0] best_distance;
  logic [8:0] best_age;
  logic closer;

  logic join_fire;
  logic split_join;
  logic [15:0] split_first_line;
  logic [11:0] split_first_column;
  logic [15:0] split_second_line;
  logic [11:0] split_second_column;
  logic [15:0] top_line;
  logic neck_fire;
  logic [1:0] neck_slot;
  logic emit_done;

  logic [2:0] neck_count;
  logic necks_full;
  logic offer_room;
  logic offer_ok;
  logic pace_wait;
  logic [10:0] pace_budget;
  logic [4:0] pace_waited;

  logic [3:0] drop_count;
  logic [4:0] drop_total;
  logic [3:0] drop_backlog;

  logic unused_inputs;
  logic [LANES-1:0] unused_point_bits;

  for (genvar k = 0; k < LANES; k++) begin : g_unused
    assign unused_point_bits[k] = pt_data[24*k + 23];
  end

  assign unused_inputs = ^{edge_root, unused_point_bits};

  // phase lines
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      line_now <= '0;
      line_back1 <= '0;
      line_back2 <= '0;
    end else if (phase_start) begin
      line_now <= phase_line;
      line_back1 <= line_now;
      line_back2 <= line_back1;
    end
  end

  // lane point queues
  for (genvar k = 0; k < LANES; k++) begin : g_point
    logic [1:0] count;
    logic write_slot;
    logic read_slot;
    logic [23:0] slot [2];
    logic is_point;
    logic push;

    assign is_point = pt_type[4*k +: 4] == EVT_TOP || pt_type[4*k +: 4] == EVT_BOTTOM;
    assign pt_ready[k] = count != 2'd2;
    assign push = pt_valid[k] && is_point && pt_ready[k];
    assign point_waiting[k] = count != 2'd0;
    assign point_head[k] = slot[read_slot];

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        slot[0] <= '0;
        slot[1] <= '0;
      end else begin
        if (push) begin
          slot[write_slot] <= {pt_type[4*k +: 4] == EVT_BOTTOM, pt_data[24*k + 11 +: 12], pt_data[24*k +: 11]};
          write_slot <= !write_slot;
        end
        if (point_pop[k]) begin
          read_slot <= !read_slot;
        end
        count <= count + {1'b0, push} - {1'b0, point_pop[k]};
      end
    end
  end

  // neck detection at the bank edge events
  for (genvar b = 0; b < BANKS; b++) begin : g_detect
    assign neck_detected[b] = edge_valid[b] && cfg_neck_enable && neck_found(edge_steps[32*b +: 32]);
  end

  // the neck registers are a pool, so that one bank may deliver two necks in a row while its
  // first one waits. each neck takes the lowest free register. a register popped in this cycle is
  // not reused until the next, which keeps the pop off this path
  always_comb begin
    logic [BANKS-1:0] open_slots;
    logic placed;
    open_slots = ~neck_valid;
    placed = 1'b0;
    neck_load = '0;
    neck_drop = '0;
    for (int b = 0; b < BANKS; b++) begin
      neck_source[b] = 2'(b);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (neck_detected[b]) begin
        placed = 1'b0;
        for (int r = 0; r < BANKS; r++) begin
          if (!placed && open_slots[r]) begin
            placed = 1'b1;
            open_slots[r] = 1'b0;
            neck_load[r] = 1'b1;
            neck_source[r] = 2'(b);
          end
        end
        neck_drop[b] = !placed;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      neck_valid <= '0;
      for (int r = 0; r < BANKS; r++) begin
        neck_left[r] <= '0;
        neck_right[r] <= '0;
      end
    end else begin
      for (int r = 0; r < BANKS; r++) begin
        if (neck_load[r]) begin
          neck_valid[r] <= 1'b1;
          neck_left[r] <= edge_left[12*neck_source[r] +: 12];
          neck_right[r] <= edge_right[12*neck_source[r] +: 12];
        end else if (neck_pop[r]) begin
          neck_valid[r] <= 1'b0;
        end
      end
    end
  end

  // engine event buffer
  assign crv_ready = !crv_held;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      crv_held <= 1'b0;
      crv_held_type <= '0;
      crv_held_label <= '0;
      crv_held_value <= '0;
    end else if (crv_valid && crv_ready) begin
      crv_held <= 1'b1;
      crv_held_type <= crv_type;
      crv_held_label <= crv_label;
      crv_held_value <= crv_value;
    end else if (crv_pop) begin
      crv_held <= 1'b0;
    end
  end

  // source selection
  always_comb begin
    point_pop = '0;
    crv_pop = 1'b0;
    if (state == C_IDLE) begin
      for (int k = LANES - 1; k >= 0; k--) begin
        if (point_waiting[k]) begin
          point_pop = LANES'(1) << k;
        end
      end
      crv_pop = crv_held && !(|point_waiting);
    end
  end

  // table search
  always_comb begin
    for (int i = 0; i < POINT_TABLE; i++) begin
      root_hit[i] = entry_valid[i] && entry_root[i] == op_label;
    end
  end

  assign free_select = lowest_set(~entry_valid);
  assign scan_index = lowest_index(match_vector);
  assign write_root = op_kind == KIND_RENAME ? op_value[10:0] : op_label;
  assign scan_distance = scan_column >= op_value ? scan_column - op_value : op_value - scan_column;
  assign table_full = &entry_valid;
  assign table_drop = state == C_MATCH && op_kind == KIND_TOP && table_full;

  assign closer = !best_valid
                  || scan_distance < best_distance
                  || (scan_distance == best_distance && scan_column < best_column);

  // operation sequence
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= C_IDLE;
      op_kind <= '0;
      op_label <= '0;
      op_value <= '0;
      match_vector <= '0;
      scan_entry <= '0;
      scan_column <= '0;
      scan_line <= '0;
      best_valid <= 1'b0;
      best_entry <= '0;
      best_column <= '0;
      best_distance <= '0;
      best_age <= '0;
    end else begin
      case (state)
        C_IDLE: begin
          if (|point_pop) begin
            for (int k = 0; k < LANES; k++) begin
              if (point_pop[k]) begin
                op_kind <= point_head[k][23] ? KIND_BOTTOM : KIND_TOP;
                op_value <= point_head[k][22:11];
                op_label <= point_head[k][10:0];
              end
            end
            state <= C_MATCH;
          end else if (crv_pop) begin
            op_kind <= crv_held_type;
            op_value <= crv_held_value;
            op_label <= crv_held_label;
            state <= C_MATCH;
          end
        end

        C_MATCH: begin
          match_vector <= op_kind == KIND_BOTTOM ? root_hit & ~entry_fresh : root_hit;
          state <= op_kind == KIND_TOP ? C_IDLE : C_APPLY;
        end

        C_APPLY: begin
          best_valid <= 1'b0;
          state <= op_kind == KIND_BOTTOM && |match_vector ? C_SCAN_PICK : C_IDLE;
        end

        C_SCAN_PICK: begin
          if (|match_vector) begin
            scan_entry <= scan_index;
            scan_column <= entry_column[scan_index];
            scan_line <= entry_line[scan_index];
            match_vector[scan_index] <= 1'b0;
            state <= C_SCAN_COMPARE;
          end else begin
            state <= C_EMIT;
          end
        end

        C_SCAN_COMPARE: begin
          if (closer) begin
            best_valid <= 1'b1;
            best_entry <= scan_entry;
            best_column <= scan_column;
            best_distance <= scan_distance;
            best_age <= line_now[8:0] - scan_line;
          end
          state <= C_SCAN_PICK;
        end

        C_EMIT: begin
          if (emit_done) begin
            state <= C_IDLE;
          end
        end

        default: begin
          state <= C_IDLE;
        end
      endcase
    end
  end

  // point table
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_fresh <= '0;
      for (int i = 0; i < POINT_TABLE; i++) begin
        entry_root[i] <= '0;
        entry_column[i] <= '0;
        entry_line[i] <= '0;
      end
    end else begin
      for (int i = 0; i < POINT_TABLE; i++) begin
        if (state == C_MATCH && op_kind == KIND_TOP && free_select[i]) begin
          entry_valid[i] <= 1'b1;
          entry_fresh[i] <= 1'b1;
          entry_root[i] <= write_root;
          entry_column[i] <= op_value;
          entry_line[i] <= line_now[8:0];
        end else begin
          if (phase_start) begin
            entry_fresh[i] <= 1'b0;
          end
          if (state == C_APPLY && op_kind == KIND_RENAME && match_vector[i]) begin
            entry_root[i] <= write_root;
          end
          if (state == C_APPLY && op_kind == KIND_RETIRE && match_vector[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (emit_done && best_entry == 4'(i)) begin
            entry_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  // split line pacing
  // a split line is offered only when the queue will take it, and a pair or a neck waits for that
  // in place. the banks are held while the neck registers lack room for one edge event from each
  // lane. that is enough because a lane reads a root before each first accumulate of an object in
  // a row, which puts those accumulates at least 8 cycles apart, and the grants that can still
  // give an edge event once the hold is decided span 7 cycles
  always_comb begin
    neck_count = '0;
    for (int r = 0; r < BANKS; r++) begin
      neck_count = neck_count + {2'd0, neck_valid[r]};
    end
  end

  // one entry is left for an object that may arrive with the split line
  assign offer_room = queue_free >= 4'd2 + {3'd0, split_valid};
  assign offer_ok = offer_room || pace_budget == 11'd0;
  assign necks_full = neck_count > 3'(BANKS - LANES);
  assign pace_wait = pace_budget != 11'd0
                     && ((lanes_busy && necks_full)
                         || (!offer_room && (|neck_valid || state == C_EMIT)));

  // a wait of 32 cycles with no entry freed means a held or slow desc_ready and ends the budget
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pace_budget <= '0;
      pace_waited <= '0;
      bank_hold <= 1'b0;
    end else begin
      if (phase_start) begin
        pace_budget <= SPLIT_PACE_CYCLES;
      end else if (pace_wait && pace_waited == 5'd31) begin
        pace_budget <= '0;
      end else if (pace_wait) begin
        pace_budget <= pace_budget - 11'd1;
      end

      if (pace_wait && !queue_pop) begin
        pace_waited <= pace_waited + 5'd1;
      end else begin
        pace_waited <= '0;
      end

      bank_hold <= pace_budget != 11'd0 && lanes_busy && necks_full;
    end
  end

  // split line output
  assign emit_done = state == C_EMIT && (offer_ok || !cfg_join_enable);
  assign join_fire = state == C_EMIT && cfg_join_enable && offer_ok;
  assign top_line = line_now - {7'd0, best_age};
  assign neck_fire = !join_fire && |neck_valid && offer_ok;
  assign neck_slot = neck_valid[0] ? 2'd0 : neck_valid[1] ? 2'd1 : neck_valid[2] ? 2'd2 : 2'd3;

  always_comb begin
    neck_pop = '0;
    if (neck_fire) begin
      neck_pop[neck_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_join <= 1'b0;
      split_first_line <= '0;
      split_first_column <= '0;
      split_second_line <= '0;
      split_second_column <= '0;
    end else begin
      split_valid <= join_fire || neck_fire;
      split_join <= join_fire;
      if (join_fire) begin
        split_first_line <= top_line;
        split_first_column <= best_column;
        split_second_line <= line_now;
        split_second_column <= op_value;
      end else if (neck_fire) begin
        split_first_line <= line_back2;
        split_first_column <= neck_left[neck_slot];
        split_second_line <= line_back2;
        split_second_column <= neck_right[neck_slot];
      end else begin
        split_first_line <= '0;
        split_first_column <= '0;
        split_second_line <= '0;
        split_second_column <= '0;
      end
    end
  end

  assign split_desc = {6'd0, split_valid, split_join,
                       split_first_line, 4'd0, split_first_column,
                       split_second_line, 4'd0, split_second_column, 8'd0};
  assign stat_split = split_valid;

  // drop pulses
  always_comb begin
    drop_count = {3'd0, table_drop};
    for (int b = 0; b < BANKS; b++) begin
      drop_count = drop_count + {3'd0, neck_drop[b]};
    end
    drop_total = {1'b0, drop_backlog} + {1'b0, drop_count};
  end

  // several drops can meet in one cycle, so the excess is held in a backlog and pulsed out one per cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drop_backlog <= '0;
      stat_drop <= 1'b0;
    end else begin
      stat_drop <= drop_total != 5'd0;
      if (drop_total == 5'd0) begin
        drop_backlog <= '0;
      end else if (drop_total > 5'd16) begin
        drop_backlog <= 4'd15;
      end else begin
        drop_backlog <= 4'(drop_total - 5'd1);
      end
    end
  end

  assign crv_idle = state == C_IDLE
                    && !(|point_waiting)
                    && !(|neck_valid)
                    && !crv_held
                    && !crv_valid
                    && !(|pt_valid)
                    && !(|edge_valid);

endmodule
