module lw_xbar import lw_pkg::*; (
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic [REQUESTERS-1:0]     req_valid,
  output logic [REQUESTERS-1:0]     req_ready,
  input  logic [3*REQUESTERS-1:0]   req_op,         // requester r at [3r+2:3r]
  input  logic [11*REQUESTERS-1:0]  req_label,      // [11r+10:11r]
  input  logic [128*REQUESTERS-1:0] req_payload,    // [128r+127:128r]
  output logic [REQUESTERS-1:0]     rsp_valid,      // combinational from the banks' read registers
  output logic [11*REQUESTERS-1:0]  rsp_label,
  output logic [128*REQUESTERS-1:0] rsp_data,
  output logic [3:0]                bank_valid,     // bank b at the same packing
  output logic [11:0]               bank_op,
  output logic [43:0]               bank_label,
  output logic [511:0]              bank_payload,
  output logic [11:0]               bank_id,
  input  logic [3:0]                bank_ready,
  input  logic [3:0]                bank_rsp_valid,
  input  logic [11:0]               bank_rsp_id,
  input  logic [43:0]               bank_rsp_label,
  input  logic [511:0]              bank_rsp_data,
  output logic                      idle            // no request waiting at any arbiter
);

  // lanes send only run fields, the upper payload bits come from the engine alone
  localparam int RUN_BITS = PAY_LINE + 9;

  logic [REQUESTERS-1:0] request [BANKS];
  logic [REQUESTERS-1:0] grant [BANKS];
  logic [REQUESTERS-1:0] after_last [BANKS];

  // arbitration
  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    logic [REQUESTERS-1:0] preferred;

    for (genvar r = 0; r < REQUESTERS; r++) begin : g_request
      assign request[b][r] = req_valid[r] & (req_label[11 * r +: 2] == b);
    end

    assign preferred = request[b] & after_last[b];

    always_comb begin
      grant[b] = '0;
      for (int r = REQUESTERS - 1; r >= 0; r--) begin
        if (request[b][r]) begin
          grant[b] = REQUESTERS'(1) << r;
        end
      end
      for (int r = REQUESTERS - 1; r >= 0; r--) begin
        if (preferred[r]) begin
          grant[b] = REQUESTERS'(1) << r;
        end
      end
      if (!bank_ready[b]) begin
        grant[b] = '0;
      end
    end

    // priority passes to the requesters after the one just granted
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        after_last[b] <= '1;
      end else if (|grant[b]) begin
        for (int r = 0; r < REQUESTERS; r++) begin
          after_last[b][r] <= |(grant[b] & ((REQUESTERS'(1) << r) - REQUESTERS'(1)));
        end
      end
    end
  end

  always_comb begin
    req_ready = '0;
    for (int b = 0; b < BANKS; b++) begin
      req_ready = req_ready | grant[b];
    end
  end

  // request select
  always_comb begin
    bank_valid = '0;
    bank_op = '0;
    bank_label = '0;
    bank_payload = '0;
    bank_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = |grant[b];
      for (int r = 0; r < REQUESTERS; r++) begin
        if (grant[b][r]) begin
          bank_op[3 * b +: 3] = bank_op[3 * b +: 3] | req_op[3 * r +: 3];
          bank_label[11 * b +: 11] = bank_label[11 * b +: 11] | req_label[11 * r +: 11];
          bank_payload[128 * b +: RUN_BITS] = bank_payload[128 * b +: RUN_BITS] | req_payload[128 * r +: RUN_BITS];
          bank_id[3 * b +: 3] = bank_id[3 * b +: 3] | 3'(r);
        end
      end
      if (grant[b][ENGINE_ID]) begin
        bank_payload[128 * b + RUN_BITS +: 128 - RUN_BITS] = req_payload[128 * ENGINE_ID + RUN_BITS +: 128 - RUN_BITS];
      end
    end
  end

  // response return, bank read registers are 0 while not valid
  always_comb begin
    rsp_valid = '0;
    rsp_label = '0;
    rsp_data = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_rsp_id[3 * b +: 3] == 3'(r)) begin
          rsp_valid[r] = rsp_valid[r] | bank_rsp_valid[b];
          rsp_label[11 * r +: 11] = rsp_label[11 * r +: 11] | bank_rsp_label[11 * b +: 11];
          rsp_data[128 * r +: 128] = rsp_data[128 * r +: 128] | bank_rsp_data[128 * b +: 128];
        end
      end
    end
  end

  assign idle = ~|req_valid;

  // uncontended read latency, at most 5 cycles from grant to response
  logic [REQUESTERS-1:0] read_grant;
  logic [REQUESTERS-1:0] waiting;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_latency
    assign read_grant[r] = req_valid[r] & req_ready[r] & (req_op[3 * r +: 3] == OP_READ);
    assign waiting[r] = req_valid[r] & ~req_ready[r];

    // disable iff samples rst_n, which lint reports as a synchronous use of the reset
    // verilator lint_off SYNCASYNCNET
    read_latency: assert property (@(posedge clk_core) disable iff (!rst_n)
      !($past(read_grant[r], 5) && !$past(waiting[r], 6))
      || rsp_valid[r] || $past(rsp_valid[r], 1) || $past(rsp_valid[r], 2)
      || $past(rsp_valid[r], 3) || $past(rsp_valid[r], 4));
    // verilator lint_on SYNCASYNCNET
  end

endmodule
