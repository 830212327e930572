`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime PERIOD = 40.0;
  localparam int EXTRA = 16;
  localparam bit [31:0] SEED = 32'h1d872b41;

  // lane ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_in = 1'b0;
  wire          scan_out;
  logic [127:0] zero = '0;

  lw_lane dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .evt_ready     (zero[0]),
    .lbl_valid     (zero[0]),
    .mask_abort    (zero[0]),
    .mask_commit   (zero[0]),
    .mask_valid    (zero[0]),
    .req_ready     (zero[0]),
    .row_cand      (zero[0]),
    .row_empty     (zero[0]),
    .row_hold      (zero[0]),
    .row_start     (zero[0]),
    .rsp_valid     (zero[0]),
    .cfg_index     (zero[1:0]),
    .lbl_label     (zero[10:0]),
    .mask_data     (zero[31:0]),
    .mask_word     (zero[4:0]),
    .row_line      (zero[8:0]),
    .row_tag       (zero[1:0]),
    .rsp_data      (zero),
    .rsp_label     (zero[10:0]),
    .evt_valid     (),
    .lbl_ready     (),
    .mask_overfull (),
    .mask_room     (),
    .req_valid     (),
    .row_cand_done (),
    .row_done      (),
    .row_held      (),
    .row_overflow  (),
    .evt_data      (),
    .evt_type      (),
    .req_label     (),
    .req_op        (),
    .req_payload   ()
  );

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  int chain_length;
  bit pattern[];
  bit [31:0] lfsr;
  int clocks;
  int wrong;
  int first_wrong;
  logic expected;

  initial begin
    if (!$value$plusargs("chain_length=%d", chain_length) || chain_length < 1) begin
      $display("SCANSHIFT FAIL no chain length given (+chain_length=N)");
      $stop(0);
    end

    // pseudo-random pattern
    pattern = new[chain_length + EXTRA];
    lfsr = SEED;
    foreach (pattern[index]) begin
      pattern[index] = lfsr[0];
      lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h80200003 : 32'h0);
    end

    // shift the pattern in, then zeros until all of it is out
    wrong = 0;
    first_wrong = -1;
    for (clocks = 0; clocks < 2 * chain_length + EXTRA;) begin
      scan_in = clocks < pattern.size() ? pattern[clocks] : 1'b0;
      @(posedge clk_core);
      clocks++;
      #(PERIOD / 4.0);
      // unknown until the first bit arrives
      expected = clocks < chain_length ? 1'bx : pattern[clocks - chain_length];
      if (scan_out !== expected) begin
        if (wrong < 8)
          $display("scan_shift: after %0d clocks scan_out is %b, expected %b", clocks, scan_out,
                   expected);
        if (first_wrong < 0)
          first_wrong = clocks;
        wrong++;
      end
      @(negedge clk_core);
    end

    $display("scan_shift: %0d clocks, %0d pattern bits, %0d wrong", clocks, pattern.size(),
             wrong);
    if (wrong != 0) begin
      $display("SCANSHIFT FAIL chain length %0d: %0d of %0d bits wrong, first after %0d clocks",
               chain_length, wrong, clocks, first_wrong);
      // vvp -N turns $stop into an exit with status 1
      $stop(0);
    end
    $display("SCANSHIFT PASS chain length %0d", chain_length);
    $finish(0);
  end

endmodule
