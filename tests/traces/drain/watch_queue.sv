// Queue watch for the rate-limited drain traces

module watch_bank
  import sqs_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic                             clk,
  input logic                             commit_valid,
  input logic [11:0]                      commit_queue,
  input logic                             commit_visit,
  input logic                             commit_charge,
  input logic                             commit_unpark,
  input logic                             commit_granted,
  input logic                             commit_parked,
  input logic [5:0]                       commit_budget,
  input flags_t                           commit_flags,
  input logic [GRANT_ENTRIES-1:0]         table_valid,
  input logic [GRANT_ENTRIES-1:0][8:0]    table_queue,
  input grant_entry_t [GRANT_ENTRIES-1:0] table_entry,
  input logic                             fast_accept,
  input bank_op_t                         fast_op
);
  int watch = -1;

  initial void'($value$plusargs("watch=%d", watch));

  // report the entry deficit when the queue holds one, else the lane's
  function automatic string deficit_text();
    for (int i = 0; i < GRANT_ENTRIES; i++)
      if (table_valid[i] && table_queue[i] == 9'(watch >> 3))
        return $sformatf("D %0d (entry, G %0d)", table_entry[i].deficit, table_entry[i].grants);
    return $sformatf("D %0d (lane, in flight %0d)", commit_flags.deficit, commit_flags.in_flight);
  endfunction

  // sample after the edge, when the commit and table registers hold the new values
  always @(negedge clk) begin
    if (watch >= 0 && int'(bank_of(12'(watch))) == BANK) begin
      if (commit_valid && int'(commit_queue) == watch) begin
        if (commit_visit)
          $display("[%0d] watch %0d: visit, %s, %s, budget %0d, %s", $root.sqs_tb.cycle, watch,
                   commit_granted ? "granted" : "not granted", commit_parked ? "parked" : "not parked",
                   commit_budget, deficit_text());
        else if (commit_charge)
          $display("[%0d] watch %0d: charge in pipeline, %s", $root.sqs_tb.cycle, watch, deficit_text());
        else if (commit_unpark)
          $display("[%0d] watch %0d: unpark, %s", $root.sqs_tb.cycle, watch, deficit_text());
      end
      if (fast_accept && int'(fast_op.queue) == watch)
        $display("[%0d] watch %0d: charge of %0d units on the entry", $root.sqs_tb.cycle, watch, fast_op.arg[6:0]);
    end
  end
endmodule

module watch_wheel
  import sqs_pkg::*;
(
  input logic                  clk,
  input logic [8:0]            slot_time,
  input logic [9:0]            lag,
  input logic                  start_append,
  input logic [11:0]           park_queue,
  input logic [8:0]            park_target,
  input logic                  pair,
  input logic [11:0]           pair_queue,
  input logic [NUM_BANKS-1:0]  op_valid,
  input bank_op_t [NUM_BANKS-1:0] op,
  input logic [NUM_BANKS-1:0]  op_accept
);
  int watch = -1;

  initial void'($value$plusargs("watch=%d", watch));

  // sample before the edge, as the wheel's own registers see the cycle
  always @(posedge clk) begin
    if (watch >= 0) begin
      if (start_append && (int'(park_queue) == watch || (pair && int'(pair_queue) == watch)))
        $display("[%0d] watch %0d: append at slot time %0d to slot %0d, lag %0d", $root.sqs_tb.cycle + 1, watch,
                 slot_time, park_target, lag);
      for (int k = 0; k < NUM_BANKS; k++)
        if (op_valid[k] && op_accept[k] && op[k].kind == OP_UNPARK && int'(op[k].queue) == watch)
          $display("[%0d] watch %0d: unpark sent at slot time %0d, lag %0d", $root.sqs_tb.cycle + 1, watch,
                   slot_time, lag);
    end
  end
endmodule

bind queue_bank watch_bank #(.BANK(BANK)) u_watch_bank (
  .clk(clk), .commit_valid(commit_valid), .commit_queue(commit_queue), .commit_visit(commit_visit),
  .commit_charge(commit_charge), .commit_unpark(commit_unpark), .commit_granted(commit_granted),
  .commit_parked(commit_parked), .commit_budget(commit_budget), .commit_flags(commit_flags),
  .table_valid(table_valid), .table_queue(table_queue), .table_entry(table_entry),
  .fast_accept(fast_accept), .fast_op(fast_op)
);

bind timing_wheel watch_wheel u_watch_wheel (
  .clk(clk), .slot_time(slot_time), .lag(lag), .start_append(start_append), .park_queue(park_queue),
  .park_target(park_target), .pair(partner_found | second_found), .pair_queue(pair_queue),
  .op_valid(op_valid), .op(op), .op_accept(op_accept)
);
