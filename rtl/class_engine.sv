// Class engine

module class_engine
  import sqs_pkg::*;
#(
  // The class is implied by the engine's crossbar port.
  /* verilator lint_off UNUSEDPARAM */
  parameter int CLASS_ID = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          core_ready,

  input  logic [63:0]   summary,
  input  logic          read_slot,
  output logic          read_valid,
  output logic [5:0]    read_word,
  input  logic          read_accept,
  input  logic          data_valid,
  input  logic [63:0]   data,
  output logic          clear_valid,
  output logic [5:0]    clear_word,

  output logic          visit_valid,
  output logic [11:0]   visit_queue,
  output logic          visit_lone,
  output logic          visit_release,
  output logic [2:0]    visit_bank,
  input  logic          visit_accept,
  input  logic [NUM_BANKS-1:0] visit_open,

  input  logic          release_push,
  input  logic [11:0]   release_queue,
  output logic          release_room,

  // Only the granted and parked flags of a result matter here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          result_valid,
  input  visit_result_t result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          grant_pop,
  input  logic          grant_crowded,
  input  logic [1:0]    park_pop
);

  // bits at and after the lowest set bit
  function automatic logic [63:0] reach_from_lowest(input logic [63:0] bits);
    logic [63:0] reach;
    reach = bits;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      reach = reach | (reach << shift);
    end
    return reach;
  endfunction

  // position of the lowest set bit, as a tree of muxes
  function automatic logic [5:0] lowest_index(input logic [63:0] bits);
    logic [63:0]      any;
    logic [63:0][5:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        if (any[2 * node]) begin
          index[node] = index[2 * node];
        end else begin
          index[node] = index[2 * node + 1] | 6'(1 << level);
        end
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // two or more bits set, as a tree
  function automatic logic several_set(input logic [63:0] bits);
    logic [63:0] any;
    logic [63:0] several;
    any = bits;
    several = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        several[node] = several[2 * node] | several[2 * node + 1] | (any[2 * node] & any[2 * node + 1]);
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return several[0];
  endfunction

  // Pointer state. word_above holds bit i when word i is at or after the
  // word last read, bit_above the same for bits within that word. word_done
  // moves the pointer on to the next word, which keeps the late leaf search
  // off the 128 pointer flops.
  logic [63:0] word_above;
  logic [63:0] bit_above;
  logic        word_done;
  logic [$clog2(GRANT_CREDITS+1)-1:0] grant_credit;
  logic [$clog2(PARK_CREDITS+1)-1:0]  park_credit;

  // read in flight
  logic [5:0]  fetch_word;
  logic [2:0]  fetch_bank;
  logic [63:0] fetch_mask;

  // Visits found and not yet taken by the crossbar. The oldest whose bank
  // takes visits in this cycle is offered, so one busy bank does not hold
  // the others up. Visits to one bank keep their order.
  localparam int VISIT_DEPTH = 3;

  typedef struct packed {
    logic [11:0] queue;
    logic [2:0]  bank;
    logic        lone;
    logic        from_release;
  } visit_t;

  visit_t [VISIT_DEPTH-1:0] visit_entry;
  logic [1:0]               visit_count;

  // release queue, and the entry taken in the read slot
  logic [RELEASE_DEPTH-1:0][11:0]      release_entry;
  logic [$clog2(RELEASE_DEPTH)-1:0]    release_head;
  logic [$clog2(RELEASE_DEPTH)-1:0]    release_tail;
  logic [$clog2(RELEASE_DEPTH+1)-1:0]  release_count;
  logic                                release_pending;
  logic [11:0]                         release_taken;

  // gate the engine clock
  logic summary_any;
  logic engine_enable;
  logic engine_clk;

  assign summary_any = |summary;
  assign engine_enable = ~rst_n | summary_any | data_valid | visit_valid | clear_valid | result_valid | grant_pop | (|park_pop)
                       | release_push | (release_count != '0) | release_pending;

  sqs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // search summary from the pointer
  logic [63:0] word_start;
  logic [63:0] summary_after;
  logic [63:0] word_current;
  logic        same_word;
  logic        find_now;
  logic        credits_ok;
  logic        visit_room;

  assign word_start = word_done ? {word_above[62:0], 1'b0} : word_above;
  assign summary_after = summary & word_start;
  assign word_current = word_above & ~{word_above[62:0], 1'b0};
  assign same_word = ~word_done & |(summary & word_current);

  // A read or take finds its queue in the next cycle, after any find of this
  // cycle has taken its credits and its place in the visit queue.
  assign find_now = data_valid | release_pending;
  localparam int CROWDED_HELD = GRANT_CREDITS / 2;

  logic [$clog2(GRANT_CREDITS+1)-1:0] grant_held;

  assign grant_held = $bits(grant_credit)'(find_now) + (grant_crowded ? $bits(grant_credit)'(CROWDED_HELD) : '0);
  assign credits_ok = (grant_credit > grant_held) & (park_credit > $bits(park_credit)'(find_now));
  assign visit_room = (2'(visit_count) + 2'(find_now)) < 2'(VISIT_DEPTH);

  always_comb begin
    if (|summary_after) begin
      read_word = lowest_index(summary_after);
    end else begin
      read_word = lowest_index(summary);
    end
  end

  // Give the read slot to the leaf search and every other cycle to the
  // release queue, which also takes the read slot when the summary is empty.
  // After four read slots lost for want of credits, no take goes until the
  // leaf search has read, so that takes can't hold every credit while queues
  // whose release found the release queue full wait in the leaf.
  localparam int LEAF_PATIENCE = 4;

  logic                               release_take;
  logic                               leaf_owed;
  logic [$clog2(LEAF_PATIENCE+1)-1:0] leaf_denied;

  assign release_take = core_ready & (release_count != '0) & credits_ok & visit_room & ~(read_slot & summary_any)
                      & ~(leaf_owed & summary_any);
  assign read_valid = core_ready & summary_any & credits_ok & visit_room;

  // count the read slots lost while the summary shows work
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      leaf_denied <= '0;
    end else if (~summary_any | read_accept) begin
      leaf_denied <= '0;
    end else if (read_slot & core_ready & ~credits_ok & ~leaf_owed) begin
      leaf_denied <= leaf_denied + 1'b1;
    end
  end

  assign leaf_owed = leaf_denied == $bits(leaf_denied)'(LEAF_PATIENCE);

  // remember the word being read
  always_ff @(posedge engine_clk) begin
    if (read_accept) begin
      fetch_word <= read_word;
      fetch_bank <= read_word[5:3] ^ read_word[2:0];
      if (same_word) begin
        fetch_mask <= bit_above;
      end else begin
        fetch_mask <= '1;
      end
    end
  end

  // search leaf word from the bit pointer
  logic [63:0] masked;
  logic [63:0] beyond;
  logic        found;
  logic        more;
  logic [5:0]  found_bit;
  logic        word_zero;
  logic        word_lone;
  logic        summary_lone;

  assign masked = data & fetch_mask;
  assign beyond = reach_from_lowest(masked) << 1;
  assign found = |masked;
  assign more = several_set(masked);
  assign found_bit = lowest_index(masked);
  assign word_zero = ~|data;
  assign word_lone = ~more & ~|(data & ~fetch_mask);
  assign summary_lone = summary_any & ~several_set(summary);

  // queue found by the leaf search or taken from the release queue
  logic [11:0] found_queue;
  logic [2:0]  found_bank;
  logic        found_lone;

  assign found_queue = release_pending ? release_taken : {fetch_word, found_bit};
  assign found_bank = release_pending ? bank_of(release_taken) : fetch_bank ^ found_bit[5:3] ^ found_bit[2:0];
  assign found_lone = ~release_pending & summary_lone & word_lone & (release_count == '0);

  // move the pointers
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      word_above <= '1;
      bit_above <= '1;
      word_done <= 1'b0;
    end else if (data_valid) begin
      word_above <= {64{1'b1}} << fetch_word;
      bit_above <= beyond;
      word_done <= ~more;
    end
  end

  // visit queue
  logic   visit_pop;
  visit_t found_visit;
  logic   found_new;

  assign found_new = (data_valid & found) | release_pending;
  assign found_visit = '{queue: found_queue, bank: found_bank, lone: found_lone, from_release: release_pending};
  assign visit_valid = visit_count != '0;
  assign visit_pop = visit_valid & visit_accept;

  // pick the oldest entry whose bank is open, else the oldest
  logic [VISIT_DEPTH-1:0] entry_open;
  logic [1:0]             offer;

  always_comb begin
    for (int i = 0; i < VISIT_DEPTH; i++) begin
      entry_open[i] = (2'(i) < visit_count) & visit_open[visit_entry[i].bank];
    end
    offer = 2'd0;
    for (int i = VISIT_DEPTH - 1; i > 0; i--) begin
      if (entry_open[i] & ~|(entry_open & VISIT_DEPTH'((1 << i) - 1))) begin
        offer = 2'(i);
      end
    end
  end

  assign visit_queue = visit_entry[offer].queue;
  assign visit_bank = visit_entry[offer].bank;
  assign visit_lone = visit_entry[offer].lone;
  assign visit_release = visit_entry[offer].from_release;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      visit_count <= '0;
    end else begin
      visit_count <= visit_count + 2'(found_new) - 2'(visit_pop);
    end
  end

  // close the gap behind the entry taken, and append the find
  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < VISIT_DEPTH; i++) begin
      if (visit_pop & (i < VISIT_DEPTH - 1) & (2'(i) >= offer)) begin
        visit_entry[i] <= visit_entry[(i + 1) % VISIT_DEPTH];
      end
      if (found_new & (2'(i) == visit_count - 2'(visit_pop))) begin
        visit_entry[i] <= found_visit;
      end
    end
  end

  // release queue
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      release_head <= '0;
      release_tail <= '0;
      release_count <= '0;
      release_pending <= 1'b0;
    end else begin
      if (release_push) begin
        release_tail <= release_tail + 1'b1;
      end
      if (release_take) begin
        release_head <= release_head + 1'b1;
      end
      release_count <= release_count + $bits(release_count)'(release_push) - $bits(release_count)'(release_take);
      release_pending <= release_take;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (release_push) begin
      release_entry[release_tail] <= release_queue;
    end
    if (release_take) begin
      release_taken <= release_entry[release_head];
    end
  end

  assign release_room = release_count != $bits(release_count)'(RELEASE_DEPTH);

  // ask to clear an empty word
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= data_valid & word_zero;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (data_valid) begin
      clear_word <= fetch_word;
    end
  end

  // Count credits. Both are taken when a queue is found rather than when
  // its visit is accepted, so the read check needs no look at the crossbar.
  logic grant_return;
  logic park_return;

  assign grant_return = result_valid & ~result.granted;
  assign park_return = result_valid & ~result.parked;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      grant_credit <= $bits(grant_credit)'(GRANT_CREDITS);
      park_credit <= $bits(park_credit)'(PARK_CREDITS);
    end else begin
      grant_credit <= grant_credit - $bits(grant_credit)'(found_new) + $bits(grant_credit)'(grant_return) + $bits(grant_credit)'(grant_pop);
      park_credit <= park_credit - $bits(park_credit)'(found_new) + $bits(park_credit)'(park_return) + $bits(park_credit)'(park_pop);
    end
  end

  // A credit above its count means a result or pop for a visit never taken.
  credit_bound : assert property (@(posedge clk) disable iff (!rst_n)
    (grant_credit <= $bits(grant_credit)'(GRANT_CREDITS)) && (park_credit <= $bits(park_credit)'(PARK_CREDITS)));

  // A find with the visit queue full would lose a queue.
  visit_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(found_new && !visit_pop && (visit_count == 2'(VISIT_DEPTH))));

  // The ready map pushes a release only with room, and one slot serves
  // either the leaf read or the release queue.
  release_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(release_push && !release_room));

  one_source : assert property (@(posedge clk) disable iff (!rst_n)
    !(data_valid && release_pending) && !(read_accept && release_take));

endmodule
