// Timing wheel

module timing_wheel
  import sqs_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            init_busy,
  input  logic [6:0]                      init_addr,
  input  logic [15:0]                     cfg_rate_slot,
  input  logic [26:0]                     cfg_rate_interval,

  input  logic [NUM_CLASSES-1:0]          result_valid,
  input  visit_result_t [NUM_CLASSES-1:0] result,
  output logic [NUM_CLASSES-1:0]          park_pop,

  output logic [NUM_BANKS-1:0]            op_valid,
  output bank_op_t [NUM_BANKS-1:0]        op,
  input  logic [NUM_BANKS-1:0]            op_accept,

  input  logic [WALKERS-1:0]              walker_valid,
  input  logic [WALKERS-1:0][11:0]        walker_next
);

  localparam int PARK_DEPTH = PARK_CREDITS;
  localparam int LINK_DEPTH = 4;
  localparam int CLASS_BITS = $clog2(NUM_CLASSES);

  // one parked queue
  typedef struct packed {
    logic [11:0] queue_id;
    logic [1:0]  rate;
  } park_t;

  // one lane of the heads and tails memories
  typedef struct packed {
    logic        valid;
    logic [11:0] queue_id;
  } slot_lane_t;

  // one link waiting for its bank
  typedef struct packed {
    logic [2:0]  bank;
    logic [11:0] queue_id;
    logic [11:0] appended;
  } link_t;

  // walker states
  typedef enum logic [1:0] {
    WALKER_IDLE  = 2'd0,
    WALKER_START = 2'd1,
    WALKER_ISSUE = 2'd2,
    WALKER_WAIT  = 2'd3
  } walker_state_t;

  // lowest set bit, by a prefix OR of the bits below
  function automatic logic [7:0] lowest_of(input logic [7:0] bits);
    logic [7:0] lower;
    lower = {bits[6:0], 1'b0};
    lower = lower | {lower[6:0], 1'b0};
    lower = lower | {lower[5:0], 2'b0};
    lower = lower | {lower[3:0], 4'b0};
    return bits & ~lower;
  endfunction

  // first request after the last winner, else the first request
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] after;
    for (int i = 0; i < 8; i++) begin
      after[i] = request[i] & (i > int'(last));
    end
    if (|after) begin
      return lowest_of(after);
    end
    return lowest_of(request);
  endfunction

  // park queues
  park_t [NUM_CLASSES-1:0][PARK_DEPTH-1:0]           park_entry;
  logic [NUM_CLASSES-1:0][$clog2(PARK_DEPTH)-1:0]    park_head;
  logic [NUM_CLASSES-1:0][$clog2(PARK_DEPTH)-1:0]    park_tail;
  logic [NUM_CLASSES-1:0][$clog2(PARK_DEPTH+1)-1:0]  park_count;
  logic [CLASS_BITS-1:0]                             park_last;

  // walkers
  walker_state_t [WALKERS-1:0] walker_state;
  logic [WALKERS-1:0][11:0]    walker_current;
  logic [WALKERS-1:0][11:0]    walker_tail;
  logic [WALKERS-1:0]          tail_pending;

  // sequencer stages: lookup drives the reads, modify sees the data, commit
  // writes back, landed keeps the last write for forwarding
  logic                 lookup_valid;
  logic                 lookup_drain;
  logic [8:0]           lookup_slot;
  logic [11:0]          lookup_queue;
  logic [1:0]           lookup_walker;

  logic                 modify_valid;
  logic                 modify_drain;
  logic [8:0]           modify_slot;
  logic [11:0]          modify_queue;
  logic [1:0]           modify_walker;
  logic                 modify_from_commit;
  logic                 modify_from_landed;

  logic                 commit_valid;
  logic                 commit_append;
  logic                 commit_drain;
  logic [8:0]           commit_slot;
  slot_lane_t           commit_head;
  slot_lane_t           commit_tail;
  logic                 commit_write_head;
  logic                 commit_write_tail;
  logic                 commit_link;
  logic [11:0]          commit_first;
  logic [11:0]          commit_last;
  logic [11:0]          commit_appended;
  logic [1:0]           commit_walker;
  logic                 commit_found;

  slot_lane_t           landed_head;
  slot_lane_t           landed_tail;

  // links waiting for their bank
  link_t [LINK_DEPTH-1:0]          link_entry;
  logic [LINK_DEPTH-1:0]           link_held;
  logic [$clog2(LINK_DEPTH)-1:0]   link_head;
  logic [$clog2(LINK_DEPTH)-1:0]   link_tail;
  logic [$clog2(LINK_DEPTH+1)-1:0] link_count;

  // slot time base
  logic [8:0]  slot_time;
  logic [15:0] slot_count;
  logic [15:0] slot_last_count;
  logic        slot_due;
  logic        advance;
  logic [15:0] hold_count;
  logic [1:0]  hold_periods;

  // Slot s drains in walker s mod 4. The next slot's walker is still busy
  // exactly when the slot three behind the slot time is still draining, so
  // the slot time holds and the draining slots stay the latest four.
  logic [WALKERS-1:0] walker_free;
  logic [1:0]         start_walker;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walker_free[w] = walker_state[w] == WALKER_IDLE;
    end
  end

  assign start_walker = slot_time[1:0] + 2'd1;

  // advance the slot time when the slot is due and its walker free
  assign slot_last_count = (cfg_rate_slot == 16'd0) ? 16'd0 : cfg_rate_slot - 16'd1;
  assign slot_due = slot_count >= slot_last_count;
  assign advance = ~init_busy & slot_due & walker_free[start_walker];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_time <= '0;
      slot_count <= '0;
    end else if (advance) begin
      slot_time <= slot_time + 9'd1;
      slot_count <= '0;
    end else if (!init_busy & !slot_due) begin
      slot_count <= slot_count + 16'd1;
    end
  end

  // Count the whole slot periods that the slot time has been held, up to
  // three. Parks made meanwhile land that many slots further on, so that a
  // hold spreads them over slots as an advancing slot time would.
  always_ff @(posedge clk) begin
    if (!rst_n || advance) begin
      hold_count <= '0;
      hold_periods <= '0;
    end else if (slot_due & !init_busy) begin
      if (hold_count >= slot_last_count) begin
        hold_count <= '0;
        if (hold_periods != 2'd3) begin
          hold_periods <= hold_periods + 2'd1;
        end
      end else begin
        hold_count <= hold_count + 16'd1;
      end
    end
  end

  // gate the wheel clock
  logic [NUM_CLASSES-1:0] park_push;
  logic                   wheel_busy;
  logic                   wheel_enable;
  logic                   wheel_clk;

  always_comb begin
    wheel_busy = lookup_valid | modify_valid | commit_valid | (|link_count) | (|op_valid) | (|park_pop);
    for (int e = 0; e < NUM_CLASSES; e++) begin
      park_push[e] = result_valid[e] & result[e].parked;
      wheel_busy = wheel_busy | park_push[e] | (park_count[e] != '0);
    end
    for (int w = 0; w < WALKERS; w++) begin
      wheel_busy = wheel_busy | ~walker_free[w] | tail_pending[w];
    end
  end

  assign wheel_enable = ~rst_n | advance | wheel_busy;

  sqs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wheel_enable),
    .test_enable (scan_en),
    .gated_clk   (wheel_clk)
  );

  // intervals with 0 taken as 1 and long ones cut to the wheel's reach
  logic [3:0][8:0] interval;

  always_comb begin
    interval[0] = 9'd1;
    for (int rate = 1; rate < 4; rate++) begin
      interval[rate] = cfg_rate_interval[9*(rate-1) +: 9];
      if (interval[rate] == 9'd0) begin
        interval[rate] = 9'd1;
      end else if (interval[rate] > 9'(MAX_INTERVAL)) begin
        interval[rate] = 9'(MAX_INTERVAL);
      end
    end
  end

  // Admit an append only while the link queue has room for every append in
  // the sequencer and this one, because a link cannot wait in the pipeline.
  logic       lookup_append;
  logic       modify_append;
  logic [2:0] appends_in_flight;
  logic       append_room;

  assign lookup_append = lookup_valid & ~lookup_drain;
  assign modify_append = modify_valid & ~modify_drain;
  assign appends_in_flight = 3'(lookup_append) + 3'(modify_append) + 3'(commit_append);
  assign append_room = (3'(link_count) + appends_in_flight) < 3'(LINK_DEPTH);

  // Compute the target slot of every class's oldest park beside the round
  // robin, so that only a select follows the pick.
  logic [3:0][8:0]                 slot_after;
  logic [3:0][9:0]                 reach;
  logic [NUM_CLASSES-1:0][8:0]     park_slot;

  always_comb begin
    for (int rate = 0; rate < 4; rate++) begin
      reach[rate] = {1'b0, interval[rate]} + {8'd0, hold_periods};
      if (reach[rate] > 10'(MAX_INTERVAL)) begin
        reach[rate] = 10'(MAX_INTERVAL);
      end
      slot_after[rate] = slot_time + reach[rate][8:0];
    end
    for (int e = 0; e < NUM_CLASSES; e++) begin
      park_slot[e] = slot_after[park_entry[e][park_head[e]].rate];
    end
  end

  // pick the next park by round robin
  logic [NUM_CLASSES-1:0] park_waiting;
  logic [NUM_CLASSES-1:0] park_pick;
  logic                   park_found;
  logic [CLASS_BITS-1:0]  park_class;
  logic [11:0]            park_queue;
  logic [8:0]             park_target;

  always_comb begin
    for (int e = 0; e < NUM_CLASSES; e++) begin
      park_waiting[e] = park_count[e] != '0;
    end
    park_pick = NUM_CLASSES'(round_robin(8'(park_waiting), 3'(park_last)));
    park_found = |park_waiting;
    park_class = '0;
    park_queue = '0;
    park_target = '0;
    for (int e = 0; e < NUM_CLASSES; e++) begin
      park_class = park_class | ({CLASS_BITS{park_pick[e]}} & CLASS_BITS'(e));
      park_queue = park_queue | ({12{park_pick[e]}} & park_entry[e][park_head[e]].queue_id);
      park_target = park_target | ({9{park_pick[e]}} & park_slot[e]);
    end
  end

  // A drain start for the new slot goes first. An append takes the slot time
  // of this cycle, so a drain start issued later sees it.
  logic                   start_append;
  logic [NUM_CLASSES-1:0] park_take;

  assign start_append = ~init_busy & ~advance & park_found & append_room;
  assign park_take = park_pick & {NUM_CLASSES{start_append}};

  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      park_last <= '0;
    end else begin
      lookup_valid <= advance | start_append;
      if (start_append) begin
        park_last <= park_class;
      end
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (advance) begin
      lookup_drain <= 1'b1;
      lookup_slot <= slot_time + 9'd1;
      lookup_walker <= start_walker;
    end else if (start_append) begin
      lookup_drain <= 1'b0;
      lookup_slot <= park_target;
      lookup_queue <= park_queue;
    end
  end

  // park queues
  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      park_head <= '0;
      park_tail <= '0;
      park_count <= '0;
      park_pop <= '0;
    end else begin
      for (int e = 0; e < NUM_CLASSES; e++) begin
        if (park_push[e]) begin
          park_tail[e] <= park_tail[e] + 1'b1;
        end
        if (park_take[e]) begin
          park_head[e] <= park_head[e] + 1'b1;
        end
        park_count[e] <= park_count[e] + $bits(park_count[e])'(park_push[e]) - $bits(park_count[e])'(park_take[e]);
      end
      park_pop <= park_take;
    end
  end

  always_ff @(posedge wheel_clk) begin
    for (int e = 0; e < NUM_CLASSES; e++) begin
      if (park_push[e]) begin
        park_entry[e][park_tail[e]].queue_id <= result[e].queue;
        park_entry[e][park_tail[e]].rate <= result[e].rate;
      end
    end
  end

  // heads and tails memories
  logic [63:0] heads_read_data;
  logic [63:0] tails_read_data;
  logic [63:0] slot_mask;

  assign slot_mask = 64'hFFFF << {commit_slot[1:0], 4'd0};

  sqs_sram_128x64 u_heads_ram (
    .clk        (clk),
    .init_busy  (init_busy),
    .init_addr  (init_addr),
    .read_en    (lookup_valid),
    .read_addr  (lookup_slot[8:2]),
    .read_data  (heads_read_data),
    .write_en   (commit_write_head),
    .write_addr (commit_slot[8:2]),
    .write_data ({LANES{3'd0, commit_head}}),
    .write_mask (slot_mask)
  );

  sqs_sram_128x64 u_tails_ram (
    .clk        (clk),
    .init_busy  (init_busy),
    .init_addr  (init_addr),
    .read_en    (lookup_valid),
    .read_addr  (lookup_slot[8:2]),
    .read_data  (tails_read_data),
    .write_en   (commit_write_tail),
    .write_addr (commit_slot[8:2]),
    .write_data ({LANES{3'd0, commit_tail}}),
    .write_mask (slot_mask)
  );

  // Pick the forwarding source one stage early, as the queue banks do: the
  // sequencer's own two latest writes are not yet in the read data.
  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= lookup_valid;
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (lookup_valid) begin
      modify_drain <= lookup_drain;
      modify_slot <= lookup_slot;
      modify_queue <= lookup_queue;
      modify_walker <= lookup_walker;
      modify_from_commit <= modify_valid & (modify_slot == lookup_slot);
      modify_from_landed <= commit_valid & (commit_slot == lookup_slot);
    end
  end

  // read the slot with forwarding
  slot_lane_t old_head;
  slot_lane_t old_tail;

  // Lane bits 15 to 13 are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] heads_lane;
  logic [15:0] tails_lane;
  /* verilator lint_on UNUSEDSIGNAL */

  assign heads_lane = heads_read_data[16*modify_slot[1:0] +: 16];
  assign tails_lane = tails_read_data[16*modify_slot[1:0] +: 16];

  always_comb begin
    if (modify_from_commit) begin
      old_head = commit_head;
      old_tail = commit_tail;
    end else if (modify_from_landed) begin
      old_head = landed_head;
      old_tail = landed_tail;
    end else begin
      old_head = heads_lane[12:0];
      old_tail = tails_lane[12:0];
    end
  end

  // append at the tail, or empty the slot for its walker
  slot_lane_t new_head;
  slot_lane_t new_tail;
  logic       write_head;
  logic       write_tail;
  logic       link;

  always_comb begin
    new_head = old_head;
    new_tail = old_tail;
    write_head = 1'b0;
    write_tail = 1'b0;
    link = 1'b0;
    if (modify_drain) begin
      if (old_head.valid) begin
        new_head = '0;
        new_tail = '0;
        write_head = 1'b1;
        write_tail = 1'b1;
      end
    end else begin
      new_tail = {1'b1, modify_queue};
      write_tail = 1'b1;
      if (old_head.valid) begin
        link = 1'b1;
      end else begin
        new_head = {1'b1, modify_queue};
        write_head = 1'b1;
      end
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_append <= 1'b0;
      commit_drain <= 1'b0;
      commit_write_head <= 1'b0;
      commit_write_tail <= 1'b0;
      commit_link <= 1'b0;
    end else begin
      commit_valid <= modify_valid;
      commit_append <= modify_valid & ~modify_drain;
      commit_drain <= modify_valid & modify_drain;
      commit_write_head <= modify_valid & write_head;
      commit_write_tail <= modify_valid & write_tail;
      commit_link <= modify_valid & link;
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (modify_valid) begin
      commit_slot <= modify_slot;
      commit_head <= new_head;
      commit_tail <= new_tail;
      commit_first <= old_head.queue_id;
      commit_last <= old_tail.queue_id;
      commit_appended <= modify_queue;
      commit_walker <= modify_walker;
      commit_found <= old_head.valid;
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (commit_valid) begin
      landed_head <= commit_head;
      landed_tail <= commit_tail;
    end
  end

  // banks with a link still waiting
  logic [NUM_BANKS-1:0] link_waiting;
  logic [2:0]           commit_link_bank;

  assign commit_link_bank = bank_of(commit_last);

  always_comb begin
    link_waiting = '0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (link_held[i] & (link_entry[i].bank == 3'(k))) begin
          link_waiting[k] = 1'b1;
        end
      end
    end
    for (int k = 0; k < NUM_BANKS; k++) begin
      if (commit_link & (commit_link_bank == 3'(k))) begin
        link_waiting[k] = 1'b1;
      end
    end
  end

  // Offer each walker's next unpark in the cycle it becomes known: the head
  // as its drain commits, or the returned link as its unpark completes. A
  // walker holds its first unpark while the result of its last list's tail
  // is still out, so that results reach it in order.
  logic [WALKERS-1:0]       walker_started;
  logic [WALKERS-1:0]       walker_stepped;
  logic [WALKERS-1:0]       walker_offering;
  logic [WALKERS-1:0][11:0] walker_offer;
  logic [WALKERS-1:0]       walker_offer_tail;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walker_started[w] = (walker_state[w] == WALKER_START) & commit_drain & commit_found & (commit_walker == 2'(w));
      walker_stepped[w] = (walker_state[w] == WALKER_WAIT) & walker_valid[w];
      walker_offering[w] = (walker_started[w] | walker_stepped[w] | (walker_state[w] == WALKER_ISSUE)) & ~(tail_pending[w] & ~walker_valid[w]);
      if (walker_started[w]) begin
        walker_offer[w] = commit_first;
        walker_offer_tail[w] = commit_first == commit_last;
      end else if (walker_stepped[w]) begin
        walker_offer[w] = walker_next[w];
        walker_offer_tail[w] = walker_next[w] == walker_tail[w];
      end else begin
        walker_offer[w] = walker_current[w];
        walker_offer_tail[w] = walker_current[w] == walker_tail[w];
      end
    end
  end

  // Load each bank's output register in issue order: a waiting link first,
  // and an unpark only when no earlier link for that bank is waiting.
  logic [WALKERS-1:0][2:0]            walker_bank;
  logic [NUM_BANKS-1:0]               out_free;
  logic [NUM_BANKS-1:0]               load_link;
  logic [NUM_BANKS-1:0][WALKERS-1:0]  load_walker;
  logic                               link_pop;
  link_t                              link_first;

  assign link_first = link_entry[link_head];

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walker_bank[w] = bank_of(walker_offer[w]);
    end
    link_pop = 1'b0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      out_free[k] = ~op_valid[k] | op_accept[k];
      load_link[k] = out_free[k] & (link_count != '0) & (link_first.bank == 3'(k));
      link_pop = link_pop | load_link[k];
      load_walker[k] = '0;
      if (out_free[k] & ~link_waiting[k]) begin
        for (int w = WALKERS - 1; w >= 0; w--) begin
          if (walker_offering[w] & (walker_bank[w] == 3'(k))) begin
            load_walker[k] = '0;
            load_walker[k][w] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (out_free[k]) begin
          op_valid[k] <= load_link[k] | (|load_walker[k]);
        end
      end
    end
  end

  always_ff @(posedge wheel_clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      if (load_link[k]) begin
        op[k].kind <= OP_LINK;
        op[k].queue <= link_first.queue_id;
        op[k].arg <= {4'd0, link_first.appended};
      end else if (|load_walker[k]) begin
        op[k].kind <= OP_UNPARK;
        op[k].queue <= '0;
        op[k].arg <= '0;
        for (int w = 0; w < WALKERS; w++) begin
          if (load_walker[k][w]) begin
            op[k].queue <= walker_offer[w];
            op[k].arg <= 16'(w);
          end
        end
      end
    end
  end

  // link queue
  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      link_head <= '0;
      link_tail <= '0;
      link_count <= '0;
      link_held <= '0;
    end else begin
      if (commit_link) begin
        link_tail <= link_tail + 1'b1;
        link_held[link_tail] <= 1'b1;
      end
      if (link_pop) begin
        link_head <= link_head + 1'b1;
        link_held[link_head] <= 1'b0;
      end
      link_count <= link_count + $bits(link_count)'(commit_link) - $bits(link_count)'(link_pop);
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (commit_link) begin
      link_entry[link_tail].bank <= commit_link_bank;
      link_entry[link_tail].queue_id <= commit_last;
      link_entry[link_tail].appended <= commit_appended;
    end
  end

  // walkers
  logic [WALKERS-1:0] walker_sent;

  always_comb begin
    walker_sent = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      walker_sent = walker_sent | load_walker[k];
    end
  end

  // A walker is free as soon as its tail is sent, and the tail's result only
  // clears its pending bit.
  logic [WALKERS-1:0] walker_last;
  logic [WALKERS-1:0] walker_held;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walker_last[w] = walker_sent[w] & walker_offer_tail[w];
      walker_held[w] = (walker_started[w] | walker_stepped[w]) & ~walker_sent[w];
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      walker_state <= {WALKERS{WALKER_IDLE}};
      tail_pending <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        case (walker_state[w])
          WALKER_IDLE: begin
            if (advance & (start_walker == 2'(w))) begin
              walker_state[w] <= WALKER_START;
            end
          end
          WALKER_START: begin
            if (commit_drain & (commit_walker == 2'(w)) & ~commit_found) begin
              walker_state[w] <= WALKER_IDLE;
            end else if (walker_last[w]) begin
              walker_state[w] <= WALKER_IDLE;
            end else if (walker_sent[w]) begin
              walker_state[w] <= WALKER_WAIT;
            end else if (walker_held[w]) begin
              walker_state[w] <= WALKER_ISSUE;
            end
          end
          WALKER_ISSUE, WALKER_WAIT: begin
            if (walker_last[w]) begin
              walker_state[w] <= WALKER_IDLE;
            end else if (walker_sent[w]) begin
              walker_state[w] <= WALKER_WAIT;
            end else if (walker_held[w]) begin
              walker_state[w] <= WALKER_ISSUE;
            end
          end
          default: begin
            walker_state[w] <= WALKER_IDLE;
          end
        endcase
        if (walker_last[w]) begin
          tail_pending[w] <= 1'b1;
        end else if (walker_valid[w]) begin
          tail_pending[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge wheel_clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (walker_started[w]) begin
        walker_current[w] <= commit_first;
        walker_tail[w] <= commit_last;
      end else if (walker_stepped[w]) begin
        walker_current[w] <= walker_next[w];
      end
    end
  end

  // A walker sees results only for the unpark it waits on or its last tail.
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker_check
    walker_result : assert property (@(posedge clk) disable iff (!rst_n)
      walker_valid[w] |-> ((walker_state[w] == WALKER_WAIT) | tail_pending[w]));
  end

  // The sequencer admits an append only with room for its link.
  link_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(commit_link && (link_count == $bits(link_count)'(LINK_DEPTH)) && !link_pop));

endmodule
