module lw_cam_in import lw_pkg::*; (
  input  logic             clk_cam,
  input  logic             rst_cam_n,      // capture and FIFO write side
  input  logic             rst_cam_bit_n,  // cam_reset synchronizer, follows rst_n alone
  input  logic             cam_reset,      // core domain, clears the capture side only
  input  logic             cam_valid,
  input  logic             cam_line_start,
  input  logic [7:0]       cam_data,
  input  logic             clk_core,
  input  logic             rst_n,          // FIFO read side, distribution, line counter
  input  logic             cfg_enable,
  output logic [LANES-1:0] mask_valid,
  output logic [4:0]       mask_word,
  output logic [31:0]      mask_data,
  output logic             mask_commit,
  output logic             mask_abort,
  input  logic [LANES-1:0] mask_room,
  input  logic [LANES-1:0] mask_overfull,
  output logic             line_valid,
  output logic [15:0]      line_number,
  output logic             line_gap,
  input  logic             line_ready,
  output logic             stat_line_drop, // pulse
  output logic             stat_row_drop   // pulse
);

  localparam int FIFO_WORDS = 16;
  localparam int LINE_QUEUE = RING_LINES;

  // lanes report mask_overfull two cycles after their last word and update mask_room a cycle
  // after a commit, so the decision and the next line start wait with a margin over both
  localparam int OVERFULL_WAIT = 5;
  localparam int ROOM_WAIT = 6;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    CHECK
  } state_t;

  // camera input registers
  logic       capture_reset;
  logic       cam_valid_q;
  logic       cam_line_start_q;
  logic [7:0] cam_data_q;

  // word packing
  logic [8:0]  byte_count;
  logic [8:0]  byte_position;
  logic        byte_take;
  logic        word_push;
  logic        word_flush;
  logic        word_first;
  logic [23:0] word_partial;

  // lines lost at a full FIFO or cut by a camera reset
  logic        lost;
  logic [7:0]  lost_starts;
  logic        start_open;
  logic        start_cut;
  logic        reset_mark;
  logic        marker_pending;
  logic [7:0]  marker_count;
  logic        marker_write;
  logic        word_write;

  // camera FIFO
  logic [33:0] fifo_word [FIFO_WORDS];
  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  write_bin_next;
  logic [4:0]  read_gray_cam;
  logic        fifo_full;
  logic [4:0]  read_bin;
  logic [4:0]  read_gray;
  logic [4:0]  read_bin_next;
  logic [4:0]  write_gray_core;
  logic        fifo_empty;
  logic [33:0] read_word;

  // distribution
  state_t      state;
  logic [2:0]  delay;
  logic [1:0]  lane_index;
  logic [4:0]  strip_word;
  logic [15:0] line_counter;
  logic [15:0] current_line;
  logic        gap;
  logic        readable;
  logic        word_start;
  logic        word_lost;
  logic [7:0]  lost_lines;
  logic        pop;
  logic        line_begin;
  logic        line_lost;
  logic        room_ok;
  logic        begin_ok;
  logic        line_keep;
  logic        line_refuse;
  logic        line_abort;
  logic        send;
  logic        last_word;
  logic        decide;
  logic        overfull;
  logic [7:0]  drop_events;
  logic [7:0]  drop_total;
  logic [7:0]  drop_backlog;

  // line queue
  logic [16:0] line_entry [LINE_QUEUE];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        commit_gap;
  logic        queue_pop;
  logic        queue_full;

  // camera reset
  // CTRL.cam_reset clears the capture side synchronously. The FIFO pointers and the lost-line
  // state are kept, so words written before the reset are still read in order, and a marker
  // written after it numbers and counts a line that the reset cut.
  lw_sync u_cam_reset_sync (
    .clk   (clk_cam),
    .rst_n (rst_cam_bit_n),
    .d     (cam_reset),
    .q     (capture_reset)
  );

  // input registers
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      cam_valid_q <= 1'b0;
      cam_line_start_q <= 1'b0;
      cam_data_q <= 8'h00;
    end else if (capture_reset) begin
      cam_valid_q <= 1'b0;
      cam_line_start_q <= 1'b0;
      cam_data_q <= cam_data;
    end else begin
      cam_valid_q <= cam_valid;
      cam_line_start_q <= cam_line_start;
      cam_data_q <= cam_data;
    end
  end

  // word packing
  // bytes after the last one of a line are ignored, and so is everything before the first line start
  assign byte_position = cam_line_start_q ? 9'd0 : byte_count;
  assign byte_take = cam_valid_q && !capture_reset && (cam_line_start_q || byte_count != 9'(LINE_BYTES));
  assign word_push = (byte_take && byte_position[1:0] == 2'd3) || word_flush;
  assign word_first = byte_position[8:2] == 7'd0;
  assign write_bin_next = write_bin + 5'd1;

  // a line start flushes an unfinished first word, so that even a line of one byte reaches the
  // core, is numbered and is dropped there
  assign word_flush = byte_take && cam_line_start_q && byte_count < 9'd4 && byte_count != 9'd0;

  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      byte_count <= 9'(LINE_BYTES);
      word_partial <= 24'h000000;
    end else if (capture_reset) begin
      byte_count <= 9'(LINE_BYTES);
    end else if (byte_take) begin
      byte_count <= byte_position + 9'd1;
      case (byte_position[1:0])
        2'd0: word_partial[7:0] <= cam_data_q;
        2'd1: word_partial[15:8] <= cam_data_q;
        2'd2: word_partial[23:16] <= cam_data_q;
        default: word_partial <= word_partial;
      endcase
    end
  end

  // FIFO write side
  assign fifo_full = write_gray == {~read_gray_cam[4:3], read_gray_cam[2:0]};

  // a word that finds the FIFO full is discarded, and the next free entry takes a marker with the
  // number of line starts lost, so that the core still numbers and counts those lines. a word
  // pushed in the marker's cycle is counted as lost. a camera reset also leaves a marker, written
  // after the reset, which counts a line whose first word the reset cut and ends any line in
  // progress at the core.
  assign start_cut = start_open && byte_count == 9'(LINE_BYTES);
  assign marker_pending = lost || start_cut || reset_mark;
  assign marker_write = marker_pending && !fifo_full && !capture_reset;
  assign word_write = word_push && !fifo_full && !marker_pending;
  assign marker_count = lost_starts + 8'(start_cut) + 8'(word_push && word_first);

  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      lost <= 1'b0;
      lost_starts <= 8'd0;
    end else if (marker_write) begin
      lost <= 1'b0;
      lost_starts <= 8'd0;
    end else if (word_push && fifo_full) begin
      lost <= 1'b1;
      lost_starts <= lost_starts + 8'(word_first);
    end
  end

  // a line start stays open until its first word is pushed
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      start_open <= 1'b0;
      reset_mark <= 1'b0;
    end else begin
      if (byte_take && cam_line_start_q) begin
        start_open <= 1'b1;
      end else if ((word_push && word_first) || (marker_write && start_cut)) begin
        start_open <= 1'b0;
      end

      if (capture_reset) begin
        reset_mark <= 1'b1;
      end else if (marker_write) begin
        reset_mark <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (word_write || marker_write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_cam) begin
    if (marker_write) begin
      fifo_word[write_bin[3:0]] <= {2'b10, 24'h000000, marker_count};
    end else if (word_write) begin
      fifo_word[write_bin[3:0]] <= {1'b0, word_first, cam_data_q, word_partial};
    end
  end

  // pointer synchronizers
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    lw_sync u_read_sync (
      .clk   (clk_cam),
      .rst_n (rst_cam_n),
      .d     (read_gray[i]),
      .q     (read_gray_cam[i])
    );

    lw_sync u_write_sync (
      .clk   (clk_core),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  // FIFO read side
  assign fifo_empty = read_gray == write_gray_core;
  assign readable = !fifo_empty;
  assign read_word = fifo_word[read_bin[3:0]];
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
    end else begin
      if (pop) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  // line checks
  // a line start that cuts a line short begins its own line in the same cycle when that line is
  // kept, so that back-to-back short lines cost one core cycle each
  assign word_start = read_word[32];
  assign word_lost = read_word[33];
  assign lost_lines = read_word[7:0];
  assign room_ok = &mask_room && !queue_full;
  assign begin_ok = cfg_enable && room_ok;
  assign pop = readable && delay == 3'd0
             && (state == IDLE || (state == RECEIVE && (!word_start || begin_ok)));
  assign line_begin = pop && word_start;
  assign line_lost = pop && word_lost;
  assign line_keep = line_begin && begin_ok;
  assign line_refuse = line_begin && cfg_enable && !room_ok;
  assign line_abort = state == RECEIVE && readable && (word_start || word_lost);
  assign send = line_keep || (pop && state == RECEIVE && !word_start && !word_lost);
  assign last_word = lane_index == 2'(LANES - 1) && strip_word == 5'(STRIP_WORDS - 1);
  assign decide = state == CHECK && delay == 3'd0;
  assign overfull = |mask_overfull;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      delay <= 3'd0;
      lane_index <= 2'd0;
      strip_word <= 5'd0;
      line_counter <= 16'd0;
      current_line <= 16'd0;
      gap <= 1'b0;
    end else begin
      if (delay != 3'd0) begin
        delay <= delay - 3'd1;
      end

      if (line_begin) begin
        current_line <= line_counter;
        line_counter <= line_counter + 16'd1;
      end else if (line_lost) begin
        line_counter <= line_counter + 16'(lost_lines);
      end

      case (state)
        IDLE: begin
          if (line_keep) begin
            state <= RECEIVE;
            lane_index <= 2'd0;
            strip_word <= 5'd1;
          end
        end
        RECEIVE: begin
          if (line_keep) begin
            lane_index <= 2'd0;
            strip_word <= 5'd1;
          end else if (line_abort) begin
            state <= IDLE;
          end else if (send) begin
            if (last_word) begin
              state <= CHECK;
              delay <= 3'(OVERFULL_WAIT);
            end else if (strip_word == 5'(STRIP_WORDS - 1)) begin
              lane_index <= lane_index + 2'd1;
              strip_word <= 5'd0;
            end else begin
              strip_word <= strip_word + 5'd1;
            end
          end
        end
        CHECK: begin
          if (line_abort) begin
            state <= IDLE;
          end else if (decide) begin
            state <= IDLE;
            delay <= 3'(ROOM_WAIT);
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if ((line_begin && !line_keep) || line_abort || line_lost || (decide && overfull)) begin
        gap <= 1'b1;
      end else if (decide) begin
        gap <= 1'b0;
      end
    end
  end

  // dropped lines
  // a marker drops several lines at once and DROP_LINES takes one a cycle, so the rest wait in a
  // backlog. drops come no faster than line starts, at most one a cam_clk cycle, so it drains.
  assign drop_events = 8'(line_abort) + 8'(line_refuse) + (line_lost && cfg_enable ? lost_lines : 8'd0);
  assign drop_total = drop_backlog + drop_events;

  // lane ports
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= '0;
      mask_word <= 5'd0;
      mask_data <= 32'd0;
      mask_commit <= 1'b0;
      mask_abort <= 1'b0;
      drop_backlog <= 8'd0;
      stat_line_drop <= 1'b0;
      stat_row_drop <= 1'b0;
    end else begin
      mask_valid <= send ? LANES'(1 << (line_keep ? 2'd0 : lane_index)) : '0;
      mask_word <= send && !line_keep ? strip_word : 5'd0;
      mask_data <= send ? read_word[31:0] : 32'd0;
      mask_commit <= decide && !overfull;
      mask_abort <= line_abort || (decide && overfull);
      drop_backlog <= drop_total - 8'(drop_total != 8'd0);
      stat_line_drop <= drop_total != 8'd0;
      stat_row_drop <= decide && overfull;
    end
  end

  // line queue to the engine
  // the engine sees a line one cycle after the lanes see its commit
  assign queue_push = mask_commit;
  assign queue_pop = line_valid && line_ready;
  assign queue_full = queue_count == 4'(LINE_QUEUE);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail == 3'(LINE_QUEUE - 1) ? 3'd0 : queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == 3'(LINE_QUEUE - 1) ? 3'd0 : queue_head + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (decide) begin
      commit_gap <= gap;
    end
    if (queue_push) begin
      line_entry[queue_tail] <= {commit_gap, current_line};
    end
  end

  assign line_valid = queue_count != 4'd0;
  assign line_number = line_valid ? line_entry[queue_head][15:0] : 16'd0;
  assign line_gap = line_valid && line_entry[queue_head][16];

endmodule
