// Eulytite-SQS directed cases

`timescale 1ns/1ps

module sqs_cases_tb;

  // sizes and limits
  localparam int QUEUES = 4096;
  localparam int INIT_LIMIT = 140;
  localparam int APB_TIMEOUT = 400;

  // register map
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_QUANTUM = 12'h010;
  localparam logic [11:0] REG_RATE_SLOT = 12'h014;
  localparam logic [11:0] REG_RATE_INTERVAL = 12'h018;
  localparam logic [11:0] REG_QUEUE_SEL = 12'h020;
  localparam logic [11:0] REG_QUEUE_CFG = 12'h024;
  localparam logic [11:0] REG_DB_DROPPED = 12'h040;
  localparam logic [11:0] REG_CPL_DROPPED = 12'h044;
  localparam logic [11:0] REG_CPL_STALE = 12'h048;
  localparam logic [11:0] REG_CPL_OVERRUN = 12'h04C;
  localparam logic [11:0] REG_GRANTS = 12'h050;

  localparam logic [31:0] RATE_SLOT_RESET = 32'h0000_0040;
  localparam logic [31:0] RATE_INTERVAL_RESET = 32'h0100_2001;
  localparam logic [31:0] QUANTUM_RESET = 32'h2010_0804;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        db_valid = 1'b0;
  logic [31:0] db_data = '0;
  wire         db_ready;
  logic        cpl_valid = 1'b0;
  logic [31:0] cpl_data = '0;
  wire         cpl_ready;
  wire         gnt_valid;
  wire  [31:0] gnt_data;
  logic        gnt_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  sqs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .db_valid    (db_valid),
    .db_data     (db_data),
    .db_ready    (db_ready),
    .cpl_valid   (cpl_valid),
    .cpl_data    (cpl_data),
    .cpl_ready   (cpl_ready),
    .gnt_valid   (gnt_valid),
    .gnt_data    (gnt_data),
    .gnt_ready   (gnt_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------
  // clocks

  real    clk_period;
  bit     clocks_on = 1'b0;

  initial begin
    int high_ps;
    int low_ps;
    wait (clocks_on);
    high_ps = $rtoi(clk_period * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(clk_period * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps * 0.001) clk = 1'b1;
      #(low_ps * 0.001) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #3.37;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // reporting

  int     errors;
  int     case_errors;
  longint cycle;
  longint max_cycles;
  bit     trace;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic int bank_of(int q);
    return int'(q[11:9] ^ q[8:6] ^ q[5:3] ^ q[2:0]);
  endfunction

  // ------------------------------------------------------------------
  // host and transmit engine model

  typedef struct packed {
    logic [15:0] size;
    logic        fence;
    logic        order;
  } wqe_t;

  typedef struct packed {
    longint      due;
    logic [31:0] data;
  } completion_t;

  // WQEs posted and not yet sent, and the size of the endless backlog behind them (0 for none)
  wqe_t        wqes [QUEUES][$];
  int          backlog_size [QUEUES];

  // completions in grant order for each queue, and the queues that have any
  completion_t pending [QUEUES][$];
  int          pending_queues [$];
  int          tx_latency [QUEUES];
  int          tx_spread [QUEUES];
  bit          tx_hold [QUEUES];

  // what the bench saw on the links
  int          queue_class [QUEUES];
  bit          rung [QUEUES];
  int          outstanding [QUEUES];
  bit          blocked [QUEUES];
  int          fence_events [QUEUES];
  int          fence_grants [QUEUES];
  int          order_events [QUEUES];
  int          order_grants [QUEUES];
  int          grant_count [QUEUES];
  longint      last_grant [QUEUES];
  int          class_grants [8];
  longint      grants_total;
  longint      last_grant_cycle;
  longint      cpl_total;
  longint      db_total;
  longint      cpl_late_worst;
  longint      cpl_zero_bytes;
  int          touched [$];

  logic [31:0] db_fifo [$];
  logic [31:0] db_current;
  completion_t cpl_current;
  bit          gnt_pending;
  logic [31:0] gnt_held;
  bit          core_up;

  function automatic void touch(int q);
    foreach (touched[i]) if (touched[i] == q) return;
    touched.push_back(q);
  endfunction

  // Post WQEs and ring once for them. A flagged doorbell marks its last WQE.
  function automatic void ring(int q, int queue_class_rung, int count, int size, bit fence = 0, bit order = 0);
    wqe_t entry;
    for (int i = 0; i < count; i++) begin
      entry.size = 16'(size);
      entry.fence = fence && (i == count - 1);
      entry.order = order && (i == count - 1);
      wqes[q].push_back(entry);
    end
    touch(q);
    db_fifo.push_back({15'd0, order, fence, 3'(queue_class_rung), 12'(q)});
  endfunction

  // Post WQEs without a doorbell, as a host does before it rings once for several.
  function automatic void post(int q, int count, int size, bit fence = 0, bit order = 0);
    wqe_t entry;
    for (int i = 0; i < count; i++) begin
      entry.size = 16'(size);
      entry.fence = fence && (i == count - 1);
      entry.order = order && (i == count - 1);
      wqes[q].push_back(entry);
    end
  endfunction

  function automatic void start_backlog(int q, int queue_class_rung, int size, int latency);
    backlog_size[q] = size;
    tx_latency[q] = latency;
    ring(q, queue_class_rung, 1, size);
  endfunction

  // Send the queue's WQEs in order up to the budget, each flag opening its first WQE once, and queue one
  // completion for the grant.
  function automatic void on_grant_move(logic [31:0] grant);
    int q;
    int limit;
    int sent;
    bit fence;
    bit order;
    bit fence_exists;
    bit order_exists;
    bit fence_used;
    bit order_used;
    bit stop_fence;
    bit stop_order;
    bit empty;
    bit fence_clear;
    bit fence_unreached;
    bit order_unreached;
    completion_t entry;
    wqe_t next;

    q = int'(grant[11:0]);
    fence = grant[21];
    order = grant[22];
    limit = 64 * int'(grant[20:15]);
    fence_exists = 1'b0;
    order_exists = 1'b0;
    foreach (wqes[q][i]) begin
      fence_exists |= wqes[q][i].fence;
      order_exists |= wqes[q][i].order;
    end

    sent = 0;
    fence_used = 1'b0;
    order_used = 1'b0;
    stop_fence = 1'b0;
    stop_order = 1'b0;
    while (sent < limit) begin
      if (wqes[q].size() == 0) begin
        if (backlog_size[q] == 0) break;
        next.size = 16'(backlog_size[q]);
        next.fence = 1'b0;
        next.order = 1'b0;
        wqes[q].push_back(next);
      end
      next = wqes[q][0];
      if (next.fence) begin
        if (!fence || fence_used) begin
          stop_fence = 1'b1;
          break;
        end
        fence_used = 1'b1;
      end
      if (next.order) begin
        if (!order || order_used) begin
          stop_order = 1'b1;
          break;
        end
        order_used = 1'b1;
      end
      sent += int'(next.size);
      void'(wqes[q].pop_front());
    end

    fence_clear = fence && (fence_used || !fence_exists);
    fence_unreached = stop_fence || (fence && !fence_used && fence_exists);
    order_unreached = stop_order || (order && !order_used && order_exists);
    empty = (wqes[q].size() == 0) && (backlog_size[q] == 0);
    if (sent > 65535) sent = 65535;

    outstanding[q]++;
    if (fence) blocked[q] = 1'b1;
    entry.due = cycle + tx_latency[q];
    if (tx_spread[q] > 0) entry.due += random_below(tx_spread[q] + 1);
    if (pending[q].size() > 0 && pending[q][$].due > entry.due) entry.due = pending[q][$].due;
    entry.data = {order_unreached, fence_unreached, fence_clear, empty, sent[15:0], q[11:0]};
    if (pending[q].size() == 0) pending_queues.push_back(q);
    pending[q].push_back(entry);
  endfunction

  function automatic void on_completion_move(logic [31:0] word);
    int q;
    q = int'(word[11:0]);
    cpl_total++;
    if (word[27:12] == '0) cpl_zero_bytes++;
    outstanding[q]--;
    if (word[29] || word[30]) blocked[q] = 1'b0;
    if (word[30]) fence_events[q]++;
    if (word[31]) order_events[q]++;
    if (trace) note($sformatf("completion %08h", word));
  endfunction

  function automatic void on_doorbell_move(logic [31:0] word);
    int q;
    q = int'(word[11:0]);
    db_total++;
    rung[q] = 1'b1;
    queue_class[q] = int'(word[14:12]);
    if (word[15]) fence_events[q]++;
    if (word[16]) order_events[q]++;
    if (flag_waiting && q == flag_queue) begin
      flag_moved = cycle;
      flag_armed = 1'b1;
      flag_waiting = 1'b0;
    end
    if (trace) note($sformatf("doorbell %08h", word));
  endfunction

  // ------------------------------------------------------------------
  // per-case hooks on every grant presented

  // spacing of the grants of watched queues
  bit     spacing_watch [QUEUES];
  longint spacing_worst [QUEUES];
  int     spacing_limit;

  // shortest spacing of the grants of queues with a floor
  bit     floor_watch [QUEUES];
  longint floor_closest [QUEUES];
  int     floor_limit;

  // flag windows after a doorbell with order or fence
  int     flag_queue;
  bit     flag_is_fence;
  longint flag_moved;
  bit     flag_waiting;
  bit     flag_armed;
  bit     flag_carried;
  longint flag_delay;
  longint flag_unflagged_last;
  int     flag_window;

  // grants of one queue set, and the longest stretch of the link without a grant
  bit     set_watch;
  bit     set_member [QUEUES];
  int     set_budget;
  bit     gap_watch;
  longint gap_last;
  longint gap_longest;

  // grants of one class in the order presented
  bit     order_watch;
  int     order_class;
  int     order_list [$];

  function automatic void on_grant_present(logic [31:0] grant);
    int q;
    q = int'(grant[11:0]);
    grants_total++;
    if (order_watch && int'(grant[14:12]) == order_class) order_list.push_back(q);
    grant_count[q]++;
    class_grants[grant[14:12]]++;
    if (trace) note($sformatf("grant %08h", grant));

    // fields and rules that hold in every case
    if (grant[31:23] != '0) fail($sformatf("grant %08h has reserved bits set", grant));
    if (grant[20:15] == '0) fail($sformatf("grant %08h has a budget of 0", grant));
    if (!rung[q]) fail($sformatf("grant %08h for a queue never rung", grant));
    else if (int'(grant[14:12]) != queue_class[q])
      fail($sformatf("grant %08h in class %0d, the queue was rung in class %0d", grant, grant[14:12], queue_class[q]));
    if (blocked[q]) fail($sformatf("grant %08h while a fenced grant of the queue has not been cleared", grant));
    if (grant[21]) begin
      if (fence_grants[q] >= fence_events[q]) fail($sformatf("grant %08h carries a fence that no event set", grant));
      fence_grants[q]++;
    end
    if (grant[22]) begin
      if (order_grants[q] >= order_events[q]) fail($sformatf("grant %08h carries an order that no event set", grant));
      order_grants[q]++;
    end

    if (spacing_watch[q] && last_grant[q] > 0 && cycle - last_grant[q] > spacing_worst[q]) begin
      spacing_worst[q] = cycle - last_grant[q];
      if (spacing_worst[q] > spacing_limit)
        fail($sformatf("queue %0d granted %0d cycles after its previous grant, at most %0d allowed", q,
                       spacing_worst[q], spacing_limit));
    end
    if (floor_watch[q] && last_grant[q] > 0) begin
      if (floor_closest[q] == 0 || cycle - last_grant[q] < floor_closest[q]) floor_closest[q] = cycle - last_grant[q];
      if (cycle - last_grant[q] < floor_limit)
        fail($sformatf("queue %0d granted %0d cycles after its previous grant, at least %0d needed", q,
                       cycle - last_grant[q], floor_limit));
    end
    last_grant[q] = cycle;

    if (set_watch) begin
      if (!set_member[q]) fail($sformatf("grant %08h for a queue outside the set", grant));
      if (int'(grant[20:15]) != set_budget)
        fail($sformatf("grant %08h with a budget of %0d units, %0d expected", grant, grant[20:15], set_budget));
    end
    if (gap_watch) begin
      if (cycle - gap_last - 1 > gap_longest) gap_longest = cycle - gap_last - 1;
      gap_last = cycle;
    end

    if (flag_armed && q == flag_queue) begin
      if (grant[flag_is_fence ? 21 : 22]) begin
        flag_carried = 1'b1;
        flag_armed = 1'b0;
        flag_delay = cycle - flag_moved;
      end else begin
        flag_unflagged_last = cycle - flag_moved;
        if (cycle - flag_moved > flag_window)
          fail($sformatf("grant %08h without %s %0d cycles after the doorbell that set it, window %0d", grant,
                         flag_is_fence ? "fence" : "order", cycle - flag_moved, flag_window));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // drivers and monitor

  function automatic void drive_doorbell();
    if (!db_valid || db_ready) begin
      if (db_fifo.size() > 0) begin
        db_current = db_fifo.pop_front();
        db_valid <= 1'b1;
        db_data <= db_current;
      end else begin
        db_valid <= 1'b0;
      end
    end
  endfunction

  // Offer the completion that has been due longest among the first ones of each queue.
  function automatic void drive_completion();
    int pick;
    int q;
    if (!cpl_valid || cpl_ready) begin
      pick = -1;
      foreach (pending_queues[i]) begin
        q = pending_queues[i];
        if (tx_hold[q] || pending[q][0].due > cycle) continue;
        if (pick < 0 || pending[q][0].due < pending[pending_queues[pick]][0].due) pick = i;
      end
      if (pick >= 0) begin
        q = pending_queues[pick];
        cpl_current = pending[q].pop_front();
        if (pending[q].size() == 0) pending_queues.delete(pick);
        cpl_valid <= 1'b1;
        cpl_data <= cpl_current.data;
      end else begin
        cpl_valid <= 1'b0;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b1 && !core_up && db_ready === 1'b1 && cpl_ready === 1'b1) core_up = 1'b1;

    // grants: judge when first presented, then hold until taken
    if (core_up && gnt_valid === 1'b1) begin
      if (!gnt_pending) on_grant_present(gnt_data);
      else if (gnt_data !== gnt_held) fail($sformatf("grant changed from %08h to %08h before it moved", gnt_held, gnt_data));
      last_grant_cycle = cycle;
      if (gnt_ready) begin
        on_grant_move(gnt_data);
        gnt_pending = 1'b0;
      end else begin
        gnt_pending = 1'b1;
        gnt_held = gnt_data;
      end
    end else begin
      if (core_up && gnt_pending) fail($sformatf("grant %08h withdrawn before it moved", gnt_held));
      gnt_pending = 1'b0;
    end

    if (db_valid && db_ready === 1'b1) on_doorbell_move(db_current);
    if (cpl_valid && cpl_ready === 1'b1) begin
      if (cycle - cpl_current.due > cpl_late_worst) cpl_late_worst = cycle - cpl_current.due;
      on_completion_move(cpl_current.data);
    end

    drive_doorbell();
    drive_completion();

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // APB requester

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    rdata = '0;
    slverr = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h got no pready in %0d pclk cycles", address, APB_TIMEOUT));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    apb_access(1'b1, address, data, unused, slverr);
    if (slverr) fail($sformatf("APB write of %08h to %03h ended with pslverr", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, address, '0, data, slverr);
    if (slverr) fail($sformatf("APB read of %03h ended with pslverr", address));
  endtask

  task automatic set_queue_cfg(input int q, input int weight, input int rate);
    reg_write(REG_QUEUE_SEL, q);
    reg_write(REG_QUEUE_CFG, (rate << 4) | weight);
  endtask

  // ------------------------------------------------------------------
  // traffic helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit in_list(int value, int list [$]);
    foreach (list[i]) if (list[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  // distinct queues of one bank from a start number upward, away from the ones in use
  task automatic pick_in_bank(input int bank, input int count, input int start, inout int used [$], output int picked [$]);
    picked = {};
    for (int q = start; picked.size() < count; q = (q + 1) % QUEUES) begin
      if (bank_of(q) == bank && !in_list(q, used)) begin
        picked.push_back(q);
        used.push_back(q);
      end
    end
  endtask

  function automatic int grants_of(int list [$]);
    int sum;
    sum = 0;
    foreach (list[i]) sum += grant_count[list[i]];
    return sum;
  endfunction

  // Stop every backlog, release held completions and wait until no grant is outstanding and the links are quiet.
  task automatic drain(input string where);
    int waited;
    bit busy;
    foreach (touched[i]) begin
      backlog_size[touched[i]] = 0;
      tx_hold[touched[i]] = 1'b0;
    end
    waited = 0;
    do begin
      wait_cycles(50);
      waited += 50;
      busy = db_fifo.size() > 0 || pending_queues.size() > 0 || cycle - last_grant_cycle < 300;
      foreach (touched[i]) if (outstanding[touched[i]] != 0) busy = 1'b1;
    end while (busy && waited < 20000);
    if (busy) fail({where, ": queues still busy 20,000 cycles after their backlogs stopped"});
    else note({where, ": drained"});
  endtask

  function automatic void begin_case(string name);
    case_errors = errors;
    note({"case ", name});
  endfunction

  function automatic void end_case(string name);
    note($sformatf("case %s: %s", name, (errors == case_errors) ? "pass" : "FAIL"));
  endfunction

  // ------------------------------------------------------------------
  // cases

  // A lone backlogged queue in leaf word 63 of its class. After every visit the engine's search from its pointer
  // finds nothing and wraps to the lowest set summary bit, which is bit 63 alone, so each lap takes exactly the
  // wrapped search of the summary. One class gives one grant every two cycles with any number of backlogged
  // queues, one included, while completions come within 128 cycles, so a window of W cycles holds W / 2 grants of
  // each queue. The bench allows four fewer for the window's edges and the grant FIFO. A wrong word from the
  // wrapped search costs one more leaf read each lap and halves the rate. Classes c and c + 4 run together, in
  // different leaf memories, to fill the grant link without holding either engine back.
  localparam int WRAP_SETTLE = 300;
  localparam int WRAP_WINDOW = 400;

  task automatic case_wrap_cadence();
    int pair [2];
    int earlier [2];
    int count;
    begin_case("wrap_cadence");
    for (int c = 0; c < 4; c++) begin
      pair[0] = 63 * 64 + 8 * c;
      pair[1] = 63 * 64 + 8 * c + 5;
      start_backlog(pair[0], c, 64, 40);
      start_backlog(pair[1], c + 4, 64, 40);
      wait_cycles(WRAP_SETTLE);
      foreach (pair[i]) earlier[i] = grant_count[pair[i]];
      wait_cycles(WRAP_WINDOW);
      foreach (pair[i]) begin
        count = grant_count[pair[i]] - earlier[i];
        note($sformatf("wrap cadence: queue %0d (word 63, class %0d, bank %0d) granted %0d times in %0d cycles",
                       pair[i], c + 4 * i, bank_of(pair[i]), count, WRAP_WINDOW));
        if (count < WRAP_WINDOW / 2 - 4)
          fail($sformatf("wrap cadence: queue %0d of class %0d in leaf word 63 granted %0d times in %0d cycles, at least %0d needed",
                         pair[i], c + 4 * i, count, WRAP_WINDOW, WRAP_WINDOW / 2 - 4));
      end
      drain($sformatf("wrap cadence, classes %0d and %0d", c, c + 4));
    end
    end_case("wrap_cadence");
  endtask

  // Eight classes rate limited at once, twelve backlogged queues each in two banks, rate codes 1 to 3 in turn
  // by class at intervals of 1 to 3 slots of one cycle. Each grant sends one 1 KB message, 16 units, and the
  // quantum is 4, so a queue parks four times for every grant: the granting visit and three top-ups that grant
  // nothing, none of which needs the grant link. The eight engines can offer up to four parks a cycle.
  //
  // Share bound. While every park queue holds a park, the round robin gives each class one append in every eight,
  // and an append takes at most one partner along, so a class's own appends are at least A / 8 - 1 of A appends,
  // and all parks together are at most 2A. Each class thus gets at least P / 16 - 1 of P parks. With four parks a
  // grant for every queue, give or take the one grant each of its twelve queues may have in hand at the window's
  // edges, each class gets at least G / 16 - 13 of the G grants in the window. A sequencer that serves the classes
  // in a fixed order leaves the last class's parks waiting while the others keep their queues full.
  //
  // Every queue must also come back: each is granted at least once in the window.
  //
  // The walks, not the sequencer, set the rate here (about one park a cycle), so the park queues do not stay full,
  // and a sequencer that takes the classes in a fixed order passes too.
  localparam int PARK_PER_CLASS = 12;
  localparam int PARK_SETTLE = 2000;
  localparam int PARK_WINDOW = 4000;
  localparam logic [31:0] PARK_INTERVALS = (32'd3 << 20) | (32'd2 << 10) | 32'd1;

  task automatic case_park_round_robin();
    int used [$];
    int picked [$];
    int members [8][$];
    int class_before [8];
    int queue_before [QUEUES];
    int total;
    int count;
    int floor_count;
    begin_case("park_round_robin");
    reg_write(REG_RATE_SLOT, 32'd1);
    reg_write(REG_RATE_INTERVAL, PARK_INTERVALS);
    for (int c = 0; c < 8; c++) begin
      pick_in_bank(c, PARK_PER_CLASS / 2, 64 * c + 1, used, picked);
      foreach (picked[i]) members[c].push_back(picked[i]);
      pick_in_bank((c + 3) % 8, PARK_PER_CLASS / 2, 64 * c + 2048, used, picked);
      foreach (picked[i]) members[c].push_back(picked[i]);
      foreach (members[c][i]) set_queue_cfg(members[c][i], 0, c % 3 + 1);
    end
    for (int c = 0; c < 8; c++) foreach (members[c][i]) start_backlog(members[c][i], c, 1024, 4);
    wait_cycles(PARK_SETTLE);

    foreach (class_grants[c]) class_before[c] = class_grants[c];
    for (int c = 0; c < 8; c++) foreach (members[c][i]) queue_before[members[c][i]] = grant_count[members[c][i]];
    wait_cycles(PARK_WINDOW);
    total = 0;
    foreach (class_grants[c]) total += class_grants[c] - class_before[c];
    floor_count = total / 16 - (PARK_PER_CLASS + 1);
    note($sformatf("park round robin: %0d grants in %0d cycles, at least %0d a class", total, PARK_WINDOW, floor_count));
    for (int c = 0; c < 8; c++) begin
      count = class_grants[c] - class_before[c];
      note($sformatf("park round robin: class %0d granted %0d times", c, count));
      if (count < floor_count || count == 0)
        fail($sformatf("park round robin: class %0d granted %0d times of %0d in %0d cycles, at least %0d needed", c,
                       count, total, PARK_WINDOW, floor_count));
      foreach (members[c][i]) begin
        if (grant_count[members[c][i]] == queue_before[members[c][i]])
          fail($sformatf("park round robin: rate-limited queue %0d of class %0d not granted in %0d cycles",
                         members[c][i], c, PARK_WINDOW));
      end
    end

    drain("park round robin");
    for (int c = 0; c < 8; c++) foreach (members[c][i]) set_queue_cfg(members[c][i], 0, 0);
    reg_write(REG_RATE_SLOT, RATE_SLOT_RESET);
    reg_write(REG_RATE_INTERVAL, RATE_INTERVAL_RESET);
    end_case("park_round_robin");
  endtask

  // Twelve backlogged queues of bank 6, three in each of classes 0 to 3, at rate code 1 with interval 1 and slots
  // of two cycles, completions 300 cycles after the grant. Every grant costs bank 6 a visit, a link and an unpark,
  // and each append of a pair sends two links to it. Spacing bound between two grants of one queue q:
  //
  //   24  q's park waits in its class's park queue behind at most two others (three queues a class), each turn of
  //       the round robin at most one append of each of the four classes, each behind at most one drain start
  //    2  a park appended at slot time s returns at slot s + 1, which comes within one slot period
  //    5  the drain start waits behind at most one other, and q is at most the second of its list (a slot of two
  //       cycles takes at most two appends), one walk step of four cycles
  //   36  bank 6 takes one operation a cycle, wheel operations before visits, and nothing in the case waits
  //       16 cycles there (no doorbells, and charges of queues that hold grant-table entries go to the table).
  //       Ahead of q's link, unpark and next visit there are at most one link, one unpark and one visit of each of
  //       the eleven other queues, since each holds at most one park at a time: 33, and q's own three
  //    5  the unpark's result reaches q's release queue: 3 cycles of the bank pipeline and 2 as for a ready-bit
  //       write to the engine (the release path's own latency is not stated)
  //    7  the release queue holds at most the other two queues of q's class ahead, the engine takes one in each of
  //       its read slots, every two cycles, and the visit follows one cycle after
  //    4  the visit's result 3 cycles after the bank takes it, and the grant 1 cycle after the result
  //   12  the grant waits in its class FIFO behind at most three older grants, each taken within one round of the
  //       four classes
  //
  // 95 cycles in all. Each queue must also be granted again, which a walk that lost an unpark would break. The
  // wheel's hold on an unpark while a link for its bank waits is not put to the test: in this traffic no unpark
  // found the link of its own queue still waiting.
  localparam int LINK_SLOT = 2;
  localparam int LINK_LATENCY = 300;
  localparam int LINK_SETTLE = 1000;
  localparam int LINK_WINDOW = 8000;
  localparam int LINK_SPACING = 24 + 2 + 5 + 36 + 5 + 7 + 4 + 12;

  task automatic case_link_before_drain();
    int used [$];
    int queues [$];
    int worst;
    int earlier;
    begin_case("link_before_drain");
    reg_write(REG_RATE_SLOT, LINK_SLOT);
    pick_in_bank(6, 12, 300, used, queues);
    foreach (queues[i]) set_queue_cfg(queues[i], 0, 1);
    foreach (queues[i]) start_backlog(queues[i], i % 4, 64, LINK_LATENCY);
    wait_cycles(LINK_SETTLE);

    spacing_limit = LINK_SPACING;
    foreach (queues[i]) begin
      spacing_watch[queues[i]] = 1'b1;
      spacing_worst[queues[i]] = 0;
      last_grant[queues[i]] = 0;
    end
    earlier = grants_of(queues);
    wait_cycles(LINK_WINDOW);
    worst = 0;
    foreach (queues[i]) begin
      spacing_watch[queues[i]] = 1'b0;
      if (last_grant[queues[i]] == 0)
        fail($sformatf("link before drain: queue %0d not granted in the %0d cycles of the window", queues[i], LINK_WINDOW));
      else if (cycle - last_grant[queues[i]] > LINK_SPACING)
        fail($sformatf("link before drain: queue %0d not granted in the last %0d cycles", queues[i],
                       cycle - last_grant[queues[i]]));
      if (spacing_worst[queues[i]] > worst) worst = int'(spacing_worst[queues[i]]);
    end
    note($sformatf("link before drain: %0d grants of twelve queues of bank 6 in %0d cycles, widest spacing %0d, bound %0d",
                   grants_of(queues) - earlier, LINK_WINDOW, worst, LINK_SPACING));

    drain("link before drain");
    foreach (queues[i]) set_queue_cfg(queues[i], 0, 0);
    reg_write(REG_RATE_SLOT, RATE_SLOT_RESET);
    end_case("link_before_drain");
  endtask

  // Two backlogged queues of bank 5, in classes 2 and 3, take every cycle of the bank with their visits, and the
  // grant link carries one grant a cycle. Their completions come one a cycle and go to the grant table. Six fenced
  // queues of the bank, each granted once, hold their completions, which carry fence_clear and so need the bank's
  // pipeline. Each is let go alone, and the interface specification gives each such completion the cost of one
  // visit, one grant. The charge waits 16 cycles at the head of its bank's queue, while the completions of the
  // two queues pile up behind it. Those must go on to the table afterwards, not through the crossbar ahead of
  // visits. The bench allows four grants for the window's edges.
  localparam int CHARGE_BANK = 5;
  localparam int CHARGE_SETTLE = 400;
  localparam int CHARGE_BASE = 400;
  localparam int CHARGE_EVENTS = 6;
  localparam int CHARGE_GAP = 150;
  localparam int CHARGE_TAIL = 200;

  task automatic case_charge_order();
    int used [$];
    int pair [$];
    int fenced [$];
    int earlier;
    int count;
    int window;
    begin_case("charge_order");
    pick_in_bank(CHARGE_BANK, 2, 100, used, pair);
    pick_in_bank(CHARGE_BANK, CHARGE_EVENTS, 1000, used, fenced);

    // one fenced grant each, completions held
    foreach (fenced[i]) begin
      tx_latency[fenced[i]] = 10;
      tx_hold[fenced[i]] = 1'b1;
      ring(fenced[i], 4, 1, 64, 1'b1);
    end
    wait_cycles(200);
    foreach (fenced[i]) if (grant_count[fenced[i]] != 1)
      fail($sformatf("charge order: fenced queue %0d granted %0d times, once expected", fenced[i], grant_count[fenced[i]]));

    start_backlog(pair[0], 2, 64, 40);
    start_backlog(pair[1], 3, 64, 40);
    wait_cycles(CHARGE_SETTLE);

    earlier = grants_of(pair);
    wait_cycles(CHARGE_BASE);
    count = grants_of(pair) - earlier;
    note($sformatf("charge order: queues %0d and %0d of bank %0d granted %0d times in %0d cycles", pair[0], pair[1],
                   CHARGE_BANK, count, CHARGE_BASE));
    if (count < CHARGE_BASE - 4)
      fail($sformatf("charge order: two backlogged queues of one bank granted %0d times in %0d cycles, at least %0d needed",
                     count, CHARGE_BASE, CHARGE_BASE - 4));

    earlier = grants_of(pair);
    foreach (fenced[i]) begin
      tx_hold[fenced[i]] = 1'b0;
      wait_cycles(CHARGE_GAP);
    end
    wait_cycles(CHARGE_TAIL);
    window = CHARGE_EVENTS * CHARGE_GAP + CHARGE_TAIL;
    count = grants_of(pair) - earlier;
    note($sformatf("charge order: %0d grants in %0d cycles with %0d fence_clear completions of bank %0d, %0d lost",
                   count, window, CHARGE_EVENTS, CHARGE_BANK, window - count));
    if (count < window - CHARGE_EVENTS - 4)
      fail($sformatf("charge order: %0d grants in %0d cycles with %0d completions that need the bank's pipeline, at least %0d needed",
                     count, window, CHARGE_EVENTS, window - CHARGE_EVENTS - 4));
    foreach (fenced[i]) if (blocked[fenced[i]] || outstanding[fenced[i]] != 0)
      fail($sformatf("charge order: fenced queue %0d still holds its grant", fenced[i]));

    drain("charge order");
    end_case("charge_order");
  endtask

  // Six fence_clear completions of one bank let go together, while two backlogged queues take every cycle of that
  // bank with their visits. Each fenced queue was rung again behind its fence, so it is granted once its charge has
  // cleared the block. The completions move one a cycle, 10 cycles after they are let go, reach their bank's queue
  // 12 cycles later and wait there at most 52 cycles each (Eulytite-SQS design specification, Rules that keep
  // wakeups and queues from being lost), the pipeline takes 3 and the ready-bit update, leaf search, visit and
  // grant link about 20 more, so every second grant must come within 10 + 6 + 12 + 52 + 3 + 20 = 103 cycles.
  localparam int BURST_BOUND = 103;

  task automatic case_charge_burst();
    int     used [$];
    int     pair [$];
    int     fenced [$];
    longint let_go;
    longint latest;
    int     again;
    begin_case("charge_burst");
    pick_in_bank(CHARGE_BANK, 2, 4100, used, pair);
    pick_in_bank(CHARGE_BANK, CHARGE_EVENTS, 2500, used, fenced);

    // one fenced grant each, completions held, then one more WQE behind the fence
    foreach (fenced[i]) begin
      tx_latency[fenced[i]] = 10;
      tx_hold[fenced[i]] = 1'b1;
      ring(fenced[i], 4, 1, 64, 1'b1);
    end
    wait_cycles(200);
    foreach (fenced[i]) if (grant_count[fenced[i]] != 1)
      fail($sformatf("charge burst: fenced queue %0d granted %0d times, once expected", fenced[i], grant_count[fenced[i]]));
    foreach (fenced[i]) ring(fenced[i], 4, 1, 64);
    start_backlog(pair[0], 2, 64, 40);
    start_backlog(pair[1], 3, 64, 40);
    wait_cycles(CHARGE_SETTLE);
    foreach (fenced[i]) if (grant_count[fenced[i]] != 1)
      fail($sformatf("charge burst: fenced queue %0d granted again before its fence cleared", fenced[i]));

    // let every completion go at once
    let_go = cycle;
    again = 0;
    foreach (fenced[i]) tx_hold[fenced[i]] = 1'b0;
    for (int waited = 0; waited < 4 * BURST_BOUND && again < CHARGE_EVENTS; waited++) begin
      @(posedge clk);
      again = 0;
      foreach (fenced[i]) if (grant_count[fenced[i]] >= 2) again++;
    end
    latest = 0;
    foreach (fenced[i]) begin
      if (grant_count[fenced[i]] < 2)
        fail($sformatf("charge burst: fenced queue %0d not granted again %0d cycles after its completion was let go",
                       fenced[i], cycle - let_go));
      else if (last_grant[fenced[i]] - let_go > latest) latest = last_grant[fenced[i]] - let_go;
    end
    if (latest > BURST_BOUND)
      fail($sformatf("charge burst: a fenced queue granted again %0d cycles after its completion was let go, at most %0d allowed",
                     latest, BURST_BOUND));
    note($sformatf("charge burst: %0d fenced queues of bank %0d granted again at most %0d cycles after their completions were let go, bound %0d",
                   CHARGE_EVENTS, CHARGE_BANK, latest, BURST_BOUND));

    drain("charge burst");
    end_case("charge_burst");
  endtask

  // Each queued charge keeps its own count from the cycle it enters its bank's queue, and a new head takes over
  // its count held to 12 (Eulytite-SQS design specification, Rules that keep wakeups and queues from being lost).
  // So a charge's wait from its entry does not depend on its place in the queue. In each bank in turn, two
  // backlogged queues in classes 2 and 3 take every cycle of the bank with their visits, and their completions
  // come one a cycle and go to the grant table. Two fenced queues of the bank, in classes 4 and 5, each hold one
  // grant and are rung again behind the fence. The completion of the first is let go, then that of the second
  // GAP cycles later, with 0 to 3 for GAP. Both carry fence_clear and so need the bank's pipeline. The first
  // waits 16 cycles at the head of the bank's queue. The second enters the queue behind it and behind up to two
  // of the backlogged queues' charges, which leave one a cycle once the first has gone, and so it sits in the
  // second to the fourth place. It has waited more than 12 cycles by the time it reaches the head, so it is
  // taken 4 cycles later, about 20 cycles after its entry whatever the GAP. Its second grant follows the same
  // path from there, so the time from its completion's move to that grant may differ between the GAPs only by
  // the cycle or two that the completion takes to enter the queue and by how the take falls on the engine's
  // read slots and the grant link's round robin, for which the bench allows OWN_COUNT_SPREAD cycles. A charge
  // that loses its count in one place of the queue reaches the head with a count below 12 and waits up to 12
  // cycles more there.
  localparam int OWN_COUNT_GAPS = 4;
  localparam int OWN_COUNT_SPREAD = 3;
  localparam int OWN_COUNT_LIMIT = 400;

  longint completion_moved [QUEUES];

  always @(posedge clk) if (cpl_valid && cpl_ready === 1'b1) completion_moved[int'(cpl_data[11:0])] = cycle;

  task automatic own_count_run(input int bank, input int gap, output longint spent);
    int     used [$];
    int     pair [$];
    int     fenced [$];
    int     granted_first [2];
    longint let_go;
    pick_in_bank(bank, 2, 3900 + 40 * gap, used, pair);
    pick_in_bank(bank, 2, 3700 + 40 * gap, used, fenced);

    // one fenced grant each, completions held, then one more WQE behind the fence
    foreach (fenced[i]) begin
      granted_first[i] = grant_count[fenced[i]];
      tx_latency[fenced[i]] = 10;
      tx_hold[fenced[i]] = 1'b1;
      ring(fenced[i], 4 + i, 1, 64, 1'b1);
    end
    wait_cycles(200);
    foreach (fenced[i]) if (grant_count[fenced[i]] - granted_first[i] != 1)
      fail($sformatf("own count: fenced queue %0d of bank %0d granted %0d times, once expected", fenced[i], bank,
                     grant_count[fenced[i]] - granted_first[i]));
    foreach (fenced[i]) ring(fenced[i], 4 + i, 1, 64);
    start_backlog(pair[0], 2, 64, 40);
    start_backlog(pair[1], 3, 64, 40);
    wait_cycles(CHARGE_SETTLE);

    // the first completion, then the second GAP cycles later
    completion_moved[fenced[1]] = 0;
    let_go = cycle;
    tx_hold[fenced[0]] = 1'b0;
    repeat (gap) @(posedge clk);
    tx_hold[fenced[1]] = 1'b0;
    for (int waited = 0; waited < OWN_COUNT_LIMIT && grant_count[fenced[1]] - granted_first[1] < 2; waited++) @(posedge clk);
    if (grant_count[fenced[1]] - granted_first[1] < 2 || completion_moved[fenced[1]] == 0) begin
      fail($sformatf("own count: fenced queue %0d of bank %0d not granted again %0d cycles after its completion was let go",
                     fenced[1], bank, cycle - let_go));
      spent = OWN_COUNT_LIMIT;
    end else begin
      spent = last_grant[fenced[1]] - completion_moved[fenced[1]];
    end
    drain($sformatf("own count, bank %0d", bank));
  endtask

  task automatic case_charge_own_count();
    longint spent [OWN_COUNT_GAPS];
    longint fastest;
    longint slowest;
    begin_case("charge_own_count");
    for (int bank = 0; bank < 8; bank++) begin
      for (int gap = 0; gap < OWN_COUNT_GAPS; gap++) own_count_run(bank, gap, spent[gap]);
      fastest = spent[0];
      slowest = spent[0];
      foreach (spent[g]) begin
        if (spent[g] < fastest) fastest = spent[g];
        if (spent[g] > slowest) slowest = spent[g];
      end
      if (slowest - fastest > OWN_COUNT_SPREAD)
        fail($sformatf("own count: in bank %0d the second fence_clear completion's queue was granted again %0d to %0d cycles after the completion moved, over gaps of 0 to %0d cycles, at most %0d apart allowed",
                       bank, fastest, slowest, OWN_COUNT_GAPS - 1, OWN_COUNT_SPREAD));
      note($sformatf("own count: bank %0d, second grant %0d, %0d, %0d and %0d cycles after the completion moved, at gaps of 0 to 3",
                     bank, spent[0], spent[1], spent[2], spent[3]));
    end
    end_case("charge_own_count");
  endtask

  // Window for the fence and order flags after a doorbell. A doorbell that moves in cycle 0 is in the ingress
  // register in cycle 1 and queued for its bank. Ahead of it there can be six doorbells of the same bank: four in
  // the bank's queue, one in the ingress register and one in the other skid entry. A doorbell at the head of its
  // bank's queue has waited 16 cycles after 16 cycles, and the crossbar then takes the aged sources in round
  // robin, at most three others (completion, wheel, APB) before it, so it is taken within 19 cycles, and the one
  // behind reaches the head in the next cycle: 20 cycles for each of the seven. A visit taken just before the ring
  // still sees the old state, and its grant leaves the bank 2 cycles later. It can then wait in its class FIFO
  // behind three older grants, each taken within one round of the n classes with grants waiting.
  //
  //   1 + 7 x 20 + 2 + 4n, with n = 6 here (classes 2 to 7): 167 cycles
  localparam int DOORBELL_BANK = 3;
  localparam int DOORBELL_AHEAD = 6;
  localparam int DOORBELL_CLASSES = 6;
  localparam int DOORBELL_WINDOW = 1 + (DOORBELL_AHEAD + 1) * (16 + 3 + 1) + 2 + 4 * DOORBELL_CLASSES;

  task automatic flag_behind_doorbells(input int q, input int queue_class_rung, input bit fence, inout int used [$]);
    int others [$];
    pick_in_bank(DOORBELL_BANK, DOORBELL_AHEAD, 2000 + used.size() * 13, used, others);

    // Post the flagged WQE behind 40 others, so that grants made before the flag took effect still find work.
    post(q, 40, 64);
    foreach (others[i]) ring(others[i], 4 + i % 4, 1, 64);
    flag_queue = q;
    flag_is_fence = fence;
    flag_carried = 1'b0;
    flag_unflagged_last = 0;
    flag_window = DOORBELL_WINDOW;
    flag_waiting = 1'b1;
    ring(q, queue_class_rung, 1, 64, fence, !fence);
    for (int waited = 0; flag_waiting && waited < 2 * DOORBELL_WINDOW + 600; waited++) @(posedge clk);
    wait_cycles(2 * DOORBELL_WINDOW + 600);
    if (!flag_carried)
      fail($sformatf("doorbell wait: queue %0d had no grant with %s in %0d cycles after its doorbell", q,
                     fence ? "fence" : "order", 2 * DOORBELL_WINDOW + 600));
    note($sformatf("doorbell wait: queue %0d behind %0d doorbells of bank %0d, first grant with %s %0d cycles after the doorbell, last one without %0d, window %0d",
                   q, DOORBELL_AHEAD, DOORBELL_BANK, fence ? "fence" : "order", flag_delay, flag_unflagged_last,
                   DOORBELL_WINDOW));
    flag_armed = 1'b0;
  endtask

  task automatic case_doorbell_wait();
    int used [$];
    int pair [$];
    begin_case("doorbell_wait");
    pick_in_bank(DOORBELL_BANK, 2, 500, used, pair);
    start_backlog(pair[0], 2, 64, 40);
    start_backlog(pair[1], 3, 64, 40);
    wait_cycles(400);
    flag_behind_doorbells(pair[0], 2, 1'b0, used);
    flag_behind_doorbells(pair[1], 3, 1'b1, used);
    drain("doorbell wait");
    end_case("doorbell_wait");
  endtask

  // Slots of one cycle. Sixteen backlogged queues of class 4 at rate code 2, interval 1, keep the drains behind the
  // slot time. Class 0 then gets eight backlogged queues at rate code 1, interval 508, one in each bank, and one
  // backlogged queue without a rate limit. A park of interval 508 is admitted only while the lag is at most 3, so
  // it blocks its class's park queue while the lag is higher, and once the eight hold all park credits the engine
  // stops. The slot time must then hold until the lag has fallen and the park is admitted.
  //
  // Gap bound for the queue without a rate limit, from the slot time hold:
  //
  //  2941  a blocked park waits at most 2D + 3(D + 4) + 16P cycles, where D is at most 509 and the lists hold at
  //        most the P = 24 rate-limited queues of the case, each parked at most once. Only the oldest park of the
  //        class waits that long, because the lag is then at most 3 and the slot time stays held, so the parks
  //        behind it are admitted at once
  //     2  the park credit counts again two cycles after the sequencer takes the park
  //    63  with one credit back the engine finds at most the nine queues of class 0 in turn, parked ones included,
  //        and a credit is used at most once in seven cycles
  //     9  the grant one cycle after the visit's result, and up to 8 cycles to the link behind the grants of its
  //        class
  //
  // 3,015 cycles in all. D = 1, which the hold gives for slots of one cycle with few queues each, would give 475,
  // but the lag is not bounded below 511 at interval 1, and a park of interval 508 that comes back after the lag has
  // grown waits for D = L - 3 drain starts or skipped slots. The window is twice the bound, so a class that stays
  // blocked fails.
  //
  // A queue at interval 508 that is appended at slot time s comes back only after the slot time has reached s + 508,
  // at least 508 cycles later, and a hold only delays that. Its previous grant can reach the link after the park was
  // appended, by its wait in the grant FIFO, which the path from the due slot through the drain start, unpark and
  // visit to the next grant more than covers. Every grant of such a queue must therefore come at least
  // 508 cycles after its previous one, and each must be granted at least twice in the window.
  localparam int LONG_CLASS = 0;
  localparam int SHORT_CLASS = 4;
  localparam int LONG_QUEUES = 8;
  localparam int SHORT_QUEUES = 16;
  localparam int LONG_INTERVAL = 508;
  localparam int SHORT_INTERVAL = 1;
  localparam int HOLD_QUEUES = LONG_QUEUES + SHORT_QUEUES;
  localparam int HOLD_LATENCY = 40;
  localparam int HOLD_SETTLE = 1000;
  localparam int HOLD_WINDOW = 6000;
  localparam int HOLD_PARK_WAIT = 2 * 509 + 3 * (509 + 4) + 16 * HOLD_QUEUES;
  localparam int HOLD_SPACING = HOLD_PARK_WAIT + 2 + 9 * 7 + 1 + 8;

  // A queue parked with work left after the backlogs stop comes back within one interval after one park wait, so a
  // quiet stretch that long shows that none is left in the wheel.
  localparam int HOLD_QUIET = HOLD_PARK_WAIT + LONG_INTERVAL;

  task automatic case_long_park_hold();
    int used [$];
    int long_queues [$];
    int short_queues [$];
    int plain [$];
    int picked [$];
    int earlier;
    int worst;
    int closest;
    int waited;
    begin_case("long_park_hold");
    reg_write(REG_RATE_SLOT, 32'd1);
    reg_write(REG_RATE_INTERVAL, (32'(SHORT_INTERVAL) << 10) | 32'(LONG_INTERVAL));

    // pick queues in every bank
    for (int b = 0; b < 8; b++) begin
      pick_in_bank(b, SHORT_QUEUES / 8, 1200 + 40 * b, used, picked);
      foreach (picked[i]) short_queues.push_back(picked[i]);
      pick_in_bank(b, LONG_QUEUES / 8, 3000 + 40 * b, used, picked);
      foreach (picked[i]) long_queues.push_back(picked[i]);
    end
    pick_in_bank(2, 1, 3600, used, plain);
    foreach (short_queues[i]) set_queue_cfg(short_queues[i], 0, 2);
    foreach (long_queues[i]) set_queue_cfg(long_queues[i], 0, 1);

    // start the short interval first
    foreach (short_queues[i]) start_backlog(short_queues[i], SHORT_CLASS, 64, HOLD_LATENCY);
    wait_cycles(HOLD_SETTLE);
    note($sformatf("long park hold: %0d queues of class %0d at interval %0d granted %0d times in %0d cycles",
                   SHORT_QUEUES, SHORT_CLASS, SHORT_INTERVAL, grants_of(short_queues), HOLD_SETTLE));

    // watch class 0 from its doorbells
    spacing_limit = HOLD_SPACING;
    spacing_watch[plain[0]] = 1'b1;
    spacing_worst[plain[0]] = 0;
    last_grant[plain[0]] = cycle;
    floor_limit = LONG_INTERVAL;
    foreach (long_queues[i]) begin
      floor_watch[long_queues[i]] = 1'b1;
      floor_closest[long_queues[i]] = 0;
      last_grant[long_queues[i]] = 0;
    end
    foreach (long_queues[i]) start_backlog(long_queues[i], LONG_CLASS, 64, HOLD_LATENCY);
    start_backlog(plain[0], LONG_CLASS, 64, HOLD_LATENCY);
    earlier = grants_of(short_queues);
    wait_cycles(HOLD_WINDOW);

    // judge the queue without a rate limit, the trailing gap included
    worst = int'(spacing_worst[plain[0]]);
    if (cycle - last_grant[plain[0]] > HOLD_SPACING) begin
      worst = int'(cycle - last_grant[plain[0]]);
      fail($sformatf("long park hold: queue %0d without a rate limit not granted in the last %0d cycles, at most %0d allowed",
                     plain[0], cycle - last_grant[plain[0]], HOLD_SPACING));
    end
    note($sformatf("long park hold: queue %0d of class %0d without a rate limit granted %0d times in %0d cycles, widest gap %0d, bound %0d",
                   plain[0], LONG_CLASS, grant_count[plain[0]], HOLD_WINDOW, worst, HOLD_SPACING));

    // judge the queues at interval 508
    closest = 0;
    foreach (long_queues[i]) begin
      if (grant_count[long_queues[i]] < 2)
        fail($sformatf("long park hold: queue %0d at interval %0d granted %0d times in %0d cycles, at least twice needed",
                       long_queues[i], LONG_INTERVAL, grant_count[long_queues[i]], HOLD_WINDOW));
      else if (closest == 0 || floor_closest[long_queues[i]] < closest) closest = int'(floor_closest[long_queues[i]]);
    end
    note($sformatf("long park hold: %0d queues of class %0d at interval %0d granted %0d times, closest spacing %s, floor %0d",
                   LONG_QUEUES, LONG_CLASS, LONG_INTERVAL, grants_of(long_queues),
                   closest > 0 ? $sformatf("%0d", closest) : "none", LONG_INTERVAL));
    note($sformatf("long park hold: queues of class %0d granted %0d times in the window", SHORT_CLASS,
                   grants_of(short_queues) - earlier));
    spacing_watch[plain[0]] = 1'b0;
    foreach (long_queues[i]) floor_watch[long_queues[i]] = 1'b0;

    // drain, then wait out the last parks
    drain("long park hold");
    waited = 0;
    while (cycle - last_grant_cycle < HOLD_QUIET && waited < 20000) begin
      wait_cycles(50);
      waited += 50;
    end
    if (cycle - last_grant_cycle < HOLD_QUIET)
      fail($sformatf("long park hold: grants still coming %0d cycles after the drain", waited));
    foreach (touched[i]) if (outstanding[touched[i]] != 0)
      fail($sformatf("long park hold: queue %0d still holds %0d grants", touched[i], outstanding[touched[i]]));
    note($sformatf("long park hold: no grant for %0d cycles after the drain", cycle - last_grant_cycle));

    foreach (short_queues[i]) set_queue_cfg(short_queues[i], 0, 0);
    foreach (long_queues[i]) set_queue_cfg(long_queues[i], 0, 0);
    reg_write(REG_RATE_SLOT, RATE_SLOT_RESET);
    reg_write(REG_RATE_INTERVAL, RATE_INTERVAL_RESET);
    end_case("long_park_hold");
  endtask

  // Parks of classes 0 and 2 reach the wheel side by side while class 7 parks at another rate code. Classes 0 and
  // 2 use different leaf memories, so their parks can meet in one append. An append takes along another class's
  // park only when both reach the same slot (Eulytite-SQS design specification, Appends), so no queue at 40 slots
  // may return at the interval of 3 slots. A queue at 40 slots of 4 cycles is appended at earliest in the slot of
  // its grant and released at the start of the 40th slot after it, so its grants lie at least 39 x 4 = 156 cycles
  // apart.
  localparam int PAIRED_SLOT = 4;
  localparam logic [31:0] PAIRED_INTERVALS = (32'd40 << 20) | (32'd3 << 10) | 32'd10;
  localparam int PAIRED_FLOOR = 39 * PAIRED_SLOT;
  localparam int PAIRED_WINDOW = 3000;
  localparam int PAIRED_LATENCY = 40;

  task automatic case_paired_appends();
    int used [$];
    int picked [$];
    int short_queues [$];
    int long_queues [$];
    int other_queues [$];
    int closest;
    begin_case("paired_appends");
    reg_write(REG_RATE_SLOT, PAIRED_SLOT);
    reg_write(REG_RATE_INTERVAL, PAIRED_INTERVALS);

    // one queue of each group in every bank
    for (int b = 0; b < 8; b++) begin
      pick_in_bank(b, 1, 1700 + 40 * b, used, picked);
      short_queues.push_back(picked[0]);
      pick_in_bank(b, 1, 2300 + 40 * b, used, picked);
      long_queues.push_back(picked[0]);
      pick_in_bank(b, 1, 2900 + 40 * b, used, picked);
      other_queues.push_back(picked[0]);
    end
    foreach (short_queues[i]) set_queue_cfg(short_queues[i], 0, 2);
    foreach (long_queues[i]) set_queue_cfg(long_queues[i], 0, 3);
    foreach (other_queues[i]) set_queue_cfg(other_queues[i], 0, 1);

    // watch the queues at 40 slots from their first grant
    floor_limit = PAIRED_FLOOR;
    foreach (long_queues[i]) begin
      floor_watch[long_queues[i]] = 1'b1;
      floor_closest[long_queues[i]] = 0;
      last_grant[long_queues[i]] = 0;
    end
    foreach (other_queues[i]) start_backlog(other_queues[i], 7, 64, PAIRED_LATENCY);
    foreach (short_queues[i]) start_backlog(short_queues[i], 0, 64, PAIRED_LATENCY);
    foreach (long_queues[i]) start_backlog(long_queues[i], 2, 64, PAIRED_LATENCY);
    wait_cycles(PAIRED_WINDOW);

    // judge the spacing and that every group kept parking
    closest = 0;
    foreach (long_queues[i]) begin
      if (grant_count[long_queues[i]] < 4)
        fail($sformatf("paired appends: queue %0d at 40 slots granted %0d times in %0d cycles, at least 4 needed",
                       long_queues[i], grant_count[long_queues[i]], PAIRED_WINDOW));
      else if (closest == 0 || floor_closest[long_queues[i]] < closest) closest = int'(floor_closest[long_queues[i]]);
    end
    if (grants_of(short_queues) < 8 * 40)
      fail($sformatf("paired appends: queues at 3 slots granted %0d times in %0d cycles, at least %0d needed",
                     grants_of(short_queues), PAIRED_WINDOW, 8 * 40));
    if (grants_of(other_queues) < 8 * 20)
      fail($sformatf("paired appends: class 7 at 10 slots granted %0d times in %0d cycles, at least %0d needed",
                     grants_of(other_queues), PAIRED_WINDOW, 8 * 20));
    note($sformatf("paired appends: %0d, %0d and %0d grants at 3, 40 and 10 slots in %0d cycles, closest spacing at 40 slots %0d, floor %0d",
                   grants_of(short_queues), grants_of(long_queues), grants_of(other_queues), PAIRED_WINDOW, closest,
                   PAIRED_FLOOR));
    foreach (long_queues[i]) floor_watch[long_queues[i]] = 1'b0;

    drain("paired appends");
    foreach (short_queues[i]) set_queue_cfg(short_queues[i], 0, 0);
    foreach (long_queues[i]) set_queue_cfg(long_queues[i], 0, 0);
    foreach (other_queues[i]) set_queue_cfg(other_queues[i], 0, 0);
    reg_write(REG_RATE_SLOT, RATE_SLOT_RESET);
    reg_write(REG_RATE_INTERVAL, RATE_INTERVAL_RESET);
    end_case("paired_appends");
  endtask

  // Every queue of classes 0 and 1 rate limited. The two classes share leaf memory 0. RATE_SLOT 4 and rate code 1
  // at 50 slots give each queue one top-up in 200 cycles, so 240 queues offer 1.2 top-ups a cycle. Each queue holds
  // 240 WQEs of 64 bytes, and each of its grants sends four of them, 256 bytes, exactly the quantum of weight code
  // 0 at the reset QUANTUM. Eulytite-SQS interface, Latency and throughput, gives two classes loaded this way one
  // grant a cycle while completions come within 128 cycles, so each window of 5,000 cycles must hold 5,000 grants.
  // Each set of queues is drawn from its own seed after a core reset.
  //
  // Every grant must carry a budget of 4 units: each visit adds 4 and each completion takes 4 back, so D is 4 for
  // every grant outstanding after a visit, and the first grant after G returned to 0 gets D, which is 4.
  //
  // A queue appended at slot time s comes back at s + 50, at least 49 slots of 4 cycles plus one cycle after the
  // visit that parked it, so it is visited at most 4999 / 197 + 1 times in the window. One grant more can reach
  // the link from a visit before the window.
  //
  // A completion is offered 99 cycles after its grant moved, so it moves after 100 while cpl_ready is high. One
  // held back by cpl_ready delays every later one for as long as the link carries a grant each cycle, so the
  // latest completion up to the window's end must still be within the 128 cycles.
  localparam int PAIR_PER_BANK = 30;
  localparam int PAIR_WQES = 240;
  localparam int PAIR_SLOT = 4;
  localparam int PAIR_INTERVAL = 50;
  localparam logic [31:0] PAIR_INTERVALS = (RATE_INTERVAL_RESET & 32'hFFFF_FE00) | 32'(PAIR_INTERVAL);
  localparam int PAIR_BUDGET = 4;
  localparam int PAIR_LATENCY = 100;
  localparam int PAIR_SETTLE = 3000;
  localparam int PAIR_WINDOW = 5000;
  localparam int PAIR_CEILING = (PAIR_WINDOW - 1) / ((PAIR_INTERVAL - 1) * PAIR_SLOT + 1) + 2;
  localparam int PAIR_SET_CYCLES = 80000;
  localparam int PAIR_SEEDS [6] = '{1, 2, 3, 4, 5, 6};

  // another pair of classes and set size, for probes: +pair_classes=2,3 +pair_per_bank=50
  int pair_first = 0;
  int pair_second = 1;
  int pair_per_bank = PAIR_PER_BANK;

  longint unsigned random_state;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0) random_state = 64'h1;
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % 64'(limit));
  endfunction

  // Assert rst_n alone for 48 cycles, more than its 32 clk cycles and four pclk cycles, a quarter period after an
  // edge so that it races no clock edge.
  task automatic restart_core(input string where);
    logic [31:0] status;
    bit          slverr;
    @(posedge clk);
    #(clk_period * 0.25);
    core_up = 1'b0;
    rst_n = 1'b0;
    repeat (48) @(posedge clk);
    #(clk_period * 0.25);
    rst_n = 1'b1;
    for (int waited = 0; !core_up && waited < INIT_LIMIT + 20; waited++) @(posedge clk);
    if (!core_up) fail({where, ": db_ready and cpl_ready not high after the core reset"});
    for (int tries = 0; tries < 20; tries++) begin
      apb_access(1'b0, REG_STATUS, '0, status, slverr);
      if (!slverr && status[0]) return;
    end
    fail({where, ": STATUS never reported initialization done after the core reset"});
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %03h reads %08h, %08h expected", where, address, value, expected));
  endtask

  // One queue set: reset, configuration, doorbells, window, drain and the block's own counts.
  task automatic rate_limited_set(input int seed, output int count);
    string       where;
    int          queues [$];
    int          sample [8];
    int          granted_before [QUEUES];
    int          q;
    int          other;
    int          swap;
    int          waited;
    int          fewest;
    int          most;
    longint      grants_reset;
    longint      grants_start;
    longint      cpl_reset;
    longint      zero_reset;
    longint      doorbells;
    longint      late_window;
    logic [31:0] value;

    where = $sformatf("rate limited pair, seed %0d", seed);
    restart_core(where);
    max_cycles = cycle + PAIR_SET_CYCLES * pair_per_bank / PAIR_PER_BANK;
    grants_reset = grants_total;
    cpl_reset = cpl_total;
    zero_reset = cpl_zero_bytes;
    cpl_late_worst = 0;

    // draw the queues of each bank, then shuffle the doorbell order
    random_seed(seed);
    for (int b = 0; b < 8; b++) begin
      while (queues.size() < (b + 1) * pair_per_bank) begin
        q = random_below(QUEUES);
        q = q ^ (bank_of(q) ^ b);
        if (set_member[q]) continue;
        set_member[q] = 1'b1;
        queues.push_back(q);
      end
      sample[b] = queues[b * pair_per_bank];
    end
    for (int i = 8 * pair_per_bank - 1; i > 0; i--) begin
      other = random_below(i + 1);
      swap = queues[i];
      queues[i] = queues[other];
      queues[other] = swap;
    end

    // configure and read back
    reg_write(REG_RATE_SLOT, PAIR_SLOT);
    reg_write(REG_RATE_INTERVAL, PAIR_INTERVALS);
    foreach (queues[i]) set_queue_cfg(queues[i], 0, 1);
    expect_register(REG_RATE_SLOT, PAIR_SLOT, where);
    expect_register(REG_RATE_INTERVAL, PAIR_INTERVALS, where);
    expect_register(REG_QUANTUM, QUANTUM_RESET, where);
    foreach (sample[b]) begin
      reg_write(REG_QUEUE_SEL, sample[b]);
      expect_register(REG_QUEUE_CFG, 32'h10, $sformatf("%s, queue %0d", where, sample[b]));
    end

    // ring every queue once, the two classes in turn
    set_budget = PAIR_BUDGET;
    set_watch = 1'b1;
    foreach (queues[i]) begin
      backlog_size[queues[i]] = 0;
      tx_latency[queues[i]] = PAIR_LATENCY - 1;
    end
    doorbells = db_total;
    foreach (queues[i]) ring(queues[i], (i % 2 != 0) ? pair_second : pair_first, PAIR_WQES, 64);
    waited = 0;
    while (db_total - doorbells < 8 * pair_per_bank && waited < 4 * 8 * pair_per_bank) begin
      @(posedge clk);
      waited++;
    end
    if (db_total - doorbells != 8 * pair_per_bank)
      fail($sformatf("%s: %0d of %0d doorbells moved in %0d cycles", where, db_total - doorbells, 8 * pair_per_bank, waited));
    wait_cycles(PAIR_SETTLE);

    // count grants over the window
    foreach (queues[i]) granted_before[queues[i]] = grant_count[queues[i]];
    grants_start = grants_total;
    gap_last = cycle;
    gap_longest = 0;
    gap_watch = 1'b1;
    wait_cycles(PAIR_WINDOW);
    gap_watch = 1'b0;
    late_window = cpl_late_worst;
    count = int'(grants_total - grants_start);
    if (cycle - gap_last > gap_longest) gap_longest = cycle - gap_last;

    fewest = PAIR_WINDOW;
    most = 0;
    foreach (queues[i]) begin
      q = queues[i];
      if (grant_count[q] - granted_before[q] < fewest) fewest = grant_count[q] - granted_before[q];
      if (grant_count[q] - granted_before[q] > most) most = grant_count[q] - granted_before[q];
      if (grant_count[q] == granted_before[q])
        fail($sformatf("%s: queue %0d not granted in the window", where, q));
      if (grant_count[q] - granted_before[q] > PAIR_CEILING)
        fail($sformatf("%s: queue %0d granted %0d times in the window, at most %0d at its rate", where, q,
                       grant_count[q] - granted_before[q], PAIR_CEILING));
    end
    note($sformatf("rate limited pair: seed %0d, %0d grants in %0d cycles, %0d.%0d per mille, longest idle run %0d cycles, %0d to %0d grants a queue",
                   seed, count, PAIR_WINDOW, count * 1000 / PAIR_WINDOW, (count * 10000 / PAIR_WINDOW) % 10,
                   gap_longest, fewest, most));
    if (count < PAIR_WINDOW)
      fail($sformatf("%s: %0d grants in %0d cycles, one a cycle needed", where, count, PAIR_WINDOW));

    // drain every queue to its last WQE
    drain(where);
    foreach (queues[i]) begin
      q = queues[i];
      if (wqes[q].size() != 0) fail($sformatf("%s: queue %0d kept %0d of its %0d WQEs", where, q, wqes[q].size(), PAIR_WQES));
      if (outstanding[q] != 0) fail($sformatf("%s: queue %0d still holds %0d grants", where, q, outstanding[q]));
    end
    if (cpl_total - cpl_reset != grants_total - grants_reset)
      fail($sformatf("%s: %0d completions moved for %0d grants", where, cpl_total - cpl_reset, grants_total - grants_reset));
    if (PAIR_LATENCY - 1 + late_window > 128)
      fail($sformatf("%s: a completion held back by cpl_ready moved %0d cycles after its grant, the rate is specified for 128",
                     where, PAIR_LATENCY - 1 + late_window));
    note($sformatf("rate limited pair: seed %0d, %0d grants, %0d answered with no bytes, completions at most %0d cycles after the grant to the window's end and %0d in the drain",
                   seed, grants_total - grants_reset, cpl_zero_bytes - zero_reset, PAIR_LATENCY - 1 + late_window,
                   PAIR_LATENCY - 1 + cpl_late_worst));

    // read the block's counts
    expect_register(REG_DB_DROPPED, 0, where);
    expect_register(REG_CPL_DROPPED, 0, where);
    expect_register(REG_CPL_STALE, 0, where);
    expect_register(REG_CPL_OVERRUN, 0, where);
    reg_read(REG_GRANTS, value);
    if (longint'(value) != grants_total - grants_reset)
      fail($sformatf("%s: GRANTS reads %0d, %0d grants moved", where, value, grants_total - grants_reset));

    set_watch = 1'b0;
    foreach (queues[i]) set_member[queues[i]] = 1'b0;
  endtask

  task automatic case_rate_limited_pair();
    int     seeds [$];
    int     seed;
    string  pair_text;
    int     count;
    int     lowest;
    int     below;
    longint watchdog_left;
    begin_case("rate_limited_pair");
    watchdog_left = max_cycles - cycle;
    if ($value$plusargs("seed=%d", seed)) seeds.push_back(seed);
    else foreach (PAIR_SEEDS[i]) seeds.push_back(PAIR_SEEDS[i]);
    if ($value$plusargs("pair_classes=%s", pair_text)) void'($sscanf(pair_text, "%d,%d", pair_first, pair_second));
    void'($value$plusargs("pair_per_bank=%d", pair_per_bank));
    note($sformatf("rate limited pair: classes %0d and %0d, %0d queues in each bank", pair_first, pair_second,
                   pair_per_bank));
    lowest = PAIR_WINDOW;
    below = 0;
    foreach (seeds[i]) begin
      rate_limited_set(seeds[i], count);
      if (count < lowest) lowest = count;
      if (count < PAIR_WINDOW) below++;
    end
    note($sformatf("rate limited pair: %0d of %0d sets below 1000 per mille, lowest %0d.%0d", below, seeds.size(),
                   lowest * 1000 / PAIR_WINDOW, (lowest * 10000 / PAIR_WINDOW) % 10));

    // Leave the block at its reset configuration, and give the cases after this one the watchdog they had before,
    // since each set sets its own.
    restart_core("rate limited pair");
    max_cycles = cycle + watchdog_left;
    end_case("rate_limited_pair");
  endtask

  // Order of one class's grants beside a rate-limited class. Sixteen backlogged queues of class 0, two in each
  // bank, with random weight codes, and 160 rate-limited queues of class 1 whose parks and releases keep the banks
  // busy with wheel operations. Eulytite-SQS design specification, Release queues: the engine offers the oldest
  // found visit whose bank is open, so a visit to a busy bank can be passed by later visits to other banks, but
  // visits to one bank keep their order. Every visit to a backlogged queue grants it, so in each bank the grants of
  // class 0 must name the bank's two queues in turn. The grants that leave increasing queue order over the whole
  // class, and the most grants by which one queue trails another, are reported and not bounded.
  localparam int ORDER_PER_BANK = 2;
  localparam int ORDER_RATED_PER_BANK = 20;
  localparam int ORDER_RATED_WQES = 60;
  localparam int ORDER_LATENCY = 10;
  localparam int ORDER_LATENCY_SPREAD = 30;
  localparam int ORDER_START_GRANTS = 3;
  localparam int ORDER_START_LIMIT = 5000;
  localparam int ORDER_GRANTS = 1000;
  localparam int ORDER_CYCLES_PER_GRANT = 20;
  localparam int ORDER_SET_CYCLES = 80000;
  localparam int ORDER_SEEDS [4] = '{1, 2, 3, 4};

  // a longer window, for probes: +window_grants=15000
  int window_grants = ORDER_GRANTS;

  task automatic class_order_set(input int seed);
    string       where;
    int          watched [$];
    int          rated [$];
    int          sorted [$];
    int          index_of [QUEUES];
    int          bank_queues [8][$];
    int          bank_last [8];
    int          granted_before [QUEUES];
    int          granted_at_ring [QUEUES];
    int          q;
    int          next;
    int          previous;
    int          waited;
    int          passes;
    int          lag;
    int          lag_worst;
    int          fewest;
    int          most;
    bit          started;
    longint      grants_reset;
    longint      cpl_reset;
    longint      window_start;
    int          rated_before;

    where = $sformatf("class order, seed %0d", seed);
    restart_core(where);
    max_cycles = cycle + ORDER_SET_CYCLES + ORDER_CYCLES_PER_GRANT * window_grants;
    grants_reset = grants_total;
    cpl_reset = cpl_total;

    // draw the queues of each bank
    random_seed(seed);
    for (int b = 0; b < 8; b++) begin
      while (bank_queues[b].size() < ORDER_PER_BANK + ORDER_RATED_PER_BANK) begin
        q = random_below(QUEUES);
        q = q ^ (bank_of(q) ^ b);
        if (set_member[q]) continue;
        set_member[q] = 1'b1;
        bank_queues[b].push_back(q);
        if (bank_queues[b].size() <= ORDER_PER_BANK) watched.push_back(q);
        else rated.push_back(q);
      end
      bank_queues[b] = bank_queues[b][0:ORDER_PER_BANK - 1];
      bank_queues[b].sort();
      bank_last[b] = -1;
    end
    sorted = watched;
    sorted.sort();
    foreach (sorted[i]) index_of[sorted[i]] = i;

    // configure
    reg_write(REG_RATE_SLOT, PAIR_SLOT);
    reg_write(REG_RATE_INTERVAL, PAIR_INTERVALS);
    foreach (watched[i]) set_queue_cfg(watched[i], random_below(4), 0);
    foreach (rated[i]) set_queue_cfg(rated[i], 0, 1);

    // park the rated class, then start the backlogs
    foreach (rated[i]) begin
      backlog_size[rated[i]] = 0;
      tx_latency[rated[i]] = 2 * ORDER_LATENCY;
      ring(rated[i], 1, ORDER_RATED_WQES, 64);
    end
    foreach (watched[i]) begin
      granted_at_ring[watched[i]] = grant_count[watched[i]];
      tx_spread[watched[i]] = ORDER_LATENCY_SPREAD;
      start_backlog(watched[i], 0, 64, ORDER_LATENCY);
    end

    // wait for three grants of every watched queue
    started = 1'b0;
    for (waited = 0; waited < ORDER_START_LIMIT && !started; waited++) begin
      @(posedge clk);
      started = 1'b1;
      foreach (watched[i]) if (grant_count[watched[i]] - granted_at_ring[watched[i]] < ORDER_START_GRANTS) started = 1'b0;
    end
    if (!started) fail($sformatf("%s: not every queue of class 0 had %0d grants after %0d cycles", where,
                                 ORDER_START_GRANTS, ORDER_START_LIMIT));

    // record the class's grants
    foreach (watched[i]) granted_before[watched[i]] = grant_count[watched[i]];
    order_class = 0;
    order_list = {};
    order_watch = 1'b1;
    window_start = cycle;
    rated_before = class_grants[1];
    lag_worst = 0;
    while (order_list.size() < window_grants && cycle - window_start < ORDER_CYCLES_PER_GRANT * window_grants) begin
      @(posedge clk);
      fewest = window_grants;
      most = 0;
      foreach (watched[i]) begin
        q = watched[i];
        if (grant_count[q] - granted_before[q] < fewest) fewest = grant_count[q] - granted_before[q];
        if (grant_count[q] - granted_before[q] > most) most = grant_count[q] - granted_before[q];
      end
      if (most - fewest > lag_worst) lag_worst = most - fewest;
    end
    order_watch = 1'b0;
    if (order_list.size() < window_grants)
      fail($sformatf("%s: %0d grants of class 0 in %0d cycles, %0d expected", where, order_list.size(),
                     ORDER_CYCLES_PER_GRANT * window_grants, window_grants));

    // judge the order within each bank, and count the passes
    passes = 0;
    previous = -1;
    foreach (order_list[i]) begin
      q = order_list[i];
      if (!in_list(q, watched)) begin
        fail($sformatf("%s: grant in class 0 for queue %0d, outside the class's queues", where, q));
        continue;
      end
      if (previous >= 0 && q != sorted[(index_of[previous] + 1) % sorted.size()]) passes++;
      if (bank_last[bank_of(q)] >= 0) begin
        foreach (bank_queues[bank_of(q)][k]) if (bank_queues[bank_of(q)][k] == bank_last[bank_of(q)])
          next = bank_queues[bank_of(q)][(k + 1) % ORDER_PER_BANK];
        if (q != next)
          fail($sformatf("%s: in bank %0d class 0 granted queue %0d after %0d, queue %0d expected", where,
                         bank_of(q), q, bank_last[bank_of(q)], next));
      end
      bank_last[bank_of(q)] = q;
      previous = q;
    end
    note($sformatf("class order: seed %0d, %0d grants of class 0 in %0d cycles, %0d out of increasing queue order, largest difference in grants between two queues %0d, %0d grants of class 1 in the window",
                   seed, order_list.size(), cycle - window_start, passes, lag_worst, class_grants[1] - rated_before));

    // drain every queue to its last WQE and read the block's counts
    drain(where);
    foreach (rated[i]) begin
      q = rated[i];
      if (wqes[q].size() != 0)
        fail($sformatf("%s: queue %0d kept %0d of its %0d WQEs", where, q, wqes[q].size(), ORDER_RATED_WQES));
    end
    foreach (watched[i]) tx_spread[watched[i]] = 0;
    if (cpl_total - cpl_reset != grants_total - grants_reset)
      fail($sformatf("%s: %0d completions moved for %0d grants", where, cpl_total - cpl_reset, grants_total - grants_reset));
    expect_register(REG_DB_DROPPED, 0, where);
    expect_register(REG_CPL_DROPPED, 0, where);
    expect_register(REG_CPL_STALE, 0, where);
    expect_register(REG_CPL_OVERRUN, 0, where);
    foreach (watched[i]) set_member[watched[i]] = 1'b0;
    foreach (rated[i]) set_member[rated[i]] = 1'b0;
  endtask

  task automatic case_class_order();
    longint watchdog_left;
    int     seed;
    begin_case("class_order");
    watchdog_left = max_cycles - cycle;
    void'($value$plusargs("window_grants=%d", window_grants));
    if ($value$plusargs("seed=%d", seed)) class_order_set(seed);
    else foreach (ORDER_SEEDS[i]) class_order_set(ORDER_SEEDS[i]);

    // Leave the block at its reset configuration, with the watchdog that the cases after this one had before.
    restart_core("class order");
    max_cycles = cycle + watchdog_left;
    end_case("class_order");
  endtask

  // ------------------------------------------------------------------
  // run control

  task automatic power_on();
    logic [31:0] status;
    bit          slverr;
    rst_n = 1'b0;
    presetn = 1'b0;
    #60.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int waited = 0; !core_up && waited < INIT_LIMIT + 20; waited++) @(posedge clk);
    if (!core_up) fail("db_ready and cpl_ready not high after initialization");

    // The APB side learns of the end of initialization through its synchronizer, some pclk cycles later.
    for (int tries = 0; tries < 20; tries++) begin
      apb_access(1'b0, REG_STATUS, '0, status, slverr);
      if (!slverr && status[0]) return;
    end
    fail("STATUS never reported initialization done");
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d grants, %0d doorbells, %0d completions", grants_total, db_total, cpl_total);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    string cases_arg;
    string names [$];
    int    start;

    if (!$value$plusargs("case=%s", cases_arg)) cases_arg = "wrap_cadence,park_round_robin,link_before_drain,charge_order,doorbell_wait";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    if (clk_period <= 0.0) clk_period = 1.111;
    trace = $test$plusargs("trace");
    max_cycles = 200000;
    errors = 0;
    cycle = 0;
    start = 0;
    for (int i = 0; i <= cases_arg.len(); i++) begin
      if (i == cases_arg.len() || cases_arg[i] == ",") begin
        if (i > start) names.push_back(cases_arg.substr(start, i - 1));
        start = i + 1;
      end
    end

    clocks_on = 1'b1;
    power_on();
    foreach (names[i]) begin
      case (names[i])
        "wrap_cadence": case_wrap_cadence();
        "park_round_robin": case_park_round_robin();
        "link_before_drain": case_link_before_drain();
        "charge_order": case_charge_order();
        "charge_burst": case_charge_burst();
        "charge_own_count": case_charge_own_count();
        "doorbell_wait": case_doorbell_wait();
        "long_park_hold": case_long_park_hold();
        "paired_appends": case_paired_appends();
        "rate_limited_pair": case_rate_limited_pair();
        "class_order": case_class_order();
        default: fail({"unknown case ", names[i]});
      endcase
    end
    finish_run();
  end

endmodule
