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

  output logic          result_valid,
  output logic [2:0]    result_class,
  output visit_result_t result,

  output logic          unpark_valid,
  output logic [1:0]    unpark_walker,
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

  always_ff @(posedge pipe_clk) begin
    if (address_valid) begin
      modify_op <= address_op;
      flags_pick <= source_pick;
      links_pick <= source_pick;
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

  // Add all four quanta in parallel and pick by weight afterwards, because
  // the weight arrives with the deficit from the macro. The grant test takes
  // the sign of D + quantum - 1, which needs only the carry chain.
  logic [7:0] raised_by [WEIGHTS];
  logic [7:0] raised_less_by [WEIGHTS];
  logic [7:0] raised;
  logic [5:0] quantum_selected;
  logic [6:0] topped;
  logic       positive;

  always_comb begin
    for (int weight = 0; weight < WEIGHTS; weight++) begin
      raised_by[weight] = {old_flags.deficit[6], old_flags.deficit} + {2'b00, quantum[weight]};
      raised_less_by[weight] = {old_flags.deficit[6], old_flags.deficit} + {2'b00, quantum_less[weight]};
    end
  end

  assign raised = raised_by[old_links.weight];
  assign quantum_selected = quantum[old_links.weight];
  assign topped = (~raised[7] & raised[6]) ? 7'd63 : raised[6:0];
  assign positive = ~raised_less_by[old_links.weight][7];

  // subtract the charge, saturating at -64
  logic [8:0] lowered;
  logic [6:0] floored;

  assign lowered = {{2{old_flags.deficit[6]}}, old_flags.deficit} - {2'b00, modify_op.arg[6:0]};
  assign floored = (lowered[8] & ~(lowered[7] & lowered[6])) ? 7'h40 : lowered[6:0];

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

  logic [2:0]    engine_class;
  logic          lone;
  logic          blocked_before;

  assign engine_class = modify_op.arg[2:0];
  assign lone = modify_op.arg[5];
  assign blocked_before = old_flags.fence_blocked;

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
    update_new.set = 1'b0;
    update_new.class_id = old_flags.class_id;
    update_new.queue = modify_op.queue;

    case (modify_op.kind)

      // doorbell
      OP_RING: begin
        new_flags.work_pending = 1'b1;
        new_flags.class_id = modify_op.arg[2:0];
        new_flags.fence_pending = old_flags.fence_pending | modify_op.arg[3];
        new_flags.order_pending = old_flags.order_pending | modify_op.arg[4];
        write_flags = 1'b1;
        update_new.set = 1'b1;
        update_new.class_id = modify_op.arg[2:0];
        if ((~old_flags.work_pending & ~old_flags.in_flight) | (old_flags.class_id != modify_op.arg[2:0])) begin
          update_push = 1'b1;
        end
      end

      // engine visit
      OP_VISIT: begin
        visit_done = 1'b1;
        update_new.set = 1'b0;
        update_new.class_id = engine_class;
        if ((old_flags.class_id != engine_class) | old_flags.parked | (~old_flags.work_pending & ~old_flags.in_flight)) begin
          update_push = 1'b1;
        end else if (old_flags.in_flight) begin
          update_push = 1'b0;
        end else if (old_flags.fence_blocked) begin
          update_push = 1'b1;
        end else begin
          write_flags = 1'b1;
          new_flags.deficit = topped;
          granted = positive | (lone & (old_links.rate == 2'd0));
          budget = positive ? topped[5:0] : quantum_selected;
          if (granted) begin
            fence = old_flags.fence_pending;
            order = old_flags.order_pending;
            new_flags.in_flight = 1'b1;
            new_flags.work_pending = 1'b0;
            new_flags.fence_pending = 1'b0;
            new_flags.order_pending = 1'b0;
            new_flags.fence_blocked = old_flags.fence_pending;
          end else begin
            budget = '0;
          end
          if (old_links.rate != 2'd0) begin
            new_flags.parked = 1'b1;
            parked = 1'b1;
            update_push = 1'b1;
          end
        end
      end

      // completion charge
      OP_CHARGE: begin
        if (~old_flags.in_flight & ~old_flags.fence_blocked) begin
          stale_charge = 1'b1;
        end else begin
          write_flags = 1'b1;
          new_flags.deficit = floored;
          new_flags.in_flight = 1'b0;
          if (modify_op.arg[8]) begin
            new_flags.fence_blocked = 1'b0;
          end
          if (modify_op.arg[9]) begin
            new_flags.fence_pending = 1'b1;
            new_flags.fence_blocked = 1'b0;
          end
          if (modify_op.arg[10]) begin
            new_flags.order_pending = 1'b1;
          end
          if (!modify_op.arg[7]) begin
            new_flags.work_pending = 1'b1;
          end
          if (!new_flags.work_pending & !floored[6]) begin
            new_flags.deficit = '0;
          end
          update_new.set = 1'b1;
          if (blocked_before & ~new_flags.fence_blocked & new_flags.work_pending & ~old_flags.parked) begin
            update_push = 1'b1;
          end
        end
      end

      // release from the wheel
      OP_UNPARK: begin
        unpark_done = 1'b1;
        write_flags = 1'b1;
        new_flags.parked = 1'b0;
        update_new.set = 1'b1;
        if ((old_flags.work_pending | old_flags.in_flight) & ~old_flags.fence_blocked) begin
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
    end else begin
      commit_valid <= modify_valid;
      commit_write_flags <= modify_valid & write_flags;
      commit_write_links <= modify_valid & write_links;
      commit_visit <= modify_valid & visit_done;
      commit_unpark <= modify_valid & unpark_done;
      commit_read <= modify_valid & read_done;
      commit_stale <= modify_valid & stale_charge;
      commit_update_valid <= modify_valid & update_push;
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
  assign unpark_walker = commit_tag[1:0];
  assign unpark_next = commit_links.next;

  assign read_valid = commit_read;
  assign read_data = {commit_links, commit_flags};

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

endmodule
