// Send queue scheduler

module sqs
  import sqs_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        db_valid,
  output logic        db_ready,
  input  logic [31:0] db_data,

  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [31:0] cpl_data,

  output logic        gnt_valid,
  input  logic        gnt_ready,
  output logic [31:0] gnt_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int NUM_LEAVES = (NUM_CLASSES + 1) / 2;
  localparam int LEAF_CLASSES = 2 * NUM_LEAVES;

  // chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  sqs_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  sqs_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // memory clearing after reset
  logic       init_busy;
  logic [6:0] init_addr;
  logic       core_ready;

  init_seq u_init_seq (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .init_busy  (init_busy),
    .init_addr  (init_addr),
    .core_ready (core_ready)
  );

  // configuration
  logic [23:0] cfg_quantum;
  logic [15:0] cfg_rate_slot;
  logic [26:0] cfg_rate_interval;

  // handshakes cut by a reset
  // A reset asserts without a clock, so each handshake output is cut by the
  // synchronized reset of its domain. Otherwise the first clock edge of a
  // reset could still complete a transfer that the reset then discards.
  logic db_ready_unit;
  logic cpl_ready_unit;
  logic gnt_valid_unit;
  logic apb_pready_unit;

  // The reset input itself cuts them too. Its clear of the synchronizer
  // already does so, but the direct term gives the asynchronous fall a short
  // path of its own across the block instead of one through the synchronizer
  // and the reset tree.
  assign db_ready = db_ready_unit & core_rst_n & rst_n;
  assign cpl_ready = cpl_ready_unit & core_rst_n & rst_n;
  assign gnt_valid = gnt_valid_unit & core_rst_n & rst_n;
  assign apb_pready = apb_pready_unit & apb_rst_n & presetn;

  // doorbell ingress
  logic                            early_valid;
  logic [2:0]                      early_class;
  logic [11:0]                     early_queue;
  logic [NUM_BANKS-1:0]            ring_valid;
  bank_op_t [NUM_BANKS-1:0]        ring_op;
  logic [NUM_BANKS-1:0]            ring_accept;
  logic                            db_dropped;

  db_ingress #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_db_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_ready  (core_ready),
    .db_valid    (db_valid),
    .db_ready    (db_ready_unit),
    .db_data     (db_data),
    .early_valid (early_valid),
    .early_class (early_class),
    .early_queue (early_queue),
    .ring_valid  (ring_valid),
    .ring_op     (ring_op),
    .ring_accept (ring_accept),
    .dropped     (db_dropped)
  );

  // completion ingress
  logic [NUM_BANKS-1:0]            charge_valid;
  bank_op_t [NUM_BANKS-1:0]        charge_op;
  logic [NUM_BANKS-1:0]            charge_accept;
  logic [NUM_BANKS-1:0]            fast_valid;
  logic [NUM_BANKS-1:0]            fast_accept;
  logic [NUM_BANKS-1:0][$clog2(AGE_LIMIT + 1)-1:0] charge_next_age;
  logic                            cpl_dropped;
  logic                            cpl_overrun;

  cpl_ingress u_cpl_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_ready    (core_ready),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready_unit),
    .cpl_data      (cpl_data),
    .charge_valid  (charge_valid),
    .charge_op     (charge_op),
    .charge_accept (charge_accept),
    .fast_valid    (fast_valid),
    .fast_accept   (fast_accept),
    .charge_next_age (charge_next_age),
    .dropped       (cpl_dropped),
    .overrun       (cpl_overrun)
  );

  // engine side of the ready maps
  logic [LEAF_CLASSES-1:0][63:0]   summary;
  logic [LEAF_CLASSES-1:0]         leaf_read_slot;
  logic [LEAF_CLASSES-1:0]         leaf_read_valid;
  logic [LEAF_CLASSES-1:0][5:0]    leaf_read_word;
  logic [LEAF_CLASSES-1:0]         leaf_read_accept;
  logic [LEAF_CLASSES-1:0]         leaf_data_valid;
  logic [LEAF_CLASSES-1:0][63:0]   leaf_data;
  logic [LEAF_CLASSES-1:0]         summary_clear_valid;
  logic [LEAF_CLASSES-1:0][5:0]    summary_clear_word;
  logic [LEAF_CLASSES-1:0]         release_room;
  logic [LEAF_CLASSES-1:0]         release_push;
  logic [NUM_LEAVES-1:0][11:0]     release_queue;

  // ready-bit updates from the banks
  logic [NUM_BANKS-1:0]                  update_valid;
  ready_update_t [NUM_BANKS-1:0]         update;
  logic [NUM_LEAVES-1:0][NUM_BANKS-1:0]  leaf_update_pop;
  logic [NUM_BANKS-1:0]                  update_pop;

  always_comb begin
    update_pop = '0;
    for (int m = 0; m < NUM_LEAVES; m++) begin
      update_pop = update_pop | leaf_update_pop[m];
    end
  end

  // ready maps, two classes to a leaf memory
  for (genvar m = 0; m < NUM_LEAVES; m++) begin : g_leaf
    ready_map #(
      .LEAF (m)
    ) u_ready_map (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .init_busy    (init_busy),
      .init_addr    (init_addr),
      .update_valid (update_valid),
      .update       (update),
      .update_pop   (leaf_update_pop[m]),
      .early_valid  (early_valid),
      .early_class  (early_class),
      .early_queue  (early_queue),
      .read_slot    (leaf_read_slot[2*m +: 2]),
      .read_valid   (leaf_read_valid[2*m +: 2]),
      .read_word    (leaf_read_word[2*m +: 2]),
      .read_accept  (leaf_read_accept[2*m +: 2]),
      .data_valid   (leaf_data_valid[2*m +: 2]),
      .data         (leaf_data[2*m +: 2]),
      .clear_valid  (summary_clear_valid[2*m +: 2]),
      .clear_word   (summary_clear_word[2*m +: 2]),
      .summary      (summary[2*m +: 2]),
      .release_room (release_room[2*m +: 2]),
      .release_push (release_push[2*m +: 2]),
      .release_queue (release_queue[m])
    );
  end

  // class engines
  logic [NUM_CLASSES-1:0]          visit_valid;
  logic [NUM_CLASSES-1:0][11:0]    visit_queue;
  logic [NUM_CLASSES-1:0]          visit_lone;
  logic [NUM_CLASSES-1:0]          visit_release;
  logic [NUM_CLASSES-1:0][2:0]     visit_bank;
  logic [NUM_CLASSES-1:0]          visit_accept;
  logic [NUM_BANKS-1:0]            visit_open;
  logic [NUM_CLASSES-1:0]          result_valid;
  visit_result_t [NUM_CLASSES-1:0] result;
  logic [NUM_CLASSES-1:0]          grant_pop;
  logic                            grant_crowded;
  logic [NUM_CLASSES-1:0][1:0]     park_pop;

  for (genvar e = 0; e < NUM_CLASSES; e++) begin : g_class
    class_engine #(
      .CLASS_ID (e)
    ) u_class_engine (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .core_ready   (core_ready),
      .summary      (summary[e]),
      .read_slot    (leaf_read_slot[e]),
      .read_valid   (leaf_read_valid[e]),
      .read_word    (leaf_read_word[e]),
      .read_accept  (leaf_read_accept[e]),
      .data_valid   (leaf_data_valid[e]),
      .data         (leaf_data[e]),
      .clear_valid  (summary_clear_valid[e]),
      .clear_word   (summary_clear_word[e]),
      .visit_valid  (visit_valid[e]),
      .visit_queue  (visit_queue[e]),
      .visit_lone   (visit_lone[e]),
      .visit_release (visit_release[e]),
      .visit_bank   (visit_bank[e]),
      .visit_accept (visit_accept[e]),
      .visit_open   (visit_open),
      .release_push (release_push[e]),
      .release_queue (release_queue[e / 2]),
      .release_room (release_room[e]),
      .result_valid (result_valid[e]),
      .result       (result[e]),
      .grant_pop    (grant_pop[e]),
      .grant_crowded (grant_crowded),
      .park_pop     (park_pop[e])
    );
  end

  // classes without an engine in the last leaf
  for (genvar e = NUM_CLASSES; e < LEAF_CLASSES; e++) begin : g_no_class
    assign leaf_read_valid[e]     = 1'b0;
    assign leaf_read_word[e]      = '0;
    assign summary_clear_valid[e] = 1'b0;
    assign summary_clear_word[e]  = '0;
    assign release_room[e]        = 1'b0;
  end

  // wheel and configuration requests
  logic [NUM_BANKS-1:0]            wheel_valid;
  bank_op_t [NUM_BANKS-1:0]        wheel_op;
  logic [NUM_BANKS-1:0]            wheel_accept;
  logic [CURSORS-1:0]              walker_valid;
  logic [CURSORS-1:0][11:0]        walker_next;
  logic                            apb_op_valid;
  bank_op_t                        apb_op;
  logic                            apb_op_accept;
  logic                            apb_result_valid;
  logic [31:0]                     apb_result_data;

  // bank side of the crossbar
  logic [NUM_BANKS-1:0]             bank_op_valid;
  bank_op_t [NUM_BANKS-1:0]         bank_op;
  logic [NUM_BANKS-1:0]             bank_op_ready;
  logic [NUM_BANKS-1:0]             bank_result_valid;
  logic [NUM_BANKS-1:0][2:0]        bank_result_class;
  visit_result_t [NUM_BANKS-1:0]    bank_result;
  logic [NUM_BANKS-1:0]             bank_unpark_valid;
  logic [NUM_BANKS-1:0][2:0]        bank_unpark_walker;
  logic [NUM_BANKS-1:0][11:0]       bank_unpark_next;
  logic [NUM_BANKS-1:0]             bank_read_valid;
  logic [NUM_BANKS-1:0][31:0]       bank_read_data;
  logic [NUM_BANKS-1:0]             cpl_stale;

  bank_xbar #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_bank_xbar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .visit_valid        (visit_valid),
    .visit_queue        (visit_queue),
    .visit_lone         (visit_lone),
    .visit_release      (visit_release),
    .visit_bank         (visit_bank),
    .visit_accept       (visit_accept),
    .visit_open         (visit_open),
    .ring_valid         (ring_valid),
    .ring_op            (ring_op),
    .ring_accept        (ring_accept),
    .charge_valid       (charge_valid),
    .charge_op          (charge_op),
    .charge_accept      (charge_accept),
    .charge_fast        (fast_accept),
    .charge_next_age    (charge_next_age),
    .wheel_valid        (wheel_valid),
    .wheel_op           (wheel_op),
    .wheel_accept       (wheel_accept),
    .apb_op_valid       (apb_op_valid),
    .apb_op             (apb_op),
    .apb_op_accept      (apb_op_accept),
    .bank_op_valid      (bank_op_valid),
    .bank_op            (bank_op),
    .bank_op_ready      (bank_op_ready),
    .bank_result_valid  (bank_result_valid),
    .bank_result_class  (bank_result_class),
    .bank_result        (bank_result),
    .bank_unpark_valid  (bank_unpark_valid),
    .bank_unpark_walker (bank_unpark_walker),
    .bank_unpark_next   (bank_unpark_next),
    .bank_read_valid    (bank_read_valid),
    .bank_read_data     (bank_read_data),
    .result_valid       (result_valid),
    .result             (result),
    .walker_valid       (walker_valid),
    .walker_next        (walker_next),
    .apb_result_valid   (apb_result_valid),
    .apb_result_data    (apb_result_data)
  );

  // queue banks
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    queue_bank #(
      .BANK (k)
    ) u_queue_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .init_busy     (init_busy),
      .init_addr     (init_addr),
      .cfg_quantum   (cfg_quantum),
      .op_valid      (bank_op_valid[k]),
      .op            (bank_op[k]),
      .op_ready      (bank_op_ready[k]),
      .fast_valid    (fast_valid[k]),
      .fast_op       (charge_op[k]),
      .fast_accept   (fast_accept[k]),
      .result_valid  (bank_result_valid[k]),
      .result_class  (bank_result_class[k]),
      .result        (bank_result[k]),
      .unpark_valid  (bank_unpark_valid[k]),
      .unpark_walker (bank_unpark_walker[k]),
      .unpark_next   (bank_unpark_next[k]),
      .read_valid    (bank_read_valid[k]),
      .read_data     (bank_read_data[k]),
      .update_valid  (update_valid[k]),
      .update        (update[k]),
      .update_pop    (update_pop[k]),
      .stale         (cpl_stale[k])
    );
  end

  // timing wheel
  timing_wheel #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_timing_wheel (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .init_busy         (init_busy),
    .init_addr         (init_addr),
    .cfg_rate_slot     (cfg_rate_slot),
    .cfg_rate_interval (cfg_rate_interval),
    .result_valid      (result_valid),
    .result            (result),
    .park_pop          (park_pop),
    .op_valid          (wheel_valid),
    .op                (wheel_op),
    .op_accept         (wheel_accept),
    .walker_valid      (walker_valid),
    .walker_next       (walker_next)
  );

  // grant port
  logic grant_moved;

  grant_arb #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_grant_arb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result       (result),
    .grant_pop    (grant_pop),
    .grant_crowded (grant_crowded),
    .gnt_valid    (gnt_valid_unit),
    .gnt_ready    (gnt_ready),
    .gnt_data     (gnt_data),
    .grant_moved  (grant_moved)
  );

  // register crossing
  logic        apb_req;
  logic        apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        apb_ack;
  logic [31:0] apb_ack_rdata;
  logic        apb_ack_error;

  apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready_unit),
    .apb_pslverr (apb_pslverr),
    .req         (apb_req),
    .req_write   (apb_req_write),
    .req_addr    (apb_req_addr),
    .req_wdata   (apb_req_wdata),
    .ack         (apb_ack),
    .ack_rdata   (apb_ack_rdata),
    .ack_error   (apb_ack_error),
    .core_ready  (core_ready)
  );

  apb_regs #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_apb_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .req               (apb_req),
    .req_write         (apb_req_write),
    .req_addr          (apb_req_addr),
    .req_wdata         (apb_req_wdata),
    .ack               (apb_ack),
    .ack_rdata         (apb_ack_rdata),
    .ack_error         (apb_ack_error),
    .op_valid          (apb_op_valid),
    .op                (apb_op),
    .op_accept         (apb_op_accept),
    .result_valid      (apb_result_valid),
    .result_data       (apb_result_data),
    .db_dropped        (db_dropped),
    .cpl_dropped       (cpl_dropped),
    .cpl_overrun       (cpl_overrun),
    .cpl_stale         (cpl_stale),
    .grant_moved       (grant_moved),
    .cfg_quantum       (cfg_quantum),
    .cfg_rate_slot     (cfg_rate_slot),
    .cfg_rate_interval (cfg_rate_interval)
  );

endmodule
