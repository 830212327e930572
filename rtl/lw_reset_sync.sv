module lw_reset_sync (input logic clk, input logic rst_async_n, input logic test_mode,
  input logic test_rst_n, output logic rst_sync_n);

  logic [1:0] stage;
  logic       stage_rst_n;

  // In test mode the stages are reset from the pad only, because the soft
  // reset bits that also clear them in func are scan flip-flops and would
  // clear them in mid-shift.
  assign stage_rst_n = test_mode ? test_rst_n : rst_async_n;

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // bypass in test mode so the reset is controllable during scan
  assign rst_sync_n = test_mode ? test_rst_n : stage[1];

endmodule
