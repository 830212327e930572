module ludwigite (
  input  logic       clk_core, rst_n, scan_en, test_mode,
  input  logic       cam_clk, cam_valid, cam_line_start,
  input  logic [7:0] cam_data,
  output logic       desc_clk, desc_valid,
  input  logic       desc_ready,
  output logic [7:0] desc_data,
  input  logic       spi_sclk, spi_cs_n, spi_mosi,
  output logic       spi_miso, status, irq,
  input  logic       mon_en,
  output logic       mon_out
);

  logic       clk_core_i;
  logic       rst_n_i;
  logic       scan_en_i;
  logic       test_mode_i;
  logic       cam_clk_i;
  logic       cam_valid_i;
  logic       cam_line_start_i;
  logic [7:0] cam_data_i;
  logic       desc_ready_i;
  logic       spi_sclk_i;
  logic       spi_cs_n_i;
  logic       spi_mosi_i;
  logic       mon_en_i;
  logic       desc_clk_o;
  logic       desc_valid_o;
  logic [7:0] desc_data_o;
  logic       spi_miso_o;
  logic       status_o;
  logic       irq_o;
  logic       mon_out_o;

  // pad pins are inout, so every port reaches its pad through a net
  wire        clk_core_pad;
  wire        rst_n_pad;
  wire        scan_en_pad;
  wire        test_mode_pad;
  wire        cam_clk_pad;
  wire        cam_valid_pad;
  wire        cam_line_start_pad;
  wire  [7:0] cam_data_pad;
  wire        desc_ready_pad;
  wire        spi_sclk_pad;
  wire        spi_cs_n_pad;
  wire        spi_mosi_pad;
  wire        mon_en_pad;
  wire        desc_clk_pad;
  wire        desc_valid_pad;
  wire  [7:0] desc_data_pad;
  wire        spi_miso_pad;
  wire        status_pad;
  wire        irq_pad;
  wire        mon_out_pad;

  assign clk_core_pad = clk_core;
  assign rst_n_pad = rst_n;
  assign scan_en_pad = scan_en;
  assign test_mode_pad = test_mode;
  assign cam_clk_pad = cam_clk;
  assign cam_valid_pad = cam_valid;
  assign cam_line_start_pad = cam_line_start;
  assign cam_data_pad = cam_data;
  assign desc_ready_pad = desc_ready;
  assign spi_sclk_pad = spi_sclk;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign mon_en_pad = mon_en;
  assign desc_clk = desc_clk_pad;
  assign desc_valid = desc_valid_pad;
  assign desc_data = desc_data_pad;
  assign spi_miso = spi_miso_pad;
  assign status = status_pad;
  assign irq = irq_pad;
  assign mon_out = mon_out_pad;

  // input pads
  sg13g2_IOPadIn pad_clk_core (
    .pad   (clk_core_pad),
    .p2c   (clk_core_i)
  );

  sg13g2_IOPadIn pad_rst_n (
    .pad   (rst_n_pad),
    .p2c   (rst_n_i)
  );

  sg13g2_IOPadIn pad_scan_en (
    .pad   (scan_en_pad),
    .p2c   (scan_en_i)
  );

  sg13g2_IOPadIn pad_test_mode (
    .pad   (test_mode_pad),
    .p2c   (test_mode_i)
  );

  sg13g2_IOPadIn pad_cam_clk (
    .pad   (cam_clk_pad),
    .p2c   (cam_clk_i)
  );

  sg13g2_IOPadIn pad_cam_valid (
    .pad   (cam_valid_pad),
    .p2c   (cam_valid_i)
  );

  sg13g2_IOPadIn pad_cam_line_start (
    .pad   (cam_line_start_pad),
    .p2c   (cam_line_start_i)
  );

  sg13g2_IOPadIn pad_cam_data_0 (
    .pad   (cam_data_pad[0]),
    .p2c   (cam_data_i[0])
  );

  sg13g2_IOPadIn pad_cam_data_1 (
    .pad   (cam_data_pad[1]),
    .p2c   (cam_data_i[1])
  );

  sg13g2_IOPadIn pad_cam_data_2 (
    .pad   (cam_data_pad[2]),
    .p2c   (cam_data_i[2])
  );

  sg13g2_IOPadIn pad_cam_data_3 (
    .pad   (cam_data_pad[3]),
    .p2c   (cam_data_i[3])
  );

  sg13g2_IOPadIn pad_cam_data_4 (
    .pad   (cam_data_pad[4]),
    .p2c   (cam_data_i[4])
  );

  sg13g2_IOPadIn pad_cam_data_5 (
    .pad   (cam_data_pad[5]),
    .p2c   (cam_data_i[5])
  );

  sg13g2_IOPadIn pad_cam_data_6 (
    .pad   (cam_data_pad[6]),
    .p2c   (cam_data_i[6])
  );

  sg13g2_IOPadIn pad_cam_data_7 (
    .pad   (cam_data_pad[7]),
    .p2c   (cam_data_i[7])
  );

  sg13g2_IOPadIn pad_desc_ready (
    .pad   (desc_ready_pad),
    .p2c   (desc_ready_i)
  );

  sg13g2_IOPadIn pad_spi_sclk (
    .pad   (spi_sclk_pad),
    .p2c   (spi_sclk_i)
  );

  sg13g2_IOPadIn pad_spi_cs_n (
    .pad   (spi_cs_n_pad),
    .p2c   (spi_cs_n_i)
  );

  sg13g2_IOPadIn pad_spi_mosi (
    .pad   (spi_mosi_pad),
    .p2c   (spi_mosi_i)
  );

  sg13g2_IOPadIn pad_mon_en (
    .pad   (mon_en_pad),
    .p2c   (mon_en_i)
  );

  // output pads
  sg13g2_IOPadOut16mA pad_desc_clk (
    .pad   (desc_clk_pad),
    .c2p   (desc_clk_o)
  );

  sg13g2_IOPadOut16mA pad_desc_valid (
    .pad   (desc_valid_pad),
    .c2p   (desc_valid_o)
  );

  sg13g2_IOPadOut16mA pad_desc_data_0 (
    .pad   (desc_data_pad[0]),
    .c2p   (desc_data_o[0])
  );

  sg13g2_IOPadOut16mA pad_desc_data_1 (
    .pad   (desc_data_pad[1]),
    .c2p   (desc_data_o[1])
  );

  sg13g2_IOPadOut16mA pad_desc_data_2 (
    .pad   (desc_data_pad[2]),
    .c2p   (desc_data_o[2])
  );

  sg13g2_IOPadOut16mA pad_desc_data_3 (
    .pad   (desc_data_pad[3]),
    .c2p   (desc_data_o[3])
  );

  sg13g2_IOPadOut16mA pad_desc_data_4 (
    .pad   (desc_data_pad[4]),
    .c2p   (desc_data_o[4])
  );

  sg13g2_IOPadOut16mA pad_desc_data_5 (
    .pad   (desc_data_pad[5]),
    .c2p   (desc_data_o[5])
  );

  sg13g2_IOPadOut16mA pad_desc_data_6 (
    .pad   (desc_data_pad[6]),
    .c2p   (desc_data_o[6])
  );

  sg13g2_IOPadOut16mA pad_desc_data_7 (
    .pad   (desc_data_pad[7]),
    .c2p   (desc_data_o[7])
  );

  sg13g2_IOPadOut16mA pad_spi_miso (
    .pad   (spi_miso_pad),
    .c2p   (spi_miso_o)
  );

  sg13g2_IOPadOut16mA pad_status (
    .pad   (status_pad),
    .c2p   (status_o)
  );

  sg13g2_IOPadOut16mA pad_irq (
    .pad   (irq_pad),
    .c2p   (irq_o)
  );

  sg13g2_IOPadOut16mA pad_mon_out (
    .pad   (mon_out_pad),
    .c2p   (mon_out_o)
  );

  // supply pads, their pins and those of the signal pads are joined to the rings by the flow
  (* keep *)
  sg13g2_IOPadVdd pad_w_vdd ();

  (* keep *)
  sg13g2_IOPadVss pad_w_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_w_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss pad_w_iovss ();

  (* keep *)
  sg13g2_IOPadVdd pad_e_vdd ();

  (* keep *)
  sg13g2_IOPadVss pad_e_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_e_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss pad_e_iovss ();

  (* keep *)
  sg13g2_IOPadVdd pad_n_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd pad_n_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss pad_n_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_n_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss pad_n_iovss ();

  (* keep *)
  sg13g2_IOPadVdd pad_s_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd pad_s_vdd1 ();

  (* keep *)
  sg13g2_IOPadVdd pad_s_vdd2 ();

  (* keep *)
  sg13g2_IOPadVss pad_s_vss0 ();

  (* keep *)
  sg13g2_IOPadVss pad_s_vss1 ();

  (* keep *)
  sg13g2_IOPadVss pad_s_vss2 ();

  (* keep *)
  sg13g2_IOPadVss pad_s_vss3 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_s_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_s_iovdd1 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_s_iovdd2 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_s_iovss0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_s_iovss1 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_s_iovss2 ();

  lw_core u_core (
    .clk_core       (clk_core_i),
    .rst_n          (rst_n_i),
    .scan_en        (scan_en_i),
    .test_mode      (test_mode_i),
    .cam_clk        (cam_clk_i),
    .cam_valid      (cam_valid_i),
    .cam_line_start (cam_line_start_i),
    .cam_data       (cam_data_i),
    .desc_clk       (desc_clk_o),
    .desc_valid     (desc_valid_o),
    .desc_ready     (desc_ready_i),
    .desc_data      (desc_data_o),
    .spi_sclk       (spi_sclk_i),
    .spi_cs_n       (spi_cs_n_i),
    .spi_mosi       (spi_mosi_i),
    .spi_miso       (spi_miso_o),
    .status         (status_o),
    .irq            (irq_o)
  );

  lw_monitor u_monitor (
    .mon_en  (mon_en_i),
    .mon_out (mon_out_o)
  );

endmodule
