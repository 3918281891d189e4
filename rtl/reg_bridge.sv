// Register bridge

module reg_bridge (
  // Fabric side
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        bus_start,
  input  logic        bus_write,
  input  logic [11:2] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_rdata,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_LAUNCH,
    FABRIC_WAIT,
    FABRIC_CONFIRM
  } fabric_state_t;

  typedef enum logic [2:0] {
    CORE_DRAIN,
    CORE_IDLE,
    CORE_CHECK,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  fabric_state_t fabric_state;
  logic          req;
  logic          req_tag;
  logic          req_write;
  logic [11:2]   req_addr;
  logic [31:0]   req_wdata;
  logic [31:0]   read_data;
  logic [1:0]    confirm_count;
  logic          core_running;
  logic          ack_seen;
  logic          ack_tag_seen;
  logic          tag_match;

  core_state_t   core_state;
  logic [1:0]    check_count;
  logic          withdrawn;
  logic          ack;
  logic          ack_tag;
  logic [31:0]   ack_data;
  logic          fabric_running;
  logic          req_seen;
  logic          req_live;

  // Synchronize the core reset and acknowledge
  sync_2ff #(
    .WIDTH (3)
  ) u_fabric_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .async_in ({core_rst_n, ack, ack_tag}),
    .sync_out ({core_running, ack_seen, ack_tag_seen})
  );

  assign tag_match = ack_seen && (ack_tag_seen == req_tag);

  // Report completion to the slave
  assign bus_done = ((fabric_state != FABRIC_IDLE) && !core_running)
                  || ((fabric_state == FABRIC_WAIT) && tag_match && req_write)
                  || ((fabric_state == FABRIC_CONFIRM) && (confirm_count == 2'd2));
  assign bus_error = !core_running;

  assign bus_rdata = read_data;

  // Run the fabric handshake
  // The synchronizer reads zero for two cycles after a fabric reset, which
  // looks like a core in reset. A start launches at once only when
  // core_running is high, and the slave's first start arrives two edges
  // after reset at the earliest, so LAUNCH judges a core error on sampled
  // values only.
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_state <= FABRIC_IDLE;
      req <= 1'b0;
      req_tag <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      read_data <= '0;
      confirm_count <= '0;
    end else begin
      case (fabric_state)
        FABRIC_IDLE: begin
          if (bus_start) begin
            req_write <= bus_write;
            req_addr <= bus_addr;
            req_wdata <= bus_wdata;
            if (core_running && !ack_seen) begin
              req <= 1'b1;
              req_tag <= !req_tag;
              fabric_state <= FABRIC_WAIT;
            end else begin
              fabric_state <= FABRIC_LAUNCH;
            end
          end
        end
        FABRIC_LAUNCH: begin
          if (!core_running) begin
            fabric_state <= FABRIC_IDLE;
          end else if (!ack_seen) begin
            req <= 1'b1;
            req_tag <= !req_tag;
            fabric_state <= FABRIC_WAIT;
          end
        end
        FABRIC_WAIT: begin
          if (!core_running) begin
            req <= 1'b0;
            fabric_state <= FABRIC_IDLE;
          end else if (tag_match && req_write) begin
            req <= 1'b0;
            fabric_state <= FABRIC_IDLE;
          end else if (tag_match) begin
            req <= 1'b0;
            read_data <= ack_data;
            confirm_count <= '0;
            fabric_state <= FABRIC_CONFIRM;
          end
        end
        FABRIC_CONFIRM: begin
          // A core reset clears ack_data at once but reaches core_running
          // two or three cycles later, so the word taken above may already
          // be the reset value. Hold the read until core_running reflects
          // a sample one cycle after the capture, and end it with ERROR
          // if the core went into reset.
          confirm_count <= confirm_count + 2'd1;
          if (!core_running || (confirm_count == 2'd2)) begin
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  // Synchronize the fabric reset and request
  sync_2ff #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in ({fabric_rst_n, req}),
    .sync_out ({fabric_running, req_seen})
  );

  assign req_live = fabric_running && req_seen;

  // Run the core handshake
  // A fabric reset clears the request word at an arbitrary core phase, so
  // the word may change in the edge that takes it. It is taken once into the
  // access registers, and every decision after that reads those registers
  // only, a cycle later, so that all state follows one sample. A torn read
  // changes nothing and is never acknowledged. A write goes out only if the
  // request was still high one cycle after the capture, which proves that
  // the word was stable when it was taken. A request withdrawn before then
  // issues nothing.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_DRAIN;
      check_count <= '0;
      withdrawn <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      ack <= 1'b0;
      ack_tag <= 1'b0;
      ack_data <= '0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_DRAIN: begin
          if (fabric_running && !req_seen) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (req_live) begin
            access_write <= req_write;
            access_addr <= req_addr;
            access_wdata <= req_wdata;
            ack_tag <= req_tag;
            check_count <= '0;
            withdrawn <= 1'b0;
            core_state <= CORE_CHECK;
          end
        end
        CORE_CHECK: begin
          check_count <= check_count + 2'd1;
          if (!req_live) begin
            core_state <= CORE_DRAIN;
          end else if (!access_write || (check_count == 2'd2)) begin
            access_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!req_live) begin
            withdrawn <= 1'b1;
          end
          if (response_valid) begin
            if (withdrawn || !req_live) begin
              core_state <= CORE_DRAIN;
            end else begin
              ack <= 1'b1;
              ack_data <= response_data;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_ACK: begin
          if (!req_live) begin
            ack <= 1'b0;
            core_state <= CORE_DRAIN;
          end
        end
        default: begin
          core_state <= CORE_DRAIN;
        end
      endcase
    end
  end

endmodule
