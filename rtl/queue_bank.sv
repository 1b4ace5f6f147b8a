// Queue bank

module queue_bank
  import sqs_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          init_busy,
  input  logic [6:0]    init_addr,
  input  logic [23:0]   cfg_quantum,

  input  logic          op_valid,
  input  bank_op_t      op,
  output logic          op_ready,

  input  logic          fast_valid,
  // A fast charge is a charge, so its kind is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  bank_op_t      fast_op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          fast_accept,

  output logic          result_valid,
  output logic [2:0]    result_class,
  output visit_result_t result,

  output logic          unpark_valid,
  output logic [2:0]    unpark_walker,
  output logic [11:0]   unpark_next,

  output logic          read_valid,
  output logic [31:0]   read_data,

  output logic          update_valid,
  output ready_update_t update,
  input  logic          update_pop,

  output logic          stale
);

  localparam int UPDATE_DEPTH = 4;

  // operation kinds that can emit a ready-bit update
  function automatic logic may_update(input op_kind_t kind);
    return (kind == OP_RING) | (kind == OP_VISIT) | (kind == OP_CHARGE) | (kind == OP_UNPARK);
  endfunction

  // Pipeline state. The address stage drives the macro reads, the modify
  // stage sees the read data, the commit stage writes back and presents the
  // results, and the landed stage keeps the last write for forwarding.
  logic          address_valid;
  bank_op_t      address_op;
  logic          address_updates;

  logic          modify_valid;
  bank_op_t      modify_op;
  logic          modify_updates;
  logic [5:0]    flags_pick;
  logic [5:0]    links_pick;
  logic          entry_forward;
  logic [GRANT_ENTRIES-1:0] entry_looked_up;

  logic          commit_valid;
  logic [11:0]   commit_queue;
  logic [2:0]    commit_tag;
  flags_t        commit_flags;
  links_t        commit_links;
  logic          commit_write_flags;
  logic          commit_write_links;
  logic          commit_visit;
  logic          commit_granted;
  logic          commit_parked;
  logic [5:0]    commit_budget;
  logic          commit_fence;
  logic          commit_order;
  logic          commit_unpark;
  logic          commit_read;
  logic          commit_stale;
  logic          commit_update_valid;
  ready_update_t commit_update;
  logic          commit_charge;
  logic [GRANT_ENTRIES-1:0] commit_holds;
  logic [31:0]   commit_read_data;

  // grant table
  logic [GRANT_ENTRIES-1:0]         table_valid;
  logic [GRANT_ENTRIES-1:0][8:0]    table_queue;
  grant_entry_t [GRANT_ENTRIES-1:0] table_entry;

  flags_t        landed_flags;
  links_t        landed_links;

  // update queue state
  ready_update_t        update_entry [UPDATE_DEPTH];
  logic [1:0]           update_head;
  logic [1:0]           update_tail;
  logic [2:0]           update_count;

  // accept while the update queue has room for every operation in flight
  logic       take;
  logic [2:0] updates_pending;

  assign updates_pending = update_count + 3'(address_updates) + 3'(modify_updates) + 3'(commit_update_valid);
  assign op_ready = ~init_busy & (updates_pending < 3'(UPDATE_DEPTH));
  assign take = op_valid & op_ready;

  // Gate the pipeline behind the address stage. The address stage stays on
  // the free clock, so the gate enable comes from flops and not from the
  // crossbar's arbitration.
  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = ~rst_n | address_valid | modify_valid | commit_valid | update_valid;

  sqs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // address stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_updates <= 1'b0;
    end else begin
      address_valid <= take;
      address_updates <= take & may_update(op.kind);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      address_op <= op;
    end
  end

  // read both lanes of the queue
  logic [63:0] flags_read_data;
  logic [63:0] links_read_data;
  logic        flags_write_en;
  logic        links_write_en;
  logic [63:0] flags_write_data;
  logic [63:0] links_write_data;
  logic [63:0] lane_mask;

  assign lane_mask = 64'hFFFF << {commit_queue[4:3], 4'd0};
  assign flags_write_en = commit_write_flags;
  assign links_write_en = commit_write_links;
  assign flags_write_data = {LANES{commit_flags}};
  assign links_write_data = {LANES{commit_links}};

  sqs_sram_128x64 u_flags_ram (
    .clk        (clk),
    .init_busy  (init_busy),
    .init_addr  (init_addr),
    .read_en    (address_valid),
    .read_addr  (word_of(address_op.queue)),
    .read_data  (flags_read_data),
    .write_en   (flags_write_en),
    .write_addr (word_of(commit_queue)),
    .write_data (flags_write_data),
    .write_mask (lane_mask)
  );

  sqs_sram_128x64 u_links_ram (
    .clk        (clk),
    .init_busy  (init_busy),
    .init_addr  (init_addr),
    .read_en    (address_valid),
    .read_addr  (word_of(address_op.queue)),
    .read_data  (links_read_data),
    .write_en   (links_write_en),
    .write_addr (word_of(commit_queue)),
    .write_data (links_write_data),
    .write_mask (lane_mask)
  );

  // modify stage
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
      modify_updates <= 1'b0;
    end else begin
      modify_valid <= address_valid;
      modify_updates <= address_updates;
    end
  end

  // Pick the source of the queue's lanes one stage early and register it
  // one-hot: the commit stage, the landed stage, or one of the four lanes of
  // the read word. The operation now in the modify stage will then be in the
  // commit stage, and the one in the commit stage will have landed. Flags and
  // links have their own copy of the selects to halve their load.
  logic       forward_commit;
  logic       forward_landed;
  logic [5:0] source_pick;

  assign forward_commit = modify_valid & (modify_op.queue[11:3] == address_op.queue[11:3]);
  assign forward_landed = commit_valid & (commit_queue[11:3] == address_op.queue[11:3]);

  always_comb begin
    source_pick = '0;
    if (forward_commit) begin
      source_pick[0] = 1'b1;
    end else if (forward_landed) begin
      source_pick[1] = 1'b1;
    end else begin
      source_pick[2 + lane_of(address_op.queue)] = 1'b1;
    end
  end

  // Look the queue up in the grant table beside the macro reads. An
  // allocation or free by the operation now in the modify stage lands at the
  // same edge, so the modify stage corrects the hit from the commit stage.
  logic [GRANT_ENTRIES-1:0] lookup_match;

  always_comb begin
    for (int i = 0; i < GRANT_ENTRIES; i++) begin
      lookup_match[i] = table_valid[i] & (table_queue[i] == address_op.queue[11:3]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (address_valid) begin
      modify_op <= address_op;
      flags_pick <= source_pick;
      links_pick <= source_pick;
      entry_forward <= forward_commit;
      entry_looked_up <= lookup_match;
    end
  end

  // select the lane and forward
  flags_t old_flags;
  links_t old_links;

  always_comb begin
    old_flags = flags_t'({16{flags_pick[0]}} & commit_flags);
    old_flags = old_flags | flags_t'({16{flags_pick[1]}} & landed_flags);
    old_links = links_t'({16{links_pick[0]}} & commit_links);
    old_links = old_links | links_t'({16{links_pick[1]}} & landed_links);
    for (int lane = 0; lane < LANES; lane++) begin
      old_flags = old_flags | flags_t'({16{flags_pick[2 + lane]}} & flags_read_data[16*lane +: 16]);
      old_links = old_links | links_t'({16{links_pick[2 + lane]}} & links_read_data[16*lane +: 16]);
    end
  end

  // quanta with 0 taken as 1
  localparam int WEIGHTS = 4;

  logic [5:0] quantum [WEIGHTS];
  logic [5:0] quantum_less [WEIGHTS];

  always_comb begin
    for (int weight = 0; weight < WEIGHTS; weight++) begin
      quantum[weight] = cfg_quantum[6*weight +: 6];
      if (quantum[weight] == 6'd0) begin
        quantum[weight] = 6'd1;
      end
      quantum_less[weight] = quantum[weight] - 6'd1;
    end
  end

  // entry of the queue in the modify stage, corrected by the commit stage
  logic [GRANT_ENTRIES-1:0] entry_pick;
  logic                     entry_hit;
  grant_entry_t             held;

  assign entry_pick = entry_forward ? commit_holds : entry_looked_up;
  assign entry_hit = |entry_pick;

  always_comb begin
    held = '0;
    for (int i = 0; i < GRANT_ENTRIES; i++) begin
      held = held | ({$bits(grant_entry_t){entry_pick[i]}} & table_entry[i]);
    end
  end

  // first free entry
  logic [GRANT_ENTRIES-1:0] free_pick;
  logic                     free_any;

  always_comb begin
    free_pick = '0;
    for (int i = GRANT_ENTRIES - 1; i >= 0; i--) begin
      if (!table_valid[i]) begin
        free_pick = '0;
        free_pick[i] = 1'b1;
      end
    end
  end

  assign free_any = ~&table_valid;

  // Offer the charge at the head of this bank's ingress queue to the table.
  // It skips the pipeline when its queue holds two grants or more, it has no
  // fence or order bit, it would set no ready bit, and no charge of its queue
  // is in the pipeline, which keeps the charges of a queue in link order. The
  // crossbar sees the same charge, and a charge that it passes in this cycle
  // enters the pipeline instead, so that the crossbar's choice does not wait
  // for the table.
  logic [GRANT_ENTRIES-1:0] fast_match;
  grant_entry_t             fast_entry;
  logic                     fast_plain;
  logic                     fast_quiet;
  logic                     fast_clash;
  logic [6:0]               fast_units;
  logic                     fast_empty;
  logic                     fold;

  always_comb begin
    fast_entry = '0;
    for (int i = 0; i < GRANT_ENTRIES; i++) begin
      fast_match[i] = table_valid[i] & (table_queue[i] == fast_op.queue[11:3]);
      fast_entry = fast_entry | ({$bits(grant_entry_t){fast_match[i]}} & table_entry[i]);
    end
  end

  assign fast_units = fast_op.arg[6:0];
  assign fast_empty = fast_op.arg[7];
  assign fast_plain = ~fast_op.arg[8] & ~fast_op.arg[9] & ~fast_op.arg[10];
  assign fast_quiet = fast_empty | fast_entry.work_pending | fast_entry.expected | fast_entry.fence_blocked | fast_entry.parked;
  assign fast_clash = (address_valid & (address_op.kind == OP_CHARGE) & (address_op.queue[11:3] == fast_op.queue[11:3]))
                    | (modify_valid & (modify_op.kind == OP_CHARGE) & (modify_op.queue[11:3] == fast_op.queue[11:3]))
                    | (commit_charge & (commit_queue[11:3] == fast_op.queue[11:3]));
  assign fast_accept = fast_valid & ~init_busy & (|fast_match) & (|fast_entry.grants[6:1]) & fast_plain & fast_quiet & ~fast_clash
                     & ~(take & (op.kind == OP_CHARGE));

  // The modify stage rewrites every entry it hits, so a fast charge to that
  // entry is folded into the write as if it came just after the operation.
  assign fold = fast_accept & modify_valid & (|(entry_pick & fast_match));

  // Add all four quanta in parallel and pick by weight afterwards, because
  // the weight arrives with the deficit from the macro. The grant test takes
  // the sign of D + quantum - 1, which needs only the carry chain.
  logic [7:0] raised_by [WEIGHTS];
  logic [7:0] raised_less_by [WEIGHTS];
  logic [7:0] raised;
  logic [5:0] quantum_selected;
  logic [6:0] topped;
  logic       lane_positive;

  always_comb begin
    for (int weight = 0; weight < WEIGHTS; weight++) begin
      raised_by[weight] = {old_flags.deficit[6], old_flags.deficit} + {2'b00, quantum[weight]};
      raised_less_by[weight] = {old_flags.deficit[6], old_flags.deficit} + {2'b00, quantum_less[weight]};
    end
  end

  assign raised = raised_by[old_links.weight];
  assign quantum_selected = quantum[old_links.weight];
  assign topped = (~raised[7] & raised[6]) ? 7'd63 : raised[6:0];
  assign lane_positive = ~raised_less_by[old_links.weight][7];

  // subtract the charge, saturating at -64
  logic [8:0] lowered;
  logic [6:0] floored;

  assign lowered = {{2{old_flags.deficit[6]}}, old_flags.deficit} - {2'b00, modify_op.arg[6:0]};
  assign floored = (lowered[8] & ~(lowered[7] & lowered[6])) ? 7'h40 : lowered[6:0];

  // Run the 15-bit deficit of the entry from flops beside the lane's, with
  // the entry's copy of W. The units taken are the charge's own, or a folded
  // fast charge's. A quantum
  // of 1 to 63 makes a deficit positive only from -62 up, so the grant test
  // needs the low seven bits and the sign.
  localparam logic signed [15:0] DEFICIT_FLOOR = -16'sd16384;
  localparam logic signed [15:0] DEFICIT_CEILING = 16'sd16383;
  localparam logic signed [15:0] LANE_FLOOR = -16'sd64;

  logic [6:0]         units_taken;
  logic signed [15:0] kept_wide;
  logic signed [14:0] kept;
  logic signed [15:0] entry_raised;
  logic signed [14:0] entry_topped;
  logic               entry_positive;
  logic               entry_settles;
  // Only the sign of the grant test's sum is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         entry_less;
  /* verilator lint_on UNUSEDSIGNAL */

  assign units_taken = (modify_op.kind == OP_CHARGE) ? modify_op.arg[6:0] : (fold ? fast_units : 7'd0);
  assign kept_wide = {held.deficit[14], held.deficit} - {9'd0, units_taken};
  assign kept = (kept_wide < DEFICIT_FLOOR) ? DEFICIT_FLOOR[14:0] : kept_wide[14:0];

  assign entry_raised = kept_wide + {10'd0, quantum[held.weight]};
  assign entry_topped = (entry_raised < DEFICIT_FLOOR) ? DEFICIT_FLOOR[14:0]
                      : (entry_raised > DEFICIT_CEILING) ? DEFICIT_CEILING[14:0] : entry_raised[14:0];
  assign entry_settles = entry_raised >= LANE_FLOOR;
  assign entry_less = {held.deficit[6], held.deficit[6:0]} + {2'd0, quantum_less[held.weight]};
  assign entry_positive = ~held.deficit[14] | ((&held.deficit[14:6]) & ~entry_less[7]);

  // limit an entry's deficit to the lane's range
  function automatic logic [6:0] lane_limit(input logic signed [14:0] deficit);
    if (deficit < -15'sd64) begin
      return 7'h40;
    end
    if (deficit > 15'sd63) begin
      return 7'h3F;
    end
    return deficit[6:0];
  endfunction

  // grant state: the entry's, else the lane's in-flight bit
  logic [6:0] grants_old;
  logic       expected_old;
  logic       work_old;
  logic       grants_zero;
  logic       grants_one;

  assign grants_old = entry_hit ? held.grants : {6'd0, old_flags.in_flight};
  assign expected_old = entry_hit ? held.expected : old_flags.in_flight;
  assign work_old = entry_hit ? held.work_pending : old_flags.work_pending;
  assign grants_zero = grants_old == 7'd0;
  assign grants_one = grants_old == 7'd1;

  // apply the operation
  flags_t        new_flags;
  links_t        new_links;
  logic          write_flags;
  logic          write_links;
  logic          visit_done;
  logic          granted;
  logic          parked;
  logic [5:0]    budget;
  logic          fence;
  logic          order;
  logic          unpark_done;
  logic          read_done;
  logic          stale_charge;
  logic          update_push;
  ready_update_t update_new;
  grant_entry_t  entry_new;
  logic          entry_alloc;
  logic          entry_free;
  logic [31:0]   read_word;

  logic [2:0]    engine_class;
  logic          lone;
  logic          from_release;
  logic          blocked_after_clear;
  logic [6:0]    grants_left;
  logic          work_new;
  logic signed [14:0] charged;

  assign engine_class = modify_op.arg[2:0];
  assign lone = modify_op.arg[5];
  assign from_release = modify_op.arg[6];
  assign blocked_after_clear = old_flags.fence_blocked & ~modify_op.arg[8];
  assign grants_left = grants_zero ? 7'd0 : grants_old - 7'd1;
  assign work_new = work_old | (~modify_op.arg[7] & (grants_left == 7'd0));
  assign charged = (~work_new & (grants_left == 7'd0) & ~kept[14]) ? 15'd0 : kept;

  always_comb begin
    new_flags = old_flags;
    new_links = old_links;
    write_flags = 1'b0;
    write_links = 1'b0;
    visit_done = 1'b0;
    granted = 1'b0;
    parked = 1'b0;
    budget = '0;
    fence = 1'b0;
    order = 1'b0;
    unpark_done = 1'b0;
    read_done = 1'b0;
    stale_charge = 1'b0;
    update_push = 1'b0;
    update_new.released = 1'b0;
    update_new.set = 1'b0;
    update_new.class_id = old_flags.class_id;
    update_new.queue = modify_op.queue;
    entry_new = held;
    entry_new.deficit = kept;
    entry_alloc = 1'b0;
    entry_free = 1'b0;

    case (modify_op.kind)

      // doorbell
      OP_RING: begin
        new_flags.work_pending = 1'b1;
        new_flags.class_id = modify_op.arg[2:0];
        new_flags.fence_pending = old_flags.fence_pending | modify_op.arg[3];
        new_flags.order_pending = old_flags.order_pending | modify_op.arg[4];
        write_flags = 1'b1;
        entry_new.work_pending = 1'b1;
        update_new.set = 1'b1;
        update_new.class_id = modify_op.arg[2:0];
        if ((~work_old & (grants_zero | ~expected_old)) | (old_flags.class_id != modify_op.arg[2:0])) begin
          update_push = 1'b1;
        end
      end

      // Engine visit. The clears of a visit from the release queue are left
      // out, because the queue's leaf bit is already clear, and a visit from
      // there that leaves the queue eligible sets the bit instead.
      OP_VISIT: begin
        visit_done = 1'b1;
        update_new.set = from_release;
        update_new.class_id = engine_class;
        if ((old_flags.class_id != engine_class) | old_flags.parked | (~work_old & grants_zero)) begin
          update_push = ~from_release;
        end else if (old_flags.fence_blocked) begin
          update_push = ~from_release;
        end else if ((~work_old & ~expected_old) | (old_flags.fence_pending & ~grants_zero)) begin
          update_push = ~from_release;
        end else if ((grants_old == 7'd127) | (grants_one & ~entry_hit & ~free_any)) begin
          update_push = from_release;
        end else begin
          write_flags = 1'b1;
          if (entry_hit) begin
            granted = entry_positive | (lone & grants_zero & (old_links.rate == 2'd0));
            entry_new.deficit = entry_topped;
          end else begin
            granted = lane_positive | (lone & grants_zero & (old_links.rate == 2'd0));
            new_flags.deficit = topped;
          end
          budget = (~entry_hit & grants_zero & lane_positive) ? topped[5:0] : quantum_selected;
          if (granted) begin
            fence = old_flags.fence_pending;
            order = old_flags.order_pending;
            new_flags.in_flight = 1'b1;
            new_flags.work_pending = 1'b0;
            new_flags.fence_pending = 1'b0;
            new_flags.order_pending = 1'b0;
            new_flags.fence_blocked = old_flags.fence_pending;
            entry_new.grants = held.grants + 7'd1;
            entry_new.expected = work_old | expected_old;
            entry_new.work_pending = 1'b0;
            if (~entry_hit & grants_one) begin
              entry_alloc = 1'b1;
              entry_new.grants = 7'd2;
              entry_new.deficit = 15'(signed'(raised));
            end
          end else begin
            budget = '0;
            if (entry_hit & grants_zero & entry_settles) begin
              entry_free = 1'b1;
              new_flags.in_flight = 1'b0;
              new_flags.work_pending = work_old;
              new_flags.deficit = entry_topped[6:0];
            end
          end
          if (old_links.rate != 2'd0) begin
            new_flags.parked = 1'b1;
            parked = 1'b1;
            update_push = ~from_release;
          end else begin
            update_push = from_release;
          end
        end
      end

      // completion charge
      OP_CHARGE: begin
        update_new.set = 1'b1;
        if (grants_zero & ~old_flags.fence_blocked) begin
          stale_charge = 1'b1;
        end else begin
          write_flags = 1'b1;
          new_flags.fence_blocked = blocked_after_clear;
          if (modify_op.arg[9]) begin
            new_flags.fence_pending = 1'b1;
            new_flags.fence_blocked = 1'b0;
          end
          if (modify_op.arg[10]) begin
            new_flags.order_pending = 1'b1;
          end
          entry_new.grants = grants_left;
          entry_new.expected = ~modify_op.arg[7] & (grants_left != 7'd0);
          entry_new.work_pending = work_new;
          entry_new.deficit = charged;
          if (entry_hit) begin
            if ((grants_left == 7'd0) & (~work_new | (charged >= -15'sd64))) begin
              entry_free = 1'b1;
              new_flags.in_flight = 1'b0;
              new_flags.work_pending = work_new;
              new_flags.deficit = lane_limit(charged);
            end
          end else begin
            new_flags.in_flight = 1'b0;
            new_flags.work_pending = work_new;
            new_flags.deficit = (~work_new & ~floored[6]) ? 7'd0 : floored;
          end
          if (old_flags.fence_blocked & ~new_flags.fence_blocked & work_new & ~old_flags.parked) begin
            update_push = 1'b1;
          end
          if (~modify_op.arg[7] & ~work_old & ~expected_old & ~old_flags.fence_blocked & ~old_flags.parked & ~grants_zero) begin
            update_push = 1'b1;
          end
          if (grants_one & new_flags.fence_pending & ~new_flags.fence_blocked & ~old_flags.parked) begin
            update_push = 1'b1;
          end
        end
      end

      // release from the wheel, to the release queue where it has room
      OP_UNPARK: begin
        unpark_done = 1'b1;
        write_flags = 1'b1;
        new_flags.parked = 1'b0;
        update_new.released = 1'b1;
        update_new.set = 1'b1;
        if ((work_old | ~grants_zero) & ~old_flags.fence_blocked) begin
          update_push = 1'b1;
        end
      end

      // wheel list link
      OP_LINK: begin
        write_links = 1'b1;
        new_links.next = modify_op.arg[11:0];
      end

      // register file access
      OP_CONFIG: begin
        write_links = 1'b1;
        read_done = 1'b1;
        new_links.weight = modify_op.arg[1:0];
        new_links.rate = modify_op.arg[5:4];
      end

      OP_READ: begin
        read_done = 1'b1;
      end

      default: begin
      end

    endcase

    // keep the copies of W, B and P
    entry_new.weight = new_links.weight;
    entry_new.fence_blocked = new_flags.fence_blocked;
    entry_new.parked = new_flags.parked;

    // fold the fast charge
    if (fold) begin
      entry_new.grants = entry_new.grants - 7'd1;
      entry_new.expected = ~fast_empty;
    end
  end

  // queue state and grant fields as the registers show them
  always_comb begin
    read_word = {old_links, old_flags};
    read_word[10] = ~grants_zero;
    read_word[12] = work_old;
    if (entry_hit) begin
      read_word[6:0] = lane_limit(held.deficit);
    end
    if (modify_op.arg[0]) begin
      read_word = '0;
      read_word[6:0] = grants_old;
      read_word[8] = expected_old & ~grants_zero;
      read_word[9] = entry_hit;
      read_word[30:16] = entry_hit ? held.deficit : 15'(signed'(old_flags.deficit));
    end
  end

  // write the table at the commit edge, so the next operation reads it
  logic [GRANT_ENTRIES-1:0] entry_slot;
  logic                     entry_write;
  grant_entry_t             fast_next;
  logic signed [15:0]       fast_lowered;

  assign entry_slot = entry_hit ? entry_pick : free_pick;
  assign entry_write = modify_valid & (entry_hit | entry_alloc);
  assign fast_lowered = {fast_entry.deficit[14], fast_entry.deficit} - {9'd0, fast_units};

  always_comb begin
    fast_next = fast_entry;
    fast_next.grants = fast_entry.grants - 7'd1;
    fast_next.deficit = (fast_lowered < DEFICIT_FLOOR) ? DEFICIT_FLOOR[14:0] : fast_lowered[14:0];
    fast_next.expected = ~fast_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else if (entry_write) begin
      for (int i = 0; i < GRANT_ENTRIES; i++) begin
        if (entry_slot[i]) begin
          table_valid[i] <= ~entry_free;
        end
      end
    end
  end

  // Clock each entry only when it is written. The modify stage writes the
  // entry it hits, or else the first free entry, which stays invalid unless
  // the operation allocates it.
  for (genvar i = 0; i < GRANT_ENTRIES; i++) begin : g_entry
    logic         modify_writes;
    logic         entry_enable;
    logic         entry_clk;
    grant_entry_t stored;
    logic [8:0]   stored_queue;

    assign modify_writes = modify_valid & entry_slot[i];
    assign entry_enable = modify_writes | (fast_accept & fast_match[i]);

    sqs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= modify_writes ? entry_new : fast_next;
      stored_queue <= modify_writes ? modify_op.queue[11:3] : fast_op.queue[11:3];
    end

    assign table_entry[i] = stored;
    assign table_queue[i] = stored_queue;
  end

  // commit stage
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_write_flags <= 1'b0;
      commit_write_links <= 1'b0;
      commit_visit <= 1'b0;
      commit_unpark <= 1'b0;
      commit_read <= 1'b0;
      commit_stale <= 1'b0;
      commit_update_valid <= 1'b0;
      commit_charge <= 1'b0;
    end else begin
      commit_valid <= modify_valid;
      commit_write_flags <= modify_valid & write_flags;
      commit_write_links <= modify_valid & write_links;
      commit_visit <= modify_valid & visit_done;
      commit_unpark <= modify_valid & unpark_done;
      commit_read <= modify_valid & read_done;
      commit_stale <= modify_valid & stale_charge;
      commit_update_valid <= modify_valid & update_push;
      commit_charge <= modify_valid & (modify_op.kind == OP_CHARGE);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (modify_valid) begin
      commit_queue <= modify_op.queue;
      commit_tag <= modify_op.arg[2:0];
      commit_flags <= new_flags;
      commit_links <= new_links;
      commit_granted <= granted;
      commit_parked <= parked;
      commit_budget <= budget;
      commit_fence <= fence;
      commit_order <= order;
      commit_update <= update_new;
      commit_holds <= (entry_hit | entry_alloc) & ~entry_free ? entry_slot : '0;
    end
    if (modify_valid & read_done) begin
      commit_read_data <= read_word;
    end
  end

  // keep the last write for forwarding
  always_ff @(posedge pipe_clk) begin
    if (commit_valid) begin
      landed_flags <= commit_flags;
      landed_links <= commit_links;
    end
  end

  // results
  assign result_valid = commit_visit;
  assign result_class = commit_tag;
  assign result.granted = commit_granted;
  assign result.parked = commit_parked;
  assign result.queue = commit_queue;
  assign result.budget = commit_budget;
  assign result.fence = commit_fence;
  assign result.order = commit_order;
  assign result.rate = commit_links.rate;

  assign unpark_valid = commit_unpark;
  assign unpark_walker = commit_tag;
  assign unpark_next = commit_links.next;

  assign read_valid = commit_read;
  assign read_data = commit_read_data;

  assign stale = commit_stale;

  // ready-bit update queue
  logic update_take;

  assign update_take = update_pop & (update_count != 3'd0);

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      update_head <= '0;
      update_tail <= '0;
      update_count <= '0;
    end else begin
      if (commit_update_valid) begin
        update_tail <= update_tail + 2'd1;
      end
      if (update_take) begin
        update_head <= update_head + 2'd1;
      end
      update_count <= update_count + 3'(commit_update_valid) - 3'(update_take);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (commit_update_valid) begin
      update_entry[update_tail] <= commit_update;
    end
  end

  assign update_valid = update_count != 3'd0;
  assign update = update_entry[update_head];

  // Every operation in the pipeline was counted against the update queue
  // when it was taken, so a push into a full queue is a design fault.
  update_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(commit_update_valid && (update_count == 3'(UPDATE_DEPTH)) && !update_take));

  // The crossbar routes by the bank hash.
  bank_route : assert property (@(posedge clk) disable iff (!rst_n)
    take |-> (bank_of(op.queue) == 3'(BANK)));

  fast_route : assert property (@(posedge clk) disable iff (!rst_n)
    fast_accept |-> (bank_of(fast_op.queue) == 3'(BANK)));

  // A queue holds at most one entry, and an allocation finds none.
  entry_unique : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(lookup_match) && $onehot0(fast_match));

  logic [GRANT_ENTRIES-1:0] modify_match;

  always_comb begin
    for (int i = 0; i < GRANT_ENTRIES; i++) begin
      modify_match[i] = table_valid[i] & (table_queue[i] == modify_op.queue[11:3]);
    end
  end

  entry_alloc_once : assert property (@(posedge clk) disable iff (!rst_n)
    (entry_write && entry_alloc) |-> !(|modify_match) && !(|(entry_slot & table_valid)));

  entry_hit_exact : assert property (@(posedge clk) disable iff (!rst_n)
    modify_valid |-> (entry_pick == modify_match));

  // A fast charge takes a grant only from a count of two or more, and the
  // modify stage never frees or allocates the entry that it folds into.
  grant_floor : assert property (@(posedge clk) disable iff (!rst_n)
    fast_accept |-> (fast_entry.grants >= 7'd2));

  fold_kept : assert property (@(posedge clk) disable iff (!rst_n)
    fold |-> (!entry_free && !entry_alloc && (entry_new.grants != 7'd127)));

  // An entry with no grant is held only for a debt below the lane's range,
  // so no visit to it can be positive.
  entry_debt : assert property (@(posedge clk) disable iff (!rst_n)
    (modify_valid && entry_hit && (held.grants == 7'd0)) |-> (held.deficit < -15'sd64) && held.work_pending);


  // A fast charge never passes a charge of its queue in the pipeline.
  fast_order : assert property (@(posedge clk) disable iff (!rst_n)
    fast_accept |-> !((modify_valid && (modify_op.kind == OP_CHARGE) && (modify_op.queue == fast_op.queue))
                   || (address_valid && (address_op.kind == OP_CHARGE) && (address_op.queue == fast_op.queue))
                   || (commit_charge && (commit_queue == fast_op.queue))));

endmodule
