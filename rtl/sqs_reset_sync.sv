// Reset synchronizer

module sqs_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first;
  logic second;

  // The asynchronous clear is deliberate here: the reset must reach the
  // flops without a clock, and only its release is synchronized.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // bypass in test mode
  assign sync_rst_n = test_mode ? async_rst_n : second;

endmodule
