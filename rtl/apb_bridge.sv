// APB completer and request crossing

module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_synced;
  logic   ready_synced;

  // Keep the synchronizers out of the APB reset so that they follow the
  // core through it, and an access right after presetn sees the true state.
  sqs_sync2 u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_synced)
  );

  sqs_sync2 u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_synced)
  );

  // hold request fields for the core
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && apb_penable && ready_synced) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // access sequence
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state       <= IDLE;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (apb_psel && apb_penable) begin
            if (ready_synced) begin
              req   <= 1'b1;
              state <= REQUEST;
            end else begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              state       <= RELEASE;
            end
          end
        end

        REQUEST: begin
          if (ack_synced) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata  <= ack_rdata;
            req         <= 1'b0;
            state       <= RELEASE;
          end else if (!ready_synced) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            req         <= 1'b0;
            state       <= RELEASE;
          end
        end

        RELEASE: begin
          if (!ack_synced) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
