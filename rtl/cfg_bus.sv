// Configuration bus

module cfg_bus #(
  parameter int STAGES = 3,
  parameter int UNITS  = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Access from the bridge
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [11:2]            access_addr,
  input  logic [31:0]            access_wdata,
  output logic                   response_valid,
  output logic [31:0]            response_data,

  // Strobe to the units
  output logic                   cfg_valid,
  output logic                   cfg_write,
  output logic [11:2]            cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [UNITS-1:0][31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D50_4401;

  logic [STAGES-1:0]       send_valid;
  logic [STAGES-1:0]       send_write;
  logic [STAGES-1:0][11:2] send_addr;
  logic [STAGES-1:0][31:0] send_wdata;
  logic                    answer_valid;
  logic [31:0]             id_rdata;
  logic [31:0]             merged_rdata;
  logic [STAGES-1:0]       return_valid;
  logic [STAGES-1:0][31:0] return_data;

  // Carry the strobe out to the units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid <= '0;
      send_write <= '0;
      send_addr <= '0;
      send_wdata <= '0;
    end else begin
      send_valid[0] <= access_valid;
      send_write[0] <= access_write;
      send_addr[0] <= access_addr;
      send_wdata[0] <= access_wdata;
      for (int i = 1; i < STAGES; i++) begin
        send_valid[i] <= send_valid[i-1];
        send_write[i] <= send_write[i-1];
        send_addr[i] <= send_addr[i-1];
        send_wdata[i] <= send_wdata[i-1];
      end
    end
  end

  assign cfg_valid = send_valid[STAGES-1];
  assign cfg_write = send_write[STAGES-1];
  assign cfg_addr = send_addr[STAGES-1];
  assign cfg_wdata = send_wdata[STAGES-1];

  // Answer the ID register like a unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      id_rdata <= '0;
    end else begin
      answer_valid <= cfg_valid;
      if (cfg_valid && !cfg_write && (cfg_addr == '0)) begin
        id_rdata <= ID_VALUE;
      end else begin
        id_rdata <= '0;
      end
    end
  end

  // Merge the read data
  always_comb begin
    merged_rdata = id_rdata;
    for (int u = 0; u < UNITS; u++) begin
      merged_rdata = merged_rdata | cfg_rdata[u];
    end
  end

  // Carry the answer back to the bridge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_data <= '0;
    end else begin
      return_valid[0] <= answer_valid;
      return_data[0] <= merged_rdata;
      for (int i = 1; i < STAGES; i++) begin
        return_valid[i] <= return_valid[i-1];
        return_data[i] <= return_data[i-1];
      end
    end
  end

  assign response_valid = return_valid[STAGES-1];
  assign response_data = return_data[STAGES-1];

endmodule
