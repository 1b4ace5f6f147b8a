// Doorbell ingress

module db_ingress
  import sqs_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_ready,

  input  logic                     db_valid,
  output logic                     db_ready,
  input  logic [31:0]              db_data,

  output logic                     early_valid,
  output logic [2:0]               early_class,
  output logic [11:0]              early_queue,

  output logic [NUM_BANKS-1:0]     ring_valid,
  output bank_op_t [NUM_BANKS-1:0] ring_op,
  input  logic [NUM_BANKS-1:0]     ring_accept,

  output logic                     dropped
);

  localparam int QUEUE_DEPTH = 4;

  // doorbell as held inside the unit
  typedef struct packed {
    logic        reserved;
    logic        order;
    logic        fence;
    logic [2:0]  class_id;
    logic [11:0] send_queue;
  } doorbell_t;

  // ring operation as queued at a bank
  typedef struct packed {
    logic        order;
    logic        fence;
    logic [2:0]  class_id;
    logic [11:0] send_queue;
  } ring_t;

  function automatic bank_op_t ring_to_op(input ring_t ring);
    bank_op_t op;
    op.kind = OP_RING;
    op.queue = ring.send_queue;
    op.arg = {11'd0, ring.order, ring.fence, ring.class_id};
    return op;
  endfunction

  // capture the link word
  doorbell_t incoming;
  logic      accept;

  assign incoming.reserved = |db_data[31:17];
  assign incoming.order = db_data[16];
  assign incoming.fence = db_data[15];
  assign incoming.class_id = db_data[14:12];
  assign incoming.send_queue = db_data[11:0];
  assign accept = db_valid & db_ready;

  // check the held doorbell
  logic        held_valid;
  logic        held_fresh;
  doorbell_t   held;
  logic        held_bad;
  logic        held_good;
  logic [2:0]  held_bank;
  ring_t       held_ring;

  assign held_bad = held.reserved | ({1'b0, held.class_id} >= 4'(NUM_CLASSES));
  assign held_good = held_valid & ~held_bad;
  assign held_bank = bank_of(held.send_queue);
  assign held_ring = '{order: held.order, fence: held.fence, class_id: held.class_id, send_queue: held.send_queue};

  assign dropped = held_valid & held_bad;
  assign early_valid = held_good & held_fresh;
  assign early_class = held.class_id;
  assign early_queue = held.send_queue;

  // bank queues
  logic [NUM_BANKS-1:0][2:0]                        queue_count;
  ring_t [NUM_BANKS-1:0][QUEUE_DEPTH-1:0]           queue_entry;
  logic [NUM_BANKS-1:0]                             queue_room;
  logic [NUM_BANKS-1:0]                             held_here;
  logic [NUM_BANKS-1:0]                             bypass;
  logic [NUM_BANKS-1:0]                             push;
  logic [NUM_BANKS-1:0]                             pop;

  // An empty queue passes the held doorbell straight to its bank, so the
  // ring request leaves in the cycle after the handshake.
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      queue_room[k] = queue_count[k] != 3'(QUEUE_DEPTH);
      held_here[k] = held_good & (held_bank == 3'(k));
      bypass[k] = held_here[k] & (queue_count[k] == 3'd0);
      ring_valid[k] = (queue_count[k] != 3'd0) | bypass[k];
      if (queue_count[k] != 3'd0) begin
        ring_op[k] = ring_to_op(queue_entry[k][0]);
      end else begin
        ring_op[k] = ring_to_op(held_ring);
      end
      pop[k] = (queue_count[k] != 3'd0) & ring_accept[k];
      push[k] = held_here[k] & queue_room[k] & ~(bypass[k] & ring_accept[k]);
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
          queue_entry[k][slot] <= held_ring;
        end else if (pop[k] & (slot < QUEUE_DEPTH - 1)) begin
          queue_entry[k][slot] <= queue_entry[k][(slot + 1) % QUEUE_DEPTH];
        end
      end
    end
  end

  // The held doorbell leaves when it is dropped or its bank queue has room.
  logic held_leaves;
  logic held_free;

  assign held_leaves = held_valid & (held_bad | queue_room[held_bank]);
  assign held_free = ~held_valid | held_leaves;

  // skid buffer
  doorbell_t [1:0] skid;
  logic [1:0]      skid_count;
  logic            skid_pop;
  logic            skid_push;
  logic [1:0]      skid_next;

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
      skid[0] <= incoming;
    end else if (skid_pop) begin
      skid[0] <= skid[1];
    end
    if (skid_push & (skid_count - 2'(skid_pop) == 2'd1)) begin
      skid[1] <= incoming;
    end
  end

  // ready for one more doorbell while the skid has room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= core_ready & (skid_next != 2'd2);
    end
  end

  // load the ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_fresh <= 1'b0;
    end else if (held_free) begin
      held_valid <= skid_pop | accept;
      held_fresh <= 1'b1;
    end else begin
      held_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      held <= skid[0];
    end else if (held_free & accept) begin
      held <= incoming;
    end
  end

endmodule
