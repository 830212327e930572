`timescale 1ns / 1ps

module fourstate_tb;

  localparam realtime CORE_PERIOD = 8.7;
  localparam realtime CAM_PERIOD = 10.0;
  localparam realtime SPI_PERIOD = 100.0;
  localparam realtime RESET_TIME = 1000.0;
  localparam realtime CHECK_TIME = 5000.0;

  // chip ports
  logic       clk_core = 1'b0;
`ifdef FOURSTATE_SKIP_RESET
  logic       rst_n = 1'b1;
`else
  logic       rst_n = 1'b0;
`endif
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic       cam_clk = 1'b0;
  logic       cam_valid = 1'b0;
  logic       cam_line_start = 1'b0;
  logic [7:0] cam_data = 8'h00;
  wire        desc_clk;
  wire        desc_valid;
  logic       desc_ready = 1'b0;
  wire  [7:0] desc_data;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        status;
  wire        irq;
  logic       mon_en = 1'b0;
  wire        mon_out;

  ludwigite dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .cam_clk        (cam_clk),
    .cam_valid      (cam_valid),
    .cam_line_start (cam_line_start),
    .cam_data       (cam_data),
    .desc_clk       (desc_clk),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .status         (status),
    .irq            (irq),
    .mon_en         (mon_en),
    .mon_out        (mon_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(CAM_PERIOD / 2.0) cam_clk = ~cam_clk;
  always #(SPI_PERIOD / 2.0) spi_sclk = ~spi_sclk;

  // checks
  // a line is printed when an output turns unknown, and every sample with one counts as a failure
  int samples = 0;
  int failures = 0;
  logic [5:0] unknown_before = '0;

  task automatic check(input int index, input string name, input logic bad, input string value);
    if (bad) begin
      failures++;
      if (!unknown_before[index]) $display("%0.3f ns: %s is %s", $realtime, name, value);
    end
    unknown_before[index] = bad;
  endtask

  task automatic check_outputs;
    samples++;
    check(0, "desc_valid", $isunknown(desc_valid), $sformatf("%b", desc_valid));
    check(1, "desc_clk", $isunknown(desc_clk), $sformatf("%b", desc_clk));
    check(2, "spi_miso", $isunknown(spi_miso), $sformatf("%b", spi_miso));
    check(3, "status", $isunknown(status), $sformatf("%b", status));
    check(4, "irq", $isunknown(irq), $sformatf("%b", irq));
    if (desc_valid === 1'b0)
      check(5, "desc_data", desc_data !== 8'h00, $sformatf("%b while desc_valid is 0", desc_data));
    else
      check(5, "desc_data", $isunknown(desc_data), $sformatf("%b", desc_data));
  endtask

  // reset, then the check window
  initial begin
    #(RESET_TIME);
    rst_n = 1'b1;

`ifdef FOURSTATE_FORCE_X
    #(CHECK_TIME / 2.0);
    force dut.irq_o = 1'bx;
    #(CHECK_TIME / 2.0);
`else
    #(CHECK_TIME);
`endif

    $display("fourstate: %0d samples, %0d failed output checks", samples, failures);
    if (samples == 0 || failures != 0) begin
      $display("FOURSTATE FAIL");
      // vvp -N turns $stop into an exit with status 1
      $stop(0);
    end
    $display("FOURSTATE PASS");
    $finish(0);
  end

  // sampled a quarter period after each clk_core edge, clear of desc_clk and its gate
  always @(clk_core) begin
    if (rst_n === 1'b1) begin
      #(CORE_PERIOD / 4.0);
      check_outputs();
    end
  end

endmodule
