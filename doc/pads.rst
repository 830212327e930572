Pad list
========

This list is generated from the routed chip database by ``scripts/pad_list.py``
and is not edited by hand.

The die is 3,000 x 3,000 um. It has 60 pads, 26 of them supply pads,
with 15 on each side. Pins are numbered in bonding order,
counter-clockwise from the north end of the west side. X and Y give the
centre of the pad cell from the die's lower-left corner. Each pad cell has
a 70 x 70 um bond pad on its outer edge.

===  =====  ==============  =============  ==================  ===================  =======  ======  ======
Pin  Side   Signal          Type           Instance            Cell                 Orient.  X (um)  Y (um)
===  =====  ==============  =============  ==================  ===================  =======  ======  ======
1    west   IOVDD           I/O supply     pad_w_iovdd         sg13g2_IOPadIOVdd    MXR90    230.0   2550.0
2    west   cam_data[7]     input          pad_cam_data_7      sg13g2_IOPadIn       MXR90    230.0   2400.0
3    west   cam_data[6]     input          pad_cam_data_6      sg13g2_IOPadIn       MXR90    230.0   2250.0
4    west   cam_data[5]     input          pad_cam_data_5      sg13g2_IOPadIn       MXR90    230.0   2100.0
5    west   cam_data[4]     input          pad_cam_data_4      sg13g2_IOPadIn       MXR90    230.0   1950.0
6    west   VDD             core supply    pad_w_vdd           sg13g2_IOPadVdd      MXR90    230.0   1800.0
7    west   cam_valid       input          pad_cam_valid       sg13g2_IOPadIn       MXR90    230.0   1650.0
8    west   cam_clk         input          pad_cam_clk         sg13g2_IOPadIn       MXR90    230.0   1500.0
9    west   cam_line_start  input          pad_cam_line_start  sg13g2_IOPadIn       MXR90    230.0   1350.0
10   west   VSS             core ground    pad_w_vss           sg13g2_IOPadVss      MXR90    230.0   1200.0
11   west   cam_data[3]     input          pad_cam_data_3      sg13g2_IOPadIn       MXR90    230.0   1050.0
12   west   cam_data[2]     input          pad_cam_data_2      sg13g2_IOPadIn       MXR90    230.0   900.0
13   west   cam_data[1]     input          pad_cam_data_1      sg13g2_IOPadIn       MXR90    230.0   750.0
14   west   cam_data[0]     input          pad_cam_data_0      sg13g2_IOPadIn       MXR90    230.0   600.0
15   west   IOVSS           I/O ground     pad_w_iovss         sg13g2_IOPadIOVss    MXR90    230.0   450.0
16   south  mon_en          input          pad_mon_en          sg13g2_IOPadIn       R0       450.0   230.0
17   south  mon_out         output, 16 mA  pad_mon_out         sg13g2_IOPadOut16mA  R0       600.0   230.0
18   south  VSS             core ground    pad_s_vss0          sg13g2_IOPadVss      R0       750.0   230.0
19   south  IOVDD           I/O supply     pad_s_iovdd0        sg13g2_IOPadIOVdd    R0       900.0   230.0
20   south  VDD             core supply    pad_s_vdd0          sg13g2_IOPadVdd      R0       1050.0  230.0
21   south  IOVSS           I/O ground     pad_s_iovss0        sg13g2_IOPadIOVss    R0       1200.0  230.0
22   south  VSS             core ground    pad_s_vss1          sg13g2_IOPadVss      R0       1350.0  230.0
23   south  IOVDD           I/O supply     pad_s_iovdd1        sg13g2_IOPadIOVdd    R0       1500.0  230.0
24   south  VDD             core supply    pad_s_vdd1          sg13g2_IOPadVdd      R0       1650.0  230.0
25   south  IOVSS           I/O ground     pad_s_iovss1        sg13g2_IOPadIOVss    R0       1800.0  230.0
26   south  VSS             core ground    pad_s_vss2          sg13g2_IOPadVss      R0       1950.0  230.0
27   south  IOVDD           I/O supply     pad_s_iovdd2        sg13g2_IOPadIOVdd    R0       2100.0  230.0
28   south  VDD             core supply    pad_s_vdd2          sg13g2_IOPadVdd      R0       2250.0  230.0
29   south  IOVSS           I/O ground     pad_s_iovss2        sg13g2_IOPadIOVss    R0       2400.0  230.0
30   south  VSS             core ground    pad_s_vss3          sg13g2_IOPadVss      R0       2550.0  230.0
31   east   IOVSS           I/O ground     pad_e_iovss         sg13g2_IOPadIOVss    R90      2770.0  450.0
32   east   desc_data[0]    output, 16 mA  pad_desc_data_0     sg13g2_IOPadOut16mA  R90      2770.0  600.0
33   east   desc_data[1]    output, 16 mA  pad_desc_data_1     sg13g2_IOPadOut16mA  R90      2770.0  750.0
34   east   desc_data[2]    output, 16 mA  pad_desc_data_2     sg13g2_IOPadOut16mA  R90      2770.0  900.0
35   east   desc_data[3]    output, 16 mA  pad_desc_data_3     sg13g2_IOPadOut16mA  R90      2770.0  1050.0
36   east   VSS             core ground    pad_e_vss           sg13g2_IOPadVss      R90      2770.0  1200.0
37   east   desc_valid      output, 16 mA  pad_desc_valid      sg13g2_IOPadOut16mA  R90      2770.0  1350.0
38   east   desc_clk        output, 16 mA  pad_desc_clk        sg13g2_IOPadOut16mA  R90      2770.0  1500.0
39   east   desc_ready      input          pad_desc_ready      sg13g2_IOPadIn       R90      2770.0  1650.0
40   east   VDD             core supply    pad_e_vdd           sg13g2_IOPadVdd      R90      2770.0  1800.0
41   east   desc_data[4]    output, 16 mA  pad_desc_data_4     sg13g2_IOPadOut16mA  R90      2770.0  1950.0
42   east   desc_data[5]    output, 16 mA  pad_desc_data_5     sg13g2_IOPadOut16mA  R90      2770.0  2100.0
43   east   desc_data[6]    output, 16 mA  pad_desc_data_6     sg13g2_IOPadOut16mA  R90      2770.0  2250.0
44   east   desc_data[7]    output, 16 mA  pad_desc_data_7     sg13g2_IOPadOut16mA  R90      2770.0  2400.0
45   east   IOVDD           I/O supply     pad_e_iovdd         sg13g2_IOPadIOVdd    R90      2770.0  2550.0
46   north  IOVSS           I/O ground     pad_n_iovss         sg13g2_IOPadIOVss    MX       2550.0  2770.0
47   north  spi_cs_n        input          pad_spi_cs_n        sg13g2_IOPadIn       MX       2400.0  2770.0
48   north  spi_mosi        input          pad_spi_mosi        sg13g2_IOPadIn       MX       2250.0  2770.0
49   north  spi_miso        output, 16 mA  pad_spi_miso        sg13g2_IOPadOut16mA  MX       2100.0  2770.0
50   north  spi_sclk        input          pad_spi_sclk        sg13g2_IOPadIn       MX       1950.0  2770.0
51   north  VDD             core supply    pad_n_vdd1          sg13g2_IOPadVdd      MX       1800.0  2770.0
52   north  irq             output, 16 mA  pad_irq             sg13g2_IOPadOut16mA  MX       1650.0  2770.0
53   north  status          output, 16 mA  pad_status          sg13g2_IOPadOut16mA  MX       1500.0  2770.0
54   north  VSS             core ground    pad_n_vss           sg13g2_IOPadVss      MX       1350.0  2770.0
55   north  clk_core        input          pad_clk_core        sg13g2_IOPadIn       MX       1200.0  2770.0
56   north  rst_n           input          pad_rst_n           sg13g2_IOPadIn       MX       1050.0  2770.0
57   north  scan_en         input          pad_scan_en         sg13g2_IOPadIn       MX       900.0   2770.0
58   north  VDD             core supply    pad_n_vdd0          sg13g2_IOPadVdd      MX       750.0   2770.0
59   north  test_mode       input          pad_test_mode       sg13g2_IOPadIn       MX       600.0   2770.0
60   north  IOVDD           I/O supply     pad_n_iovdd         sg13g2_IOPadIOVdd    MX       450.0   2770.0
===  =====  ==============  =============  ==================  ===================  =======  ======  ======
