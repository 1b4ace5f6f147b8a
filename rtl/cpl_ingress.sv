// Completion ingress

module cpl_ingress
  import sqs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_ready,

  input  logic                     cpl_valid,
  output logic                     cpl_ready,
  input  logic [31:0]              cpl_data,

  output logic [NUM_BANKS-1:0]     charge_valid,
  output bank_op_t [NUM_BANKS-1:0] charge_op,
  input  logic [NUM_BANKS-1:0]     charge_accept,
  output logic [NUM_BANKS-1:0]     fast_valid,
  input  logic [NUM_BANKS-1:0]     fast_accept,
  output logic [NUM_BANKS-1:0][$clog2(AGE_LIMIT + 1)-1:0] charge_next_age,

  output logic                     dropped,
  output logic                     overrun
);

  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_UNITS = 127;

  // completion fields
  typedef struct packed {
    logic        order_unreached;
    logic        fence_unreached;
    logic        fence_clear;
    logic        empty;
    logic [15:0] bytes;
    logic [11:0] send_queue;
  } completion_t;

  // charge as queued at a bank
  typedef struct packed {
    logic        order_unreached;
    logic        fence_unreached;
    logic        fence_clear;
    logic        empty;
    logic [6:0]  units;
    logic [11:0] send_queue;
  } charge_t;

  logic accept;

  assign accept = cpl_valid & cpl_ready;

  // check the held completion
  logic        held_valid;
  completion_t held;
  logic        held_bad;
  logic        held_good;
  logic [2:0]  held_bank;

  assign held_bad = held.empty & (held.fence_unreached | held.order_unreached);
  assign held_good = held_valid & ~held_bad;
  assign held_bank = bank_of(held.send_queue);

  // round the bytes up to units
  logic [10:0] units_wide;
  logic [6:0]  units;
  charge_t     held_charge;

  assign units_wide = {1'b0, held.bytes[15:6]} + 11'(|held.bytes[5:0]);
  assign units = (units_wide > 11'(MAX_UNITS)) ? 7'(MAX_UNITS) : units_wide[6:0];
  assign held_charge = '{order_unreached: held.order_unreached, fence_unreached: held.fence_unreached, fence_clear: held.fence_clear, empty: held.empty, units: units, send_queue: held.send_queue};

  // bank queues
  logic [NUM_BANKS-1:0][2:0]              queue_count;
  charge_t [NUM_BANKS-1:0][QUEUE_DEPTH-1:0] queue_entry;
  logic [NUM_BANKS-1:0]                   queue_room;
  logic [NUM_BANKS-1:0]                   push;
  logic [NUM_BANKS-1:0]                   pop;

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      queue_room[k] = queue_count[k] != 3'(QUEUE_DEPTH);
      push[k] = held_good & (held_bank == 3'(k)) & queue_room[k];
      fast_valid[k] = queue_count[k] != 3'd0;
      charge_valid[k] = fast_valid[k];
      pop[k] = fast_valid[k] & (charge_accept[k] | fast_accept[k]);
      charge_op[k].kind = OP_CHARGE;
      charge_op[k].queue = queue_entry[k][0].send_queue;
      charge_op[k].arg = {5'd0, queue_entry[k][0].order_unreached, queue_entry[k][0].fence_unreached, queue_entry[k][0].fence_clear, queue_entry[k][0].empty, queue_entry[k][0].units};
    end
  end

  // shift each bank queue toward its head
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      if (!rst_n) begin
        queue_count[k] <= '0;
      end else begin
        queue_count[k] <= queue_count[k] + 3'(push[k]) - 3'(pop[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (push[k] & (3'(slot) == queue_count[k] - 3'(pop[k]))) begin
          queue_entry[k][slot] <= held_charge;
        end else if (pop[k] & (slot < QUEUE_DEPTH - 1)) begin
          queue_entry[k][slot] <= queue_entry[k][(slot + 1) % QUEUE_DEPTH];
        end
      end
    end
  end

  // Count each queued charge's wait from the cycle it entered its bank's
  // queue. The crossbar keeps the count of the charge at the head, and takes
  // the count of the one behind it when the head leaves, so every charge is
  // aged by its own wait and not by the time it spent at the head. The count
  // handed over stops at 12, so that the grant table has four cycles to take
  // the new head before the crossbar puts it ahead of visits. A charge of the
  // same queue just passed to the pipeline holds the table off for three.
  localparam int AGE_BITS = $clog2(AGE_LIMIT + 1);
  localparam int HANDOVER_LIMIT = AGE_LIMIT - 4;

  logic [NUM_BANKS-1:0][QUEUE_DEPTH-1:1][AGE_BITS-1:0] queue_age;

  function automatic logic [AGE_BITS-1:0] older(input logic [AGE_BITS-1:0] age);
    return (age == AGE_BITS'(AGE_LIMIT)) ? age : age + AGE_BITS'(1);
  endfunction

  function automatic logic [AGE_BITS-1:0] handed_over(input logic [AGE_BITS-1:0] age);
    return (age >= AGE_BITS'(HANDOVER_LIMIT)) ? AGE_BITS'(HANDOVER_LIMIT) : age + AGE_BITS'(1);
  endfunction

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      charge_next_age[k] = (queue_count[k] > 3'd1) ? handed_over(queue_age[k][1]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      for (int slot = 1; slot < QUEUE_DEPTH; slot++) begin
        if (push[k] & (3'(slot) == queue_count[k] - 3'(pop[k]))) begin
          queue_age[k][slot] <= '0;
        end else if (pop[k] & (slot < QUEUE_DEPTH - 1)) begin
          queue_age[k][slot] <= older(queue_age[k][(slot < QUEUE_DEPTH - 1) ? slot + 1 : slot]);
        end else begin
          queue_age[k][slot] <= older(queue_age[k][slot]);
        end
      end
    end
  end

  // The held completion leaves when it is dropped or its bank queue has room.
  logic held_leaves;
  logic held_free;

  assign held_leaves = held_valid & (held_bad | queue_room[held_bank]);
  assign held_free = ~held_valid | held_leaves;

  assign dropped = held_valid & held_bad;
  assign overrun = held_good & held_leaves & (held.bytes > 16'(OVERRUN_BYTES));

  // skid buffer
  completion_t [1:0] skid;
  logic [1:0]        skid_count;
  logic              skid_pop;
  logic              skid_push;
  logic [1:0]        skid_next;

  assign skid_pop = held_free & (skid_count != 2'd0);
  assign skid_push = accept & ((skid_count != 2'd0) | ~held_free);
  assign skid_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push & (skid_count - 2'(skid_pop) == 2'd0)) begin
      skid[0] <= cpl_data;
    end else if (skid_pop) begin
      skid[0] <= skid[1];
    end
    if (skid_push & (skid_count - 2'(skid_pop) == 2'd1)) begin
      skid[1] <= cpl_data;
    end
  end

  // ready for one more completion while the skid has room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= core_ready & (skid_next != 2'd2);
    end
  end

  // load the ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_free) begin
      held_valid <= skid_pop | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      held <= skid[0];
    end else if (held_free & accept) begin
      held <= cpl_data;
    end
  end

  // A charge leaves by one path only.
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_path_check
    one_path : assert property (@(posedge clk) disable iff (!rst_n)
      !(charge_accept[k] && fast_accept[k]));
  end

endmodule
