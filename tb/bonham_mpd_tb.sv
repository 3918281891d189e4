// BONHAM-MPD top-level testbench

`timescale 1ns/1ps

// Size under test, set from the design description's bench defines
`ifndef BENCH_CHANNELS
`define BENCH_CHANNELS 4
`endif
`ifndef BENCH_DUT
`define BENCH_DUT bonham_mpd
`endif

module bonham_mpd_tb;

  import bonham_tb_pkg::*;

  localparam int CHANNELS = `BENCH_CHANNELS;
  localparam string CASE_DIRECTORY = (CHANNELS == 4) ? "tests/cases/" : "tests/cases8/";
  localparam int BEATS_PER_FRAME = CHANNELS / 2;
  localparam int BEAT_SPACING = 8 / CHANNELS;
  localparam logic [31:0] CHANNEL_MASK = (32'h1 << CHANNELS) - 1;
  localparam int LAST = CHANNELS - 1;
  localparam int MAX_CASE_BEATS = 131072;
  localparam int MAX_CASE_EXPECTED = 131072;
  localparam int MAX_CASE_CONFIG = 1024;
  localparam int MAX_FRAMES = 8192;
  localparam int AHB_WAIT_LIMIT = 200;

  // Wait states of an OKAY access at the specified clocks, or one more (interface specification, Registers)
  localparam int AHB_READ_WAITS = 10;
  localparam int AHB_WRITE_WAITS = 8;
  // Most wait states of an access whose address phase is in the last data cycle of a write or in the cycle after it:
  // it waits for the write's handshake to return
  localparam int AHB_READ_WAITS_AFTER_WRITE = 13;
  localparam int AHB_WRITE_WAITS_AFTER_WRITE = 10;

  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int STREAM_WRITE_SETTLE = 150;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic [63:0] ingress_tdata;
  logic        ingress_tvalid;
  logic        ingress_tready;
  logic [63:0] chain_in_tdata;
  logic        chain_in_tvalid;
  logic        chain_in_tlast;
  logic        chain_in_tready;
  logic [63:0] chain_out_tdata;
  logic        chain_out_tvalid;
  logic        chain_out_tlast;
  logic        chain_out_tready;
  logic [47:0] ts_in;
  logic [47:0] ts_out;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `BENCH_DUT dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ingress_tdata    (ingress_tdata),
    .ingress_tvalid   (ingress_tvalid),
    .ingress_tready   (ingress_tready),
    .chain_in_tdata   (chain_in_tdata),
    .chain_in_tvalid  (chain_in_tvalid),
    .chain_in_tlast   (chain_in_tlast),
    .chain_in_tready  (chain_in_tready),
    .chain_out_tdata  (chain_out_tdata),
    .chain_out_tvalid (chain_out_tvalid),
    .chain_out_tlast  (chain_out_tlast),
    .chain_out_tready (chain_out_tready),
    .ts_in            (ts_in),
    .ts_out           (ts_out),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // The bench is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Run settings and reporting

  string test_name;
  string case_name;
  int unsigned seed;
  int unsigned random_state;
  real core_period;
  real hclk_period;
  real hclk_phase;
  real core_drive_delay;
  real hclk_drive_delay;
  int error_count = 0;
  bit run_finished = 0;
  bit verbose = 0;
  longint timeout_cycles;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int unsigned hash_name(string name);
    int unsigned h;
    h = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++)
      h = (h ^ name[i]) * 32'h0100_0193;
    return h;
  endfunction

  task automatic report_result();
    if (ahb_wait_max > 0)
      $display("[%0d] AHB: %0d accesses, %0d ERROR responses, %0d to %0d wait states for OKAY", cycle, ahb_accesses,
               ahb_errors_seen, ahb_wait_min, ahb_wait_max);
    $display("[%0d] summary: %0d beats accepted, %0d packets out (%0d local, %0d west, %0d aborts after reset, %0d aborts closing west packets), %0d errors",
             cycle, ingress_accepted, rx_packet_count, rx_local_count, rx_west_count, local_abort_count,
             cut_abort_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d check(s) failed in run %s", error_count, test_name);
  endtask

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL [%0d] %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Clocks and resets

  longint cycle = 0;
  longint hcycle = 0;
  realtime last_core_edge = 0;
  realtime last_hclk_edge = 0;

  initial begin
    test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = hash_name(test_name);
    random_state = seed | 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.667;
    hclk_period = 20.05 + 0.1 * real'(random32() % 1000) / 1000.0;
    hclk_phase = 19.0 * real'(random32() % 1000) / 1000.0 + 0.5;
    core_drive_delay = core_period / 5.0;
    hclk_drive_delay = 2.0;
    $display("[0] run %s, seed %0d, core_clk %.3f ns, hclk %.3f ns with phase %.3f ns",
             test_name, seed, core_period, hclk_period, hclk_phase);
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 0;
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(posedge hclk) begin
    last_hclk_edge = $realtime;
    hcycle = hcycle + 1;
  end

  // Reset pins and the windows around them
  longint core_reset_fall_cycle = -1000;
  longint core_reset_rise_cycle = -1000;
  longint fabric_reset_fall_hcycle = -1000;
  longint fabric_reset_rise_hcycle = -1000;
  bit core_reset_window = 1;
  bit fabric_reset_window = 1;
  int core_resets = 0;

  // Drive core_rst_n low for at least the stated minimum, at a random phase
  task automatic pulse_core_reset(real low_ns, bit hold_for_caller);
    #(real'(random32() % 997) / 100.0 + 0.37);
    core_rst_n = 0;
    core_reset_window = 1;
    core_reset_fall_cycle = cycle;
    $display("[%0d] core_rst_n asserted", cycle);
    if (hold_for_caller)
      return;
    #(low_ns);
    release_core_reset();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    core_reset_rise_cycle = cycle;
    core_resets++;
    $display("[%0d] core_rst_n released", cycle);
    core_reset_released();
    fork
      begin
        repeat (12) @(posedge core_clk);
        core_reset_window = 0;
      end
    join_none
  endtask

  task automatic pulse_fabric_reset(real low_ns);
    #(real'(random32() % 997) / 100.0 + 0.41);
    hresetn = 0;
    fabric_reset_window = 1;
    fabric_reset_fall_hcycle = hcycle;
    $display("[%0d] hresetn asserted", cycle);
    #(low_ns);
    hresetn = 1;
    fabric_reset_rise_hcycle = hcycle;
    $display("[%0d] hresetn released", cycle);
    fork
      begin
        repeat (10) @(posedge hclk);
        fabric_reset_window = 0;
      end
    join_none
  endtask

  // Timestamps

  logic [47:0] ts_origin = 48'h0;
  logic [47:0] ts_during [0:3];
  logic [3:0] instance_value = 4'd0;

  function automatic logic [47:0] ts_of_cycle(longint c);
    return ts_origin + 48'(c);
  endfunction

  // Ingress driver

  longint stim_cycle [];
  logic [63:0] stim_data [];
  longint stim_accept [];
  int stim_count = 0;
  int stim_next = 0;
  bit stim_active = 0;
  bit stim_strict = 1;
  longint stim_base = 0;
  int in_present = -1;
  bit ingress_filler = 0;
  longint ingress_accepted = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  int late_beats = 0;
  longint ingress_credit_waits = 0;
  int stim_hold = 1 << 30;

  // Frame timing seen at the ingress
  logic [47:0] frame_ts [MAX_FRAMES];
  longint frame_last_cycle [MAX_FRAMES];
  int frame_of_ts [logic [47:0]];

  function automatic void ingress_sample(longint c, bit valid, bit ready);
    int frame;
    if (!valid)
      return;
    if (ready) begin
      if (in_present >= 0) begin
        stim_accept[in_present] = c;
        ingress_accepted++;
        if (first_accept_cycle < 0)
          first_accept_cycle = c;
        last_accept_cycle = c;
        frame = in_present / BEATS_PER_FRAME;
        if (frame < MAX_FRAMES) begin
          if (in_present % BEATS_PER_FRAME == 0) begin
            frame_ts[frame] = ts_of_cycle(c) + 48'(instance_value);
            frame_of_ts[frame_ts[frame]] = frame;
          end
          if (in_present % BEATS_PER_FRAME == BEATS_PER_FRAME - 1)
            frame_last_cycle[frame] = c;
        end
      end else if (in_present == -2 && !core_rst_n) begin
        fail("ingress beat accepted while core_rst_n is low");
      end
      in_present = -1;
    end else if (in_present >= 0 && stim_strict && !core_reset_window) begin
      late_beats++;
      fail($sformatf("ingress beat %0d (stimulus cycle %0d) not accepted in its cycle, ingress_tready low",
                     in_present, stim_cycle[in_present]));
    end
  endfunction

  task automatic ingress_drive(longint c);
    if (in_present == -1) begin
      if (stim_active && stim_next < stim_count && stim_next < stim_hold && stim_base + stim_cycle[stim_next] <= c) begin
        in_present = stim_next;
        stim_next++;
      end else if (ingress_filler) begin
        in_present = -2;
      end
    end
    if (in_present >= 0) begin
      ingress_tvalid = 1;
      ingress_tdata = stim_data[in_present];
    end else if (in_present == -2) begin
      ingress_tvalid = 1;
      ingress_tdata = {random32(), random32()};
    end else begin
      ingress_tvalid = 0;
      ingress_tdata = 64'h0;
    end
  endtask

  function automatic bit stimulus_done();
    return stim_next >= stim_count && in_present == -1;
  endfunction

  // West chain driver

  west_packet west_queue[$];
  west_packet west_expect[$];
  west_packet west_current = null;
  int west_index = 0;
  int west_wait = 0;
  bit west_stall_done = 0;
  bit west_presenting = 0;
  bit west_filler = 0;
  longint west_beats_accepted = 0;
  longint west_last_accept = -1;
  bit measure_latency = 0;
  longint latency_fifo[$];
  longint latency_max = -1;
  longint latency_min = 1000;
  longint latency_count = 0;

  function automatic void west_sample(longint c, bit valid, bit ready, bit last);
    if (!(valid && ready))
      return;
    if (west_filler && !core_rst_n) begin
      fail("chain_in beat accepted while core_rst_n is low");
      return;
    end
    if (!west_presenting || west_current == null)
      return;
    west_beats_accepted++;
    west_last_accept = c;
    west_current.last_accept_cycle = c;
    if (measure_latency)
      latency_fifo.push_back(c);
    west_presenting = 0;
    west_index++;
    if (west_index >= west_current.beat.size())
      west_current = null;
  endfunction

  task automatic west_drive();
    if (!west_presenting) begin
      if (west_current == null && west_queue.size() > 0) begin
        west_current = west_queue.pop_front();
        west_index = 0;
        west_wait = west_current.gap_before;
        west_stall_done = 0;
      end
      if (west_current != null && west_current.stall_at == west_index && !west_stall_done) begin
        west_stall_done = 1;
        if (west_current.cut) begin
          west_current = null;
        end else begin
          west_wait = west_wait + west_current.stall_cycles;
        end
      end
      if (west_current != null) begin
        if (west_wait > 0)
          west_wait--;
        else if (west_current.idle_percent > 0 && random_range(0, 99) < west_current.idle_percent)
          west_wait = 0;
        else
          west_presenting = 1;
      end
    end
    if (west_presenting) begin
      chain_in_tvalid = 1;
      chain_in_tdata = west_current.beat[west_index];
      chain_in_tlast = (west_index == west_current.beat.size() - 1);
    end else if (west_filler) begin
      chain_in_tvalid = 1;
      chain_in_tdata = {random32(), random32()};
      chain_in_tlast = 0;
    end else begin
      chain_in_tvalid = 0;
      chain_in_tdata = 64'h0;
      chain_in_tlast = 0;
    end
  endtask

  function automatic void west_send(west_packet w);
    west_queue.push_back(w);
    west_expect.push_back(w);
  endfunction

  function automatic west_packet make_west_packet(int length, int gap, int idle_percent);
    west_packet w;
    w = new;
    w.gap_before = gap;
    w.idle_percent = idle_percent;
    w.stall_at = -1;
    w.stall_cycles = 0;
    w.cut = 0;
    w.last_accept_cycle = -1;
    // Use instance numbers 8 to 15 so that west records never look local
    w.beat.push_back({RECORD_MARKER, 4'(8 + random_range(0, 7)), 3'(random_range(0, 7)),
                      1'(length == ABORT_BEATS), 16'h0, random32()});
    for (int i = 1; i < length; i++)
      w.beat.push_back({random32(), random32()});
    return w;
  endfunction

  function automatic west_packet make_west_abort();
    west_packet w;
    w = new;
    w.gap_before = 2;
    w.idle_percent = 0;
    w.stall_at = -1;
    w.cut = 0;
    w.last_accept_cycle = -1;
    for (int i = 0; i < ABORT_BEATS; i++)
      w.beat.push_back(ABORT_BEAT);
    return w;
  endfunction

  // chain_out ready pattern

  localparam int OUT_READY = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_STALL = 2;
  localparam int OUT_BURSTY = 3;
  int out_mode = OUT_READY;
  int out_ready_percent = 100;
  int out_stall_left = 0;
  longint out_stall_total = 0;

  task automatic out_ready_drive();
    bit ready;
    case (out_mode)
      OUT_READY: ready = 1;
      OUT_STALL: ready = 0;
      OUT_RANDOM: ready = random_range(0, 99) < out_ready_percent;
      default: begin
        if (out_stall_left > 0) begin
          out_stall_left--;
          ready = 0;
        end else if (random_range(0, 999) < 2) begin
          out_stall_left = random_range(150, 700);
          ready = 0;
        end else begin
          ready = random_range(0, 99) < out_ready_percent;
        end
      end
    endcase
    if (!ready)
      out_stall_total++;
    chain_out_tready = ready;
  endtask

  // Core-domain sampling, checks and drive

  bit p_out_valid = 0;
  bit p_out_ready = 0;
  bit p_out_last = 0;
  logic [63:0] p_out_data = 64'h0;
  longint out_present_cycle = 0;
  int core_low_cycles = 0;
  bit accepted_before = 0;
  bit checks_armed = 0;
  bit expect_abort_next = 0;
  chain_packet rx_current = null;
  longint rx_partial_flushed = 0;

  always @(posedge core_clk) begin
    // Sample as four-state values, so that the unknown checks below can fail
    logic in_valid;
    logic in_ready;
    logic ci_valid;
    logic ci_ready;
    logic ci_last;
    logic out_valid;
    logic out_ready;
    logic out_last;
    logic [63:0] out_data;
    logic [47:0] ts_sampled;
    longint c;

    last_core_edge = $realtime;
    cycle = cycle + 1;
    c = cycle - 1;
    in_valid = ingress_tvalid;
    in_ready = ingress_tready;
    ci_valid = chain_in_tvalid;
    ci_ready = chain_in_tready;
    ci_last = chain_in_tlast;
    out_valid = chain_out_tvalid;
    out_ready = chain_out_tready;
    out_last = chain_out_tlast;
    out_data = chain_out_tdata;
    ts_sampled = ts_out;

    // Check ts_out against ts_in one cycle earlier
    if (cycle >= 3 && ts_sampled !== ts_during[(c - 1) % 4])
      fail($sformatf("ts_out %h, expected ts_in of the previous cycle %h", ts_sampled, ts_during[(c - 1) % 4]));

    // Check handshakes while the core is in reset
    if (!core_rst_n)
      core_low_cycles++;
    else
      core_low_cycles = 0;
    if (core_low_cycles > RESET_SETTLE_CYCLES) begin
      check(in_ready === 1'b0, "ingress_tready high while the core is in reset");
      check(ci_ready === 1'b0, "chain_in_tready high while the core is in reset");
      check(out_valid === 1'b0, "chain_out_tvalid high while the core is in reset");
    end

    // Check the ready pattern: at 4 channels low only in the clock after an accepted beat
    if (checks_armed && core_rst_n && !core_reset_window && stim_strict && !ingress_filler)
      check(in_ready === (CHANNELS == 4 ? !accepted_before : 1'b1),
            $sformatf("ingress_tready %0d, expected %0d at the rated input", in_ready,
                      CHANNELS == 4 ? !accepted_before : 1'b1));
    if (in_valid && !in_ready && !accepted_before && in_present >= 0 && core_rst_n && !core_reset_window)
      ingress_credit_waits++;
    accepted_before = in_valid && in_ready;

    // Check control outputs for unknowns
    if (checks_armed && !core_reset_window) begin
      check(!$isunknown(in_ready), "ingress_tready unknown");
      check(!$isunknown(ci_ready), "chain_in_tready unknown");
      check(!$isunknown(out_valid), "chain_out_tvalid unknown");
      if (out_valid === 1'b1) begin
        check(!$isunknown(out_last), "chain_out_tlast unknown while valid");
        check(!$isunknown(out_data), "chain_out_tdata unknown while valid");
      end
    end

    // Check chain_out stream rules
    if (checks_armed && !core_reset_window && p_out_valid && !p_out_ready) begin
      check(out_valid, "chain_out_tvalid fell without a handshake");
      if (out_valid) begin
        check(out_data === p_out_data, $sformatf("chain_out_tdata changed while stalled (%h to %h)", p_out_data, out_data));
        check(out_last === p_out_last, "chain_out_tlast changed while stalled");
      end
    end

    // Follow the streams
    ingress_sample(c, in_valid, in_ready);
    west_sample(c, ci_valid, ci_ready, ci_last);
    if (out_valid && (!p_out_valid || p_out_ready))
      out_present_cycle = c;
    if (checks_armed && out_valid && out_ready)
      rx_beat(c, out_data, out_last);

    p_out_valid = out_valid;
    p_out_ready = out_ready;
    p_out_last = out_last;
    p_out_data = out_data;

    #(core_drive_delay);
    ts_in = ts_of_cycle(cycle);
    ts_during[cycle % 4] = ts_in;
    ingress_drive(cycle);
    west_drive();
    out_ready_drive();
  end

  // Check that handshakes move only at their clock edge
  always @(chain_in_tready)
    if (checks_armed && $realtime != last_core_edge)
      fail($sformatf("chain_in_tready changed at %.3f ns, away from a core_clk edge", $realtime));

  always @(chain_out_tvalid)
    if (checks_armed && $realtime != last_core_edge)
      fail($sformatf("chain_out_tvalid changed at %.3f ns, away from a core_clk edge", $realtime));

  always @(ingress_tready)
    if (checks_armed && (core_reset_window || !core_rst_n) && $realtime != last_core_edge)
      fail($sformatf("ingress_tready changed at %.3f ns near a reset, away from a core_clk edge", $realtime));

  always @(ahb_hreadyout)
    if (checks_armed && (core_reset_window || fabric_reset_window || !core_rst_n || !hresetn) &&
        $realtime != last_hclk_edge)
      fail($sformatf("ahb_hreadyout changed at %.3f ns near a reset, away from an hclk edge", $realtime));

  // chain_out monitor and scoreboard

  localparam int MATCH_ORDERED = 0;
  localparam int MATCH_SET = 1;
  localparam int MATCH_SUBSEQUENCE = 2;

  chain_packet local_expect[$];
  int match_mode = MATCH_ORDERED;
  bit hold_local = 0;
  chain_packet held_local[$];
  int loose_flag [CHANNELS];
  bit loose_channel [CHANNELS];
  bit loose_beat1_valid [CHANNELS];
  logic [63:0] loose_beat1 [CHANNELS];
  bit loose_sample_valid [CHANNELS];
  logic [31:0] loose_sample [CHANNELS];
  logic [47:0] last_ts_of_channel [CHANNELS];
  bit seen_channel [CHANNELS];
  int rx_by_channel [CHANNELS];
  int loose_by_channel [CHANNELS];
  int missing_by_channel [CHANNELS];
  longint rx_packet_count = 0;
  longint rx_local_count = 0;
  longint rx_west_count = 0;
  int local_abort_count = 0;
  int cut_abort_count = 0;
  string source_sequence = "";
  longint snapshot_clocks_max = 0;
  longint snapshot_clocks_min = 1 << 30;
  longint snapshot_packets = 0;
  longint blind_max = -1;
  int local_since_west = 0;
  int west_since_local [$];

  task automatic rx_beat(longint c, logic [63:0] data, bit last);
    if (rx_current == null) begin
      rx_current = new;
      rx_current.first_cycle = out_present_cycle;
    end
    rx_current.beat.push_back(data);
    rx_current.beat_cycle.push_back(out_present_cycle);
    rx_current.last_cycle = c;
    if (measure_latency) begin
      if (latency_fifo.size() == 0) begin
        fail("chain_out beat with no west beat accepted before it");
      end else begin
        longint latency;
        latency = out_present_cycle - latency_fifo.pop_front();
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > 3)
          fail($sformatf("pass-through latency %0d cycles, more than 3", latency));
      end
    end
    if (last) begin
      chain_packet p;
      p = rx_current;
      rx_current = null;
      rx_packet_done(p);
    end
  endtask

  // Drop a packet cut by a core reset; the receiver discards it
  function automatic void core_reset_released();
    if (rx_current != null) begin
      $display("[%0d] chain_out packet cut by the core reset after %0d beats", cycle, rx_current.beat.size());
      rx_partial_flushed++;
      rx_current = null;
    end
    expect_abort_next = 1;
  endfunction

  function automatic bit west_prefix_matches(west_packet w, chain_packet p, int length);
    if (w.beat.size() < length)
      return 0;
    for (int i = 0; i < length; i++)
      if (p.beat[i] !== w.beat[i])
        return 0;
    return 1;
  endfunction

  function automatic void rx_packet_done(chain_packet p);
    rx_packet_count++;
    if (p.beat.size() == ABORT_BEATS && is_abort_tail(p))
      p.kind = KIND_ABORT;
    else if (is_abort_tail(p))
      p.kind = KIND_CUT;
    else
      p.kind = KIND_DATA;

    if (p.kind == KIND_ABORT) begin
      if (expect_abort_next) begin
        expect_abort_next = 0;
        local_abort_count++;
        $display("[%0d] abort packet after the core reset, cycles %0d to %0d", cycle, p.first_cycle, p.last_cycle);
      end else if (west_expect.size() > 0 && west_expect[0].beat.size() == ABORT_BEATS &&
                   west_expect[0].beat[0] === ABORT_BEAT && !west_expect[0].cut) begin
        void'(west_expect.pop_front());
        rx_west_count++;
        source_sequence = {source_sequence, "A"};
      end else begin
        fail($sformatf("unexpected abort packet, cycles %0d to %0d", p.first_cycle, p.last_cycle));
      end
      return;
    end

    if (expect_abort_next) begin
      fail($sformatf("first packet after a core reset is not an abort packet: %s", describe_record(p)));
      expect_abort_next = 0;
    end

    if (p.kind == KIND_CUT) begin
      int prefix;
      prefix = p.beat.size() - ABORT_BEATS;
      if (west_expect.size() > 0 && west_expect[0].cut && west_prefix_matches(west_expect[0], p, prefix) &&
          prefix == west_expect[0].stall_at) begin
        longint quiet;
        quiet = p.beat_cycle[prefix] - west_expect[0].last_accept_cycle;
        cut_abort_count++;
        $display("[%0d] west packet cut after %0d beats closed by an abort packet, %0d cycles after its last beat",
                 cycle, prefix, quiet);
        check(quiet > 256 && quiet <= 266,
              $sformatf("abort packet began %0d cycles after the last west beat, expected just after 256 quiet clocks", quiet));
        void'(west_expect.pop_front());
        rx_west_count++;
        source_sequence = {source_sequence, "X"};
      end else begin
        fail($sformatf("packet of %0d beats ends in an abort packet, but no west packet was cut there", p.beat.size()));
      end
      return;
    end

    if (west_expect.size() > 0 && !west_expect[0].cut && west_prefix_matches(west_expect[0], p, p.beat.size()) &&
        west_expect[0].beat.size() == p.beat.size()) begin
      void'(west_expect.pop_front());
      rx_west_count++;
      local_since_west++;
      source_sequence = {source_sequence, "W"};
      return;
    end

    rx_local_count++;
    if (verbose)
      $display("[%0d] local packet, cycles %0d to %0d: %s", cycle, p.first_cycle, p.last_cycle, describe_record(p));
    west_since_local.push_back(local_since_west);
    local_since_west = 0;
    source_sequence = {source_sequence, "L"};
    local_packet_done(p);
  endfunction

  function automatic bit record_shape_ok(chain_packet p, output string why);
    logic [63:0] b0;
    why = "";
    if (p.beat.size() != 2 && p.beat.size() != ABORT_BEATS) begin
      why = $sformatf("length %0d is neither 2 nor 130", p.beat.size());
      return 0;
    end
    b0 = p.beat[0];
    if (b0[63:56] != RECORD_MARKER) begin
      why = "no record marker";
      return 0;
    end
    if (b0[48] != (p.beat.size() == ABORT_BEATS)) begin
      why = "snapshot flag does not match the length";
      return 0;
    end
    return 1;
  endfunction

  function automatic void local_packet_done(chain_packet p);
    string why;
    int channel;
    logic [63:0] b0;
    logic [63:0] b1;

    if (!record_shape_ok(p, why)) begin
      fail($sformatf("local packet malformed (%s): %s", why, describe_record(p)));
      return;
    end
    b0 = p.beat[0];
    b1 = p.beat[1];
    channel = int'(b0[51:49]);
    rx_by_channel[channel]++;

    // Measure the snapshot packet and the channel's blind time
    if (b0[48]) begin
      longint clocks;
      clocks = p.last_cycle - p.first_cycle + 1;
      snapshot_packets++;
      if (clocks > snapshot_clocks_max)
        snapshot_clocks_max = clocks;
      if (clocks < snapshot_clocks_min)
        snapshot_clocks_min = clocks;
      if (frame_of_ts.exists(b0[47:0])) begin
        longint newest;
        newest = longint'(frame_of_ts[b0[47:0]]) + 255 - longint'($signed(b1[15:0]));
        if (newest >= 0 && newest < MAX_FRAMES && newest < stim_count / BEATS_PER_FRAME && frame_last_cycle[newest] > 0) begin
          longint blind;
          blind = p.last_cycle - frame_last_cycle[newest];
          if (blind > blind_max)
            blind_max = blind;
        end
      end
    end

    // Records carry the frame timestamp order per channel
    if (seen_channel[channel] && $signed(b0[47:0] - last_ts_of_channel[channel]) < 0 && match_mode != MATCH_ORDERED)
      fail($sformatf("channel %0d record timestamp %h earlier than its previous %h", channel, b0[47:0],
                     last_ts_of_channel[channel]));
    seen_channel[channel] = 1;
    last_ts_of_channel[channel] = b0[47:0];

    // Hold the packet while its expectation waits for the acceptance times
    if (hold_local) begin
      held_local.push_back(p);
      return;
    end
    match_local(p, channel);
  endfunction

  function automatic void match_local(chain_packet p, int channel);
    case (match_mode)
      MATCH_ORDERED: begin
        if (local_expect.size() == 0) begin
          fail($sformatf("unexpected local packet: %s", describe_record(p)));
        end else if (!same_beats(local_expect[0], p)) begin
          report_difference(local_expect[0], p);
          void'(local_expect.pop_front());
        end else begin
          void'(local_expect.pop_front());
        end
      end
      MATCH_SET: begin
        int found;
        found = -1;
        for (int i = 0; i < local_expect.size(); i++)
          if (same_beats(local_expect[i], p)) begin
            found = i;
            break;
          end
        if (found >= 0)
          local_expect.delete(found);
        else
          loose_or_fail(p, channel);
      end
      default: begin
        int found;
        found = -1;
        for (int i = 0; i < local_expect.size(); i++)
          if (same_beats(local_expect[i], p)) begin
            found = i;
            break;
          end
        if (found >= 0) begin
          // Records of the channel queued ahead of this one were dropped
          for (int i = found - 1; i >= 0; i--)
            if (local_expect[i].beat[0][51:49] == 3'(channel)) begin
              missing_by_channel[channel]++;
              local_expect.delete(i);
              found--;
            end
          local_expect.delete(found);
        end else begin
          loose_or_fail(p, channel);
        end
      end
    endcase
  endfunction

  function automatic void report_difference(chain_packet expected, chain_packet actual);
    int shown;
    fail($sformatf("local packet differs from the expected one\n    expected %s\n    received %s (cycles %0d to %0d)",
                   describe_record(expected), describe_record(actual), actual.first_cycle, actual.last_cycle));
    shown = 0;
    for (int i = 0; i < expected.beat.size() && i < actual.beat.size() && shown < 4; i++)
      if (expected.beat[i] !== actual.beat[i]) begin
        $display("    beat %0d expected %h received %h", i, expected.beat[i], actual.beat[i]);
        shown++;
      end
  endfunction

  function automatic void loose_or_fail(chain_packet p, int channel);
    logic [63:0] b0;
    logic [63:0] b1;
    string closest;
    b0 = p.beat[0];
    b1 = p.beat[1];
    if (!loose_channel[channel]) begin
      closest = "none";
      foreach (local_expect[i])
        if (local_expect[i].beat[0][51:49] == 3'(channel)) begin
          closest = describe_record(local_expect[i]);
          break;
        end
      fail($sformatf("unexpected local packet: %s\n    first expected of that channel: %s", describe_record(p), closest));
      return;
    end
    loose_by_channel[channel]++;
    if (b0[55:52] != instance_value)
      fail($sformatf("record instance %0d, INSTANCE is %0d: %s", b0[55:52], instance_value, describe_record(p)));
    if (!frame_of_ts.exists(b0[47:0]))
      fail($sformatf("record timestamp is not the timestamp of any frame: %s", describe_record(p)));
    if (loose_flag[channel] >= 0 && b0[48] != loose_flag[channel][0])
      fail($sformatf("channel %0d record snapshot flag %0d, expected %0d: %s", channel, b0[48], loose_flag[channel],
                     describe_record(p)));
    if (loose_beat1_valid[channel] && b1 !== loose_beat1[channel])
      fail($sformatf("channel %0d record beat 1 %h, expected %h", channel, b1, loose_beat1[channel]));
    if (loose_sample_valid[channel] && p.beat.size() == ABORT_BEATS)
      for (int i = 2; i < ABORT_BEATS; i++)
        if (p.beat[i] !== {loose_sample[channel], loose_sample[channel]}) begin
          fail($sformatf("channel %0d snapshot beat %0d is %h, expected the steady sample %h twice", channel, i,
                         p.beat[i], loose_sample[channel]));
          break;
        end
  endfunction

  // AHB-Lite master and response checks

  bit ahb_busy = 0;
  bit ahb_data_phase = 0;
  int ahb_wait_min = 1 << 30;
  int ahb_wait_max = 0;
  // The hclk edge that ended the data phase of the last write
  realtime ahb_write_end_time = -1.0e9;
  bit ahb_error_first = 0;
  int ahb_errors_seen = 0;
  int ahb_accesses = 0;
  logic [31:0] shadow [logic [11:0]];

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
  end

  // Requests to the AHB agent, one at a time
  bit ahb_request = 0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [31:0] response_data;
  int response_status;
  bit request_pipelined = 0;
  bit follow_write;
  logic [11:0] follow_address;
  logic [31:0] follow_data;
  int follow_status;

  // Single transfer; returns OKAY, ERROR or abandoned by a fabric reset
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output int status);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_size = size;
    ahb_request = 1;
    wait (ahb_request == 0);
    read_data = response_data;
    status = response_status;
  endtask

  // A refused transfer, then a word access whose address phase sits in the
  // second ERROR cycle, as AHB-Lite allows. Both responses are returned.
  task automatic ahb_refused_then(input bit write, input logic [11:0] address, input logic [2:0] size,
                                  input bit next_write, input logic [11:0] next_address,
                                  input logic [31:0] next_data, output int first_status,
                                  output logic [31:0] read_data, output int status);
    follow_write = next_write;
    follow_address = next_address;
    follow_data = next_data;
    request_write = write;
    request_address = address;
    request_data = 32'h0000_0003;
    request_size = size;
    request_pipelined = 1;
    ahb_request = 1;
    wait (ahb_request == 0);
    request_pipelined = 0;
    first_status = response_status;
    read_data = response_data;
    status = follow_status;
  endtask

  initial begin
    forever begin
      wait (ahb_request == 1);
      if (request_pipelined)
        ahb_agent_pipelined(request_write, request_address, request_data, request_size, follow_write,
                            follow_address, follow_data, response_status, response_data, follow_status);
      else
        ahb_agent_transfer(request_write, request_address, request_data, request_size, response_data,
                           response_status);
      ahb_request = 0;
    end
  end

  task automatic ahb_agent_pipelined(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                     input logic [2:0] size, input bit next_write, input logic [11:0] next_address,
                                     input logic [31:0] next_data, output int first_status,
                                     output logic [31:0] read_data, output int status);
    int waits;
    bit first_error;
    first_status = AHB_ABANDONED;
    status = AHB_ABANDONED;
    read_data = 32'h0;
    @(posedge hclk);
    #(hclk_drive_delay);
    ahb_busy = 1;
    ahb_accesses += 2;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    // Address phase of the refused transfer
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail("AHB address phase never taken");
        #(hclk_drive_delay);
        ahb_idle();
        return;
      end
    end
    ahb_data_phase = 1;
    #(hclk_drive_delay);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;

    // Present the next address phase once the first ERROR cycle is seen
    first_error = 0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        first_status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        break;
      end
      if (ahb_hresp === 1'b1 && !first_error) begin
        first_error = 1;
        #(hclk_drive_delay);
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = next_address;
        ahb_hwrite = next_write;
        ahb_hsize = 3'd2;
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB access to %h never completes", address));
        #(hclk_drive_delay);
        ahb_idle();
        return;
      end
    end
    if (first_status == AHB_ERROR)
      ahb_errors_seen++;
    if (!first_error) begin
      fail($sformatf("AHB access to %h of size %0d ended without an ERROR cycle; next transfer not presented",
                     address, size));
      #(hclk_drive_delay);
      ahb_idle();
      return;
    end

    // Data phase of the next transfer, whose address phase ended at this edge
    #(hclk_drive_delay);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = next_write ? next_data : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        read_data = ahb_hrdata;
        if (status == AHB_ERROR)
          ahb_errors_seen++;
        break;
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB access to %h after an ERROR never completes", next_address));
        status = AHB_ERROR;
        break;
      end
    end
    #(hclk_drive_delay);
    ahb_idle();
  endtask

  task automatic ahb_agent_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output int status);
    int waits;
    int bridge_waits;
    int bridge_waits_max;
    realtime address_end_time;
    bit first_error;
    bit started_in_reset;
    bridge_waits = write ? AHB_WRITE_WAITS : AHB_READ_WAITS;
    status = AHB_ABANDONED;
    read_data = 32'h0;
    @(posedge hclk);
    #(hclk_drive_delay);
    ahb_busy = 1;
    ahb_accesses++;
    started_in_reset = !hresetn;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    // Wait for the address phase to be taken
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn && !started_in_reset) begin
        #(hclk_drive_delay);
        ahb_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        address_end_time = $realtime;
        break;
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail("AHB address phase never taken");
        ahb_idle();
        return;
      end
    end

    // Data phase
    ahb_data_phase = 1;
    #(hclk_drive_delay);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    waits = 0;
    first_error = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn && !started_in_reset) begin
        #(hclk_drive_delay);
        ahb_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        read_data = ahb_hrdata;
        if (!write && status == AHB_OKAY)
          check(!$isunknown(read_data), $sformatf("AHB read data unknown at %h", address));
        if (status == AHB_OKAY) begin
          // An address phase in the write's last data cycle ends at the same edge as that cycle, one in the cycle
          // after it an hclk period later
          if (address_end_time - ahb_write_end_time < 1.5 * hclk_period)
            bridge_waits_max = write ? AHB_WRITE_WAITS_AFTER_WRITE : AHB_READ_WAITS_AFTER_WRITE;
          else
            bridge_waits_max = bridge_waits + 1;
          check(waits >= bridge_waits && waits <= bridge_waits_max,
                $sformatf("AHB %s at %h ended OKAY after %0d wait states, expected %0d to %0d",
                          write ? "write" : "read", address, waits, bridge_waits, bridge_waits_max));
          if (waits < ahb_wait_min)
            ahb_wait_min = waits;
          if (waits > ahb_wait_max)
            ahb_wait_max = waits;
        end
        if (write)
          ahb_write_end_time = $realtime;
        if (status == AHB_ERROR) begin
          ahb_errors_seen++;
          check(first_error, $sformatf("AHB ERROR at %h without its first cycle", address));
        end
        break;
      end
      check(!$isunknown(ahb_hresp), "ahb_hresp unknown during wait states");
      if (ahb_hresp === 1'b1)
        first_error = 1;
      else
        check(!first_error, "AHB ERROR response not two cycles long");
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB access to %h never completes", address));
        status = AHB_ERROR;
        break;
      end
    end
    #(hclk_drive_delay);
    ahb_idle();
  endtask

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_busy = 0;
    ahb_data_phase = 0;
  endtask

  // Check the responses to idle cycles and the two-cycle ERROR
  bit p_hreadyout = 1;
  bit p_hresp = 0;
  bit p_ahb_busy = 0;

  always @(posedge hclk) begin
    bit ready;
    bit response;
    ready = ahb_hreadyout;
    response = ahb_hresp;
    if (checks_armed && hresetn && hcycle > fabric_reset_rise_hcycle + 1) begin
      check(!$isunknown(ahb_hreadyout) && !$isunknown(ahb_hresp), "AHB response unknown");
      if (p_hresp && !p_hreadyout)
        check(ready && response, "first ERROR cycle not followed by the second");
      if (ready && response)
        check(p_hresp && !p_hreadyout, "ERROR completed without its first cycle");
      if (!p_ahb_busy && !ahb_busy && hcycle > fabric_reset_fall_hcycle + 4)
        check(ready && !response, $sformatf("no OKAY response to an idle cycle (hreadyout %0d hresp %0d)", ready, response));
    end
    p_hreadyout = ready;
    p_hresp = response;
    p_ahb_busy = ahb_busy;
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int status;
    ahb_transfer(1, address, data, 3'd2, unused, status);
    check(status == AHB_OKAY, $sformatf("register write %h = %h ended with %s", address, data,
                                        status == AHB_ERROR ? "ERROR" : "no response"));
    shadow[address] = data;
    if (address == REG_INSTANCE)
      instance_value = data[3:0];
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int status;
    ahb_transfer(0, address, 32'h0, 3'd2, data, status);
    check(status == AHB_OKAY, $sformatf("register read %h ended with %s", address,
                                        status == AHB_ERROR ? "ERROR" : "no response"));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Test case files

  logic [63:0] case_config [0:MAX_CASE_CONFIG-1];
  logic [95:0] case_ingress [0:MAX_CASE_BEATS-1];
  logic [67:0] case_expected [0:MAX_CASE_EXPECTED-1];
  logic [63:0] case_meta [0:15];
  int case_config_count;
  int case_beat_count;
  int case_expected_count;
  logic [47:0] case_ts_base;
  bit case_any_order;
  int case_packets;
  int case_aborts;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string directory;
    directory = {CASE_DIRECTORY, name, "/"};
    ok = 1;
    foreach (case_meta[i])
      case_meta[i] = '1;
    for (int i = 0; i < MAX_CASE_CONFIG; i++)
      case_config[i] = '1;
    for (int i = 0; i < MAX_CASE_BEATS; i++)
      case_ingress[i] = '1;
    for (int i = 0; i < MAX_CASE_EXPECTED; i++)
      case_expected[i] = '1;
    if (!file_exists({directory, "config.hex"}) || !file_exists({directory, "ingress.hex"}) ||
        !file_exists({directory, "expected.hex"}) || !file_exists({directory, "meta.hex"})) begin
      fail($sformatf("case %s: files missing in %s", name, directory));
      ok = 0;
      return;
    end
    $readmemh({directory, "config.hex"}, case_config);
    $readmemh({directory, "ingress.hex"}, case_ingress);
    $readmemh({directory, "expected.hex"}, case_expected);
    $readmemh({directory, "meta.hex"}, case_meta);
    case_config_count = 0;
    while (case_config_count < MAX_CASE_CONFIG && case_config[case_config_count] !== '1)
      case_config_count++;
    case_beat_count = 0;
    while (case_beat_count < MAX_CASE_BEATS && case_ingress[case_beat_count] !== '1)
      case_beat_count++;
    case_expected_count = 0;
    while (case_expected_count < MAX_CASE_EXPECTED && case_expected[case_expected_count] !== '1)
      case_expected_count++;
    case_ts_base = case_meta[0][47:0];
    case_any_order = case_meta[3][0];
    if (case_meta[0] === '1 || case_meta[3] === '1) begin
      fail($sformatf("case %s: meta.hex incomplete", name));
      ok = 0;
    end
    if (longint'(case_meta[1]) != case_beat_count) begin
      fail($sformatf("case %s: meta gives %0d beats, ingress.hex holds %0d", name, case_meta[1], case_beat_count));
      ok = 0;
    end
    $display("[%0d] case %s: %0d register writes (%0d within the stream), %0d ingress beats, %0d expected beats, TS_BASE %h, %s order",
             cycle, name, case_config_count, case_stream_writes(), case_beat_count, case_expected_count, case_ts_base,
             case_any_order ? "any" : "fixed");
  endtask

  // Write the case's registers before the stream, repeating none: an error here is a failure
  task automatic write_case_config();
    for (int i = 0; i < case_config_count; i++)
      if (case_config[i][63:44] == 0)
        reg_write(case_config[i][43:32], case_config[i][31:0]);
  endtask

  function automatic int case_stream_writes();
    int n;
    n = 0;
    for (int i = 0; i < case_config_count; i++)
      if (case_config[i][63:44] != 0)
        n++;
    return n;
  endfunction

  // Make the case's writes that fall within the stream, each before its beat.
  // The ingress stops before that beat, and the write starts once the samples
  // ahead of it have passed the lanes. The beat follows the write's response,
  // and later beats keep their spacing, so every record marked after the stop
  // moves by the length of the stop.
  task automatic case_writes_in_stream();
    int i;
    int beat;
    int frame;
    longint shift;
    logic [47:0] moved_from;
    i = 0;
    while (i < case_config_count) begin
      beat = int'(case_config[i][63:44]);
      if (beat == 0) begin
        i++;
        continue;
      end
      if (beat >= stim_count) begin
        fail($sformatf("case write %0d comes before beat %0d, after the last beat", i, beat));
        return;
      end

      // Stop before the beat
      stim_hold = beat;
      while (stim_next < beat || in_present != -1)
        @(posedge core_clk);
      wait_cycles(STREAM_WRITE_SETTLE);

      // Write every entry of that beat
      while (i < case_config_count && int'(case_config[i][63:44]) == beat) begin
        reg_write(case_config[i][43:32], case_config[i][31:0]);
        $display("[%0d] wrote %h = %h before beat %0d", cycle, case_config[i][43:32], case_config[i][31:0], beat);
        i++;
      end

      // Move the rest of the stream and the records marked after the stop
      shift = cycle + 2 - (stim_base + stim_cycle[beat]);
      if (shift > 0) begin
        frame = (beat + BEATS_PER_FRAME - 1) / BEATS_PER_FRAME;
        if (frame * BEATS_PER_FRAME < stim_count) begin
          moved_from = ts_of_cycle(stim_base + stim_cycle[frame * BEATS_PER_FRAME]);
          foreach (local_expect[j])
            if (local_expect[j].beat[0][63:56] == RECORD_MARKER &&
                $signed(local_expect[j].beat[0][47:0] - 48'(local_expect[j].beat[0][55:52]) - moved_from) >= 0)
              local_expect[j].beat[0][47:0] = local_expect[j].beat[0][47:0] + 48'(shift);
        end
        stim_base += shift;
        progress($sformatf("ingress resumed at beat %0d, %0d cycles after its own cycle", beat, shift));
      end else begin
        progress($sformatf("ingress resumed at beat %0d in its own cycle", beat));
      end
      stim_hold = 1 << 30;
    end
  endtask

  // Queue the case's ingress beats from a given core cycle
  function automatic void schedule_case_ingress(longint start_cycle);
    stim_count = case_beat_count;
    stim_cycle = new[stim_count];
    stim_data = new[stim_count];
    stim_accept = new[stim_count];
    for (int i = 0; i < stim_count; i++) begin
      stim_cycle[i] = longint'(case_ingress[i][95:64]);
      stim_data[i] = case_ingress[i][63:0];
      stim_accept[i] = -1;
    end
    check_rate();
    stim_next = 0;
    stim_hold = 1 << 30;
    stim_base = start_cycle;
    stim_active = 1;
  endfunction

  // Check the stimulus against 8 beats in any 15 clocks
  function automatic void check_rate();
    for (int i = 1; i < stim_count; i++)
      if (stim_cycle[i] <= stim_cycle[i - 1]) begin
        fail($sformatf("stimulus beat %0d not after the beat before it", i));
        return;
      end
    for (int i = 1; i < stim_count; i++)
      if ((i >= CHANNELS && stim_cycle[i] - stim_cycle[i - CHANNELS] < 15) || stim_cycle[i] - stim_cycle[i - 1] < BEAT_SPACING) begin
        stim_strict = 0;
        $display("[%0d] note: stimulus exceeds %0d beats in 15 clocks at beat %0d; acceptance not checked", cycle,
                 CHANNELS, i);
        return;
      end
    stim_strict = 1;
  endfunction

  // Load the case's expected packets, shifting record timestamps by an offset
  function automatic void expect_case_packets(logic [47:0] ts_offset);
    chain_packet p;
    int packets;
    p = null;
    packets = 0;
    case_aborts = 0;
    for (int i = 0; i < case_expected_count; i++) begin
      if (p == null)
        p = new;
      p.beat.push_back(case_expected[i][63:0]);
      if (case_expected[i][64]) begin
        packets++;
        if (p.beat.size() == ABORT_BEATS && is_abort_tail(p)) begin
          case_aborts++;
        end else begin
          if (p.beat[0][63:56] == RECORD_MARKER)
            p.beat[0][47:0] = p.beat[0][47:0] + ts_offset;
          local_expect.push_back(p);
        end
        p = null;
      end
    end
    if (p != null)
      fail("expected.hex ends without tlast");
    case_packets = packets;
    if (longint'(case_meta[2]) != packets)
      fail($sformatf("meta gives %0d expected packets, expected.hex holds %0d", case_meta[2], packets));
    match_mode = case_any_order ? MATCH_SET : MATCH_ORDERED;
  endfunction

  // Generated stimulus and its expected records

  // Tone bursts at channel centres, channel k at (k - (N-1)/2) x 20 MHz
  int tone_amplitude [CHANNELS];
  int tone_extra [CHANNELS];
  int tone_on_frames;
  int tone_period_frames;
  int tone_offset_frames [CHANNELS];
  int tone_single_frames [CHANNELS];
  int tone_drift [CHANNELS];
  real tone_phase [CHANNELS];
  int gen_frames;
  int pause_beat = -1;
  longint pause_cycles = 0;
  int gen_samples_i [];
  int gen_samples_q [];
  int channel_i [];
  int channel_q [];
  int coefficient [64];

  // Channel settings seen by the lane model
  int model_threshold [CHANNELS];
  int model_plateau [CHANNELS];
  int model_power_min [CHANNELS];
  bit model_enable [CHANNELS];
  bit model_snapshot [CHANNELS];
  int model_post_trigger;
  int model_holdoff;
  int change_frame [$];
  logic [11:0] change_address [$];
  logic [31:0] change_data [$];
  bit stamp_from_acceptance = 0;
  int predicted_events [CHANNELS];
  int predicted_first_fire [CHANNELS];
  int boundary_fires;

  function automatic bit tone_on(int k, int frame);
    int f;
    if (tone_amplitude[k] == 0 && tone_extra[k] == 0)
      return 0;
    if (tone_period_frames == 0)
      return 1;
    f = frame - tone_offset_frames[k];
    if (f < 0)
      return 0;
    if (tone_single_frames[k] > 0)
      return f < tone_single_frames[k];
    return (f % tone_period_frames) < tone_on_frames;
  endfunction

  function automatic void generate_tones(int frames);
    real pi;
    real value_i;
    real value_q;
    real phase;
    pi = 3.14159265358979323846;
    gen_frames = frames;
    gen_samples_i = new[frames * CHANNELS];
    gen_samples_q = new[frames * CHANNELS];
    for (int n = 0; n < frames * CHANNELS; n++) begin
      value_i = 0.0;
      value_q = 0.0;
      for (int k = 0; k < CHANNELS; k++)
        if (tone_on(k, n / CHANNELS)) begin
          phase = pi * real'(2 * k - CHANNELS + 1) * real'(n % (2 * CHANNELS)) / real'(CHANNELS);
          phase += 2.0 * pi * real'(tone_drift[k]) * real'(n % (256 * CHANNELS)) / real'(256 * CHANNELS) +
                   tone_phase[k];
          value_i += real'(tone_amplitude[k]) * $cos(phase);
          value_q += real'(tone_amplitude[k]) * $sin(phase);
          phase = 2.0 * pi * real'((2 * k - CHANNELS + 1) * 16 + 1) * real'(n % (32 * CHANNELS)) / real'(32 * CHANNELS);
          value_i += real'(tone_extra[k]) * $cos(phase);
          value_q += real'(tone_extra[k]) * $sin(phase);
        end
      gen_samples_i[n] = int'(saturate(longint'($floor(value_i + 0.5)), 16));
      gen_samples_q[n] = int'(saturate(longint'($floor(value_q + 0.5)), 16));
    end
  endfunction

  // Scale the second tone, 1/32 of a channel off its centre, to leave the
  // boxcar at its 4-channel level. The boxcar's main lobe is twice as wide at
  // 8 channels, so the tone would otherwise pass 1.4 times stronger.
  function automatic int extra_tone_amplitude(int amplitude);
    real pi;
    real at_four;
    real here;
    pi = 3.14159265358979323846;
    at_four = $sin(64.0 * pi / 128.0) / (64.0 * $sin(pi / 128.0));
    here = $sin(64.0 * pi / real'(32 * CHANNELS)) / (64.0 * $sin(pi / real'(32 * CHANNELS)));
    return int'(real'(amplitude) * at_four / here);
  endfunction

  // Queue the generated samples at the rated input
  function automatic void schedule_generated(longint start_cycle);
    stim_count = gen_frames * BEATS_PER_FRAME;
    stim_cycle = new[stim_count];
    stim_data = new[stim_count];
    stim_accept = new[stim_count];
    for (int j = 0; j < stim_count; j++) begin
      stim_cycle[j] = generated_offset(j);
      stim_data[j] = {16'(gen_samples_q[2 * j + 1]), 16'(gen_samples_i[2 * j + 1]),
                      16'(gen_samples_q[2 * j]), 16'(gen_samples_i[2 * j])};
      stim_accept[j] = -1;
    end
    stim_strict = 1;
    stim_next = 0;
    stim_hold = 1 << 30;
    stim_base = start_cycle;
    stim_active = 1;
  endfunction

  // A pause of the source delays every beat from pause_beat on
  function automatic longint generated_offset(int beat);
    longint offset;
    offset = longint'((beat / CHANNELS) * 15 + (beat % CHANNELS) * BEAT_SPACING);
    if (pause_beat >= 0 && beat >= pause_beat)
      offset += pause_cycles;
    return offset;
  endfunction

  function automatic longint generated_beat_cycle(int beat);
    return stim_base + generated_offset(beat);
  endfunction

  // Rotation, polyphase filter and transform, frame by frame
  function automatic void channelize();
    longint xr [];
    longint xi [];
    longint u_i [CHANNELS];
    longint u_q [CHANNELS];
    longint sum_i;
    longint sum_q;
    longint a_i;
    longint a_q;
    longint b_i;
    longint b_q;
    int m;
    int s;
    int rotation_real [2 * CHANNELS];
    int rotation_imag [2 * CHANNELS];
    real pi;
    pi = 3.14159265358979323846;
    for (int i = 0; i < 2 * CHANNELS; i++) begin
      rotation_real[i] = int'($floor(16384.0 * $cos(-pi * real'(i) / real'(CHANNELS)) + 0.5));
      rotation_imag[i] = int'($floor(16384.0 * $sin(-pi * real'(i) / real'(CHANNELS)) + 0.5));
    end
    xr = new[gen_frames * CHANNELS];
    xi = new[gen_frames * CHANNELS];
    channel_i = new[gen_frames * CHANNELS];
    channel_q = new[gen_frames * CHANNELS];
    for (int n = 0; n < gen_frames * CHANNELS; n++) begin
      m = n % (2 * CHANNELS);
      xr[n] = saturate(round_shift(longint'(gen_samples_i[n]) * rotation_real[m] -
                                   longint'(gen_samples_q[n]) * rotation_imag[m], 14), 16);
      xi[n] = saturate(round_shift(longint'(gen_samples_i[n]) * rotation_imag[m] +
                                   longint'(gen_samples_q[n]) * rotation_real[m], 14), 16);
    end
    for (int f = 0; f < gen_frames; f++) begin
      for (int p = 0; p < CHANNELS; p++) begin
        sum_i = 0;
        sum_q = 0;
        for (int r = 0; r < 64 / CHANNELS; r++)
          if (f - r >= 0) begin
            sum_i += longint'(coefficient[CHANNELS * r + p]) * xr[CHANNELS * (f - r) + CHANNELS - 1 - p];
            sum_q += longint'(coefficient[CHANNELS * r + p]) * xi[CHANNELS * (f - r) + CHANNELS - 1 - p];
          end
        u_i[p] = saturate(round_shift(sum_i, 12), 18);
        u_q[p] = saturate(round_shift(sum_q, 12), 18);
      end

      // Factor exp(j*2*pi*s/8) with s in eighths of a turn
      for (int b = 0; b < CHANNELS; b++) begin
        a_i = 0;
        a_q = 0;
        b_i = 0;
        b_q = 0;
        for (int p = 0; p < CHANNELS; p++) begin
          s = ((b * p) % CHANNELS) * (8 / CHANNELS);
          case (s)
            0: begin a_i += u_i[p]; a_q += u_q[p]; end
            2: begin a_i -= u_q[p]; a_q += u_i[p]; end
            4: begin a_i -= u_i[p]; a_q -= u_q[p]; end
            6: begin a_i += u_q[p]; a_q -= u_i[p]; end
            1: begin b_i += u_i[p] - u_q[p]; b_q += u_i[p] + u_q[p]; end
            3: begin b_i += -u_i[p] - u_q[p]; b_q += u_i[p] - u_q[p]; end
            5: begin b_i += -u_i[p] + u_q[p]; b_q += -u_i[p] - u_q[p]; end
            default: begin b_i += u_i[p] + u_q[p]; b_q += -u_i[p] + u_q[p]; end
          endcase
        end
        channel_i[f * CHANNELS + (b + CHANNELS / 2) % CHANNELS] = int'(saturate(round_shift(32768 * a_i + 23170 * b_i, 18), 16));
        channel_q[f * CHANNELS + (b + CHANNELS / 2) % CHANNELS] = int'(saturate(round_shift(32768 * a_q + 23170 * b_q, 18), 16));
      end
    end
  endfunction

  function automatic logic [31:0] channel_word(int k, int n);
    return {16'(channel_q[n * CHANNELS + k]), 16'(channel_i[n * CHANNELS + k])};
  endfunction

  function automatic void apply_model_change(logic [11:0] address, logic [31:0] data);
    for (int k = 0; k < CHANNELS; k++) begin
      if (address == REG_THRESHOLD + 12'(4 * k))
        model_threshold[k] = int'(data[7:0]);
      if (address == REG_PLATEAU_LEN + 12'(4 * k))
        model_plateau[k] = int'(data[7:0]);
      if (address == REG_POWER_MIN + 12'(4 * k))
        model_power_min[k] = int'(data[15:0]);
      if (address == REG_ENABLE)
        model_enable[k] = data[k];
      if (address == REG_SNAPSHOT_ENABLE)
        model_snapshot[k] = data[k];
    end
    if (address == REG_POST_TRIGGER)
      model_post_trigger = int'(data[7:0]);
    if (address == REG_HOLDOFF)
      model_holdoff = int'(data[7:0]);
  endfunction

  // Load the model settings from the register shadow
  function automatic void model_settings_from_shadow();
    for (int k = 0; k < CHANNELS; k++) begin
      model_threshold[k] = shadow.exists(REG_THRESHOLD + 12'(4 * k)) ? int'(shadow[REG_THRESHOLD + 12'(4 * k)][7:0]) : 128;
      model_plateau[k] = shadow.exists(REG_PLATEAU_LEN + 12'(4 * k)) ? int'(shadow[REG_PLATEAU_LEN + 12'(4 * k)][7:0]) : 32;
      model_power_min[k] = shadow.exists(REG_POWER_MIN + 12'(4 * k)) ? int'(shadow[REG_POWER_MIN + 12'(4 * k)][15:0]) : 16;
      model_enable[k] = shadow.exists(REG_ENABLE) ? shadow[REG_ENABLE][k] : 1'b1;
      model_snapshot[k] = shadow.exists(REG_SNAPSHOT_ENABLE) ? shadow[REG_SNAPSHOT_ENABLE][k] : 1'b1;
    end
    model_post_trigger = shadow.exists(REG_POST_TRIGGER) ? int'(shadow[REG_POST_TRIGGER][7:0]) : 64;
    model_holdoff = shadow.exists(REG_HOLDOFF) ? int'(shadow[REG_HOLDOFF][7:0]) : 64;
  endfunction

  // Lane model for one channel from the core reset on. It follows the
  // channel exactly until its first snapshot freeze; the release time after
  // that depends on the chain, so later records are checked loosely.
  function automatic void model_channel(int k, logic [47:0] ts_base, bit emit, output int events,
                                        output int first_fire);
    longint c_i;
    longint c_q;
    longint power;
    int count;
    longint window_i [16];
    longint window_q [16];
    int plateau;
    longint peak;
    int peak_n;
    bit armed;
    bit waiting;
    bit rearmed_now;
    int since;
    int holdoff_latched;
    int change;
    longint r_i;
    longint r_q;
    longint l_i;
    longint l_q;
    longint x_i;
    longint x_q;
    longint magnitude;
    int s;
    longint pr;
    longint cr_i;
    longint cr_q;
    bit pass;
    bit condition;
    int old_plateau;
    int length;
    int a;
    int d;
    longint index;
    chain_packet p;

    c_i = 0;
    c_q = 0;
    power = 0;
    count = 0;
    foreach (window_i[i]) begin
      window_i[i] = 0;
      window_q[i] = 0;
    end
    plateau = 0;
    peak = 0;
    peak_n = 0;
    armed = 1;
    waiting = 0;
    since = 0;
    holdoff_latched = 0;
    change = 0;
    events = 0;
    first_fire = -1;
    model_settings_from_shadow();

    for (int n = 0; n < gen_frames; n++) begin
      while (change < change_frame.size() && change_frame[change] <= n) begin
        apply_model_change(change_address[change], change_data[change]);
        change++;
      end
      r_i = channel_i[n * CHANNELS + k];
      r_q = channel_q[n * CHANNELS + k];

      // Running sums
      count = count < 256 ? count + 1 : 256;
      if (count >= 17) begin
        l_i = channel_i[(n - 16) * CHANNELS + k];
        l_q = channel_q[(n - 16) * CHANNELS + k];
        c_i += r_i * l_i + r_q * l_q;
        c_q += r_q * l_i - r_i * l_q;
        power += l_i * l_i + l_q * l_q;
      end
      if (count >= 65) begin
        r_i = channel_i[(n - 48) * CHANNELS + k];
        r_q = channel_q[(n - 48) * CHANNELS + k];
        l_i = channel_i[(n - 64) * CHANNELS + k];
        l_q = channel_q[(n - 64) * CHANNELS + k];
        c_i -= r_i * l_i + r_q * l_q;
        c_q -= r_q * l_i - r_i * l_q;
        power -= l_i * l_i + l_q * l_q;
        r_i = channel_i[n * CHANNELS + k];
        r_q = channel_q[n * CHANNELS + k];
      end

      // Window and cross-correlation
      for (int i = 0; i < 15; i++) begin
        window_i[i] = window_i[i + 1];
        window_q[i] = window_q[i + 1];
      end
      window_i[15] = r_i;
      window_q[15] = r_q;
      x_i = 0;
      x_q = 0;
      for (int i = 0; i < 16; i++) begin
        x_i += window_i[i] * STF_REAL[i] + window_q[i] * STF_IMAG[i];
        x_q += window_q[i] * STF_REAL[i] - window_i[i] * STF_IMAG[i];
      end
      magnitude = (x_i < 0 ? -x_i : x_i) + (x_q < 0 ? -x_q : x_q);

      // Plateau test
      s = bit_length(power) - 18;
      if (s < 0)
        s = 0;
      pr = round_shift(power, s);
      cr_i = saturate(round_shift(c_i, s), 20);
      cr_q = saturate(round_shift(c_q, s), 20);
      pass = (256 * (cr_i * cr_i + cr_q * cr_q) >= longint'(model_threshold[k]) * pr * pr) &&
             ((power >>> 8) >= longint'(model_power_min[k] > 1 ? model_power_min[k] : 1));
      condition = pass && count >= 65 && model_enable[k];

      // Holdoff
      rearmed_now = 0;
      if (waiting) begin
        since = since < 511 ? since + 1 : 511;
        if (since >= holdoff_latched) begin
          armed = 1;
          waiting = 0;
          rearmed_now = 1;
        end
      end

      // Plateau and peak
      length = model_plateau[k] > 1 ? model_plateau[k] : 1;
      old_plateau = plateau;
      if (condition) begin
        plateau = plateau + 1 < length ? plateau + 1 : length;
        if (old_plateau == 0 || magnitude > peak) begin
          peak = magnitude;
          peak_n = n;
        end
      end else begin
        plateau = 0;
      end

      // Fire
      if (condition && old_plateau == length - 1 && armed) begin
        events++;
        if (rearmed_now && emit)
          boundary_fires++;
        if (first_fire < 0)
          first_fire = n;
        d = (n - peak_n < 32767) ? n - peak_n : 32767;
        armed = 0;
        if (model_snapshot[k]) begin
          a = model_post_trigger;
          if (a < 4)
            a = 4;
          if (256 - count > a)
            a = 256 - count;
          index = 255 - a - d;
        end else begin
          a = 0;
          index = 255 - d;
        end
        if (emit) begin
          p = new;
          p.beat.push_back(record_beat0(instance_value, k, model_snapshot[k], frame_ts_expected(peak_n, ts_base)));
          p.beat.push_back(record_beat1(cordic_angle(c_i, c_q), record_metric(c_i, c_q, power), peak, index));
          if (model_snapshot[k]) begin
            if (n + a >= gen_frames) begin
              $display("[%0d] note: channel %0d snapshot would end after the stimulus; not expected", cycle, k);
            end else begin
              for (int i = 0; i < 128; i++)
                p.beat.push_back({channel_word(k, n + a - 255 + 2 * i + 1), channel_word(k, n + a - 255 + 2 * i)});
              local_expect.push_back(p);
            end
          end else begin
            local_expect.push_back(p);
          end
        end
        if (model_snapshot[k])
          break;
        waiting = 1;
        since = 0;
        holdoff_latched = model_holdoff;
      end
    end
  endfunction

  // Frame timestamp that the generated schedule gives
  function automatic logic [47:0] frame_ts_expected(int frame, logic [47:0] ts_base);
    if (stamp_from_acceptance)
      return frame_ts[frame];
    return ts_base + 48'(generated_offset(frame * BEATS_PER_FRAME)) + 48'(instance_value);
  endfunction

  // Load the boxcar prototype: 64 taps of 512 for unit gain
  task automatic load_boxcar(int tap);
    for (int i = 0; i < 64; i++) begin
      coefficient[i] = tap;
      reg_write(REG_COEFF + 12'(4 * i), 32'(tap));
    end
  endtask

  // Expect the generated run's records from the lane model
  task automatic expect_generated(longint start_cycle, bit emit);
    int events;
    int first_fire;
    logic [47:0] ts_base;
    ts_base = ts_of_cycle(start_cycle);
    boundary_fires = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      model_channel(k, ts_base, emit, events, first_fire);
      predicted_events[k] = events;
      predicted_first_fire[k] = first_fire;
    end
    $display("[%0d] lane model: events per channel %s (snapshot channels after their first freeze not counted), %0d on the visit that ends the holdoff",
             cycle, per_channel(predicted_events), boundary_fires);
  endtask

  function automatic string per_channel(int values [CHANNELS]);
    string text;
    text = "";
    for (int k = 0; k < CHANNELS; k++)
      text = {text, (k == 0) ? "" : " ", $sformatf("%0d", values[k])};
    return text;
  endfunction

  // Steady channel sample and the record of a steady tone after a clear
  function automatic void steady_expectations(int k, int frame, int plateau, int post_trigger);
    longint sample_i;
    longint sample_q;
    longint power;
    int keep;
    sample_i = channel_i[frame * CHANNELS + k];
    sample_q = channel_q[frame * CHANNELS + k];
    power = 48 * (sample_i * sample_i + sample_q * sample_q);

    // C equals P. The window is constant, so |X| is zero and the mark is the plateau's first visit
    keep = 256 - (64 + plateau);
    if (post_trigger > keep)
      keep = post_trigger;
    loose_sample_valid[k] = 1;
    loose_sample[k] = channel_word(k, frame);
    loose_beat1_valid[k] = 1;
    loose_beat1[k] = record_beat1(cordic_angle(power, 0), record_metric(power, 0, power), 0,
                                  255 - keep - (plateau - 1));
  endfunction

  // Common steps

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_hcycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic wait_stimulus_done(longint limit);
    longint start;
    start = cycle;
    while (!stimulus_done() && cycle - start < limit)
      @(posedge core_clk);
    check(stimulus_done(), "stimulus did not finish");
  endtask

  // Wait until no packet has been expected or seen for a while
  task automatic drain(int quiet_cycles, longint limit);
    longint start;
    longint last_count;
    longint quiet;
    start = cycle;
    last_count = rx_packet_count;
    quiet = 0;
    while (quiet < quiet_cycles && cycle - start < limit) begin
      @(posedge core_clk);
      if (rx_packet_count != last_count || chain_out_tvalid || rx_current != null) begin
        last_count = rx_packet_count;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic progress(string what);
    $display("[%0d] %s: %0d beats in, %0d packets out (%0d local, %0d west), %0d local expected left",
             cycle, what, ingress_accepted, rx_packet_count, rx_local_count, rx_west_count, local_expect.size());
  endtask

  initial begin
    forever begin
      #(4000.0 * core_period);
      if (!run_finished)
        progress("progress");
    end
  end

  task automatic release_initial_resets();
    core_rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 16'h0;
    ingress_tvalid = 0;
    ingress_tdata = 64'h0;
    chain_in_tvalid = 0;
    chain_in_tdata = 64'h0;
    chain_in_tlast = 0;
    chain_out_tready = 1;
    ts_in = ts_origin;
    #(150.0 + real'(random32() % 4000) / 100.0);
    hresetn = 1;
    fabric_reset_rise_hcycle = hcycle;
    #(40.0 + real'(random32() % 2000) / 100.0);
    checks_armed = 1;
    core_reset_fall_cycle = 0;
    release_core_reset();
    fork
      begin
        repeat (12) @(posedge hclk);
        fabric_reset_window = 0;
      end
    join_none
    wait_cycles(20);
  endtask

  task automatic wait_initial_abort();
    longint start;
    start = cycle;
    while (expect_abort_next && cycle - start < 2000)
      @(posedge core_clk);
    check(!expect_abort_next, "no abort packet after the core reset");
  endtask

  // Check the end state shared by the runs
  task automatic final_checks(bit counters);
    logic [31:0] data;
    int missing;
    if (counters) begin
      reg_expect(REG_QUEUE_STATUS, 32'h0, "queue empty at the end");
    end
    check(west_expect.size() == 0, $sformatf("%0d west packet(s) never forwarded", west_expect.size()));
    check(!expect_abort_next, "abort packet after the last core reset missing");
    missing = 0;
    foreach (local_expect[i])
      if (!loose_channel[local_expect[i].beat[0][51:49]] || match_mode != MATCH_SUBSEQUENCE) begin
        missing++;
        if (missing <= 5)
          $display("    missing: %s", describe_record(local_expect[i]));
      end
    check(missing == 0, $sformatf("%0d expected local packet(s) never arrived", missing));
  endtask

  task automatic check_event_counts(string what);
    logic [31:0] data;
    for (int k = 0; k < CHANNELS; k++) begin
      reg_read(REG_EVENT_COUNT + 12'(4 * k), data);
      check(data[15:0] == 16'(rx_by_channel[k] + missing_by_channel[k]),
            $sformatf("%s: EVENT_COUNT[%0d] = %0d, records received %0d plus dropped %0d", what, k, data[15:0],
                      rx_by_channel[k], missing_by_channel[k]));
    end
  endtask

  // Runs

  longint planned_start;

  // Run a case from the core reset: configure, stream, compare
  task automatic run_case(string name);
    bit ok;
    logic [47:0] offset;
    longint start;
    load_case(name, ok);
    if (!ok)
      return;
    write_case_config();
    start = cycle + 8;
    if (start < planned_start)
      start = planned_start;
    offset = ts_of_cycle(start) - case_ts_base;
    if (offset != 0)
      $display("[%0d] note: stimulus starts with ts_in %h; record timestamps compared with offset %h", cycle,
               ts_of_cycle(start), offset);
    expect_case_packets(offset);
    schedule_case_ingress(start);
    progress($sformatf("case %s started", name));
    fork
      case_writes_in_stream();
      wait_stimulus_done(longint'(case_ingress[case_beat_count - 1][95:64]) + 100000);
    join
    drain(3000, 200000);
    progress($sformatf("case %s done", name));
  endtask

  task automatic report_figures();
    real rate;
    longint window;
    if (ingress_accepted > 0) begin
      window = ((last_accept_cycle - first_accept_cycle + 1 + 14) / 15) * 15;
      rate = real'(2 * ingress_accepted) * 15.0 / real'(window);
      $display("FIGURE channel_samples_per_15_clocks %.2f", rate);
      check(rate >= real'(2 * CHANNELS),
            $sformatf("sustained rate %.2f channel samples per 15 clocks, below the rated %0d", rate, 2 * CHANNELS));
    end else begin
      fail("no ingress beat accepted");
    end
    if (snapshot_packets > 0) begin
      $display("FIGURE snapshot_packet_clocks %0d", snapshot_clocks_max);
      $display("[%0d] snapshot packets: %0d, %0d to %0d clocks each", cycle, snapshot_packets, snapshot_clocks_min,
               snapshot_clocks_max);
    end
    if (blind_max >= 0)
      $display("FIGURE worst_blind_clocks %0d", blind_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_workload();
    case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    run_case(case_name);
    report_figures();
    final_checks(1);
  endtask

  function automatic logic [15:0] coefficient_pattern(int i);
    return 16'h8001 + 16'(i * 1021);
  endfunction

  // Register reset values, masks, read-only and unused addresses, errors
  task automatic register_checks();
    logic [31:0] data;
    int status;
    progress("register checks");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_INSTANCE, 32'h0, "reset value");
    reg_expect(REG_ENABLE, CHANNEL_MASK, "reset value");
    reg_expect(REG_SNAPSHOT_ENABLE, CHANNEL_MASK, "reset value");
    reg_expect(REG_POST_TRIGGER, 32'd64, "reset value");
    reg_expect(REG_HOLDOFF, 32'd64, "reset value");
    reg_expect(REG_QUEUE_STATUS, 32'h0, "reset value");
    for (int k = 0; k < CHANNELS; k++) begin
      reg_expect(REG_THRESHOLD + 12'(4 * k), 32'h80, "reset value");
      reg_expect(REG_PLATEAU_LEN + 12'(4 * k), 32'd32, "reset value");
      reg_expect(REG_POWER_MIN + 12'(4 * k), 32'd16, "reset value");
      reg_expect(REG_EVENT_COUNT + 12'(4 * k), 32'h0, "reset value");
      reg_expect(REG_DROP_COUNT + 12'(4 * k), 32'h0, "reset value");
    end
    for (int i = 0; i < 64; i += 9)
      reg_expect(REG_COEFF + 12'(4 * i), 32'h0, "reset value");

    // Write all ones and read back the implemented bits
    reg_write(REG_INSTANCE, 32'hFFFF_FFFF);
    reg_expect(REG_INSTANCE, 32'hF, "INSTANCE bits");
    reg_write(REG_ENABLE, 32'hFFFF_FF5A);
    reg_expect(REG_ENABLE, 32'h5A & CHANNEL_MASK, "ENABLE bits");
    reg_write(REG_SNAPSHOT_ENABLE, 32'hFFFF_FFA5);
    reg_expect(REG_SNAPSHOT_ENABLE, 32'hA5 & CHANNEL_MASK, "SNAPSHOT_ENABLE bits");
    reg_write(REG_POST_TRIGGER, 32'hFFFF_FF81);
    reg_expect(REG_POST_TRIGGER, 32'h81, "POST_TRIGGER bits");
    reg_write(REG_HOLDOFF, 32'hFFFF_FF42);
    reg_expect(REG_HOLDOFF, 32'h42, "HOLDOFF bits");
    for (int k = 0; k < 8; k++) begin
      reg_write(REG_THRESHOLD + 12'(4 * k), 32'hFFFF_FF00 | 32'(17 * k + 3));
      reg_write(REG_PLATEAU_LEN + 12'(4 * k), 32'hFFFF_FF00 | 32'(29 * k + 5));
      reg_write(REG_POWER_MIN + 12'(4 * k), 32'hFFFF_0000 | 32'(4099 * k + 7));
    end

    // Registers of absent channels read zero
    for (int k = 0; k < 8; k++) begin
      reg_expect(REG_THRESHOLD + 12'(4 * k), k < CHANNELS ? 32'(17 * k + 3) : 32'h0, "THRESHOLD bits");
      reg_expect(REG_PLATEAU_LEN + 12'(4 * k), k < CHANNELS ? 32'(29 * k + 5) : 32'h0, "PLATEAU_LEN bits");
      reg_expect(REG_POWER_MIN + 12'(4 * k), k < CHANNELS ? 32'(4099 * k + 7) : 32'h0, "POWER_MIN bits");
      reg_expect(REG_EVENT_COUNT + 12'(4 * k), 32'h0, "EVENT_COUNT");
      reg_expect(REG_DROP_COUNT + 12'(4 * k), 32'h0, "DROP_COUNT");
    end
    for (int i = 0; i < 64; i += 7)
      reg_write(REG_COEFF + 12'(4 * i), 32'hFFFF_0000 | 32'(coefficient_pattern(i)));
    for (int i = 0; i < 64; i += 7)
      reg_expect(REG_COEFF + 12'(4 * i), 32'(coefficient_pattern(i)), "COEFF bits");

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_QUEUE_STATUS, 32'hFF);
    reg_expect(REG_QUEUE_STATUS, 32'h0, "QUEUE_STATUS after a write");
    reg_write(REG_EVENT_COUNT + 12'h8, 32'hFFFF);
    reg_expect(REG_EVENT_COUNT + 12'h8, 32'h0, "EVENT_COUNT after a write");
    reg_write(REG_DROP_COUNT + 12'(4 * LAST), 32'hFFFF);
    reg_expect(REG_DROP_COUNT + 12'(4 * LAST), 32'h0, "DROP_COUNT after a write");

    // Unused addresses read zero and ignore writes
    for (int i = 0; i < 7; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h01C : (i == 1) ? 12'h03C : (i == 2) ? 12'h0E0 : (i == 3) ? 12'h0FC :
                (i == 4) ? 12'h200 : (i == 5) ? 12'h7F0 : 12'hFFC;
      reg_write(address, 32'hDEAD_BEEF);
      reg_expect(address, 32'h0, "unused address");
    end

    // Other sizes and misaligned addresses end with a two-cycle ERROR
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      logic [2:0] size;
      address = (i == 3) ? REG_INSTANCE + 12'h2 : (i == 4) ? REG_INSTANCE + 12'h1 : REG_INSTANCE;
      size = (i == 0) ? 3'd0 : (i == 1) ? 3'd1 : (i == 2) ? 3'd3 : 3'd2;
      ahb_transfer(1, address, 32'h0000_0003, size, data, status);
      check(status == AHB_ERROR, $sformatf("write of size %0d at %h not answered with ERROR", size, address));
      ahb_transfer(0, address, 32'h0, size, data, status);
      check(status == AHB_ERROR, $sformatf("read of size %0d at %h not answered with ERROR", size, address));
    end
    reg_expect(REG_INSTANCE, 32'hF, "INSTANCE after erroneous writes");

    // Start a read, then a write, in the second ERROR cycle
    begin
      int first_status;
      ahb_refused_then(1, REG_POST_TRIGGER, 3'd1, 0, REG_HOLDOFF, 32'h0, first_status, data, status);
      check(first_status == AHB_ERROR, "halfword write to POST_TRIGGER not answered with ERROR");
      check(status == AHB_OKAY && data === 32'h42,
            $sformatf("read of HOLDOFF in the second ERROR cycle: %s, data %h, expected 42",
                      status == AHB_OKAY ? "OKAY" : "ERROR", data));
      ahb_refused_then(0, REG_ENABLE + 12'h2, 3'd2, 1, REG_THRESHOLD + 12'h4, 32'h5C, first_status, data, status);
      check(first_status == AHB_ERROR, "misaligned read of ENABLE not answered with ERROR");
      check(status == AHB_OKAY, "write of THRESHOLD[1] in the second ERROR cycle not answered with OKAY");
      shadow[REG_THRESHOLD + 12'h4] = 32'h5C;
      reg_expect(REG_THRESHOLD + 12'h4, 32'h5C, "THRESHOLD[1] written in the second ERROR cycle");
      reg_expect(REG_HOLDOFF, 32'h42, "HOLDOFF after a write in the second ERROR cycle");
      reg_expect(REG_POST_TRIGGER, 32'h81, "POST_TRIGGER after a refused halfword write");
      $display("[%0d] transfers in the second ERROR cycle completed with their own address", cycle);
    end

    // Restore the reset values
    reg_write(REG_INSTANCE, 32'h0);
    reg_write(REG_ENABLE, CHANNEL_MASK);
    reg_write(REG_SNAPSHOT_ENABLE, CHANNEL_MASK);
    reg_write(REG_POST_TRIGGER, 32'd64);
    reg_write(REG_HOLDOFF, 32'd64);
    for (int k = 0; k < CHANNELS; k++) begin
      reg_write(REG_THRESHOLD + 12'(4 * k), 32'h80);
      reg_write(REG_PLATEAU_LEN + 12'(4 * k), 32'd32);
      reg_write(REG_POWER_MIN + 12'(4 * k), 32'd16);
    end
    for (int i = 0; i < 64; i += 7)
      reg_write(REG_COEFF + 12'(4 * i), 32'h0);
    progress("register checks done");
  endtask

  task automatic run_all_channels();
    case_name = "all_channels";
    void'($value$plusargs("case=%s", case_name));
    register_checks();
    planned_start = 0;
    run_case(case_name);
    check_event_counts("after the case");
    for (int k = 0; k < CHANNELS; k++)
      reg_expect(REG_DROP_COUNT + 12'(4 * k), 32'h0, "no record dropped");
    final_checks(1);
  endtask

  task automatic run_centres();
    case_name = "centres";
    void'($value$plusargs("case=%s", case_name));
    run_case(case_name);
    check_event_counts("after the case");
    for (int k = 0; k < CHANNELS; k++)
      $display("[%0d] channel %0d: %0d record(s)", cycle, k, rx_by_channel[k]);
    final_checks(1);

    // Drive the transform into saturation both ways
    core_reset_between_cases();
    run_case("saturation");
    check_event_counts("after case saturation");
    final_checks(1);

    // Sweep every channel across both clamp edges
    core_reset_between_cases();
    clamp_edge_tones();
  endtask

  // One channel at a time carries a tone with a peak of 32785, just above
  // full scale, that turns once in 256 samples, so its snapshot holds clamped
  // samples and samples just inside each clamp, in I and in Q. POWER_MIN at
  // its top value keeps the neighbours from firing on the tone's leakage.
  task automatic clamp_edge_tones();
    localparam int SPACING = 320;
    localparam int PEAK = 32785;
    longint start;
    real pi;
    real angle;
    real step;
    int frame;
    pi = 3.14159265358979323846;
    load_boxcar(1024);
    reg_write(REG_POST_TRIGGER, 32'd240);
    for (int k = 0; k < CHANNELS; k++)
      reg_write(REG_POWER_MIN + 12'(4 * k), 32'hFFFF);
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = edge_tone_amplitude(PEAK);
      tone_extra[k] = 0;
      tone_drift[k] = 1;
      tone_phase[k] = 0.0;
      tone_offset_frames[k] = 100 + SPACING * k;
      loose_channel[k] = 0;
      loose_flag[k] = -1;
    end
    tone_on_frames = 300;
    tone_period_frames = SPACING * CHANNELS + 200;
    generate_tones(SPACING * CHANNELS + 200);
    channelize();

    // Turn each tone so that the samples fall half a step either side of
    // every axis: the nearest two then clamp and the next two lie about
    // 22 below full scale
    step = 2.0 * pi / 256.0;
    for (int k = 0; k < CHANNELS; k++) begin
      frame = tone_offset_frames[k] + 100;
      angle = $atan2(real'(channel_q[frame * CHANNELS + k]), real'(channel_i[frame * CHANNELS + k]));
      angle = angle - step * $floor(angle / step);
      tone_phase[k] = step / 2.0 - angle;
    end
    generate_tones(SPACING * CHANNELS + 200);
    channelize();
    start = cycle + 20;
    match_mode = MATCH_SET;
    change_frame.delete();
    expect_generated(start, 1);
    for (int k = 0; k < CHANNELS; k++)
      check(predicted_events[k] == 1, $sformatf("bench stimulus: channel %0d fires %0d times, expected once",
                                                k, predicted_events[k]));
    check_clamp_edges();
    schedule_generated(start);
    progress("clamp edge tones started");
    wait_stimulus_done(40000);
    drain(1500, 20000);
    check_event_counts("after the clamp edge tones");
    final_checks(1);
  endtask

  // Input amplitude that leaves a boxcar of 1024 with the given peak. The
  // tone lies 1/256 of a channel off its centre, where the boxcar passes a
  // little less than its gain of 2.
  function automatic int edge_tone_amplitude(int peak);
    real pi;
    real f;
    pi = 3.14159265358979323846;
    f = 1.0 / real'(256 * CHANNELS);
    return int'(real'(peak) * 64.0 * $sin(pi * f) / (2.0 * $sin(64.0 * pi * f)));
  endfunction

  // Count the expected snapshot samples at each clamp and within 31 inside it
  function automatic void check_clamp_edges();
    string names [4];
    int found [CHANNELS][2][4];
    int value;
    int channel;
    names = '{"at -32768", "from -32767 to -32737", "from 32736 to 32766", "at 32767"};
    foreach (found[k, part, side])
      found[k][part][side] = 0;
    foreach (local_expect[i]) begin
      channel = int'(local_expect[i].beat[0][51:49]);
      for (int b = 2; b < local_expect[i].beat.size(); b++)
        for (int half = 0; half < 4; half++) begin
          value = int'($signed(local_expect[i].beat[b][16 * half +: 16]));
          if (value == -32768)
            found[channel][half % 2][0]++;
          if (value >= -32767 && value <= -32737)
            found[channel][half % 2][1]++;
          if (value >= 32736 && value <= 32766)
            found[channel][half % 2][2]++;
          if (value == 32767)
            found[channel][half % 2][3]++;
        end
    end
    for (int k = 0; k < CHANNELS; k++) begin
      $display("[%0d] channel %0d snapshot samples at -32768, -32767 to -32737, 32736 to 32766, 32767: I %0d %0d %0d %0d, Q %0d %0d %0d %0d",
               cycle, k, found[k][0][0], found[k][0][1], found[k][0][2], found[k][0][3], found[k][1][0],
               found[k][1][1], found[k][1][2], found[k][1][3]);
      for (int part = 0; part < 2; part++)
        for (int side = 0; side < 4; side++)
          check(found[k][part][side] > 0, $sformatf("bench stimulus: channel %0d snapshot has no %s sample %s", k,
                                                     part == 0 ? "I" : "Q", names[side]));
    end
  endfunction

  // Restart the core between cases; ts_in keeps counting
  task automatic core_reset_between_cases();
    stim_active = 0;
    wait_cycles(5);
    pulse_core_reset(120.0 + real'(random32() % 50), 0);
    wait_initial_abort();
    for (int k = 0; k < CHANNELS; k++) begin
      rx_by_channel[k] = 0;
      seen_channel[k] = 0;
    end
    shadow.delete();
    instance_value = 0;
  endtask

  task automatic run_silent();
    logic [31:0] data;
    string names [3];
    names[0] = "silent";
    names[1] = "two_packets";
    names[2] = "rearm_snapshot";
    for (int i = 0; i < 3; i++) begin
      if (i > 0)
        core_reset_between_cases();
      run_case(names[i]);
      check_event_counts($sformatf("after case %s", names[i]));
      if (i == 0)
        check(rx_local_count == 0, "silent case produced a record");
      final_checks(1);
    end
  endtask

  // Core reset alone in mid-traffic and mid-packet
  task automatic run_core_reset();
    bit ok;
    logic [31:0] data;
    int status;
    int attempts;
    longint start;
    logic [47:0] offset;
    case_name = "centres";
    void'($value$plusargs("case=%s", case_name));
    load_case(case_name, ok);
    if (!ok)
      return;

    // Pass 1: traffic up to the middle of a packet
    write_case_config();
    start = cycle + 8;
    expect_case_packets(ts_of_cycle(start) - case_ts_base);
    schedule_case_ingress(start);
    progress("pass 1 started");
    while (!(rx_current != null && rx_current.beat.size() >= 3) && !stimulus_done())
      @(posedge core_clk);
    if (rx_current == null) begin
      fail("no packet in flight before the stimulus ended; the reset could not be placed mid-packet");
      return;
    end
    progress($sformatf("packet in flight with %0d beats", rx_current.beat.size()));
    check(!stimulus_done(), "ingress stimulus already over: reset not in mid-traffic");

    // A write that overlaps the reset
    fork
      begin
        ahb_transfer(1, REG_INSTANCE, 32'h9, 3'd2, data, status);
        $display("[%0d] write overlapping the core reset ended with %s", cycle, status == AHB_OKAY ? "OKAY" : "ERROR");
      end
      pulse_core_reset(0.0, 1);
    join
    ingress_filler = 1;
    stim_active = 0;
    in_present = -2;

    // Accesses while the core is in reset end with ERROR
    wait_hcycles(4);
    west_filler = 1;
    for (int i = 0; i < 3; i++) begin
      ahb_transfer(i == 1, (i == 2) ? REG_ID : REG_THRESHOLD, 32'h33, 3'd2, data, status);
      check(status == AHB_ERROR, $sformatf("AHB access %0d during the core reset not answered with ERROR", i));
    end
    west_filler = 0;
    wait_hcycles(2);

    // Release, then an access in the first cycle after
    local_expect.delete();
    ingress_filler = 0;
    in_present = -1;
    release_core_reset();
    attempts = 0;
    status = AHB_ERROR;
    start = hcycle;
    while (status != AHB_OKAY && attempts < 8) begin
      ahb_transfer(0, REG_ID, 32'h0, 3'd2, data, status);
      attempts++;
    end
    check(status == AHB_OKAY, "no access completes within 8 attempts after the core reset");
    check(data === ID_VALUE, $sformatf("ID after the core reset reads %h", data));
    $display("[%0d] first access after the core reset: OKAY after %0d attempt(s), %0d hclk cycles", cycle, attempts,
             hcycle - start);
    while (status == AHB_OKAY && attempts < 12) begin
      ahb_transfer(0, REG_ID, 32'h0, 3'd2, data, status);
      attempts++;
    end
    check(status == AHB_OKAY, "ERROR after an OKAY following the core reset");

    // Registers are back at their reset values
    reg_expect(REG_INSTANCE, 32'h0, "INSTANCE after the core reset");
    reg_expect(REG_THRESHOLD, 32'h80, "THRESHOLD[0] after the core reset");
    reg_expect(REG_POST_TRIGGER, 32'd64, "POST_TRIGGER after the core reset");
    reg_expect(REG_COEFF + 12'h14, 32'h0, "COEFF[5] after the core reset");
    reg_expect(REG_EVENT_COUNT, 32'h0, "EVENT_COUNT[0] after the core reset");
    wait_initial_abort();

    // Pass 2: repeat the configuration and the whole case
    for (int k = 0; k < CHANNELS; k++) begin
      rx_by_channel[k] = 0;
      seen_channel[k] = 0;
    end
    shadow.delete();
    instance_value = 0;
    write_case_config();
    start = cycle + 8;
    offset = ts_of_cycle(start) - case_ts_base;
    expect_case_packets(offset);
    schedule_case_ingress(start);
    progress("pass 2 started");
    wait_stimulus_done(longint'(case_ingress[case_beat_count - 1][95:64]) + 100000);
    drain(3000, 200000);
    check_event_counts("after pass 2");
    check(local_abort_count == 2, $sformatf("%0d abort packets after 2 core resets", local_abort_count));
    final_checks(1);

    // Pass 3: a reset of minimum length while a loud STF fills the filter
    reset_in_loud_input("two_packets", 90);
    check(local_abort_count == 3, $sformatf("%0d abort packets after 3 core resets", local_abort_count));

    // Pass 4: resets across the clocks of a freeze
    core_reset_between_cases();
    freeze_reset_sweep();
    check(local_abort_count == 16, $sformatf("%0d abort packets after 16 core resets", local_abort_count));
  endtask

  // Reset the core for the minimum time at a frame of a case, then replay the
  // whole case. The case's first snapshot must begin with the first sample
  // after the reset, so that old samples left in the filter would show.
  task automatic reset_in_loud_input(string name, int reset_frame);
    bit ok;
    longint start;
    real low_ns;
    longint beats_before_case;
    chain_packet first;
    load_case(name, ok);
    if (!ok)
      return;
    for (int k = 0; k < CHANNELS; k++) begin
      rx_by_channel[k] = 0;
      seen_channel[k] = 0;
    end
    write_case_config();
    start = cycle + 8;
    expect_case_packets(ts_of_cycle(start) - case_ts_base);

    // The oldest snapshot sample lies index frames before the mark
    first = local_expect.size() > 0 ? local_expect[0] : null;
    check(first != null && first.beat.size() == ABORT_BEATS &&
          case_frame_of_ts(first.beat[0][47:0] - (ts_of_cycle(start) - case_ts_base), first.beat[0][55:52]) ==
          int'($signed(first.beat[1][15:0])),
          $sformatf("case %s: the first record's snapshot does not begin with the first sample", name));
    local_expect.delete();
    beats_before_case = ingress_accepted;
    schedule_case_ingress(start);
    progress($sformatf("case %s started, core reset due at frame %0d", name, reset_frame));
    while (ingress_accepted - beats_before_case < longint'(BEATS_PER_FRAME * reset_frame) && !stimulus_done())
      @(posedge core_clk);
    check(!stimulus_done(), "stimulus over before the reset frame");

    minimum_core_reset(low_ns);
    $display("[%0d] core reset held %.2f ns at frame %0d", cycle, low_ns, reset_frame);
    wait_initial_abort();

    // Replay the case from the reset
    for (int k = 0; k < CHANNELS; k++) begin
      rx_by_channel[k] = 0;
      seen_channel[k] = 0;
    end
    shadow.delete();
    instance_value = 0;
    run_case(name);
    check_event_counts($sformatf("after case %s replayed", name));
    final_checks(1);
  endtask

  // Stop the stimulus and hold the reset just over four hclk cycles.
  // Beats are offered again once the reset has reached the port.
  task automatic minimum_core_reset(output real low_ns);
    realtime asserted_at;
    low_ns = 4.0 * hclk_period + 0.5 + real'(random32() % 300) / 100.0;
    pulse_core_reset(0.0, 1);
    asserted_at = $realtime;
    stim_active = 0;
    in_present = -1;
    wait_cycles(RESET_SETTLE_CYCLES);
    ingress_filler = 1;
    in_present = -2;
    #(asserted_at + low_ns - $realtime);
    ingress_filler = 0;
    in_present = -1;
    release_core_reset();
  endtask

  // Every channel carries a steady tone and freezes after the same frame.
  // Each pass puts a core reset 4 clocks later after that frame's last beat,
  // so the resets walk across the clocks in which the histories write their
  // stop samples. A freeze that a reset left half done would stop its channel
  // for good, so each pass first checks that every channel fired again. The
  // last pass runs to the end against the lane model.
  task automatic freeze_reset_sweep();
    localparam int PASSES = 13;
    localparam int STEP_CYCLES = 4;
    longint start;
    longint base;
    int stop_frame;
    int stop;
    int keep;
    real low_ns;
    logic [31:0] data;

    // Odd channels turn 6/256 of a turn a sample, so their lag-16 angle is
    // 135 degrees and the CFO unit starts from the left half-plane
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = 1000 + 50 * k;
      tone_extra[k] = 0;
      tone_drift[k] = 6 * (k % 2);
      tone_phase[k] = 0.0;
      tone_offset_frames[k] = 0;
      loose_channel[k] = 0;
      loose_flag[k] = -1;
      loose_beat1_valid[k] = 0;
      loose_sample_valid[k] = 0;
    end
    tone_period_frames = 0;

    // One tap a branch nulls every other channel centre and takes few writes after each reset
    for (int i = 0; i < 64; i++)
      coefficient[i] = (i < CHANNELS) ? 4096 : 0;
    generate_tones(320);
    channelize();
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int i = 0; i < CHANNELS; i++)
        reg_write(REG_COEFF + 12'(4 * i), 32'd4096);
      start = cycle + 20;
      match_mode = MATCH_SET;
      change_frame.delete();
      expect_generated(start, pass == PASSES - 1);

      // Every channel keeps 256 - k samples after firing, so all stop at one frame
      stop_frame = -1;
      for (int k = 0; k < CHANNELS; k++) begin
        keep = 256 - (predicted_first_fire[k] + 1);
        if (keep < model_post_trigger)
          keep = model_post_trigger;
        stop = predicted_first_fire[k] + keep;
        if (predicted_first_fire[k] < 0 || (stop_frame >= 0 && stop != stop_frame))
          fail($sformatf("bench stimulus: channel %0d does not stop with the others", k));
        stop_frame = stop;
      end
      base = ingress_accepted;
      schedule_generated(start);
      if (pass == PASSES - 1)
        break;

      // Check that every channel fired since the last reset
      while (ingress_accepted - base < longint'(BEATS_PER_FRAME * (stop_frame - 60)))
        @(posedge core_clk);
      for (int k = 0; k < CHANNELS; k++) begin
        reg_read(REG_EVENT_COUNT + 12'(4 * k), data);
        check(data == 32'd1, $sformatf("freeze pass %0d: EVENT_COUNT[%0d] = %0d, the channel did not fire after the reset",
                                       pass, k, data));
      end

      // Reset a few clocks after the stop frame's last beat
      while (ingress_accepted - base < longint'(BEATS_PER_FRAME * (stop_frame + 1)))
        @(posedge core_clk);
      wait_cycles(STEP_CYCLES * pass);
      minimum_core_reset(low_ns);
      $display("[%0d] freeze pass %0d: core reset %0d cycles after frame %0d", cycle, pass, STEP_CYCLES * pass,
               stop_frame);
      wait_initial_abort();
      for (int k = 0; k < CHANNELS; k++) begin
        rx_by_channel[k] = 0;
        seen_channel[k] = 0;
      end
      shadow.delete();
      instance_value = 0;
    end
    wait_stimulus_done(40000);
    drain(1500, 20000);
    check_event_counts("after the resets across the freeze");
    final_checks(1);
  endtask

  // Fabric reset alone during a counter read, traffic continuing
  task automatic run_fabric_reset();
    bit ok;
    logic [31:0] data;
    logic [31:0] old_threshold;
    logic [31:0] old_holdoff;
    int status;
    int attempts;
    longint start;
    case_name = "all_channels";
    void'($value$plusargs("case=%s", case_name));
    load_case(case_name, ok);
    if (!ok)
      return;
    write_case_config();
    start = cycle + 8;
    expect_case_packets(ts_of_cycle(start) - case_ts_base);
    schedule_case_ingress(start);
    progress("case started");
    old_threshold = shadow.exists(REG_THRESHOLD + 12'h8) ? shadow[REG_THRESHOLD + 12'h8] : 32'h80;
    old_holdoff = shadow.exists(REG_HOLDOFF) ? shadow[REG_HOLDOFF] : 32'd64;

    for (int round = 0; round < 6 && !stimulus_done(); round++) begin
      int delay;
      bit write_in_flight;
      delay = 1 + round;
      write_in_flight = (round == 3);
      wait_hcycles(random_range(3, 9));

      // Reset during the access in flight
      fork
        begin
          if (write_in_flight)
            ahb_transfer(1, REG_HOLDOFF, 32'(70 + round), 3'd2, data, status);
          else
            ahb_transfer(0, REG_EVENT_COUNT + 12'(4 * (round % CHANNELS)), 32'h0, 3'd2, data, status);
        end
        begin
          wait (ahb_data_phase == 1);
          wait_hcycles(delay);
          if (!ahb_data_phase)
            fail($sformatf("round %0d: access complete before the fabric reset; the reset is not in flight", round));
          pulse_fabric_reset(90.0 + real'(random32() % 40));
        end
      join
      check(status == AHB_ABANDONED, $sformatf("round %0d: access in flight completed across the fabric reset", round));

      // Address phase in the first cycle after hresetn rises
      ahb_transfer(1, REG_THRESHOLD + 12'h8, 32'hEE, 3'd2, data, status);
      check(status == AHB_ERROR, $sformatf("round %0d: access in the first cycle after hresetn rises not answered with ERROR",
                                           round));

      // The next access completes and carries its own data
      attempts = 0;
      status = AHB_ERROR;
      while (status != AHB_OKAY && attempts < 3) begin
        ahb_transfer(0, REG_ID, 32'h0, 3'd2, data, status);
        attempts++;
      end
      check(status == AHB_OKAY && attempts == 1,
            $sformatf("round %0d: access after the synchronized fabric reset ended with ERROR (%0d attempts)", round, attempts));
      check(data === ID_VALUE, $sformatf("round %0d: read after the fabric reset returned %h, not the ID", round, data));
      reg_expect(REG_THRESHOLD + 12'h8, old_threshold, "write in the first cycle after hresetn rises took effect");
      if (write_in_flight) begin
        reg_expect(REG_HOLDOFF, 32'(70 + round), "write in flight across the fabric reset");
        reg_write(REG_HOLDOFF, old_holdoff);
      end
      progress($sformatf("fabric reset round %0d done", round));
    end

    // Address phase while hresetn is low
    fork
      pulse_fabric_reset(200.0);
      begin
        wait_hcycles(5);
        ahb_transfer(1, REG_THRESHOLD + 12'h8, 32'hEF, 3'd2, data, status);
        check(status == AHB_ERROR, "access while hresetn is low not answered with ERROR");
      end
    join
    wait_hcycles(4);
    reg_expect(REG_THRESHOLD + 12'h8, old_threshold, "write while hresetn was low took effect");

    // The core kept its configuration and went on detecting
    for (int i = 0; i < case_config_count; i++)
      if (case_config[i][43:32] != REG_HOLDOFF)
        reg_expect(case_config[i][43:32], readback_value(case_config[i][43:32], case_config[i][31:0]),
                   "configuration after fabric resets");
    wait_stimulus_done(longint'(case_ingress[case_beat_count - 1][95:64]) + 100000);
    drain(3000, 200000);
    check_event_counts("after the case");
    final_checks(1);
  endtask

  // Value a register reads back after a write
  function automatic logic [31:0] readback_value(logic [11:0] address, logic [31:0] data);
    if (address == REG_INSTANCE)
      return data & 32'hF;
    if (address == REG_ENABLE || address == REG_SNAPSHOT_ENABLE)
      return data & CHANNEL_MASK;
    if ((address >= REG_POWER_MIN && address < REG_POWER_MIN + 12'h20) || address >= REG_COEFF)
      return data & 32'hFFFF;
    return data & 32'hFF;
  endfunction

  // Generated stimulus with channel settings for the tone runs
  task automatic tone_setup(int plateau, logic [7:0] snapshots, logic [3:0] instance_id);
    load_boxcar(512);
    for (int k = 0; k < CHANNELS; k++)
      reg_write(REG_PLATEAU_LEN + 12'(4 * k), 32'(plateau));
    reg_write(REG_SNAPSHOT_ENABLE, 32'(snapshots));
    reg_write(REG_INSTANCE, 32'(instance_id));
  endtask

  // Schedule a configuration write at a frame, checked against the model
  task automatic schedule_change(int frame, logic [11:0] address, logic [31:0] data);
    change_frame.push_back(frame);
    change_address.push_back(address);
    change_data.push_back(data);
  endtask

  // Perform the scheduled writes while the stimulus runs
  task automatic apply_changes();
    for (int i = 0; i < change_frame.size(); i++) begin
      longint due;
      due = generated_beat_cycle(BEATS_PER_FRAME * (change_frame[i] - 6));
      while (cycle < due)
        @(posedge core_clk);
      reg_write(change_address[i], change_data[i]);
      check(cycle <= generated_beat_cycle(BEATS_PER_FRAME * (change_frame[i] + 6)),
            $sformatf("write for frame %0d completed late, at cycle %0d", change_frame[i], cycle));
      $display("[%0d] wrote %h = %h for frame %0d", cycle, change_address[i], change_data[i], change_frame[i]);
    end
  endtask

  // Check the model's records do not depend on where in its slot a write lands
  function automatic void check_change_slots();
    chain_packet early [$];
    int shift_events;
    int first_fire;
    logic [47:0] ts_base;
    ts_base = 48'h0;
    foreach (change_frame[i])
      change_frame[i] -= 7;
    local_expect.delete();
    for (int k = 0; k < CHANNELS; k++)
      model_channel(k, ts_base, 1, shift_events, first_fire);
    early = local_expect;
    local_expect.delete();
    foreach (change_frame[i])
      change_frame[i] += 14;
    for (int k = 0; k < CHANNELS; k++)
      model_channel(k, ts_base, 1, shift_events, first_fire);
    foreach (change_frame[i])
      change_frame[i] -= 7;
    if (early.size() != local_expect.size())
      fail("bench schedule: a configuration write falls where it changes the outcome");
    else
      foreach (early[i])
        if (!same_beats(early[i], local_expect[i])) begin
          fail("bench schedule: a configuration write falls where it changes the outcome");
          break;
        end
    local_expect.delete();
  endfunction

  task automatic run_queue_full();
    logic [31:0] data;
    int queue_max;
    int drops;
    int drop_last;
    int predicted_total;
    longint start;
    tone_setup(8, 8'h00, 4'd2);
    // Bursts repeat every 56 frames, so each re-fire falls on the visit that ends the holdoff
    reg_write(REG_HOLDOFF, 32'd56);
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = 900 + 40 * k;
      tone_extra[k] = 0;
      tone_offset_frames[k] = 0;
    end
    tone_on_frames = 40;
    tone_period_frames = 56;
    generate_tones(2700);
    channelize();
    start = cycle + 20;
    match_mode = MATCH_SUBSEQUENCE;
    // The last channel's records once its snapshots are enabled depend on the drops
    loose_channel[LAST] = 1;
    loose_flag[LAST] = -1;
    change_frame.delete();
    expect_generated(start, 1);
    predicted_total = 0;
    for (int k = 0; k < CHANNELS; k++)
      predicted_total += predicted_events[k];
    check(predicted_total >= 150, $sformatf("bench stimulus: %0d events cannot fill the queue", predicted_total));
    check(boundary_fires > 0, "bench stimulus: no event on the visit that ends the holdoff");
    schedule_generated(start);

    // Hold chain_out until the queue is full and records are dropped
    out_mode = OUT_STALL;
    queue_max = 0;
    while (queue_max < 128 && cycle < start + 16000) begin
      reg_read(REG_QUEUE_STATUS, data);
      if (int'(data[7:0]) > queue_max)
        queue_max = int'(data[7:0]);
      check(data[31:8] == 0 && data[7:0] <= 128, $sformatf("QUEUE_STATUS %0d beyond 128 records", data));
      wait_cycles(200);
    end
    check(queue_max == 128, $sformatf("queue never reported 128 records (at most %0d)", queue_max));
    progress("queue full");

    // Enable snapshots on the last channel while the queue is full
    reg_write(REG_SNAPSHOT_ENABLE, 32'h1 << LAST);
    wait_cycles(2500);
    reg_read(REG_DROP_COUNT + 12'(4 * LAST), data);
    drop_last = int'(data[15:0]);
    reg_read(REG_EVENT_COUNT + 12'(4 * LAST), data);
    $display("[%0d] channel %0d while full: %0d events, %0d dropped", cycle, LAST, data[15:0], drop_last);
    check(drop_last >= 2, $sformatf("channel %0d not released after its dropped snapshot record (fewer than 2 drops while full)", LAST));
    reg_read(REG_QUEUE_STATUS, data);
    check(data == 128, $sformatf("QUEUE_STATUS %0d while chain_out is held", data));

    // Stop new snapshots; one fired just before must still find samples to freeze on
    reg_write(REG_SNAPSHOT_ENABLE, 32'h00);
    check(stim_count - stim_next > BEATS_PER_FRAME * 300,
          "bench stimulus too short for a late snapshot record to freeze");
    // Drain slowly so that head fetches meet record writes
    out_mode = OUT_RANDOM;
    out_ready_percent = 20;
    wait_stimulus_done(40000);
    out_mode = OUT_READY;
    drain(2000, 20000);

    // Every record is either received or counted as dropped
    drops = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      logic [31:0] events;
      logic [31:0] dropped;
      reg_read(REG_EVENT_COUNT + 12'(4 * k), events);
      reg_read(REG_DROP_COUNT + 12'(4 * k), dropped);
      drops += int'(dropped[15:0]);
      $display("[%0d] channel %0d: %0d events, %0d received, %0d dropped, %0d missing from the model's list",
               cycle, k, events[15:0], rx_by_channel[k], dropped[15:0],
               missing_by_channel[k] + count_expected_channel(k));
      check(events[15:0] == 16'(rx_by_channel[k] + int'(dropped[15:0])),
            $sformatf("channel %0d: EVENT_COUNT %0d is not received %0d plus DROP_COUNT %0d", k, events[15:0],
                      rx_by_channel[k], dropped[15:0]));
      if (k < LAST) begin
        check(missing_by_channel[k] + count_expected_channel(k) == int'(dropped[15:0]),
              $sformatf("channel %0d: %0d records missing, DROP_COUNT %0d", k,
                        missing_by_channel[k] + count_expected_channel(k), dropped[15:0]));
        check(int'(events[15:0]) == predicted_events[k],
              $sformatf("channel %0d: EVENT_COUNT %0d, lane model %0d", k, events[15:0], predicted_events[k]));
      end
    end
    check(drops > 0, "no record was dropped");
    for (int k = 0; k < LAST; k++)
      for (int i = local_expect.size() - 1; i >= 0; i--)
        if (local_expect[i].beat[0][51:49] == 3'(k))
          local_expect.delete(i);
    final_checks(1);
  endtask

  function automatic int count_expected_channel(int k);
    int n;
    n = 0;
    foreach (local_expect[i])
      if (local_expect[i].beat[0][51:49] == 3'(k))
        n++;
    return n;
  endfunction

  // Snapshot records through long and random stalls
  task automatic run_backpressure();
    longint start;
    logic [31:0] data;
    tone_setup(8, 8'hFF, 4'd3);
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = 700 + 60 * k;
      tone_extra[k] = 0;
      tone_offset_frames[k] = 0;
    end
    tone_period_frames = 0;
    generate_tones(1500);
    channelize();
    start = cycle + 20;
    match_mode = MATCH_SET;
    change_frame.delete();
    expect_generated(start, 1);
    for (int k = 0; k < CHANNELS; k++) begin
      loose_channel[k] = 1;
      loose_flag[k] = 1;
      steady_expectations(k, 100, 8, 64);
    end
    schedule_generated(start);
    out_mode = OUT_BURSTY;
    out_ready_percent = 45;
    progress("stimulus started with random stalls");

    // Stop new events near the end so every fired channel can send
    while (cycle < generated_beat_cycle(BEATS_PER_FRAME * 1150))
      @(posedge core_clk);
    reg_write(REG_ENABLE, 32'h00);
    wait_stimulus_done(40000);
    out_mode = OUT_READY;
    drain(1500, 20000);
    $display("[%0d] chain_out held low for %0d cycles", cycle, out_stall_total);
    for (int k = 0; k < CHANNELS; k++) begin
      $display("[%0d] channel %0d: %0d snapshot packets", cycle, k, rx_by_channel[k]);
      check(rx_by_channel[k] >= 2, $sformatf("channel %0d: fewer than two snapshot packets, not re-armed", k));
    end
    check_event_counts("after the stalls");
    report_figures_generated();
    final_checks(1);

    // Ingress above the rated input, from the next core reset
    core_reset_between_cases();
    ingress_bursts();
  endtask

  // Bursts of back-to-back beats, each from an idle ingress, within the
  // first snapshot of every channel. ingress_tready must hold back every beat
  // that the pacer has no room for, so the snapshots match the lane model
  // run on the accepted beats with their acceptance times.
  task automatic ingress_bursts();
    localparam int BURSTS = 35;
    localparam int BURST_BEATS = 12 * BEATS_PER_FRAME;
    longint start;
    longint burst_cycle;
    longint waits_before;
    int beat;
    tone_setup(8, 8'hFF, 4'd6);
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = 900 + 40 * k;
      tone_extra[k] = 300;
      tone_offset_frames[k] = 0;
      loose_channel[k] = 0;
      loose_flag[k] = -1;
      loose_beat1_valid[k] = 0;
      loose_sample_valid[k] = 0;
    end
    tone_on_frames = 230;
    tone_period_frames = 1000;
    generate_tones(BURSTS * BURST_BEATS / BEATS_PER_FRAME);
    channelize();
    change_frame.delete();

    // Offer each burst at once. Bursts start 140 to 147 clocks apart, so
    // that each finds the pacer idle at another phase of its spacing count.
    stim_count = gen_frames * BEATS_PER_FRAME;
    stim_cycle = new[stim_count];
    stim_data = new[stim_count];
    stim_accept = new[stim_count];
    burst_cycle = 0;
    for (int b = 0; b < BURSTS; b++) begin
      for (int i = 0; i < BURST_BEATS; i++) begin
        beat = b * BURST_BEATS + i;
        stim_cycle[beat] = burst_cycle;
        stim_data[beat] = {16'(gen_samples_q[2 * beat + 1]), 16'(gen_samples_i[2 * beat + 1]),
                           16'(gen_samples_q[2 * beat]), 16'(gen_samples_i[2 * beat])};
        stim_accept[beat] = -1;
      end
      burst_cycle += 140 + b % 8;
    end
    start = cycle + 20;
    waits_before = ingress_credit_waits;
    match_mode = MATCH_SET;
    hold_local = 1;
    stim_strict = 0;
    stim_next = 0;
    stim_base = start;
    stim_active = 1;
    progress($sformatf("%0d bursts of %0d beats started", BURSTS, BURST_BEATS));
    wait_stimulus_done(40000);
    drain(1500, 20000);
    $display("[%0d] ingress_tready held back a beat in %0d cycles beyond the clock after each beat", cycle,
             ingress_credit_waits - waits_before);
    check(ingress_credit_waits - waits_before > 0, "bursts never met the ingress credit limit");

    // Compare with the lane model, timestamps from the acceptance cycles
    stamp_from_acceptance = 1;
    expect_generated(start, 1);
    stamp_from_acceptance = 0;
    for (int k = 0; k < CHANNELS; k++)
      check(predicted_events[k] == 1, $sformatf("bench stimulus: channel %0d fires %0d times, expected once",
                                                k, predicted_events[k]));
    hold_local = 0;
    $display("[%0d] comparing %0d held packets with %0d expected", cycle, held_local.size(), local_expect.size());
    foreach (held_local[i])
      match_local(held_local[i], int'(held_local[i].beat[0][51:49]));
    held_local.delete();
    check_event_counts("after the bursts");
    final_checks(1);
  endtask

  task automatic report_figures_generated();
    if (snapshot_packets > 0)
      $display("[%0d] snapshot packets: %0d, %0d to %0d clocks each", cycle, snapshot_packets, snapshot_clocks_min,
               snapshot_clocks_max);
    if (blind_max >= 0)
      $display("[%0d] longest blind time %0d clocks", cycle, blind_max);
  endtask

  // West pass-through, latency, arbitration and stall rules
  task automatic run_passthrough();
    west_packet w;
    longint start;
    int lengths [5];
    int checked;
    int exact;
    lengths = '{1, 2, 3, 17, 130};
    tone_setup(8, 8'h00, 4'd5);
    wait_initial_abort();

    // West packets alone: latency and integrity
    measure_latency = 1;
    latency_fifo.delete();
    for (int i = 0; i < 30; i++)
      west_send(make_west_packet(lengths[random_range(0, 4)], random_range(0, 6), (i % 3 == 0) ? 25 : 0));
    while (west_expect.size() > 0 && cycle < 200000)
      @(posedge core_clk);
    wait_cycles(10);
    measure_latency = 0;
    $display("[%0d] pass-through latency %0d to %0d cycles over %0d beats", cycle, latency_min, latency_max,
             latency_count);
    check(latency_count > 500, "too few west beats measured");

    // A source pause shorter than the abort time
    w = make_west_packet(40, 0, 0);
    w.stall_at = 11;
    w.stall_cycles = 240;
    west_send(w);
    while (west_expect.size() > 0 && cycle < 300000)
      @(posedge core_clk);
    progress("west pause of 240 cycles passed without an abort");

    // A downstream stall: chain_in_tready falls and the abort timer waits
    w = make_west_packet(130, 0, 0);
    west_send(w);
    wait_cycles(40);
    out_mode = OUT_STALL;
    wait_cycles(420);
    out_mode = OUT_READY;
    while (west_expect.size() > 0 && cycle < 300000)
      @(posedge core_clk);
    check(cut_abort_count == 0, "abort packet while the west source was only paused or stalled downstream");
    progress("downstream stall of 420 cycles passed without an abort");

    // Steady west stream with local records at INSTANCE 5
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = 800 + 50 * k;
      tone_extra[k] = 0;
      tone_offset_frames[k] = 0;
    end
    tone_on_frames = 100;
    tone_period_frames = 160;
    generate_tones(8 * 60 / CHANNELS + 180);
    channelize();
    // Keep west packets waiting until the last local packet has gone
    for (int i = 0; i < 15 * CHANNELS; i++)
      west_send(make_west_packet(130, 0, 0));
    start = cycle + 20;
    match_mode = MATCH_SET;
    change_frame.delete();
    expect_generated(start, 1);
    schedule_generated(start);
    while ((west_expect.size() > 0 || local_expect.size() > 0) && cycle < start + 20000)
      @(posedge core_clk);
    drain(500, 20000);

    // Five west packets between local packets while locals wait
    checked = 0;
    exact = 0;
    for (int i = 1; i < west_since_local.size(); i++) begin
      checked++;
      if (west_since_local[i] == 5)
        exact++;
      else
        fail($sformatf("%0d west packets between local packets %0d and %0d, expected 5 at INSTANCE 5",
                       west_since_local[i], i - 1, i));
    end
    $display("[%0d] grant sequence %s", cycle, source_sequence);
    check(checked >= 7, $sformatf("only %0d local packet gaps measured", checked));
    $display("[%0d] %0d of %0d gaps between local packets hold exactly 5 west packets", cycle, exact, checked);
    final_checks(1);
  endtask

  // Cases whose records carry a timing mark long before the firing sample,
  // and the CFO and metric of weak and of strongly rising signals
  task automatic run_record_fields();
    string names [3];
    names[0] = "late_mark";
    names[1] = "weak_signal";
    names[2] = "strong_step";
    for (int i = 0; i < 3; i++) begin
      if (i > 0)
        core_reset_between_cases();
      run_case(names[i]);
      if (i == 0)
        check(case_stream_writes() > 0, "case late_mark has no register write within the stream");
      check_event_counts($sformatf("after case %s", names[i]));
      final_checks(1);
      local_expect.delete();
    end
  endtask

  // Local packet readiness at the head of the queue: the arbiter's share at
  // INSTANCE 1, 2 and 0, records queued behind a snapshot record that waits
  // for samples, and a freeze that meets the move of that record
  task automatic run_queue_head();
    int instances [3];
    instances = '{1, 2, 0};
    for (int i = 0; i < 3; i++) begin
      if (i > 0)
        core_reset_between_cases();
      arbiter_share(instances[i]);
    end
    core_reset_between_cases();
    snapshot_wait();
    freeze_during_move();
  endtask

  // Queue records while chain_out is held, then release it against
  // back-to-back two-beat west packets. Local packets that the arbiter took
  // before the first west beat arrived lead the sequence; from there to the
  // last queued record every local packet follows exactly INSTANCE west ones.
  task automatic arbiter_share(int instance_id);
    localparam int BURST_FRAMES = 56;
    localparam int LEADING_LIMIT = 3;
    int total;
    int bursts;
    int mark;
    int locals;
    int leading;
    string seen;
    string wanted;
    logic [31:0] data;
    longint start;

    // Bursts on every channel, each firing once a burst without a snapshot
    tone_setup(8, 8'h00, 4'(instance_id));
    reg_write(REG_HOLDOFF, 32'd40);
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = 900 + 40 * k;
      tone_extra[k] = 0;
      tone_offset_frames[k] = 0;
    end
    tone_on_frames = 40;
    tone_period_frames = BURST_FRAMES;
    bursts = (24 + CHANNELS - 1) / CHANNELS + 1;
    generate_tones(BURST_FRAMES * bursts + 40);
    channelize();
    start = cycle + 20;
    match_mode = MATCH_SET;
    change_frame.delete();
    expect_generated(start, 1);
    total = local_expect.size();
    check(total >= 22, $sformatf("bench stimulus: %0d records cannot queue 20", total));

    // Hold chain_out while the records queue
    out_mode = OUT_STALL;
    schedule_generated(start);
    wait_stimulus_done(40000);
    wait_cycles(400);
    reg_read(REG_QUEUE_STATUS, data);
    $display("[%0d] INSTANCE %0d: QUEUE_STATUS %0d with chain_out held, %0d records expected", cycle, instance_id,
             data, total);
    check(data >= 20 && data <= total, $sformatf("QUEUE_STATUS %0d with chain_out held, expected 20 to %0d", data,
                                                 total));

    // Release chain_out against west packets in every cycle
    mark = source_sequence.len();
    for (int i = 0; i < total * instance_id + 6; i++)
      west_send(make_west_packet(2, 0, 0));
    out_mode = OUT_READY;
    while ((local_expect.size() > 0 || west_expect.size() > 0) && cycle < start + 100000)
      @(posedge core_clk);
    drain(300, 5000);

    // Compare the grants up to the last queued record
    seen = "";
    locals = 0;
    for (int i = mark; i < source_sequence.len() && locals < total; i++) begin
      seen = {seen, source_sequence.substr(i, i)};
      if (source_sequence[i] == "L")
        locals++;
    end
    leading = 0;
    while (leading < seen.len() && seen[leading] == "L")
      leading++;
    wanted = "";
    for (int i = 0; i < leading; i++)
      wanted = {wanted, "L"};
    for (int i = leading; i < total; i++) begin
      for (int w = 0; w < instance_id; w++)
        wanted = {wanted, "W"};
      wanted = {wanted, "L"};
    end
    $display("[%0d] INSTANCE %0d: grants after the release %s", cycle, instance_id, seen);
    check(locals == total, $sformatf("INSTANCE %0d: %0d of %0d local packets seen", instance_id, locals, total));
    check(seen == wanted, $sformatf("INSTANCE %0d: grants %s, expected %s", instance_id, seen, wanted));
    if (instance_id > 0)
      check(leading <= LEADING_LIMIT, $sformatf("INSTANCE %0d: %0d local packets before the first west packet",
                                                instance_id, leading));
    check_event_counts($sformatf("after the grants at INSTANCE %0d", instance_id));
    final_checks(1);
  endtask

  // Channel 0 takes a snapshot with POST_TRIGGER 255 and the others fire
  // behind it without one. The source stops 100 frames after channel 0
  // fires, so its record waits for samples that come only after the pause,
  // and the records queued behind it must leave within the bound meanwhile.
  task automatic snapshot_wait();
    localparam int PAUSE_CYCLES = 4500;
    localparam int PAUSE_AFTER_FIRE = 100;
    localparam int HOLD_BOUND = 2000;
    int fire;
    longint start;
    longint stopped;
    longint locals_before;

    tone_setup(8, 8'h01, 4'd3);
    reg_write(REG_POST_TRIGGER, 32'd255);
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = 1000 + 30 * k;
      tone_extra[k] = 0;
      tone_offset_frames[k] = (k == 0) ? 0 : 60 + 5 * k;
    end
    tone_on_frames = 1 << 20;
    tone_period_frames = 1 << 20;

    // Find channel 0's firing frame, then end the input before it could fire again
    generate_tones(600);
    channelize();
    pause_beat = -1;
    change_frame.delete();
    expect_generated(cycle, 0);
    fire = predicted_first_fire[0];
    for (int k = 1; k < CHANNELS; k++)
      check(predicted_first_fire[k] > fire && predicted_first_fire[k] < fire + PAUSE_AFTER_FIRE,
            $sformatf("bench stimulus: channel %0d fires in frame %0d, channel 0 in %0d", k,
                      predicted_first_fire[k], fire));
    generate_tones(fire + 285);
    channelize();
    pause_beat = (fire + PAUSE_AFTER_FIRE) * BEATS_PER_FRAME;
    pause_cycles = PAUSE_CYCLES;
    start = cycle + 20;
    match_mode = MATCH_SET;
    expect_generated(start, 1);
    for (int k = 0; k < CHANNELS; k++)
      check(predicted_events[k] == 1, $sformatf("bench stimulus: channel %0d fires %0d times, expected once", k,
                                                predicted_events[k]));
    check(local_expect.size() == CHANNELS, $sformatf("bench stimulus: %0d records expected", local_expect.size()));
    locals_before = rx_local_count;
    schedule_generated(start);

    // Stop the source after the frame and wait out the bound
    while (stim_next < pause_beat || in_present != -1)
      @(posedge core_clk);
    stopped = cycle;
    progress($sformatf("source stopped %0d frames after channel 0 fired", PAUSE_AFTER_FIRE));
    while (rx_local_count - locals_before < CHANNELS - 1 && cycle < stopped + HOLD_BOUND)
      @(posedge core_clk);
    if (rx_local_count - locals_before == CHANNELS - 1 && cycle == stopped)
      $display("[%0d] the records behind channel 0's had left before the source stopped", cycle);
    else if (rx_local_count - locals_before == CHANNELS - 1)
      $display("[%0d] the records behind channel 0's were out %0d clocks after the source stopped", cycle,
               cycle - stopped);
    while (cycle < stopped + HOLD_BOUND)
      @(posedge core_clk);
    for (int k = 1; k < CHANNELS; k++)
      check(rx_by_channel[k] == 1,
            $sformatf("channel %0d: %0d records out %0d clocks after the source stopped, expected 1", k,
                      rx_by_channel[k], HOLD_BOUND));
    check(rx_by_channel[0] == 0, "channel 0 snapshot record left before its post-trigger samples");
    progress($sformatf("%0d clocks after the source stopped", HOLD_BOUND));

    // Resume; channel 0 freezes and sends its snapshot
    wait_stimulus_done(40000);
    drain(1500, 20000);
    pause_beat = -1;
    check(rx_by_channel[0] == 1, "channel 0 snapshot record never left");
    check_event_counts("after the pause");
    final_checks(1);
  endtask

  // Channel 0 fires early with a snapshot, so it keeps 256 - k samples and
  // freezes after frame 255, while channel 1's record, without a snapshot,
  // is queued just before that. A pause ahead of the freeze, one clock longer
  // in each trial, carries the freeze across the move of channel 0's waiting
  // record to the tail. A record sent from the head while it is being moved
  // would leave a stale copy in the queue, which shows in QUEUE_STATUS and in
  // channel 0's next snapshot packet. Both orders of the first two packets
  // must be seen, or the pauses did not cross the move.
  task automatic freeze_during_move();
    localparam int FREEZE_FRAME = 255;
    localparam int RECORD_LEAD_FRAMES = 6;
    localparam int FIRST_PAUSE = 3;
    localparam int TRIALS = 10;
    int fire_delay;
    bit channel1_first [TRIALS];
    int switches;
    longint start;

    for (int t = 0; t < TRIALS; t++) begin
      core_reset_between_cases();
      tone_setup(8, 8'h01, 4'd2);
      for (int k = 0; k < CHANNELS; k++) begin
        tone_amplitude[k] = 0;
        tone_extra[k] = 0;
        tone_offset_frames[k] = 0;
      end
      tone_amplitude[0] = 1000;
      tone_amplitude[1] = 1100;
      tone_on_frames = 1 << 20;
      tone_period_frames = 1 << 20;
      pause_beat = -1;
      change_frame.delete();

      // Find channel 1's delay from tone to firing, then place its firing
      tone_offset_frames[1] = 100;
      generate_tones(400);
      channelize();
      expect_generated(cycle, 0);
      fire_delay = predicted_first_fire[1] - 100;
      tone_offset_frames[1] = FREEZE_FRAME - RECORD_LEAD_FRAMES - fire_delay;

      // Stimulus through channel 0's second freeze
      generate_tones(620);
      channelize();
      pause_beat = (FREEZE_FRAME - RECORD_LEAD_FRAMES + 2) * BEATS_PER_FRAME;
      pause_cycles = FIRST_PAUSE + t;
      start = cycle + 20;
      match_mode = MATCH_SET;
      expect_generated(start, 1);
      check(predicted_first_fire[0] < FREEZE_FRAME - 64 && predicted_events[1] == 1,
            $sformatf("bench stimulus: channel 0 fires in frame %0d, channel 1 %0d times", predicted_first_fire[0],
                      predicted_events[1]));
      loose_channel[0] = 1;
      loose_flag[0] = 1;
      steady_expectations(0, 100, 8, 64);
      schedule_generated(start);

      // Note which record leaves first
      while (rx_by_channel[0] == 0 && rx_by_channel[1] == 0 && cycle < start + 20000)
        @(posedge core_clk);
      channel1_first[t] = rx_by_channel[1] > 0;
      wait_stimulus_done(40000);
      drain(1500, 20000);
      $display("[%0d] pause %0d: channel %0d sent first, channel 0 sent %0d records", cycle, pause_cycles,
               channel1_first[t] ? 1 : 0, rx_by_channel[0]);
      check(rx_by_channel[0] >= 2, "channel 0 sent no record after its release");
      check_event_counts($sformatf("after the freeze trial with pause %0d", pause_cycles));
      final_checks(1);
      loose_channel[0] = 0;
      loose_flag[0] = -1;
      loose_beat1_valid[0] = 0;
      loose_sample_valid[0] = 0;
      pause_beat = -1;
    end

    // Check that the pauses carried the freeze across the move
    switches = 0;
    for (int t = 1; t < TRIALS; t++)
      if (channel1_first[t] != channel1_first[t - 1])
        switches++;
    check(!channel1_first[0] && channel1_first[TRIALS - 1] && switches == 1,
          "the freeze trials did not carry channel 0's freeze across the move of its record");
  endtask

  // Arbiter at the local turn. West packets of one to three beats wait at
  // every packet boundary while snapshot records wait at the head of the
  // queue and records without a snapshot are queued behind them, so the
  // head buffer often cannot present a ready record at the local turn. A
  // probe that only the four-state runs compile beside the bench fails a west
  // grant at that turn once a ready record has been queued for two clocks,
  // and counts the turns at which a record write held off the head read and
  // those at which a waiting snapshot record was at the head or moving.
  localparam int TURN_ROUNDS = 6;
  localparam int TURN_MINIMUM = 10;
  localparam int TURN_FREEZE_FRAME = 255;
  localparam int TURN_TAIL_FRAMES = 40;
  localparam int TURN_BURST_PERIOD = 56;
  localparam int TURN_BURST_FRAMES = 40;
  bit turn_probe_attached = 0;
  bit turn_watch = 0;
  int turn_report_request = 0;
  int turn_report_done = 0;
  string turn_report_label = "";
  int turn_held_off = 0;
  int turn_moving = 0;
  bit west_feed = 0;

  task automatic run_local_turn();
    int instances [3];
    check(turn_probe_attached, "local turn run without the turn probe, which is compiled beside the bench");
    if (!turn_probe_attached)
      return;
    instances = '{1, 2, 0};
    for (int i = 0; i < 3; i++) begin
      for (int round = 0; round < TURN_ROUNDS; round++) begin
        if (i > 0 || round > 0)
          core_reset_between_cases();
        local_turn_round(instances[i], round);
      end

      // Check that both timings met the local turn often enough to prove the check
      turn_report($sformatf("INSTANCE %0d", instances[i]));
      check(turn_held_off >= TURN_MINIMUM,
            $sformatf("INSTANCE %0d: %0d waits at the local turn with a head read held off by a record write, fewer than %0d",
                      instances[i], turn_held_off, TURN_MINIMUM));
      check(turn_moving >= TURN_MINIMUM,
            $sformatf("INSTANCE %0d: %0d waits at the local turn with a waiting snapshot record at the head or moving, fewer than %0d",
                      instances[i], turn_moving, TURN_MINIMUM));
    end
  endtask

  // Ask the probe for its counts and wait for them
  task automatic turn_report(string label);
    turn_report_label = label;
    turn_report_request++;
    wait (turn_report_done == turn_report_request);
  endtask

  // Keep three west packets waiting
  task automatic feed_west();
    while (west_feed) begin
      if (west_queue.size() < 3)
        west_send(make_west_packet(random_range(1, 3), 0, 0));
      @(posedge core_clk);
    end
  endtask

  // One round from a core reset. Every snapshot channel fires once, early
  // enough that its record waits at the head until the freeze at sample 255,
  // and the other channels fire once in each burst. The source stops
  // TURN_TAIL_FRAMES after the freeze, fewer than the 64 new samples that a
  // released channel needs to re-arm, so the lane model covers every record.
  task automatic local_turn_round(int instance_id, int round);
    logic [7:0] snapshots;
    int latest_fire;
    int bursts;
    longint start;

    // Two snapshot channels in two rounds of three, one more in the second lane at 8 channels
    snapshots = (round % 3 == 2) ? 8'h01 : 8'h05;
    if (CHANNELS == 8)
      snapshots = snapshots | 8'h20;
    tone_setup(8, snapshots, 4'(instance_id));
    reg_write(REG_HOLDOFF, 32'd40);

    // Give each snapshot channel one burst and keep the lanes' other channels in step
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = 900 + 40 * k + 10 * random_range(0, 4);
      tone_extra[k] = 0;
      if (snapshots[k]) begin
        tone_single_frames[k] = 100;
        tone_offset_frames[k] = random_range(0, 120);
      end else begin
        tone_single_frames[k] = 0;
        if (k >= 4 && !snapshots[k - 4])
          tone_offset_frames[k] = tone_offset_frames[k - 4];
        else
          tone_offset_frames[k] = random_range(0, TURN_BURST_PERIOD - 1);
      end
    end
    tone_on_frames = TURN_BURST_FRAMES;
    tone_period_frames = TURN_BURST_PERIOD;
    generate_tones(TURN_FREEZE_FRAME + TURN_TAIL_FRAMES);
    channelize();
    start = cycle + 20;
    match_mode = MATCH_SET;
    change_frame.delete();
    pause_beat = -1;
    expect_generated(start, 1);

    // Check that the stimulus does what the round needs
    // A snapshot channel that fires before frame 192 keeps more samples than
    // POST_TRIGGER (64) asks for, so it freezes at frame 255.
    latest_fire = TURN_FREEZE_FRAME + 1 - 64;
    bursts = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (snapshots[k])
        check(predicted_events[k] == 1 && predicted_first_fire[k] < latest_fire,
              $sformatf("bench stimulus: snapshot channel %0d fires %0d times, first in frame %0d", k,
                        predicted_events[k], predicted_first_fire[k]));
      else
        bursts += predicted_events[k];
    end
    check(bursts >= 8, $sformatf("bench stimulus: %0d records without a snapshot", bursts));

    // Run the stimulus against a steady west load
    schedule_generated(start);
    check_rate();
    check(stim_strict, "bench stimulus: ingress above the rated input");
    west_feed = 1;
    fork
      feed_west();
    join_none
    turn_watch = 1;
    progress($sformatf("INSTANCE %0d, round %0d, snapshot channels %h", instance_id, round, snapshots));
    wait_stimulus_done(40000);
    while (local_expect.size() > 0 && cycle < start + 60000)
      @(posedge core_clk);
    west_feed = 0;
    while (west_expect.size() > 0 && cycle < start + 80000)
      @(posedge core_clk);
    turn_watch = 0;
    drain(300, 5000);
    check_event_counts($sformatf("after round %0d at INSTANCE %0d", round, instance_id));
    final_checks(1);
    for (int k = 0; k < CHANNELS; k++)
      tone_single_frames[k] = 0;
  endtask

  // Register bridge at a fabric reset that meets the core side's capture
  // edge. A probe that only this run compiles beside the bench forces the
  // bridge's fabric reset just before that edge, and in each trial gives
  // some of the core-side flops that sample the request word the value that
  // the word before the clear would give them, as unequal input cones in a
  // netlist can. The write goes to COEFF[5]; torn to word address 0x005 and
  // its low half of data, it would land in HOLDOFF.
  localparam logic [11:0] TORN_ADDRESS = REG_COEFF + 12'h14;
  localparam logic [31:0] TORN_DATA = 32'h1234_5678;
  bit bridge_probe_attached = 0;
  int bridge_trials = 0;
  string bridge_trial_name [8];
  bit bridge_armed = 0;
  int bridge_trial = 0;
  bit bridge_placed = 0;
  logic [11:0] bridge_addresses [$];

  task automatic run_bridge_capture();
    check(bridge_probe_attached, "bridge run without the bridge probe, which is compiled beside the bench");
    if (!bridge_probe_attached)
      return;
    check(bridge_trials > 0, "the bridge probe offers no trial");
    bridge_settings();
    for (int t = 0; t < bridge_trials; t++)
      bridge_capture_trial(t);
  endtask

  // Give every writable register a value of its own
  task automatic bridge_settings();
    bridge_addresses.delete();
    bridge_setting(REG_INSTANCE, 32'h6);
    bridge_setting(REG_ENABLE, 32'h5 & CHANNEL_MASK);
    bridge_setting(REG_SNAPSHOT_ENABLE, 32'hA & CHANNEL_MASK);
    bridge_setting(REG_POST_TRIGGER, 32'h21);
    bridge_setting(REG_HOLDOFF, 32'h3C);
    for (int k = 0; k < CHANNELS; k++) begin
      bridge_setting(REG_THRESHOLD + 12'(4 * k), 32'(8'h30 + k));
      bridge_setting(REG_PLATEAU_LEN + 12'(4 * k), 32'(8'h10 + k));
      bridge_setting(REG_POWER_MIN + 12'(4 * k), 32'(16'h0100 + k));
    end
    for (int i = 0; i < 64; i++)
      bridge_setting(REG_COEFF + 12'(4 * i), 32'(coefficient_pattern(i)));
    progress($sformatf("%0d registers set", bridge_addresses.size()));
  endtask

  task automatic bridge_setting(logic [11:0] address, logic [31:0] data);
    reg_write(address, data);
    bridge_addresses.push_back(address);
  endtask

  task automatic bridge_capture_trial(int trial);
    logic [31:0] data;
    logic [31:0] intended;
    int status;
    longint start;
    int changed;

    // Write with the fabric reset falling as the core side takes the request
    progress($sformatf("trial %0d, %s", trial, bridge_trial_name[trial]));
    bridge_trial = trial;
    bridge_placed = 0;
    bridge_armed = 1;
    fork
      ahb_transfer(1, TORN_ADDRESS, TORN_DATA, 3'd2, data, status);
      begin
        wait (ahb_data_phase == 1);
        @(posedge hclk);
        #1.0;
        hresetn = 0;
        fabric_reset_window = 1;
        fabric_reset_fall_hcycle = hcycle;
        $display("[%0d] hresetn asserted", cycle);
        start = hcycle;
        while (bridge_armed && hcycle < start + 20)
          @(posedge hclk);
        check(!bridge_armed, "the probe never saw the request");
        bridge_armed = 0;
        #(100.0);
        hresetn = 1;
        fabric_reset_rise_hcycle = hcycle;
        $display("[%0d] hresetn released", cycle);
      end
    join
    check(bridge_placed, $sformatf("trial %0d: the core side was not about to take the request when the reset fell",
                                   trial));
    check(status == AHB_ABANDONED, $sformatf("trial %0d: the write completed across the fabric reset", trial));
    wait_hcycles(10);
    fabric_reset_window = 0;

    // The next access completes
    ahb_transfer(0, REG_ID, 32'h0, 3'd2, data, status);
    if (status != AHB_OKAY || data !== ID_VALUE) begin
      fail($sformatf("trial %0d, %s: the access after the fabric reset ended with %s, data %h", trial,
                     bridge_trial_name[trial], status == AHB_OKAY ? "OKAY" : status == AHB_ERROR ? "ERROR" : "no response",
                     data));
      core_reset_between_cases();
      bridge_settings();
      return;
    end

    // No register took a torn or unintended write
    changed = 0;
    intended = readback_value(TORN_ADDRESS, TORN_DATA);
    foreach (bridge_addresses[i]) begin
      reg_read(bridge_addresses[i], data);
      if (bridge_addresses[i] == TORN_ADDRESS && data === intended) begin
        $display("[%0d] trial %0d: the write in flight took effect", cycle, trial);
      end else if (data !== readback_value(bridge_addresses[i], shadow[bridge_addresses[i]])) begin
        changed++;
        fail($sformatf("trial %0d, %s: register %h reads %h, written %h", trial, bridge_trial_name[trial],
                       bridge_addresses[i], data, shadow[bridge_addresses[i]]));
        reg_write(bridge_addresses[i], shadow[bridge_addresses[i]]);
      end
    end
    if (changed == 0)
      $display("[%0d] trial %0d: the bus completed the next access and no register took a torn write", cycle, trial);
    reg_write(TORN_ADDRESS, shadow[TORN_ADDRESS]);
  endtask

  // A west packet cut short by an upstream reset
  task automatic run_west_reset();
    west_packet w;
    longint start;
    longint locals_before;
    int first;
    // Two channels without snapshot, then two with; at 8 channels they straddle the lanes
    first = (CHANNELS == 4) ? 0 : 2;
    tone_setup(8, 8'(8'h0C << first), 4'd4);
    wait_initial_abort();
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = (k >= first && k < first + 4) ? 1000 + 30 * (k - first) : 0;
      tone_extra[k] = 0;
    end
    tone_period_frames = 0;
    generate_tones(420);
    channelize();
    start = cycle + 20;
    match_mode = MATCH_SET;
    change_frame.delete();
    expect_generated(start, 1);
    for (int k = first; k < first + 4; k++) begin
      loose_channel[k] = 1;
      loose_flag[k] = (k >= first + 2);
      steady_expectations(k, 100, 8, 64);
    end
    schedule_generated(start);
    locals_before = rx_local_count;
    west_send(make_west_packet(2, 3, 0));

    // Cut a west packet before the first records fire
    while (cycle < generated_beat_cycle(BEATS_PER_FRAME * 50))
      @(posedge core_clk);
    w = make_west_packet(130, 0, 0);
    w.stall_at = 7;
    w.cut = 1;
    west_send(w);
    while (west_expect.size() > 0 && west_expect[0] != w)
      @(posedge core_clk);

    // Stop new events so that snapshot channels do not fire again unfrozen at the end
    while (cycle < generated_beat_cycle(BEATS_PER_FRAME * 120))
      @(posedge core_clk);
    reg_write(REG_ENABLE, 32'h00);
    while (rx_local_count == locals_before && cycle < start + 6000)
      @(posedge core_clk);
    check(cut_abort_count == 1, "cut west packet not closed by an abort packet");
    check(packet_after_cut() == "L", $sformatf("local packet does not follow the abort (sequence %s)", source_sequence));
    progress("abort closed the cut packet and local records followed");

    // The west side restarts with its own abort, then new packets
    west_send(make_west_abort());
    west_send(make_west_packet(130, 0, 0));
    west_send(make_west_packet(2, 5, 0));
    west_send(make_west_packet(130, 1, 10));
    wait_stimulus_done(20000);
    drain(1500, 20000);
    $display("[%0d] sequence %s", cycle, source_sequence);
    check_event_counts("after the run");
    final_checks(1);
  endtask

  function automatic string packet_after_cut();
    for (int i = 0; i + 1 < source_sequence.len(); i++)
      if (source_sequence[i] == "X")
        return source_sequence.substr(i + 1, i + 1);
    return "";
  endfunction

  // Configuration writes during traffic and while channels are frozen
  task automatic run_config();
    longint start;
    logic [31:0] data;
    // Channel 0 freezes with a snapshot; 1 is disabled for a while and later
    // takes a snapshot with the lowered post-trigger count; 2 is weak for the
    // power floor; 3 carries a second tone for the threshold.
    tone_setup(8, 8'h01, 4'd1);
    // Only the steady part of a burst can fill a plateau this long
    reg_write(REG_PLATEAU_LEN + 12'd12, 32'd40);
    wait_initial_abort();
    for (int k = 0; k < CHANNELS; k++) begin
      tone_amplitude[k] = (k == 2) ? 300 : 1000;
      tone_extra[k] = (k == 3) ? extra_tone_amplitude(500) : 0;
      tone_offset_frames[k] = 0;
    end
    tone_on_frames = 60;
    tone_period_frames = 120;
    generate_tones(900);
    channelize();

    // Writes in the quiet part of each period
    change_frame.delete();
    change_address.delete();
    change_data.delete();
    schedule_change(215, REG_POWER_MIN + 12'd8, 32'hFFFF);
    schedule_change(220, REG_THRESHOLD + 12'd12, 32'd230);
    schedule_change(335, REG_ENABLE, CHANNEL_MASK & ~32'h2);
    schedule_change(340, REG_SNAPSHOT_ENABLE, 32'h00);
    schedule_change(345, REG_POST_TRIGGER, 32'd8);
    schedule_change(575, REG_POWER_MIN + 12'd8, 32'd16);
    schedule_change(580, REG_THRESHOLD + 12'd12, 32'd128);
    schedule_change(585, REG_SNAPSHOT_ENABLE, 32'h02);
    schedule_change(695, REG_ENABLE, CHANNEL_MASK);
    schedule_change(815, REG_SNAPSHOT_ENABLE, 32'h00);
    check_change_slots();
    check_changes_matter();

    start = cycle + 20;
    match_mode = MATCH_SET;
    expect_generated(start, 1);
    loose_channel[0] = 1;
    loose_flag[0] = 0;
    loose_channel[1] = 1;
    loose_flag[1] = 0;
    schedule_generated(start);

    // Keep the frozen channel waiting across the writes
    out_mode = OUT_READY;
    while (cycle < generated_beat_cycle(BEATS_PER_FRAME * 150))
      @(posedge core_clk);
    out_mode = OUT_STALL;
    fork
      apply_changes();
      begin
        while (cycle < generated_beat_cycle(BEATS_PER_FRAME * 460))
          @(posedge core_clk);
        out_mode = OUT_READY;
        progress("chain_out released after the writes");
      end
    join
    wait_stimulus_done(40000);
    drain(1500, 20000);
    check(loose_by_channel[0] >= 1, "channel 0 not released after its snapshot: no later record");
    check(rx_by_channel[1] >= 2, "channel 1: no snapshot event after the post-trigger change");
    $display("[%0d] records per channel %s; lane model %s", cycle, per_channel(rx_by_channel),
             per_channel(predicted_events));
    check_event_counts("after the run");
    final_checks(1);
  endtask

  // Show that the power floor and threshold writes change what fires
  function automatic void check_changes_matter();
    int frames [$];
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    int with_changes [2];
    int without_changes [2];
    int first_fire;
    for (int k = 2; k < 4; k++)
      model_channel(k, 48'h0, 0, with_changes[k - 2], first_fire);
    frames = change_frame;
    addresses = change_address;
    values = change_data;
    change_frame.delete();
    change_address.delete();
    change_data.delete();
    for (int k = 2; k < 4; k++)
      model_channel(k, 48'h0, 0, without_changes[k - 2], first_fire);
    change_frame = frames;
    change_address = addresses;
    change_data = values;
    $display("[%0d] lane model: channel 2 fires %0d times with the power floor raised, %0d without; channel 3 %0d with the threshold raised, %0d without",
             cycle, with_changes[0], without_changes[0], with_changes[1], without_changes[1]);
    check(with_changes[0] < without_changes[0] && with_changes[1] < without_changes[1],
          "bench stimulus: the power floor or threshold change does not change the events");
  endfunction

  // Frame of a case record's timing mark, from the case's beat cycles
  function automatic int case_frame_of_ts(logic [47:0] ts, logic [3:0] instance_id);
    longint mark_cycle;
    mark_cycle = longint'(ts - case_ts_base - 48'(instance_id));
    for (int i = 0; i < case_beat_count; i += BEATS_PER_FRAME)
      if (longint'(case_ingress[i][95:64]) == mark_cycle)
        return i / BEATS_PER_FRAME;
    return -1;
  endfunction

  // Writes while a case's snapshot channel is frozen, restored before its next event
  task automatic run_frozen_config();
    bit ok;
    longint start;
    int mark_frame;
    int freeze_frame;
    int channel;
    logic [31:0] snapshots;
    logic [31:0] post_trigger;
    chain_packet first;
    case_name = "config";
    void'($value$plusargs("case=%s", case_name));
    load_case(case_name, ok);
    if (!ok)
      return;
    write_case_config();
    start = cycle + 8;
    expect_case_packets(ts_of_cycle(start) - case_ts_base);
    schedule_case_ingress(start);

    // Find the first snapshot record and the frame after which it is frozen
    first = null;
    foreach (local_expect[i])
      if (local_expect[i].beat[0][48]) begin
        first = local_expect[i];
        break;
      end
    if (first == null) begin
      fail($sformatf("case %s has no snapshot record", case_name));
      return;
    end
    channel = int'(first.beat[0][51:49]);
    mark_frame = case_frame_of_ts(first.beat[0][47:0] - (ts_of_cycle(start) - case_ts_base), first.beat[0][55:52]);
    freeze_frame = mark_frame + 255 - int'($signed(first.beat[1][15:0]));
    $display("[%0d] channel %0d: timing mark in frame %0d, frozen after frame %0d", cycle, channel, mark_frame,
             freeze_frame);
    check(mark_frame >= 0, "timing mark of the first snapshot record is not on a frame");
    snapshots = shadow.exists(REG_SNAPSHOT_ENABLE) ? shadow[REG_SNAPSHOT_ENABLE] : CHANNEL_MASK;
    post_trigger = shadow.exists(REG_POST_TRIGGER) ? shadow[REG_POST_TRIGGER] : 32'd64;

    // Hold chain_out so that the channel stays frozen across the writes
    while (ingress_accepted < BEATS_PER_FRAME * (freeze_frame - 20))
      @(posedge core_clk);
    out_mode = OUT_STALL;
    while (ingress_accepted < BEATS_PER_FRAME * (freeze_frame + 4))
      @(posedge core_clk);
    reg_write(REG_SNAPSHOT_ENABLE, snapshots & ~(32'h1 << channel));
    reg_write(REG_POST_TRIGGER, 32'd8);
    wait_cycles(150);
    reg_write(REG_SNAPSHOT_ENABLE, snapshots);
    reg_write(REG_POST_TRIGGER, post_trigger);
    out_mode = OUT_READY;
    progress($sformatf("chain_out released after the writes, at frame %0d", ingress_accepted / BEATS_PER_FRAME));
    check(ingress_accepted / BEATS_PER_FRAME < freeze_frame + 100, "the hold outlasted the release delay that the case allows");
    wait_stimulus_done(longint'(case_ingress[case_beat_count - 1][95:64]) + 100000);
    drain(3000, 200000);
    check_event_counts("after the case");
    final_checks(1);
  endtask

  // Main sequence and watchdog

  initial begin
    real limit_us;
    for (int k = 0; k < CHANNELS; k++) begin
      loose_channel[k] = 0;
      loose_flag[k] = -1;
      loose_beat1_valid[k] = 0;
      loose_sample_valid[k] = 0;
      rx_by_channel[k] = 0;
      loose_by_channel[k] = 0;
      missing_by_channel[k] = 0;
      seen_channel[k] = 0;
      tone_amplitude[k] = 0;
      tone_extra[k] = 0;
      tone_offset_frames[k] = 0;
      tone_single_frames[k] = 0;
      tone_drift[k] = 0;
      tone_phase[k] = 0.0;
    end
    for (int f = 0; f < MAX_FRAMES; f++)
      frame_last_cycle[f] = -1;
    planned_start = 0;
    #0;

    // Start the first case exactly at TS_BASE when the case has one
    ts_origin = 48'hFFFF_FFFF_E000;
    if (test_name == "workload" || test_name == "centres" || test_name == "silent") begin
      bit ok;
      string first;
      first = (test_name == "silent") ? "silent" : test_name;
      void'($value$plusargs("case=%s", first));
      if (file_exists({CASE_DIRECTORY, first, "/meta.hex"}) && file_exists({CASE_DIRECTORY, first, "/config.hex"})) begin
        logic [63:0] meta [0:15];
        logic [63:0] config_words [0:MAX_CASE_CONFIG-1];
        int writes;
        foreach (meta[i])
          meta[i] = '1;
        for (int i = 0; i < MAX_CASE_CONFIG; i++)
          config_words[i] = '1;
        $readmemh({CASE_DIRECTORY, first, "/meta.hex"}, meta);
        $readmemh({CASE_DIRECTORY, first, "/config.hex"}, config_words);
        writes = 0;
        while (writes < MAX_CASE_CONFIG && config_words[writes] !== '1)
          writes++;
        planned_start = 400 + 45 * longint'(writes);
        ts_origin = meta[0][47:0] - 48'(planned_start);
      end
    end

    limit_us = 1500.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %.0f us", test_name, limit_us));
        run_finished = 1;
        report_result();
        $finish;
      end
    join_none

    release_initial_resets();
    case (test_name)
      "workload": run_workload();
      "all_channels": begin
        run_all_channels();
        core_reset_between_cases();
        run_fabric_reset();
      end
      "record_fields": run_record_fields();
      "queue_head": run_queue_head();
      "bridge_capture": run_bridge_capture();
      "local_turn": run_local_turn();
      "centres": run_centres();
      "silent": run_silent();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "queue_full": run_queue_full();
      "backpressure": run_backpressure();
      "passthrough": begin
        run_passthrough();
        core_reset_between_cases();
        run_west_reset();
      end
      "config": run_config();
      "west_reset": run_west_reset();
      "frozen_config": run_frozen_config();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    check(late_beats == 0 || !stim_strict, "ingress beats refused at a legal rate");
    run_finished = 1;
    report_result();
    $finish;
  end

endmodule
