// BONHAM-MPD eight-channel macro

module bonham_mpd8 (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Ingress
  input  logic [63:0] ingress_tdata,
  input  logic        ingress_tvalid,
  output logic        ingress_tready,

  // Chain from the west
  input  logic [63:0] chain_in_tdata,
  input  logic        chain_in_tvalid,
  input  logic        chain_in_tlast,
  output logic        chain_in_tready,

  // Chain to the east
  output logic [63:0] chain_out_tdata,
  output logic        chain_out_tvalid,
  output logic        chain_out_tlast,
  input  logic        chain_out_tready,

  // Timestamp
  input  logic [47:0] ts_in,
  output logic [47:0] ts_out,

  // Fabric clock, reset and AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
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

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Eight channels in two lanes
  bonham_mpd #(
    .CHANNELS (8)
  ) u_core (
    .*
  );

endmodule
