module lw_latency_chip_tb;

  timeunit 1ns;
  timeprecision 10ps;

  import lw_pkg::*;

  localparam int PAIRS = LANES * BANKS;
  localparam int DEADLINE = 1200;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #4.35 clk_core = ~clk_core;

  wire       desc_clk;
  wire       desc_valid;
  wire [7:0] desc_data;
  wire       spi_miso;
  wire       status;
  wire       irq;
  wire       mon_out;

  ludwigite chip (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .cam_clk        (1'b0),
    .cam_valid      (1'b0),
    .cam_line_start (1'b0),
    .cam_data       (8'd0),
    .desc_clk       (desc_clk),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b0),
    .desc_data      (desc_data),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .status         (status),
    .irq            (irq),
    .mon_en         (1'b0),
    .mon_out        (mon_out)
  );

  // results, filled in by the lane requesters
  int limit = 6;
  int cycles [PAIRS];
  bit good [PAIRS];
  int reports [PAIRS];
  int faults = 0;

  function automatic void pair_result(input int lane, input int bank, input int count, input bit correct);
    if (lane < 0 || lane >= LANES || bank < 0 || bank >= BANKS) begin
      $display("LATENCY result for lane %0d bank %0d, which does not exist", lane, bank);
      faults++;
    end else begin
      cycles[lane * BANKS + bank] = count;
      good[lane * BANKS + bank] = correct;
      reports[lane * BANKS + bank]++;
    end
  endfunction

  function automatic void fault();
    faults++;
  endfunction

  int cycle = 0;
  int received;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  initial begin
    int worst;
    int failed;
    int index;
    string verdict;

    void'($value$plusargs("limit=%d", limit));
    foreach (reports[pair]) begin
      reports[pair] = 0;
      cycles[pair] = -1;
      good[pair] = 1'b0;
    end

    repeat (5) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;

    do begin
      @(posedge clk_core);
      received = 0;
      foreach (reports[pair]) begin
        received += (reports[pair] > 0);
      end
    end while (received < PAIRS && cycle < DEADLINE);
    repeat (2) @(posedge clk_core);

    // pair table
    worst = 0;
    failed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        index = lane * BANKS + bank;
        if (reports[index] == 0) begin
          $display("LATENCY lane %0d bank %0d not measured", lane, bank);
          failed++;
        end else if (reports[index] > 1) begin
          $display("LATENCY lane %0d bank %0d measured %0d times", lane, bank, reports[index]);
          failed++;
        end else if (cycles[index] < 0) begin
          $display("LATENCY lane %0d bank %0d no response, failed", lane, bank);
          failed++;
        end else if (!good[index]) begin
          $display("LATENCY lane %0d bank %0d cycles %0d limit %0d failed", lane, bank, cycles[index], limit);
          failed++;
        end else begin
          verdict = (cycles[index] > limit) ? "over" : "met";
          $display("LATENCY lane %0d bank %0d cycles %0d limit %0d %s", lane, bank, cycles[index], limit, verdict);
          failed += (cycles[index] > limit);
        end
        if (cycles[index] > worst) begin
          worst = cycles[index];
        end
      end
    end
    $display("LATENCY engine (requester %0d) is not driven in the netlist, its four pairs are measured on the RTL only",
             ENGINE_ID);

    if (failed == 0 && faults == 0) begin
      $display("LATENCY CHIP PASS %0d pairs, worst %0d cycles, limit %0d", PAIRS, worst, limit);
      $finish(0);
    end else begin
      $display("LATENCY CHIP FAIL %0d of %0d pairs failed, %0d protocol faults, worst %0d cycles, limit %0d",
               failed, PAIRS, faults, worst, limit);
      $fatal(1, "bank latency on the netlist failed");
    end
  end

endmodule

// the kit has no model of the bond pad cells
module bondpad_70x70 (inout pad);
endmodule
