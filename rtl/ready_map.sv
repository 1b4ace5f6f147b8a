// Ready map leaf

module ready_map
  import sqs_pkg::*;
#(
  parameter int LEAF = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          init_busy,
  input  logic [6:0]                    init_addr,

  input  logic [NUM_BANKS-1:0]          update_valid,
  input  ready_update_t [NUM_BANKS-1:0] update,
  output logic [NUM_BANKS-1:0]          update_pop,

  input  logic                          early_valid,
  input  logic [2:0]                    early_class,
  input  logic [11:0]                   early_queue,

  output logic [1:0]                    read_slot,
  input  logic [1:0]                    read_valid,
  input  logic [1:0][5:0]               read_word,
  output logic [1:0]                    read_accept,
  output logic [1:0]                    data_valid,
  output logic [1:0][63:0]              data,
  input  logic [1:0]                    clear_valid,
  input  logic [1:0][5:0]               clear_word,
  output logic [1:0][63:0]              summary,

  input  logic [1:0]                    release_room,
  output logic [1:0]                    release_push,
  output logic [11:0]                   release_queue
);

  localparam logic [1:0] LEAF_INDEX = 2'(LEAF);

  // first bit at or after the round-robin pointer, else the first bit
  function automatic logic [NUM_BANKS-1:0] round_robin(input logic [NUM_BANKS-1:0] wants, input logic [NUM_BANKS-1:0] above);
    logic [NUM_BANKS-1:0] candidates;
    logic [NUM_BANKS-1:0] reach;
    candidates = (|(wants & above)) ? (wants & above) : wants;
    reach = candidates;
    for (int shift = 1; shift < NUM_BANKS; shift = shift * 2) begin
      reach = reach | (reach << shift);
    end
    return reach & ~{reach[NUM_BANKS-2:0], 1'b0};
  endfunction

  // bits above a one-hot bit
  function automatic logic [NUM_BANKS-1:0] above_of(input logic [NUM_BANKS-1:0] onehot);
    logic [NUM_BANKS-1:0] reach;
    reach = onehot;
    for (int shift = 1; shift < NUM_BANKS; shift = shift * 2) begin
      reach = reach | (reach << shift);
    end
    return {reach[NUM_BANKS-2:0], 1'b0};
  endfunction

  // Sort the bank updates for this leaf. A release whose class has room in
  // its release queue goes there, and every other update writes the leaf.
  logic [NUM_BANKS-1:0] bank_wants;
  logic [NUM_BANKS-1:0] release_wants;
  logic                 bank_any;
  logic                 write_any;
  logic                 release_any;

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_wants[k] = update_valid[k] & (update[k].class_id[2:1] == LEAF_INDEX);
      release_wants[k] = bank_wants[k] & update[k].released & release_room[update[k].class_id[0]];
    end
  end

  assign bank_any = |bank_wants;
  assign write_any = |(bank_wants & ~release_wants);
  assign release_any = |release_wants;

  // pick a bank for each by round robin
  logic [NUM_BANKS-1:0] priority_above;
  logic [NUM_BANKS-1:0] release_above;
  logic [NUM_BANKS-1:0] winner;
  logic [NUM_BANKS-1:0] release_winner;
  ready_update_t        chosen;
  ready_update_t        release_chosen;

  assign winner = round_robin(bank_wants & ~release_wants, priority_above);
  assign release_winner = round_robin(release_wants, release_above);

  always_comb begin
    chosen = '0;
    release_chosen = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      chosen = chosen | ({$bits(ready_update_t){winner[k]}} & update[k]);
      release_chosen = release_chosen | ({$bits(ready_update_t){release_winner[k]}} & update[k]);
    end
  end

  assign update_pop = init_busy ? '0 : (winner | release_winner);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_above <= '0;
      release_above <= '0;
    end else begin
      if (write_any & ~init_busy) begin
        priority_above <= above_of(winner);
      end
      if (release_any & ~init_busy) begin
        release_above <= above_of(release_winner);
      end
    end
  end

  // hand the release to its class's engine
  assign release_push[0] = ~init_busy & release_any & ~release_chosen.class_id[0];
  assign release_push[1] = ~init_busy & release_any & release_chosen.class_id[0];
  assign release_queue = release_chosen.queue;

  // Drop the early write while a bank update for this leaf waits. The ring
  // operation writes the bit again in bank order, so only latency is lost.
  logic early_take;

  assign early_take = early_valid & (early_class[2:1] == LEAF_INDEX) & ~bank_any;

  // register the write
  logic       write_valid;
  logic       write_set;
  logic       write_half;
  logic [5:0] write_word;
  logic [5:0] write_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= ~init_busy & (write_any | early_take);
    end
  end

  always_ff @(posedge clk) begin
    if (write_any) begin
      write_set <= chosen.set;
      write_half <= chosen.class_id[0];
      write_word <= chosen.queue[11:6];
      write_bit <= chosen.queue[5:0];
    end else begin
      write_set <= 1'b1;
      write_half <= early_class[0];
      write_word <= early_queue[11:6];
      write_bit <= early_queue[5:0];
    end
  end

  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic        write_sets;

  assign write_mask = 64'd1 << write_bit;
  assign write_data = {64{write_set}};
  assign write_sets = write_valid & write_set;

  // alternate read slots
  logic       parity;
  logic       read_en;
  logic [6:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  assign read_slot[0] = ~init_busy & ~parity;
  assign read_slot[1] = ~init_busy & parity;
  assign read_accept = read_slot & read_valid;
  assign read_en = |read_accept;
  assign read_addr = parity ? {1'b1, read_word[1]} : {1'b0, read_word[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= read_accept;
    end
  end

  // leaf memory
  logic [63:0] leaf_data;

  sqs_sram_128x64 u_leaf_ram (
    .clk        (clk),
    .init_busy  (init_busy),
    .init_addr  (init_addr),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (leaf_data),
    .write_en   (write_valid),
    .write_addr ({write_half, write_word}),
    .write_data (write_data),
    .write_mask (write_mask)
  );

  // Forward a write that lands at the read edge, since the memory then
  // returns the old word.
  logic        forward_hit;
  logic        forward_set;
  logic [5:0]  forward_bit;
  logic [63:0] forward_mask;
  logic [63:0] forwarded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_hit <= 1'b0;
    end else begin
      forward_hit <= read_en & write_valid & (read_addr == {write_half, write_word});
    end
  end

  always_ff @(posedge clk) begin
    forward_set <= write_set;
    forward_bit <= write_bit;
  end

  assign forward_mask = {64{forward_hit}} & (64'd1 << forward_bit);
  assign forwarded = (leaf_data & ~forward_mask) | ({64{forward_set}} & forward_mask);
  assign data[0] = forwarded;
  assign data[1] = forwarded;

  // Track set writes to the word each class read last. A clear then holds
  // only if no set of that word landed at or after the edge of the read.
  logic [1:0][5:0] track_word;
  logic [1:0]      track_dirty;
  logic [1:0]      set_at_read;
  logic [1:0]      set_at_track;
  logic [1:0]      set_at_clear;
  logic [1:0]      clear_holds;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      set_at_read[j] = write_sets & (write_half == j[0]) & (write_word == read_word[j]);
      set_at_track[j] = write_sets & (write_half == j[0]) & (write_word == track_word[j]);
      set_at_clear[j] = write_sets & (write_half == j[0]) & (write_word == clear_word[j]);
      clear_holds[j] = clear_valid[j] & (clear_word[j] == track_word[j]) & ~track_dirty[j] & ~set_at_clear[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (!rst_n) begin
        track_dirty[j] <= 1'b1;
      end else if (read_accept[j]) begin
        track_word[j] <= read_word[j];
        track_dirty[j] <= set_at_read[j];
      end else begin
        track_dirty[j] <= track_dirty[j] | set_at_track[j];
      end
    end
  end

  // gate the summary clock
  logic summary_enable;
  logic summary_clk;

  assign summary_enable = ~rst_n | init_busy | write_sets | (|clear_valid);

  sqs_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (summary_enable),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  // set and clear summary bits
  logic [1:0][63:0] summary_set;
  logic [1:0][63:0] summary_clear;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      summary_set[j] = {64{write_sets & (write_half == j[0])}} & (64'd1 << write_word);
      summary_clear[j] = {64{clear_holds[j]}} & (64'd1 << clear_word[j]);
    end
  end

  always_ff @(posedge summary_clk) begin
    if (!rst_n || init_busy) begin
      summary <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        summary[j] <= (summary[j] & ~summary_clear[j]) | summary_set[j];
      end
    end
  end

endmodule
