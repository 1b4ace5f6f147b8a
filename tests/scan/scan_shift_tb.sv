// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;

  logic clk = 1'b1;
  logic pclk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift clocks, 10 ns on both domains
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  sqs dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .db_valid    (1'b0),
    .db_ready    (),
    .db_data     (32'd0),
    .cpl_valid   (1'b0),
    .cpl_ready   (),
    .cpl_data    (32'd0),
    .gnt_valid   (),
    .gnt_ready   (1'b0),
    .gnt_data    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int segment = 1200;
  int cycles;

  // A walking one, then alternating bits, then zeros that flush both out. Each segment is longer than any chain.
  function automatic logic pattern(int cycle);
    if (cycle < segment) return cycle == 0;
    if (cycle < 2 * segment) return cycle[0];
    return 1'b0;
  endfunction

  logic [CHAINS-1:0] observed [];
  int expected_length [CHAINS];
  int expected_inverting [CHAINS];
  int scan_flops = -1;
  int chained_flops = -1;
  int shifted_flops = 0;
  int passed = 0;
  int failed = 0;

  initial begin
    // chain lengths and polarities from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) expected_length[chain] = -1;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), expected_inverting[chain])) begin
        expected_inverting[chain] = -1;
      end
    end
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("chained_flops=%d", chained_flops));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] + 100 > segment) segment = expected_length[chain] + 100;
    end
    cycles = 3 * segment;
    observed = new[cycles];

    // shift: drive on the falling edge, sample the outputs before the new bit goes in
    $display("shifting %0d cycles with scan_en and test_mode high", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = {CHAINS{pattern(cycle)}};
      if (cycle % 600 == 0) $display("cycle %0d", cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) check_chain(chain);

    // every scan flop of the netlist on a chain that shifts
    if (scan_flops > 0 && chained_flops == scan_flops && shifted_flops == scan_flops) begin
      $display("coverage: %0d of %0d scan flops shift, PASS", shifted_flops, scan_flops);
      passed++;
    end else begin
      $display("coverage: %0d of %0d scan flops traced, %0d shift, FAIL", chained_flops, scan_flops, shifted_flops);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "scan shift failed");
    $finish;
  end

  // The walking one shows the chain's delay and polarity, and every later bit must follow it.
  task automatic check_chain(int chain);
    int ones = 0;
    int zeros = 0;
    int delay = -1;
    int mismatches = 0;
    int first_mismatch = -1;
    logic inverted;
    string verdict;

    for (int cycle = 0; cycle < segment; cycle++) begin
      if (observed[cycle][chain] === 1'b1) ones++;
      if (observed[cycle][chain] === 1'b0) zeros++;
    end

    // the single bit of minority value is the walking one
    inverted = zeros < ones;
    for (int cycle = 0; cycle < segment; cycle++) begin
      if (observed[cycle][chain] === !inverted) begin
        delay = (delay == -1) ? cycle : -2;
      end
    end

    if (delay >= 0) begin
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (observed[cycle][chain] !== (pattern(cycle - delay) ^ inverted)) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = cycle;
        end
      end
    end

    if (delay < 0) begin
      verdict = "FAIL, no walking one seen";
    end else if (mismatches > 0) begin
      verdict = $sformatf("FAIL, %0d bits wrong from cycle %0d", mismatches, first_mismatch);
    end else if (expected_length[chain] < 0) begin
      verdict = "FAIL, the trace found no complete chain";
    end else if (delay != expected_length[chain]) begin
      verdict = $sformatf("FAIL, expected %0d flops", expected_length[chain]);
    end else if (inverted !== expected_inverting[chain][0]) begin
      verdict = "FAIL, wrong polarity";
    end else begin
      verdict = "PASS";
    end

    if (delay < 0) $display("chain %0d: %s", chain, verdict);
    else $display("chain %0d: length %0d, %s, %s", chain, delay, inverted ? "inverting" : "non-inverting", verdict);
    if (verdict == "PASS") begin
      passed++;
      shifted_flops += delay;
    end else begin
      failed++;
    end
  endtask

endmodule
