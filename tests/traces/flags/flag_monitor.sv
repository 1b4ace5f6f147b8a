// Flag window monitor

module flag_monitor
  import sqs_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input logic                             clk,
  input logic                             core_rst_n,
  input logic                             db_valid,
  input logic                             db_ready,
  input logic [31:0]                      db_data,
  input logic                             cpl_valid,
  input logic                             cpl_ready,
  input logic [31:0]                      cpl_data,
  input logic                             gnt_valid,
  input logic                             gnt_ready,
  input logic [31:0]                      gnt_data,
  input logic [NUM_BANKS-1:0]             ring_valid,
  input bank_op_t [NUM_BANKS-1:0]         ring_op,
  input logic [NUM_BANKS-1:0]             charge_valid,
  input bank_op_t [NUM_BANKS-1:0]         charge_op,
  input logic [NUM_BANKS-1:0]             fast_accept,
  input logic [NUM_BANKS-1:0]             bank_op_valid,
  input bank_op_t [NUM_BANKS-1:0]         bank_op,
  input logic [NUM_BANKS-1:0]             bank_op_ready,
  input logic [NUM_BANKS-1:0][3:0][4:0]   source_age,
  input logic [NUM_CLASSES-1:0]           result_valid,
  input visit_result_t [NUM_CLASSES-1:0]  result,
  input logic [NUM_CLASSES-1:0][3:0]      fifo_count,
  input logic                             grant_crowded,
  input logic [NUM_CLASSES-1:0]           arb_taken
);

  int unsigned watch_queue;
  longint      watch_from;
  longint      watch_to;
  bit          enabled;
  logic [2:0]  watch_bank;

  // read the window from the command line
  initial begin
    enabled = $value$plusargs("mon_queue=%d", watch_queue);
    if (!$value$plusargs("mon_from=%d", watch_from)) watch_from = 0;
    if (!$value$plusargs("mon_to=%d", watch_to)) watch_to = 64'h7fff_ffff;
    watch_bank = bank_of(12'(watch_queue));
    if (enabled) $display("MON watching queue %0d in bank %0d, cycles %0d to %0d", watch_queue, watch_bank, watch_from,
                          watch_to);
  end

  function automatic string kind_name(op_kind_t kind);
    case (kind)
      OP_RING:   return "ring";
      OP_VISIT:  return "visit";
      OP_CHARGE: return "charge";
      OP_UNPARK: return "unpark";
      OP_LINK:   return "link";
      OP_CONFIG: return "config";
      OP_READ:   return "read";
      default:   return "?";
    endcase
  endfunction

  function automatic string fifo_text();
    string text;
    text = "";
    for (int e = 0; e < NUM_CLASSES; e++) text = {text, $sformatf("%0d", fifo_count[e])};
    return text;
  endfunction

  // print the watched bank and queue every cycle of the window
  always @(posedge clk) begin
    longint now;
    string line;
    string took;
    // add one to print the bench's own cycle numbers, as in its +trace lines
    now = sqs_tb.cycle + 1;
    if (enabled && core_rst_n && now >= watch_from && now <= watch_to) begin
      took = "idle";
      if (bank_op_valid[watch_bank] && bank_op_ready[watch_bank])
        took = $sformatf("%s %0d %04h", kind_name(bank_op[watch_bank].kind), bank_op[watch_bank].queue,
                         bank_op[watch_bank].arg);
      else if (!bank_op_ready[watch_bank])
        took = "not ready";
      line = $sformatf("MON [%0d] bank %0d took %-20s", now, watch_bank, took);
      if (ring_valid[watch_bank])
        line = {line, $sformatf(" | ring head %0d%s age %0d", ring_op[watch_bank].queue,
                                ring_op[watch_bank].arg[3] ? " F" : (ring_op[watch_bank].arg[4] ? " O" : ""),
                                source_age[watch_bank][0])};
      if (charge_valid[watch_bank])
        line = {line, $sformatf(" | charge head %0d age %0d", charge_op[watch_bank].queue, source_age[watch_bank][1])};
      if (fast_accept[watch_bank]) line = {line, " | fast charge"};
      line = {line, $sformatf(" | fifo %s%s", fifo_text(), grant_crowded ? " crowded" : "")};
      if (gnt_valid) line = {line, $sformatf(" | gnt %0d%s%s%s", gnt_data[11:0], gnt_data[21] ? " F" : "",
                                              gnt_data[22] ? " O" : "", gnt_ready ? "" : " stalled")};
      $display("%s", line);
    end
    if (enabled && core_rst_n && now >= watch_from && now <= watch_to) begin
      if (db_valid && db_ready && db_data[11:0] == 12'(watch_queue))
        $display("MON [%0d] doorbell link queue %0d data %08h", now, watch_queue, db_data);
      if (cpl_valid && cpl_ready && cpl_data[11:0] == 12'(watch_queue))
        $display("MON [%0d] completion link queue %0d data %08h", now, watch_queue, cpl_data);
      for (int e = 0; e < NUM_CLASSES; e++)
        if (result_valid[e] && result[e].queue == 12'(watch_queue))
          $display("MON [%0d] result class %0d queue %0d granted %0d fence %0d order %0d", now, e, result[e].queue,
                   result[e].granted, result[e].fence, result[e].order);
    end
  end

  // Mirror the visits in flight and the grant FIFOs, to tell which visit a grant came from. Results are
  // handled before the arbiter's take because an empty FIFO passes a result straight to the output register.
  typedef struct {
    int     queue;
    longint taken;
    bit     fence;
    bit     order;
  } visit_record_t;

  visit_record_t visits_out [NUM_CLASSES][$];
  visit_record_t fifo_mirror [NUM_CLASSES][$];

  always @(posedge clk) begin
    longint now;
    visit_record_t record;
    now = sqs_tb.cycle + 1;
    if (!core_rst_n) begin
      for (int e = 0; e < NUM_CLASSES; e++) begin
        visits_out[e].delete();
        fifo_mirror[e].delete();
      end
    end else begin
      for (int e = 0; e < NUM_CLASSES; e++) begin
        if (result_valid[e]) begin
          if (visits_out[e].size() == 0) begin
            $display("MON [%0d] ERROR result in class %0d with no visit recorded", now, e);
          end else begin
            record = visits_out[e].pop_front();
            if (record.queue != int'(result[e].queue))
              $display("MON [%0d] ERROR result of queue %0d for visit of %0d", now, result[e].queue, record.queue);
            record.fence = result[e].fence;
            record.order = result[e].order;
            if (result[e].granted) fifo_mirror[e].push_back(record);
          end
        end
      end
      for (int e = 0; e < NUM_CLASSES; e++) begin
        if (arb_taken[e]) begin
          if (fifo_mirror[e].size() == 0) begin
            $display("MON [%0d] ERROR grant taken in class %0d with no granted visit recorded", now, e);
          end else begin
            record = fifo_mirror[e].pop_front();
            if (enabled && record.queue == int'(watch_queue))
              $display("MON [%0d] grant of queue %0d loaded in class %0d, visit taken at %0d, fence %0d order %0d", now,
                       record.queue, e, record.taken, record.fence, record.order);
          end
        end
      end
      for (int k = 0; k < NUM_BANKS; k++) begin
        if (bank_op_valid[k] && bank_op_ready[k] && bank_op[k].kind == OP_VISIT) begin
          record.queue = int'(bank_op[k].queue);
          record.taken = now;
          record.fence = 1'b0;
          record.order = 1'b0;
          visits_out[bank_op[k].arg[2:0]].push_back(record);
        end
      end
    end
  end

endmodule

bind sqs flag_monitor #(.NUM_CLASSES(NUM_CLASSES)) u_flag_monitor (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .db_valid      (db_valid),
  .db_ready      (db_ready),
  .db_data       (db_data),
  .cpl_valid     (cpl_valid),
  .cpl_ready     (cpl_ready),
  .cpl_data      (cpl_data),
  .gnt_valid     (gnt_valid),
  .gnt_ready     (gnt_ready),
  .gnt_data      (gnt_data),
  .ring_valid    (ring_valid),
  .ring_op       (ring_op),
  .charge_valid  (charge_valid),
  .charge_op     (charge_op),
  .fast_accept   (fast_accept),
  .bank_op_valid (bank_op_valid),
  .bank_op       (bank_op),
  .bank_op_ready (bank_op_ready),
  .source_age    (u_bank_xbar.source_age),
  .result_valid  (result_valid),
  .result        (result),
  .fifo_count    (u_grant_arb.count),
  .grant_crowded (grant_crowded),
  .arb_taken     (u_grant_arb.taken)
);
