// Clock gate check

module sqs_gate_check (
  input logic ENA,
  input logic GCLK
);

  // Judge each gated edge by the enable it was latched with. The flops that drive the enable update only after
  // the edge, so the enable still holds its latched value here. The test enable is the bench's scan_en and not the
  // cell's SE pin, because a fault on that pin is what the check must see.
  always @(posedge GCLK) begin
    if (ENA === 1'b0 && sqs_tb.scan_en === 1'b0)
      sqs_tb.gate_fault($sformatf("%m: gated clock rose with its enable and scan_en low"));
  end

endmodule

// Every clock gate of the block is this kit cell, in the RTL and in the netlists alike.
bind ICGx1_ASAP7_75t_L sqs_gate_check u_gate_check (.ENA(ENA), .GCLK(GCLK));
