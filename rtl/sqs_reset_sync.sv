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

  // Bypass in test mode. In test mode a low async_rst_n has already cleared
  // second, so this OR gives the same value as a multiplexer. Written as a
  // multiplexer, synthesis kept a consensus term (second & async_rst_n) that
  // still leads from async_rst_n to the output in functional mode, where
  // test_mode is held low; the AND below leaves no such term.
  assign sync_rst_n = second | (test_mode & async_rst_n);

endmodule
