// Scheduler types and sizes

package sqs_pkg;

  // sizes
  localparam int QUEUES = 4096;
  localparam int NUM_BANKS = 8;
  localparam int WORDS = 128;
  localparam int LANES = 4;
  localparam int WHEEL_SLOTS = 512;
  localparam int WALKERS = 4;
  localparam int CURSORS = 2 * WALKERS;
  localparam int MAX_INTERVAL = WHEEL_SLOTS - WALKERS;
  localparam int GRANT_CREDITS = 8;
  localparam int PARK_CREDITS = 8;
  localparam int AGE_LIMIT = 16;
  localparam int OVERRUN_BYTES = 8128;
  localparam int GRANT_ENTRIES = 12;
  localparam int RELEASE_DEPTH = 4;

  // flags lane of a queue
  typedef struct packed {
    logic              order_pending;
    logic              fence_blocked;
    logic              fence_pending;
    logic              work_pending;
    logic              parked;
    logic              in_flight;
    logic [2:0]        class_id;
    logic signed [6:0] deficit;
  } flags_t;

  // links lane of a queue
  typedef struct packed {
    logic [1:0]  rate;
    logic [1:0]  weight;
    logic [11:0] next;
  } links_t;

  // operation kinds at a bank
  typedef enum logic [2:0] {
    OP_RING   = 3'd0,
    OP_VISIT  = 3'd1,
    OP_CHARGE = 3'd2,
    OP_UNPARK = 3'd3,
    OP_LINK   = 3'd4,
    OP_CONFIG = 3'd5,
    OP_READ   = 3'd6
  } op_kind_t;

  // one bank operation; the argument is read per kind
  //   ring:   [2:0] class, [3] fence, [4] order
  //   visit:  [2:0] engine class, [5] only ready queue of the class, [6] from the release queue
  //   charge: [6:0] units, [7] empty, [8] fence_clear, [9] fence_unreached, [10] order_unreached
  //   unpark: [2:0] walker cursor
  //   link:   [11:0] next queue in the slot list, the queue itself at the end
  //   config: [1:0] weight, [5:4] rate
  //   read:   [0] grant fields instead of the lanes
  typedef struct packed {
    op_kind_t    kind;
    logic [11:0] queue;
    logic [15:0] arg;
  } bank_op_t;

  // result of a visit, routed back to its class
  typedef struct packed {
    logic        granted;
    logic        parked;
    logic [11:0] queue;
    logic [5:0]  budget;
    logic        fence;
    logic        order;
    logic [1:0]  rate;
  } visit_result_t;

  // ready-bit update leaving a bank, in operation order; a release goes to
  // the class's release queue when it has room and is a set otherwise
  typedef struct packed {
    logic        released;
    logic        set;
    logic [2:0]  class_id;
    logic [11:0] queue;
  } ready_update_t;

  // grant-table entry of a queue with several grants
  typedef struct packed {
    logic [1:0]         weight;
    logic               fence_blocked;
    logic               parked;
    logic               work_pending;
    logic               expected;
    logic [6:0]         grants;
    logic signed [14:0] deficit;
  } grant_entry_t;

  // bank of a queue: XOR of its four 3-bit groups
  function automatic logic [2:0] bank_of(input logic [11:0] queue);
    return queue[11:9] ^ queue[8:6] ^ queue[5:3] ^ queue[2:0];
  endfunction

  // word of a queue inside its bank
  function automatic logic [6:0] word_of(input logic [11:0] queue);
    return queue[11:5];
  endfunction

  // lane of a queue inside its word
  function automatic logic [1:0] lane_of(input logic [11:0] queue);
    return queue[4:3];
  endfunction

endpackage
