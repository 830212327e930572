`timescale 1ns / 1ps
/* verilator lint_off ZERODLY */

module ludwigite_tb;

  // chip ports
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic       cam_clk = 1'b0;
  logic       cam_valid = 1'b0;
  logic       cam_line_start = 1'b0;
  logic [7:0] cam_data = 8'h00;
  wire        desc_clk;
  wire        desc_valid;
  logic       desc_ready = 1'b1;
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

  // register map
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_LINES_LO = 7'h05;
  localparam logic [6:0] REG_BUSY_LO = 7'h07;
  localparam logic [6:0] REG_DESC_DROP = 7'h0C;

  // program operations, as written by tests/gen_cases.py
  localparam int OP_WAIT_NS = 'h01;
  localparam int OP_WAIT_SLOT = 'h02;
  localparam int OP_SPI_WRITE = 'h03;
  localparam int OP_SPI_WRITE_LATE = 'h04;
  localparam int OP_SPI_CHECK = 'h05;
  localparam int OP_SPI_RANGE = 'h06;
  localparam int OP_READ32_RANGE = 'h07;
  localparam int OP_RESET = 'h08;
  localparam int OP_CAM_TRIGGER = 'h09;
  localparam int OP_READY = 'h0A;
  localparam int OP_EPOCH = 'h0B;
  localparam int OP_ABANDON = 'h0C;
  localparam int OP_CHECK_PIN = 'h0D;
  localparam int OP_WAIT_CAM_DONE = 'h0E;
  localparam int OP_WAIT_DESC_IDLE = 'h0F;
  localparam int OP_FIGURE = 'h10;
  localparam int OP_IGNORE = 'h11;
  localparam int OP_DROP_CHECK = 'h12;
  localparam int OP_SPI_PARTIAL = 'h13;
  localparam int OP_WAIT_HELD = 'h14;
  localparam int OP_SHADOW_CHECK = 'h15;
  localparam int OP_SPI_BITS = 'h16;
  localparam int OP_CAM_EDGE = 'h17;
  localparam int OP_LINE_CHECK = 'h18;
  localparam int OP_END = 'h1F;

  localparam int SLOT_IDLE = 'h01;
  localparam int SLOT_SHORT = 'h02;
  localparam int SLOT_GAPS = 'h04;
  localparam int SLOT_TRIGGER = 'h08;
  localparam int SLOT_PATTERN = 'h10;
  localparam int SLOT_NEXT = 'h20;
  localparam int SLOT_END = 'h80;

  localparam int MAY_DROP = 1;
  localparam int MAY_MISS = 2;
  localparam int FEWER_PIXELS = 4;

  localparam int FROM_RST = 0;
  localparam int FROM_WRITE = 1;
  localparam int TAKE_NEVER = 0;
  localparam int TAKE_ALWAYS = 1;
  localparam int TAKE_EITHER = 2;

  localparam real CAM_PERIOD = 10.0;
  localparam real SPI_LAST_BIT = 3150.0;
  localparam int RST_FIRST_EDGE = 3;
  localparam int CTRL_TAKEN_CYCLES = 5;
  localparam int LINE_BYTES = 384;
  localparam int LINE_CYCLES = 1000;
  localparam int DESC_BYTES = 10;
  localparam int MAX_RECEIVED = 8192;
  localparam int MAX_EXPECTED = 8192;
  localparam int MAX_IGNORE = 16;
  localparam int MAX_ABANDON = 16;

  // case files
  logic [31:0] line_mem [0:262143];
  logic [31:0] prog_mem [0:16383];
  logic [31:0] expect_mem [0:65535];
  string       test_name;
  string       cases_dir;

  // bench state
  real         core_period = 8.70;
  int          failures = 0;
  int          epoch = 0;
  bit          started = 1'b0;
  realtime     last_cs_rise = 0.0;
  realtime     last_rst_rise = 0.0;
  logic [15:0] last_read [0:127];

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.70;
    end
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always #(CAM_PERIOD / 2.0) cam_clk = ~cam_clk;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  // camera port
  longint      cam_cycle = 0;
  int          cam_slot = -1;
  bit          cam_done = 1'b0;
  logic [7:0]  line_bytes [0:LINE_BYTES-1];
  logic [31:0] cam_random = 32'h1357_9bdf;

  always @(posedge cam_clk) cam_cycle <= cam_cycle + 1;

  // release events, counted when their time is fixed
  int          rst_count = 0;
  realtime     rst_rise_time = 0.0;
  real         rst_phase = 0.0;
  int          write_count = 0;
  realtime     write_bit_time = 0.0;
  real         write_phase = 0.0;
  realtime     core_rise = 0.0;

  always @(posedge clk_core) core_rise = $realtime;

  // triggered line start at a cam_clk edge counted from a release event
  bit          trigger_armed = 1'b0;
  bit          trigger_next = 1'b0;
  int          trigger_source = FROM_RST;
  int          trigger_edge = RST_FIRST_EDGE;
  int          trigger_events = 0;
  realtime     trigger_reference = 0.0;
  real         trigger_phase = 0.0;

  // swept line starts and the placement of their release events
  bit          sweep_armed = 1'b0;
  int          sweep_rule = TAKE_NEVER;
  int          sweep_key = -1;
  int          sweep_last_key = -1;
  int          sweep_last_edge = 0;
  int          sweep_kept_edge = 0;
  bit          sweep_late = 1'b0;
  bit          align_write = 1'b0;
  real         align_offset = 5.0;
  real         align_phase = 0.0;
  real         rst_offset = 5.0;

  function automatic real wrap(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  // rising cam_clk edge number COUNT after time REFERENCE
  function automatic realtime cam_edge_after(input realtime reference, input int count);
    return CAM_PERIOD / 2.0 + CAM_PERIOD * ($floor((reference - CAM_PERIOD / 2.0) / CAM_PERIOD) + real'(count));
  endfunction

  // first time from EARLIEST that comes OFFSET after a rising cam_clk edge
  function automatic realtime cam_offset_time(input realtime earliest, input real offset);
    return CAM_PERIOD / 2.0 + offset + CAM_PERIOD * $ceil((earliest - CAM_PERIOD / 2.0 - offset) / CAM_PERIOD);
  endfunction

  function automatic real core_phase(input realtime at);
    return wrap(at - core_rise, core_period);
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic set_pixels(input int first, input int last);
    for (int c = first; c <= last; c++) begin
      line_bytes[c >> 3][c & 7] = 1'b1;
    end
  endtask

  initial begin : camera
    int ptr;
    int slot;
    int flags;
    int count;
    int nbytes;
    int after;
    longint next_cycle;
    logic [31:0] header;
    logic [31:0] word;

    ptr = 0;
    slot = 0;
    wait (started);
    next_cycle = cam_cycle;
    forever begin
      header = line_mem[ptr];
      ptr++;
      if (header[31:24] != 8'hA5) begin
        fail($sformatf("line file out of step at word %0d", ptr - 1));
        break;
      end
      flags = int'(header[23:16]);
      count = int'(header[15:0]);
      if ((flags & SLOT_END) != 0) break;

      // line image
      nbytes = LINE_BYTES;
      if ((flags & SLOT_SHORT) != 0) begin
        nbytes = int'(line_mem[ptr]);
        ptr++;
      end
      after = 0;
      if ((flags & SLOT_NEXT) != 0) begin
        after = int'(line_mem[ptr]);
        ptr++;
      end
      for (int b = 0; b < LINE_BYTES; b++) line_bytes[b] = 8'h00;
      if ((flags & SLOT_PATTERN) != 0) begin
        word = line_mem[ptr];
        ptr++;
        for (int c = int'(word[31:16]); c < LINE_BYTES * 8; c += int'(word[15:0])) begin
          line_bytes[c >> 3][c & 7] = 1'b1;
        end
      end
      for (int i = 0; i < count; i++) begin
        word = line_mem[ptr];
        ptr++;
        set_pixels(int'(word[27:16]), int'(word[11:0]));
      end

      // start time
      // a triggered line start is set up 1 ns after the falling edge before its edge
      if ((flags & SLOT_TRIGGER) != 0) begin
        realtime target;
        wait (trigger_armed);
        trigger_armed = 1'b0;
        if (trigger_next && trigger_source == FROM_WRITE) wait (write_count > trigger_events);
        if (trigger_next && trigger_source == FROM_RST) wait (rst_count > trigger_events);
        trigger_reference = trigger_source == FROM_WRITE ? write_bit_time : rst_rise_time;
        trigger_phase = trigger_source == FROM_WRITE ? write_phase : rst_phase;
        target = cam_edge_after(trigger_reference, trigger_edge);
        sweep_late = 1'b0;
        if (target - CAM_PERIOD / 2.0 + 1.0 > $realtime) begin
          #(target - CAM_PERIOD / 2.0 + 1.0 - $realtime);
        end else begin
          sweep_late = sweep_armed;
          @(negedge cam_clk);
        end
      end else if ((flags & SLOT_NEXT) != 0) begin
        repeat (after) @(negedge cam_clk);
      end else begin
        while (cam_cycle < next_cycle) @(negedge cam_clk);
      end
      next_cycle = cam_cycle + longint'(LINE_CYCLES);
      cam_slot = slot;
      slot++;
      if ((flags & SLOT_IDLE) != 0) continue;

      // bytes, with idle cycles inside the line when asked
      for (int b = 0; b < nbytes; b++) begin
        if ((flags & SLOT_GAPS) != 0) begin
          cam_random = next_random(cam_random);
          while (cam_random[2:0] == 3'd0) begin
            cam_valid = 1'b0;
            cam_line_start = 1'b0;
            cam_data = 8'h00;
            @(negedge cam_clk);
            cam_random = next_random(cam_random);
          end
        end
        cam_valid = 1'b1;
        cam_line_start = (b == 0);
        cam_data = line_bytes[b];
        @(negedge cam_clk);
      end
      cam_valid = 1'b0;
      cam_line_start = 1'b0;
      cam_data = 8'h00;
    end
    cam_done = 1'b1;
  end

  // descriptor port
  int          ready_mode = 0;
  int          ready_param = 0;
  bit          ready_held = 1'b0;
  logic [31:0] ready_random = 32'h2468_ace1;
  logic [7:0]  partial [0:DESC_BYTES-1];
  int          partial_count = 0;
  logic [79:0] received [0:MAX_RECEIVED-1];
  int          received_epoch [0:MAX_RECEIVED-1];
  int          received_count = 0;
  int          idle_data_errors = 0;
  realtime     desc_active_time = 0.0;

  logic [79:0] abandoned [0:MAX_ABANDON-1];
  int          abandoned_bytes [0:MAX_ABANDON-1];
  int          abandoned_epoch [0:MAX_ABANDON-1];
  int          abandoned_count = 0;

  task automatic abandon_partial();
    logic [79:0] value;
    if (partial_count == 0) return;
    value = '0;
    for (int i = 0; i < partial_count; i++) value[79 - 8 * i -: 8] = partial[i];
    if (abandoned_count < MAX_ABANDON) begin
      abandoned[abandoned_count] = value;
      abandoned_bytes[abandoned_count] = partial_count;
      abandoned_epoch[abandoned_count] = epoch;
      abandoned_count++;
    end
    $display("INFO at %0.3f us: descriptor abandoned after %0d bytes", $realtime / 1000.0, partial_count);
    partial_count = 0;
    desc_begun = 1'b0;
  endtask

  // reset windows of the east port, from the CTRL writes that the bench sends
  // no descriptor may begin once core_reset has surely taken effect, and none may break off from
  // the 32nd bit of the write on
  realtime     desc_hold_from = 1.0e18;
  realtime     desc_hold_until = 1.0e18;
  realtime     core_hold_from = 1.0e18;
  realtime     core_write_bit = 1.0e18;
  realtime     core_hold_until = 1.0e18;
  realtime     desc_release_bit = -1.0;
  realtime     desc_edge_time = 0.0;
  int          desc_release_edges = -1;
  bit          desc_begun = 1'b0;
  bit          core_hold_noted = 1'b1;
  int          hold_errors = 0;

  function automatic bit in_core_hold(input realtime at);
    return at > core_hold_from && at < core_hold_until;
  endfunction

  always @(negedge desc_clk) begin
    if (started && rst_n && !core_hold_noted && $realtime > core_hold_from) begin
      core_hold_noted = 1'b1;
      if (desc_begun) begin
        $display("INFO at %0.3f us: core_reset set with a descriptor in transfer after %0d bytes", $realtime / 1000.0, partial_count);
      end
    end
    if (started && rst_n) begin
      if (desc_valid === 1'b1 && !desc_begun) begin
        desc_begun = 1'b1;
        if (in_core_hold(desc_edge_time)) begin
          fail($sformatf("a descriptor began at desc_clk edge %0.3f us while core_reset was set", desc_edge_time / 1000.0));
        end
      end else if (desc_valid !== 1'b1 && desc_begun) begin
        desc_begun = 1'b0;
        if ($realtime > core_write_bit && $realtime < core_hold_until) begin
          fail($sformatf("descriptor broken off after %0d bytes while core_reset was set", partial_count));
        end
      end
    end
    if (started && rst_n) begin
      if (desc_valid === 1'b1) begin
        desc_active_time = $realtime;
        if (desc_ready) begin
          partial[partial_count] = desc_data;
          partial_count++;
          if (partial_count == DESC_BYTES) begin
            if (received_count < MAX_RECEIVED) begin
              for (int i = 0; i < DESC_BYTES; i++) received[received_count][79 - 8 * i -: 8] = partial[i];
              received_epoch[received_count] = epoch;
              received_count++;
            end else if (received_count == MAX_RECEIVED) begin
              fail($sformatf("more than %0d descriptors received", MAX_RECEIVED));
              received_count++;
            end
            partial_count = 0;
            desc_begun = 1'b0;
          end
        end
      end else if (desc_data !== 8'h00 || desc_valid !== 1'b0) begin
        idle_data_errors++;
        if (idle_data_errors <= 4) begin
          fail($sformatf("desc_data is %h with desc_valid %b, expected 00 with desc_valid 0", desc_data, desc_valid));
        end
      end
    end
  end

  always @(posedge desc_clk) begin
    #1;
    case (ready_mode)
      0: desc_ready = 1'b1;
      1: desc_ready = 1'b0;
      2: begin
        ready_random = next_random(ready_random);
        desc_ready = (ready_random % 100) >= ready_param;
      end
      3: begin
        if (!ready_held && partial_count == ready_param) begin
          desc_ready = 1'b0;
          ready_held = 1'b1;
        end else if (!ready_held) begin
          desc_ready = 1'b1;
        end
      end
      default: desc_ready = 1'b1;
    endcase
  end

  // east port in reset
  always @(posedge desc_clk) begin
    desc_edge_time = $realtime;
    if (desc_release_bit >= 0.0 && $realtime > desc_release_bit) begin
      desc_release_edges++;
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        $display("INFO at %0.3f us: first east transfer at desc_clk edge %0d after the 32nd bit of the write that cleared desc_reset",
                 $realtime / 1000.0, desc_release_edges);
        if (desc_release_edges < 6 || desc_release_edges > 7) begin
          fail($sformatf("first east transfer after desc_reset at desc_clk edge %0d, expected the 6th or 7th",
                         desc_release_edges));
        end
        desc_release_bit = -1.0;
      end else if (desc_release_edges == 64) begin
        $display("INFO at %0.3f us: no east transfer in 64 desc_clk edges after the 32nd bit of the write that cleared desc_reset",
                 $realtime / 1000.0);
        desc_release_bit = -1.0;
      end
    end
  end

  // desc_valid and desc_data are 0 while rst_n is low and while desc_reset holds the port
  always @(negedge clk_core) begin
    if (!rst_n || ($realtime > desc_hold_from && $realtime < desc_hold_until)) begin
      if (desc_valid !== 1'b0 || desc_data !== 8'h00) begin
        hold_errors++;
        if (hold_errors <= 4) fail($sformatf("desc_valid %b and desc_data %h while %s, expected 0 and 00",
                                             desc_valid, desc_data, rst_n ? "desc_reset was set" : "rst_n was low"));
      end
    end
  end

  // a CTRL write changes the reset bits at the 4th clk_core edge after its 32nd bit, or the 5th when
  // the first stage of the write synchronizer resolves late, so the windows start 5 cycles after it
  logic [15:0] ctrl_value = 16'h0031;

  task automatic note_ctrl(input logic [15:0] value, input realtime last_bit);
    realtime taken;
    taken = last_bit + real'(CTRL_TAKEN_CYCLES) * core_period + 2.0;
    if (value[3] && !ctrl_value[3]) begin
      desc_hold_from = taken;
      desc_hold_until = 1.0e18;
    end else if (!value[3] && ctrl_value[3]) begin
      desc_hold_until = last_bit;
      desc_release_bit = last_bit;
      desc_release_edges = 0;
    end
    if (value[2] && !ctrl_value[2]) begin
      core_hold_from = taken;
      core_write_bit = last_bit;
      core_hold_until = 1.0e18;
      core_hold_noted = 1'b0;
    end else if (!value[2] && ctrl_value[2]) begin
      core_hold_until = last_bit;
    end
    ctrl_value = value;
  endtask

  task automatic end_holds(input realtime at);
    if (desc_hold_until > at) desc_hold_until = at;
    if (core_hold_until > at) core_hold_until = at;
    core_hold_noted = 1'b1;
    ctrl_value = 16'h0031;
  endtask

  // forwarded clock
  // desc_clk must never run faster than half the core rate, in reset as well. Its period is
  // checked for exactly two core periods only when rst_n stayed high over the last three rises.
  realtime     desc_rise = -1.0;
  realtime     desc_fall = -1.0;
  bit          desc_reset_seen = 1'b0;
  logic [2:0]  desc_rise_clean = 3'b000;
  int          desc_clock_errors = 0;

  task automatic desc_clock_fail(input string message);
    desc_clock_errors++;
    if (desc_clock_errors <= 4) fail(message);
  endtask

  always @(negedge rst_n) desc_reset_seen = 1'b1;

  always @(posedge desc_clk) begin
    realtime interval;
    interval = $realtime - desc_rise;
    desc_rise_clean = {desc_rise_clean[1:0], rst_n && !desc_reset_seen};
    if (desc_rise >= 0.0 && interval < 2.0 * core_period - 0.5) begin
      desc_clock_fail($sformatf("desc_clk rose %0.2f ns after its last rise with rst_n %b, under two clk_core periods (%0.2f ns)",
                                interval, rst_n, 2.0 * core_period));
    end else if (desc_rise >= 0.0 && desc_rise_clean == 3'b111 && interval > 2.0 * core_period + 0.5) begin
      desc_clock_fail($sformatf("desc_clk rose %0.2f ns after its last rise, expected %0.2f ns", interval, 2.0 * core_period));
    end
    if (desc_fall >= 0.0 && $realtime - desc_fall < core_period - 0.5) begin
      desc_clock_fail($sformatf("desc_clk was low for %0.2f ns with rst_n %b, under one clk_core period (%0.2f ns)",
                                $realtime - desc_fall, rst_n, core_period));
    end
    desc_reset_seen = !rst_n;
    desc_rise = $realtime;
  end

  always @(negedge desc_clk) begin
    if (desc_rise >= 0.0 && $realtime - desc_rise < core_period / 2.0 - 0.5) begin
      desc_clock_fail($sformatf("desc_clk was high for %0.2f ns with rst_n %b, under half a clk_core period",
                                $realtime - desc_rise, rst_n));
    end
    desc_fall = $realtime;
  end

  // SPI frames, mode 0
  task automatic spi_frame(input logic [31:0] frame, input int bits, input bit late, output logic [15:0] value);
    realtime earliest;
    realtime start;
    realtime best;
    real     best_error;
    real     error;
    bit read;
    read = frame[31];
    value = '0;
    earliest = last_cs_rise + 100.0;
    if (last_rst_rise + 100.0 > earliest) earliest = last_rst_rise + 100.0;
    if ($realtime < earliest) #(earliest - $realtime);

    // placed write
    // its 32nd bit comes at the asked offset after a rising cam_clk edge, and of the next 200
    // such times the one nearest the asked clk_core phase is taken
    if (!read && bits >= 32 && align_write) begin
      align_write = 1'b0;
      start = cam_offset_time($realtime + 1.0, align_offset);
      best = start;
      best_error = core_period;
      for (int k = 0; k < 200; k++) begin
        error = wrap(core_phase(start + CAM_PERIOD * k + SPI_LAST_BIT) - align_phase + core_period / 2.0, core_period) - core_period / 2.0;
        if (error < 0.0) error = -error;
        if (error < best_error - 0.001) begin
          best = start + CAM_PERIOD * k;
          best_error = error;
        end
      end
      #(best - $realtime);
    end
    if (!read && bits >= 32) begin
      write_bit_time = $realtime + SPI_LAST_BIT;
      write_phase = core_phase(write_bit_time);
      if (frame[30:24] == REG_CTRL) note_ctrl(frame[15:0], write_bit_time);
      write_count++;
    end
    spi_cs_n = 1'b0;
    for (int n = 0; n < bits; n++) begin
      spi_mosi = n < 32 ? frame[31 - n] : 1'b0;
      #50;
      spi_sclk = 1'b1;
      if (read && n < 32) begin
        if (n >= 16) value[31 - n] = spi_miso;
        else if (spi_miso !== 1'b0) fail($sformatf("spi_miso is %b at bit %0d of a read of %h, expected 0", spi_miso, 31 - n, frame[30:24]));
      end
      if (n == bits - 1 && late) begin
        #5;
        spi_cs_n = 1'b1;
        last_cs_rise = $realtime;
        #45;
        spi_sclk = 1'b0;
      end else begin
        #50;
        spi_sclk = 1'b0;
      end
    end
    spi_mosi = 1'b0;
    if (!late) begin
      #50;
      spi_cs_n = 1'b1;
      last_cs_rise = $realtime;
    end
    if (read && bits == 32) last_read[frame[30:24]] = value;
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [15:0] data, input bit late);
    logic [15:0] unused;
    spi_frame({1'b0, addr, 8'h00, data}, 32, late, unused);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] value);
    spi_frame({1'b1, addr, 24'h000000}, 32, 1'b0, value);
  endtask

  task automatic read32(input logic [6:0] addr, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    spi_read(addr, low);
    spi_read(addr + 7'd1, high);
    value = {high, low};
  endtask

  // expected descriptors and comparison
  logic [79:0] expected [0:MAX_EXPECTED-1];
  int          expected_epoch [0:MAX_EXPECTED-1];
  int          expected_flags [0:MAX_EXPECTED-1];
  int          expected_line [0:MAX_EXPECTED-1];
  int          expected_slack [0:MAX_EXPECTED-1];
  bit          expected_used [0:MAX_EXPECTED-1];
  int          expected_count = 0;
  int          ignore_epoch [0:MAX_IGNORE-1];
  int          ignore_low [0:MAX_IGNORE-1];
  int          ignore_high [0:MAX_IGNORE-1];
  int          ignore_count = 0;
  bit          drop_check = 1'b0;
  int          drop_value = 0;

  function automatic string describe(input logic [79:0] d);
    case (d[79:72])
      8'h01: return $sformatf("OBJECT bottom %0d height %0d columns %0d to %0d pixels %0d",
                              d[71:56], d[55:40], d[39:28], d[27:16], d[15:0]);
      8'h02: return $sformatf("NECK line %0d columns %0d to %0d (%h)", d[71:56], d[55:40], d[23:8], d);
      8'h03: return $sformatf("JOIN line %0d column %0d to line %0d column %0d (%h)",
                              d[71:56], d[55:40], d[39:24], d[23:8], d);
      default: return $sformatf("unknown %h", d);
    endcase
  endfunction

  function automatic int key_line(input logic [79:0] d);
    if (d[79:72] == 8'h03) return int'(d[39:24]);
    return int'(d[71:56]);
  endfunction

  task automatic load_expected();
    expected_count = int'(expect_mem[0]);
    if (expected_count > MAX_EXPECTED) begin
      fail($sformatf("%0d expected descriptors exceed the bench's %0d", expected_count, MAX_EXPECTED));
      expected_count = MAX_EXPECTED;
    end
    for (int i = 0; i < expected_count; i++) begin
      expected_epoch[i] = int'(expect_mem[1 + 4 * i][31:24]);
      expected_flags[i] = int'(expect_mem[1 + 4 * i][23:16]);
      expected[i] = {expect_mem[1 + 4 * i][15:0], expect_mem[2 + 4 * i], expect_mem[3 + 4 * i]};
      expected_line[i] = int'(expect_mem[4 + 4 * i][15:0]);
      expected_slack[i] = int'(expect_mem[4 + 4 * i][31:16]);
      expected_used[i] = 1'b0;
    end
  endtask

  // runs that took label 0 add no pixels, so an object that they touched may
  // count up to the slack fewer pixels than the model, with every other field exact
  function automatic bit agrees(input int e, input logic [79:0] d);
    if (expected[e] == d) return 1'b1;
    if ((expected_flags[e] & FEWER_PIXELS) == 0 || expected[e][79:16] != d[79:16]) return 1'b0;
    return d[15:0] <= expected[e][15:0] && int'(d[15:0]) + expected_slack[e] >= int'(expected[e][15:0]);
  endfunction

  task automatic compare_descriptors();
    int kept;
    int matched;
    int ignored;
    int unexpected;
    int missing;
    int dropped;
    int found;
    bit window;

    matched = 0;
    ignored = 0;
    unexpected = 0;
    missing = 0;
    dropped = 0;
    kept = received_count < MAX_RECEIVED ? received_count : MAX_RECEIVED;
    for (int r = 0; r < kept; r++) begin
      found = -1;
      for (int e = 0; e < expected_count; e++) begin
        if (!expected_used[e] && expected_epoch[e] == received_epoch[r] && agrees(e, received[r])) begin
          if (found < 0 || (expected_flags[found] != 0 && expected_flags[e] == 0)) found = e;
          if (expected_flags[e] == 0) break;
        end
      end
      if (found >= 0) begin
        expected_used[found] = 1'b1;
        matched++;
        continue;
      end
      window = 1'b0;
      for (int w = 0; w < ignore_count; w++) begin
        if (ignore_epoch[w] == received_epoch[r] && key_line(received[r]) >= ignore_low[w]
            && key_line(received[r]) <= ignore_high[w]) window = 1'b1;
      end
      if (window) begin
        ignored++;
        continue;
      end
      unexpected++;
      if (unexpected <= 20) fail($sformatf("unexpected descriptor %s in reset epoch %0d", describe(received[r]), received_epoch[r]));
    end

    for (int e = 0; e < expected_count; e++) begin
      if (expected_used[e]) continue;
      if ((expected_flags[e] & MAY_DROP) != 0) begin
        dropped++;
        continue;
      end
      if ((expected_flags[e] & MAY_MISS) != 0) continue;
      found = -1;
      for (int a = 0; a < abandoned_count; a++) begin
        if (found < 0 && abandoned_bytes[a] > 0 && abandoned_epoch[a] == expected_epoch[e]
            && (expected[e] >> (80 - 8 * abandoned_bytes[a])) == (abandoned[a] >> (80 - 8 * abandoned_bytes[a]))) begin
          found = a;
        end
      end
      if (found >= 0) begin
        abandoned_bytes[found] = 0;
        continue;
      end
      missing++;
      if (missing <= 20) fail($sformatf("missing descriptor %s, queued at line %0d of reset epoch %0d",
                                          describe(expected[e]), expected_line[e], expected_epoch[e]));
    end

    if (drop_check && dropped != drop_value) begin
      fail($sformatf("DESC_DROP reads %0d but %0d descriptors are missing", drop_value, dropped));
    end
    if (unexpected > 20 || missing > 20) begin
      $display("INFO %0d unexpected and %0d missing descriptors in all", unexpected, missing);
    end
    $display("INFO descriptors: %0d received, %0d expected, %0d matched, %0d in ignored lines, %0d dropped",
             received_count, expected_count, matched, ignored, dropped);
  endtask

  // outcome of a swept line start, read from LINES, in which the other lines of the point always count
  // a sweep runs over rising edges in order with one placement, and its outcome may change only
  // once, from dropped to kept
  task automatic report_sweep(input int others, input logic [31:0] lines);
    string reference;
    string outcome;
    bit    kept;
    kept = lines == 32'(others) + 32'd1;
    outcome = kept ? "kept" : "dropped";
    reference = trigger_source == FROM_RST ? "rst_n rose" : "the 32nd bit of the CTRL write";
    if (sweep_key != sweep_last_key || trigger_edge <= sweep_last_edge) sweep_kept_edge = 0;
    sweep_last_key = sweep_key;
    sweep_last_edge = trigger_edge;
    $display("INFO line start at cam_clk edge %0d after %s (%0.2f ns after a cam_clk rise, %0.2f ns after a clk_core rise): %s, LINES %0d",
             trigger_edge, reference, wrap(trigger_reference - CAM_PERIOD / 2.0, CAM_PERIOD), trigger_phase, outcome, lines);
    if (sweep_late) begin
      fail($sformatf("line start for cam_clk edge %0d after %s came too late to be placed", trigger_edge, reference));
    end else if ($isunknown(lines) || (lines != 32'(others) && !kept)) begin
      fail($sformatf("LINES reads %0d after a line start at cam_clk edge %0d after %s, expected %0d or %0d",
                     lines, trigger_edge, reference, others, others + 1));
    end else if (sweep_rule == TAKE_NEVER && kept) begin
      fail($sformatf("line start at cam_clk edge %0d after %s was kept, expected dropped", trigger_edge, reference));
    end else if (sweep_rule == TAKE_ALWAYS && !kept) begin
      fail($sformatf("line start at cam_clk edge %0d after %s was dropped, expected kept", trigger_edge, reference));
    end else if (!kept && sweep_kept_edge != 0) begin
      fail($sformatf("line start at cam_clk edge %0d after %s was dropped, but one at edge %0d of the same sweep was kept",
                     trigger_edge, reference, sweep_kept_edge));
    end
    if (kept && sweep_kept_edge == 0) sweep_kept_edge = trigger_edge;
    sweep_armed = 1'b0;
  endtask

  // control program
  initial begin : control
    int pc;
    int code;
    logic [23:0] arg;
    logic [15:0] value;
    logic [31:0] value32;
    logic [31:0] low;
    logic [31:0] high;
    realtime     rise;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = lw_pkg::LANES == 3 ? "tests/cases" : $sformatf("tests/cases/lanes%0d", lw_pkg::LANES);
    end
    $readmemh({cases_dir, "/", test_name, "_lines.hex"}, line_mem);
    $readmemh({cases_dir, "/", test_name, "_prog.hex"}, prog_mem);
    $readmemh({cases_dir, "/", test_name, "_expect.hex"}, expect_mem);
    load_expected();
    $display("INFO run %s, %0d lanes, clk_core period %0.2f ns, %0d expected descriptors",
             test_name, lw_pkg::LANES, core_period, expected_count);

    fork
      begin
        #(real'(prog_mem[0]) * 1000.0);
        fail($sformatf("watchdog after %0d us", prog_mem[0]));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // chip reset
    // rst_n starts high and falls at time zero, so that a two-state simulator sees the
    // asynchronous resets assert also in domains whose clock does not run in reset
    rst_n = 1'b0;
    #500;
    rst_n = 1'b1;
    last_rst_rise = $realtime;
    rst_rise_time = $realtime;
    rst_phase = core_phase($realtime);
    started = 1'b1;

    pc = 1;
    forever begin
      code = int'(prog_mem[pc][31:24]);
      arg = prog_mem[pc][23:0];
      pc++;
      case (code)
        OP_WAIT_NS: #(real'(arg));
        OP_WAIT_SLOT: wait (cam_slot >= int'(arg));
        OP_SPI_WRITE: spi_write(arg[22:16], arg[15:0], 1'b0);
        OP_SPI_WRITE_LATE: spi_write(arg[22:16], arg[15:0], 1'b1);
        OP_SPI_CHECK: begin
          spi_read(arg[22:16], value);
          if (value !== arg[15:0]) fail($sformatf("register %h reads %h, expected %h", arg[22:16], value, arg[15:0]));
        end
        OP_SPI_RANGE: begin
          low = {16'h0, prog_mem[pc][31:16]};
          high = {16'h0, prog_mem[pc][15:0]};
          pc++;
          spi_read(arg[22:16], value);
          if ($isunknown(value) || value < low[15:0] || value > high[15:0]) begin
            fail($sformatf("register %h reads %0d, expected %0d to %0d", arg[22:16], value, low, high));
          end
        end
        OP_READ32_RANGE: begin
          low = prog_mem[pc];
          high = prog_mem[pc + 1];
          pc += 2;
          read32(arg[22:16], value32);
          if ($isunknown(value32) || value32 < low || value32 > high) begin
            fail($sformatf("register pair %h reads %0d, expected %0d to %0d", arg[22:16], value32, low, high));
          end
        end
        OP_RESET: begin
          rise = cam_offset_time($realtime + real'(arg), rst_offset);
          rst_offset = 5.0;
          rst_n = 1'b0;
          end_holds($realtime);
          rst_rise_time = rise;
          rst_phase = core_phase(rise);
          rst_count++;
          #(real'(arg));
          abandon_partial();
          #(rise - $realtime);
          rst_n = 1'b1;
          last_rst_rise = $realtime;
          epoch++;
        end
        OP_CAM_TRIGGER: begin
          trigger_source = int'(arg[8]);
          trigger_edge = arg[7:0] != 8'd0 ? int'(arg[7:0]) : RST_FIRST_EDGE;
          // bit 9 counts back to an edge before the event, which a write fixes 3.15 us ahead
          if (arg[9]) trigger_edge = 1 - trigger_edge;
          trigger_next = trigger_source == FROM_WRITE;
          trigger_events = write_count;
          trigger_armed = 1'b1;
        end
        OP_CAM_EDGE: begin
          trigger_edge = int'(arg[7:0]);
          trigger_source = int'(arg[8]);
          sweep_rule = int'(arg[10:9]);
          sweep_key = int'({arg[23:12], arg[8]});
          trigger_next = 1'b1;
          trigger_events = trigger_source == FROM_WRITE ? write_count : rst_count;
          if (trigger_source == FROM_WRITE) begin
            align_write = 1'b1;
            align_offset = real'(arg[23:16]) / 10.0;
            align_phase = real'(arg[15:12]) * core_period / 16.0;
          end else begin
            rst_offset = real'(arg[23:16]) / 10.0;
          end
          sweep_armed = 1'b1;
          trigger_armed = 1'b1;
        end
        OP_LINE_CHECK: begin
          read32(REG_LINES_LO, value32);
          report_sweep(int'(arg[7:0]), value32);
        end
        OP_READY: begin
          ready_held = 1'b0;
          ready_param = int'(arg[15:8]);
          ready_mode = int'(arg[3:0]);
        end
        OP_EPOCH: epoch++;
        OP_ABANDON: abandon_partial();
        OP_CHECK_PIN: begin
          #500;
          if (arg[0] == 1'b0 && status !== arg[8]) fail($sformatf("status pin is %b, expected %b", status, arg[8]));
          if (arg[0] == 1'b1 && irq !== arg[8]) fail($sformatf("irq pin is %b, expected %b", irq, arg[8]));
        end
        OP_WAIT_CAM_DONE: wait (cam_done);
        OP_WAIT_DESC_IDLE: begin
          #(real'(arg));
          while ($realtime - desc_active_time < real'(arg)) #100;
        end
        OP_FIGURE: begin
          read32(REG_LINES_LO, low);
          read32(REG_BUSY_LO, high);
          if (low == 0 || $isunknown(low) || $isunknown(high)) fail($sformatf("LINES %0d and BUSY %0d give no figure", low, high));
          else $display("FIGURE line_cycles %0d", high / low);
        end
        OP_IGNORE: begin
          if (ignore_count < MAX_IGNORE) begin
            ignore_epoch[ignore_count] = int'(arg[23:16]);
            ignore_low[ignore_count] = int'(prog_mem[pc][31:16]);
            ignore_high[ignore_count] = int'(prog_mem[pc][15:0]);
            ignore_count++;
          end
          pc++;
        end
        OP_DROP_CHECK: begin
          spi_read(REG_DESC_DROP, value);
          drop_check = 1'b1;
          drop_value = int'(value);
        end
        OP_SPI_BITS: begin
          low = {16'h0, prog_mem[pc][31:16]};
          high = {16'h0, prog_mem[pc][15:0]};
          pc++;
          spi_read(arg[22:16], value);
          if ($isunknown(value) || (value & low[15:0]) != low[15:0] || (value & ~high[15:0]) != 16'h0) begin
            fail($sformatf("register %h reads %h, expected bits %h set and none outside %h", arg[22:16], value, low[15:0], high[15:0]));
          end
        end
        OP_SPI_PARTIAL: begin
          spi_frame(prog_mem[pc], int'(arg), 1'b0, value);
          pc++;
        end
        OP_WAIT_HELD: wait (ready_held);
        OP_SHADOW_CHECK: begin
          low = {last_read[arg[22:16] + 7'd1] + 16'd1, 16'h0000};
          read32(arg[22:16], value32);
          if ($isunknown(value32) || value32 < low) begin
            fail($sformatf("register pair %h reads %0d after a high half of %0d, so that half was not the shadow of the earlier low read",
                           arg[22:16], value32, last_read[arg[22:16] + 7'd1]));
          end
        end
        OP_END: break;
        default: begin
          fail($sformatf("program out of step at word %0d", pc - 1));
          break;
        end
      endcase
    end

    compare_descriptors();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
