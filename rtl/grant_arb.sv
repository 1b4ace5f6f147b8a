// Grant arbiter

module grant_arb
  import sqs_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [NUM_CLASSES-1:0]          result_valid,
  input  visit_result_t [NUM_CLASSES-1:0] result,
  output logic [NUM_CLASSES-1:0]          grant_pop,
  output logic                            grant_crowded,

  output logic                            gnt_valid,
  input  logic                            gnt_ready,
  output logic [31:0]                     gnt_data,
  output logic                            grant_moved
);

  localparam int DEPTH = GRANT_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // one waiting grant
  typedef struct packed {
    logic [11:0] queue_id;
    logic [5:0]  budget;
    logic        fence;
    logic        order;
  } grant_t;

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

  // grant FIFO of each class
  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  grant_t [NUM_CLASSES-1:0][DEPTH-1:0]      entry;
  logic [NUM_CLASSES-1:0][POINTER_BITS-1:0] head;
  logic [NUM_CLASSES-1:0][POINTER_BITS-1:0] tail;
  logic [NUM_CLASSES-1:0][COUNT_BITS-1:0]   count;
  logic [$clog2(NUM_CLASSES)-1:0]           last;

  // gate the arbiter clock
  logic arb_enable;
  logic arb_clk;

  assign arb_enable = ~rst_n | (|result_valid) | (|count) | gnt_valid | (|grant_pop) | grant_moved;

  sqs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (arb_enable),
    .test_enable (scan_en),
    .gated_clk   (arb_clk)
  );

  // Offer each class's oldest grant. An empty FIFO offers the grant arriving
  // in this cycle, which then bypasses the FIFO.
  logic [NUM_CLASSES-1:0] push;
  logic [NUM_CLASSES-1:0] offer;
  grant_t [NUM_CLASSES-1:0] incoming;
  grant_t [NUM_CLASSES-1:0] offered;

  always_comb begin
    for (int e = 0; e < NUM_CLASSES; e++) begin
      push[e] = result_valid[e] & result[e].granted;
      incoming[e].queue_id = result[e].queue;
      incoming[e].budget = result[e].budget;
      incoming[e].fence = result[e].fence;
      incoming[e].order = result[e].order;
      offer[e] = (count[e] != '0) | push[e];
      if (count[e] != '0) begin
        offered[e] = entry[e][head[e]];
      end else begin
        offered[e] = incoming[e];
      end
    end
  end

  // round robin after the last class served
  logic [NUM_CLASSES-1:0]         pick;
  logic                           pick_found;
  logic [$clog2(NUM_CLASSES)-1:0] pick_class;
  grant_t                         pick_grant;

  always_comb begin
    pick = NUM_CLASSES'(round_robin(8'(offer), 3'(last)));
    pick_found = |offer;
    pick_class = '0;
    pick_grant = '0;
    for (int e = 0; e < NUM_CLASSES; e++) begin
      pick_class = pick_class | ({$bits(pick_class){pick[e]}} & $bits(pick_class)'(e));
      pick_grant = pick_grant | ({$bits(grant_t){pick[e]}} & offered[e]);
    end
  end

  // gnt_ready acts in the same cycle, on the load, the pop and the pointer
  logic                   load;
  logic [NUM_CLASSES-1:0] taken;

  assign load = ~gnt_valid | gnt_ready;
  assign taken = pick & {NUM_CLASSES{load}};

  // output register
  always_ff @(posedge arb_clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
      last <= '0;
    end else if (load) begin
      gnt_valid <= pick_found;
      if (pick_found) begin
        last <= pick_class;
      end
    end
  end

  always_ff @(posedge arb_clk) begin
    if (load & pick_found) begin
      gnt_data <= {9'd0, pick_grant.order, pick_grant.fence, pick_grant.budget, 3'(pick_class), pick_grant.queue_id};
    end
  end

  // FIFO pointers
  logic [NUM_CLASSES-1:0] store;
  logic [NUM_CLASSES-1:0] remove;

  always_comb begin
    for (int e = 0; e < NUM_CLASSES; e++) begin
      store[e] = push[e] & ~(taken[e] & (count[e] == '0));
      remove[e] = taken[e] & (count[e] != '0);
    end
  end

  always_ff @(posedge arb_clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      for (int e = 0; e < NUM_CLASSES; e++) begin
        if (store[e]) begin
          tail[e] <= next_pointer(tail[e]);
        end
        if (remove[e]) begin
          head[e] <= next_pointer(head[e]);
        end
        count[e] <= count[e] + COUNT_BITS'(store[e]) - COUNT_BITS'(remove[e]);
      end
    end
  end

  always_ff @(posedge arb_clk) begin
    for (int e = 0; e < NUM_CLASSES; e++) begin
      if (store[e]) begin
        entry[e][tail[e]] <= incoming[e];
      end
    end
  end

  // Register the credit return and the grant count, so that gnt_ready
  // reaches no other unit in the cycle it arrives.
  always_ff @(posedge arb_clk) begin
    if (!rst_n) begin
      grant_pop <= '0;
      grant_moved <= 1'b0;
    end else begin
      grant_pop <= taken;
      grant_moved <= gnt_valid & gnt_ready;
    end
  end

  // Tell the engines when more than two classes have grants waiting, so that
  // each then fills only half its FIFO and a grant waits at most four rounds.
  logic [$clog2(NUM_CLASSES+1)-1:0] classes_waiting;

  always_comb begin
    classes_waiting = '0;
    for (int e = 0; e < NUM_CLASSES; e++) begin
      classes_waiting = classes_waiting + $bits(classes_waiting)'(count[e] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_crowded <= 1'b0;
    end else begin
      grant_crowded <= classes_waiting > $bits(classes_waiting)'(2);
    end
  end

  // The engines hold a grant credit for every entry.
  for (genvar e = 0; e < NUM_CLASSES; e++) begin : g_room_check
    fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
      !(store[e] && (count[e] == COUNT_BITS'(DEPTH)) && !remove[e]));
  end

endmodule
