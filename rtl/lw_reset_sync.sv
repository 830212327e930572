module lw_reset_sync (input logic clk, input logic rst_async_n, input logic test_mode,
  input logic test_rst_n, output logic rst_sync_n);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // bypass in test mode so the reset is controllable during scan
  assign rst_sync_n = test_mode ? test_rst_n : stage[1];

endmodule
