module lw_lane_checks (
  input logic         clk_core,
  input logic         rst_n,
  input logic         row_held,
  input logic         req_valid,
  input logic [2:0]   req_op,
  input logic [10:0]  req_label,
  input logic [127:0] req_payload
);

  bit reset_seen = 1'b0;
  int held_requests = 0;
  int idle_fields = 0;

  // judge nothing before the lane's reset has acted, since gate runs start
  // every flip-flop at a random value
  always @(negedge clk_core) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      // a held lane offers no bank request
      if (row_held && req_valid) begin
        held_requests++;
        if (held_requests <= 4) begin
          ludwigite_tb.fail($sformatf("%m: req_valid is 1 while row_held is 1, op %0d label %0d",
                                      req_op, req_label));
        end
      end

      // request fields are 0 while no request is offered
      if (!req_valid && (req_op != '0 || req_label != '0 || req_payload != '0)) begin
        idle_fields++;
        if (idle_fields <= 4) begin
          ludwigite_tb.fail($sformatf("%m: req_op %0d, req_label %h, req_payload %h with req_valid 0, expected 0",
                                      req_op, req_label, req_payload));
        end
      end
    end
  end

endmodule

bind lw_lane lw_lane_checks u_checks (
  .clk_core    (clk_core),
  .rst_n       (rst_n),
  .row_held    (row_held),
  .req_valid   (req_valid),
  .req_op      (req_op),
  .req_label   (req_label),
  .req_payload (req_payload)
);
