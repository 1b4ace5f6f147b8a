// Core-side register file

module apb_regs
  import sqs_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 core_ready,

  input  logic                 req,
  input  logic                 req_write,
  input  logic [11:0]          req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 ack,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,

  output logic                 op_valid,
  output bank_op_t             op,
  input  logic                 op_accept,
  input  logic                 result_valid,
  input  logic [31:0]          result_data,

  input  logic                 db_dropped,
  input  logic                 cpl_dropped,
  input  logic                 cpl_overrun,
  input  logic [NUM_BANKS-1:0] cpl_stale,
  input  logic                 grant_moved,

  output logic [23:0]          cfg_quantum,
  output logic [15:0]          cfg_rate_slot,
  output logic [26:0]          cfg_rate_interval
);

  // register offsets
  localparam logic [11:0] OFFSET_ID            = 12'h000;
  localparam logic [11:0] OFFSET_STATUS        = 12'h004;
  localparam logic [11:0] OFFSET_QUANTUM       = 12'h010;
  localparam logic [11:0] OFFSET_RATE_SLOT     = 12'h014;
  localparam logic [11:0] OFFSET_RATE_INTERVAL = 12'h018;
  localparam logic [11:0] OFFSET_QUEUE_SEL     = 12'h020;
  localparam logic [11:0] OFFSET_QUEUE_CFG     = 12'h024;
  localparam logic [11:0] OFFSET_QUEUE_STATE   = 12'h028;
  localparam logic [11:0] OFFSET_QUEUE_GRANTS  = 12'h02C;
  localparam logic [11:0] OFFSET_COUNTERS      = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5351_0100;
  localparam logic [3:0]  CLASS_COUNT = 4'(NUM_CLASSES);

  // DB_DROPPED, CPL_DROPPED, CPL_STALE, CPL_OVERRUN, GRANTS
  localparam int COUNTERS = 5;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT_RESULT,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        abandoned;
  logic        access_write;
  logic [11:0] access_addr;
  logic [29:0] access_wdata;
  logic [11:0] queue_select;

  logic        mapped;
  logic        queue_access;
  logic [31:0] register_rdata;
  logic        register_write;
  logic        quantum_write;
  logic        rate_slot_write;
  logic        rate_interval_write;
  logic        queue_select_write;
  logic        config_write;
  logic [COUNTERS-1:0]      counter_clear;
  logic [31:0]              counter_value [COUNTERS];
  logic [COUNTERS-1:0][3:0] event_count;
  logic [3:0]               stale_count;
  logic [31:0]              queue_rdata;
  logic                     answer_dropped;
  logic                     answer_ready;
  logic                     answer_error;
  logic [31:0]              answer_rdata;

  // synchronize request
  sqs_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (request_synced)
  );

  // decode held access
  always_comb begin
    mapped         = 1'b1;
    queue_access   = 1'b0;
    register_rdata = '0;
    counter_clear  = '0;
    register_write = state == DECODE && core_ready && access_write;
    quantum_write       = 1'b0;
    rate_slot_write     = 1'b0;
    rate_interval_write = 1'b0;
    queue_select_write  = 1'b0;

    case (access_addr)
      OFFSET_ID: begin
        register_rdata = ID_VALUE;
      end

      OFFSET_STATUS: begin
        register_rdata[0]    = core_ready;
        register_rdata[11:8] = CLASS_COUNT;
      end

      OFFSET_QUANTUM: begin
        register_rdata[5:0]   = cfg_quantum[5:0];
        register_rdata[13:8]  = cfg_quantum[11:6];
        register_rdata[21:16] = cfg_quantum[17:12];
        register_rdata[29:24] = cfg_quantum[23:18];
        quantum_write         = register_write;
      end

      OFFSET_RATE_SLOT: begin
        register_rdata[15:0] = cfg_rate_slot;
        rate_slot_write      = register_write;
      end

      OFFSET_RATE_INTERVAL: begin
        register_rdata[8:0]   = cfg_rate_interval[8:0];
        register_rdata[18:10] = cfg_rate_interval[17:9];
        register_rdata[28:20] = cfg_rate_interval[26:18];
        rate_interval_write   = register_write;
      end

      OFFSET_QUEUE_SEL: begin
        register_rdata[11:0] = queue_select;
        queue_select_write   = register_write;
      end

      OFFSET_QUEUE_CFG: begin
        queue_access = 1'b1;
      end

      OFFSET_QUEUE_STATE,
      OFFSET_QUEUE_GRANTS: begin
        queue_access = !access_write;
      end

      OFFSET_COUNTERS,
      OFFSET_COUNTERS + 12'h004,
      OFFSET_COUNTERS + 12'h008,
      OFFSET_COUNTERS + 12'h00C,
      OFFSET_COUNTERS + 12'h010: begin
        register_rdata = counter_value[access_addr[4:2]];
        counter_clear[access_addr[4:2]] = register_write;
      end

      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // format queue result
  always_comb begin
    queue_rdata = result_data;
    if (access_addr == OFFSET_QUEUE_CFG) begin
      queue_rdata = '0;
      queue_rdata[1:0] = result_data[29:28];
      queue_rdata[5:4] = result_data[31:30];
    end
    if (access_write) begin
      queue_rdata = '0;
    end
  end

  // An answer is dropped when the request fell before it was ready, so that
  // a request abandoned by the APB reset is never acknowledged late.
  assign answer_dropped = abandoned || !request_synced;

  // select answer
  always_comb begin
    answer_ready = 1'b0;
    answer_error = 1'b0;
    answer_rdata = '0;
    if (state == DECODE) begin
      if (!core_ready || !mapped) begin
        answer_ready = 1'b1;
        answer_error = 1'b1;
      end else if (!queue_access) begin
        answer_ready = 1'b1;
        answer_rdata = access_write ? '0 : register_rdata;
      end
    end
    if (state == WAIT_RESULT && result_valid) begin
      answer_ready = 1'b1;
      answer_rdata = queue_rdata;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      abandoned <= 1'b0;
      ack       <= 1'b0;
      op_valid  <= 1'b0;
      op        <= '0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request_synced) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (answer_ready) begin
            ack   <= !answer_dropped;
            state <= answer_dropped ? IDLE : ANSWER;
          end else begin
            op_valid    <= 1'b1;
            op.kind     <= access_write ? OP_CONFIG : OP_READ;
            op.queue    <= queue_select;
            op.arg      <= '0;
            op.arg[1:0] <= access_wdata[1:0];
            op.arg[5:4] <= access_wdata[5:4];
            if (!access_write) begin
              op.arg[0] <= access_addr == OFFSET_QUEUE_GRANTS;
            end
            state       <= ISSUE;
          end
        end

        ISSUE: begin
          if (op_accept) begin
            op_valid <= 1'b0;
            state    <= WAIT_RESULT;
          end
        end

        WAIT_RESULT: begin
          if (answer_ready) begin
            ack   <= !answer_dropped;
            state <= answer_dropped ? IDLE : ANSWER;
          end
        end

        ANSWER: begin
          if (!request_synced) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // remember a request that fell before its answer
      if (state != IDLE && state != ANSWER && !request_synced) begin
        abandoned <= 1'b1;
      end
    end
  end

  // The answer has no reset: the APB side may sample it after an
  // acknowledge that a core reset has just cleared.
  always_ff @(posedge clk) begin
    if (answer_ready) begin
      ack_rdata <= answer_rdata;
      ack_error <= answer_error;
    end
  end

  // capture request fields
  always_ff @(posedge clk) begin
    if (state == IDLE && request_synced) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata[29:0];
    end
  end

  // configuration registers
  logic config_clk;

  assign config_write = quantum_write | rate_slot_write | rate_interval_write | queue_select_write;

  sqs_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_quantum       <= {6'd32, 6'd16, 6'd8, 6'd4};
      cfg_rate_slot     <= 16'd64;
      cfg_rate_interval <= {9'd16, 9'd8, 9'd1};
      queue_select      <= '0;
    end else begin
      if (quantum_write) begin
        cfg_quantum <= {access_wdata[29:24], access_wdata[21:16], access_wdata[13:8], access_wdata[5:0]};
      end
      if (rate_slot_write) begin
        cfg_rate_slot <= access_wdata[15:0];
      end
      if (rate_interval_write) begin
        cfg_rate_interval <= {access_wdata[28:20], access_wdata[18:10], access_wdata[8:0]};
      end
      if (queue_select_write) begin
        queue_select <= access_wdata[11:0];
      end
    end
  end

  // count stale completions
  always_comb begin
    stale_count = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      stale_count = stale_count + {3'd0, cpl_stale[k]};
    end
  end

  // register counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      event_count[0] <= {3'd0, db_dropped};
      event_count[1] <= {3'd0, cpl_dropped};
      event_count[2] <= stale_count;
      event_count[3] <= {3'd0, cpl_overrun};
      event_count[4] <= {3'd0, grant_moved};
    end
  end

  // event counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic        counter_enable;
    logic [31:0] count;

    assign counter_enable = counter_clear[i] | (event_count[i] != 4'd0) | !rst_n;

    sqs_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // A write clears the count but keeps an event of the same cycle.
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_clear[i]) begin
        count <= {28'd0, event_count[i]};
      end else begin
        count <= count + {28'd0, event_count[i]};
      end
    end

    assign counter_value[i] = count;
  end

endmodule
