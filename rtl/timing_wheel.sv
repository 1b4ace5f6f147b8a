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
  output logic [NUM_CLASSES-1:0][1:0]     park_pop,

  output logic [NUM_BANKS-1:0]            op_valid,
  output bank_op_t [NUM_BANKS-1:0]        op,
  input  logic [NUM_BANKS-1:0]            op_accept,

  input  logic [CURSORS-1:0]              walker_valid,
  input  logic [CURSORS-1:0][11:0]        walker_next
);

  localparam int PARK_DEPTH = PARK_CREDITS;
  localparam int LINK_DEPTH = 8;
  localparam int CLASS_BITS = $clog2(NUM_CLASSES);

  // one parked queue
  typedef struct packed {
    logic [11:0] queue_id;
    logic [1:0]  rate;
  } park_t;

  // One lane of the heads and tails memories: the front of the slot's first
  // list in the heads memory, and of its second list in the tails memory.
  typedef struct packed {
    logic        valid;
    logic [11:0] queue_id;
  } slot_lane_t;

  // one link waiting for its bank
  typedef struct packed {
    logic [2:0]  bank;
    logic [11:0] queue_id;
    logic [11:0] next;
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

  // walker cursors
  walker_state_t [CURSORS-1:0] cursor_state;
  logic [CURSORS-1:0][11:0]    cursor_current;

  // sequencer stages: lookup drives the reads, modify sees the data, commit
  // writes back, landed keeps the last write for forwarding
  logic                 lookup_valid;
  logic                 lookup_drain;
  logic [8:0]           lookup_slot;
  logic [11:0]          lookup_queue;
  logic                 lookup_pair;
  logic [11:0]          lookup_partner;
  logic                 lookup_list;
  logic [1:0]           lookup_walker;

  logic                 modify_valid;
  logic                 modify_drain;
  logic [8:0]           modify_slot;
  logic [11:0]          modify_queue;
  logic                 modify_pair;
  logic [11:0]          modify_partner;
  logic                 modify_list;
  logic [1:0]           modify_walker;
  logic                 modify_from_commit;
  logic                 modify_from_landed;

  logic                 commit_valid;
  logic [1:0]           commit_appends;
  logic                 commit_drain;
  logic [8:0]           commit_slot;
  slot_lane_t           commit_first;
  slot_lane_t           commit_second;
  logic                 commit_write_first;
  logic                 commit_write_second;
  logic [1:0]           commit_link;
  slot_lane_t [1:0]     commit_front;
  logic [1:0][11:0]     commit_appended;
  logic [1:0][11:0]     commit_link_next;
  logic [1:0]           commit_walker;

  slot_lane_t           landed_first;
  slot_lane_t           landed_second;

  // list of the next append, alternating
  logic                 append_list;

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

  // The slot periods never wait for the drains, but a period that ends
  // while the oldest park of a class is not admitted passes without an
  // advance, so that the lag can only fall until the park is admitted.
  logic period_end;
  logic slot_hold;

  assign slot_last_count = (cfg_rate_slot == 16'd0) ? 16'd0 : cfg_rate_slot - 16'd1;
  assign slot_due = slot_count >= slot_last_count;
  assign period_end = ~init_busy & slot_due;
  assign advance = period_end & ~slot_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (period_end) begin
      slot_count <= '0;
    end else if (!init_busy & !slot_due) begin
      slot_count <= slot_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_time <= '0;
    end else if (advance) begin
      slot_time <= slot_time + 9'd1;
    end
  end

  // walker pool
  logic [WALKERS-1:0] walker_free;
  logic [WALKERS-1:0] walker_pick;
  logic               walker_found;
  logic [1:0]         start_walker;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walker_free[w] = (cursor_state[w] == WALKER_IDLE) & (cursor_state[w + WALKERS] == WALKER_IDLE);
    end
    walker_pick = WALKERS'(lowest_of(8'(walker_free)));
    walker_found = |walker_free;
    start_walker = '0;
    for (int w = 0; w < WALKERS; w++) begin
      start_walker = start_walker | ({2{walker_pick[w]}} & 2'(w));
    end
  end

  // Due slots. The lag counts the due slots whose drain has not started, the
  // oldest of which is the drain slot. The occupancy bitmap marks the slots
  // that hold a list.
  logic [9:0]             lag;
  logic [8:0]             drain_slot;
  logic                   lapped;
  logic [WHEEL_SLOTS-1:0] occupied;
  logic [3:0]             word_occupied;
  logic [3:0]             lane_due;
  logic [3:0]             lane_waiting;
  logic                   drain_ready;
  logic                   drain_start;
  logic                   drain_last;
  logic [2:0]             skip_count;
  logic                   wheel_empty;
  logic                   append_ready;

  assign word_occupied = occupied[{drain_slot[8:2], 2'd0} +: 4];
  assign wheel_empty = ~(|occupied);

  // Skip empty due slots up to the end of the drain slot's word, or start the
  // drain slot when it holds a list.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_due[i] = (2'(i) >= drain_slot[1:0]) & ({8'd0, 2'(i) - drain_slot[1:0]} < lag);
    end
    lane_waiting = word_occupied & lane_due;
    drain_ready = lane_waiting[drain_slot[1:0]] & walker_found;
    skip_count = '0;
    if ((lag != '0) & ~lane_waiting[drain_slot[1:0]]) begin
      skip_count = 3'(lane_due[0]) + 3'(lane_due[1]) + 3'(lane_due[2]) + 3'(lane_due[3]);
      for (int i = 3; i >= 0; i--) begin
        if (lane_waiting[i]) begin
          skip_count = 3'(i) - {1'b0, drain_slot[1:0]};
        end
      end
    end
  end

  // A drain start goes first, except in the cycle after another one while a
  // park can be appended, so that appends keep at least every other cycle.
  assign drain_start = ~init_busy & drain_ready & ~(drain_last & append_ready);

  // Once the slot time laps the drains, every slot is due: the lag stays at
  // 512 and no append is admitted until the bitmap is empty.
  logic [2:0] drain_step;

  assign drain_step = drain_start ? 3'd1 : skip_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_last <= 1'b0;
      lag <= '0;
      drain_slot <= 9'd1;
      lapped <= 1'b0;
    end else begin
      drain_last <= drain_start;
      if (lapped & wheel_empty) begin
        lapped <= 1'b0;
        lag <= 10'(advance);
        drain_slot <= slot_time + 9'd1;
      end else begin
        drain_slot <= drain_slot + 9'(drain_step);
        if (advance & (lag == 10'(WHEEL_SLOTS)) & (drain_step == '0)) begin
          lapped <= 1'b1;
        end else if (!lapped) begin
          lag <= lag + 10'(advance) - 10'(drain_step);
        end
      end
    end
  end

  // gate the wheel clock
  logic [NUM_CLASSES-1:0] park_push;
  logic                   wheel_busy;
  logic                   wheel_enable;
  logic                   wheel_clk;

  always_comb begin
    wheel_busy = lookup_valid | modify_valid | commit_valid | (|link_count) | (|op_valid) | (|park_pop) | (lag != '0);
    for (int e = 0; e < NUM_CLASSES; e++) begin
      park_push[e] = result_valid[e] & result[e].parked;
      wheel_busy = wheel_busy | park_push[e] | (park_count[e] != '0);
    end
    for (int w = 0; w < WALKERS; w++) begin
      wheel_busy = wheel_busy | ~walker_free[w];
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

  // Admit an append only while the link queue has room for the links of
  // every append in the sequencer and two more, because a link cannot wait
  // in the pipeline.
  logic [1:0] lookup_appends;
  logic [1:0] modify_appends;
  logic [4:0] links_ahead;
  logic       append_room;

  assign lookup_appends = (lookup_valid & ~lookup_drain) ? 2'd1 + 2'(lookup_pair) : 2'd0;
  assign modify_appends = (modify_valid & ~modify_drain) ? 2'd1 + 2'(modify_pair) : 2'd0;
  assign links_ahead = 5'(link_count) + 5'(lookup_appends) + 5'(modify_appends) + 5'(commit_appends);
  assign append_room = links_ahead <= 5'(LINK_DEPTH - 2);

  // Register the reach of each rate code, whether it is admitted, and which
  // rate codes reach equally far, so that appends need neither the adds nor
  // the compares. Admission allows for the lag rising by one in the cycle of
  // the append.
  logic [3:0][8:0] reach_held;
  logic [3:0]      reach_admitted;
  logic [3:0][3:0] reach_same;

  always_ff @(posedge clk) begin
    for (int rate = 0; rate < 4; rate++) begin
      reach_held[rate] <= interval[rate];
      reach_admitted[rate] <= ({1'b0, interval[rate]} + lag) < 10'(WHEEL_SLOTS);
      for (int other = 0; other < 4; other++) begin
        reach_same[rate][other] <= interval[rate] == interval[other];
      end
    end
  end

  // Compute the target slot of every class's oldest park beside the round
  // robin, so that only a select follows the pick.
  logic [3:0][8:0]                 slot_after;
  logic [NUM_CLASSES-1:0][8:0]     park_slot;
  logic [NUM_CLASSES-1:0][1:0]     park_rate;

  always_comb begin
    for (int rate = 0; rate < 4; rate++) begin
      slot_after[rate] = slot_time + reach_held[rate];
    end
    for (int e = 0; e < NUM_CLASSES; e++) begin
      park_rate[e] = park_entry[e][park_head[e]].rate;
      park_slot[e] = slot_after[park_rate[e]];
    end
  end

  // pick the next park by round robin
  logic [NUM_CLASSES-1:0] park_waiting;
  logic [NUM_CLASSES-1:0] park_blocked;
  logic [NUM_CLASSES-1:0] park_pick;
  logic                   park_found;
  logic [CLASS_BITS-1:0]  park_class;
  logic [11:0]            park_queue;
  logic [8:0]             park_target;
  logic [1:0]             park_picked_rate;

  always_comb begin
    for (int e = 0; e < NUM_CLASSES; e++) begin
      park_waiting[e] = (park_count[e] != '0) & reach_admitted[park_rate[e]];
      park_blocked[e] = (park_count[e] != '0) & ~reach_admitted[park_rate[e]];
    end
    slot_hold = |park_blocked;
    park_pick = NUM_CLASSES'(round_robin(8'(park_waiting), 3'(park_last)));
    park_found = |park_waiting;
    park_class = '0;
    park_queue = '0;
    park_target = '0;
    park_picked_rate = '0;
    for (int e = 0; e < NUM_CLASSES; e++) begin
      park_class = park_class | ({CLASS_BITS{park_pick[e]}} & CLASS_BITS'(e));
      park_queue = park_queue | ({12{park_pick[e]}} & park_entry[e][park_head[e]].queue_id);
      park_target = park_target | ({9{park_pick[e]}} & park_slot[e]);
      park_picked_rate = park_picked_rate | ({2{park_pick[e]}} & park_rate[e]);
    end
  end

  // Pair the pick with the first other class whose oldest park goes to the
  // same slot. One read of the slot then serves both, one for each list, so
  // the sequencer keeps up with one park a cycle beside its drains.
  logic [NUM_CLASSES-1:0] partner_waiting;
  logic [NUM_CLASSES-1:0] partner_pick;
  logic                   partner_found;
  logic [11:0]            partner_queue;

  // Without such a class, pair it with the next park of its own class when
  // that has the same rate code.
  logic [NUM_CLASSES-1:0] second_waiting;
  logic                   second_found;
  logic [11:0]            second_queue;
  logic [11:0]            pair_queue;

  always_comb begin
    for (int e = 0; e < NUM_CLASSES; e++) begin
      partner_waiting[e] = park_waiting[e] & ~park_pick[e] & reach_same[park_rate[e]][park_picked_rate];
      second_waiting[e] = (park_count[e] > 1) & (park_entry[e][park_head[e] + 1'b1].rate == park_rate[e]);
    end
    partner_pick = NUM_CLASSES'(lowest_of(8'(partner_waiting)));
    partner_found = |partner_waiting;
    second_found = |(second_waiting & park_pick) & ~partner_found;
    partner_queue = '0;
    second_queue = '0;
    for (int e = 0; e < NUM_CLASSES; e++) begin
      partner_queue = partner_queue | ({12{partner_pick[e]}} & park_entry[e][park_head[e]].queue_id);
      second_queue = second_queue | ({12{park_pick[e]}} & park_entry[e][park_head[e] + 1'b1].queue_id);
    end
    pair_queue = partner_found ? partner_queue : second_queue;
  end

  // An append takes the slot time of this cycle, so a drain start issued
  // later sees it.
  logic                   start_append;
  logic [NUM_CLASSES-1:0] park_take;
  logic [NUM_CLASSES-1:0] park_take_second;

  assign append_ready = park_found & append_room;
  assign start_append = ~init_busy & ~drain_start & append_ready;
  assign park_take = (park_pick | partner_pick) & {NUM_CLASSES{start_append}};
  assign park_take_second = park_pick & {NUM_CLASSES{start_append & second_found}};

  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      park_last <= '0;
      append_list <= 1'b0;
    end else begin
      lookup_valid <= drain_start | start_append;
      if (start_append) begin
        park_last <= park_class;
        append_list <= ~append_list;
      end
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (drain_start) begin
      lookup_drain <= 1'b1;
      lookup_slot <= drain_slot;
      lookup_walker <= start_walker;
    end else if (start_append) begin
      lookup_drain <= 1'b0;
      lookup_slot <= park_target;
      lookup_queue <= park_queue;
      lookup_pair <= partner_found | second_found;
      lookup_partner <= pair_queue;
      lookup_list <= append_list;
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
        park_head[e] <= park_head[e] + $bits(park_head[e])'(park_take[e]) + $bits(park_head[e])'(park_take_second[e]);
        park_count[e] <= park_count[e] + $bits(park_count[e])'(park_push[e]) - $bits(park_count[e])'(park_take[e])
                       - $bits(park_count[e])'(park_take_second[e]);
        park_pop[e] <= 2'(park_take[e]) + 2'(park_take_second[e]);
      end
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

  // Mark a slot when an append to it enters the sequencer and clear it when
  // its drain start does, so the drain slot never skips a slot that an
  // append in flight will fill.
  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (start_append) begin
      occupied[park_target] <= 1'b1;
    end else if (drain_start) begin
      occupied[drain_slot] <= 1'b0;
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
    .write_en   (commit_write_first),
    .write_addr (commit_slot[8:2]),
    .write_data ({LANES{3'd0, commit_first}}),
    .write_mask (slot_mask)
  );

  sqs_sram_128x64 u_tails_ram (
    .clk        (clk),
    .init_busy  (init_busy),
    .init_addr  (init_addr),
    .read_en    (lookup_valid),
    .read_addr  (lookup_slot[8:2]),
    .read_data  (tails_read_data),
    .write_en   (commit_write_second),
    .write_addr (commit_slot[8:2]),
    .write_data ({LANES{3'd0, commit_second}}),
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
      modify_pair <= lookup_pair;
      modify_partner <= lookup_partner;
      modify_list <= lookup_list;
      modify_walker <= lookup_walker;
      modify_from_commit <= modify_valid & (modify_slot == lookup_slot);
      modify_from_landed <= commit_valid & (commit_slot == lookup_slot);
    end
  end

  // read the slot with forwarding
  slot_lane_t old_first;
  slot_lane_t old_second;

  // Lane bits 15 to 13 are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] heads_lane;
  logic [15:0] tails_lane;
  /* verilator lint_on UNUSEDSIGNAL */

  assign heads_lane = heads_read_data[16*modify_slot[1:0] +: 16];
  assign tails_lane = tails_read_data[16*modify_slot[1:0] +: 16];

  always_comb begin
    if (modify_from_commit) begin
      old_first = commit_first;
      old_second = commit_second;
    end else if (modify_from_landed) begin
      old_first = landed_first;
      old_second = landed_second;
    end else begin
      old_first = heads_lane[12:0];
      old_second = tails_lane[12:0];
    end
  end

  // Push the queue onto the front of one of the slot's two lists, and its
  // partner onto the other, each linked to the old front or, in an empty
  // list, to itself as the end mark. A drain empties both lists for the two
  // cursors of its walker.
  slot_lane_t [1:0]  old_front;
  slot_lane_t [1:0]  new_front;
  logic [1:0]        push;
  logic [1:0][11:0]  pushed;
  logic [1:0][11:0]  link_next;

  assign old_front = {old_second, old_first};

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      push[l] = ~modify_drain & ((modify_list == l[0]) | modify_pair);
      pushed[l] = (modify_list == l[0]) ? modify_queue : modify_partner;
      link_next[l] = old_front[l].valid ? old_front[l].queue_id : pushed[l];
      new_front[l] = old_front[l];
      if (modify_drain) begin
        new_front[l] = '0;
      end else if (push[l]) begin
        new_front[l] = {1'b1, pushed[l]};
      end
    end
  end

  slot_lane_t new_first;
  slot_lane_t new_second;
  logic       write_first;
  logic       write_second;
  logic       drains_any;

  assign drains_any = modify_drain & (old_first.valid | old_second.valid);
  assign new_first = new_front[0];
  assign new_second = new_front[1];
  assign write_first = push[0] | drains_any;
  assign write_second = push[1] | drains_any;

  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_appends <= '0;
      commit_drain <= 1'b0;
      commit_write_first <= 1'b0;
      commit_write_second <= 1'b0;
      commit_link <= '0;
    end else begin
      commit_valid <= modify_valid;
      commit_appends <= modify_valid ? modify_appends : 2'd0;
      commit_drain <= modify_valid & modify_drain;
      commit_write_first <= modify_valid & write_first;
      commit_write_second <= modify_valid & write_second;
      commit_link <= {2{modify_valid}} & push;
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (modify_valid) begin
      commit_slot <= modify_slot;
      commit_first <= new_first;
      commit_second <= new_second;
      commit_front <= old_front;
      commit_appended <= pushed;
      commit_link_next <= link_next;
      commit_walker <= modify_walker;
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (commit_valid) begin
      landed_first <= commit_first;
      landed_second <= commit_second;
    end
  end

  // banks with a link still waiting
  logic [NUM_BANKS-1:0] link_waiting;
  logic [1:0][2:0]      commit_link_bank;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      commit_link_bank[l] = bank_of(commit_appended[l]);
    end
    link_waiting = '0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (link_held[i] & (link_entry[i].bank == 3'(k))) begin
          link_waiting[k] = 1'b1;
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (commit_link[l] & (commit_link_bank[l] == 3'(k))) begin
          link_waiting[k] = 1'b1;
        end
      end
    end
  end

  // Offer each cursor's next unpark in the cycle it becomes known: its
  // list's front as the drain commits, or the returned link as its unpark
  // completes. A link back to the queue itself ends the list. Cursor c walks
  // the first list of walker c mod 4 below WALKERS and the second above.
  logic [CURSORS-1:0]       cursor_started;
  logic [CURSORS-1:0]       cursor_stepped;
  logic [CURSORS-1:0]       cursor_ended;
  logic [CURSORS-1:0]       cursor_offering;
  logic [CURSORS-1:0][11:0] cursor_offer;
  logic [CURSORS-1:0]       cursor_drained;

  always_comb begin
    for (int c = 0; c < CURSORS; c++) begin
      cursor_drained[c] = commit_drain & (commit_walker == 2'(c % WALKERS));
      cursor_started[c] = (cursor_state[c] == WALKER_START) & cursor_drained[c] & commit_front[c / WALKERS].valid;
      cursor_ended[c] = (cursor_state[c] == WALKER_WAIT) & walker_valid[c] & (walker_next[c] == cursor_current[c]);
      cursor_stepped[c] = (cursor_state[c] == WALKER_WAIT) & walker_valid[c] & ~cursor_ended[c];
      cursor_offering[c] = cursor_started[c] | cursor_stepped[c] | (cursor_state[c] == WALKER_ISSUE);
      if (cursor_started[c]) begin
        cursor_offer[c] = commit_front[c / WALKERS].queue_id;
      end else if (cursor_stepped[c]) begin
        cursor_offer[c] = walker_next[c];
      end else begin
        cursor_offer[c] = cursor_current[c];
      end
    end
  end

  // Load each bank's output register in issue order: a waiting link first,
  // and an unpark only when no earlier link for that bank is waiting. The
  // two oldest links leave together when they go to different banks.
  logic [CURSORS-1:0][2:0]            cursor_bank;
  logic [NUM_BANKS-1:0]               out_free;
  logic [NUM_BANKS-1:0]               load_link;
  logic [NUM_BANKS-1:0]               load_second;
  logic [NUM_BANKS-1:0][CURSORS-1:0]  load_cursor;
  logic                               first_pop;
  logic                               second_pop;
  logic [1:0]                         link_pop;
  link_t                              link_first;
  link_t                              link_second;

  assign link_first = link_entry[link_head];
  assign link_second = link_entry[link_head + 1'b1];

  always_comb begin
    for (int c = 0; c < CURSORS; c++) begin
      cursor_bank[c] = bank_of(cursor_offer[c]);
    end
    first_pop = 1'b0;
    second_pop = 1'b0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      out_free[k] = ~op_valid[k] | op_accept[k];
      first_pop = first_pop | (out_free[k] & (link_count != '0) & (link_first.bank == 3'(k)));
    end
    for (int k = 0; k < NUM_BANKS; k++) begin
      load_second[k] = first_pop & out_free[k] & (link_count > 1) & (link_second.bank == 3'(k)) & (link_first.bank != 3'(k));
      second_pop = second_pop | load_second[k];
    end
    link_pop = 2'(first_pop) + 2'(second_pop);
    for (int k = 0; k < NUM_BANKS; k++) begin
      load_link[k] = (out_free[k] & (link_count != '0) & (link_first.bank == 3'(k))) | load_second[k];
      load_cursor[k] = '0;
      if (out_free[k] & ~link_waiting[k]) begin
        for (int c = CURSORS - 1; c >= 0; c--) begin
          if (cursor_offering[c] & (cursor_bank[c] == 3'(k))) begin
            load_cursor[k] = '0;
            load_cursor[k][c] = 1'b1;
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
          op_valid[k] <= load_link[k] | (|load_cursor[k]);
        end
      end
    end
  end

  always_ff @(posedge wheel_clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      if (load_link[k]) begin
        op[k].kind <= OP_LINK;
        op[k].queue <= load_second[k] ? link_second.queue_id : link_first.queue_id;
        op[k].arg <= {4'd0, load_second[k] ? link_second.next : link_first.next};
      end else if (|load_cursor[k]) begin
        op[k].kind <= OP_UNPARK;
        op[k].queue <= '0;
        op[k].arg <= '0;
        for (int c = 0; c < CURSORS; c++) begin
          if (load_cursor[k][c]) begin
            op[k].queue <= cursor_offer[c];
            op[k].arg <= 16'(c);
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
      link_tail <= link_tail + $bits(link_tail)'(commit_link[0]) + $bits(link_tail)'(commit_link[1]);
      link_head <= link_head + $bits(link_head)'(link_pop);
      for (int i = 0; i < LINK_DEPTH; i++) begin
        if ((first_pop & (link_head == $bits(link_head)'(i))) | (second_pop & (link_head + 1'b1 == $bits(link_head)'(i)))) begin
          link_held[i] <= 1'b0;
        end
        if ((commit_link[0] & (link_tail == $bits(link_tail)'(i)))
            | (commit_link[1] & (link_tail + $bits(link_tail)'(commit_link[0]) == $bits(link_tail)'(i)))) begin
          link_held[i] <= 1'b1;
        end
      end
      link_count <= link_count + $bits(link_count)'(commit_link[0]) + $bits(link_count)'(commit_link[1]) - $bits(link_count)'(link_pop);
    end
  end

  always_ff @(posedge wheel_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (commit_link[l]) begin
        link_entry[link_tail + $bits(link_tail)'(l & commit_link[0])].bank <= commit_link_bank[l];
        link_entry[link_tail + $bits(link_tail)'(l & commit_link[0])].queue_id <= commit_appended[l];
        link_entry[link_tail + $bits(link_tail)'(l & commit_link[0])].next <= commit_link_next[l];
      end
    end
  end

  // Cursors. A cursor is free again when the result of its list's last
  // unpark has returned, so results always reach it in order.
  logic [CURSORS-1:0] cursor_sent;

  always_comb begin
    cursor_sent = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      cursor_sent = cursor_sent | load_cursor[k];
    end
  end

  always_ff @(posedge wheel_clk) begin
    if (!rst_n) begin
      cursor_state <= {CURSORS{WALKER_IDLE}};
    end else begin
      for (int c = 0; c < CURSORS; c++) begin
        case (cursor_state[c])
          WALKER_IDLE: begin
            if (drain_start & (start_walker == 2'(c % WALKERS))) begin
              cursor_state[c] <= WALKER_START;
            end
          end
          WALKER_START: begin
            if (cursor_drained[c] & ~commit_front[c / WALKERS].valid) begin
              cursor_state[c] <= WALKER_IDLE;
            end else if (cursor_sent[c]) begin
              cursor_state[c] <= WALKER_WAIT;
            end else if (cursor_started[c]) begin
              cursor_state[c] <= WALKER_ISSUE;
            end
          end
          WALKER_ISSUE: begin
            if (cursor_sent[c]) begin
              cursor_state[c] <= WALKER_WAIT;
            end
          end
          WALKER_WAIT: begin
            if (cursor_ended[c]) begin
              cursor_state[c] <= WALKER_IDLE;
            end else if (cursor_sent[c]) begin
              cursor_state[c] <= WALKER_WAIT;
            end else if (cursor_stepped[c]) begin
              cursor_state[c] <= WALKER_ISSUE;
            end
          end
          default: begin
            cursor_state[c] <= WALKER_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge wheel_clk) begin
    for (int c = 0; c < CURSORS; c++) begin
      if (cursor_started[c] | cursor_stepped[c]) begin
        cursor_current[c] <= cursor_offer[c];
      end
    end
  end

  // A cursor sees results only for the unpark it waits on.
  for (genvar c = 0; c < CURSORS; c++) begin : g_cursor_check
    cursor_result : assert property (@(posedge clk) disable iff (!rst_n)
      walker_valid[c] |-> (cursor_state[c] == WALKER_WAIT));
  end

  // The sequencer admits an append only with room for its link.
  link_room : assert property (@(posedge clk) disable iff (!rst_n)
    (5'(link_count) + 5'(commit_link[0]) + 5'(commit_link[1]) - 5'(link_pop)) <= 5'(LINK_DEPTH));

  // Paired parks come from two classes and go to one slot.
  logic [8:0] partner_slot;

  always_comb begin
    partner_slot = '0;
    for (int e = 0; e < NUM_CLASSES; e++) begin
      partner_slot = partner_slot | ({9{partner_pick[e]}} & park_slot[e]);
    end
  end

  // An append never lands in a due slot whose drain has not started.
  logic [8:0] target_lead;

  assign target_lead = park_target - drain_slot;

  append_clear : assert property (@(posedge clk) disable iff (!rst_n)
    start_append |-> ({1'b0, target_lead} >= lag));

  pair_slot : assert property (@(posedge clk) disable iff (!rst_n)
    (start_append && partner_found) |-> ($onehot(partner_pick) && !(|(partner_pick & park_pick)) && (partner_slot == park_target)));

  // A second park of the picked class has its rate code, so its slot.
  pair_second : assert property (@(posedge clk) disable iff (!rst_n)
    (start_append && second_found) |-> ($onehot(park_pick) && !partner_found && (|(park_pick & second_waiting))));

endmodule
