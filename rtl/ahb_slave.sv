// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Bridge
  output logic        bus_start,
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        write;
  logic [11:2] address;
  logic        selected;
  logic        word_access;
  logic        early_first;
  logic        early_second;

  // Decode the address phase
  assign selected = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);

  // Catch address phases during reset
  // An address phase sampled while rst_n is low finds the state machine
  // held idle, and the master would take the idle OKAY as a finished
  // transfer. These two registers answer it with ERROR instead. They have
  // no reset so that they work during it, and are defined after one clock.
  always_ff @(posedge hclk) begin
    early_first <= selected && !rst_n;
    early_second <= early_first;
  end

  // Follow the transfer
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write <= 1'b0;
      address <= '0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (selected && word_access) begin
            write <= ahb_hwrite;
            address <= ahb_haddr[11:2];
            state <= START;
          end else if (selected) begin
            state <= ERROR_FIRST;
          end else begin
            state <= IDLE;
          end
        end
        START: begin
          state <= WAIT;
        end
        WAIT: begin
          if (bus_done && bus_error) begin
            state <= ERROR_FIRST;
          end else if (bus_done) begin
            state <= IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Start the bridge in the first data phase cycle
  assign bus_start = (state == START);
  assign bus_write = write;
  assign bus_addr = address;
  assign bus_wdata = ahb_hwdata;

  // Drive the response
  assign ahb_hreadyout = ((state == IDLE) || (state == ERROR_SECOND)) && !early_first;
  assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND)
                   || early_first || early_second;
  assign ahb_hrdata = bus_rdata;

endmodule
