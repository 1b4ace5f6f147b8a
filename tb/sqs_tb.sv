// Eulytite-SQS testbench

`timescale 1ns/1ps

module sqs_tb;

  // sizes and limits
  localparam int QUEUES = 4096;
  localparam int RING = 64;
  localparam int WINDOW = 64;
  localparam int CONTRACT_BYTES = 8128;
  localparam int INIT_LIMIT = 140;
  localparam int LATENCY_LIMIT = 11;
  localparam int IDLE_QUIET = 8300;
  localparam int APB_TIMEOUT = 400;

  // Empty grants after the one that emptied a lone queue at 128-cycle completions: it is granted every two cycles
  // over 128 + 2 + 12 + 52 cycles, so it can hold 97 grants.
  localparam int EMPTY_AT_128 = 96;

  // Cycles from a completion on the link until a grant from a visit that missed it can be presented: 12 to the
  // bank, up to 52 waiting there and 2 from the bank to the grant link. A grant can also wait in its class FIFO
  // behind three older ones, each taken within one round of the classes with grants waiting.
  localparam int CHARGE_TO_GRANT = 12 + 52 + 2;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_QUANTUM = 12'h010;
  localparam logic [11:0] REG_RATE_SLOT = 12'h014;
  localparam logic [11:0] REG_RATE_INTERVAL = 12'h018;
  localparam logic [11:0] REG_QUEUE_SEL = 12'h020;
  localparam logic [11:0] REG_QUEUE_CFG = 12'h024;
  localparam logic [11:0] REG_QUEUE_STATE = 12'h028;
  localparam logic [11:0] REG_QUEUE_GRANTS = 12'h02C;
  localparam logic [11:0] REG_DB_DROPPED = 12'h040;
  localparam logic [11:0] REG_CPL_DROPPED = 12'h044;
  localparam logic [11:0] REG_CPL_STALE = 12'h048;
  localparam logic [11:0] REG_CPL_OVERRUN = 12'h04C;
  localparam logic [11:0] REG_GRANTS = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h5351_0100;
  localparam logic [31:0] QUANTUM_RESET = 32'h2010_0804;
  localparam logic [31:0] RATE_SLOT_RESET = 32'h0000_0040;
  localparam logic [31:0] RATE_INTERVAL_RESET = 32'h0100_2001;

  // counter indices
  localparam int CNT_DB_DROPPED = 0;
  localparam int CNT_CPL_DROPPED = 1;
  localparam int CNT_CPL_STALE = 2;
  localparam int CNT_CPL_OVERRUN = 3;
  localparam int CNT_GRANTS = 4;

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
  logic        gnt_ready = 1'b0;
  logic        apb_psel_q = 1'b0;
  logic        apb_penable_q = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire         apb_psel;
  wire         apb_penable;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  // The requester side of APB is reset by presetn as well, so its select drops at once.
  assign apb_psel = apb_psel_q & presetn;
  assign apb_penable = apb_penable_q & presetn;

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
  // run settings

  string  test_name;
  string  tests [$];
  int     seed;
  real    clk_period;
  real    pclk_period;
  real    pclk_phase;
  longint max_cycles;
  bit     clocks_on = 1'b0;

  // ------------------------------------------------------------------
  // clocks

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
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0) pclk = 1'b1;
      #(pclk_period / 2.0) pclk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // random numbers

  // Keep a private generator, so that a run repeats whatever the simulator does with $urandom.
  logic [63:0] rng_state;

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit rnd_pct(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  // Draw the fields of one register value in separate statements, from the top field down. The simulators evaluate
  // the calls within one expression in different orders, which would give each its own traffic for one seed.
  function automatic logic [31:0] rnd_quanta(int low_top, int low_bottom);
    logic [31:0] value;
    value = '0;
    value[29:24] = 6'(rnd_range(low_top, 63));
    value[21:16] = 6'(rnd_range(1, 63));
    value[13:8] = 6'(rnd_range(1, 63));
    value[5:0] = 6'(rnd_range(low_bottom, 63));
    return value;
  endfunction

  function automatic logic [31:0] rnd_intervals(int low_3, int high_3, int low_2, int high_2, int low_1, int high_1);
    logic [31:0] value;
    value = '0;
    value[28:20] = 9'(rnd_range(low_3, high_3));
    value[18:10] = 9'(rnd_range(low_2, high_2));
    value[8:0] = 9'(rnd_range(low_1, high_1));
    return value;
  endfunction

  // ------------------------------------------------------------------
  // reporting

  int     errors;
  bit     trace;
  longint cycle;
  longint adj_cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // register model

  logic [31:0] reg_quantum;
  logic [31:0] reg_rate_slot;
  logic [31:0] reg_rate_interval;
  logic [31:0] reg_queue_sel;
  longint      quantum_changed;
  longint      rate_changed;
  int          num_classes;

  function automatic int quantum_of(int code);
    int value;
    value = int'((reg_quantum >> (8 * code)) & 32'h3F);
    return (value == 0) ? 1 : value;
  endfunction

  function automatic int slot_cycles();
    int value;
    value = int'(reg_rate_slot[15:0]);
    return (value == 0) ? 1 : value;
  endfunction

  function automatic int interval_of(int code);
    int value;
    if (code == 0) return 0;
    value = int'((reg_rate_interval >> (10 * (code - 1))) & 32'h1FF);
    if (value == 0) return 1;
    if (value > 508) return 508;
    return value;
  endfunction

  // ------------------------------------------------------------------
  // counters seen by the bench since the last core reset, and at the last clear

  longint count_total [5];
  longint count_cleared [5];

  // ------------------------------------------------------------------
  // scoreboard state of every queue

  int     sb_class [QUEUES];
  int     sb_class_prev [QUEUES];
  longint sb_class_adj [QUEUES];
  int     sb_g [QUEUES];
  bit     sb_s [QUEUES];
  bit     sb_blocked [QUEUES];
  int     sb_fence_owed [QUEUES];
  longint sb_fence_adj [QUEUES];
  int     sb_order_owed [QUEUES];
  longint sb_order_adj [QUEUES];
  longint sb_fence_set_adj [QUEUES];
  longint sb_fence_taken_adj [QUEUES];
  longint sb_order_set_adj [QUEUES];
  longint sb_order_taken_adj [QUEUES];
  int     sb_fence_sets [QUEUES];
  int     sb_fence_takes [QUEUES];
  int     sb_order_sets [QUEUES];
  int     sb_order_takes [QUEUES];
  bit     sb_work [QUEUES];
  longint sb_work_adj [QUEUES];
  longint sb_doorbell_adj [QUEUES];
  longint sb_grant_adj [QUEUES];
  longint sb_grant_cycle [QUEUES];
  longint sb_prev_grant_cycle [QUEUES];
  bit     sb_grant_clean [QUEUES];
  longint sb_completion_cycle [QUEUES];
  longint sb_completion_adj [QUEUES];
  int     sb_w [QUEUES];
  int     sb_t [QUEUES];
  longint sb_cfg_changed [QUEUES];
  bit     sb_waiting [QUEUES];
  longint sb_wait_since [QUEUES];
  bit     sb_touched [QUEUES];
  int     sb_grants [QUEUES];
  int     sb_fence_grants [QUEUES];
  int     sb_order_grants [QUEUES];
  int     cpl_unreached_pending;
  int     sb_zero_grants [QUEUES];
  longint sb_bytes [QUEUES];
  logic [31:0] sb_last_grant [QUEUES];
  bit     sb_ever_fence [QUEUES];
  bit     sb_ever_order [QUEUES];
  bit     sb_ever_grant [QUEUES];
  bit     sb_ever_blocked [QUEUES];

  // Deficit bounds: visits that top up without a grant are invisible, and a charge can meet a visit in either
  // order, so the bench keeps the range of values that the rules allow. The range stays a single value while
  // nothing races.
  int     sb_d_lo [QUEUES];
  int     sb_d_hi [QUEUES];
  int     sb_alt_lo [QUEUES];
  int     sb_alt_hi [QUEUES];
  int     sb_alt_entry [QUEUES];
  longint sb_alt_adj [QUEUES];
  longint sb_empty_cycle [QUEUES];
  longint sb_d_mark_adj [QUEUES];
  longint sb_cfg_end_adj [QUEUES];
  longint quantum_end_adj;
  int     sb_pre_lo [QUEUES];
  int     sb_pre_hi [QUEUES];
  longint sb_pre_adj [QUEUES];
  bit     sb_pre_entry [QUEUES];

  // grant-table entry: 0 none, 1 held, 2 either
  int     sb_entry [QUEUES];
  longint sb_entry_adj [QUEUES];
  longint bank_free_adj [8];

  // recent events that a grant's visit may not have seen
  longint sb_charge_adj [QUEUES];
  int     sb_charge_units [QUEUES];
  longint recent_charge_adj [QUEUES][32];
  int     recent_charge_units [QUEUES][32];
  int     recent_charge_next [QUEUES];
  longint sb_s_lost_adj [QUEUES];
  longint sb_s_lost_cycle [QUEUES];
  int     sb_w_prev [QUEUES];
  logic [31:0] reg_quantum_prev;

  // zero-byte empty grants since the last grant that found work
  int     sb_empty_streak [QUEUES];
  int     empty_streak_worst;
  int     empty_bound;
  int     sb_g_worst [QUEUES];

  int     touched [$];
  int     live_limit;
  bit     check_budget;
  longint stall_cycles;
  longint last_stall_cycle;
  longint last_move_cycle;

  // ------------------------------------------------------------------
  // transmit engine model

  int     tx_head [QUEUES];
  int     tx_tail [QUEUES];
  int     tx_staged [QUEUES];
  int     tx_size [QUEUES * RING];
  bit     tx_fenced [QUEUES * RING];
  bit     tx_ordered [QUEUES * RING];
  int     tx_backlog [QUEUES];
  int     tx_backlog_last [QUEUES];
  longint tx_last_due [QUEUES];
  longint cpl_pick_stamp [QUEUES];
  bit     tx_fixed;
  longint cpl_time_worst;
  int     tx_latency [QUEUES];
  int     tx_force_bytes [QUEUES];
  bit     tx_late_pending [QUEUES];
  int     tx_latency_min;
  int     tx_latency_max;
  int     tx_late_pct;
  int     tx_late_delay_min;
  int     tx_late_delay_max;
  int     refill_on_empty [QUEUES];
  int     tx_keep [QUEUES];
  longint sb_units_charged [QUEUES];
  bit     tx_late_unreached [QUEUES];

  typedef struct packed {
    longint      due;
    longint      granted;
    logic [31:0] data;
    logic        late_follows;
    logic        releases_fence;
    logic        injected;
  } completion_t;

  completion_t cpl_list [$];
  completion_t cpl_current;
  int          cpl_gap_pct;

  // ------------------------------------------------------------------
  // doorbell driver and traffic generator

  typedef struct packed {
    logic [31:0] data;
    logic [7:0]  count;
    logic [15:0] size;
    logic        fence_last;
    logic        order_last;
  } doorbell_t;

  doorbell_t db_fifo [$];
  doorbell_t db_current;
  int        db_gap_pct;

  bit  gen_on [QUEUES];
  int  gen_class [QUEUES];
  int  gen_size [QUEUES];
  int  gen_low [QUEUES];
  int  gen_batch [QUEUES];
  int  gen_list [$];
  int  gen_pointer;
  bit  gen_enable;
  int  gen_fence_pct;
  int  gen_order_pct;

  // grant sink
  int  gnt_mode;
  int  gnt_pct;
  bit  gnt_pending;
  logic [31:0] gnt_held;

  // core reset tracking
  bit     core_up;
  bit     reset_low_seen;
  bit     init_wait;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  longint core_up_cycle;
  int     init_cycles_worst;
  longint db_total;
  longint cpl_total;
  int     cpl_clear_and_unreached;

  // latency probe
  bit     probe_armed;
  int     probe_queue;
  longint probe_doorbell_cycle;
  int     probe_result;

  // grant counting windows for rate figures
  longint grants_moved;
  int     class_grants [8];
  int     measure_left;
  int     measure_mask;
  longint measure_count;

  // runs of grants of one class on the grant link
  bit     run_watch;
  int     run_class;
  int     run_length;
  int     run_longest;
  int     run_repeats;
  int     run_grants;

  // grant times of a few queues
  int     record_queue [8];
  longint record_time [8][64];
  int     record_count [8];

  // ------------------------------------------------------------------
  // scoreboard helpers

  function automatic void touch(int q);
    if (!sb_touched[q]) begin
      sb_touched[q] = 1'b1;
      touched.push_back(q);
    end
  endfunction

  function automatic void reset_queue_model(int q);
    sb_class[q] = 0;
    sb_class_prev[q] = 0;
    sb_class_adj[q] = -1000000;
    sb_g[q] = 0;
    sb_s[q] = 0;
    sb_blocked[q] = 0;
    sb_fence_owed[q] = 0;
    sb_fence_adj[q] = 0;
    sb_order_owed[q] = 0;
    sb_order_adj[q] = 0;
    sb_fence_set_adj[q] = -1000000;
    sb_fence_taken_adj[q] = -1000000;
    sb_order_set_adj[q] = -1000000;
    sb_order_taken_adj[q] = -1000000;
    sb_fence_sets[q] = 0;
    sb_fence_takes[q] = 0;
    sb_order_sets[q] = 0;
    sb_order_takes[q] = 0;
    sb_work[q] = 0;
    sb_work_adj[q] = -1000000;
    sb_doorbell_adj[q] = -1000000;
    sb_grant_adj[q] = -1000000;
    sb_grant_cycle[q] = -1000000;
    sb_prev_grant_cycle[q] = -1000000;
    sb_grant_clean[q] = 0;
    sb_completion_cycle[q] = cycle;
    sb_completion_adj[q] = adj_cycle;
    sb_w[q] = 0;
    sb_w_prev[q] = 0;
    sb_t[q] = 0;
    sb_cfg_changed[q] = -1000000;
    sb_waiting[q] = 0;
    sb_wait_since[q] = 0;
    sb_d_lo[q] = 0;
    sb_d_hi[q] = 0;
    sb_d_mark_adj[q] = adj_cycle;
    sb_cfg_end_adj[q] = -1000000;
    sb_pre_lo[q] = 0;
    sb_pre_hi[q] = 0;
    sb_pre_adj[q] = -1000000;
    sb_pre_entry[q] = 0;
    sb_alt_lo[q] = 0;
    sb_alt_hi[q] = 0;
    sb_alt_entry[q] = 0;
    sb_alt_adj[q] = -1000000;
    sb_empty_cycle[q] = -1000000;
    sb_entry[q] = 0;
    sb_entry_adj[q] = -1000000;
    sb_charge_adj[q] = -1000000;
    sb_charge_units[q] = 0;
    recent_charge_next[q] = 0;
    for (int i = 0; i < 32; i++) recent_charge_adj[q][i] = -1000000;
    sb_s_lost_adj[q] = -1000000;
    sb_s_lost_cycle[q] = -1000000;
    sb_empty_streak[q] = 0;
    sb_g_worst[q] = 0;
    sb_last_grant[q] = '0;
    sb_ever_fence[q] = 0;
    sb_ever_order[q] = 0;
    sb_ever_grant[q] = 0;
    sb_ever_blocked[q] = 0;
    tx_head[q] = 0;
    tx_tail[q] = 0;
    tx_late_pending[q] = 0;
    tx_late_unreached[q] = 0;
    tx_backlog[q] = 0;
    tx_backlog_last[q] = 0;
    tx_force_bytes[q] = -1;
    tx_last_due[q] = 0;
  endfunction

  // ------------------------------------------------------------------
  // deficit bounds

  localparam int D_MIN = -16384;
  localparam int D_MAX = 16383;

  function automatic void d_set(int q, int lo, int hi);
    if (lo < D_MIN) lo = D_MIN;
    if (hi > D_MAX) hi = D_MAX;
    if (hi < lo) hi = lo;
    sb_d_lo[q] = lo;
    sb_d_hi[q] = hi;
  endfunction

  function automatic void d_widen(int q, int lo, int hi);
    d_set(q, (lo < sb_d_lo[q]) ? lo : sb_d_lo[q], (hi > sb_d_hi[q]) ? hi : sb_d_hi[q]);
  endfunction

  function automatic void d_unknown(int q);
    d_set(q, D_MIN, D_MAX);
  endfunction

  function automatic bit d_exact(int q, int value);
    return sb_d_lo[q] == value && sb_d_hi[q] == value;
  endfunction

  function automatic string d_text(int q);
    if (sb_d_lo[q] == sb_d_hi[q]) return $sformatf("%0d", sb_d_lo[q]);
    return $sformatf("%0d to %0d", sb_d_lo[q], sb_d_hi[q]);
  endfunction

  // Deficit after the visits up to a grant: top-ups while the sum stays not positive, then the granting one.
  function automatic int topped_up(int value, int quantum, int limit);
    int result;
    if (value + quantum > 0) result = value + quantum;
    else result = value + quantum * ((quantum - value) / quantum);
    return (result > limit) ? limit : result;
  endfunction

  // lowest and highest deficit a grant's visit can leave, from the current range
  function automatic void topped_range(int q, int quantum, int limit, output int lo, output int hi);
    int value;
    if (sb_d_hi[q] - sb_d_lo[q] <= 512) begin
      lo = D_MAX;
      hi = D_MIN;
      for (int x = sb_d_lo[q]; x <= sb_d_hi[q]; x++) begin
        value = topped_up(x, quantum, limit);
        if (value < lo) lo = value;
        if (value > hi) hi = value;
      end
    end else begin
      lo = (sb_d_lo[q] + quantum > 0) ? topped_up(sb_d_lo[q], quantum, limit) : 1;
      hi = (sb_d_hi[q] + quantum > quantum) ? topped_up(sb_d_hi[q], quantum, limit) : quantum;
      if (hi > limit) hi = limit;
    end
  endfunction

  // Whether a budget can follow from the range when the grant found no grant outstanding.
  function automatic bit d_budget_possible(int q, int budget, int quantum);
    if (sb_d_hi[q] - sb_d_lo[q] > 512) return 1'b1;
    for (int x = sb_d_lo[q]; x <= sb_d_hi[q]; x++)
      if (topped_up(x, quantum, 63) == budget) return 1'b1;
    return 1'b0;
  endfunction

  // Visits that find a queue eligible add one quantum each while the sum stays not positive, and grant nothing, so
  // the bench cannot see them. Raise the top of the range to the highest value they reach from it before an event
  // that changes the deficit. A quantum or weight change since the last such event may have mixed two quanta, and
  // the top is then raised to 0.
  function automatic void d_visits(int q);
    int quantum;
    int top;
    int best;
    bit mixed;

    // eligible at some point since the last event
    if (sb_blocked[q]) return;
    if (!(sb_work[q] || (sb_g[q] > 0 && sb_s[q]))) return;
    if (sb_fence_owed[q] > 0 && sb_g[q] > 0 && sb_d_mark_adj[q] - sb_fence_adj[q] > WINDOW) return;

    mixed = (quantum_changed == CHANGING) || (sb_cfg_changed[q] == CHANGING)
            || (sb_d_mark_adj[q] - WINDOW <= quantum_end_adj) || (sb_d_mark_adj[q] - WINDOW <= sb_cfg_end_adj[q]);
    quantum = mixed ? 1 : quantum_of(sb_w[q]);
    if (sb_d_lo[q] + quantum > 0) return;

    top = (sb_d_hi[q] < 0) ? sb_d_hi[q] : 0;
    if (top - sb_d_lo[q] + 1 >= quantum) begin
      best = 0;
    end else begin
      best = D_MIN;
      for (int x = sb_d_lo[q]; x <= top; x++)
        if (-((-x) % quantum) > best) best = -((-x) % quantum);
    end
    if (best > sb_d_hi[q]) sb_d_hi[q] = best;
  endfunction

  function automatic void set_fence_owed(int q);
    if (sb_fence_owed[q] == 0) sb_fence_adj[q] = adj_cycle;
    sb_fence_owed[q] = 1;
    sb_fence_set_adj[q] = adj_cycle;
    sb_fence_sets[q]++;
  endfunction

  function automatic void set_order_owed(int q);
    if (sb_order_owed[q] == 0) sb_order_adj[q] = adj_cycle;
    sb_order_owed[q] = 1;
    sb_order_set_adj[q] = adj_cycle;
    sb_order_sets[q]++;
  endfunction

  function automatic void update_wait(int q);
    if (sb_work[q] && sb_g[q] == 0 && !sb_blocked[q]) begin
      if (!sb_waiting[q]) begin
        sb_waiting[q] = 1'b1;
        sb_wait_since[q] = cycle;
      end
    end else begin
      sb_waiting[q] = 1'b0;
    end
  endfunction

  function automatic longint queue_live_limit(int q);
    longint limit;
    int interval;
    int debt;
    limit = live_limit;
    debt = (sb_d_lo[q] < -66) ? -sb_d_lo[q] : 66;
    if (sb_t[q] != 0) begin
      interval = interval_of(sb_t[q]);
      limit += longint'(debt / quantum_of(sb_w[q]) + 3) * longint'(interval + 2) * longint'(slot_cycles()) * 2;
    end else if (debt > 66) begin
      limit += longint'(debt / quantum_of(sb_w[q]) + 3) * 128;
    end
    return limit;
  endfunction

  // ------------------------------------------------------------------
  // grant checks, at the first cycle a grant is presented

  function automatic int quantum_from(logic [31:0] quanta, int code);
    int value;
    value = int'((quanta >> (8 * code)) & 32'h3F);
    return (value == 0) ? 1 : value;
  endfunction

  // units of the charges that moved within the window
  function automatic int recent_units(int q, int window);
    int sum;
    sum = 0;
    for (int i = 0; i < 32; i++) if (adj_cycle - recent_charge_adj[q][i] <= window) sum += recent_charge_units[q][i];
    return sum;
  endfunction

  // classes that presented a grant lately
  longint class_present_adj [8];

  // Window for a grant whose visit may have come before a charge took effect.
  function automatic int charge_window(int grant_class);
    int waiting;
    waiting = 1;
    for (int c = 0; c < 8; c++) if (c != grant_class && adj_cycle - class_present_adj[c] <= WINDOW) waiting++;
    return CHARGE_TO_GRANT + 4 * waiting;
  endfunction

  // Entries of the bank held, for certain, by other queues since well before now.
  function automatic int bank_entries_held(int q);
    int held;
    held = 0;
    foreach (touched[i]) begin
      int other;
      other = touched[i];
      if (other != q && bank_of(other) == bank_of(q) && sb_entry[other] == 1 && sb_entry_adj[other] < adj_cycle - WINDOW)
        held++;
    end
    return held;
  endfunction

  function automatic void on_grant_present(logic [31:0] grant);
    int q;
    int grant_class;
    int budget;
    bit fence;
    bit order;
    int quantum;
    int quantum_old;
    bit rated;
    bit changing;
    bit settling;
    bit recent_charge;
    bit first_possible;
    bit later_possible;
    bit on_work;
    bit ok;
    int lo;
    int hi;
    int new_lo;
    int new_hi;
    int candidates [2];
    int raced;
    int window;
    int interval;
    longint spacing;
    longint floor_cycles;
    string text;

    q = int'(grant[11:0]);
    if (trace) note($sformatf("grant %08h queue %0d", grant, grant[11:0]));
    grant_class = int'(grant[14:12]);
    budget = int'(grant[20:15]);
    fence = grant[21];
    order = grant[22];
    touch(q);
    text = $sformatf("queue %0d grant %08h", q, grant);
    window = charge_window(grant_class);

    if (grant[31:23] != 0) fail({text, ": reserved grant bits set"});
    if (budget < 1 || budget > 63) fail({text, ": budget outside 1 to 63"});
    if (grant_class >= num_classes) fail({text, ": class outside NUM_CLASSES"});
    if (sb_g[q] >= 127) fail($sformatf("%s: grant with %0d grants outstanding", text, sb_g[q]));
    if (sb_blocked[q]) fail({text, ": grant while the queue is fence blocked"});

    // class of the latest doorbell
    if (grant_class != sb_class[q]) begin
      if (!(grant_class == sb_class_prev[q] && adj_cycle - sb_class_adj[q] <= WINDOW))
        fail($sformatf("%s: granted in class %0d, queue rung in class %0d", text, grant_class, sb_class[q]));
    end

    // work pending, or grants outstanding with work expected
    on_work = sb_work[q] || (sb_work_adj[q] > sb_grant_adj[q] - WINDOW && sb_ever_grant[q]);
    if (!sb_work[q] && !(sb_g[q] > 0 && sb_s[q])) begin
      if (!on_work && adj_cycle - sb_s_lost_adj[q] > window) begin
        if (sb_s_lost_cycle[q] > 0)
          fail($sformatf("%s: grant %0d cycles after the completion at cycle %0d left no work expected", text,
                         cycle - sb_s_lost_cycle[q], sb_s_lost_cycle[q]));
        else
          fail({text, ": grant without a doorbell or a not-empty completion since the last grant"});
      end
    end

    // second grant while every entry of the bank is held by others
    if (sb_g[q] >= 1 && sb_entry[q] == 0 && adj_cycle - bank_free_adj[bank_of(q)] > window
        && adj_cycle - sb_charge_adj[q] > window && bank_entries_held(q) >= 12)
      fail($sformatf("%s: second grant while the twelve grant-table entries of bank %0d are held", text, bank_of(q)));

    // fence and order flags
    // A queue with a fence pending is held while it has grants outstanding, and the fenced grant is their only one.
    // Charges that carry an unreached bit queue at a bank busy with visits, each up to 16 cycles, so one of them can
    // reach the bank well after the window. A grant may carry a flag then as long as fewer grants than events did.
    if (fence) begin
      if (sb_fence_owed[q] == 0 && !(sb_fence_set_adj[q] > sb_fence_taken_adj[q] - WINDOW)
          && sb_fence_takes[q] >= sb_fence_sets[q])
        fail({text, ": fence carried with no fence pending"});
      sb_fence_takes[q]++;
      if (sb_g[q] > 0)
        fail($sformatf("%s: grant with fence while %0d grants are outstanding", text, sb_g[q]));
      sb_fence_owed[q] = 0;
      sb_fence_taken_adj[q] = adj_cycle;
    end else if (sb_fence_owed[q] > 0 && adj_cycle - sb_fence_adj[q] > WINDOW) begin
      if (sb_g[q] > 0) begin
        fail($sformatf("%s: grant while a fence has been pending for %0d cycles with %0d grants outstanding", text,
                       adj_cycle - sb_fence_adj[q], sb_g[q]));
        sb_fence_adj[q] = adj_cycle;
      end else begin
        fail($sformatf("%s: fence pending for %0d cycles not carried", text, adj_cycle - sb_fence_adj[q]));
        sb_fence_owed[q] = 0;
      end
    end
    if (order) begin
      if (sb_order_owed[q] == 0 && !(sb_order_set_adj[q] > sb_order_taken_adj[q] - WINDOW)
          && sb_order_takes[q] >= sb_order_sets[q])
        fail({text, ": order carried with no order pending"});
      sb_order_takes[q]++;
      sb_order_owed[q] = 0;
      sb_order_taken_adj[q] = adj_cycle;
    end else if (sb_order_owed[q] > 0 && adj_cycle - sb_order_adj[q] > WINDOW) begin
      fail($sformatf("%s: order pending for %0d cycles not carried", text, adj_cycle - sb_order_adj[q]));
      sb_order_owed[q] = 0;
    end

    // A completion that emptied the grant count may have reached the bank after this grant's visit.
    if (adj_cycle - sb_pre_adj[q] <= window) begin
      d_widen(q, sb_pre_lo[q], sb_pre_hi[q]);
      if (sb_pre_entry[q] && sb_entry[q] == 0) sb_entry[q] = 2;
      sb_pre_adj[q] = -1000000;
    end

    // budget: the deficit for the first grant, one quantum for every later one
    quantum = quantum_of(sb_w[q]);
    quantum_old = quantum_from(reg_quantum_prev, sb_w_prev[q]);
    rated = (sb_t[q] != 0);
    changing = (quantum_changed == CHANGING) || (sb_cfg_changed[q] == CHANGING);
    settling = (cycle - quantum_changed <= WINDOW) || (cycle - sb_cfg_changed[q] <= WINDOW);
    candidates[0] = quantum;
    candidates[1] = settling ? quantum_old : quantum;
    recent_charge = (adj_cycle - sb_charge_adj[q] <= window);
    first_possible = (sb_g[q] == 0);
    later_possible = (sb_g[q] > 0) || recent_charge;
    if (check_budget && !changing) begin
      ok = 1'b0;
      new_lo = D_MAX;
      new_hi = D_MIN;
      foreach (candidates[i]) begin
        if (later_possible && budget == candidates[i]) begin
          // A visit that came before the recent charges reached the bank granted on the deficit before them.
          topped_range(q, candidates[i], D_MAX, lo, hi);
          if (recent_charge) begin
            raced = ((sb_d_lo[q] > 1 - recent_units(q, window) - candidates[i])
                     ? sb_d_lo[q] : 1 - recent_units(q, window) - candidates[i]) + candidates[i];
            if (raced < lo) lo = raced;
          end
          if (lo < new_lo) new_lo = lo;
          if (hi > new_hi) new_hi = hi;
          ok = 1'b1;
        end
        if (first_possible && d_budget_possible(q, budget, candidates[i])) begin
          if (budget < new_lo) new_lo = budget;
          if (budget > new_hi) new_hi = budget;
          ok = 1'b1;
        end
        if (first_possible && !rated && budget == candidates[i] && sb_d_lo[q] + candidates[i] <= 0) begin
          if (sb_d_lo[q] + candidates[i] < new_lo) new_lo = sb_d_lo[q] + candidates[i];
          if (new_hi < 0) new_hi = 0;
          ok = 1'b1;
        end
      end
      if (!ok) begin
        if (sb_g[q] > 0)
          fail($sformatf("%s: budget %0d with %0d grants outstanding, expected the quantum %0d", text, budget, sb_g[q],
                         quantum));
        else
          fail($sformatf("%s: budget %0d does not follow from deficit %s with quantum %0d%s", text, budget, d_text(q),
                         quantum, rated ? " (rate limited)" : ""));
        d_unknown(q);
      end else begin
        d_set(q, new_lo, new_hi);
      end
    end else begin
      d_unknown(q);
      if (first_possible && !later_possible && (rated || budget != quantum)) d_set(q, budget, budget);
    end

    // rate-limited queue returns no earlier than its interval allows
    if (rated && sb_ever_grant[q] && sb_grant_clean[q] && cycle - last_stall_cycle > WINDOW
        && rate_changed < sb_grant_cycle[q] - WINDOW && sb_cfg_changed[q] < sb_grant_cycle[q] - WINDOW) begin
      interval = interval_of(sb_t[q]);
      spacing = cycle - sb_grant_cycle[q];
      floor_cycles = longint'(interval - 1) * longint'(slot_cycles()) - 8;
      if (spacing < floor_cycles)
        fail($sformatf("%s: rate-limited grant %0d cycles after the last one, parked for at least %0d", text, spacing,
                       floor_cycles + 8));
    end

    // count, work expected and entry
    // A doorbell or not-empty completion that reached the bank after the previous grant's visit left A set there.
    sb_prev_grant_cycle[q] = sb_grant_cycle[q];
    if (on_work) sb_s[q] = 1'b1;
    sb_g[q]++;
    if (sb_g[q] > sb_g_worst[q]) sb_g_worst[q] = sb_g[q];
    if ((sb_g[q] >= 2 || sb_d_hi[q] < -64) && sb_entry[q] != 1) begin
      sb_entry[q] = 1;
      sb_entry_adj[q] = adj_cycle;
    end else if (sb_entry[q] == 0 && ((sb_g[q] == 1 && recent_charge) || sb_d_lo[q] < -64)) begin
      sb_entry[q] = 2;
    end
    if (fence) begin
      sb_blocked[q] = 1'b1;
      sb_ever_blocked[q] = 1'b1;
    end
    sb_work[q] = 1'b0;
    sb_grant_adj[q] = adj_cycle;
    sb_d_mark_adj[q] = adj_cycle;
    class_present_adj[grant_class] = adj_cycle;
    sb_grant_cycle[q] = cycle;
    sb_grant_clean[q] = (cycle - last_stall_cycle > WINDOW);
    sb_grants[q]++;
    if (fence) sb_fence_grants[q]++;
    if (order) sb_order_grants[q]++;
    sb_last_grant[q] = grant;
    sb_ever_grant[q] = 1'b1;
    sb_ever_fence[q] |= fence;
    sb_ever_order[q] |= order;
    update_wait(q);

    for (int i = 0; i < 8; i++) begin
      if (record_queue[i] == q && record_count[i] < 64) begin
        record_time[i][record_count[i]] = cycle;
        record_count[i]++;
      end
    end

    if (probe_armed && q == probe_queue) begin
      probe_result = int'(cycle - probe_doorbell_cycle);
      probe_armed = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------
  // transmit engine: one completion for every grant that moved

  function automatic int wqe_slot(int q, int index);
    return q * RING + (index % RING);
  endfunction

  function automatic void on_grant_move(logic [31:0] grant);
    int q;
    int budget;
    bit fence;
    bit order;
    int limit;
    int sent;
    int index;
    int slot;
    bit fence_used;
    bit order_used;
    bit fence_exists;
    bit order_exists;
    bit held;
    bit stop_fence;
    bit stop_order;
    bit empty;
    bit fence_clear;
    bit fence_unreached;
    bit order_unreached;
    int latency;
    completion_t entry;

    q = int'(grant[11:0]);
    budget = int'(grant[20:15]);
    fence = grant[21];
    order = grant[22];
    grants_moved++;
    class_grants[grant[14:12]]++;
    if (run_watch) begin
      run_grants++;
      if (int'(grant[14:12]) == run_class) begin
        run_length++;
        run_repeats++;
      end else begin
        run_length = 1;
      end
      if (run_length > run_longest) run_longest = run_length;
      run_class = int'(grant[14:12]);
    end
    if (measure_left > 0 && measure_mask[grant[14:12]]) measure_count++;
    count_total[CNT_GRANTS]++;

    fence_exists = 1'b0;
    order_exists = 1'b0;
    for (int i = tx_head[q]; i < tx_tail[q]; i++) begin
      fence_exists |= tx_fenced[wqe_slot(q, i)];
      order_exists |= tx_ordered[wqe_slot(q, i)];
    end

    // send in order up to the budget, each flag opening its first WQE once
    limit = 64 * budget;
    sent = 0;
    index = tx_head[q];
    fence_used = 1'b0;
    order_used = 1'b0;
    held = 1'b0;
    stop_fence = 1'b0;
    stop_order = 1'b0;
    fence_clear = fence && !fence_exists;
    while (sent < limit) begin
      if (index == tx_tail[q]) begin
        if (tx_backlog[q] > 0) begin
          // a backlog can end each grant with one larger message
          if (tx_backlog_last[q] > 0 && sent + tx_backlog[q] >= limit) sent += tx_backlog_last[q];
          else sent += tx_backlog[q];
          continue;
        end
        break;
      end
      slot = wqe_slot(q, index);
      if (tx_fenced[slot]) begin
        if (!fence || fence_used) begin
          stop_fence = 1'b1;
          break;
        end
        fence_used = 1'b1;
        tx_fenced[slot] = 1'b0;
        if (rnd_pct(tx_late_pct)) held = 1'b1;
        else fence_clear = 1'b1;
      end
      if (tx_ordered[slot]) begin
        if (!order || order_used) begin
          stop_order = 1'b1;
          break;
        end
        order_used = 1'b1;
        tx_ordered[slot] = 1'b0;
      end
      sent += tx_size[slot];
      index++;
    end
    tx_head[q] = index;

    // A held fence defers the report of the next fenced WQE to the completion that releases it.
    fence_unreached = stop_fence || (fence && !fence_used && fence_exists);
    order_unreached = stop_order || (order && !order_used && order_exists);
    if (held) begin
      tx_late_unreached[q] = fence_unreached;
      fence_unreached = 1'b0;
    end
    empty = (index == tx_tail[q]) && (tx_backlog[q] == 0);
    if (tx_force_bytes[q] >= 0) begin
      sent = tx_force_bytes[q];
      tx_force_bytes[q] = -1;
    end
    if (sent > 65535) sent = 65535;
    if (sent == 0) sb_zero_grants[q]++;
    sb_bytes[q] += sent;
    if (held) tx_late_pending[q] = 1'b1;

    // zero-byte grants after the one that emptied the queue
    if (sent == 0 && empty && !fence_clear) begin
      sb_empty_streak[q]++;
      if (sb_empty_streak[q] > empty_streak_worst) empty_streak_worst = sb_empty_streak[q];
      if (sb_empty_streak[q] == empty_bound + 1)
        fail($sformatf("queue %0d: %0d zero-byte grants after the grant that emptied it, at most %0d allowed", q,
                       sb_empty_streak[q], empty_bound));
    end else begin
      sb_empty_streak[q] = 0;
    end

    // one queue's completions keep the order of its grants
    // A completion due in cycle N moves in cycle N + 1 at the earliest, so 126 gives 127 and leaves a cycle in hand.
    latency = tx_fixed ? 126 : (tx_latency[q] > 0) ? tx_latency[q] : rnd_range(tx_latency_min, tx_latency_max);
    entry.due = cycle + latency;
    if (entry.due < tx_last_due[q]) entry.due = tx_last_due[q];
    tx_last_due[q] = entry.due;
    entry.granted = cycle;
    entry.data = {order_unreached, fence_unreached, fence_clear, empty, sent[15:0], q[11:0]};
    entry.late_follows = held;
    entry.releases_fence = 1'b0;
    entry.injected = 1'b0;
    cpl_list.push_back(entry);
  endfunction

  // ------------------------------------------------------------------
  // completion and doorbell handshakes

  function automatic void on_completion_move(completion_t word);
    logic [31:0] data;
    int q;
    int bytes;
    int units;
    bit empty;
    bit fence_clear;
    bit fence_unreached;
    bit order_unreached;
    bit could_regrant;
    bit set_possible;
    bit clear_possible;
    int lo;
    int hi;
    int set_lo;
    int set_hi;
    int set_entry;
    int clear_lo;
    int clear_hi;
    completion_t entry;

    data = word.data;
    q = int'(data[11:0]);
    if (trace) note($sformatf("completion %08h queue %0d", data, data[11:0]));
    bytes = int'(data[27:12]);
    empty = data[28];
    fence_clear = data[29];
    fence_unreached = data[30];
    order_unreached = data[31];
    touch(q);
    cpl_total++;
    if (tx_fixed && !word.injected && !word.releases_fence && cycle - word.granted > cpl_time_worst)
      cpl_time_worst = cycle - word.granted;

    if (word.releases_fence) tx_late_pending[q] = 1'b0;
    if (word.late_follows) begin
      entry.due = cycle + rnd_range(tx_late_delay_min, tx_late_delay_max);
      if (entry.due < tx_last_due[q]) entry.due = tx_last_due[q];
      tx_last_due[q] = entry.due;
      entry.granted = cycle;
      entry.data = {4'b0010, 16'd0, q[11:0]};
      entry.late_follows = 1'b0;
      entry.releases_fence = 1'b1;
      entry.injected = 1'b0;
      cpl_list.push_back(entry);
    end

    if (fence_clear && fence_unreached) cpl_clear_and_unreached++;
    if (empty && (fence_unreached || order_unreached)) begin
      count_total[CNT_CPL_DROPPED]++;
      return;
    end
    if (sb_g[q] == 0 && !sb_blocked[q]) begin
      count_total[CNT_CPL_STALE]++;
      return;
    end
    if (bytes > CONTRACT_BYTES) count_total[CNT_CPL_OVERRUN]++;

    // top-ups without a grant since the last event
    d_visits(q);

    // charge, saturating at -64 without an entry; the block may cut a charge to 127 units
    could_regrant = sb_g[q] > 0 && sb_s[q];
    units = (bytes + 63) / 64;
    sb_units_charged[q] += (units > 127) ? 127 : units;
    lo = sb_d_lo[q] - units;
    hi = sb_d_hi[q] - ((units > 127) ? 127 : units);
    if (sb_entry[q] == 0) begin
      if (lo < -64) lo = -64;
      if (hi < -64) hi = -64;
    end else if (sb_entry[q] == 2) begin
      if (hi < -64) hi = -64;
    end
    d_set(q, lo, hi);
    sb_charge_adj[q] = adj_cycle;
    sb_charge_units[q] = units;
    recent_charge_adj[q][recent_charge_next[q]] = adj_cycle;
    recent_charge_units[q][recent_charge_next[q]] = units;
    recent_charge_next[q] = (recent_charge_next[q] + 1) % 32;
    if (sb_g[q] > 0) sb_g[q]--;

    // fence_unreached always sets F and clears B
    if (fence_clear) sb_blocked[q] = 1'b0;
    if (fence_unreached) begin
      if (sb_fence_owed[q] > 0 && sb_g[q] > 0) cpl_unreached_pending++;
      sb_blocked[q] = 1'b0;
      set_fence_owed(q);
    end
    if (order_unreached) set_order_owed(q);

    // A not-empty completion sets S while grants remain and A when it leaves none. The bank's G is never below the
    // bench's, which counts a grant only once it is presented, so a bench G of 0 may still mean S at the bank, and
    // the grant that explains it is presented later.
    if (!empty) begin
      if (sb_g[q] > 0) begin
        sb_s[q] = 1'b1;
      end else begin
        sb_work[q] = 1'b1;
        sb_work_adj[q] = adj_cycle;
      end
    end else begin
      sb_s[q] = 1'b0;
    end
    if (sb_g[q] == 0) sb_s[q] = 1'b0;
    if (could_regrant && !(sb_g[q] > 0 && sb_s[q])) begin
      sb_s_lost_adj[q] = adj_cycle;
      sb_s_lost_cycle[q] = cycle;
    end

    // last grant back: an idle queue keeps its debt but no credit, and the entry frees unless debt with work
    if (sb_g[q] == 0) begin
      sb_pre_lo[q] = sb_d_lo[q];
      sb_pre_hi[q] = sb_d_hi[q];
      sb_pre_entry[q] = (sb_entry[q] != 0);
      sb_pre_adj[q] = adj_cycle;
      set_possible = sb_work[q] || (sb_work_adj[q] > sb_grant_adj[q] - WINDOW);
      clear_possible = !sb_work[q] || (empty && sb_work_adj[q] == sb_doorbell_adj[q]
                                       && adj_cycle - sb_doorbell_adj[q] <= WINDOW);
      clear_lo = (sb_d_lo[q] > 0) ? 0 : (sb_d_lo[q] < -64) ? -64 : sb_d_lo[q];
      clear_hi = (sb_d_hi[q] > 0) ? 0 : (sb_d_hi[q] < -64) ? -64 : sb_d_hi[q];
      set_lo = sb_d_lo[q];
      set_hi = (sb_d_hi[q] > 63) ? 63 : sb_d_hi[q];
      if (sb_d_hi[q] < -64) set_entry = (sb_entry[q] == 0) ? 0 : sb_entry[q];
      else if (sb_d_lo[q] >= -64 || sb_entry[q] == 0) set_entry = 0;
      else set_entry = 2;
      if (sb_d_hi[q] < -64) set_hi = sb_d_hi[q];
      if (sb_entry[q] != 0 && set_entry != 1) bank_free_adj[bank_of(q)] = adj_cycle;
      if (set_possible && clear_possible) begin
        d_set(q, (clear_lo < set_lo) ? clear_lo : set_lo, (clear_hi > set_hi) ? clear_hi : set_hi);
        sb_entry[q] = (set_entry == 0) ? 0 : 2;
      end else if (set_possible) begin
        d_set(q, set_lo, set_hi);
        sb_entry[q] = set_entry;
      end else begin
        d_set(q, clear_lo, clear_hi);
        sb_entry[q] = 0;
        // a doorbell that moves just after this completion may have reached the bank first
        sb_alt_lo[q] = set_lo;
        sb_alt_hi[q] = set_hi;
        sb_alt_entry[q] = set_entry;
        sb_alt_adj[q] = adj_cycle;
      end
    end
    sb_completion_cycle[q] = cycle;
    sb_completion_adj[q] = adj_cycle;
    sb_d_mark_adj[q] = adj_cycle;
    if (empty) sb_empty_cycle[q] = cycle;
    update_wait(q);

    // a host that posts one WQE each time the queue runs dry
    if (refill_on_empty[q] > 0 && empty && tx_head[q] == tx_tail[q] && tx_staged[q] == 0)
      push_doorbell(q, sb_class[q], 1, refill_on_empty[q], 1'b0, 1'b0, '0);
  endfunction

  function automatic void post_wqes(int q, doorbell_t entry);
    int slot;
    int count;
    int fence_at;
    int order_at;
    count = int'(entry.count);
    fence_at = count - 1;
    order_at = count - 1 - (entry.fence_last ? 1 : 0);
    if (entry.size == 0) begin
      fence_at = rnd_range(0, count - 1);
      order_at = rnd_range(0, count - 1);
      if (order_at == fence_at && entry.fence_last) order_at = (fence_at + 1) % count;
    end
    for (int i = 0; i < count; i++) begin
      slot = wqe_slot(q, tx_tail[q]);
      tx_size[slot] = (entry.size != 0) ? int'(entry.size) : rnd_range(1, 4096);
      tx_fenced[slot] = entry.fence_last && (i == fence_at);
      tx_ordered[slot] = entry.order_last && (i == order_at);
      tx_tail[q]++;
      if (tx_tail[q] - tx_head[q] > RING) fail($sformatf("queue %0d: bench WQE ring overflow", q));
    end
  endfunction

  // Post a WQE without ringing, as a host does before one doorbell for several WQEs.
  function automatic void post_direct(int q, int size, bit fence, bit order);
    int slot;
    slot = wqe_slot(q, tx_tail[q]);
    tx_size[slot] = size;
    tx_fenced[slot] = fence;
    tx_ordered[slot] = order;
    tx_tail[q]++;
    touch(q);
  endfunction

  function automatic void on_doorbell_move(doorbell_t entry);
    int q;
    int doorbell_class;
    bit malformed;
    q = int'(entry.data[11:0]);
    if (trace) note($sformatf("doorbell %08h queue %0d", entry.data, entry.data[11:0]));
    doorbell_class = int'(entry.data[14:12]);
    malformed = (entry.data[31:17] != 0) || (doorbell_class >= num_classes);
    touch(q);
    db_total++;
    tx_staged[q] -= int'(entry.count);
    if (malformed) begin
      count_total[CNT_DB_DROPPED]++;
      return;
    end
    post_wqes(q, entry);
    if (doorbell_class != sb_class[q]) begin
      sb_class_prev[q] = sb_class[q];
      sb_class[q] = doorbell_class;
      sb_class_adj[q] = adj_cycle;
    end
    sb_work[q] = 1'b1;
    sb_work_adj[q] = adj_cycle;
    sb_doorbell_adj[q] = adj_cycle;
    if (entry.data[15]) set_fence_owed(q);
    if (entry.data[16]) set_order_owed(q);
    if (adj_cycle - sb_alt_adj[q] <= WINDOW) begin
      d_widen(q, sb_alt_lo[q], sb_alt_hi[q]);
      if (sb_alt_entry[q] != 0) sb_entry[q] = 2;
    end
    sb_alt_adj[q] = -1000000;
    update_wait(q);
  endfunction

  // ------------------------------------------------------------------
  // model reset when the core reset is seen

  function automatic void model_core_reset();
    completion_t held;
    doorbell_t keep;
    bit keep_valid;
    for (int q = 0; q < QUEUES; q++) begin
      reset_queue_model(q);
      tx_staged[q] = 0;
    end
    // The host holds its doorbell on the link until it moves.
    keep_valid = db_valid;
    keep = db_current;
    db_fifo.delete();
    if (keep_valid) begin
      tx_staged[keep.data[11:0]] += int'(keep.count);
    end
    // The transmit engine discards every grant from before the reset, so the completion it offers is withdrawn
    // too. It can no longer move at the first edge of the reset, because cpl_ready falls with rst_n.
    cpl_list.delete();
    cpl_valid <= 1'b0;
    reg_quantum = QUANTUM_RESET;
    reg_quantum_prev = QUANTUM_RESET;
    foreach (bank_free_adj[i]) bank_free_adj[i] = -1000000;
    foreach (class_present_adj[i]) class_present_adj[i] = -1000000;
    reg_rate_slot = RATE_SLOT_RESET;
    reg_rate_interval = RATE_INTERVAL_RESET;
    reg_queue_sel = '0;
    quantum_changed = -1000000;
    quantum_end_adj = -1000000;
    rate_changed = -1000000;
    for (int i = 0; i < 5; i++) begin
      count_total[i] = 0;
      count_cleared[i] = 0;
    end
    gnt_pending = 1'b0;
    probe_armed = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // drivers

  function automatic void drive_doorbell();
    if (!db_valid || db_ready) begin
      if (db_fifo.size() > 0 && !rnd_pct(db_gap_pct)) begin
        db_current = db_fifo.pop_front();
        db_valid <= 1'b1;
        db_data <= db_current.data;
      end else begin
        db_valid <= 1'b0;
      end
    end
  endfunction

  function automatic int completions_waiting(int q);
    int count;
    count = 0;
    foreach (cpl_list[i]) if (int'(cpl_list[i].data[11:0]) == q && !cpl_list[i].injected) count++;
    return count;
  endfunction

  function automatic void drive_completion();
    int candidates [8];
    int count;
    int pick;
    int q;
    if (!cpl_valid || cpl_ready) begin
      // only the oldest completion of each queue may go, in any order across queues
      count = 0;
      for (int i = 0; i < cpl_list.size() && count < 8; i++) begin
        q = int'(cpl_list[i].data[11:0]);
        if (cpl_list[i].injected) begin
          if (cpl_list[i].due <= cycle) begin
            candidates[count] = i;
            count++;
          end
          continue;
        end
        if (cpl_pick_stamp[q] == cycle) continue;
        cpl_pick_stamp[q] = cycle;
        // Test the hold before counting. Verilator drops the short cut of && around a pure function, and the count
        // on every candidate would then take most of the run time of the workload.
        if (tx_keep[q] > 0) begin
          if (completions_waiting(q) <= tx_keep[q]) continue;
        end
        if (cpl_list[i].due <= cycle) begin
          candidates[count] = i;
          count++;
        end
      end
      if (count > 0 && !rnd_pct(cpl_gap_pct)) begin
        pick = candidates[tx_fixed ? 0 : rnd_range(0, count - 1)];
        cpl_current = cpl_list[pick];
        cpl_list.delete(pick);
        if (cpl_current.releases_fence) begin
          q = int'(cpl_current.data[11:0]);
          cpl_current.data[30] = tx_late_unreached[q];
          cpl_current.data[28] = (tx_head[q] == tx_tail[q]) && (tx_backlog[q] == 0);
        end
        cpl_valid <= 1'b1;
        cpl_data <= cpl_current.data;
      end else begin
        cpl_valid <= 1'b0;
      end
    end
  endfunction

  function automatic void drive_grant_ready();
    case (gnt_mode)
      1: gnt_ready <= !gnt_ready;
      2: gnt_ready <= rnd_pct(gnt_pct);
      3: gnt_ready <= gnt_ready ? rnd_pct(90) : rnd_pct(8);
      default: gnt_ready <= 1'b1;
    endcase
  endfunction

  function automatic int queue_load(int q);
    return tx_tail[q] - tx_head[q] + tx_staged[q];
  endfunction

  function automatic void push_doorbell(int q, int doorbell_class, int count, int size, bit fence, bit order,
                                        logic [14:0] reserved);
    doorbell_t entry;
    entry.data = {reserved, order, fence, doorbell_class[2:0], q[11:0]};
    entry.count = count[7:0];
    entry.size = size[15:0];
    entry.fence_last = fence;
    entry.order_last = order;
    if (reserved == 0 && doorbell_class < num_classes) begin
      tx_staged[q] += count;
    end else begin
      entry.count = '0;
      entry.fence_last = 1'b0;
      entry.order_last = 1'b0;
    end
    touch(q);
    db_fifo.push_back(entry);
  endfunction

  function automatic void run_generator();
    int q;
    int count;
    bit fence;
    bit order;
    if (!gen_enable || gen_list.size() == 0 || db_fifo.size() >= 4) return;
    for (int tries = 0; tries < 4; tries++) begin
      gen_pointer = (gen_pointer + 1) % gen_list.size();
      q = gen_list[gen_pointer];
      if (gen_on[q] && queue_load(q) < gen_low[q]) begin
        count = gen_batch[q];
        if (queue_load(q) + count > RING - 2) count = RING - 2 - queue_load(q);
        if (count < 2) continue;
        fence = rnd_pct(gen_fence_pct);
        order = rnd_pct(gen_order_pct);
        push_doorbell(q, gen_class[q], count, gen_size[q], fence, order, '0);
        return;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // monitor

  longint live_scan;
  bit     core_reset_held;

  // Judge a reset from its first clock edge only when it was seen to fall strictly between two edges. At power-on
  // the resets are low from the start and the synchronizers clear at the first edge, and a reset asserted in the
  // time step of an edge races that edge in the simulator, which then may not see the fall before the next edge.
  // Both keep the allowance of three cycles.
  realtime rst_n_fall_time = -1.0;
  realtime presetn_fall_time = -1.0;
  realtime clk_high_time = 0.0;
  realtime clk_low_time = -1.0;
  realtime pclk_high_time = 0.0;
  realtime pclk_low_time = -1.0;

  always @(negedge rst_n) if ($realtime > 0.0) rst_n_fall_time = $realtime;
  always @(negedge presetn) if ($realtime > 0.0) presetn_fall_time = $realtime;

  always @(posedge clk) begin
    cycle = cycle + 1;

    // core reset and initialization
    if (rst_n !== 1'b1) begin
      if (!reset_low_seen) begin
        reset_low_seen = 1'b1;
        reset_fall_cycle = cycle;
        model_core_reset();
      end
      core_up = 1'b0;
      init_wait = 1'b0;
    end else if (reset_low_seen) begin
      reset_low_seen = 1'b0;
      reset_rise_cycle = cycle;
      init_wait = 1'b1;
    end
    if (init_wait) begin
      if (db_ready === 1'b1 && cpl_ready === 1'b1) begin
        init_wait = 1'b0;
        core_up = 1'b1;
        core_up_cycle = cycle;
        if (cycle - reset_rise_cycle > init_cycles_worst) init_cycles_worst = int'(cycle - reset_rise_cycle);
        if (cycle - reset_rise_cycle > INIT_LIMIT + 1)
          fail($sformatf("initialization took %0d cycles after the core reset", cycle - reset_rise_cycle));
      end else if (cycle - reset_rise_cycle > INIT_LIMIT + 1 && (cycle - reset_rise_cycle) % 1000 == INIT_LIMIT + 2) begin
        fail("db_ready and cpl_ready not both high 140 cycles after the core reset");
      end
    end
    // A core reset asserted before this edge has already cut the link outputs. One asserted at the edge itself may
    // still let a word move there, which is then lost with the core state.
    if (rst_n === 1'b1) clk_high_time = $realtime;
    else if (clk_low_time < clk_high_time) clk_low_time = $realtime;
    core_reset_held = rst_n !== 1'b1 && rst_n_fall_time > clk_high_time && rst_n_fall_time < clk_low_time;
    if (core_reset_held) begin
      if (db_valid && db_ready === 1'b1) fail("doorbell moved at a clock edge after rst_n was asserted");
      if (cpl_valid && cpl_ready === 1'b1) fail("completion moved at a clock edge after rst_n was asserted");
      if (gnt_valid === 1'b1 && gnt_ready) fail("grant moved at a clock edge after rst_n was asserted");
    end
    if (core_reset_held || (!core_up && cycle - reset_fall_cycle >= 3)) begin
      if (db_ready !== 1'b0) fail("db_ready not low during reset or initialization");
      if (cpl_ready !== 1'b0) fail("cpl_ready not low during reset or initialization");
      if (gnt_valid !== 1'b0) fail("gnt_valid not low during reset or initialization");
    end
    if (core_up && ($isunknown(db_ready) || $isunknown(cpl_ready) || $isunknown(gnt_valid)
                    || (gnt_valid === 1'b1 && $isunknown(gnt_data))))
      fail("unknown value on a link output after initialization");

    // grants: check when first presented, then hold until taken
    if (core_up && gnt_valid === 1'b1) begin
      if (!gnt_pending) on_grant_present(gnt_data);
      else if (gnt_data !== gnt_held) fail($sformatf("grant changed from %08h to %08h before it moved", gnt_held, gnt_data));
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
    if ((gnt_valid === 1'b1 && gnt_ready) || (db_valid && db_ready === 1'b1) || (cpl_valid && cpl_ready === 1'b1))
      last_move_cycle = cycle;
    if (gnt_valid === 1'b1 && !gnt_ready) begin
      stall_cycles++;
      last_stall_cycle = cycle;
    end else begin
      adj_cycle++;
    end

    // Drop a word taken in the cycle the core reset is asserted, as it is lost with the core state.
    if (db_valid && db_ready === 1'b1 && rst_n !== 1'b1) begin
      db_total++;
      tx_staged[db_current.data[11:0]] = 0;
    end else if (db_valid && db_ready === 1'b1) begin
      if (probe_armed && int'(db_current.data[11:0]) == probe_queue) probe_doorbell_cycle = cycle;
      on_doorbell_move(db_current);
    end
    if (cpl_valid && cpl_ready === 1'b1 && rst_n === 1'b1) on_completion_move(cpl_current);

    if (measure_left > 0) measure_left--;

    // next words
    drive_doorbell();
    drive_completion();
    drive_grant_ready();
    run_generator();

    // every queue with work is granted in time
    if (core_up && cycle >= live_scan) begin
      live_scan = cycle + 256;
      foreach (touched[i]) begin
        int q;
        q = touched[i];
        if (sb_waiting[q] && cycle - sb_wait_since[q] > queue_live_limit(q)) begin
          fail($sformatf("queue %0d has waited %0d cycles for a grant (class %0d, W %0d, T %0d, deficit %s)", q,
                         cycle - sb_wait_since[q], sb_class[q], sb_w[q], sb_t[q], d_text(q)));
          sb_wait_since[q] = cycle;
        end
      end
    end

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // APB requester

  bit     apb_busy;
  longint apb_start_cycle;
  longint apb_end_cycle;
  bit     apb_abandoned;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    apb_abandoned = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    @(posedge pclk);
    while (presetn !== 1'b1) @(posedge pclk);
    apb_psel_q <= 1'b1;
    apb_penable_q <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_start_cycle = cycle;
    @(posedge pclk);
    apb_penable_q <= presetn;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1 || !apb_penable_q) begin
        apb_abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
          fail($sformatf("unknown APB response at address %03h", address));
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h got no pready in %0d pclk cycles", address, APB_TIMEOUT));
        break;
      end
    end
    apb_psel_q <= 1'b0;
    apb_penable_q <= 1'b0;
    apb_end_cycle = cycle;
    apb_busy = 1'b0;
    if (trace)
      note($sformatf("APB %s %03h %08h from cycle %0d, %s at %0t", write ? "write" : "read", address,
                     write ? wdata : rdata, apb_start_cycle, apb_abandoned ? "abandoned" : slverr ? "pslverr" : "ready",
                     $realtime));
  endtask

  // check the completer side at every pclk edge in an APB reset
  always @(posedge pclk) begin
    if (presetn === 1'b1) pclk_high_time = $realtime;
    else if (pclk_low_time < pclk_high_time) pclk_low_time = $realtime;
    if (presetn !== 1'b1 && presetn_fall_time > pclk_high_time && presetn_fall_time < pclk_low_time
        && apb_pready !== 1'b0)
      fail("apb_pready not low at a pclk edge after presetn was asserted");
  end

  // Drop a request in progress when presetn is asserted, as the requester is reset with it.
  always @(negedge presetn) begin
    apb_psel_q <= 1'b0;
    apb_penable_q <= 1'b0;
  end

  localparam longint CHANGING = 64'sh3FFF_FFFF_FFFF_FFFF;

  // A QUANTUM write takes effect at some cycle of its access. Visits during it may top up with either quantum, so
  // an active queue's deficit is no longer known, and grants are judged by either value until the access ends.
  function automatic void quantum_change_begin();
    quantum_changed = CHANGING;
    foreach (touched[i]) if (sb_work[touched[i]] || sb_g[touched[i]] > 0 || sb_blocked[touched[i]]) d_unknown(touched[i]);
  endfunction

  function automatic void quantum_change_end(logic [31:0] previous, logic [31:0] value);
    reg_quantum_prev = previous;
    reg_quantum = value;
    quantum_changed = cycle;
    quantum_end_adj = adj_cycle;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;

    // The write takes effect at some cycle of the access, so grants are judged by either value until it ends.
    case (address)
      REG_QUANTUM: quantum_change_begin();
      REG_RATE_SLOT, REG_RATE_INTERVAL: rate_changed = CHANGING;
      REG_QUEUE_CFG: begin
        sb_cfg_changed[reg_queue_sel[11:0]] = CHANGING;
        if (sb_work[reg_queue_sel[11:0]] || sb_g[reg_queue_sel[11:0]] > 0 || sb_blocked[reg_queue_sel[11:0]])
          d_unknown(int'(reg_queue_sel[11:0]));
      end
      default: ;
    endcase
    apb_access(1'b1, address, data, unused, slverr);
    if (slverr) fail($sformatf("APB write of %08h to %03h ended with pslverr", data, address));
    case (address)
      REG_QUANTUM: quantum_change_end(reg_quantum, data);
      REG_RATE_SLOT: begin
        reg_rate_slot = data;
        rate_changed = cycle;
      end
      REG_RATE_INTERVAL: begin
        reg_rate_interval = data;
        rate_changed = cycle;
      end
      REG_QUEUE_SEL: reg_queue_sel = data;
      REG_QUEUE_CFG: begin
        sb_w_prev[reg_queue_sel[11:0]] = sb_w[reg_queue_sel[11:0]];
        sb_w[reg_queue_sel[11:0]] = int'(data[1:0]);
        sb_t[reg_queue_sel[11:0]] = int'(data[5:4]);
        sb_cfg_changed[reg_queue_sel[11:0]] = cycle;
        sb_cfg_end_adj[reg_queue_sel[11:0]] = adj_cycle;
        touch(int'(reg_queue_sel[11:0]));
      end
      REG_DB_DROPPED, REG_CPL_DROPPED, REG_CPL_STALE, REG_CPL_OVERRUN, REG_GRANTS: begin
        count_cleared[(address - REG_DB_DROPPED) / 4] = count_total[(address - REG_DB_DROPPED) / 4];
      end
      default: ;
    endcase
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, address, '0, data, slverr);
    if (slverr) fail($sformatf("APB read of %03h ended with pslverr", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic set_queue_cfg(input int q, input int weight, input int rate);
    if (reg_queue_sel[11:0] != q[11:0]) reg_write(REG_QUEUE_SEL, q);
    reg_write(REG_QUEUE_CFG, (rate << 4) | weight);
  endtask

  task automatic read_queue_state(input int q, output logic [31:0] state);
    if (reg_queue_sel[11:0] != q[11:0]) reg_write(REG_QUEUE_SEL, q);
    reg_read(REG_QUEUE_STATE, state);
  endtask

  function automatic int state_deficit(logic [31:0] state);
    return int'($signed(state[6:0]));
  endfunction

  task automatic read_queue_grants(input int q, output logic [31:0] grants);
    if (reg_queue_sel[11:0] != q[11:0]) reg_write(REG_QUEUE_SEL, q);
    reg_read(REG_QUEUE_GRANTS, grants);
  endtask

  function automatic int grants_deficit(logic [31:0] grants);
    return int'($signed(grants[30:16]));
  endfunction

  // QUEUE_STATE shows the deficit limited to -64 to 63
  function automatic int limited(int value);
    return (value < -64) ? -64 : (value > 63) ? 63 : value;
  endfunction

  // Fields of QUEUE_GRANTS that hold in any state between two events.
  function automatic void check_grants_word(int q, logic [31:0] grants);
    int deficit;
    deficit = grants_deficit(grants);
    if (grants[7] || grants[15:10] != 0 || grants[31])
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h has bits set outside its fields", q, grants));
    if (grants[6:0] == 0 && grants[8])
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h shows work expected with no grant outstanding", q, grants));
    if (grants[6:0] >= 2 && !grants[9])
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h shows %0d grants outstanding without a grant-table entry", q, grants,
                     grants[6:0]));
    if (!grants[9] && (deficit < -64 || deficit > 63))
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h deficit %0d outside -64 to 63 without a grant-table entry", q, grants,
                     deficit));
  endfunction

  // Compare a queue that has been quiet for a while with the model.
  task automatic check_queue_quiet(input int q);
    logic [31:0] state;
    logic [31:0] grants;
    int deficit;
    read_queue_state(q, state);
    reg_read(REG_QUEUE_GRANTS, grants);
    check_grants_word(q, grants);
    deficit = grants_deficit(grants);
    if (deficit < sb_d_lo[q] || deficit > sb_d_hi[q])
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h deficit %0d, expected %s", q, grants, deficit, d_text(q)));
    d_set(q, deficit, deficit);
    if (state_deficit(state) != limited(deficit))
      fail($sformatf("queue %0d: QUEUE_STATE %08h deficit %0d, QUEUE_GRANTS deficit %0d", q, state, state_deficit(state),
                     deficit));
    if (int'(grants[6:0]) != sb_g[q])
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h shows %0d grants outstanding, expected %0d", q, grants, grants[6:0],
                     sb_g[q]));
    if (grants[8] !== (sb_g[q] > 0 && sb_s[q]))
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h work-expected bit wrong", q, grants));
    if (sb_entry[q] != 2 && grants[9] !== (sb_entry[q] == 1))
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h grant-table entry bit wrong", q, grants));
    sb_entry[q] = grants[9] ? 1 : 0;
    if (int'(state[9:7]) != sb_class[q]) fail($sformatf("queue %0d: QUEUE_STATE %08h class %0d, expected %0d", q, state,
                                                 state[9:7], sb_class[q]));
    if (state[10] !== (sb_g[q] > 0)) fail($sformatf("queue %0d: QUEUE_STATE %08h in-flight bit wrong", q, state));
    if (state[12] !== sb_work[q]) fail($sformatf("queue %0d: QUEUE_STATE %08h work-pending bit wrong", q, state));
    if (state[13] !== (sb_fence_owed[q] > 0)) fail($sformatf("queue %0d: QUEUE_STATE %08h fence-pending bit wrong", q, state));
    if (state[14] !== sb_blocked[q]) fail($sformatf("queue %0d: QUEUE_STATE %08h fence-blocked bit wrong", q, state));
    if (state[15] !== (sb_order_owed[q] > 0)) fail($sformatf("queue %0d: QUEUE_STATE %08h order-pending bit wrong", q, state));
    if (int'(state[29:28]) != sb_w[q] || int'(state[31:30]) != sb_t[q])
      fail($sformatf("queue %0d: QUEUE_STATE %08h W or T differ from the configured %0d and %0d", q, state, sb_w[q], sb_t[q]));
    if (sb_t[q] == 0 && state[11]) fail($sformatf("queue %0d: QUEUE_STATE %08h parked without a rate code", q, state));
  endtask

  // A busy queue reads as some state between two events: check the fields that cannot move.
  task automatic check_queue_busy(input int q);
    logic [31:0] state;
    logic [31:0] grants;
    longint start;
    start = cycle;
    read_queue_state(q, state);
    reg_read(REG_QUEUE_GRANTS, grants);
    if (int'(state[9:7]) != sb_class[q] && int'(state[9:7]) != sb_class_prev[q])
      fail($sformatf("queue %0d: QUEUE_STATE %08h class %0d was never rung", q, state, state[9:7]));
    if (sb_cfg_changed[q] < start - WINDOW && (int'(state[29:28]) != sb_w[q] || int'(state[31:30]) != sb_t[q]))
      fail($sformatf("queue %0d: QUEUE_STATE %08h W or T differ from the configured %0d and %0d", q, state, sb_w[q], sb_t[q]));
    if (state[11] && sb_t[q] == 0 && sb_cfg_changed[q] < 0)
      fail($sformatf("queue %0d: QUEUE_STATE %08h parked, but never rate limited", q, state));
    if (state[10] && !sb_ever_grant[q]) fail($sformatf("queue %0d: QUEUE_STATE %08h in flight, never granted", q, state));
    if (state[14] && !sb_ever_blocked[q]) fail($sformatf("queue %0d: QUEUE_STATE %08h blocked, never fenced", q, state));
    check_grants_word(q, grants);
    if (grants[6:0] != 0 && !sb_ever_grant[q])
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h grants outstanding, never granted", q, grants));
    if (int'(grants[6:0]) > sb_g_worst[q] + 16)
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h shows %0d grants, the bench saw at most %0d outstanding", q, grants,
                     grants[6:0], sb_g_worst[q]));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    string names [5];
    names = '{"DB_DROPPED", "CPL_DROPPED", "CPL_STALE", "CPL_OVERRUN", "GRANTS"};
    for (int i = 0; i < 5; i++) begin
      reg_read(REG_DB_DROPPED + 4 * i, data);
      if (longint'(data) != count_total[i] - count_cleared[i])
        fail($sformatf("%s reads %0d, expected %0d", names[i], data, count_total[i] - count_cleared[i]));
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 5; i++) reg_write(REG_DB_DROPPED + 4 * i, rnd());
  endtask

  // ------------------------------------------------------------------
  // traffic helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring(input int q, input int doorbell_class, input int count, input int size, input bit fence = 0,
                      input bit order = 0);
    push_doorbell(q, doorbell_class, count, size, fence, order, '0);
  endtask

  task automatic start_queue(input int q, input int queue_class, input int size, input int low = 12,
                             input int batch = 8);
    gen_on[q] = 1'b1;
    gen_class[q] = queue_class;
    gen_size[q] = size;
    gen_low[q] = low;
    gen_batch[q] = batch;
    touch(q);
    foreach (gen_list[i]) if (gen_list[i] == q) return;
    gen_list.push_back(q);
  endtask

  task automatic stop_queue(input int q);
    gen_on[q] = 1'b0;
    tx_backlog[q] = 0;
  endtask

  task automatic stop_all();
    foreach (gen_list[i]) gen_on[gen_list[i]] = 1'b0;
    gen_list.delete();
    foreach (touched[i]) tx_backlog[touched[i]] = 0;
  endtask

  task automatic backlog(input int q, input int queue_class, input int size);
    tx_backlog[q] = size;
    ring(q, queue_class, 1, size);
  endtask

  function automatic bit bench_idle();
    if (db_fifo.size() > 0 || db_valid || cpl_list.size() > 0 || cpl_valid || gnt_pending) return 1'b0;
    foreach (touched[i]) begin
      int q;
      q = touched[i];
      if ((sb_g[q] > 0) || sb_blocked[q] || sb_work[q] || tx_late_pending[q]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit, input string where);
    int waited;
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (!bench_idle()) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles", where, limit));
      foreach (touched[i]) begin
        int q;
        q = touched[i];
        if ((sb_g[q] > 0) || sb_blocked[q] || sb_work[q])
          note($sformatf("  queue %0d: grants %0d blocked %0d work %0d class %0d T %0d deficit %s wqes %0d", q, sb_g[q],
                         sb_blocked[q], sb_work[q], sb_class[q], sb_t[q], d_text(q), tx_tail[q] - tx_head[q]));
      end
    end
    wait_cycles(24);
  endtask

  task automatic wait_grant(input int q, input int limit, output logic [31:0] grant);
    int previous;
    int waited;
    previous = sb_grants[q];
    waited = 0;
    while (sb_grants[q] == previous && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    grant = sb_last_grant[q];
    if (sb_grants[q] == previous) begin
      fail($sformatf("queue %0d: no grant within %0d cycles", q, limit));
      grant = '0;
    end
  endtask

  // Wait for a grant of the queue with the given fence flag, order flag or class (-1 for any).
  task automatic wait_grant_where(input int q, input int limit, input int fence, input int order, input int grant_class,
                                  output logic [31:0] grant);
    int seen;
    int waited;
    bit found;
    seen = sb_grants[q];
    waited = 0;
    found = 1'b0;
    while (!found && waited < limit) begin
      @(posedge clk);
      waited++;
      if (sb_grants[q] != seen) begin
        seen = sb_grants[q];
        grant = sb_last_grant[q];
        found = (fence < 0 || grant[21] == fence[0]) && (order < 0 || grant[22] == order[0])
             && (grant_class < 0 || int'(grant[14:12]) == grant_class);
      end
    end
    if (!found) begin
      fail($sformatf("queue %0d: no grant with fence %0d, order %0d, class %0d within %0d cycles", q, fence, order,
                     grant_class, limit));
      grant = '0;
    end
  endtask

  // A fenced doorbell holds the queue to one grant until its completion, which some cases need.
  task automatic ring_once(input int q, input int doorbell_class, input int count, input int size);
    ring(q, doorbell_class, count, size, 1'b1, 1'b0);
  endtask

  task automatic wait_completion(input int q, input int limit);
    int waited;
    waited = 0;
    while (((sb_g[q] > 0) || tx_late_pending[q]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if ((sb_g[q] > 0)) fail($sformatf("queue %0d: completion not sent within %0d cycles", q, limit));
  endtask

  // ------------------------------------------------------------------
  // resets

  bit reset_hold_links;

  task automatic core_reset(input real length_ns);
    #(rnd_range(0, 900) * 0.001);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic both_resets(input real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  function automatic real core_reset_min();
    real by_clk;
    real by_pclk;
    by_clk = 32.0 * clk_period;
    by_pclk = 4.0 * pclk_period;
    return (by_clk > by_pclk) ? by_clk : by_pclk;
  endfunction

  task automatic wait_core_up(input string where);
    int waited;
    waited = 0;
    while (!core_up && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!core_up) fail({where, ": core did not come out of initialization"});
  endtask

  // Read STATUS until initialization is reported, checking pslverr against the bench's view of the core.
  task automatic wait_status_ready(input string where);
    logic [31:0] data;
    bit slverr;
    longint started;
    for (int i = 0; i < 40; i++) begin
      started = cycle;
      apb_access(1'b0, REG_STATUS, '0, data, slverr);
      if (!slverr && data[0]) return;
      if (slverr && core_up && started > reset_rise_cycle + INIT_LIMIT + 60)
        fail($sformatf("%s: STATUS read ended with pslverr %0d cycles after initialization", where, cycle - started));
      if (!slverr && !data[0] && core_up && started > reset_rise_cycle + INIT_LIMIT + 60)
        fail($sformatf("%s: STATUS[0] still 0 after initialization", where));
    end
    fail({where, ": STATUS never reported initialization done"});
  endtask

  task automatic restore_defaults();
    reg_write(REG_QUANTUM, QUANTUM_RESET);
    reg_write(REG_RATE_SLOT, RATE_SLOT_RESET);
    reg_write(REG_RATE_INTERVAL, RATE_INTERVAL_RESET);
  endtask

  // ------------------------------------------------------------------
  // tests

  // ------------------------------------------------------------------
  // shared steps

  function automatic int bank_of(int q);
    return (q & 7) ^ ((q >> 3) & 7) ^ ((q >> 6) & 7) ^ ((q >> 9) & 7);
  endfunction

  function automatic bit in_list(int value, int list [$]);
    foreach (list[i]) if (list[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  // distinct queues, away from the ones in use
  task automatic pick_queues(input int count, inout int used [$], output int picked [$]);
    int q;
    picked.delete();
    while (picked.size() < count) begin
      q = rnd_range(0, QUEUES - 1);
      if (!in_list(q, used) && !sb_touched[q]) begin
        picked.push_back(q);
        used.push_back(q);
      end
    end
  endtask

  task automatic measure(input int cycles, input int mask, output longint count);
    measure_count = 0;
    measure_mask = mask;
    measure_left = cycles;
    while (measure_left > 0) @(posedge clk);
    count = measure_count;
  endtask

  task automatic wait_queues_idle(input int list [$], input int limit, input string where);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      foreach (list[i]) if ((sb_g[list[i]] > 0) || sb_work[list[i]] || sb_blocked[list[i]] || queue_load(list[i]) > 0)
        busy = 1'b1;
      if (busy) begin
        wait_cycles(8);
        waited += 8;
      end
    end while (busy && waited < limit);
    if (busy) fail({where, ": queues did not drain"});
  endtask

  task automatic start_checks();
    logic [31:0] data;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, data);
    if (!data[0]) fail("STATUS[0] is 0 after initialization");
    num_classes = int'(data[11:8]);
    if (num_classes < 4 || num_classes > 8) begin
      fail($sformatf("STATUS reports %0d classes", num_classes));
      num_classes = 8;
    end
    note($sformatf("STATUS %08h, %0d classes", data, num_classes));
  endtask

  // Idle doorbell-to-grant latency of one queue, in cycles from the doorbell handshake to gnt_valid.
  task automatic wait_link_quiet(input int quiet);
    while (cycle - last_move_cycle < quiet) @(posedge clk);
  endtask

  task automatic latency_trial(input int q, input int queue_class, output int cycles);
    wait_idle(20000, "latency trial");
    wait_link_quiet(IDLE_QUIET);
    probe_queue = q;
    probe_result = -1;
    probe_armed = 1'b1;
    ring(q, queue_class, 1, 64);
    for (int i = 0; i < 400 && probe_result < 0; i++) @(posedge clk);
    probe_armed = 1'b0;
    cycles = probe_result;
    if (cycles < 0) begin
      fail($sformatf("latency trial: queue %0d not granted", q));
      cycles = 999;
    end
    if (cycles > LATENCY_LIMIT)
      fail($sformatf("queue %0d: idle doorbell to grant took %0d cycles, more than %0d", q, cycles, LATENCY_LIMIT));
    wait_idle(4000, "latency trial");
  endtask

  // Leave a queue idle at the most negative deficit: budget 1 sends 63 bytes and then 4 KB, 65 units. The fence
  // keeps the queue to that one grant, as each later grant would add a quantum.
  task automatic leave_at_minimum(input int q, input int queue_class);
    logic [31:0] grant;
    wait_idle(20000, "deficit set-up");
    post_direct(q, 63, 1'b1, 1'b0);
    post_direct(q, 4096, 1'b0, 1'b0);
    ring_once(q, queue_class, 0, 64);
    wait_grant(q, 2000, grant);
    if (grant[20:15] != 1) fail($sformatf("queue %0d: budget %0d with quantum 1, expected 1", q, grant[20:15]));
    wait_idle(4000, "deficit set-up");
    check_queue_quiet(q);
    if (!d_exact(q, -64)) fail($sformatf("queue %0d: deficit %s, expected -64", q, d_text(q)));
  endtask

  task automatic config_queues(input int list [$], input int weight, input int rate);
    foreach (list[i]) set_queue_cfg(list[i], weight, rate);
  endtask

  // distinct queues of one bank, away from the ones in use
  task automatic pick_in_bank(input int count, input int bank, inout int used [$], output int picked [$]);
    int q;
    picked.delete();
    while (picked.size() < count) begin
      q = rnd_range(0, QUEUES - 1);
      if (bank_of(q) == bank && !in_list(q, used) && !sb_touched[q]) begin
        picked.push_back(q);
        used.push_back(q);
      end
    end
  endtask

  // grant rate of two backlogged queues in classes 2 and 3
  task automatic two_queue_rate_task(input int pair [$], input string where, output int rate);
    longint count;
    note($sformatf("two backlogged queues, %0d and %0d, %s", pair[0], pair[1], where));
    foreach (pair[i]) backlog(pair[i], 2 + i, 64);
    wait_cycles(600);
    measure(2000, 8'h0C, count);
    rate = int'(count * 1000 / 2000);
    stop_all();
    wait_idle(4000, "two-queue drain");
  endtask

  // ------------------------------------------------------------------
  // workload: rates and idle latency

  task automatic test_workload();
    int used [$];
    int class0 [$];
    int class1 [$];
    int trial [$];
    int pair [$];
    int rated [$];
    int single [$];
    int rate_two [2];
    int rate_limited [2];
    longint count;
    int rate;
    int worst;
    int cycles;
    int q;
    int saved;

    // queue sets: a stride-8 set in class 0, a spread set in class 1
    // Each class needs more ready queues than half the cycles from a visit to its charge at the bank (up to
    // about 75 with this transmit model), so that an engine never meets its own queue still in flight.
    for (int i = 0; i < 64; i++) class0.push_back(12'h200 + 8 * i);
    used = class0;
    pick_queues(64, used, class1);
    tx_latency_min = 36;
    tx_latency_max = 44;
    note("workload: two classes of 64 queues, 64-byte messages, completion latency 36 to 44 cycles");
    foreach (class0[i]) start_queue(class0[i], 0, 64, 12, 8);
    foreach (class1[i]) start_queue(class1[i], 1, 64, 12, 8);
    wait_cycles(1500);
    $display("FIGURE workload_window_start_ns %0d", $rtoi($realtime));
    measure(6000, 8'h03, count);
    $display("FIGURE workload_window_end_ns %0d", $rtoi($realtime));
    rate = int'(count * 1000 / 6000);
    $display("FIGURE grant_rate_two_classes_permille %0d", rate);

    // one class
    foreach (class1[i]) stop_queue(class1[i]);
    wait_queues_idle(class1, 4000, "class 1 drain");
    wait_cycles(200);
    measure(4000, 8'hFF, count);
    rate = int'(count * 1000 / 4000);
    $display("FIGURE grant_rate_one_class_permille %0d", rate);
    stop_all();
    wait_idle(8000, "workload drain");
    check_counters();

    // idle latency, several banks and classes, then from the most negative deficit
    worst = 0;
    pick_queues(6, used, trial);
    foreach (trial[i]) begin
      latency_trial(trial[i], i % num_classes, cycles);
      note($sformatf("idle latency queue %0d class %0d: %0d cycles", trial[i], i % num_classes, cycles));
      if (cycles > worst) worst = cycles;
    end
    saved = reg_quantum;
    for (int field = 0; field < 2; field++) begin
      q = trial[field];
      reg_write(REG_QUANTUM, (saved & 32'hFFFF_FFC0) | field);
      leave_at_minimum(q, 3);
      latency_trial(q, 3, cycles);
      note($sformatf("idle latency queue %0d at deficit -64, quantum field %0d: %0d cycles", q, field, cycles));
      if (cycles > worst) worst = cycles;
    end
    reg_write(REG_QUANTUM, saved);
    $display("FIGURE idle_doorbell_to_grant_cycles %0d", worst);

    // one backlogged queue alone in its class, then one in each of two classes, answered 128 cycles after the grant
    tx_fixed = 1'b1;
    empty_bound = EMPTY_AT_128;
    pick_queues(1, used, pair);
    note("one backlogged queue in class 2, completions 128 cycles after the grant");
    backlog(pair[0], 2, 64);
    wait_cycles(600);
    measure(2000, 8'h04, count);
    $display("FIGURE grant_rate_one_queue_permille %0d", int'(count * 1000 / 2000));
    stop_all();
    wait_idle(4000, "one-queue drain");

    pick_in_bank(1, 6, used, pair);
    pick_in_bank(1, 1, used, single);
    pair.push_back(single[0]);
    two_queue_rate_task(pair, "in banks 6 and 1", rate_two[0]);
    pick_in_bank(2, 3, used, pair);
    two_queue_rate_task(pair, "both in bank 3", rate_two[1]);
    note($sformatf("two queues: %0d per mille in two banks, %0d per mille in one bank", rate_two[0], rate_two[1]));
    $display("FIGURE grant_rate_two_queues_permille %0d", (rate_two[0] < rate_two[1]) ? rate_two[0] : rate_two[1]);

    // Every queue of two classes rate limited: 256 queues, one top-up each 50 slots of 4 cycles, so the rates add up
    // to 1.28 top-ups a cycle and the block, not the rates, sets the figure. Completions of 64-byte messages charge
    // at most the quantum. Classes 0 and 1 share a leaf memory, classes 0 and 2 do not.
    note("rate-limited workload: 256 queues, interval 50 slots of 4 cycles");
    pick_queues(256, used, rated);
    reg_write(REG_RATE_SLOT, 4);
    reg_write(REG_RATE_INTERVAL, (RATE_INTERVAL_RESET & 32'hFFFF_FE00) | 50);
    config_queues(rated, 0, 1);
    foreach (rated[i]) backlog(rated[i], 2 * (i % 2), 64);
    wait_cycles(1500);
    measure(3000, 8'h05, count);
    rate_limited[0] = int'(count * 1000 / 3000);
    note($sformatf("rate limited, classes 0 and 2: %0d per mille", rate_limited[0]));
    foreach (rated[i]) if (i % 2 == 1) ring(rated[i], 1, 1, 64);
    wait_cycles(1500);
    measure(3000, 8'h03, count);
    rate_limited[1] = int'(count * 1000 / 3000);
    note($sformatf("rate limited, classes 0 and 1: %0d per mille", rate_limited[1]));
    $display("FIGURE grant_rate_rate_limited_permille %0d",
             (rate_limited[0] < rate_limited[1]) ? rate_limited[0] : rate_limited[1]);
    note($sformatf("longest time from grant to completion %0d cycles", cpl_time_worst));
    if (cpl_time_worst > 128) note("completions took longer than 128 cycles, so the rates above are not at the specified time");
    stop_all();
    wait_idle(8000, "rate-limited drain");
    tx_fixed = 1'b0;
    empty_bound = 126;
    check_counters();
    for (int i = 0; i < 8; i++) check_queue_quiet(rated[i]);
  endtask

  // ------------------------------------------------------------------
  // fences and order

  task automatic expect_flags(input int q, input logic [31:0] grant, input bit fence, input bit order, input string where);
    if (grant[21] !== fence || grant[22] !== order)
      fail($sformatf("%s: queue %0d grant %08h carries fence %0d order %0d, expected %0d and %0d", where, q, grant,
                     grant[21], grant[22], fence, order));
  endtask

  task automatic test_fence();
    int used [$];
    int list [$];
    int extra [$];
    int random_set [$];
    logic [31:0] grant;
    logic [31:0] state;
    int q;
    int fenced;

    pick_queues(8, used, list);
    pick_queues(2, used, extra);
    tx_latency_min = 10;
    tx_latency_max = 30;

    // fence on an idle queue, cleared in the grant's own completion
    note("fence on an idle queue, cleared in its completion");
    q = list[0];
    tx_late_pct = 0;
    ring(q, 1, 1, 128, 1'b1, 1'b0);
    wait_grant(q, 500, grant);
    expect_flags(q, grant, 1'b1, 1'b0, "idle fence");
    wait_idle(2000, "idle fence");
    check_queue_quiet(q);

    // fence released by a later zero-byte completion, with work rung while blocked
    note("fence cleared by a later zero-byte completion");
    q = list[1];
    tx_late_pct = 100;
    tx_late_delay_min = 900;
    tx_late_delay_max = 900;
    ring(q, 2, 1, 256, 1'b1, 1'b0);
    wait_grant(q, 500, grant);
    expect_flags(q, grant, 1'b1, 1'b0, "late-cleared fence");
    tx_late_pct = 0;
    wait_cycles(60);
    ring(q, 2, 2, 64);
    wait_cycles(40);
    check_queue_quiet(q);
    read_queue_state(q, state);
    if (!state[14]) fail($sformatf("queue %0d: QUEUE_STATE %08h not fence blocked before fence_clear", q, state));
    wait_grant(q, 2000, grant);
    expect_flags(q, grant, 1'b0, 1'b0, "after fence_clear");
    wait_idle(2000, "late-cleared fence");
    check_queue_quiet(q);

    // fence rung while a grant is in flight
    note("fence rung while the queue is in flight");
    q = list[2];
    tx_latency[q] = 400;
    ring(q, 3, 4, 64);
    wait_grant(q, 500, grant);
    expect_flags(q, grant, 1'b0, 1'b0, "in-flight fence, first grant");
    wait_cycles(50);
    fenced = sb_fence_grants[q];
    ring(q, 3, 1, 64, 1'b1, 1'b0);
    wait_cycles(60);
    check_queue_busy(q);
    for (int i = 0; i < 1000 && sb_fence_grants[q] == fenced; i++) @(posedge clk);
    if (sb_fence_grants[q] == fenced) fail($sformatf("queue %0d: fence rung in flight never carried", q));
    tx_latency[q] = 0;
    wait_idle(2000, "in-flight fence");
    check_queue_quiet(q);

    // second fence while blocked
    note("second fence while the queue is fence blocked");
    q = list[3];
    tx_late_pct = 100;
    tx_late_delay_min = 900;
    tx_late_delay_max = 900;
    ring(q, 4, 1, 64, 1'b1, 1'b0);
    wait_grant(q, 500, grant);
    expect_flags(q, grant, 1'b1, 1'b0, "first fence");
    tx_late_pct = 0;
    wait_cycles(60);
    ring(q, 4, 1, 64, 1'b1, 1'b0);
    wait_cycles(40);
    check_queue_quiet(q);
    read_queue_state(q, state);
    if (!(state[13] && state[14])) fail($sformatf("queue %0d: QUEUE_STATE %08h, expected fence pending and blocked", q, state));
    wait_grant(q, 2000, grant);
    expect_flags(q, grant, 1'b1, 1'b0, "second fence");
    wait_idle(2000, "second fence");
    check_queue_quiet(q);

    // two fenced WQEs in a row: the first grant releases one and reports the other unreached
    for (int held = 0; held < 2; held++) begin
      int seen;
      note(held ? "two adjacent fenced WQEs, the first held: unreached reported with its fence_clear"
                : "two adjacent fenced WQEs released at once: fence_clear and fence_unreached together");
      q = extra[held];
      seen = cpl_clear_and_unreached;
      tx_late_pct = held ? 100 : 0;
      tx_late_delay_min = 300;
      tx_late_delay_max = 300;
      post_direct(q, 64, 1'b1, 1'b0);
      post_direct(q, 64, 1'b1, 1'b0);
      post_direct(q, 64, 1'b0, 1'b0);
      ring(q, 1 + held, 0, 64, 1'b1, 1'b0);
      wait_grant(q, 500, grant);
      expect_flags(q, grant, 1'b1, 1'b0, "first of two fences");
      tx_late_pct = 0;
      wait_grant(q, 2000, grant);
      expect_flags(q, grant, 1'b1, 1'b0, "second of two fences");
      wait_idle(2000, "adjacent fences");
      check_queue_quiet(q);
      if (cpl_clear_and_unreached == seen) fail("no completion carried fence_clear and fence_unreached together");
    end
    tx_late_delay_min = 1;
    tx_late_delay_max = 60;

    // fence behind older backlog: every grant carries it until the fenced WQE is reached
    note("fence behind twelve WQEs, budget of four");
    q = list[4];
    ring(q, 5, 12, 64, 1'b1, 1'b0);
    for (int i = 0; i < 3; i++) begin
      wait_grant(q, 1000, grant);
      expect_flags(q, grant, 1'b1, 1'b0, $sformatf("unreached fence, grant %0d", i));
    end
    wait_idle(2000, "unreached fence");
    check_queue_quiet(q);

    // Order behind older backlog: the first grant carries it and stops short, later grants stop at the ordered WQE,
    // and the order is carried again until a grant sends it.
    note("order behind twelve WQEs, then fence and order together");
    q = list[5];
    ring(q, 6, 12, 64, 1'b0, 1'b1);
    wait_grant(q, 1000, grant);
    expect_flags(q, grant, 1'b0, 1'b1, "unreached order, first grant");
    wait_idle(4000, "unreached order");
    if (sb_order_grants[q] < 2 || tx_head[q] != tx_tail[q])
      fail($sformatf("queue %0d: %0d grants carried the order, %0d WQEs left", q, sb_order_grants[q], tx_tail[q] - tx_head[q]));
    q = list[6];
    ring(q, 7, 3, 64, 1'b1, 1'b1);
    wait_grant(q, 500, grant);
    expect_flags(q, grant, 1'b1, 1'b1, "fence and order");
    wait_idle(2000, "fence and order");
    check_queue_quiet(q);
    check_queue_quiet(list[5]);

    // random fences and orders, both clear paths, random sizes
    note("random fences and orders on 16 queues");
    pick_queues(16, used, random_set);
    tx_late_pct = 50;
    tx_late_delay_min = 1;
    tx_late_delay_max = 80;
    tx_latency_min = 4;
    tx_latency_max = 60;
    gen_fence_pct = 35;
    gen_order_pct = 35;
    foreach (random_set[i]) start_queue(random_set[i], i % 4, 0, 6, 6);
    wait_cycles(6000);
    stop_all();
    wait_idle(10000, "random fences");
    gen_fence_pct = 0;
    gen_order_pct = 0;
    for (int i = 0; i < 6; i++) check_queue_quiet(random_set[i]);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // class changes

  task automatic expect_class(input int q, input logic [31:0] grant, input int queue_class, input string where);
    if (int'(grant[14:12]) != queue_class)
      fail($sformatf("%s: queue %0d granted in class %0d, expected %0d", where, q, grant[14:12], queue_class));
  endtask

  // Ring one queue of each listed word in every class, then wait for all of them to be granted and complete.
  task automatic ring_words(input int words [$], input int bit_offset, input string where);
    int rung [$];
    int rung_class [$];
    int granted_before [$];
    int q;
    int waited;
    bit busy;
    for (int c = 0; c < num_classes; c++) begin
      foreach (words[i]) begin
        q = 64 * words[i] + (bit_offset + 9 * c + 23 * i) % 64;
        if (in_list(q, rung)) continue;
        rung.push_back(q);
        rung_class.push_back(c);
        granted_before.push_back(sb_grants[q]);
        ring(q, c, 1, 64);
      end
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      foreach (rung[i]) if (sb_grants[rung[i]] == granted_before[i] || (sb_g[rung[i]] > 0) || tx_late_pending[rung[i]]) busy = 1'b1;
    end while (busy && waited < 600);
    foreach (rung[i]) begin
      if (sb_grants[rung[i]] == granted_before[i])
        fail($sformatf("%s: queue %0d of leaf word %0d not granted in class %0d within 600 cycles", where, rung[i],
                       rung[i] / 64, rung_class[i]));
      else expect_class(rung[i], sb_last_grant[rung[i]], rung_class[i], where);
    end
    // let the engines clear the ready bits before the next words
    wait_cycles(24);
  endtask

  // Every leaf word alone, upwards and downwards, and in pairs, so that the searches meet every word from both sides.
  task automatic leaf_word_sweep();
    int words [$];
    note("leaf words alone, upwards, in every class");
    for (int w = 0; w < 64; w++) begin
      words = '{w};
      ring_words(words, 0, "leaf word upwards");
    end
    note("leaf words alone, downwards, in every class");
    for (int w = 63; w >= 0; w--) begin
      words = '{w};
      ring_words(words, 37, "leaf word downwards");
    end
    note("leaf words in pairs, in every class");
    for (int w = 0; w < 32; w++) begin
      words = '{w, 63 - w};
      ring_words(words, 11, "leaf word pair");
      words = '{w, w ^ 1};
      ring_words(words, 50, "leaf word pair");
    end
  endtask

  // Idle latency when the search wraps: the engine last served word 63, so the next queue of word 63 is found by
  // the search from word 0.
  task automatic wrap_latency();
    logic [31:0] grant;
    int cycles;
    int worst;
    worst = 0;
    for (int c = 0; c < num_classes; c++) begin
      ring(64 * 63 + 2 * c, c, 1, 64);
      wait_grant(64 * 63 + 2 * c, 500, grant);
      latency_trial(64 * 63 + 2 * c + 1, c, cycles);
      if (cycles > worst) worst = cycles;
    end
    note($sformatf("idle latency after a wrapped search: worst %0d cycles over %0d classes", worst, num_classes));
  endtask

  // A lone backlogged queue is visited every two cycles, and each visit is followed by a search that wraps round to
  // the queue's own word. Odd words 1 to 61 take the search through every node where the lowest word lies in the
  // lower half, so a wrong word index there costs an extra leaf read each lap. Two classes in different leaf
  // memories run at once, which fills the grant link without holding either engine back.
  localparam int WRAP_WARM = 40;
  localparam int WRAP_WINDOW = 40;
  localparam int WRAP_SLACK = 4;

  task automatic wrap_rate_sweep();
    int pair [2];
    int start [2];
    int got;
    int worst;
    int q;
    worst = WRAP_WINDOW;
    tx_latency_min = 8;
    tx_latency_max = 12;
    for (int c = 0; c < num_classes / 2; c++) begin
      for (int w = 61; w >= 1; w -= 2) begin
        // two idle queues of word w in different banks
        for (int i = 0; i < 2; i++) begin
          pair[i] = -1;
          for (int b = 0; b < 64 && pair[i] < 0; b++) begin
            q = 64 * w + (b + 17 * c + 29 * i) % 64;
            if (sb_g[q] == 0 && !sb_work[q] && !gen_on[q] && tx_backlog[q] == 0 && (i == 0 || bank_of(q) != bank_of(pair[0])))
              pair[i] = q;
          end
        end
        backlog(pair[0], c, 64);
        backlog(pair[1], c + num_classes / 2, 64);
        wait_cycles(WRAP_WARM);
        foreach (pair[i]) start[i] = sb_grants[pair[i]];
        wait_cycles(WRAP_WINDOW);
        foreach (pair[i]) begin
          got = sb_grants[pair[i]] - start[i];
          if (got < worst) worst = got;
          if (got < WRAP_WINDOW / 2 - WRAP_SLACK)
            fail($sformatf("lone queue %0d in word %0d of class %0d: %0d grants in %0d cycles, one every two cycles expected",
                           pair[i], w, (i == 0) ? c : c + num_classes / 2, got, WRAP_WINDOW));
          tx_backlog[pair[i]] = 0;
        end
      end
    end
    note($sformatf("lone queues in odd words: at least %0d grants in %0d cycles in every class", worst, WRAP_WINDOW));
    wait_idle(4000, "lone queues in odd words");
  endtask

  // Four engines whose queues all sit in one bank compete for it, bank after bank.
  task automatic bank_contention();
    int members [$];
    int granted_before [$];
    logic [31:0] data;
    bit slverr;
    for (int bank = 0; bank < 8; bank++) begin
      members.delete();
      granted_before.delete();
      for (int q = 4095 - bank; q >= 0 && members.size() < 24; q -= 3)
        if (bank_of(q) == bank && !sb_touched[q]) members.push_back(q);
      foreach (members[i]) begin
        granted_before.push_back(sb_grants[members[i]]);
        backlog(members[i], i % 4, 64);
      end
      wait_cycles(300);

      // APB reset in the pclk cycle after a QUEUE_STATE read of the busy bank has gone to the core
      reg_write(REG_QUEUE_SEL, members[bank]);
      fork
        apb_access(1'b0, REG_QUEUE_STATE, '0, data, slverr);
        begin
          // Sample the select and enable between pclk edges, where no process writes them, then start at the next
          // edge. At an edge the simulators differ in whether the access's update of that edge is seen, and in the
          // time step of the fork the select may still be the one of the QUEUE_SEL write that ended there.
          do @(negedge pclk); while (!(apb_psel_q && apb_penable_q));
          @(posedge pclk);
          #(rnd_range(100, 9000) * 0.001);
          apb_reset(4.0 * pclk_period);
        end
      join
      if (!apb_abandoned) note($sformatf("QUEUE_STATE read ended before the APB reset, pslverr %0d", slverr));
      reg_expect(REG_QUEUE_SEL, members[bank], 32'hFFFF_FFFF);
      check_queue_busy(members[bank]);
      wait_cycles(800);
      foreach (members[i]) tx_backlog[members[i]] = 0;
      foreach (members[i]) if (sb_grants[members[i]] - granted_before[i] < 2)
        fail($sformatf("bank %0d shared by four classes: queue %0d of class %0d granted %0d times in 1200 cycles", bank,
                       members[i], i % 4, sb_grants[members[i]] - granted_before[i]));
      wait_queues_idle(members, 3000, "bank contention");
    end
  endtask

  // APB resets at each nanosecond of a QUEUE_STATE read of a bank kept busy by visits, so that some fall while the
  // core waits for the bank's answer, which it must then drop.
  task automatic apb_reset_during_bank_read();
    int members [$];
    logic [31:0] data;
    bit slverr;
    int ended;
    for (int q = 4001; q >= 0 && members.size() < 24; q -= 5)
      if (bank_of(q) == 6 && !sb_touched[q]) members.push_back(q);
    foreach (members[i]) backlog(members[i], i % 4, 64);
    wait_cycles(300);
    reg_write(REG_QUEUE_SEL, members[0]);
    ended = 0;
    for (int step = 0; step < 40; step++) begin
      fork
        apb_access(1'b0, REG_QUEUE_STATE, '0, data, slverr);
        begin
          @(posedge apb_psel_q);
          #(step * 1.0);
          // Release half a nanosecond after the fourth pclk period. At the steps that assert on an edge, a release
          // on an edge too would race the synchronizer and the next access, and the simulators order them apart.
          apb_reset(4.0 * pclk_period + 0.5);
        end
      join
      if (!apb_abandoned) ended++;
      reg_expect(REG_QUEUE_SEL, members[0], 32'hFFFF_FFFF);
    end
    note($sformatf("APB reset swept over a QUEUE_STATE read of busy bank 6: %0d of 40 reads ended before it", ended));
    check_queue_busy(members[0]);
    foreach (members[i]) tx_backlog[members[i]] = 0;
    wait_queues_idle(members, 3000, "APB resets during bank reads");
  endtask

  task automatic test_class();
    int used [$];
    int list [$];
    int background [$];
    int hoppers [$];
    logic [31:0] grant;
    logic [31:0] state;
    int q;
    int hop_class;

    tx_latency_min = 2;
    tx_latency_max = 6;
    leaf_word_sweep();
    note("idle latency in word 63 after a grant in word 63, in every class");
    wrap_latency();
    note("lone backlogged queue in every odd leaf word, in every class");
    wrap_rate_sweep();
    tx_latency_min = 10;
    tx_latency_max = 30;
    note("four classes sharing one bank");
    bank_contention();
    note("APB resets during QUEUE_STATE reads of a busy bank");
    apb_reset_during_bank_read();
    pick_queues(4, used, list);
    pick_queues(16, used, background);
    pick_queues(8, used, hoppers);

    note("class change while idle");
    q = list[0];
    ring(q, 1, 1, 64);
    wait_grant(q, 500, grant);
    expect_class(q, grant, 1, "idle, first class");
    wait_idle(2000, "idle class change");
    ring(q, 5, 1, 64);
    wait_grant(q, 500, grant);
    expect_class(q, grant, 5, "idle, second class");
    wait_idle(2000, "idle class change");
    check_queue_quiet(q);

    note("class change while in flight");
    q = list[1];
    tx_latency[q] = 300;
    ring(q, 2, 2, 64);
    wait_grant(q, 500, grant);
    expect_class(q, grant, 2, "in flight, first class");
    wait_cycles(40);
    ring(q, 6, 1, 64);
    wait_grant_where(q, 1000, -1, -1, 6, grant);
    tx_latency[q] = 0;
    wait_idle(2000, "in-flight class change");
    check_queue_quiet(q);

    note("class change while parked");
    q = list[2];
    set_queue_cfg(q, 0, 2);
    ring(q, 3, 8, 64);
    wait_grant(q, 500, grant);
    expect_class(q, grant, 3, "parked, first class");
    wait_cycles(60);
    ring(q, 7, 1, 64);
    wait_cycles(20);
    read_queue_state(q, state);
    if (!state[11]) note($sformatf("queue %0d: QUEUE_STATE %08h no longer parked when read", q, state));
    if (state[9:7] != 3'd7) fail($sformatf("queue %0d: QUEUE_STATE %08h class %0d after the doorbell of class 7", q, state,
                                          state[9:7]));
    wait_grant_where(q, 2000, -1, -1, 7, grant);
    wait_idle(4000, "parked class change");
    check_queue_quiet(q);
    set_queue_cfg(q, 0, 0);

    note("queues hopping between classes under load");
    foreach (background[i]) start_queue(background[i], i % 2, 0, 8, 8);
    for (int step = 0; step < 40; step++) begin
      q = hoppers[rnd_range(0, hoppers.size() - 1)];
      hop_class = rnd_range(0, num_classes - 1);
      if (queue_load(q) < 20) ring(q, hop_class, rnd_range(1, 3), 0);
      wait_cycles(rnd_range(20, 200));
    end
    stop_all();
    wait_idle(10000, "class hopping");
    foreach (hoppers[i]) check_queue_quiet(hoppers[i]);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // rate limiting

  task automatic check_intervals(input int slot, input int q, input int interval, input int slot_length, input string where);
    longint spacing;
    longint low;
    longint high;
    if (record_count[slot] < 3) fail($sformatf("%s: queue %0d granted %0d times, expected at least 3", where, q,
                                               record_count[slot]));
    low = longint'(interval) * slot_length - 4;
    high = longint'(interval + 1) * slot_length + 8;
    for (int i = 1; i < record_count[slot]; i++) begin
      spacing = record_time[slot][i] - record_time[slot][i - 1];
      if (spacing < low || spacing > high)
        fail($sformatf("%s: queue %0d grants %0d cycles apart, the interval of %0d slots of %0d cycles allows %0d to %0d",
                       where, q, spacing, interval, slot_length, low, high));
    end
    note($sformatf("%s: queue %0d, %0d grants, first spacing %0d cycles", where, q, record_count[slot],
                   record_count[slot] > 1 ? record_time[slot][1] - record_time[slot][0] : 0));
  endtask

  // Slot periods of 2 to 16 cycles. One backlogged queue in each class is rate limited at interval k slots of P
  // cycles, with k chosen so that kP is about 32, 64 or 96 cycles, and one unlimited queue backlogged in class P mod 8
  // makes that class's engine share its turns between the leaf search and the release queue. From the rules of the
  // wheel, a backlogged queue parks at slot time s and returns at s + k + h with h at most 3, and the slot time never
  // moves faster than one slot every P cycles. Consecutive grants are therefore at least (k - 1) P + 1 cycles apart,
  // and m + 1 grants span at least (m k - 1) P + 1 cycles. The rules bound the slots but not the cycles from a release
  // to the next park, which they only call a few, so the bench allows SWEEP_LOOP cycles for that loop: up to 16 cycles
  // for the unpark to get its bank, 12 for the visit as for an idle doorbell, and 12 for the park to be appended.
  // A grant reaches the link up to SWEEP_JITTER cycles after its visit, behind at most four grants of its class.
  localparam int SWEEP_LOOP = 40;
  localparam int SWEEP_JITTER = 8;
  localparam int SWEEP_SETTLE = 224;
  localparam int SWEEP_WINDOW = 352;

  task automatic slot_period_sweep(inout int used [$]);
    int rated [$];
    int plain [$];
    int interval [4];
    int k;
    int slot;
    int got;
    int most;
    int least;
    longint start;
    longint spacing;
    longint spacing_min;
    longint spacing_max;
    longint margin_low;
    longint margin_high;

    pick_queues(8, used, rated);
    foreach (rated[i]) set_queue_cfg(rated[i], 0, 1 + i % 3);
    margin_low = 1000000;
    margin_high = 1000000;
    for (slot = 2; slot <= 16; slot++) begin
      for (int code = 1; code <= 3; code++) interval[code] = (32 * code + slot - 1) / slot;
      reg_write(REG_RATE_SLOT, slot);
      reg_write(REG_RATE_INTERVAL, (interval[3] << 20) | (interval[2] << 10) | interval[1]);
      if (slot == 2) foreach (rated[i]) backlog(rated[i], i, 64);
      pick_queues(1, used, plain);
      backlog(plain[0], slot % num_classes, 64);

      // let parks made under the old settings come back, then record every grant
      wait_cycles(SWEEP_SETTLE);
      for (int i = 0; i < 8; i++) begin
        record_queue[i] = rated[i];
        record_count[i] = 0;
      end
      start = cycle;
      wait_cycles(SWEEP_WINDOW);
      for (int i = 0; i < 8; i++) record_queue[i] = -1;
      tx_backlog[plain[0]] = 0;

      // judge each queue's grants in the window
      foreach (rated[i]) begin
        k = interval[1 + i % 3];
        got = record_count[i];
        most = (SWEEP_WINDOW + SWEEP_JITTER + slot - 1) / (k * slot) + 1;
        spacing_min = longint'(k - 1) * slot + 1 - SWEEP_JITTER;
        spacing_max = longint'(k + 3) * slot + SWEEP_LOOP + SWEEP_JITTER;
        least = SWEEP_WINDOW / int'(spacing_max);
        if (got > most || got < least)
          fail($sformatf("slot period %0d: queue %0d of class %0d at interval %0d granted %0d times in %0d cycles, %0d to %0d allowed",
                         slot, rated[i], i, k, got, SWEEP_WINDOW, least, most));
        for (int j = 1; j < got; j++) begin
          spacing = record_time[i][j] - record_time[i][j - 1];
          if (spacing < spacing_min || spacing > spacing_max)
            fail($sformatf("slot period %0d: queue %0d of class %0d at interval %0d, grants %0d cycles apart, %0d to %0d allowed",
                           slot, rated[i], i, k, spacing, spacing_min, spacing_max));
          if (spacing - spacing_min < margin_low) margin_low = spacing - spacing_min;
          if (spacing_max - spacing < margin_high) margin_high = spacing_max - spacing;
        end
        if (got > 0 && record_time[i][0] - start > spacing_max)
          fail($sformatf("slot period %0d: queue %0d of class %0d first granted %0d cycles into the window", slot, rated[i],
                         i, record_time[i][0] - start));
      end
      note($sformatf("slot period %0d: intervals %0d, %0d and %0d slots, grants %0d to %0d per queue", slot, interval[1],
                     interval[2], interval[3], record_count[2], record_count[0]));
    end
    note($sformatf("slot periods 2 to 16: closest spacing %0d cycles above its floor and %0d below its ceiling",
                   margin_low, margin_high));
    stop_all();
    wait_idle(6000, "slot period sweep");
    for (int i = 0; i < 2; i++) check_queue_quiet(rated[i]);
  endtask

  task automatic test_rate();
    int used [$];
    int list [$];
    int crowd [$];
    int fast [$];
    int slot_length;
    logic [31:0] grant;
    longint bytes_start [2];
    longint expected;
    longint window;
    int q;
    int qa;
    int qb;
    int qc;
    int qd;
    int qe;
    int qg;
    int idle_grants;

    pick_queues(6, used, list);
    qa = list[0];
    qb = list[1];
    qc = list[2];
    qd = list[3];
    qe = list[4];
    qg = list[5];
    slot_length = 12;
    tx_latency_min = 6;
    tx_latency_max = 10;

    // intervals 1, 511 (taken as 508) and 0 (taken as 1), slots of 12 cycles
    note("rate limits: intervals 1, 511 and 0 with 12-cycle slots");
    reg_write(REG_RATE_SLOT, slot_length);
    reg_write(REG_RATE_INTERVAL, (0 << 20) | (511 << 10) | 1);
    set_queue_cfg(qa, 0, 1);
    set_queue_cfg(qb, 0, 2);
    set_queue_cfg(qc, 0, 3);
    set_queue_cfg(qd, 0, 1);
    set_queue_cfg(qe, 0, 1);
    set_queue_cfg(qg, 0, 1);
    record_queue[0] = qa;
    record_queue[1] = qb;
    record_queue[2] = qc;
    backlog(qa, 0, 64);
    backlog(qb, 1, 64);
    backlog(qc, 2, 64);
    backlog(qd, 3, 64);
    backlog(qe, 4, 4096);

    // a rate-limited queue that empties while parked gets no grant until its next doorbell
    ring(qg, 5, 3, 64);
    wait_cycles(300);
    bytes_start[0] = sb_bytes[qd];
    bytes_start[1] = sb_bytes[qe];
    window = cycle;
    idle_grants = sb_grants[qg];
    while (record_count[1] < 2 && cycle - window < 8000) @(posedge clk);
    tx_backlog[qb] = 0;
    for (int i = 0; i < 4; i++) post_direct(qb, 64, 1'b0, 1'b0);
    wait_cycles(200);
    if (sb_grants[qg] != idle_grants)
      fail($sformatf("queue %0d: %0d grants after it emptied while parked, expected none", qg, sb_grants[qg] - idle_grants));
    ring(qg, 5, 1, 64);
    wait_grant(qg, 200, grant);
    while (record_count[1] < 3 && cycle - window < 16000) @(posedge clk);
    window = cycle - window;

    // 4 KB and 64-byte messages get the same bytes per interval: one quantum of 4 units
    expected = window / slot_length * 4 * 64;
    foreach (bytes_start[i]) begin
      longint got;
      q = (i == 0) ? qd : qe;
      got = sb_bytes[q] - bytes_start[i];
      note($sformatf("queue %0d: %0d bytes in %0d cycles, at most %0d allowed", q, got, window, expected));
      if (got > expected + 4096) fail($sformatf("queue %0d: %0d bytes in %0d cycles exceeds one quantum per interval", q,
                                                got, window));
      if (got < expected / 3 - 4096) fail($sformatf("queue %0d: %0d bytes in %0d cycles, far below its rate", q, got, window));
    end
    stop_all();
    check_intervals(0, qa, 1, slot_length, "interval 1");
    check_intervals(1, qb, 508, slot_length, "interval 511");
    check_intervals(2, qc, 1, slot_length, "interval 0");
    wait_idle(12000, "rate phase 1");
    foreach (list[i]) check_queue_quiet(list[i]);

    // crowded slot: 16 queues of one bank parked into one 256-cycle slot, beside 8 more of the bank at interval 1
    note("crowded slot: 16 queues of bank 3 in one 256-cycle slot, 8 more of the bank at interval 1");
    for (int q2 = 0; q2 < QUEUES && crowd.size() < 16; q2 += 5) if (bank_of(q2) == 3 && !sb_touched[q2]) crowd.push_back(q2);
    for (int q2 = 1; q2 < QUEUES && fast.size() < 8; q2 += 7)
      if (bank_of(q2) == 3 && !sb_touched[q2] && !in_list(q2, crowd)) fast.push_back(q2);
    reg_write(REG_RATE_SLOT, 256);
    reg_write(REG_RATE_INTERVAL, (2 << 20) | (8 << 10) | 1);
    config_queues(crowd, 0, 3);
    config_queues(fast, 0, 1);
    foreach (crowd[i]) backlog(crowd[i], i % 2, 64);
    foreach (fast[i]) backlog(fast[i], 2, 64);
    for (int i = 0; i < 8; i++) begin
      record_queue[i] = crowd[i];
      record_count[i] = 0;
    end
    wait_cycles(3200);
    stop_all();
    foreach (crowd[i]) if (sb_grants[crowd[i]] < 4)
      fail($sformatf("crowded slot: queue %0d granted %0d times in 3200 cycles", crowd[i], sb_grants[crowd[i]]));
    foreach (fast[i]) if (sb_grants[fast[i]] < 8)
      fail($sformatf("crowded slot: queue %0d granted %0d times in 3200 cycles", fast[i], sb_grants[fast[i]]));
    for (int i = 0; i < 8; i++) begin
      for (int j = 1; j < record_count[i]; j++)
        if (record_time[i][j] - record_time[i][j - 1] < 2 * 256 - 256 - 8)
          fail($sformatf("crowded slot: queue %0d released early, grants %0d cycles apart", crowd[i],
                         record_time[i][j] - record_time[i][j - 1]));
    end
    wait_idle(6000, "crowded slot");
    for (int i = 0; i < 4; i++) check_queue_quiet(crowd[i]);
    check_counters();

    // With slots far longer than the park delay, a lone queue parks in the slot of its release. Skip the first
    // spacing, whose park falls anywhere in a slot.
    reg_write(REG_RATE_INTERVAL, (2 << 20) | (8 << 10) | 2);
    for (int c = 0; c < num_classes; c++) begin
      note($sformatf("lone queue of class %0d at interval 2 with 256-cycle slots", c));
      q = -1;
      for (int q2 = 2047 + 16 * c; q2 < QUEUES && q < 0; q2++) if (!sb_touched[q2]) q = q2;
      set_queue_cfg(q, 0, 1);
      for (int i = 0; i < 8; i++) begin
        record_queue[i] = -1;
        record_count[i] = 0;
      end
      record_queue[0] = q;
      backlog(q, c, 64);
      window = cycle;
      while (record_count[0] < 4 && cycle - window < 4000) @(posedge clk);
      tx_backlog[q] = 0;
      if (record_count[0] < 4) fail($sformatf("lone queue %0d granted %0d times in 4000 cycles", q, record_count[0]));
      for (int j = 2; j < record_count[0]; j++)
        if (record_time[0][j] - record_time[0][j - 1] < 2 * 256 - 4 || record_time[0][j] - record_time[0][j - 1] > 2 * 256 + 128)
          fail($sformatf("lone queue %0d of class %0d: grants %0d cycles apart at 2 slots of 256 cycles", q, c,
                         record_time[0][j] - record_time[0][j - 1]));
      note($sformatf("lone queue %0d: %0d grants, second spacing %0d cycles", q, record_count[0],
                     record_count[0] > 2 ? record_time[0][2] - record_time[0][1] : 0));
      wait_idle(4000, "lone queue");
      check_queue_quiet(q);
      set_queue_cfg(q, 0, 0);
    end

    // Parks of two classes whose rate codes reach different slots wait side by side, after class 7 has parked at
    // code 1. An append takes along another class's park only when both reach the same slot, so no queue of
    // class 1 may return at the interval of class 0.
    note("classes 0 and 1 at rate codes 2 and 3, intervals 3 and 9 slots of 16 cycles, after class 7 parked at code 1");
    reg_write(REG_RATE_SLOT, 16);
    reg_write(REG_RATE_INTERVAL, (9 << 20) | (3 << 10) | 2);
    pick_queues(16, used, crowd);
    foreach (crowd[i]) set_queue_cfg(crowd[i], 0, 2 + i % 2);
    foreach (crowd[i]) backlog(crowd[i], i % 2, 64);
    wait_cycles(3000);
    stop_all();
    foreach (crowd[i]) if (sb_grants[crowd[i]] < 4)
      fail($sformatf("queue %0d at rate code %0d granted %0d times in 3000 cycles", crowd[i], 2 + i % 2,
                     sb_grants[crowd[i]]));
    wait_idle(4000, "two rate codes");
    for (int i = 0; i < 4; i++) check_queue_quiet(crowd[i]);

    // Slots of two cycles hold the slot time behind slots still draining, while rate code 1 reaches 511 slots, so
    // that a reach with its hold periods is cut to 508.
    note("slots of two cycles, 16 queues at interval 1 in four classes, rate code 1 at 511 slots");
    reg_write(REG_RATE_SLOT, 2);
    reg_write(REG_RATE_INTERVAL, (1 << 20) | (1 << 10) | 511);
    pick_queues(16, used, fast);
    foreach (fast[i]) set_queue_cfg(fast[i], 0, 2 + i % 2);
    foreach (fast[i]) backlog(fast[i], 4 + i % 4, 64);
    wait_cycles(1500);
    stop_all();
    foreach (fast[i]) if (sb_grants[fast[i]] < 10)
      fail($sformatf("queue %0d at two-cycle slots granted %0d times in 1500 cycles", fast[i], sb_grants[fast[i]]));
    wait_idle(4000, "two-cycle slots");
    for (int i = 0; i < 2; i++) check_queue_quiet(fast[i]);

    // Slots of one cycle, as RATE_SLOT of 0 or 1 gives: every parked queue must still return after its interval.
    note("slots of one cycle, 8 queues at interval 1 in four classes");
    reg_write(REG_RATE_SLOT, 1);
    pick_queues(8, used, fast);
    foreach (fast[i]) set_queue_cfg(fast[i], 0, 2 + i % 2);
    foreach (fast[i]) backlog(fast[i], 4 + i % 4, 64);
    wait_cycles(1500);
    stop_all();
    foreach (fast[i]) if (sb_grants[fast[i]] < 10)
      fail($sformatf("queue %0d at one-cycle slots granted %0d times in 1500 cycles", fast[i], sb_grants[fast[i]]));
    wait_idle(4000, "one-cycle slots");
    for (int i = 0; i < 2; i++) check_queue_quiet(fast[i]);

    note("slot periods 2 to 16, a rate-limited queue in every class and an unlimited one in class P mod 8");
    slot_period_sweep(used);
    link_before_drain(used);
    park_wait_bound(used);
  endtask

  // ------------------------------------------------------------------
  // byte shares by weight

  task automatic check_shares(input int list [$], input longint bytes_start [$], input string where, input int tolerance_pct);
    longint group [4];
    int members [4];
    longint reference;
    longint got;
    longint expected;
    foreach (group[w]) begin
      group[w] = 0;
      members[w] = 0;
    end
    foreach (list[i]) begin
      group[sb_w[list[i]]] += sb_bytes[list[i]] - bytes_start[i];
      members[sb_w[list[i]]]++;
    end
    reference = group[0] / quantum_of(0);
    for (int w = 0; w < 4; w++) begin
      got = group[w];
      expected = reference * quantum_of(w);
      note($sformatf("%s: weight code %0d (quantum %0d), %0d bytes, %0d expected from code 0", where, w, quantum_of(w),
                     got, expected));
      if (got * 100 > expected * (100 + tolerance_pct) + 8192 * 100 || got * 100 < expected * (100 - tolerance_pct) - 8192 * 100)
        fail($sformatf("%s: weight code %0d got %0d bytes, expected %0d within %0d%%", where, w, got, expected, tolerance_pct));
    end
  endtask

  task automatic test_share();
    int used [$];
    int small_set [$];
    int large_set [$];
    int mixed_set [$];
    longint start_small [$];
    longint start_large [$];
    longint start_mixed [$];
    longint debtor_start;
    longint debtor_bytes;
    longint peer_bytes;
    logic [31:0] grant;
    logic [31:0] grants;
    int debtor;
    int q;
    int one [$];

    pick_queues(12, used, small_set);
    pick_queues(12, used, large_set);
    pick_queues(8, used, mixed_set);
    pick_queues(1, used, one);
    debtor = one[0];
    reg_write(REG_QUANTUM, {2'b0, 6'd63, 2'b0, 6'd32, 2'b0, 6'd16, 2'b0, 6'd8});
    foreach (small_set[i]) if (i % 4 != 0) set_queue_cfg(small_set[i], i % 4, 0);
    foreach (large_set[i]) if (i % 4 != 0) set_queue_cfg(large_set[i], i % 4, 0);
    foreach (mixed_set[i]) if (i % 4 != 0) set_queue_cfg(mixed_set[i], i % 4, 0);
    tx_latency_min = 3;
    tx_latency_max = 6;

    note("byte shares: 64-byte messages in class 0, 4 KB in class 1, random sizes in class 2");
    foreach (small_set[i]) backlog(small_set[i], 0, 64);
    foreach (large_set[i]) backlog(large_set[i], 1, 4096);
    foreach (mixed_set[i]) start_queue(mixed_set[i], 2, 0, 24, 24);

    // a queue that runs dry after every grant, rung again after each completion
    refill_on_empty[debtor] = 4096;
    ring(debtor, 1, 1, 4096);
    wait_cycles(1000);
    foreach (small_set[i]) start_small.push_back(sb_bytes[small_set[i]]);
    foreach (large_set[i]) start_large.push_back(sb_bytes[large_set[i]]);
    foreach (mixed_set[i]) start_mixed.push_back(sb_bytes[mixed_set[i]]);
    debtor_start = sb_bytes[debtor];
    peer_bytes = 0;
    foreach (large_set[i]) if (i % 4 == 0) peer_bytes -= sb_bytes[large_set[i]];
    wait_cycles(7000);
    check_shares(small_set, start_small, "64-byte messages", 10);
    check_shares(large_set, start_large, "4 KB messages", 10);
    check_shares(mixed_set, start_mixed, "random sizes", 20);

    // the dry queue keeps its debt, so it gets no more than a backlogged queue of its weight
    debtor_bytes = sb_bytes[debtor] - debtor_start;
    foreach (large_set[i]) if (i % 4 == 0) peer_bytes += sb_bytes[large_set[i]];
    peer_bytes = peer_bytes / 3;
    note($sformatf("queue %0d, dry after every grant: %0d bytes, a backlogged queue of its weight %0d", debtor,
                   debtor_bytes, peer_bytes));
    if (debtor_bytes * 100 > peer_bytes * 115 + 409600)
      fail($sformatf("queue %0d: %0d bytes, more than the %0d of a backlogged queue of the same weight", debtor,
                     debtor_bytes, peer_bytes));
    refill_on_empty[debtor] = 0;
    stop_all();
    wait_idle(8000, "shares");
    check_queue_quiet(debtor);
    for (int i = 0; i < 4; i++) check_queue_quiet(small_set[i]);

    // G4: quantum 63, each grant charged 126 units by 62 messages of 64 bytes and one of 4 KB, then a held fence, so
    // the grants still outstanding drive the deficit below -8,192 while the queue has work
    note("deficit extreme: quantum 63, 126 units a grant at 128-cycle completions, then a held fence");
    pick_queues(1, used, one);
    q = one[0];
    set_queue_cfg(q, 3, 0);
    tx_fixed = 1'b1;
    backlog(q, 3, 64);
    tx_backlog_last[q] = 4096;
    wait_cycles(600);
    tx_late_pct = 100;
    tx_late_delay_min = 1500;
    tx_late_delay_max = 1500;
    ring(q, 3, 1, 64, 1'b1, 1'b0);
    wait_grant_where(q, 400, 1, -1, -1, grant);
    tx_late_pct = 0;
    wait_grants_back(q, 600, "deficit extreme");
    read_queue_grants(q, grants);
    note($sformatf("queue %0d: QUEUE_GRANTS %08h, deficit %0d, bench %s", q, grants, grants_deficit(grants), d_text(q)));
    if (sb_d_hi[q] >= -8192) note("the deficit did not reach below -8,192, so the 15-bit range was not exercised");
    check_queue_quiet(q);
    tx_backlog[q] = 0;
    tx_backlog_last[q] = 0;
    wait_idle(8000, "deficit extreme");
    tx_fixed = 1'b0;
    check_queue_quiet(q);
    restore_defaults();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // backpressure on every link

  task automatic test_backpressure();
    int used [$];
    int list [$];
    int pair [$];
    pick_queues(32, used, list);
    reg_write(REG_QUANTUM, rnd_quanta(1, 1));
    for (int i = 0; i < 8; i++) set_queue_cfg(list[i], rnd_range(0, 3), 0);
    tx_latency_min = 5;
    tx_latency_max = 60;
    tx_late_pct = 30;
    gen_fence_pct = 10;
    gen_order_pct = 10;
    db_gap_pct = 30;
    cpl_gap_pct = 30;
    foreach (list[i]) start_queue(list[i], i % 4, 0, 8, 8);

    note("gnt_ready toggling every cycle");
    gnt_mode = 1;
    wait_cycles(3000);
    note("gnt_ready random, half the cycles");
    gnt_mode = 2;
    gnt_pct = 50;
    wait_cycles(3000);
    note("gnt_ready in random bursts");
    gnt_mode = 3;
    wait_cycles(3000);
    note("gnt_ready random, one cycle in five");
    gnt_mode = 2;
    gnt_pct = 20;
    wait_cycles(2000);
    gnt_mode = 0;
    stop_all();
    wait_idle(10000, "backpressure");
    db_gap_pct = 0;
    cpl_gap_pct = 0;
    for (int i = 0; i < 6; i++) check_queue_quiet(list[i]);
    check_counters();
    note($sformatf("%0d grants, %0d cycles with the grant link stalled", grants_moved, stall_cycles));

    // Each class supplies up to one grant every two cycles and the link takes one, so both always have one waiting.
    note("two backlogged classes with gnt_ready toggling: the arbiter alternates");
    pick_queues(48, used, pair);
    tx_latency_min = 4;
    tx_latency_max = 8;
    tx_late_pct = 0;
    gen_fence_pct = 0;
    gen_order_pct = 0;
    reg_write(REG_QUANTUM, QUANTUM_RESET);
    gnt_mode = 1;
    foreach (pair[i]) backlog(pair[i], 1 + i % 2, 64);
    wait_cycles(400);
    run_class = -1;
    run_length = 0;
    run_longest = 0;
    run_repeats = 0;
    run_grants = 0;
    run_watch = 1'b1;
    wait_cycles(2000);
    run_watch = 1'b0;
    gnt_mode = 0;
    foreach (pair[i]) tx_backlog[pair[i]] = 0;
    note($sformatf("%0d grants, %0d after one of the same class, longest run %0d", run_grants, run_repeats, run_longest));
    if (run_grants < 800) fail($sformatf("two backlogged classes: only %0d grants in 2000 cycles", run_grants));
    if (run_longest > 2 || run_repeats > run_grants / 50)
      fail($sformatf("two backlogged classes: %0d of %0d grants followed one of the same class, longest run %0d",
                     run_repeats, run_grants, run_longest));
    wait_idle(10000, "alternating classes");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // malformed doorbells and completions

  task automatic inject_completion(input int q, input int bytes, input bit empty, input bit fence_clear,
                                   input bit fence_unreached, input bit order_unreached);
    completion_t entry;
    entry.due = cycle;
    entry.granted = cycle;
    entry.data = {order_unreached, fence_unreached, fence_clear, empty, bytes[15:0], q[11:0]};
    entry.late_follows = 1'b0;
    entry.releases_fence = 1'b0;
    entry.injected = 1'b1;
    cpl_list.push_back(entry);
  endtask

  task automatic test_malformed();
    int used [$];
    int background [$];
    int dropped [$];
    int idle [$];
    int list [$];
    logic [31:0] grant;
    logic [31:0] data;
    int q;

    pick_queues(8, used, background);
    pick_queues(15, used, dropped);
    pick_queues(6, used, idle);
    pick_queues(4, used, list);
    tx_latency_min = 10;
    tx_latency_max = 30;
    foreach (background[i]) start_queue(background[i], 0, 0, 8, 8);

    note("doorbells with each reserved bit set");
    foreach (dropped[i]) push_doorbell(dropped[i], 1, 1, 64, 1'b0, 1'b0, 15'(1 << i));
    if (num_classes < 8) begin
      note($sformatf("doorbells of class %0d and 7, above NUM_CLASSES - 1", num_classes));
      push_doorbell(idle[0], num_classes, 1, 64, 1'b0, 1'b0, '0);
      push_doorbell(idle[1], 7, 1, 64, 1'b0, 1'b0, '0);
    end else begin
      note("NUM_CLASSES is 8, so every class value is legal and no doorbell can carry an illegal class");
    end
    wait_cycles(300);
    foreach (dropped[i]) if (sb_grants[dropped[i]] != 0) fail($sformatf("queue %0d granted after a malformed doorbell",
                                                                        dropped[i]));
    for (int i = 0; i < 3; i++) check_queue_quiet(dropped[i]);

    note("contradictory completions for a queue in flight, an overrun among them");
    q = list[0];
    tx_latency[q] = 600;
    ring(q, 2, 4, 64);
    wait_grant(q, 500, grant);
    wait_cycles(20);
    inject_completion(q, 64, 1'b1, 1'b0, 1'b1, 1'b0);
    inject_completion(q, 64, 1'b1, 1'b0, 1'b0, 1'b1);
    inject_completion(q, 128, 1'b1, 1'b1, 1'b1, 1'b0);
    inject_completion(q, 0, 1'b1, 1'b1, 1'b1, 1'b1);
    inject_completion(q, 9000, 1'b1, 1'b0, 1'b1, 1'b1);
    wait_cycles(40);
    ring(q, 2, 2, 64);
    wait_cycles(100);
    check_queue_busy(q);
    wait_completion(q, 2000);
    tx_latency[q] = 0;
    wait_queues_idle(list, 3000, "malformed completions");
    if (tx_head[q] != tx_tail[q]) fail($sformatf("queue %0d: %0d WQEs never granted after malformed completions", q,
                                                 tx_tail[q] - tx_head[q]));

    note("stale completions");
    inject_completion(idle[2], 512, 1'b1, 1'b0, 1'b0, 1'b0);
    inject_completion(idle[3], 0, 1'b0, 1'b1, 1'b0, 1'b0);
    inject_completion(idle[4], 8000, 1'b0, 1'b0, 1'b0, 1'b1);
    q = list[1];
    ring(q, 3, 1, 64);
    wait_grant(q, 500, grant);
    wait_completion(q, 500);
    inject_completion(q, 64, 1'b1, 1'b0, 1'b0, 1'b0);
    wait_cycles(200);
    check_queue_quiet(idle[2]);
    check_queue_quiet(q);

    note("overrun completions of 9000, 8128 and 65535 bytes");
    q = list[2];
    tx_force_bytes[q] = 9000;
    ring_once(q, 4, 1, 64);
    wait_grant(q, 500, grant);
    wait_queues_idle(list, 3000, "overrun");
    check_queue_quiet(q);
    if (!d_exact(q, -64)) fail($sformatf("queue %0d: deficit %s after an overrun", q, d_text(q)));
    q = list[3];
    tx_force_bytes[q] = CONTRACT_BYTES;
    ring_once(q, 4, 1, 64);
    wait_grant(q, 500, grant);
    wait_queues_idle(list, 3000, "largest legal charge");
    check_queue_quiet(q);
    tx_force_bytes[q] = 65535;
    ring_once(q, 4, 1, 64);
    wait_grant(q, 3000, grant);
    wait_queues_idle(list, 3000, "overrun");
    check_queue_quiet(q);

    note("counters read, cleared and counted again");
    stop_all();
    wait_idle(4000, "malformed drain");
    check_counters();
    clear_counters();
    check_counters();
    inject_completion(idle[5], 64, 1'b1, 1'b0, 1'b0, 1'b0);
    push_doorbell(idle[5], 0, 1, 64, 1'b0, 1'b0, 15'h4000);
    wait_cycles(100);
    check_counters();
    reg_read(REG_CPL_STALE, data);
    if (data != 1) fail($sformatf("CPL_STALE reads %0d after one stale completion", data));
  endtask

  // ------------------------------------------------------------------
  // APB accesses racing traffic

  task automatic expect_slverr(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit slverr;
    apb_access(write, address, 32'hFFFF_FFFF, data, slverr);
    if (!slverr) fail($sformatf("APB %s of %03h ended without pslverr", write ? "write" : "read", address));
  endtask

  task automatic check_config_registers();
    reg_expect(REG_QUANTUM, reg_quantum & 32'h3F3F_3F3F, 32'hFFFF_FFFF);
    reg_expect(REG_RATE_SLOT, reg_rate_slot & 32'h0000_FFFF, 32'hFFFF_FFFF);
    reg_expect(REG_RATE_INTERVAL, reg_rate_interval & 32'h1FF7_FDFF, 32'hFFFF_FFFF);
    reg_expect(REG_QUEUE_SEL, reg_queue_sel & 32'h0000_0FFF, 32'hFFFF_FFFF);
  endtask

  task automatic test_apb();
    int used [$];
    int list [$];
    int rated [$];
    int spare [$];
    logic [11:0] unmapped [$];
    logic [11:0] misaligned [$];
    logic [31:0] data;
    int q;
    int weight;

    note("identification, status and reset values");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h1 | (num_classes << 8), 32'hFFFF_FFFF);
    check_config_registers();
    reg_expect(REG_QUEUE_CFG, 0, 32'hFFFF_FFFF);
    reg_expect(REG_QUEUE_STATE, 0, 32'hFFFF_FFFF);
    reg_expect(REG_QUEUE_GRANTS, 0, 32'hFFFF_FFFF);
    check_counters();

    note("queues never rung read as zero");
    pick_queues(8, used, spare);
    foreach (spare[i]) begin
      read_queue_state(spare[i], data);
      if (data != 0) fail($sformatf("queue %0d: QUEUE_STATE %08h after initialization", spare[i], data));
      reg_expect(REG_QUEUE_GRANTS, 0, 32'hFFFF_FFFF);
      reg_expect(REG_QUEUE_CFG, 0, 32'hFFFF_FFFF);
    end

    note("writes to read-only registers");
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_QUEUE_STATE, 32'hFFFF_FFFF);
    reg_write(REG_QUEUE_GRANTS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h1 | (num_classes << 8), 32'hFFFF_FFFF);
    reg_expect(REG_QUEUE_STATE, 0, 32'hFFFF_FFFF);
    reg_expect(REG_QUEUE_GRANTS, 0, 32'hFFFF_FFFF);

    note("unmapped and misaligned addresses");
    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h054, 12'h058, 12'h080, 12'h100, 12'h410,
                 12'h800, 12'hFFC};
    misaligned = '{12'h001, 12'h011, 12'h012, 12'h013, 12'h016, 12'h025, 12'h02E, 12'h042, 12'h053};
    foreach (unmapped[i]) begin
      expect_slverr(1'b0, unmapped[i]);
      expect_slverr(1'b1, unmapped[i]);
    end
    foreach (misaligned[i]) begin
      expect_slverr(1'b0, misaligned[i]);
      expect_slverr(1'b1, misaligned[i]);
    end
    check_config_registers();
    reg_expect(REG_QUEUE_CFG, 0, 32'hFFFF_FFFF);
    check_counters();

    note("writes with every bit set read back as their fields only");
    reg_write(REG_QUANTUM, 32'hFFFF_FFFF);
    reg_write(REG_RATE_SLOT, 32'hFFFF_FFFF);
    reg_write(REG_RATE_INTERVAL, 32'hFFFF_FFFF);
    reg_write(REG_QUEUE_SEL, 32'hFFFF_FFFF);
    reg_write(REG_QUEUE_CFG, 32'hFFFF_FFFF);
    check_config_registers();
    reg_expect(REG_QUEUE_CFG, 32'h33, 32'hFFFF_FFFF);
    reg_write(REG_QUEUE_CFG, 0);
    restore_defaults();

    note("configuration and state accesses racing traffic");
    pick_queues(24, used, list);
    pick_queues(4, used, rated);
    pick_queues(2, used, spare);
    tx_latency_min = 10;
    tx_latency_max = 50;
    tx_late_pct = 20;
    gen_fence_pct = 10;
    gen_order_pct = 10;
    reg_write(REG_RATE_SLOT, 8);
    reg_write(REG_RATE_INTERVAL, (3 << 20) | (2 << 10) | 1);
    for (int i = 0; i < 4; i++) set_queue_cfg(rated[i], 0, i % 3 + 1);
    foreach (list[i]) start_queue(list[i], i % 2, 0, 8, 8);
    foreach (rated[i]) backlog(rated[i], 2 + i % 2, 64);
    wait_cycles(500);
    for (int step = 0; step < 14; step++) begin
      q = list[rnd_range(0, list.size() - 1)];
      check_queue_busy(q);
      weight = rnd_range(0, 3);
      set_queue_cfg(q, weight, 0);
      reg_expect(REG_QUEUE_CFG, weight, 32'hFFFF_FFFF);
      check_queue_busy(rated[step % 4]);
      case (step % 3)
        0: reg_write(REG_QUANTUM, rnd_quanta(0, 1));
        1: reg_write(REG_RATE_SLOT, rnd_range(0, 24));
        default: reg_write(REG_RATE_INTERVAL, rnd_intervals(0, 12, 1, 12, 0, 4));
      endcase
      check_config_registers();
      reg_read(REG_GRANTS, data);
      if (longint'(data) > count_total[CNT_GRANTS] - count_cleared[CNT_GRANTS] + 2)
        fail($sformatf("GRANTS reads %0d, more than the %0d that moved", data, count_total[CNT_GRANTS]));
    end
    read_queue_state(spare[0], data);
    if (data != 0) fail($sformatf("queue %0d never used: QUEUE_STATE %08h", spare[0], data));
    restore_defaults();
    stop_all();
    wait_idle(12000, "APB traffic");
    reg_write(REG_GRANTS, 0);
    for (int i = 0; i < 6; i++) check_queue_quiet(list[i]);
    foreach (rated[i]) check_queue_quiet(rated[i]);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // resets in traffic

  task automatic start_reset_traffic(inout int used [$], output int list [$]);
    pick_queues(24, used, list);
    tx_latency_min = 10;
    tx_latency_max = 60;
    tx_late_pct = 30;
    gen_fence_pct = 10;
    gen_order_pct = 10;
    foreach (list[i]) start_queue(list[i], i % 3, 0, 8, 8);
  endtask

  // After a core reset every register and every touched queue reads as after power-on.
  task automatic check_after_core_reset(input int list [$]);
    check_config_registers();
    reg_expect(REG_QUEUE_CFG, 0, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) check_queue_quiet(list[i]);
  endtask

  // Offer a doorbell and a completion on the links while the core is in reset, to move in its first ready cycle.
  task automatic offer_during_reset(input int doorbell_queue, input int completion_queue);
    while (rst_n === 1'b1) @(posedge clk);
    repeat (4) @(posedge clk);
    ring(doorbell_queue, 1, 1, 64);
    inject_completion(completion_queue, 128, 1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic test_reset();
    int used [$];
    int list [$];
    int fresh [$];
    int stale_queue;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] wanted;
    bit slverr;

    start_reset_traffic(used, list);
    pick_queues(6, used, fresh);
    reg_write(REG_QUANTUM, 32'h0810_2004);
    wait_cycles(1500);

    // core reset alone, in traffic
    note("core reset alone in traffic");
    stale_queue = -1;
    foreach (list[i]) if ((sb_g[list[i]] > 0) && stale_queue < 0) stale_queue = list[i];
    if (stale_queue < 0) stale_queue = list[0];
    gen_enable = 1'b0;
    fork
      core_reset(core_reset_min() + 7.3);
      offer_during_reset(fresh[0], stale_queue);
    join
    // an APB access in the first pclk cycle after the release ends with pslverr until initialization is done
    apb_access(1'b0, REG_STATUS, '0, data, slverr);
    if (!slverr && data[0] && !core_up) fail("STATUS[0] reads 1 during initialization");
    wait_core_up("core reset");
    wait_status_ready("core reset");
    check_after_core_reset(list);
    wait_cycles(50);
    check_counters();
    gen_enable = 1'b1;
    wait_cycles(1500);

    // APB reset alone, in traffic, during a QUANTUM write
    note("APB reset alone in traffic, during a write");
    previous = reg_quantum;
    wanted = 32'h0404_0404;
    quantum_change_begin();
    fork
      begin
        logic [31:0] unused;
        apb_access(1'b1, REG_QUANTUM, wanted, unused, slverr);
      end
      begin
        #(rnd_range(5, 45) * 1.0);
        apb_reset(4.0 * pclk_period + 1.3);
      end
    join
    apb_access(1'b0, REG_QUANTUM, '0, data, slverr);
    if (slverr) fail("first access after the APB reset ended with pslverr");
    if ((data & 32'h3F3F_3F3F) != (previous & 32'h3F3F_3F3F) && (data & 32'h3F3F_3F3F) != (wanted & 32'h3F3F_3F3F))
      fail($sformatf("QUANTUM reads %08h after an abandoned write, neither %08h nor %08h", data, previous, wanted));
    quantum_change_end(previous, data);
    check_config_registers();
    wait_cycles(1500);

    // both resets together, in traffic, with an access in progress
    note("both resets together in traffic");
    gen_enable = 1'b0;
    fork
      begin
        logic [31:0] unused;
        apb_access(1'b0, REG_GRANTS, '0, unused, slverr);
      end
      begin
        #(rnd_range(5, 40) * 1.0);
        both_resets(core_reset_min() + 2.9);
      end
      offer_during_reset(fresh[1], list[1]);
    join
    apb_access(1'b0, REG_QUEUE_SEL, '0, data, slverr);
    wait_core_up("both resets");
    wait_status_ready("both resets");
    check_after_core_reset(list);
    gen_enable = 1'b1;
    wait_cycles(1500);

    stop_all();
    wait_idle(10000, "reset traffic");
    for (int i = 0; i < 4; i++) check_queue_quiet(list[i]);
    check_queue_quiet(fresh[0]);
    check_counters();
    long_core_reset(fresh);

    // each reset between clock edges with its ports busy
    foreach (list[i]) start_queue(list[i], i % 3, 0, 8, 8);
    wait_cycles(500);
    core_reset_between_edges(list);
    wait_cycles(300);
    apb_reset_between_edges();
    stop_all();
    wait_idle(10000, "resets between clock edges");
    check_counters();
  endtask

  // Count an event in every counter, then hold the core reset for 60 pclk cycles with accesses in it and after it.
  task automatic long_core_reset(input int fresh [$]);
    logic [31:0] data;
    logic [31:0] grant;
    bit slverr;
    bit ended_in_reset;
    longint started;
    longint init_started;
    string names [5];
    names = '{"DB_DROPPED", "CPL_DROPPED", "CPL_STALE", "CPL_OVERRUN", "GRANTS"};

    note("every counter counts, then a quiet core reset of 60 pclk cycles");
    push_doorbell(fresh[2], 0, 1, 64, 1'b0, 1'b0, 15'h0100);
    inject_completion(fresh[3], 64, 1'b1, 1'b0, 1'b0, 1'b1);
    inject_completion(fresh[4], 128, 1'b1, 1'b0, 1'b0, 1'b0);
    tx_force_bytes[fresh[5]] = 9000;
    ring(fresh[5], 2, 1, 64);
    wait_grant(fresh[5], 500, grant);
    wait_idle(4000, "counter events");
    wait_cycles(100);
    check_counters();
    for (int i = 0; i < 5; i++) begin
      reg_read(REG_DB_DROPPED + 4 * i, data);
      if (data == 0) fail($sformatf("%s reads 0 before the core reset, so the reset cannot be judged", names[i]));
    end

    fork
      begin
        rst_n = 1'b0;
        #(60.0 * pclk_period);
        rst_n = 1'b1;
      end
      begin
        #(10.0 * pclk_period + 2.1);
        started = cycle;
        apb_access(1'b0, REG_GRANTS, '0, data, slverr);
        ended_in_reset = (rst_n === 1'b0);
        if (!slverr) fail($sformatf("read made %0d cycles into a core reset ended without pslverr", started - reset_fall_cycle));
        if (!ended_in_reset) fail("read made during a long core reset was still open when the reset ended");
      end
    join

    wait_core_up("long core reset");
    wait_status_ready("long core reset");
    note("every counter reads 0 after the core reset");
    check_config_registers();
    check_counters();

    // a write during initialization ends with pslverr and has no effect
    note("QUANTUM write during initialization");
    rst_n = 1'b0;
    #(core_reset_min());
    rst_n = 1'b1;
    @(posedge pclk);
    init_started = cycle;
    apb_access(1'b1, REG_QUANTUM, 32'h0101_0101, data, slverr);
    wait_core_up("core reset before the write");
    if (init_started + 54 < core_up_cycle && !slverr)
      fail($sformatf("QUANTUM write made %0d cycles before initialization ended had no pslverr", core_up_cycle - init_started));
    wait_status_ready("core reset before the write");
    check_config_registers();
  endtask

  // ------------------------------------------------------------------
  // resets at their minimum length, and swept over one APB transfer

  task automatic sweep_one(input int kind, input int offset_cycles, input bit write);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] wanted;
    bit slverr;
    real assert_time;
    real end_time;
    bit ended;

    previous = reg_quantum;
    wanted = rnd_quanta(1, 1);
    assert_time = 0.0;
    end_time = 0.0;
    ended = 1'b0;
    if (write) quantum_change_begin();
    fork
      begin
        apb_access(write, write ? REG_QUANTUM : REG_ID, wanted, data, slverr);
        end_time = $realtime;
        ended = !apb_abandoned;
      end
      begin
        @(posedge pclk);
        repeat (offset_cycles) @(posedge pclk);
        #(rnd_range(100, 9000) * 0.001);
        assert_time = $realtime;
        case (kind)
          0: begin
            rst_n = 1'b0;
            #(core_reset_min());
            rst_n = 1'b1;
          end
          1: apb_reset(4.0 * pclk_period);
          default: both_resets(core_reset_min());
        endcase
      end
    join

    // An access the core answered before its reset may still end normally, but none stays open long after it.
    if (kind == 0 && ended && end_time > assert_time + 7.0 * pclk_period)
      fail($sformatf("access ended %.1f ns after the core reset was asserted", end_time - assert_time));
    if (kind == 0 && !write && ended && !slverr && data != ID_VALUE) fail($sformatf("ID read %08h across a core reset", data));
    if (kind == 1 && ended && !slverr && !write && data != ID_VALUE) fail($sformatf("ID read %08h across an APB reset", data));

    if (kind != 1) begin
      wait_core_up("reset sweep");
      wait_status_ready("reset sweep");
    end else begin
      apb_access(1'b0, REG_QUANTUM, '0, data, slverr);
      if (slverr) fail("first access after the APB reset ended with pslverr");
      if (write && (data & 32'h3F3F_3F3F) != (previous & 32'h3F3F_3F3F) && (data & 32'h3F3F_3F3F) != (wanted & 32'h3F3F_3F3F))
        fail($sformatf("QUANTUM reads %08h after an abandoned write, neither %08h nor %08h", data, previous, wanted));
      if (!write && (data & 32'h3F3F_3F3F) != (previous & 32'h3F3F_3F3F))
        fail($sformatf("QUANTUM reads %08h after an APB reset, expected %08h", data, previous));
      quantum_change_end(previous, data);
    end
    check_config_registers();
  endtask

  // ------------------------------------------------------------------
  // resets asserted between clock edges

  // Wait until a doorbell, a completion and a grant would all move at the next clock edge.
  task automatic wait_links_offered(input int list [$], output bit offered);
    int pick;
    offered = 1'b0;
    for (int i = 0; i < 400 && !offered; i++) begin
      pick = i % list.size();
      if (db_fifo.size() == 0) ring(list[pick], pick % 3, 1, 64);
      @(posedge clk);
      #(0.25 * clk_period);
      offered = db_valid && db_ready === 1'b1 && cpl_valid && cpl_ready === 1'b1 && gnt_valid === 1'b1 && gnt_ready;
    end
  endtask

  task automatic expect_links_cut(input string when);
    if (db_ready !== 1'b0) fail({"db_ready high ", when});
    if (cpl_ready !== 1'b0) fail({"cpl_ready high ", when});
    if (gnt_valid !== 1'b0) fail({"gnt_valid high ", when});
  endtask

  // Assert rst_n a quarter period after an edge with every link about to move. Each handshake output must fall at
  // once, and no word may move at the next edge.
  task automatic core_reset_between_edges(input int list [$]);
    bit offered;
    longint doorbells;
    longint completions;
    longint grants;

    note("core reset between clock edges with a doorbell, a completion and a grant offered");
    wait_links_offered(list, offered);
    if (!offered) begin
      fail("no cycle found with a doorbell, a completion and a grant all offered");
      return;
    end
    doorbells = db_total;
    completions = cpl_total;
    grants = grants_moved;
    rst_n = 1'b0;
    #(0.05 * clk_period);
    expect_links_cut("just after rst_n was asserted");
    #(0.6 * clk_period);
    expect_links_cut("before the first clock edge of the core reset");

    // check the edge itself through the bench's own counts
    @(posedge clk);
    #(0.1 * clk_period);
    if (db_total != doorbells || cpl_total != completions || grants_moved != grants)
      fail($sformatf("%0d doorbells, %0d completions and %0d grants moved at the first edge of the core reset",
                     db_total - doorbells, cpl_total - completions, grants_moved - grants));
    #(core_reset_min());
    rst_n = 1'b1;
    wait_core_up("core reset between clock edges");
    wait_status_ready("core reset between clock edges");
  endtask

  // Assert presetn a fifth of a pclk period after apb_pready rose for a read, so the read must not complete.
  task automatic apb_reset_between_edges();
    logic [31:0] data;
    bit slverr;
    bit ready_seen;

    note("APB reset between pclk edges while apb_pready answers a read");
    ready_seen = 1'b0;
    fork
      apb_access(1'b0, REG_QUANTUM, '0, data, slverr);
      begin
        for (int i = 0; i < 60 && !ready_seen; i++) begin
          @(posedge pclk);
          #(0.2 * pclk_period);
          ready_seen = apb_pready === 1'b1;
        end
        if (ready_seen) begin
          presetn = 1'b0;
          #(0.05 * pclk_period);
          if (apb_pready !== 1'b0) fail("apb_pready high just after presetn was asserted");
          #(0.7 * pclk_period);
          if (apb_pready !== 1'b0) fail("apb_pready high before the first pclk edge of the APB reset");
          #(4.0 * pclk_period);
          presetn = 1'b1;
        end
      end
    join
    if (!ready_seen) fail("apb_pready never rose for the QUANTUM read");

    // the configuration is kept and the next access completes
    apb_access(1'b0, REG_QUANTUM, '0, data, slverr);
    if (slverr || (data & 32'h3F3F_3F3F) != (reg_quantum & 32'h3F3F_3F3F))
      fail($sformatf("QUANTUM reads %08h, pslverr %0d, after the APB reset between edges", data, slverr));
  endtask

  // Run the resets between clock edges once more at a place named by +reset_edges_at. This order changes the
  // traffic of the rest of the run, and once showed visits that top up a deficit without a grant.
  task automatic reset_edges_here(input string place, input string at, input int list [$]);
    if (place != at) return;
    note($sformatf("resets between clock edges, %s", place));
    core_reset_between_edges(list);
    wait_cycles(300);
    apb_reset_between_edges();
  endtask

  task automatic test_reset_sweep();
    int used [$];
    int list [$];
    int probe [$];
    logic [31:0] data;
    logic [31:0] grant;
    bit slverr;
    longint started;
    longint pclk_edges;
    int transfer;
    int q;
    string edges_at;

    if (!$value$plusargs("reset_edges_at=%s", edges_at)) edges_at = "";
    if (edges_at != "" && edges_at != "after_core" && edges_at != "after_both")
      fail($sformatf("+reset_edges_at=%s names no place, use after_core or after_both", edges_at));

    note("every counter reads 0 after power-on from a random state");
    check_counters();
    start_reset_traffic(used, list);
    pick_queues(4, used, probe);
    wait_cycles(rnd_range(500, 1500));

    note("core reset alone at its minimum length");
    rst_n = 1'b0;
    #(core_reset_min());
    rst_n = 1'b1;
    wait_core_up("minimum core reset");
    wait_status_ready("minimum core reset");
    check_config_registers();
    wait_cycles(rnd_range(500, 1000));
    reset_edges_here("after_core", edges_at, list);

    note("APB reset alone at its minimum length");
    reg_write(REG_QUANTUM, 32'h1018_080C);
    apb_reset(4.0 * pclk_period);
    apb_access(1'b0, REG_QUANTUM, '0, data, slverr);
    if (slverr || (data & 32'h3F3F_3F3F) != 32'h1018_080C)
      fail($sformatf("QUANTUM reads %08h, pslverr %0d, in the first access after the APB reset", data, slverr));
    wait_cycles(rnd_range(500, 1000));

    note("both resets together at their minimum length");
    both_resets(core_reset_min());
    wait_core_up("minimum resets together");
    wait_status_ready("minimum resets together");
    check_config_registers();
    reset_edges_here("after_both", edges_at, list);
    foreach (list[i]) start_queue(list[i], i % 3, 0, 8, 8);
    wait_cycles(500);

    // length of one transfer
    started = cycle;
    pclk_edges = 0;
    fork
      reg_read(REG_ID, data);
      begin
        while (!apb_psel_q) @(posedge pclk);
        while (apb_psel_q) begin
          @(posedge pclk);
          pclk_edges++;
        end
      end
    join
    transfer = int'(pclk_edges);
    note($sformatf("an APB read takes %0d pclk cycles", transfer));
    if (transfer < 2 || transfer > 40) begin
      fail($sformatf("APB transfer of %0d pclk cycles", transfer));
      transfer = 8;
    end

    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s reset swept over the %0d cycles of a transfer", kind == 0 ? "core" : kind == 1 ? "APB" : "both",
                     transfer + 1));
      for (int offset = 0; offset <= transfer; offset++) begin
        sweep_one(kind, offset, offset % 2 == 0);
        wait_cycles(rnd_range(20, 120));
      end
    end

    // the core still schedules after the sweep
    q = probe[0];
    ring(q, 4, 1, 64);
    wait_grant(q, 2000, grant);
    stop_all();
    wait_idle(10000, "reset sweep");
    check_counters();

    note("core reset in test mode, which bypasses the synchronizers");
    test_mode = 1'b1;
    wait_cycles(4);
    core_reset(core_reset_min());
    wait_core_up("test-mode core reset");
    test_mode = 1'b0;
    wait_status_ready("test-mode core reset");
    check_config_registers();
    check_counters();
    q = probe[1];
    ring(q, 3, 1, 64);
    wait_grant(q, 2000, grant);
    wait_idle(4000, "after the test-mode reset");
    check_queue_quiet(q);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // review cases

  task automatic test_review();
    int used [$];
    int class0 [$];
    int class1 [$];
    int single [$];
    int debt_set [$];
    int spare [$];
    logic [31:0] grant;
    logic [31:0] data;
    longint base;
    longint during;
    longint rung;
    int q;
    int cycles;
    int saved;
    int stale_queue;

    // single-WQE queue beside two backlogged classes
    note("a single-WQE queue with a 900-cycle completion beside two backlogged classes");
    pick_queues(24, used, class0);
    pick_queues(24, used, class1);
    pick_queues(1, used, single);
    pick_queues(9, used, debt_set);
    pick_queues(4, used, spare);
    tx_latency_min = 20;
    tx_latency_max = 30;
    foreach (class0[i]) start_queue(class0[i], 0, 64, 12, 8);
    foreach (class1[i]) start_queue(class1[i], 1, 64, 12, 8);
    wait_cycles(800);
    measure(900, 8'h03, base);
    q = single[0];
    tx_latency[q] = 900;
    ring(q, 2, 1, 64);
    wait_grant(q, 200, grant);
    measure(900, 8'h03, during);
    wait_completion(q, 1200);
    wait_cycles(300);
    note($sformatf("backlogged classes: %0d grants in 900 cycles before, %0d while the single queue drew %0d grants", base,
                   during, sb_grants[q]));

    // The queue stops at 127 grants, and each zero-byte grant costs the other classes at most one turn of the link.
    if (sb_zero_grants[q] > 126) fail($sformatf("queue %0d: %0d zero-byte grants for one WQE", q, sb_zero_grants[q]));
    if (during * 100 < (base - sb_grants[q]) * 97)
      fail($sformatf("backlogged classes fell from %0d to %0d grants in 900 cycles beside %0d grants of queue %0d", base,
                     during, sb_grants[q], q));
    stop_all();
    wait_idle(8000, "single WQE");
    tx_latency[q] = 0;

    // fence on a queue with nothing outstanding
    note("fence doorbell on a queue with nothing outstanding");
    q = spare[0];
    ring(q, 3, 1, 64, 1'b1, 1'b0);
    wait_grant(q, 300, grant);
    expect_flags(q, grant, 1'b1, 1'b0, "fence on an idle queue");
    wait_idle(2000, "idle fence");
    check_queue_quiet(q);

    // idle latency from the most negative deficit with the smallest quantum
    note("idle latency from deficit -64 with quantum 1");
    saved = reg_quantum;
    reg_write(REG_QUANTUM, (saved & 32'hFFFF_FFC0) | 1);
    q = spare[1];
    leave_at_minimum(q, 5);
    latency_trial(q, 5, cycles);
    note($sformatf("queue %0d: %0d cycles from deficit -64", q, cycles));
    reg_write(REG_QUANTUM, saved);

    if (num_classes < 8) begin
      note("doorbell with a class above NUM_CLASSES - 1");
      push_doorbell(spare[2], 7, 1, 64, 1'b0, 1'b0, '0);
      wait_cycles(200);
      if (sb_grants[spare[2]] != 0) fail("queue granted after a doorbell of an illegal class");
    end else begin
      note("NUM_CLASSES is 8: a doorbell of an illegal class cannot occur");
    end

    // debt kept when a queue runs dry: a 4 KB message on quantum 4 leaves -60
    note("debt kept on empty");
    q = debt_set[8];
    for (int i = 0; i < 8; i++) start_queue(debt_set[i], 4, 64, 12, 8);
    tx_latency_min = 3;
    tx_latency_max = 5;
    wait_cycles(300);
    ring_once(q, 4, 1, 4096);
    wait_grant(q, 400, grant);
    wait_completion(q, 200);
    wait_cycles(40);
    check_queue_quiet(q);
    if (!d_exact(q, 4 - 64)) fail($sformatf("queue %0d: deficit %s after running dry, expected -60",
                                                                       q, d_text(q)));
    rung = cycle;
    ring(q, 4, 1, 64);
    wait_grant(q, 3000, grant);
    note($sformatf("queue %0d in debt granted %0d cycles after its doorbell, budget %0d", q, cycle - rung, grant[20:15]));
    if (cycle - rung < 200) fail($sformatf("queue %0d: granted %0d cycles after its doorbell while 60 units in debt",
                                                  q, cycle - rung));
    stop_all();
    wait_idle(4000, "debt on empty");

    // a completion from before a core reset is stale, and its queue is granted again under load
    note("completion from before a core reset");
    tx_latency_min = 30;
    tx_latency_max = 60;
    foreach (class0[i]) start_queue(class0[i], 0, 0, 8, 8);
    foreach (class1[i]) start_queue(class1[i], 1, 0, 8, 8);
    wait_cycles(1000);
    stale_queue = -1;
    foreach (class0[i]) if ((sb_g[class0[i]] > 0) && stale_queue < 0) stale_queue = class0[i];
    if (stale_queue < 0) stale_queue = class0[0];
    fork
      core_reset(core_reset_min());
      offer_during_reset(spare[3], stale_queue);
    join
    wait_core_up("stale completion");
    wait_cycles(20);
    wait_status_ready("stale completion");
    reg_read(REG_CPL_STALE, data);
    if (count_total[CNT_CPL_STALE] < 1 || longint'(data) != count_total[CNT_CPL_STALE])
      fail($sformatf("CPL_STALE reads %0d after the core reset, %0d completions from before it moved", data,
                     count_total[CNT_CPL_STALE]));
    foreach (class0[i]) start_queue(class0[i], 0, 0, 8, 8);
    foreach (class1[i]) start_queue(class1[i], 1, 0, 8, 8);
    wait_cycles(500);
    ring(stale_queue, 2, 1, 64);
    wait_grant(stale_queue, 2000, grant);
    stop_all();
    wait_idle(8000, "stale completion");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // several grants per queue

  task automatic wait_grants_back(input int q, input int limit, input string where);
    int waited;
    waited = 0;
    while (sb_g[q] > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (sb_g[q] > 0) fail($sformatf("%s: queue %0d still has %0d grants outstanding", where, q, sb_g[q]));
  endtask

  // Twelve queues of one bank each hold a grant-table entry and are granted until their deficit passes 2,048 units,
  // and then fenced, which stops their grants. Their completions, all but the last, are charged while three more
  // queues of the bank keep it busy with visits, so that the charges take the table's own path. Each deficit is read
  // in full before and after the charges and held to the rules: 63 for the first grant, one quantum for each later
  // grant, less the units charged.
  localparam int CROSS_BANK = 2;
  localparam int CROSS_GRANTS = 40;

  task automatic check_entry_deficit(input int q, input int grants_expected, input longint deficit, input string where);
    logic [31:0] grants;
    read_queue_grants(q, grants);
    check_grants_word(q, grants);
    if (int'(grants[6:0]) != grants_expected || !grants[9] || longint'(grants_deficit(grants)) != deficit)
      fail($sformatf("%s: queue %0d QUEUE_GRANTS %08h shows %0d grants, entry %0d, deficit %0d, expected %0d grants, an entry and deficit %0d",
                     where, q, grants, grants[6:0], grants[9], grants_deficit(grants), grants_expected, deficit));
  endtask

  task automatic deficit_crossing(inout int used [$]);
    int set [$];
    int busy [$];
    int granted [$];
    bit fenced [$];
    longint expected;
    int count;
    int waited;
    int q;

    note($sformatf("twelve queues of bank %0d with entries, deficits from about 2,520 charged across 2,048", CROSS_BANK));
    reg_write(REG_QUANTUM, (QUANTUM_RESET & 32'hFFFF_FFC0) | 63);
    pick_in_bank(12, CROSS_BANK, used, set);
    pick_in_bank(3, CROSS_BANK, used, busy);
    foreach (set[i]) begin
      tx_latency[set[i]] = 5000;
      tx_keep[set[i]] = 1;
      fenced.push_back(1'b0);
      ring(set[i], i % 8, 12, 4096);
    end

    // fence each queue once it holds enough grants
    count = 0;
    waited = 0;
    while (count < set.size() && waited < 4000) begin
      @(posedge clk);
      waited++;
      foreach (set[i]) if (!fenced[i] && sb_grants[set[i]] >= CROSS_GRANTS) begin
        ring(set[i], i % 8, 0, 64, 1'b1, 1'b0);
        fenced[i] = 1'b1;
        count++;
      end
    end
    if (count < set.size()) fail($sformatf("deficit crossing: %0d of %0d queues reached %0d grants", count, set.size(),
                                          CROSS_GRANTS));
    wait_cycles(100);
    foreach (set[i]) begin
      granted.push_back(sb_grants[set[i]]);
      if (sb_g[set[i]] != granted[i])
        fail($sformatf("deficit crossing: queue %0d has %0d grants outstanding of %0d", set[i], sb_g[set[i]], granted[i]));
    end
    note($sformatf("deficit crossing: all fenced after %0d cycles, queue %0d holds %0d grants", waited, set[0], granted[0]));
    check_entry_deficit(set[0], granted[0], 63 * longint'(granted[0]), "deficit crossing, before the charges");

    // charge all but the last completion of each queue while the bank is busy
    foreach (busy[i]) begin
      tx_latency[busy[i]] = 150;
      backlog(busy[i], 1 + 2 * i, 64);
    end
    wait_cycles(40);
    foreach (cpl_list[i]) if (in_list(int'(cpl_list[i].data[11:0]), set)) cpl_list[i].due = cycle;
    waited = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      count = 0;
      foreach (set[i]) if (sb_g[set[i]] > 1) count++;
    end while (count > 0 && waited < 3000);
    if (count > 0) fail($sformatf("deficit crossing: %0d queues still wait for their completions", count));
    wait_cycles(100);
    note($sformatf("deficit crossing: all but the last completion charged in %0d cycles, queue %0d charged %0d units",
                   waited, set[0], sb_units_charged[set[0]]));
    foreach (set[i]) begin
      expected = 63 * longint'(granted[i]) - sb_units_charged[set[i]];
      check_entry_deficit(set[i], 1, expected, "deficit crossing, after the charges");
    end

    // release the last completions, which let the fenced grants go
    foreach (set[i]) begin
      tx_keep[set[i]] = 0;
      tx_latency[set[i]] = 0;
    end
    foreach (busy[i]) tx_backlog[busy[i]] = 0;
    wait_idle(8000, "deficit crossing");
    foreach (busy[i]) tx_latency[busy[i]] = 0;
    reg_write(REG_QUANTUM, QUANTUM_RESET);
    check_queue_quiet(set[0]);
  endtask

  task automatic test_grants();
    int used [$];
    int list [$];
    int busy [$];
    int bank_set [$];
    logic [31:0] grant;
    logic [31:0] state;
    logic [31:0] grants;
    longint base;
    longint during;
    longint count;
    longint since;
    int q;
    int unreached;
    int earlier;
    int zero;
    int zero_seen;
    longint emptied;
    longint released;
    int outstanding;
    longint rung;
    int held;
    int rate [2];

    tx_fixed = 1'b1;
    empty_bound = EMPTY_AT_128;
    pick_queues(8, used, list);

    // A fenced doorbell on a queue with many grants outstanding: the queue is held until they have all completed,
    // and those that reach the fenced WQE report fence_unreached, which only sets F again.
    note("fence rung on a backlogged queue with several grants outstanding, fence held 400 cycles");
    q = list[0];
    tx_late_pct = 100;
    tx_late_delay_min = 400;
    tx_late_delay_max = 400;
    backlog(q, 1, 64);
    wait_cycles(400);
    read_queue_grants(q, grants);
    check_grants_word(q, grants);
    note($sformatf("queue %0d: QUEUE_GRANTS %08h with %0d grants outstanding in the bench", q, grants, sb_g[q]));
    if (grants[6:0] < 40 || !grants[8] || !grants[9])
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h, a backlogged queue alone in its class should hold about 64 grants", q,
                     grants));
    unreached = cpl_unreached_pending;
    earlier = sb_grants[q];
    ring(q, 1, 1, 64, 1'b1, 1'b0);
    while (db_fifo.size() > 0 || db_valid) @(posedge clk);
    rung = cycle;
    outstanding = sb_g[q];
    wait_cycles(10);
    read_queue_state(q, state);
    if (!state[13] || state[14] || !state[10])
      fail($sformatf("queue %0d: QUEUE_STATE %08h while held for its fence, expected F and I set and B clear", q, state));
    wait_grant_where(q, 400, 1, -1, -1, grant);
    note($sformatf("queue %0d: fenced grant %0d cycles after its doorbell, which found %0d grants outstanding", q,
                   cycle - rung, outstanding));
    note($sformatf("queue %0d: %0d grants between the doorbell and the fenced grant, %0d older grants reported fence_unreached",
                   q, sb_grants[q] - earlier - 1, cpl_unreached_pending - unreached));
    if (sb_completion_cycle[q] < rung)
      fail($sformatf("queue %0d: fenced grant before any older grant completed", q));
    tx_late_pct = 0;
    wait_grants_back(q, 600, "fenced grant");
    if (cpl_unreached_pending == unreached) fail("no older grant stopped at the fenced WQE");
    check_queue_quiet(q);
    if (!sb_blocked[q]) fail($sformatf("queue %0d: not fence blocked after its fenced grant came back held", q));

    note("second fence rung while the queue is blocked with its fence held");
    ring(q, 1, 1, 64, 1'b1, 1'b0);
    wait_cycles(40);
    read_queue_state(q, state);
    if (!(state[13] && state[14]))
      fail($sformatf("queue %0d: QUEUE_STATE %08h, expected fence pending and blocked", q, state));
    wait_grant_where(q, 1000, 1, -1, -1, grant);
    tx_backlog[q] = 0;
    wait_queues_idle(list, 4000, "fences on a backlogged queue");
    check_queue_quiet(q);

    // A fenced grant whose budget ends before its fenced WQE reports fence_unreached itself; as the youngest grant
    // it brings G to 0, so the fence is carried again.
    note("fenced grant stopping short of its fenced WQE, after zero-byte grants");
    q = list[1];
    ring(q, 2, 1, 64);
    wait_cycles(30);
    ring(q, 2, 6, 4096, 1'b1, 1'b0);
    wait_queues_idle(list, 6000, "fence beyond the budget");
    note($sformatf("queue %0d: %0d grants carried the fence", q, sb_fence_grants[q]));
    if (sb_fence_grants[q] < 2)
      fail($sformatf("queue %0d: the fence was carried by %0d grants, expected again after its grant stopped short", q,
                     sb_fence_grants[q]));
    check_queue_quiet(q);

    // grants issued before an order stop at the ordered WQE after a later grant carried it
    note("order rung while zero-byte grants are outstanding");
    q = list[2];
    ring(q, 3, 1, 64);
    wait_cycles(30);
    ring(q, 3, 3, 64, 1'b0, 1'b1);
    wait_queues_idle(list, 4000, "order behind zero-byte grants");
    note($sformatf("queue %0d: %0d grants carried the order", q, sb_order_grants[q]));
    if (sb_order_grants[q] < 1) fail($sformatf("queue %0d: no grant carried the order", q));
    check_queue_quiet(q);

    // a single-WQE queue beside a backlogged class draws zero-byte grants, within the bound, on the link's spare turns
    note("single-WQE queue beside a backlogged class");
    pick_queues(6, used, busy);
    foreach (busy[i]) backlog(busy[i], 0, 64);
    wait_cycles(600);
    measure(1000, 8'h01, base);
    q = list[3];
    ring(q, 5, 1, 64);
    measure(1000, 8'h01, during);
    wait_grants_back(q, 1000, "single WQE");
    note($sformatf("queue %0d: %0d zero-byte grants; backlogged class %0d grants in 1000 cycles before, %0d beside it", q,
                   sb_zero_grants[q], base, during));
    if (during * 100 < base * 97)
      fail($sformatf("backlogged class fell from %0d to %0d grants beside a queue drawing zero-byte grants", base, during));

    // G3: a queue that empties beside a backlogged queue of its class leaves the class its rate
    note("queue emptying beside a backlogged queue of its class");
    q = list[4];
    backlog(list[7], 7, 64);
    wait_cycles(300);
    since = sb_empty_cycle[q];
    ring(q, 7, 4, 64);
    for (int i = 0; i < 2000 && sb_empty_cycle[q] == since; i++) @(posedge clk);
    if (sb_empty_cycle[q] == since) fail($sformatf("queue %0d never reported empty", q));
    wait_cycles(30);
    measure(150, 8'h80, during);
    note($sformatf("class 7: %0d grants in the 150 cycles after queue %0d reported empty", during, q));
    if (during < 68) fail($sformatf("class 7 gave %0d grants in 150 cycles after queue %0d emptied, expected about 75", during,
                                   q));
    stop_all();
    wait_idle(4000, "emptying queue");
    check_queue_quiet(q);

    // at 600-cycle completions a single-WQE queue stops at 127 grants
    note("single-WQE queue with 600-cycle completions stops at 127 grants");
    q = list[5];
    tx_fixed = 1'b0;
    empty_bound = 126;
    tx_latency[q] = 600;
    ring(q, 6, 1, 64);
    wait_cycles(400);
    read_queue_grants(q, grants);
    if (grants[6:0] != 127 || sb_g[q] != 127)
      fail($sformatf("queue %0d: QUEUE_GRANTS %08h, bench %0d grants outstanding, expected 127", q, grants, sb_g[q]));
    wait_grants_back(q, 1000, "127 grants");
    tx_latency[q] = 0;
    tx_fixed = 1'b1;
    empty_bound = EMPTY_AT_128;
    wait_idle(2000, "127 grants");
    check_queue_quiet(q);

    // G2: ten backlogged queues of one bank keep the class rates, fourteen leave two without an entry
    for (int size = 10; size <= 14; size += 4) begin
      note($sformatf("%0d backlogged queues in bank 5, half in class 0 and half in class 1", size));
      pick_in_bank(size, 5, used, bank_set);
      foreach (bank_set[i]) backlog(bank_set[i], i % 2, 64);
      wait_cycles(800);
      measure(2000, 8'h03, count);
      rate[size / 14] = int'(count * 1000 / 2000);
      held = 0;
      foreach (bank_set[i]) begin
        read_queue_grants(bank_set[i], grants);
        check_grants_word(bank_set[i], grants);
        if (grants[9]) held++;
        else if (grants[6:0] > 1)
          fail($sformatf("queue %0d: QUEUE_GRANTS %08h, more than one grant without an entry", bank_set[i], grants));
      end
      note($sformatf("%0d queues in bank 5: %0d per mille, %0d holding an entry", size, rate[size / 14], held));
      if (held > 12) fail($sformatf("%0d grant-table entries held in bank 5, which has twelve", held));
      if (size == 10 && (held != 10 || rate[0] < 980))
        fail($sformatf("ten queues in one bank: %0d per mille with %0d entries held, expected 1000 and ten", rate[0], held));
      stop_all();
      wait_idle(6000, "one bank");
    end

    // weight change with grants outstanding: later grants carry the new quantum, no correction is owed
    note("weight code 0 to 3 on a backlogged queue with grants outstanding");
    q = list[6];
    backlog(q, 4, 64);
    wait_cycles(300);
    set_queue_cfg(q, 3, 0);
    wait_cycles(200);
    if (int'(sb_last_grant[q][20:15]) != quantum_of(3))
      fail($sformatf("queue %0d: budget %0d after the weight change, expected %0d", q, sb_last_grant[q][20:15], quantum_of(3)));
    stop_all();
    wait_idle(4000, "weight change");
    check_queue_quiet(q);
    set_queue_cfg(q, 0, 0);

    // core reset with grants outstanding: the transmit engine drops them and traffic starts again from zero state
    note("core reset with grants outstanding, then traffic");
    pick_queues(6, used, busy);
    foreach (busy[i]) backlog(busy[i], i % 3, 64);
    wait_cycles(500);
    core_reset(core_reset_min());
    wait_core_up("core reset with grants outstanding");
    wait_status_ready("core reset with grants outstanding");
    check_counters();
    foreach (busy[i]) check_queue_quiet(busy[i]);
    inject_completion(busy[0], 64, 1'b0, 1'b0, 1'b0, 1'b0);
    wait_cycles(50);
    reg_expect(REG_CPL_STALE, 1, 32'hFFFF_FFFF);
    foreach (busy[i]) backlog(busy[i], i % 3, 64);
    wait_cycles(800);
    foreach (busy[i]) if (sb_grants[busy[i]] == 0) fail($sformatf("queue %0d not granted after the core reset", busy[i]));
    stop_all();
    wait_idle(4000, "after the core reset");
    foreach (busy[i]) check_queue_quiet(busy[i]);
    // counterexamples of the protocol models
    note("two fenced doorbells on an idle queue before its first grant");
    pick_queues(3, used, busy);
    q = busy[0];
    ring(q, 0, 1, 64, 1'b1, 1'b0);
    ring(q, 0, 1, 64, 1'b1, 1'b0);
    wait_grant_where(q, 500, 1, -1, -1, grant);
    wait_grant_where(q, 1000, 1, -1, -1, grant);
    wait_idle(4000, "two fenced doorbells");
    check_queue_quiet(q);
    if (tx_head[q] != tx_tail[q]) fail($sformatf("queue %0d: %0d fenced WQEs never sent", q, tx_tail[q] - tx_head[q]));

    note("doorbells of classes 1 and 0 back to back on one queue");
    q = busy[1];
    ring(q, 1, 1, 64);
    ring(q, 0, 1, 64);
    wait_grant_where(q, 1000, -1, -1, 0, grant);
    wait_idle(4000, "class change at once");
    check_queue_quiet(q);

    note("QUEUE_STATE read right after a fenced doorbell");
    q = busy[2];
    reg_write(REG_QUEUE_SEL, q);
    ring(q, 1, 1, 64, 1'b1, 1'b0);
    while (db_fifo.size() > 0 || db_valid) @(posedge clk);
    check_queue_busy(q);
    wait_idle(4000, "read after a fenced doorbell");
    check_queue_quiet(q);

    // A not-empty completion that leaves grants outstanding sets S and not A, so the queue's grants end at its empty
    // completion. The queue's class has 15 other backlogged queues, so it is visited about every 32 cycles and
    // holds two grants when the first completes 48 cycles after its grant. The second completion follows right
    // behind, so that the not-empty and the empty one reach the bank between two visits. Later grants are answered
    // after 300 cycles, so that a grant made on a stale A would draw more well after the empty completion.
    note("queue emptied with grants outstanding and its completions bunched: no grant after its empty completion");
    pick_queues(16, used, busy);
    q = busy[15];
    tx_fixed = 1'b0;
    empty_bound = 126;
    for (int i = 0; i < 15; i++) backlog(busy[i], 6, 64);
    wait_cycles(300);
    earlier = sb_grants[q];
    zero = sb_zero_grants[q];
    since = sb_empty_cycle[q];
    tx_latency[q] = 48;
    ring(q, 6, 2, 256);
    wait_grant(q, 500, grant);
    tx_latency[q] = 1;
    for (int i = 0; i < 1000 && sb_empty_cycle[q] == since; i++) @(posedge clk);
    if (sb_empty_cycle[q] == since) fail($sformatf("queue %0d never reported empty", q));
    tx_latency[q] = 300;
    emptied = cycle;
    wait_cycles(80);
    outstanding = sb_grants[q];
    zero_seen = sb_zero_grants[q];
    read_queue_state(q, state);
    reg_read(REG_QUEUE_GRANTS, grants);
    if (state[12] || grants[8])
      fail($sformatf("queue %0d: QUEUE_STATE %08h and QUEUE_GRANTS %08h after its empty completion, expected A and S clear",
                     q, state, grants));
    wait_grants_back(q, 1000, "bunched completions");
    wait_cycles(1500);
    note($sformatf("queue %0d: %0d grants, %0d of them zero-byte, before its empty completion at cycle %0d", q,
                   outstanding - earlier, zero_seen - zero, emptied));
    if (sb_grants[q] != outstanding)
      fail($sformatf("queue %0d: %0d grants after its empty completion, with no doorbell", q, sb_grants[q] - outstanding));
    check_queue_quiet(q);
    tx_latency[q] = 0;
    ring(q, 6, 1, 64);
    wait_grant(q, 2000, grant);
    stop_all();
    wait_idle(4000, "bunched completions");
    check_queue_quiet(q);
    tx_fixed = 1'b1;
    empty_bound = EMPTY_AT_128;

    // A fenced doorbell moves a queue to class 1 while its older grants of class 0 wait at the grant port. The
    // queue is held until they have completed, and then granted in class 1 with the fence. Those older grants stop
    // at the fenced WQE, and their fence_unreached with grants left only sets F again.
    note("fenced doorbell in a new class while older grants wait at the grant port");
    pick_queues(2, used, busy);
    q = busy[1];
    unreached = cpl_unreached_pending;
    gnt_mode = 2;
    gnt_pct = 0;
    ring(busy[0], 0, 1, 64);
    ring(q, 0, 2, 64);
    wait_cycles(60);
    earlier = sb_grants[q];
    ring(q, 1, 1, 64, 1'b1, 1'b0);
    while (db_fifo.size() > 0 || db_valid) @(posedge clk);
    wait_cycles(30);
    released = cycle;
    gnt_mode = 0;
    wait_grant_where(q, 1000, 1, -1, 1, grant);
    note($sformatf("queue %0d: %0d older grants, fenced grant %0d cycles after the port was released, %0d fence_unreached",
                   q, sb_grants[q] - earlier - 1, cycle - released, cpl_unreached_pending - unreached));
    if (sb_grants[q] - earlier < 2) fail($sformatf("queue %0d: no older grant waited at the grant port", q));
    if (cpl_unreached_pending == unreached)
      fail($sformatf("queue %0d: no older grant reported fence_unreached with grants left", q));
    wait_idle(4000, "fence in a new class");
    check_queue_quiet(q);
    if (tx_head[q] != tx_tail[q]) fail($sformatf("queue %0d: %0d WQEs never sent", q, tx_tail[q] - tx_head[q]));

    note($sformatf("longest grant to completion %0d cycles, most zero-byte grants in a row %0d", cpl_time_worst,
                   empty_streak_worst));
    tx_fixed = 1'b0;
    empty_bound = 126;
    deficit_crossing(used);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // mixed random traffic

  task automatic test_mixed();
    int used [$];
    int list [$];
    int rated [$];
    int weight;
    int queue_class;
    int low;
    pick_queues(40, used, list);
    pick_queues(6, used, rated);
    reg_write(REG_QUANTUM, rnd_quanta(1, 0));
    reg_write(REG_RATE_SLOT, rnd_range(2, 16));
    reg_write(REG_RATE_INTERVAL, rnd_intervals(0, 6, 0, 6, 0, 6));
    for (int i = 0; i < 8; i++) set_queue_cfg(list[i], rnd_range(0, 3), 0);
    foreach (rated[i]) begin
      weight = rnd_range(0, 3);
      set_queue_cfg(rated[i], weight, rnd_range(1, 3));
    end
    tx_latency_min = 2;
    tx_latency_max = 120;
    tx_late_pct = 40;
    gen_fence_pct = 15;
    gen_order_pct = 15;
    db_gap_pct = 15;
    cpl_gap_pct = 15;
    gnt_mode = 2;
    gnt_pct = 85;
    foreach (list[i]) begin
      queue_class = rnd_range(0, num_classes - 1);
      low = rnd_range(2, 12);
      start_queue(list[i], queue_class, 0, low, rnd_range(2, 12));
    end
    foreach (rated[i]) start_queue(rated[i], rnd_range(0, num_classes - 1), 0, 4, 6);
    for (int step = 0; step < 10; step++) begin
      wait_cycles(1000);
      check_queue_busy(list[rnd_range(0, list.size() - 1)]);
      if (step == 5) gnt_mode = 0;
    end
    stop_all();
    wait_idle(12000, "mixed_set traffic");
    for (int i = 0; i < 6; i++) check_queue_quiet(list[i]);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // wheel cases of the park queue review

  // Follow the grants of a set of queues and fail on any spacing above its bound, counted from the grant before the
  // watch for a queue already granted. Returns the widest spacing seen and its margin to the bound.
  task automatic watch_spacing(input int list [$], input int bound [$], input int cycles, input string where,
                               output int widest, output int widest_queue, output int margin);
    int seen [$];
    longint last [$];
    longint gap;
    int q;

    foreach (list[i]) begin
      seen.push_back(sb_grants[list[i]]);
      last.push_back(sb_ever_grant[list[i]] ? sb_grant_cycle[list[i]] : cycle);
    end
    widest = 0;
    widest_queue = -1;
    margin = 1000000;
    repeat (cycles) begin
      @(posedge clk);
      foreach (list[i]) begin
        q = list[i];
        if (sb_grants[q] != seen[i]) begin
          gap = sb_grant_cycle[q] - last[i];
          seen[i] = sb_grants[q];
          last[i] = sb_grant_cycle[q];
        end else begin
          gap = cycle - last[i];
          if (gap <= bound[i]) continue;
          last[i] = cycle;
        end
        if (gap > widest) begin
          widest = int'(gap);
          widest_queue = q;
        end
        if (bound[i] - int'(gap) < margin) margin = bound[i] - int'(gap);
        if (gap > bound[i])
          fail($sformatf("%s: queue %0d not granted for %0d cycles, at most %0d allowed", where, q, gap, bound[i]));
      end
    end
  endtask

  // A queue appended to slot s + 1 in the last cycle of slot s drains while its own link may still wait in the link
  // queue behind the links of other parks of its bank. Every queue here is in bank 6, in four classes that pair
  // their parks, so one append sends two links to the bank, which takes one a cycle. With slots of two cycles the
  // sequencer alternates drain starts and appends, so nearly every append goes to the slot whose drain starts next.
  // A walk that read a stale link would lose the rest of its slot, and those queues would never be granted again.
  // Completions come 300 cycles after the grant, so each queue holds several grants and a grant-table entry, and
  // its charges skip the bank's pipeline. The twelve queues fill the bank's twelve entries.
  localparam int LINK_QUEUES = 12;
  localparam int LINK_CYCLES = 16000;
  localparam int LINK_LATENCY = 300;
  localparam int LINK_BOUND = (1 + 3) * 2 + SWEEP_LOOP + SWEEP_JITTER + 4 * LINK_QUEUES;

  task automatic link_before_drain(inout int used [$]);
    int crowd [$];
    int bound [$];
    int widest;
    int widest_queue;
    int margin;
    int least;

    note($sformatf("link before drain: %0d queues of bank 6 at interval 1 with two-cycle slots, classes 0 to 3",
                   LINK_QUEUES));
    pick_in_bank(LINK_QUEUES, 6, used, crowd);
    reg_write(REG_RATE_SLOT, 2);
    reg_write(REG_RATE_INTERVAL, (3 << 20) | (2 << 10) | 1);
    config_queues(crowd, 0, 1);
    foreach (crowd[i]) tx_latency[crowd[i]] = LINK_LATENCY;
    foreach (crowd[i]) backlog(crowd[i], i % 4, 64);
    foreach (crowd[i]) bound.push_back(LINK_BOUND);
    wait_cycles(800);

    watch_spacing(crowd, bound, LINK_CYCLES, "link before drain", widest, widest_queue, margin);
    least = 1000000;
    foreach (crowd[i]) if (sb_grants[crowd[i]] < least) least = sb_grants[crowd[i]];
    note($sformatf("link before drain: widest spacing %0d cycles (queue %0d), %0d below the bound, fewest grants of a queue %0d",
                   widest, widest_queue, margin, least));
    stop_all();
    wait_idle(8000, "link before drain");
    foreach (crowd[i]) tx_latency[crowd[i]] = 0;
    for (int i = 0; i < 2; i++) check_queue_quiet(crowd[i]);
  endtask

  // Rate codes 1 and 2 reach different slots, so no append can take along a park of the other class, and with slots
  // of one cycle the sequencer takes an append in at least every other cycle while parks wait. Every append of the
  // window serves a park and so a grant, except for the parks queued at its start (eight in each class) whose grants
  // came before it, and the grants made in it and still held at its end (four in each class's grant FIFO and one in
  // the output register), and one append fits at the window's edge.
  localparam int RATE_CODES_WINDOW = 8000;
  localparam int RATE_CODES_SLACK = 1 + 2 * 8 + 2 * 4 + 1;

  task automatic two_rate_codes(inout int used [$]);
    int fast [$];
    int slow [$];
    longint count;
    longint least;

    note("two rate codes: RATE_SLOT 1, 16 queues of class 0 at interval 1 and 16 of class 2 at interval 2");
    pick_queues(16, used, fast);
    pick_queues(16, used, slow);
    reg_write(REG_RATE_SLOT, 1);
    reg_write(REG_RATE_INTERVAL, (16 << 20) | (2 << 10) | 1);
    config_queues(fast, 0, 1);
    config_queues(slow, 0, 2);
    foreach (fast[i]) backlog(fast[i], 0, 64);
    foreach (slow[i]) backlog(slow[i], 2, 64);
    wait_cycles(1000);

    measure(RATE_CODES_WINDOW, 8'h05, count);
    $display("FIGURE grant_rate_two_rate_codes_permille %0d", int'(count * 1000 / RATE_CODES_WINDOW));
    least = RATE_CODES_WINDOW / 2 - RATE_CODES_SLACK;
    note($sformatf("two rate codes: %0d grants in %0d cycles, at least %0d needed", count, RATE_CODES_WINDOW, least));
    if (count < least)
      fail($sformatf("two rate codes: %0d grants in %0d cycles, parks that cannot be paired give at least %0d", count,
                     RATE_CODES_WINDOW, least));
    stop_all();
    wait_idle(8000, "two rate codes");
    check_queue_quiet(fast[0]);
    check_queue_quiet(slow[0]);
  endtask

  task automatic test_rate_codes();
    int used [$];
    two_rate_codes(used);
    check_counters();
  endtask

  // Eight backlogged rate-limited queues in every class, spread over the banks, keep parks of every class waiting
  // for the sequencer. It takes the classes in round robin, and each append waits behind at most one drain start, so
  // a park behind seven others of its class is appended within 8 turns of 8 appends, 2 cycles each. The wheel, the
  // visit and the grant link then add what the slot-period check allows.
  localparam int PARK_WAIT = 8 * 8 * 2;
  localparam int PARK_SLOT = 2;
  localparam int PARK_CYCLES = 6000;

  task automatic park_wait_bound(inout int used [$]);
    int rated [$];
    int bound [$];
    int interval [4];
    int code;
    int widest;
    int widest_queue;
    int margin;

    note("park wait: 8 rate-limited queues in each class, intervals 1, 2 and 3 slots of 2 cycles");
    pick_queues(64, used, rated);
    interval = '{0, 1, 2, 3};
    reg_write(REG_RATE_SLOT, PARK_SLOT);
    reg_write(REG_RATE_INTERVAL, (interval[3] << 20) | (interval[2] << 10) | interval[1]);
    foreach (rated[i]) begin
      code = 1 + (i % 8) % 3;
      set_queue_cfg(rated[i], 0, code);
      bound.push_back((interval[code] + 3) * PARK_SLOT + SWEEP_LOOP + PARK_WAIT + SWEEP_JITTER);
    end
    foreach (rated[i]) backlog(rated[i], i % 8, 64);
    wait_cycles(600);

    watch_spacing(rated, bound, PARK_CYCLES, "park wait", widest, widest_queue, margin);
    note($sformatf("park wait: widest spacing %0d cycles (queue %0d of class %0d), closest %0d below its bound",
                   widest, widest_queue, sb_class[widest_queue], margin));
    stop_all();
    wait_idle(8000, "park wait");
    for (int i = 0; i < 2; i++) check_queue_quiet(rated[i]);
  endtask

  // ------------------------------------------------------------------
  // a completion behind six others of its bank

  // A visit that missed the charge may still grant up to CHARGE_TO_GRANT cycles after the completion, and its grant
  // waits in its class FIFO behind up to three older ones, each taken within a round of classes 2, 3 and 5.
  localparam int CHARGE_BOUND = CHARGE_TO_GRANT + 4 * 3;
  localparam int CHARGE_BANK = 3;
  localparam int CHARGE_ROUNDS = 24;
  localparam int CHARGE_HOLD = 4000;

  // Push the due time of every completion of other queues to at least the given cycle.
  function automatic void hold_other_completions(int keep [$], longint not_before);
    foreach (cpl_list[i])
      if (!cpl_list[i].injected && !in_list(int'(cpl_list[i].data[11:0]), keep) && cpl_list[i].due < not_before)
        cpl_list[i].due = not_before;
  endfunction

  // Make the oldest completion of a queue due at the given cycle, and its later ones no earlier.
  function automatic void release_completions(int q, longint first_due, int latency);
    bit found;
    found = 1'b0;
    tx_last_due[q] = first_due;
    foreach (cpl_list[i]) begin
      if (cpl_list[i].injected || int'(cpl_list[i].data[11:0]) != q) continue;
      if (!found) begin
        cpl_list[i].due = first_due;
        found = 1'b1;
      end else begin
        cpl_list[i].due = cpl_list[i].granted + latency;
        if (cpl_list[i].due < first_due) cpl_list[i].due = first_due;
      end
      if (cpl_list[i].due > tx_last_due[q]) tx_last_due[q] = cpl_list[i].due;
    end
  endfunction

  task automatic test_charge_wait();
    int used [$];
    int pair [$];
    int blockers [$];
    int waiters [$];
    int keep [$];
    int q;
    int bound;
    int lag;
    int worst;
    int after;
    int waited;
    bit moved;
    longint empty_before;
    longint moved_cycle;
    int grants_before;

    // two lone backlogged queues of classes 2 and 3 fill the bank with visits
    bound = CHARGE_BOUND;
    note($sformatf("charge wait: bank %0d busy with two backlogged queues, each round six fenced empty queues and one queue with a single WQE, bound %0d cycles",
                   CHARGE_BANK, bound));
    pick_in_bank(2, CHARGE_BANK, used, pair);
    pick_in_bank(6, CHARGE_BANK, used, blockers);
    pick_in_bank(CHARGE_ROUNDS, CHARGE_BANK, used, waiters);
    foreach (pair[i]) tx_latency[pair[i]] = 126;
    foreach (blockers[i]) tx_latency[blockers[i]] = CHARGE_HOLD;
    foreach (waiters[i]) tx_latency[waiters[i]] = CHARGE_HOLD;
    foreach (pair[i]) backlog(pair[i], 2 + i, 64);
    wait_cycles(600);

    worst = 0;
    for (int round = 0; round < CHARGE_ROUNDS; round++) begin
      q = waiters[round];

      // A fenced doorbell with no WQE gives one grant, answered with zero bytes, empty and fence_clear, and the fence
      // holds its queue to that grant, so each of these charges needs the bank's pipeline.
      foreach (blockers[i]) ring(blockers[i], 4, 0, 64, 1'b1, 1'b0);
      waited = 0;
      do begin
        wait_cycles(4);
        waited += 4;
        moved = 1'b1;
        foreach (blockers[i]) if (completions_waiting(blockers[i]) == 0) moved = 1'b0;
      end while (!moved && waited < 2000);
      if (!moved) fail($sformatf("charge wait round %0d: the six fenced queues were not granted", round));

      // the queue under test: one WQE, granted again while its first completion is held
      ring(q, 5, 1, 64);
      waited = 0;
      while (completions_waiting(q) == 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(16);

      // send the six completions and then the queue's first one, with nothing else on the link
      keep = blockers;
      keep.push_back(q);
      hold_other_completions(keep, cycle + 4);
      foreach (blockers[i]) release_completions(blockers[i], cycle + 1 + i, 0);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        hold_other_completions(keep, cycle + 4);
        moved = 1'b1;
        foreach (blockers[i]) if (sb_g[blockers[i]] != 0 || sb_blocked[blockers[i]]) moved = 1'b0;
      end while (!moved && waited < 400);
      empty_before = sb_empty_cycle[q];
      tx_latency[q] = 126;
      release_completions(q, cycle, 126);
      waited = 0;
      while (sb_empty_cycle[q] == empty_before && waited < 400) begin
        hold_other_completions(keep, cycle + 4);
        @(posedge clk);
        waited++;
      end
      moved_cycle = sb_empty_cycle[q];
      grants_before = sb_grants[q];
      if (moved_cycle == empty_before) fail($sformatf("charge wait round %0d: queue %0d sent no empty completion", round, q));

      // the queue must stop being granted once its empty completion has reached the bank
      waited = 0;
      while ((sb_g[q] > 0 || completions_waiting(q) > 0) && waited < 4000) begin
        wait_cycles(8);
        waited += 8;
      end
      lag = int'(sb_grant_cycle[q] - moved_cycle);
      after = sb_grants[q] - grants_before;
      if (after == 0) lag = 0;
      if (lag > worst) worst = lag;
      if (lag > bound)
        fail($sformatf("charge wait round %0d: queue %0d granted %0d cycles after its first empty completion moved behind six others of bank %0d, at most %0d allowed",
                       round, q, lag, CHARGE_BANK, bound));
      if (trace || round < 2)
        note($sformatf("charge wait round %0d: queue %0d, %0d grants after its empty completion, the last %0d cycles after it",
                       round, q, after, lag));
    end
    note($sformatf("charge wait: %0d rounds, latest grant %0d cycles after the empty completion, bound %0d", CHARGE_ROUNDS,
                   worst, bound));

    stop_all();
    wait_idle(8000, "charge wait");
    foreach (pair[i]) tx_latency[pair[i]] = 0;
    check_queue_quiet(waiters[0]);
    check_queue_quiet(blockers[0]);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // run control

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("checks done at cycle %0d: %0d grants, %0d doorbells, %0d completions", cycle, grants_moved, db_total,
               cpl_total);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    // settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    if (clk_period <= 0.0) clk_period = 1.111;
    pclk_period = 10.0;
    pclk_phase = 3.37;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (rng_state == 0) rng_state = 64'h1;
    max_cycles = 400000;

    // state
    errors = 0;
    cycle = 0;
    adj_cycle = 0;
    stall_cycles = 0;
    last_stall_cycle = -1000000;
    last_move_cycle = 0;
    live_limit = 6000;
    live_scan = 0;
    check_budget = 1'b1;
    num_classes = 8;
    core_up = 1'b0;
    reset_low_seen = 1'b0;
    init_wait = 1'b0;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    core_up_cycle = 0;
    init_cycles_worst = 0;
    run_watch = 1'b0;
    run_class = -1;
    run_length = 0;
    run_longest = 0;
    run_repeats = 0;
    run_grants = 0;
    db_total = 0;
    cpl_total = 0;
    cpl_clear_and_unreached = 0;
    cpl_unreached_pending = 0;
    probe_armed = 1'b0;
    probe_queue = 0;
    probe_doorbell_cycle = 0;
    probe_result = -1;
    grants_moved = 0;
    tx_fixed = 1'b0;
    cpl_time_worst = 0;
    empty_bound = 126;
    empty_streak_worst = 0;
    reg_quantum_prev = QUANTUM_RESET;
    foreach (bank_free_adj[i]) bank_free_adj[i] = -1000000;
    foreach (class_present_adj[i]) class_present_adj[i] = -1000000;
    foreach (class_grants[i]) class_grants[i] = 0;
    measure_left = 0;
    measure_mask = 0;
    measure_count = 0;
    for (int i = 0; i < 8; i++) begin
      record_queue[i] = -1;
      record_count[i] = 0;
    end
    apb_busy = 1'b0;
    apb_abandoned = 1'b0;
    tx_latency_min = 20;
    tx_latency_max = 40;
    tx_late_pct = 0;
    tx_late_delay_min = 1;
    tx_late_delay_max = 60;
    cpl_gap_pct = 0;
    db_gap_pct = 0;
    gnt_mode = 0;
    gnt_pct = 50;
    gnt_pending = 1'b0;
    gnt_held = '0;
    gen_enable = 1'b1;
    gen_pointer = 0;
    gen_fence_pct = 0;
    gen_order_pct = 0;
    reset_hold_links = 1'b0;
    db_current = '0;
    cpl_current = '0;
    db_fifo.delete();
    cpl_list.delete();
    gen_list.delete();
    touched.delete();
    for (int q = 0; q < QUEUES; q++) begin
      sb_touched[q] = 1'b0;
      sb_grants[q] = 0;
      sb_fence_grants[q] = 0;
      sb_order_grants[q] = 0;
      sb_zero_grants[q] = 0;
      sb_bytes[q] = 0;
      gen_on[q] = 1'b0;
      gen_class[q] = 0;
      gen_size[q] = 64;
      gen_low[q] = 12;
      gen_batch[q] = 8;
      tx_staged[q] = 0;
      tx_latency[q] = 0;
      refill_on_empty[q] = 0;
      tx_keep[q] = 0;
      sb_units_charged[q] = 0;
      cpl_pick_stamp[q] = -1;
      reset_queue_model(q);
    end
    for (int i = 0; i < QUEUES * RING; i++) begin
      tx_size[i] = 0;
      tx_fenced[i] = 1'b0;
      tx_ordered[i] = 1'b0;
    end
    model_core_reset();
    for (int i = 0; i < 5; i++) begin
      count_total[i] = 0;
      count_cleared[i] = 0;
    end

    $display("run %s, seed %0d, clk %.3f ns, pclk %.1f ns", test_name, seed, clk_period, pclk_period);
    clocks_on = 1'b1;

    // Split +test=a,b into tests run one after the other, because the sign-off allows twelve runs.
    tests.delete();
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    // power-on reset, both domains
    rst_n = 1'b0;
    presetn = 1'b0;
    if (tests[0] == "reset_sweep") #(core_reset_min());
    else #(100.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_up("power-on reset");
    wait_status_ready("power-on reset");
    start_checks();

    foreach (tests[i]) begin
      if (tests.size() > 1) note($sformatf("test %s", tests[i]));
      case (tests[i])
        "workload": test_workload();
        "fence": test_fence();
        "class": test_class();
        "rate": test_rate();
        "share": test_share();
        "backpressure": test_backpressure();
        "malformed": test_malformed();
        "apb": test_apb();
        "reset": test_reset();
        "reset_sweep": test_reset_sweep();
        "review": test_review();
        "mixed": test_mixed();
        "grants": test_grants();
        "rate_codes": test_rate_codes();
        "charge_wait": test_charge_wait();
        default: fail({"unknown test ", tests[i]});
      endcase
    end

    $display("initialization took at most %0d cycles", init_cycles_worst);
    finish_run();
  end

  // Stop a run whose clock or handshakes hang.
  initial begin
    wait (clocks_on);
    #((max_cycles + 20000) * clk_period);
    fail("watchdog: simulated time ran past the cycle limit");
    finish_run();
  end

endmodule
