module lw_lane_rules (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         row_held,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [2:0]   req_op,
  input  logic [10:0]  req_label,
  input  logic [127:0] req_payload,
  input  logic         rsp_valid,
  output int           failures
);

  localparam logic [2:0] OP_READ = 3'd1;
  localparam int REPORTS = 4;

  bit reset_seen = 1'b0;
  bit held_before = 1'b0;
  int outstanding = 0;
  int held_requests = 0;
  int held_reads = 0;
  int idle_fields = 0;
  int changed_requests = 0;
  bit waiting = 1'b0;
  logic [2:0] waiting_op = '0;
  logic [10:0] waiting_label = '0;
  logic [127:0] waiting_payload = '0;

  initial failures = 0;

  task automatic report(inout int count, input string message);
    count++;
    failures++;
    if (count <= REPORTS) $display("FAIL at %0.3f us: lane rule: %s", $realtime / 1000.0, message);
  endtask

  // judge nothing before the lane's reset has acted
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      held_before = 1'b0;
      outstanding = 0;
      waiting = 1'b0;
    end else if (reset_seen) begin
      // a held lane offers no bank request
      if (row_held && req_valid) begin
        report(held_requests, $sformatf("req_valid is 1 while row_held is 1, op %0d label %h",
                                        req_op, req_label));
      end

      // reads granted up to the edge that raised row_held have all been answered
      if (row_held && !held_before && outstanding != 0) begin
        report(held_reads, $sformatf("row_held rose with %0d read outstanding", outstanding));
      end

      // request fields are 0 while no request is offered
      if (!req_valid && (req_op != '0 || req_label != '0 || req_payload != '0)) begin
        report(idle_fields, $sformatf("req_op %0d, req_label %h, req_payload %h with req_valid 0, expected 0",
                                      req_op, req_label, req_payload));
      end

      // a request not granted is offered again unchanged, since inits and
      // accumulates are posted and one replaced before its grant is lost
      if (waiting && (!req_valid || req_op != waiting_op || req_label != waiting_label
                      || req_payload != waiting_payload)) begin
        report(changed_requests, $sformatf("request op %0d label %h was not granted and became req_valid %b, op %0d, label %h",
                                           waiting_op, waiting_label, req_valid, req_op, req_label));
      end
      waiting = req_valid && !req_ready;
      waiting_op = req_op;
      waiting_label = req_label;
      waiting_payload = req_payload;

      if (req_valid && req_ready && req_op == OP_READ) outstanding++;
      if (rsp_valid) outstanding--;
      held_before = row_held;
    end
  end

endmodule
