// Bank operation watch

module bank_watch
  import sqs_pkg::*;
(
  input logic           clk,
  input logic           modify_valid,
  input bank_op_t       modify_op,
  input flags_t         old_flags,
  input links_t         old_links,
  input logic           entry_hit,
  input grant_entry_t   held,
  input grant_entry_t   entry_new,
  input flags_t         new_flags,
  input logic [6:0]     grants_old,
  input logic           granted,
  input logic [5:0]     budget,
  input logic           order,
  input logic           fence,
  input logic [5:0]     quantum_selected,
  input logic           fold,
  input logic           fast_accept,
  input bank_op_t       fast_op,
  input logic [6:0]     fast_units,
  input logic [23:0]    cfg_quantum
);
  int watch [$];
  int value;
  logic [23:0] quanta_seen;

  // read the watched queues
  initial begin
    for (int i = 0; i < 8; i++) begin
      if ($value$plusargs($sformatf("watch%0d=%%d", i), value)) watch.push_back(value);
    end
  end

  function automatic bit watched(logic [11:0] queue);
    foreach (watch[i]) if (watch[i] == int'(queue)) return 1'b1;
    return 1'b0;
  endfunction

  // print each change of the quanta at the bank
  always @(posedge clk) begin
    if (cfg_quantum !== quanta_seen && watch.size() > 0)
      $display("[%0d] BANK QUANTA %m %06h -> %06h", sqs_tb.cycle, quanta_seen, cfg_quantum);
    quanta_seen <= cfg_quantum;
  end

  // print each watched operation in the modify stage
  always @(posedge clk) begin
    if (modify_valid && watched(modify_op.queue)) begin
      $display("[%0d] BANK %s q %0d arg %04h | G %0d hit %0d A %0d S %0d F %0d B %0d O %0d D %0d Dent %0d W %0d T %0d quanta %06h | granted %0d budget %0d fence %0d order %0d -> O %0d F %0d A %0d Dnew %0d Dent %0d G %0d fold %0d",
               sqs_tb.cycle, modify_op.kind.name(), modify_op.queue, modify_op.arg,
               grants_old, entry_hit, entry_hit ? held.work_pending : old_flags.work_pending, held.expected,
               old_flags.fence_pending, old_flags.fence_blocked, old_flags.order_pending,
               old_flags.deficit, held.deficit, old_links.weight, old_links.rate, cfg_quantum,
               granted, budget, fence, order, new_flags.order_pending, new_flags.fence_pending,
               new_flags.work_pending, new_flags.deficit, entry_new.deficit, entry_new.grants, fold);
    end
    if (fast_accept && watched(fast_op.queue)) begin
      $display("[%0d] BANK FAST_CHARGE q %0d arg %04h units %0d", sqs_tb.cycle, fast_op.queue, fast_op.arg, fast_units);
    end
  end
endmodule

bind queue_bank bank_watch u_bank_watch (.*);

// Bench state watch
module bench_watch;
  int watch;
  longint changed_seen;
  int lo_seen;
  int hi_seen;
  int owed_seen;

  initial if (!$value$plusargs("watch0=%d", watch)) watch = -1;

  // print the bench's deficit range and order owed of the first watched queue, and the quantum-change mark
  always @(posedge sqs_tb.clk) begin
    if (watch >= 0) begin
      if (sqs_tb.quantum_changed != changed_seen)
        $display("[%0d] TB quantum_changed %0d", sqs_tb.cycle, sqs_tb.quantum_changed);
      if (sqs_tb.sb_d_lo[watch] != lo_seen || sqs_tb.sb_d_hi[watch] != hi_seen || sqs_tb.sb_order_owed[watch] != owed_seen)
        $display("[%0d] TB q %0d deficit %0d to %0d, order owed %0d", sqs_tb.cycle, watch, sqs_tb.sb_d_lo[watch],
                 sqs_tb.sb_d_hi[watch], sqs_tb.sb_order_owed[watch]);
      changed_seen <= sqs_tb.quantum_changed;
      lo_seen <= sqs_tb.sb_d_lo[watch];
      hi_seen <= sqs_tb.sb_d_hi[watch];
      owed_seen <= sqs_tb.sb_order_owed[watch];
    end
  end
endmodule

bind sqs_tb bench_watch u_bench_watch ();
