module lw_regs (
  input  logic         clk_core,
  input  logic         rst_n,          // register-block reset (rst_n only)
  input  logic         reg_write,
  input  logic         reg_read,
  input  logic [6:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,
  output logic         cfg_enable,
  output logic         cfg_cam_reset,
  output logic         cfg_core_reset,
  output logic         cfg_desc_reset,
  output logic         cfg_neck_enable,
  output logic         cfg_join_enable,
  output logic [15:0]  cfg_min_pixels,
  input  logic         ev_line_drop,
  input  logic         ev_row_drop,
  input  logic [3:0]   ev_label_overflow,
  input  logic         ev_desc_drop,
  input  logic         ev_curve_drop,
  input  logic         ev_line_done,
  input  logic         ev_busy,
  input  logic         ev_object,
  input  logic         ev_split,
  input  logic         core_ready,     // core domain out of reset
  output logic         status,
  output logic         irq
);

  import lw_pkg::*;

  // register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_MASK = 7'h03;
  localparam logic [6:0] ADDR_MIN_PIXELS = 7'h04;
  localparam logic [6:0] ADDR_LINES_LO = 7'h05;
  localparam logic [6:0] ADDR_LINES_HI = 7'h06;
  localparam logic [6:0] ADDR_BUSY_LO = 7'h07;
  localparam logic [6:0] ADDR_BUSY_HI = 7'h08;
  localparam logic [6:0] ADDR_DROP_LINES = 7'h09;
  localparam logic [6:0] ADDR_DROP_ROWS = 7'h0A;
  localparam logic [6:0] ADDR_LABEL_OVF = 7'h0B;
  localparam logic [6:0] ADDR_DESC_DROP = 7'h0C;
  localparam logic [6:0] ADDR_CURVE_DROP = 7'h0D;
  localparam logic [6:0] ADDR_OBJECTS = 7'h0E;
  localparam logic [6:0] ADDR_SPLITS = 7'h0F;

  localparam logic [15:0] CHIP_ID = 16'h4C57;
  localparam logic [5:0] CTRL_RESET = 6'h31;
  localparam logic [4:0] IRQ_MASK_RESET = 5'h1F;

  logic [5:0]  control;
  logic [4:0]  status_bits;
  logic [4:0]  status_set;
  logic [4:0]  irq_mask;
  logic [15:0] min_pixels;
  logic [31:0] lines;
  logic [15:0] lines_shadow;
  logic [31:0] busy;
  logic [15:0] busy_shadow;
  logic [15:0] drop_lines;
  logic [15:0] drop_rows;
  logic [15:0] label_overflow;
  logic [15:0] desc_drop;
  logic [15:0] curve_drop;
  logic [15:0] objects;
  logic [15:0] splits;
  logic [2:0]  overflow_runs;
  logic [16:0] overflow_sum;
  logic [15:0] read_value;

  // write strobes
  logic write_ctrl;
  logic write_status;
  logic write_irq_mask;
  logic write_min_pixels;
  logic write_lines;
  logic write_busy;
  logic write_drop_lines;
  logic write_drop_rows;
  logic write_label_overflow;
  logic write_desc_drop;
  logic write_curve_drop;
  logic write_objects;
  logic write_splits;

  function automatic logic [15:0] count16(logic [15:0] value, logic clear, logic event_in);
    if (clear) begin
      return {15'd0, event_in};
    end else if (event_in && value != 16'hFFFF) begin
      return value + 16'd1;
    end
    return value;
  endfunction

  function automatic logic [31:0] count32(logic [31:0] value, logic clear, logic event_in);
    if (clear) begin
      return {31'd0, event_in};
    end else if (event_in && value != 32'hFFFF_FFFF) begin
      return value + 32'd1;
    end
    return value;
  endfunction

  assign write_ctrl = reg_write && reg_addr == ADDR_CTRL;
  assign write_status = reg_write && reg_addr == ADDR_STATUS;
  assign write_irq_mask = reg_write && reg_addr == ADDR_IRQ_MASK;
  assign write_min_pixels = reg_write && reg_addr == ADDR_MIN_PIXELS;
  assign write_lines = reg_write && (reg_addr == ADDR_LINES_LO || reg_addr == ADDR_LINES_HI);
  assign write_busy = reg_write && (reg_addr == ADDR_BUSY_LO || reg_addr == ADDR_BUSY_HI);
  assign write_drop_lines = reg_write && reg_addr == ADDR_DROP_LINES;
  assign write_drop_rows = reg_write && reg_addr == ADDR_DROP_ROWS;
  assign write_label_overflow = reg_write && reg_addr == ADDR_LABEL_OVF;
  assign write_desc_drop = reg_write && reg_addr == ADDR_DESC_DROP;
  assign write_curve_drop = reg_write && reg_addr == ADDR_CURVE_DROP;
  assign write_objects = reg_write && reg_addr == ADDR_OBJECTS;
  assign write_splits = reg_write && reg_addr == ADDR_SPLITS;

  // configuration
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      control <= CTRL_RESET;
      irq_mask <= IRQ_MASK_RESET;
      min_pixels <= 16'd1;
    end else begin
      if (write_ctrl) begin
        control <= reg_wdata[5:0];
      end
      if (write_irq_mask) begin
        irq_mask <= reg_wdata[4:0];
      end
      if (write_min_pixels) begin
        min_pixels <= reg_wdata;
      end
    end
  end

  assign cfg_enable = control[0];
  assign cfg_cam_reset = control[1];
  assign cfg_core_reset = control[2];
  assign cfg_desc_reset = control[3];
  assign cfg_neck_enable = control[4];
  assign cfg_join_enable = control[5];
  assign cfg_min_pixels = min_pixels;

  // status, an event in the cycle of a clearing write stays set
  assign status_set = {ev_curve_drop, ev_desc_drop, |ev_label_overflow, ev_row_drop, ev_line_drop};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      status_bits <= 5'd0;
      status <= 1'b0;
      irq <= 1'b0;
    end else begin
      status_bits <= (status_bits & ~(write_status ? reg_wdata[4:0] : 5'd0)) | status_set;
      status <= core_ready && control[0];
      irq <= |(status_bits & irq_mask);
    end
  end

  // counters, an event in the cycle of a clearing write is counted
  assign overflow_runs = 3'(ev_label_overflow[0]) + 3'(ev_label_overflow[1]) + 3'(ev_label_overflow[2]) + 3'(ev_label_overflow[3]);
  assign overflow_sum = {1'b0, label_overflow} + {14'd0, overflow_runs};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lines <= 32'd0;
      busy <= 32'd0;
      drop_lines <= 16'd0;
      drop_rows <= 16'd0;
      label_overflow <= 16'd0;
      desc_drop <= 16'd0;
      curve_drop <= 16'd0;
      objects <= 16'd0;
      splits <= 16'd0;
    end else begin
      lines <= count32(lines, write_lines, ev_line_done);
      busy <= count32(busy, write_busy, ev_busy);
      drop_lines <= count16(drop_lines, write_drop_lines, ev_line_drop);
      drop_rows <= count16(drop_rows, write_drop_rows, ev_row_drop);
      desc_drop <= count16(desc_drop, write_desc_drop, ev_desc_drop);
      curve_drop <= count16(curve_drop, write_curve_drop, ev_curve_drop);
      objects <= count16(objects, write_objects, ev_object);
      splits <= count16(splits, write_splits, ev_split);
      if (write_label_overflow) begin
        label_overflow <= {13'd0, overflow_runs};
      end else if (overflow_sum[16]) begin
        label_overflow <= 16'hFFFF;
      end else begin
        label_overflow <= overflow_sum[15:0];
      end
    end
  end

  // read port and shadows
  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {10'd0, control};
      ADDR_STATUS: read_value = {11'd0, status_bits};
      ADDR_IRQ_MASK: read_value = {11'd0, irq_mask};
      ADDR_MIN_PIXELS: read_value = min_pixels;
      ADDR_LINES_LO: read_value = lines[15:0];
      ADDR_LINES_HI: read_value = lines_shadow;
      ADDR_BUSY_LO: read_value = busy[15:0];
      ADDR_BUSY_HI: read_value = busy_shadow;
      ADDR_DROP_LINES: read_value = drop_lines;
      ADDR_DROP_ROWS: read_value = drop_rows;
      ADDR_LABEL_OVF: read_value = label_overflow;
      ADDR_DESC_DROP: read_value = desc_drop;
      ADDR_CURVE_DROP: read_value = curve_drop;
      ADDR_OBJECTS: read_value = objects;
      ADDR_SPLITS: read_value = splits;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 16'd0;
      lines_shadow <= 16'd0;
      busy_shadow <= 16'd0;
    end else begin
      reg_rdata <= reg_read ? read_value : 16'd0;
      if (write_lines) begin
        lines_shadow <= 16'd0;
      end else if (reg_read && reg_addr == ADDR_LINES_LO) begin
        lines_shadow <= lines[31:16];
      end
      if (write_busy) begin
        busy_shadow <= 16'd0;
      end else if (reg_read && reg_addr == ADDR_BUSY_LO) begin
        busy_shadow <= busy[31:16];
      end
    end
  end

endmodule
