// Memory clearing sequencer

module init_seq (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_busy,
  output logic [6:0] init_addr,
  output logic       core_ready
);

  // step through every word once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_addr  <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      init_addr <= init_addr + 7'd1;
      if (init_addr == 7'd127) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Derive busy from the ready flop instead of a second, complementary
  // register. core_ready crosses to the APB clock, so it stays the flop.
  assign init_busy = !core_ready;

endmodule
