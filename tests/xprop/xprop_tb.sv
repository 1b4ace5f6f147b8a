// Unknown-value testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS = 1.111;
  localparam real PCLK_NS = 10.0;
  localparam real CORE_RESET_NS = 32 * CLK_NS > 4 * PCLK_NS ? 32 * CLK_NS : 4 * PCLK_NS;
  localparam real APB_RESET_NS = 4 * PCLK_NS;
  localparam int CHECK_CYCLES = 600;
  localparam int INIT_LIMIT = 300;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        db_valid = 1'b0;
  logic        db_ready;
  logic [31:0] db_data = '0;
  logic        cpl_valid = 1'b0;
  logic        cpl_ready;
  logic [31:0] cpl_data = '0;
  logic        gnt_valid;
  logic        gnt_ready = 1'b1;
  logic [31:0] gnt_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  // core clock 1.111 ns, APB clock 10 ns
  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  sqs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .db_valid    (db_valid),
    .db_ready    (db_ready),
    .db_data     (db_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .gnt_valid   (gnt_valid),
    .gnt_ready   (gnt_ready),
    .gnt_data    (gnt_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // unknown samples and samples taken, one entry a checked output
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"db_ready", "cpl_ready", "gnt_valid", "gnt_data", "apb_pready", "apb_pslverr",
                             "apb_prdata"};
  int unknown [OUTPUTS] = '{default: 0};
  int samples [OUTPUTS] = '{default: 0};
  int first_unknown [OUTPUTS] = '{default: -1};
  bit checking = 1'b0;
  int core_cycle = 0;

  task automatic sample(int index, logic [31:0] value, bit qualified);
    if (!qualified) return;
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_unknown[index] < 0) first_unknown[index] = core_cycle;
    end
  endtask

  // check the core outputs every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      core_cycle++;
      sample(0, db_ready, 1'b1);
      sample(1, cpl_ready, 1'b1);
      sample(2, gnt_valid, 1'b1);
      sample(3, gnt_data, gnt_valid === 1'b1);
    end
  end

  // check the APB outputs every pclk cycle
  always @(negedge pclk) begin
    if (checking) begin
      sample(4, apb_pready, 1'b1);
      sample(5, apb_pslverr, 1'b1);
      sample(6, apb_prdata, apb_pready === 1'b1);
    end
  end

  // Force the core-ready flag unknown for a few cycles after initialization, to show that the check sees it.
`ifdef FORCE_X
  initial begin
    wait (db_ready === 1'b1);
    repeat (20) @(posedge clk);
    $display("forcing core_ready unknown for 4 cycles");
    force dut.core_ready = 1'bx;
    repeat (4) @(posedge clk);
    release dut.core_ready;
  end
`endif

  // Hold both resets low from time zero for their minimum lengths. The core reset is bound by its four pclk
  // cycles, not by its 32 clk cycles.
  initial begin
    fork
      #(APB_RESET_NS) presetn = 1'b1;
      #(CORE_RESET_NS) rst_n = 1'b1;
    join
    $display("rst_n low for %0.1f ns, presetn low for %0.1f ns", CORE_RESET_NS, APB_RESET_NS);
    checking = 1'b1;
  end

  // doorbells, with a completion for every grant
  int doorbells = 0;
  int grants = 0;
  int completions = 0;
  logic [31:0] granted [$];

  initial begin
    wait (checking);
    for (int cycle = 0; cycle < INIT_LIMIT && db_ready !== 1'b1; cycle++) @(posedge clk);
    $display("db_ready high after %0d cycles", core_cycle);
    for (int queue = 0; queue < 8; queue++) begin
      db_data <= {17'd0, 3'(queue % 2), 12'(queue * 3 + 1)};
      db_valid <= 1'b1;
      do @(posedge clk); while (db_ready !== 1'b1);
      doorbells++;
    end
    db_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (checking && gnt_valid === 1'b1 && gnt_ready === 1'b1) begin
      granted.push_back(gnt_data);
      grants++;
    end
  end

  initial begin
    logic [31:0] grant;
    wait (checking);
    forever begin
      @(posedge clk);
      if (granted.size() > 0) begin
        grant = granted.pop_front();
        cpl_data <= {3'b001, 16'd64, grant[11:0]};
        cpl_valid <= 1'b1;
        do @(posedge clk); while (cpl_ready !== 1'b1);
        cpl_valid <= 1'b0;
        completions++;
      end
    end
  end

  // APB reads of ID and STATUS, the first while the core is still initializing
  int reads = 0;

  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    $display("APB read of 0x%03h: data 0x%08h, error %b", address, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    reads++;
  endtask

  initial begin
    wait (checking);
    apb_read(12'h000);
    wait (db_ready === 1'b1);
    apb_read(12'h000);
    apb_read(12'h004);
  end

  // verdicts
  int passed = 0;
  int failed = 0;

  initial begin
    wait (checking);
    wait (core_cycle == CHECK_CYCLES);
    $display("%0d doorbells, %0d grants, %0d completions, %0d APB reads in %0d cycles", doorbells, grants,
             completions, reads, CHECK_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("%s: FAIL, never sampled", names[index]);
        failed++;
      end else if (unknown[index] > 0) begin
        $display("%s: FAIL, unknown in %0d of %0d samples, first at cycle %0d", names[index], unknown[index],
                 samples[index], first_unknown[index]);
        failed++;
      end else begin
        $display("%s: PASS, %0d samples", names[index], samples[index]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "unknown values at the outputs");
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $fatal(1, "no verdict after 20 us");
  end

endmodule
