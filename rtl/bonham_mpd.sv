// BONHAM-MPD preamble detector

module bonham_mpd #(
  parameter int CHANNELS = 4
) (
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

  localparam int LANES = CHANNELS / 4;
  localparam int UNITS = LANES + 2;

  // Resets
  logic rst_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  reset_sync u_fabric_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .rst_n       (fabric_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Configuration bus
  logic                   cfg_valid;
  logic                   cfg_write;
  logic [11:2]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [UNITS-1:0][31:0] cfg_rdata;

  logic        bus_start;
  logic        bus_write;
  logic [11:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;

  logic        access_valid;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        response_valid;
  logic [31:0] response_data;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .bus_start     (bus_start),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata)
  );

  reg_bridge u_reg_bridge (
    .hclk           (hclk),
    .fabric_rst_n   (fabric_rst_n),
    .bus_start      (bus_start),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_done       (bus_done),
    .bus_error      (bus_error),
    .bus_rdata      (bus_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  cfg_bus #(
    .UNITS (UNITS)
  ) u_cfg_bus (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .response_valid (response_valid),
    .response_data  (response_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

  // Timestamp hop
  logic [47:0] ts_local;

  ts_hop u_ts_hop (
    .clk      (core_clk),
    .ts_in    (ts_in),
    .ts_out   (ts_out),
    .ts_local (ts_local)
  );

  // Channelizer
  logic [3:0]             instance_id;
  logic                   frame_valid;
  logic [32*CHANNELS-1:0] frame_data;
  logic [47:0]            frame_ts;

  logic                   rotated_valid;
  logic [1:0]             rotated_step;
  logic [8*CHANNELS-1:0]  rotated_samples;
  logic [47:0]            rotated_ts;

  logic                   branch_valid;
  logic [36*CHANNELS-1:0] branch_data;
  logic [47:0]            branch_ts;

  logic                   transform_valid;
  logic [32*CHANNELS-1:0] transform_data;
  logic [47:0]            transform_ts;

  ingress #(
    .CHANNELS (CHANNELS)
  ) u_ingress (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .ingress_tdata   (ingress_tdata),
    .ingress_tvalid  (ingress_tvalid),
    .ingress_tready  (ingress_tready),
    .ts_local        (ts_local),
    .instance_id     (instance_id),
    .frame_released  (frame_valid),
    .rotated_valid   (rotated_valid),
    .rotated_step    (rotated_step),
    .rotated_samples (rotated_samples),
    .rotated_ts      (rotated_ts)
  );

  pfb #(
    .CHANNELS (CHANNELS)
  ) u_pfb (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[0]),
    .rotated_valid   (rotated_valid),
    .rotated_step    (rotated_step),
    .rotated_samples (rotated_samples),
    .rotated_ts      (rotated_ts),
    .branch_valid    (branch_valid),
    .branch_data     (branch_data),
    .branch_ts       (branch_ts)
  );

  fft8 #(
    .CHANNELS (CHANNELS)
  ) u_fft8 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .branch_valid    (branch_valid),
    .branch_data     (branch_data),
    .branch_ts       (branch_ts),
    .transform_valid (transform_valid),
    .transform_data  (transform_data),
    .transform_ts    (transform_ts)
  );

  frame_pacer #(
    .CHANNELS (CHANNELS)
  ) u_frame_pacer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .transform_valid (transform_valid),
    .transform_data  (transform_data),
    .transform_ts    (transform_ts),
    .frame_valid     (frame_valid),
    .frame_data      (frame_data),
    .frame_ts        (frame_ts)
  );

  // History and correlator lanes
  logic [7:0]              post_trigger;
  logic [7:0]              holdoff;
  logic [CHANNELS-1:0]     frozen;
  logic [CHANNELS-1:0]     release_channel;
  logic                    snap_start;
  logic [2:0]              snap_channel;
  logic                    snap_ready;
  logic [CHANNELS-1:0]     channel_snap_valid;
  logic [CHANNELS-1:0][31:0] channel_snap_data;
  logic                    snap_valid;
  logic [31:0]             snap_data;

  logic [LANES-1:0]        rec_valid;
  logic [LANES-1:0]        rec_ready;
  logic [64*LANES-1:0]     rec_beat0;
  logic [64*LANES-1:0]     rec_beat1;

  logic [CHANNELS-1:0]     sample_valid;
  logic [32*CHANNELS-1:0]  sample_new;
  logic [32*CHANNELS-1:0]  sample_lag16;
  logic [32*CHANNELS-1:0]  sample_lag48;
  logic [32*CHANNELS-1:0]  sample_lag64;
  logic [8*CHANNELS-1:0]   sample_pointer;
  logic [CHANNELS-1:0]     freeze_request;
  logic [LANES-1:0][7:0]   freeze_stop;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_history
    history #(
      .CHANNEL (channel)
    ) u_history (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .frame_valid     (frame_valid),
      .frame_data      (frame_data[32*channel+:32]),
      .sample_valid    (sample_valid[channel]),
      .sample_new      (sample_new[32*channel+:32]),
      .sample_lag16    (sample_lag16[32*channel+:32]),
      .sample_lag48    (sample_lag48[32*channel+:32]),
      .sample_lag64    (sample_lag64[32*channel+:32]),
      .sample_pointer  (sample_pointer[8*channel+:8]),
      .freeze_request  (freeze_request[channel]),
      .freeze_stop     (freeze_stop[channel/4]),
      .release_channel (release_channel[channel]),
      .frozen          (frozen[channel]),
      .snap_start      (snap_start),
      .snap_channel    (snap_channel),
      .snap_valid      (channel_snap_valid[channel]),
      .snap_ready      (snap_ready),
      .snap_data       (channel_snap_data[channel])
    );
  end

  // Merge the snapshot streams; only the selected history drives them
  always_comb begin
    snap_valid = 1'b0;
    snap_data = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      snap_valid = snap_valid | channel_snap_valid[channel];
      snap_data = snap_data | channel_snap_data[channel];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    corr_lane #(
      .FIRST_CHANNEL (4 * lane)
    ) u_corr_lane (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .frame_valid     (frame_valid),
      .frame_ts        (frame_ts),
      .sample_valid    (sample_valid[4*lane+:4]),
      .sample_new      (sample_new[128*lane+:128]),
      .sample_lag16    (sample_lag16[128*lane+:128]),
      .sample_lag48    (sample_lag48[128*lane+:128]),
      .sample_lag64    (sample_lag64[128*lane+:128]),
      .sample_pointer  (sample_pointer[32*lane+:32]),
      .freeze_request  (freeze_request[4*lane+:4]),
      .freeze_stop     (freeze_stop[lane]),
      .release_channel (release_channel[4*lane+:4]),
      .post_trigger    (post_trigger),
      .holdoff         (holdoff),
      .rec_valid       (rec_valid[lane]),
      .rec_ready       (rec_ready[lane]),
      .rec_beat0       (rec_beat0[64*lane+:64]),
      .rec_beat1       (rec_beat1[64*lane+:64]),
      .cfg_valid       (cfg_valid),
      .cfg_write       (cfg_write),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .cfg_rdata       (cfg_rdata[1+lane])
    );
  end

  // Records and chain
  event_merge #(
    .CHANNELS (CHANNELS)
  ) u_event_merge (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[UNITS-1]),
    .instance_id      (instance_id),
    .post_trigger     (post_trigger),
    .holdoff          (holdoff),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_beat0        (rec_beat0),
    .rec_beat1        (rec_beat1),
    .frozen           (frozen),
    .snap_start       (snap_start),
    .snap_channel     (snap_channel),
    .snap_valid       (snap_valid),
    .snap_ready       (snap_ready),
    .snap_data        (snap_data),
    .release_channel  (release_channel),
    .chain_in_tdata   (chain_in_tdata),
    .chain_in_tvalid  (chain_in_tvalid),
    .chain_in_tlast   (chain_in_tlast),
    .chain_in_tready  (chain_in_tready),
    .chain_out_tdata  (chain_out_tdata),
    .chain_out_tvalid (chain_out_tvalid),
    .chain_out_tlast  (chain_out_tlast),
    .chain_out_tready (chain_out_tready)
  );

endmodule
