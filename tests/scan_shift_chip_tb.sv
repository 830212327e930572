`timescale 1ns / 1ps

module scan_shift_chip_tb;

  localparam realtime PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int EXTRA = 16;
  localparam int RESET_CLOCKS = 2;
  localparam bit [31:0] SEED = 32'h1d872b41;

  // chip pads
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] cam_data = '0;
  wire  [7:0] desc_data;
  wire        desc_clk;
  wire        desc_valid;
  wire        spi_miso;
  wire        status;
  wire        irq;
  wire        mon_out;

  // spi_cs_n is held low, because its frame reset clears the SPI shift
  // register and test_mode does not bypass that reset
  ludwigite dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .cam_clk        (1'b0),
    .cam_valid      (1'b0),
    .cam_line_start (1'b0),
    .cam_data       (cam_data),
    .desc_clk       (desc_clk),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b0),
    .desc_data      (desc_data),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b0),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .status         (status),
    .irq            (irq),
    .mon_en         (1'b0),
    .mon_out        (mon_out)
  );

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  string lengths_text;
  int lengths[CHAINS];
  int stride;
  bit pattern[];
  bit [31:0] lfsr;
  int total;
  int clocks;
  int position;
  int wrong[CHAINS];
  int unknown[CHAINS];
  int first_wrong[CHAINS];
  int failed;
  string length_list;

  initial begin
    if (!$value$plusargs("chain_lengths=%s", lengths_text)
        || $sscanf(lengths_text, "%d,%d,%d,%d,%d,%d,%d,%d", lengths[0], lengths[1], lengths[2],
                   lengths[3], lengths[4], lengths[5], lengths[6], lengths[7]) != CHAINS) begin
      $display("SCANSHIFT FAIL no chain lengths given (+chain_lengths=a,b,c,d,e,f,g,h)");
      $stop(0);
    end
    stride = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] < 1) begin
        $display("SCANSHIFT FAIL chain %0d has length %0d", chain, lengths[chain]);
        $stop(0);
      end
      if (lengths[chain] + EXTRA > stride)
        stride = lengths[chain] + EXTRA;
    end

    // one pseudo-random pattern per chain, each as long as its chain and a few bits more
    pattern = new[CHAINS * stride];
    foreach (lengths[chain]) begin
      lfsr = SEED ^ (32'h9e3779b9 * (chain + 1));
      for (int index = 0; index < stride; index++) begin
        pattern[chain * stride + index] = lfsr[0];
        lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h80200003 : 32'h0);
      end
    end

    // reset with test_mode already high, which bypasses the reset synchronizers
    repeat (RESET_CLOCKS) @(negedge clk_core);
    rst_n = 1'b1;

    // shift every pattern in, then zeros until the longest chain has emptied
    total = 0;
    foreach (lengths[chain]) begin
      if (2 * lengths[chain] + EXTRA > total)
        total = 2 * lengths[chain] + EXTRA;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end
    for (clocks = 0; clocks < total;) begin
      foreach (lengths[chain])
        cam_data[chain] = clocks < lengths[chain] + EXTRA ? pattern[chain * stride + clocks] : 1'b0;
      @(posedge clk_core);
      clocks++;
      #(PERIOD / 4.0);
      foreach (lengths[chain]) begin
        position = clocks - lengths[chain];
        if (position < 0 || position >= lengths[chain] + EXTRA)
          continue;
        if (desc_data[chain] !== pattern[chain * stride + position]) begin
          if (wrong[chain] < 4)
            $display("scan_shift: chain %0d after %0d clocks desc_data is %b, expected %b", chain,
                     clocks, desc_data[chain], pattern[chain * stride + position]);
          if (first_wrong[chain] < 0)
            first_wrong[chain] = clocks;
          if ($isunknown(desc_data[chain]))
            unknown[chain]++;
          wrong[chain]++;
        end
      end
      @(negedge clk_core);
    end

    // verdict
    failed = 0;
    length_list = "";
    foreach (lengths[chain]) begin
      $display("scan_shift: chain %0d length %0d, %0d pattern bits, %0d wrong, %0d unknown", chain,
               lengths[chain], lengths[chain] + EXTRA, wrong[chain], unknown[chain]);
      length_list = {length_list, $sformatf(" %0d", lengths[chain])};
      if (wrong[chain] != 0)
        failed++;
    end
    $display("scan_shift: %0d clocks at %0.0f ns", clocks, PERIOD);
    if (failed != 0) begin
      foreach (lengths[chain])
        if (wrong[chain] != 0)
          $display("scan_shift: chain %0d first wrong after %0d clocks", chain, first_wrong[chain]);
      $display("SCANSHIFT FAIL chains %0d of %0d wrong, lengths%s", failed, CHAINS, length_list);
      // vvp -N turns $stop into an exit with status 1
      $stop(0);
    end
    $display("SCANSHIFT PASS chains %0d lengths%s", CHAINS, length_list);
    $finish(0);
  end

endmodule

// the bond pads come from the flow's platform with a layout view only
module bondpad_70x70 (inout pad);
endmodule
