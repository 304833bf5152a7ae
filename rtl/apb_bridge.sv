// APB bridge

module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [5:0] TIMEOUT_LAST = 6'd63;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_REQUEST,
    BUS_ORPHAN,
    BUS_DRAIN
  } bus_state_t;

  typedef enum logic [2:0] {
    CORE_WAIT,
    CORE_IDLE,
    CORE_ISSUE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  // APB side
  bus_state_t  bus_state;
  logic [5:0]  wait_count;
  logic        stale;
  logic [1:0]  bus_settle_count;
  logic        request;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_wdata;
  logic        access_pending;
  logic        core_alive;
  logic        ack_seen;
  logic        ready_seen;

  // Core side
  core_state_t core_state;
  core_state_t core_state_next;
  logic        core_ready;
  logic [1:0]  settle_count;
  logic        request_seen;
  logic        acknowledge;
  logic        ack_error;
  logic [31:0] ack_rdata;

  // Bring the core state and the acknowledge into apb_clk
  sync_bits #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_bus_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     ({core_reset_n, acknowledge, core_ready}),
    .q     ({core_alive, ack_seen, ready_seen})
  );

  assign access_pending = apb_psel & apb_penable & ~apb_pready;

  // Hold each access in wait states until the core answers or the bridge gives up
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      bus_state <= BUS_DRAIN;
      bus_settle_count <= '0;
      wait_count <= '0;
      stale <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (bus_settle_count != 2'd3) begin
        bus_settle_count <= bus_settle_count + 2'd1;
      end
      case (bus_state)
        BUS_IDLE: begin
          if (!access_pending) begin
            wait_count <= '0;
          end else if (!core_alive || wait_count == TIMEOUT_LAST) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            wait_count <= '0;
          end else if (ready_seen) begin
            request <= 1'b1;
            wait_count <= '0;
            bus_state <= BUS_REQUEST;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
        BUS_REQUEST: begin
          wait_count <= wait_count + 6'd1;
          if (!core_alive) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            wait_count <= '0;
            bus_state <= BUS_DRAIN;
          end else if (ack_seen) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata <= ack_rdata;
            wait_count <= '0;
            bus_state <= BUS_DRAIN;
          end else if (wait_count == TIMEOUT_LAST) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            stale <= 1'b1;
            bus_state <= BUS_ORPHAN;
          end
        end
        BUS_ORPHAN: begin
          if (access_pending) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
          if (!core_alive || ack_seen) begin
            request <= 1'b0;
            wait_count <= '0;
            bus_state <= BUS_DRAIN;
          end
        end
        default: begin
          if (access_pending && stale) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
          // Wait out the synchronizer after an APB reset, to avoid answering from its reset value
          if (!ack_seen && bus_settle_count == 2'd3) begin
            stale <= 1'b0;
            wait_count <= '0;
            bus_state <= BUS_IDLE;
          end else if (wait_count == TIMEOUT_LAST) begin
            stale <= 1'b1;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
      endcase
    end
  end

  // Hold address, direction and data steady while the request is up
  always_ff @(posedge apb_clk) begin
    if (bus_state == BUS_IDLE && access_pending) begin
      hold_write <= apb_pwrite;
      hold_address <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
    end
  end

  // Bring the request into core_clk
  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (request),
    .q     (request_seen)
  );

  // Answer one request per handshake; after a core reset, wait for the request to drop
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_WAIT: begin
        if (settle_count == 2'd3 && !request_seen) begin
          core_state_next = CORE_IDLE;
        end
      end
      CORE_IDLE: begin
        if (request_seen) begin
          core_state_next = CORE_ISSUE;
        end
      end
      CORE_ISSUE: begin
        core_state_next = CORE_BUSY;
      end
      CORE_BUSY: begin
        if (access_done) begin
          core_state_next = CORE_ACK;
        end
      end
      default: begin
        if (!request_seen) begin
          core_state_next = CORE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_state <= CORE_WAIT;
      settle_count <= '0;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_state <= core_state_next;
      core_ready <= core_state_next == CORE_IDLE;
      acknowledge <= core_state_next == CORE_ACK;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // Hold the access and its answer, without a reset
  // apb_clk can be taking the answer of an acknowledged access when the core
  // reset asserts, so the reset must not clear it.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
    if (core_state == CORE_BUSY && access_done) begin
      ack_error <= access_error;
      ack_rdata <= access_rdata;
    end
  end

  assign access_request = core_state == CORE_ISSUE;

endmodule
