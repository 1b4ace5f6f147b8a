// Bank crossbar

module bank_xbar
  import sqs_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [NUM_CLASSES-1:0]          visit_valid,
  input  logic [NUM_CLASSES-1:0][11:0]    visit_queue,
  input  logic [NUM_CLASSES-1:0]          visit_lone,
  input  logic [NUM_CLASSES-1:0]          visit_release,
  input  logic [NUM_CLASSES-1:0][2:0]     visit_bank,
  output logic [NUM_CLASSES-1:0]          visit_accept,
  output logic [NUM_BANKS-1:0]            visit_open,

  input  logic [NUM_BANKS-1:0]            ring_valid,
  input  bank_op_t [NUM_BANKS-1:0]        ring_op,
  output logic [NUM_BANKS-1:0]            ring_accept,

  input  logic [NUM_BANKS-1:0]            charge_valid,
  input  bank_op_t [NUM_BANKS-1:0]        charge_op,
  output logic [NUM_BANKS-1:0]            charge_accept,
  input  logic [NUM_BANKS-1:0]            charge_fast,
  input  logic [NUM_BANKS-1:0][$clog2(AGE_LIMIT + 1)-1:0] charge_next_age,

  input  logic [NUM_BANKS-1:0]            wheel_valid,
  input  bank_op_t [NUM_BANKS-1:0]        wheel_op,
  output logic [NUM_BANKS-1:0]            wheel_accept,

  input  logic                            apb_op_valid,
  input  bank_op_t                        apb_op,
  output logic                            apb_op_accept,

  output logic [NUM_BANKS-1:0]            bank_op_valid,
  output bank_op_t [NUM_BANKS-1:0]        bank_op,
  input  logic [NUM_BANKS-1:0]            bank_op_ready,

  input  logic [NUM_BANKS-1:0]            bank_result_valid,
  input  logic [NUM_BANKS-1:0][2:0]       bank_result_class,
  input  visit_result_t [NUM_BANKS-1:0]   bank_result,
  input  logic [NUM_BANKS-1:0]            bank_unpark_valid,
  input  logic [NUM_BANKS-1:0][2:0]       bank_unpark_walker,
  input  logic [NUM_BANKS-1:0][11:0]      bank_unpark_next,
  input  logic [NUM_BANKS-1:0]            bank_read_valid,
  input  logic [NUM_BANKS-1:0][31:0]      bank_read_data,

  output logic [NUM_CLASSES-1:0]          result_valid,
  output visit_result_t [NUM_CLASSES-1:0] result,
  output logic [CURSORS-1:0]              walker_valid,
  output logic [CURSORS-1:0][11:0]        walker_next,
  output logic                            apb_result_valid,
  output logic [31:0]                     apb_result_data
);

  // Sources other than the engines, in this order at every bank.
  localparam int SOURCES = 4;
  localparam int SOURCE_RING = 0;
  localparam int SOURCE_CHARGE = 1;
  localparam int SOURCE_WHEEL = 2;
  localparam int SOURCE_APB = 3;
  localparam int AGE_BITS = $clog2(AGE_LIMIT + 1);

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

  // position of a one-hot bit
  function automatic logic [2:0] index_of(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{onehot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // engine visits as bank operations, with the bank that the engine found
  bank_op_t [NUM_CLASSES-1:0] visit_op;

  always_comb begin
    for (int e = 0; e < NUM_CLASSES; e++) begin
      visit_op[e].kind = OP_VISIT;
      visit_op[e].queue = visit_queue[e];
      visit_op[e].arg = {9'd0, visit_release[e], visit_lone[e], 2'd0, 3'(e)};
    end
  end

  // register file operation goes to its own bank
  logic [2:0] apb_bank;

  assign apb_bank = bank_of(apb_op.queue);

  // arbitration state of each bank
  logic [NUM_BANKS-1:0][2:0]                     visit_last;
  logic [NUM_BANKS-1:0][2:0]                     source_last;
  logic [NUM_BANKS-1:0][SOURCES-1:0][AGE_BITS-1:0] source_age;

  // winners at each bank
  logic [NUM_BANKS-1:0][SOURCES-1:0]     source_request;
  logic [NUM_BANKS-1:0][SOURCES-1:0]     source_aged;
  logic [NUM_BANKS-1:0][SOURCES-1:0]     source_pick;
  logic [NUM_BANKS-1:0][NUM_CLASSES-1:0] visit_request;
  logic [NUM_BANKS-1:0][NUM_CLASSES-1:0] visit_pick;
  logic [NUM_BANKS-1:0]                  visit_wins;

  // Gather the other sources' requests. The engines offer only visits to
  // banks open to them, so the opening depends on these alone.
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      source_request[k][SOURCE_RING] = ring_valid[k];
      source_request[k][SOURCE_CHARGE] = charge_valid[k];
      source_request[k][SOURCE_WHEEL] = wheel_valid[k];
      source_request[k][SOURCE_APB] = apb_op_valid & (apb_bank == 3'(k));
      for (int s = 0; s < SOURCES; s++) begin
        source_aged[k][s] = source_request[k][s] & (source_age[k][s] == AGE_BITS'(AGE_LIMIT));
      end
      visit_open[k] = bank_op_ready[k] & ~|source_aged[k] & ~source_request[k][SOURCE_WHEEL]
                    & ~source_request[k][SOURCE_RING];
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin

      // gather visits
      for (int e = 0; e < NUM_CLASSES; e++) begin
        visit_request[k][e] = visit_valid[e] & (visit_bank[e] == 3'(k));
      end

      // Aged sources first, then the wheel, then visits, then the rest. The
      // wheel goes ahead of visits because each unpark waits on the one before
      // it, so any wait at a bank stretches the whole walk of a slot.
      visit_wins[k] = 1'b0;
      visit_pick[k] = '0;
      source_pick[k] = '0;
      if (bank_op_ready[k]) begin
        if (|source_aged[k]) begin
          source_pick[k] = SOURCES'(round_robin(8'(source_aged[k]), source_last[k]));
        end else if (source_request[k][SOURCE_WHEEL]) begin
          source_pick[k][SOURCE_WHEEL] = 1'b1;
        end else if (|visit_request[k]) begin
          visit_wins[k] = 1'b1;
          visit_pick[k] = NUM_CLASSES'(round_robin(8'(visit_request[k]), visit_last[k]));
        end else begin
          source_pick[k] = SOURCES'(round_robin(8'(source_request[k]), source_last[k]));
        end
      end
    end
  end

  // drive the chosen operation to each bank
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_op_valid[k] = (|source_pick[k]) | (|visit_pick[k]);
      bank_op[k] = '0;
      for (int e = 0; e < NUM_CLASSES; e++) begin
        bank_op[k] = bank_op[k] | ({$bits(bank_op_t){visit_pick[k][e]}} & visit_op[e]);
      end
      bank_op[k] = bank_op[k] | ({$bits(bank_op_t){source_pick[k][SOURCE_RING]}} & ring_op[k]);
      bank_op[k] = bank_op[k] | ({$bits(bank_op_t){source_pick[k][SOURCE_CHARGE]}} & charge_op[k]);
      bank_op[k] = bank_op[k] | ({$bits(bank_op_t){source_pick[k][SOURCE_WHEEL]}} & wheel_op[k]);
      bank_op[k] = bank_op[k] | ({$bits(bank_op_t){source_pick[k][SOURCE_APB]}} & apb_op);
    end
  end

  // accept the sources taken
  always_comb begin
    visit_accept = '0;
    apb_op_accept = 1'b0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      visit_accept = visit_accept | visit_pick[k];
      ring_accept[k] = source_pick[k][SOURCE_RING];
      charge_accept[k] = source_pick[k][SOURCE_CHARGE];
      wheel_accept[k] = source_pick[k][SOURCE_WHEEL];
      apb_op_accept = apb_op_accept | source_pick[k][SOURCE_APB];
    end
  end

  // advance the round-robin pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_last <= '0;
      source_last <= '0;
    end else begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (visit_wins[k]) begin
          visit_last[k] <= index_of(8'(visit_pick[k]));
        end
        if (|source_pick[k]) begin
          source_last[k] <= index_of(8'(source_pick[k]));
        end
      end
    end
  end

  // Count the cycles each source has waited. The charge source counts the
  // wait of the charge at the head of its bank's queue since it entered the
  // queue, so when a charge leaves, by the crossbar or straight to its bank's
  // grant table, the count of the charge behind it takes over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_age <= '0;
    end else begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        for (int s = 0; s < SOURCES; s++) begin
          if ((s == SOURCE_CHARGE) & (source_pick[k][s] | charge_fast[k])) begin
            source_age[k][s] <= charge_next_age[k];
          end else if (!source_request[k][s] | source_pick[k][s]) begin
            source_age[k][s] <= '0;
          end else if (!source_aged[k][s]) begin
            source_age[k][s] <= source_age[k][s] + AGE_BITS'(1);
          end
        end
      end
    end
  end

  // visit results to their class
  logic [NUM_CLASSES-1:0][NUM_BANKS-1:0] class_hit;

  always_comb begin
    result_valid = '0;
    result = '0;
    for (int e = 0; e < NUM_CLASSES; e++) begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        class_hit[e][k] = bank_result_valid[k] & (bank_result_class[k] == 3'(e));
        result_valid[e] = result_valid[e] | class_hit[e][k];
        result[e] = result[e] | ({$bits(visit_result_t){class_hit[e][k]}} & bank_result[k]);
      end
    end
  end

  // An engine has at most one visit taken a cycle and every bank pipeline has
  // the same length, so two banks never return one class in the same cycle.
  for (genvar e = 0; e < NUM_CLASSES; e++) begin : g_class_check
    class_once : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(class_hit[e]));
  end

  // unpark results to their walker's cursor
  logic [CURSORS-1:0][NUM_BANKS-1:0] walker_hit;

  always_comb begin
    walker_valid = '0;
    walker_next = '0;
    for (int w = 0; w < CURSORS; w++) begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        walker_hit[w][k] = bank_unpark_valid[k] & (bank_unpark_walker[k] == 3'(w));
        walker_valid[w] = walker_valid[w] | walker_hit[w][k];
        walker_next[w] = walker_next[w] | ({12{walker_hit[w][k]}} & bank_unpark_next[k]);
      end
    end
  end

  // register file results
  always_comb begin
    apb_result_valid = |bank_read_valid;
    apb_result_data = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      apb_result_data = apb_result_data | ({32{bank_read_valid[k]}} & bank_read_data[k]);
    end
  end

endmodule
