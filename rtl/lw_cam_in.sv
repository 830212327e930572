module lw_cam_in import lw_pkg::*; (
  input  logic             clk_cam,
  input  logic             rst_cam_n,      // capture and FIFO write side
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
  logic       cam_valid_q;
  logic       cam_line_start_q;
  logic [7:0] cam_data_q;

  // word packing
  logic [8:0]  byte_count;
  logic [8:0]  byte_position;
  logic        byte_take;
  logic        word_push;
  logic        word_flush;
  logic [23:0] word_partial;

  // camera FIFO
  logic [32:0] fifo_word [FIFO_WORDS];
  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  write_bin_next;
  logic [4:0]  read_gray_cam;
  logic        fifo_full;
  logic [4:0]  read_bin;
  logic [4:0]  read_gray;
  logic [4:0]  read_bin_next;
  logic [4:0]  write_gray_core;
  logic [4:0]  write_gray_seen;
  logic        fifo_empty;
  logic [32:0] read_word;
  logic        cam_up;
  logic        cam_up_q;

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
  logic        pop;
  logic        line_begin;
  logic        room_ok;
  logic        line_keep;
  logic        line_refuse;
  logic        short_line;
  logic        send;
  logic        last_word;
  logic        decide;
  logic        overfull;

  // line queue
  logic [16:0] line_entry [LINE_QUEUE];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        commit_gap;
  logic        queue_pop;
  logic        queue_full;

  // input registers
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      cam_valid_q <= 1'b0;
      cam_line_start_q <= 1'b0;
      cam_data_q <= 8'h00;
    end else begin
      cam_valid_q <= cam_valid;
      cam_line_start_q <= cam_line_start;
      cam_data_q <= cam_data;
    end
  end

  // word packing
  // bytes after the last one of a line are ignored, and so is everything before the first line start
  assign byte_position = cam_line_start_q ? 9'd0 : byte_count;
  assign byte_take = cam_valid_q && (cam_line_start_q || byte_count != 9'(LINE_BYTES));
  assign word_push = (byte_take && byte_position[1:0] == 2'd3) || word_flush;
  assign write_bin_next = write_bin + 5'd1;

  // a line start flushes an unfinished first word, so that even a line of one byte reaches the
  // core, is numbered and is dropped there
  assign word_flush = cam_valid_q && cam_line_start_q && byte_count < 9'd4 && byte_count != 9'd0;

  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      byte_count <= 9'(LINE_BYTES);
      word_partial <= 24'h000000;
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

  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (word_push && !fifo_full) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_cam) begin
    if (word_push && !fifo_full) begin
      fifo_word[write_bin[3:0]] <= {byte_position[8:2] == 7'd0, cam_data_q, word_partial};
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

  // the camera reset state crosses like the pointers, so a camera reset also clears the read side
  lw_sync u_cam_up_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (rst_cam_n),
    .q     (cam_up)
  );

  // FIFO read side
  // the extra pointer stage lets cam_up fall before a write pointer that jumped at a camera
  // reset can reach the empty compare
  assign fifo_empty = read_gray == write_gray_seen;
  assign readable = cam_up && !fifo_empty;
  assign read_word = fifo_word[read_bin[3:0]];
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_seen <= 5'd0;
      read_bin <= 5'd0;
      read_gray <= 5'd0;
      cam_up_q <= 1'b0;
    end else begin
      write_gray_seen <= write_gray_core;
      cam_up_q <= cam_up;
      if (!cam_up) begin
        read_bin <= 5'd0;
        read_gray <= 5'd0;
      end else if (pop) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  // line checks
  assign word_start = read_word[32];
  assign pop = readable && delay == 3'd0 && (state == IDLE || (state == RECEIVE && !word_start));
  assign line_begin = pop && state == IDLE && word_start;
  assign room_ok = &mask_room && !queue_full;
  assign line_keep = line_begin && cfg_enable && room_ok;
  assign line_refuse = line_begin && cfg_enable && !room_ok;
  assign short_line = state == RECEIVE && (!cam_up || (readable && word_start));
  assign send = line_keep || (pop && state == RECEIVE);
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
          if (short_line) begin
            state <= IDLE;
            delay <= 3'(ROOM_WAIT);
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
          if (decide) begin
            state <= IDLE;
            delay <= 3'(ROOM_WAIT);
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if ((line_begin && !line_keep) || short_line || (decide && overfull) || (cam_up_q && !cam_up)) begin
        gap <= 1'b1;
      end else if (decide) begin
        gap <= 1'b0;
      end
    end
  end

  // lane ports
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= '0;
      mask_word <= 5'd0;
      mask_data <= 32'd0;
      mask_commit <= 1'b0;
      mask_abort <= 1'b0;
      stat_line_drop <= 1'b0;
      stat_row_drop <= 1'b0;
    end else begin
      mask_valid <= send ? LANES'(1 << (line_keep ? 2'd0 : lane_index)) : '0;
      mask_word <= send && !line_keep ? strip_word : 5'd0;
      mask_data <= send ? read_word[31:0] : 32'd0;
      mask_commit <= decide && !overfull;
      mask_abort <= short_line || (decide && overfull);
      stat_line_drop <= short_line || line_refuse;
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
