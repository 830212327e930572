module lw_spi (
  input  logic         spi_sclk,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  input  logic         rst_pad_n,      // raw rst_n: clears the shift register asynchronously
  input  logic         clk_core,
  input  logic         rst_n,          // register-block reset, core domain
  output logic         reg_write,      // pulse
  output logic         reg_read,       // pulse
  output logic [6:0]   reg_addr,
  output logic [15:0]  reg_wdata,
  input  logic [15:0]  reg_rdata       // value of reg_addr, sampled the cycle after reg_read
);

  // frame state
  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [5:0]  next_count;
  logic [7:0]  header;
  logic [14:0] data_shift;
  logic        read_frame;

  // holding registers, kept across spi_cs_n
  logic [6:0]  hold_addr;
  logic [15:0] hold_data;
  logic        write_toggle;
  logic        read_toggle;

  // core side
  logic        write_sync;
  logic        read_sync;
  logic        write_seen;
  logic        read_seen;
  logic        write_event;
  logic        read_event;
  logic        read_capture;
  logic [15:0] read_data;

  // sclk runs only during a frame, so the frame state is cleared by spi_cs_n rather than by a clocked reset
  assign frame_rst_n = rst_pad_n & ~spi_cs_n;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      header <= 8'h00;
      data_shift <= 15'd0;
    end else begin
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count < 6'd8) begin
        header <= {header[6:0], spi_mosi};
      end
      if (bit_count >= 6'd16 && bit_count < 6'd31) begin
        data_shift <= {data_shift[13:0], spi_mosi};
      end
    end
  end

  // a write is held at its 32nd bit and a read address at its 8th
  always_ff @(posedge spi_sclk or negedge rst_pad_n) begin
    if (!rst_pad_n) begin
      hold_addr <= 7'd0;
      hold_data <= 16'd0;
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end else if (!spi_cs_n) begin
      if (bit_count == 6'd7 && header[6]) begin
        hold_addr <= {header[5:0], spi_mosi};
        read_toggle <= ~read_toggle;
      end
      if (bit_count == 6'd31 && !header[7]) begin
        hold_addr <= header[6:0];
        hold_data <= {data_shift, spi_mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

  // read data out, bit 15 first
  // each bit is launched at the rising edge that samples the bit before it,
  // which leaves the master a whole period against the 45 ns output budget
  assign next_count = bit_count + 6'd1;
  assign read_frame = header[7] && next_count >= 6'd16 && next_count < 6'd32;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= read_frame && read_data[~next_count[3:0]];
    end
  end

  // toggle handshake into the core
  lw_sync u_write_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_sync)
  );

  lw_sync u_read_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_sync)
  );

  assign write_event = write_sync != write_seen;
  assign read_event = read_sync != read_seen;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      reg_addr <= 7'd0;
      reg_wdata <= 16'd0;
      read_capture <= 1'b0;
      read_data <= 16'd0;
    end else begin
      write_seen <= write_sync;
      read_seen <= read_sync;
      reg_write <= write_event;
      reg_read <= read_event && !write_event;
      reg_addr <= write_event || read_event ? hold_addr : 7'd0;
      reg_wdata <= write_event ? hold_data : 16'd0;
      read_capture <= reg_read;
      if (read_capture) begin
        read_data <= reg_rdata;
      end
    end
  end

endmodule
