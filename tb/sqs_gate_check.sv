// Clock gate check

module sqs_gate_check (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  // Keep the enable of the low phase, which the cell latches. The flops that drive it change at the rising edge,
  // and in a gate-level model they may do so before this check runs, so an edge passes if either value is high.
  logic enable_low;

  always @(negedge CLK) enable_low = ENA;

  // Judge each gated edge. The test enable is the bench's scan_en and not the cell's SE pin, because a fault on that
  // pin is what the check must see.
  always @(posedge GCLK) begin
    if (enable_low === 1'b0 && ENA === 1'b0 && sqs_tb.scan_en === 1'b0)
      sqs_tb.gate_fault($sformatf("%m: gated clock rose with its enable and scan_en low"));
  end

endmodule

// Every clock gate of the block is this kit cell, in the RTL and in the netlists alike.
bind ICGx1_ASAP7_75t_L sqs_gate_check u_gate_check (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));
