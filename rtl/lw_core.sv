module lw_core (   // LANES comes from lw_pkg, never a parameter override
  input  logic       clk_core, rst_n, scan_en, test_mode,
  input  logic       cam_clk, cam_valid, cam_line_start,
  input  logic [7:0] cam_data,
  output logic       desc_clk, desc_valid,
  input  logic       desc_ready,
  output logic [7:0] desc_data,
  input  logic       spi_sclk, spi_cs_n, spi_mosi,
  output logic       spi_miso, status, irq
);

  import lw_pkg::*;

  if (LANES != 3 && LANES != 4) begin : g_lanes_check
    $error("LANES is %0d, and only 3 and 4 are supported", LANES);
  end

  // clocks and resets
  logic clk_cam;
  logic clk_spi;
  logic clk_desc;
  logic rst_core_n;
  logic rst_cam_n;
  logic rst_cam_bit_n;
  logic rst_desc_n;
  logic rst_regs_n;

  // configuration
  logic        cfg_enable;
  logic        cfg_cam_reset;
  logic        cfg_core_reset;
  logic        cfg_desc_reset;
  logic        cfg_neck_enable;
  logic        cfg_join_enable;
  logic [15:0] cfg_min_pixels;

  // camera input to lanes and engine
  logic [LANES-1:0] mask_valid;
  logic [4:0]       mask_word;
  logic [31:0]      mask_data;
  logic             mask_commit;
  logic             mask_abort;
  logic [LANES-1:0] mask_room;
  logic [LANES-1:0] mask_overfull;
  logic             line_valid;
  logic [15:0]      line_number;
  logic             line_gap;
  logic             line_ready;

  // row sequencing
  logic             row_start;
  logic             row_empty;
  logic [1:0]       row_tag;
  logic [8:0]       row_line;
  logic             row_hold;
  logic [LANES-1:0] row_cand;
  logic [LANES-1:0] row_done;
  logic [LANES-1:0] row_held;
  logic [LANES-1:0] row_cand_done;
  logic [LANES-1:0] row_overflow;

  // lane events and labels
  logic [LANES-1:0]    lane_evt_valid;
  logic [LANES-1:0]    lane_evt_ready;
  logic [4*LANES-1:0]  lane_evt_type;
  logic [24*LANES-1:0] lane_evt_data;
  logic [LANES-1:0]    lane_point;
  logic [LANES-1:0]    pt_valid;
  logic [LANES-1:0]    pt_ready;
  logic [LANES-1:0]    seam_evt_valid;
  logic [LANES-1:0]    seam_evt_ready;
  logic [LANES-1:0]    lbl_valid;
  logic [11*LANES-1:0] lbl_label;
  logic [LANES-1:0]    lbl_ready;
  logic [LANES-1:0]    lane_scan_out;

  // requesters
  logic [LANES-1:0]          lane_req_valid;
  logic [3*LANES-1:0]        lane_req_op;
  logic [11*LANES-1:0]       lane_req_label;
  logic [128*LANES-1:0]      lane_req_payload;
  logic                      seam_req_valid;
  logic [2:0]                seam_req_op;
  logic [10:0]               seam_req_label;
  logic [127:0]              seam_req_payload;
  logic [REQUESTERS-1:0]     req_ready;
  logic [REQUESTERS-1:0]     rsp_valid;
  logic [11*REQUESTERS-1:0]  rsp_label;
  logic [128*REQUESTERS-1:0] rsp_data;
  logic                      xbar_idle;

  // banks
  logic [3:0]   bank_valid;
  logic [11:0]  bank_op;
  logic [43:0]  bank_label;
  logic [511:0] bank_payload;
  logic [11:0]  bank_id;
  logic [3:0]   bank_ready;
  logic [3:0]   bank_rsp_valid;
  logic [11:0]  bank_rsp_id;
  logic [43:0]  bank_rsp_label;
  logic [511:0] bank_rsp_data;
  logic [3:0]   bank_idle;
  logic [3:0]   edge_valid;
  logic [43:0]  edge_root;
  logic [127:0] edge_steps;
  logic [47:0]  edge_left;
  logic [47:0]  edge_right;

  // engine and curvature unit
  logic        crv_valid;
  logic        crv_ready;
  logic [1:0]  crv_type;
  logic [10:0] crv_label;
  logic [11:0] crv_value;
  logic        crv_idle;
  logic        phase_start;
  logic [15:0] phase_line;
  logic        obj_valid;
  logic [79:0] obj_desc;
  logic        obj_room;
  logic        split_valid;
  logic [79:0] split_desc;
  logic [3:0]  queue_free;
  logic        queue_pop;
  logic        bank_hold;
  logic        lanes_busy;

  // events to the registers
  logic       stat_line_drop;
  logic       stat_row_drop;
  logic       stat_desc_drop;
  logic       stat_curve_drop;
  logic       stat_line_done;
  logic       stat_busy;
  logic       stat_object;
  logic       stat_split;

  // register port
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  // east port
  logic [7:0] func_desc_data;
  logic [7:0] scan_chain_out;

  lw_clock u_clock (
    .clk_core  (clk_core),
    .cam_clk   (cam_clk),
    .spi_sclk  (spi_sclk),
    .test_mode (test_mode),
    .rst_n     (rst_regs_n),
    .clk_cam   (clk_cam),
    .clk_spi   (clk_spi),
    .clk_desc  (clk_desc),
    .desc_clk  (desc_clk)
  );

  // reset synchronizers
  lw_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_n & ~cfg_core_reset),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_sync_n  (rst_core_n)
  );

  // the capture side also follows core_reset, so a core reset clears both FIFO pointers
  lw_reset_sync u_cam_reset (
    .clk         (clk_cam),
    .rst_async_n (rst_n & ~cfg_core_reset),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_sync_n  (rst_cam_n)
  );

  // the synchronizer of CTRL.cam_reset is not cleared by a core reset, so that a core reset that
  // ends while cam_reset is 1 leaves the capture side held
  lw_reset_sync u_cam_bit_reset (
    .clk         (clk_cam),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_sync_n  (rst_cam_bit_n)
  );

  lw_reset_sync u_desc_reset (
    .clk         (clk_desc),
    .rst_async_n (rst_n & ~cfg_desc_reset),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_sync_n  (rst_desc_n)
  );

  lw_reset_sync u_regs_reset (
    .clk         (clk_core),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_sync_n  (rst_regs_n)
  );

  // camera input
  lw_cam_in u_cam_in (
    .clk_cam        (clk_cam),
    .rst_cam_n      (rst_cam_n),
    .rst_cam_bit_n  (rst_cam_bit_n),
    .cam_reset      (cfg_cam_reset),
    .cam_valid      (cam_valid),
    .cam_line_start (cam_line_start),
    .cam_data       (cam_data),
    .clk_core       (clk_core),
    .rst_n          (rst_core_n),
    .cfg_enable     (cfg_enable),
    .mask_valid     (mask_valid),
    .mask_word      (mask_word),
    .mask_data      (mask_data),
    .mask_commit    (mask_commit),
    .mask_abort     (mask_abort),
    .mask_room      (mask_room),
    .mask_overfull  (mask_overfull),
    .line_valid     (line_valid),
    .line_number    (line_number),
    .line_gap       (line_gap),
    .line_ready     (line_ready),
    .stat_line_drop (stat_line_drop),
    .stat_row_drop  (stat_row_drop)
  );

  // lanes
  lw_lane u_lane0 (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .scan_mode     (test_mode),
    .scan_in       (cam_data[0]),
    .scan_out      (lane_scan_out[0]),
    .cfg_index     (2'd0),
    .mask_valid    (mask_valid[0]),
    .mask_word     (mask_word),
    .mask_data     (mask_data),
    .mask_commit   (mask_commit),
    .mask_abort    (mask_abort),
    .mask_room     (mask_room[0]),
    .mask_overfull (mask_overfull[0]),
    .row_start     (row_start),
    .row_empty     (row_empty),
    .row_tag       (row_tag),
    .row_line      (row_line),
    .row_hold      (row_hold),
    .row_cand      (row_cand[0]),
    .row_done      (row_done[0]),
    .row_held      (row_held[0]),
    .row_cand_done (row_cand_done[0]),
    .row_overflow  (row_overflow[0]),
    .req_valid     (lane_req_valid[0]),
    .req_ready     (req_ready[0]),
    .req_op        (lane_req_op[2:0]),
    .req_label     (lane_req_label[10:0]),
    .req_payload   (lane_req_payload[127:0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_label     (rsp_label[10:0]),
    .rsp_data      (rsp_data[127:0]),
    .evt_valid     (lane_evt_valid[0]),
    .evt_ready     (lane_evt_ready[0]),
    .evt_type      (lane_evt_type[3:0]),
    .evt_data      (lane_evt_data[23:0]),
    .lbl_valid     (lbl_valid[0]),
    .lbl_label     (lbl_label[10:0]),
    .lbl_ready     (lbl_ready[0])
  );

  lw_lane u_lane1 (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .scan_mode     (test_mode),
    .scan_in       (cam_data[1]),
    .scan_out      (lane_scan_out[1]),
    .cfg_index     (2'd1),
    .mask_valid    (mask_valid[1]),
    .mask_word     (mask_word),
    .mask_data     (mask_data),
    .mask_commit   (mask_commit),
    .mask_abort    (mask_abort),
    .mask_room     (mask_room[1]),
    .mask_overfull (mask_overfull[1]),
    .row_start     (row_start),
    .row_empty     (row_empty),
    .row_tag       (row_tag),
    .row_line      (row_line),
    .row_hold      (row_hold),
    .row_cand      (row_cand[1]),
    .row_done      (row_done[1]),
    .row_held      (row_held[1]),
    .row_cand_done (row_cand_done[1]),
    .row_overflow  (row_overflow[1]),
    .req_valid     (lane_req_valid[1]),
    .req_ready     (req_ready[1]),
    .req_op        (lane_req_op[5:3]),
    .req_label     (lane_req_label[21:11]),
    .req_payload   (lane_req_payload[255:128]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_label     (rsp_label[21:11]),
    .rsp_data      (rsp_data[255:128]),
    .evt_valid     (lane_evt_valid[1]),
    .evt_ready     (lane_evt_ready[1]),
    .evt_type      (lane_evt_type[7:4]),
    .evt_data      (lane_evt_data[47:24]),
    .lbl_valid     (lbl_valid[1]),
    .lbl_label     (lbl_label[21:11]),
    .lbl_ready     (lbl_ready[1])
  );

  lw_lane u_lane2 (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .scan_mode     (test_mode),
    .scan_in       (cam_data[2]),
    .scan_out      (lane_scan_out[2]),
    .cfg_index     (2'd2),
    .mask_valid    (mask_valid[2]),
    .mask_word     (mask_word),
    .mask_data     (mask_data),
    .mask_commit   (mask_commit),
    .mask_abort    (mask_abort),
    .mask_room     (mask_room[2]),
    .mask_overfull (mask_overfull[2]),
    .row_start     (row_start),
    .row_empty     (row_empty),
    .row_tag       (row_tag),
    .row_line      (row_line),
    .row_hold      (row_hold),
    .row_cand      (row_cand[2]),
    .row_done      (row_done[2]),
    .row_held      (row_held[2]),
    .row_cand_done (row_cand_done[2]),
    .row_overflow  (row_overflow[2]),
    .req_valid     (lane_req_valid[2]),
    .req_ready     (req_ready[2]),
    .req_op        (lane_req_op[8:6]),
    .req_label     (lane_req_label[32:22]),
    .req_payload   (lane_req_payload[383:256]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_label     (rsp_label[32:22]),
    .rsp_data      (rsp_data[383:256]),
    .evt_valid     (lane_evt_valid[2]),
    .evt_ready     (lane_evt_ready[2]),
    .evt_type      (lane_evt_type[11:8]),
    .evt_data      (lane_evt_data[71:48]),
    .lbl_valid     (lbl_valid[2]),
    .lbl_label     (lbl_label[32:22]),
    .lbl_ready     (lbl_ready[2])
  );

  // lane 3
  if (LANES == 4) begin : g_lane3
  lw_lane u_lane3 (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .scan_mode     (test_mode),
    .scan_in       (cam_data[3]),
    .scan_out      (lane_scan_out[3]),
    .cfg_index     (2'd3),
    .mask_valid    (mask_valid[3]),
    .mask_word     (mask_word),
    .mask_data     (mask_data),
    .mask_commit   (mask_commit),
    .mask_abort    (mask_abort),
    .mask_room     (mask_room[3]),
    .mask_overfull (mask_overfull[3]),
    .row_start     (row_start),
    .row_empty     (row_empty),
    .row_tag       (row_tag),
    .row_line      (row_line),
    .row_hold      (row_hold),
    .row_cand      (row_cand[3]),
    .row_done      (row_done[3]),
    .row_held      (row_held[3]),
    .row_cand_done (row_cand_done[3]),
    .row_overflow  (row_overflow[3]),
    .req_valid     (lane_req_valid[3]),
    .req_ready     (req_ready[3]),
    .req_op        (lane_req_op[11:9]),
    .req_label     (lane_req_label[43:33]),
    .req_payload   (lane_req_payload[511:384]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_label     (rsp_label[43:33]),
    .rsp_data      (rsp_data[511:384]),
    .evt_valid     (lane_evt_valid[3]),
    .evt_ready     (lane_evt_ready[3]),
    .evt_type      (lane_evt_type[15:12]),
    .evt_data      (lane_evt_data[95:72]),
    .lbl_valid     (lbl_valid[3]),
    .lbl_label     (lbl_label[43:33]),
    .lbl_ready     (lbl_ready[3])
  );
  end

  // points go to the curvature unit, other events to the engine
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_point[k] = (lane_evt_type[4*k +: 4] == EVT_TOP) || (lane_evt_type[4*k +: 4] == EVT_BOTTOM);
      pt_valid[k] = lane_evt_valid[k] & lane_point[k];
      seam_evt_valid[k] = lane_evt_valid[k] & ~lane_point[k];
      lane_evt_ready[k] = lane_point[k] ? pt_ready[k] : seam_evt_ready[k];
    end
  end

  assign lanes_busy = ~&row_done;

  // crossbar and banks
  lw_xbar u_xbar (
    .clk_core       (clk_core),
    .rst_n          (rst_core_n),
    .req_valid      ({seam_req_valid, lane_req_valid}),
    .req_ready      (req_ready),
    .req_op         ({seam_req_op, lane_req_op}),
    .req_label      ({seam_req_label, lane_req_label}),
    .req_payload    ({seam_req_payload, lane_req_payload}),
    .rsp_valid      (rsp_valid),
    .rsp_label      (rsp_label),
    .rsp_data       (rsp_data),
    .bank_valid     (bank_valid),
    .bank_op        (bank_op),
    .bank_label     (bank_label),
    .bank_payload   (bank_payload),
    .bank_id        (bank_id),
    .bank_ready     (bank_ready),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_id    (bank_rsp_id),
    .bank_rsp_label (bank_rsp_label),
    .bank_rsp_data  (bank_rsp_data),
    .idle           (xbar_idle)
  );

  lw_bank #(.INDEX(0)) u_bank0 (
    .clk_core   (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (test_mode),
    .in_valid   (bank_valid[0]),
    .in_op      (bank_op[2:0]),
    .in_label   (bank_label[10:0]),
    .in_payload (bank_payload[127:0]),
    .in_id      (bank_id[2:0]),
    .hold       (bank_hold),
    .in_ready   (bank_ready[0]),
    .out_valid  (bank_rsp_valid[0]),
    .out_id     (bank_rsp_id[2:0]),
    .out_label  (bank_rsp_label[10:0]),
    .out_data   (bank_rsp_data[127:0]),
    .idle       (bank_idle[0]),
    .edge_valid (edge_valid[0]),
    .edge_root  (edge_root[10:0]),
    .edge_steps (edge_steps[31:0]),
    .edge_left  (edge_left[11:0]),
    .edge_right (edge_right[11:0])
  );

  lw_bank #(.INDEX(1)) u_bank1 (
    .clk_core   (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (test_mode),
    .in_valid   (bank_valid[1]),
    .in_op      (bank_op[5:3]),
    .in_label   (bank_label[21:11]),
    .in_payload (bank_payload[255:128]),
    .in_id      (bank_id[5:3]),
    .hold       (bank_hold),
    .in_ready   (bank_ready[1]),
    .out_valid  (bank_rsp_valid[1]),
    .out_id     (bank_rsp_id[5:3]),
    .out_label  (bank_rsp_label[21:11]),
    .out_data   (bank_rsp_data[255:128]),
    .idle       (bank_idle[1]),
    .edge_valid (edge_valid[1]),
    .edge_root  (edge_root[21:11]),
    .edge_steps (edge_steps[63:32]),
    .edge_left  (edge_left[23:12]),
    .edge_right (edge_right[23:12])
  );

  lw_bank #(.INDEX(2)) u_bank2 (
    .clk_core   (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (test_mode),
    .in_valid   (bank_valid[2]),
    .in_op      (bank_op[8:6]),
    .in_label   (bank_label[32:22]),
    .in_payload (bank_payload[383:256]),
    .in_id      (bank_id[8:6]),
    .hold       (bank_hold),
    .in_ready   (bank_ready[2]),
    .out_valid  (bank_rsp_valid[2]),
    .out_id     (bank_rsp_id[8:6]),
    .out_label  (bank_rsp_label[32:22]),
    .out_data   (bank_rsp_data[383:256]),
    .idle       (bank_idle[2]),
    .edge_valid (edge_valid[2]),
    .edge_root  (edge_root[32:22]),
    .edge_steps (edge_steps[95:64]),
    .edge_left  (edge_left[35:24]),
    .edge_right (edge_right[35:24])
  );

  lw_bank #(.INDEX(3)) u_bank3 (
    .clk_core   (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (test_mode),
    .in_valid   (bank_valid[3]),
    .in_op      (bank_op[11:9]),
    .in_label   (bank_label[43:33]),
    .in_payload (bank_payload[511:384]),
    .in_id      (bank_id[11:9]),
    .hold       (bank_hold),
    .in_ready   (bank_ready[3]),
    .out_valid  (bank_rsp_valid[3]),
    .out_id     (bank_rsp_id[11:9]),
    .out_label  (bank_rsp_label[43:33]),
    .out_data   (bank_rsp_data[511:384]),
    .idle       (bank_idle[3]),
    .edge_valid (edge_valid[3]),
    .edge_root  (edge_root[43:33]),
    .edge_steps (edge_steps[127:96]),
    .edge_left  (edge_left[47:36]),
    .edge_right (edge_right[47:36])
  );

  // seam-and-retire engine
  lw_seam u_seam (
    .clk_core       (clk_core),
    .rst_n          (rst_core_n),
    .cfg_min_pixels (cfg_min_pixels),
    .line_valid     (line_valid),
    .line_number    (line_number),
    .line_gap       (line_gap),
    .line_ready     (line_ready),
    .row_start      (row_start),
    .row_empty      (row_empty),
    .row_tag        (row_tag),
    .row_line       (row_line),
    .row_hold       (row_hold),
    .row_cand       (row_cand),
    .row_done       (row_done),
    .row_held       (row_held),
    .row_cand_done  (row_cand_done),
    .evt_valid      (seam_evt_valid),
    .evt_ready      (seam_evt_ready),
    .evt_type       (lane_evt_type),
    .evt_data       (lane_evt_data),
    .lbl_valid      (lbl_valid),
    .lbl_label      (lbl_label),
    .lbl_ready      (lbl_ready),
    .req_valid      (seam_req_valid),
    .req_ready      (req_ready[ENGINE_ID]),
    .req_op         (seam_req_op),
    .req_label      (seam_req_label),
    .req_payload    (seam_req_payload),
    .rsp_valid      (rsp_valid[ENGINE_ID]),
    .rsp_label      (rsp_label[11*ENGINE_ID +: 11]),
    .rsp_data       (rsp_data[128*ENGINE_ID +: 128]),
    .bank_idle      (bank_idle),
    .xbar_idle      (xbar_idle),
    .crv_valid      (crv_valid),
    .crv_ready      (crv_ready),
    .crv_type       (crv_type),
    .crv_label      (crv_label),
    .crv_value      (crv_value),
    .crv_idle       (crv_idle),
    .phase_start    (phase_start),
    .phase_line     (phase_line),
    .obj_valid      (obj_valid),
    .obj_desc       (obj_desc),
    .obj_room       (obj_room),
    .stat_line_done (stat_line_done),
    .stat_busy      (stat_busy),
    .stat_object    (stat_object)
  );

  // curvature unit
  lw_curve u_curve (
    .clk_core        (clk_core),
    .rst_n           (rst_core_n),
    .cfg_neck_enable (cfg_neck_enable),
    .cfg_join_enable (cfg_join_enable),
    .pt_valid        (pt_valid),
    .pt_ready        (pt_ready),
    .pt_type         (lane_evt_type),
    .pt_data         (lane_evt_data),
    .edge_valid      (edge_valid),
    .edge_root       (edge_root),
    .edge_steps      (edge_steps),
    .edge_left       (edge_left),
    .edge_right      (edge_right),
    .crv_valid       (crv_valid),
    .crv_ready       (crv_ready),
    .crv_type        (crv_type),
    .crv_label       (crv_label),
    .crv_value       (crv_value),
    .crv_idle        (crv_idle),
    .phase_start     (phase_start),
    .phase_line      (phase_line),
    .lanes_busy      (lanes_busy),
    .queue_free      (queue_free),
    .queue_pop       (queue_pop),
    .bank_hold       (bank_hold),
    .split_valid     (split_valid),
    .split_desc      (split_desc),
    .stat_drop       (stat_curve_drop),
    .stat_split      (stat_split)
  );

  // descriptor queue and east port
  lw_fmt u_fmt (
    .clk_core    (clk_core),
    .rst_n       (rst_core_n),
    .obj_valid   (obj_valid),
    .obj_desc    (obj_desc),
    .split_valid (split_valid),
    .split_desc  (split_desc),
    .stat_drop   (stat_desc_drop),
    .obj_room    (obj_room),
    .queue_free  (queue_free),
    .queue_pop   (queue_pop),
    .clk_desc    (clk_desc),
    .rst_desc_n  (rst_desc_n),
    .desc_valid  (desc_valid),
    .desc_data   (func_desc_data),
    .desc_ready  (desc_ready)
  );

  // chains without a lane hold top flops only and are stitched after synthesis
  assign scan_chain_out = {{(8 - LANES){1'b0}}, lane_scan_out};
  assign desc_data = test_mode ? scan_chain_out : func_desc_data;

  // SPI port and registers
  lw_spi u_spi (
    .spi_sclk  (clk_spi),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_pad_n (rst_n),
    .clk_core  (clk_core),
    .rst_n     (rst_regs_n),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  lw_regs u_regs (
    .clk_core          (clk_core),
    .rst_n             (rst_regs_n),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_cam_reset     (cfg_cam_reset),
    .cfg_core_reset    (cfg_core_reset),
    .cfg_desc_reset    (cfg_desc_reset),
    .cfg_neck_enable   (cfg_neck_enable),
    .cfg_join_enable   (cfg_join_enable),
    .cfg_min_pixels    (cfg_min_pixels),
    .ev_line_drop      (stat_line_drop),
    .ev_row_drop       (stat_row_drop),
    .ev_label_overflow (4'(row_overflow)),
    .ev_desc_drop      (stat_desc_drop),
    .ev_curve_drop     (stat_curve_drop),
    .ev_line_done      (stat_line_done),
    .ev_busy           (stat_busy),
    .ev_object         (stat_object),
    .ev_split          (stat_split),
    .core_ready        (rst_core_n),
    .status            (status),
    .irq               (irq)
  );

endmodule
