module lw_lane (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic [1:0]   cfg_index,
  input  logic         mask_valid,
  input  logic [4:0]   mask_word,
  input  logic [31:0]  mask_data,
  input  logic         mask_commit,
  input  logic         mask_abort,
  output logic         mask_room,
  output logic         mask_overfull,
  input  logic         row_start,
  input  logic         row_empty,
  input  logic [1:0]   row_tag,
  input  logic [8:0]   row_line,
  input  logic         row_hold,
  input  logic         row_cand,
  output logic         row_done,
  output logic         row_held,
  output logic         row_cand_done,
  output logic         row_overflow,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [2:0]   req_op,
  output logic [10:0]  req_label,
  output logic [127:0] req_payload,
  input  logic         rsp_valid,
  input  logic [10:0]  rsp_label,
  input  logic [127:0] rsp_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [3:0]   evt_type,
  output logic [23:0]  evt_data,
  input  logic         lbl_valid,
  input  logic [10:0]  lbl_label,
  output logic         lbl_ready
);

  import lw_pkg::*;

  // every lane counts the same slots from its reset release, so only one
  // lane and bank pair is active at a time
  localparam int SETTLE = 16;
  localparam int SLOT = 64;
  localparam int GAP = 12;
  localparam int TIMEOUT = 40;

  // other outputs at their reset values, except that lbl_ready stays low so
  // that the engine hands this lane no free labels
  assign scan_out = 1'b0;
  assign mask_room = 1'b1;
  assign mask_overfull = 1'b0;
  assign row_done = 1'b1;
  assign row_held = 1'b0;
  assign row_cand_done = 1'b1;
  assign row_overflow = 1'b0;
  assign evt_valid = 1'b0;
  assign evt_type = '0;
  assign evt_data = '0;
  assign lbl_ready = 1'b0;

  // request register
  logic         req_valid_q = 1'b0;
  logic [2:0]   req_op_q = OP_NONE;
  logic [10:0]  req_label_q = '0;
  logic [127:0] req_payload_q = '0;

  assign req_valid = req_valid_q;
  assign req_op = req_op_q;
  assign req_label = req_label_q;
  assign req_payload = req_payload_q;

  // response register
  logic         rsp_valid_q;
  logic [10:0]  rsp_label_q;
  logic [127:0] rsp_data_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rsp_label_q <= rsp_label;
    rsp_data_q <= rsp_data;
  end

  int cycle;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // test entry of each lane and bank
  function automatic logic [10:0] pair_label(input int lane, input int bank);
    return {9'(37 * lane + 11 * bank + 3), 2'(bank)};
  endfunction

  function automatic logic [127:0] pair_run(input int lane, input int bank);
    logic [11:0] start;
    logic [11:0] finish;
    start = 12'(STRIP_COLUMNS * lane + 40 * bank + 7);
    finish = start + 12'(90 * bank + 13 * lane + 2);
    return {93'd0, 9'(100 + 17 * lane + bank), 2'(lane ^ bank), finish, start};
  endfunction

  // the entry that an init of the run writes
  function automatic logic [127:0] pair_entry(input int lane, input int bank);
    logic [127:0] run;
    logic [11:0]  last;
    logic [7:0]   span;
    run = pair_run(lane, bank);
    last = run[PAY_END +: COL_BITS] - run[PAY_START +: COL_BITS];
    span = (last > 12'd255) ? 8'd255 : last[7:0];
    return {8'd0, span, 16'd0, 32'd0, run[PAY_TAG +: 2], run[PAY_LINE +: 9],
            run[PAY_END +: COL_BITS], run[PAY_START +: COL_BITS],
            4'd0, last + 12'd1, STATE_LIVE, pair_label(lane, bank)};
  endfunction

  // measurement
  int  lane;
  int  issued;
  int  granted;
  int  cycles;
  bit  reading = 1'b0;
  bit  good;

  task automatic request(input logic [2:0] op, input logic [10:0] label, input logic [127:0] payload);
    req_valid_q <= 1'b1;
    req_op_q <= op;
    req_label_q <= label;
    req_payload_q <= payload;
    issued = cycle;
    granted = -1;
    while (granted < 0 && cycle - issued <= TIMEOUT) begin
      @(posedge clk_core);
      if (req_ready === 1'b1) begin
        granted = cycle;
        req_valid_q <= 1'b0;
        req_op_q <= OP_NONE;
        req_label_q <= '0;
        req_payload_q <= '0;
      end
    end
    if (granted < 0) begin
      $display("LATENCY lane %0d label %h op %0d never granted", lane, label, op);
      good = 1'b0;
    end else if (granted != issued + 1) begin
      $display("LATENCY lane %0d label %h op %0d contended, granted %0d cycles after the request",
               lane, label, op, granted - issued);
      good = 1'b0;
    end
  endtask

  initial begin
    wait (rst_n === 1'b1);
    @(posedge clk_core);
    lane = cfg_index;
    if ($isunknown(cfg_index)) begin
      $display("LATENCY %m cfg_index is %b", cfg_index);
      lw_latency_chip_tb.fault();
    end else begin
      $display("LATENCY lane %0d is %m", lane);
      for (int bank = 0; bank < BANKS; bank++) begin
        while (cycle < SETTLE + (lane * BANKS + bank) * SLOT) begin
          @(posedge clk_core);
        end
        good = 1'b1;
        cycles = -1;

        // root entry written by an init, then a find of it
        request(OP_INIT, pair_label(lane, bank), pair_run(lane, bank));
        repeat (GAP) @(posedge clk_core);
        reading = 1'b1;
        request(OP_READ, pair_label(lane, bank), '0);

        // the response register was loaded at the edge before this one
        while (cycles < 0 && cycle - issued <= TIMEOUT) begin
          @(posedge clk_core);
          if (rsp_valid_q !== 1'b0) begin
            cycles = cycle - 1 - issued;
          end
        end
        reading = 1'b0;

        if (cycles < 0) begin
          $display("LATENCY lane %0d bank %0d no response in %0d cycles", lane, bank, TIMEOUT);
          good = 1'b0;
        end else if (rsp_valid_q !== 1'b1 || $isunknown(rsp_label_q) || $isunknown(rsp_data_q)) begin
          $display("LATENCY lane %0d bank %0d unknown response valid %b label %h data %h",
                   lane, bank, rsp_valid_q, rsp_label_q, rsp_data_q);
          good = 1'b0;
        end else if (rsp_label_q != pair_label(lane, bank) || rsp_data_q != pair_entry(lane, bank)) begin
          $display("LATENCY lane %0d bank %0d wrong response label %h data %h, expected %h %h",
                   lane, bank, rsp_label_q, rsp_data_q, pair_label(lane, bank), pair_entry(lane, bank));
          good = 1'b0;
        end
        lw_latency_chip_tb.pair_result(lane, bank, cycles, good);
      end
    end
  end

  // grants and responses that this lane did not ask for
  always @(posedge clk_core) begin
    if (rst_n === 1'b1) begin
      if (req_ready !== 1'b0 && !req_valid_q) begin
        $display("LATENCY lane %0d req_ready %b without a request at cycle %0d", lane, req_ready, cycle);
        lw_latency_chip_tb.fault();
      end
      if (rsp_valid !== 1'b0 && !reading) begin
        $display("LATENCY lane %0d rsp_valid %b without a find at cycle %0d", lane, rsp_valid, cycle);
        lw_latency_chip_tb.fault();
      end
    end
  end

endmodule
