// Correlator lane

module corr_lane #(
  parameter int FIRST_CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_valid,
  input  logic [47:0]  frame_ts,

  input  logic [3:0]   sample_valid,
  input  logic [127:0] sample_new,
  input  logic [127:0] sample_lag16,
  input  logic [127:0] sample_lag48,
  input  logic [127:0] sample_lag64,
  input  logic [31:0]  sample_pointer,

  output logic [3:0]   freeze_request,
  output logic [7:0]   freeze_stop,
  input  logic [3:0]   release_channel,

  input  logic [7:0]   post_trigger,
  input  logic [7:0]   holdoff,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_beat0,
  output logic [63:0]  rec_beat1,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:2]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  // Sign-quantized STF, a set bit marks a negative part
  localparam logic [15:0] STF_REAL_NEGATIVE = 16'h6CC6;
  localparam logic [15:0] STF_IMAG_NEGATIVE = 16'hC66C;

  localparam logic [11:2] ADDR_ENABLE          = 10'h002;
  localparam logic [11:2] ADDR_SNAPSHOT_ENABLE = 10'h003;
  localparam int          ADDR_THRESHOLD       = 16 + FIRST_CHANNEL;
  localparam int          ADDR_PLATEAU_LEN     = 24 + FIRST_CHANNEL;
  localparam int          ADDR_POWER_MIN       = 32 + FIRST_CHANNEL;
  localparam int          ADDR_EVENT_COUNT     = 40 + FIRST_CHANNEL;

  localparam logic [7:0]  RECORD_MARKER = 8'hA5;
  localparam logic [8:0]  FILL_LIMIT = 9'd256;
  localparam logic [8:0]  SINCE_LIMIT = 9'd511;
  localparam logic [14:0] DISTANCE_LIMIT = 15'd32767;

  // Registers
  logic [3:0]         detect_enable;
  logic [3:0]         snapshot_enable;
  logic [7:0]         threshold [4];
  logic [7:0]         plateau_length [4];
  logic [15:0]        power_minimum [4];
  logic [15:0]        event_count [4];
  logic [3:0]         count_enable;
  logic [31:0]        read_value;

  // Frame timestamps
  logic [13:0]        frame_phase;
  logic [47:0]        frame_time_hold;
  logic [47:0]        frame_time_middle;
  logic [47:0]        frame_time_peak;

  // Input stage
  logic               select_valid;
  logic [1:0]         select_channel;
  logic [31:0]        select_new;
  logic [31:0]        select_lag16;
  logic [31:0]        select_lag48;
  logic [31:0]        select_lag64;
  logic [7:0]         select_pointer;
  logic               input_valid;
  logic [1:0]         input_channel;
  logic [31:0]        input_new;
  logic [31:0]        input_lag16;
  logic [31:0]        input_lag48;
  logic [31:0]        input_lag64;
  logic [7:0]         input_pointer;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;
  logic signed [15:0] lag16_i;
  logic signed [15:0] lag16_q;
  logic signed [15:0] lag48_i;
  logic signed [15:0] lag48_q;
  logic signed [15:0] lag64_i;
  logic signed [15:0] lag64_q;

  // Product stage
  logic               product_valid;
  logic [1:0]         product_channel;
  logic [31:0]        product_new;
  logic [7:0]         product_pointer;
  logic signed [31:0] product_new_ii;
  logic signed [31:0] product_new_qq;
  logic signed [31:0] product_new_qi;
  logic signed [31:0] product_new_iq;
  logic signed [31:0] product_lag16_ii;
  logic signed [31:0] product_lag16_qq;
  logic signed [31:0] product_old_ii;
  logic signed [31:0] product_old_qq;
  logic signed [31:0] product_old_qi;
  logic signed [31:0] product_old_iq;
  logic signed [31:0] product_lag64_ii;
  logic signed [31:0] product_lag64_qq;
  logic signed [32:0] add_c_i;
  logic signed [32:0] add_c_q;
  logic signed [32:0] add_p;
  logic signed [32:0] remove_c_i;
  logic signed [32:0] remove_c_q;
  logic signed [32:0] remove_p;

  // Delta stage, first of the loop
  logic               delta_valid;
  logic [1:0]         delta_channel;
  logic [31:0]        delta_new;
  logic [7:0]         delta_pointer;
  logic signed [32:0] delta_add_c_i;
  logic signed [32:0] delta_add_c_q;
  logic signed [32:0] delta_add_p;
  logic signed [33:0] delta_both_c_i;
  logic signed [33:0] delta_both_c_q;
  logic signed [33:0] delta_both_p;

  // Context banks
  logic signed [38:0] bank_c_i [4];
  logic signed [38:0] bank_c_q [4];
  logic [36:0]        bank_p [4];
  logic [8:0]         bank_fill [4];
  logic [511:0]       bank_window [4];
  logic [7:0]         bank_plateau [4];
  logic               bank_armed [4];
  logic               bank_waiting [4];
  logic [8:0]         bank_since [4];
  logic [7:0]         bank_holdoff [4];
  logic [21:0]        bank_peak [4];
  logic [47:0]        bank_peak_time [4];
  logic [14:0]        bank_distance [4];
  logic [3:0]         accumulate_enable;
  logic [3:0]         detect_write_enable;
  logic [3:0]         peak_enable;
  logic [3:0]         record_enable;
  logic [3:0]         pending_clear;

  // Accumulation
  logic               clear;
  logic [8:0]         fill_read;
  logic [8:0]         fill_next;
  logic               add_on;
  logic               remove_on;
  logic signed [38:0] c_i_base;
  logic signed [38:0] c_q_base;
  logic signed [38:0] p_base;
  logic signed [38:0] c_i_delta;
  logic signed [38:0] c_q_delta;
  logic signed [38:0] p_delta;
  logic signed [38:0] c_i_next;
  logic signed [38:0] c_q_next;
  logic [36:0]        p_next;
  logic [511:0]       window_next;
  logic [7:0]         keep_fill;
  logic [7:0]         keep_trigger;
  logic [7:0]         keep;
  logic signed [18:0] quarter_real [8];
  logic signed [18:0] quarter_imag [8];

  // Sum stage
  logic               sum_valid;
  logic [1:0]         sum_channel;
  logic [7:0]         sum_pointer;
  logic               sum_clear;
  logic               sum_enough;
  logic [7:0]         sum_keep;
  logic signed [38:0] sum_c_i;
  logic signed [38:0] sum_c_q;
  logic [36:0]        sum_p;
  logic signed [18:0] sum_quarter_real [8];
  logic signed [18:0] sum_quarter_imag [8];
  logic [4:0]         shift;
  logic signed [39:0] c_i_shifted;
  logic signed [39:0] c_q_shifted;
  logic [18:0]        p_shifted;
  logic [15:0]        floor_minimum;
  logic signed [20:0] half_real [2];
  logic signed [20:0] half_imag [2];

  // Shift stage
  logic               shift_valid;
  logic [1:0]         shift_channel;
  logic [7:0]         shift_pointer;
  logic               shift_clear;
  logic               shift_enough;
  logic [7:0]         shift_keep;
  logic               shift_floor;
  logic signed [21:0] shift_c_i;
  logic signed [21:0] shift_c_q;
  logic [18:0]        shift_p;
  logic signed [20:0] shift_half_real [2];
  logic signed [20:0] shift_half_imag [2];
  logic signed [22:0] c_i_half;
  logic signed [22:0] c_q_half;
  logic [18:0]        p_half;
  logic signed [21:0] x_real;
  logic signed [21:0] x_imag;
  logic [20:0]        x_real_magnitude;
  logic [20:0]        x_imag_magnitude;

  // Round stage
  logic               round_valid;
  logic [1:0]         round_channel;
  logic [7:0]         round_pointer;
  logic               round_clear;
  logic               round_enough;
  logic [7:0]         round_keep;
  logic               round_floor;
  logic signed [19:0] round_c_i;
  logic signed [19:0] round_c_q;
  logic [18:0]        round_p;
  logic [21:0]        round_magnitude;

  // Square stage
  logic               square_valid;
  logic [1:0]         square_channel;
  logic [7:0]         square_pointer;
  logic               square_clear;
  logic               square_enough;
  logic [7:0]         square_keep;
  logic               square_floor;
  logic [21:0]        square_magnitude;
  logic [38:0]        square_c_i2;
  logic [38:0]        square_c_q2;
  logic [36:0]        square_p2;

  // Compare stage, last of the loop
  logic               compare_valid;
  logic [1:0]         compare_channel;
  logic [7:0]         compare_pointer;
  logic               compare_clear;
  logic               compare_enough;
  logic [7:0]         compare_keep;
  logic               compare_floor;
  logic [21:0]        compare_magnitude;
  logic [39:0]        compare_sum;
  logic [43:0]        compare_scaled;

  // Decision
  logic               pass;
  logic               cond;
  logic [7:0]         length;
  logic [7:0]         plateau_read;
  logic               armed_read;
  logic               waiting_read;
  logic [8:0]         since_read;
  logic [7:0]         holdoff_read;
  logic [21:0]        peak_read;
  logic [47:0]        peak_time_read;
  logic [14:0]        distance_read;
  logic [8:0]         since_count;
  logic               rearm;
  logic               armed_now;
  logic               fire;
  logic               update;
  logic [8:0]         plateau_raised;
  logic [7:0]         plateau_next;
  logic               armed_next;
  logic               waiting_next;
  logic [8:0]         since_next;
  logic [7:0]         holdoff_next;
  logic               snapshot_now;
  logic [8:0]         mark_base;
  logic [14:0]        distance_count;
  logic [14:0]        distance_next;
  logic [15:0]        index_kept;
  logic [15:0]        mark_index;
  logic [15:0]        mark_peak;
  logic [47:0]        mark_time;
  logic               loop_conflict;

  // Records
  logic signed [38:0] record_c_i [4];
  logic signed [38:0] record_c_q [4];
  logic [36:0]        record_p [4];
  logic [47:0]        record_time [4];
  logic [15:0]        record_peak [4];
  logic [15:0]        record_index [4];
  logic               record_snapshot [4];
  logic [3:0]         record_pending;
  logic [3:0]         angle_waiting;
  logic [1:0]         angle_channel;
  logic [1:0]         last_turn;
  logic [1:0]         next_turn;
  logic               angle_start;
  logic               angle_busy;
  logic               angle_done;
  logic [15:0]        angle_cfo;
  logic [15:0]        angle_metric;
  logic [1:0]         out_channel;

  // Configuration registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_enable <= 4'hF;
      snapshot_enable <= 4'hF;
      for (int j = 0; j < 4; j++) begin
        threshold[j] <= 8'h80;
        plateau_length[j] <= 8'd32;
        power_minimum[j] <= 16'd16;
      end
    end else if (cfg_valid && cfg_write) begin
      if (cfg_addr == ADDR_ENABLE) begin
        detect_enable <= cfg_wdata[FIRST_CHANNEL +: 4];
      end
      if (cfg_addr == ADDR_SNAPSHOT_ENABLE) begin
        snapshot_enable <= cfg_wdata[FIRST_CHANNEL +: 4];
      end
      for (int j = 0; j < 4; j++) begin
        if (cfg_addr == 10'(ADDR_THRESHOLD + j)) begin
          threshold[j] <= cfg_wdata[7:0];
        end
        if (cfg_addr == 10'(ADDR_PLATEAU_LEN + j)) begin
          plateau_length[j] <= cfg_wdata[7:0];
        end
        if (cfg_addr == 10'(ADDR_POWER_MIN + j)) begin
          power_minimum[j] <= cfg_wdata[15:0];
        end
      end
    end
  end

  // Answer reads for this lane's channels only
  always_comb begin
    read_value = '0;
    if (cfg_addr == ADDR_ENABLE) begin
      read_value[FIRST_CHANNEL +: 4] = detect_enable;
    end
    if (cfg_addr == ADDR_SNAPSHOT_ENABLE) begin
      read_value[FIRST_CHANNEL +: 4] = snapshot_enable;
    end
    for (int j = 0; j < 4; j++) begin
      if (cfg_addr == 10'(ADDR_THRESHOLD + j)) begin
        read_value[7:0] = threshold[j];
      end
      if (cfg_addr == 10'(ADDR_PLATEAU_LEN + j)) begin
        read_value[7:0] = plateau_length[j];
      end
      if (cfg_addr == 10'(ADDR_POWER_MIN + j)) begin
        read_value[15:0] = power_minimum[j];
      end
      if (cfg_addr == 10'(ADDR_EVENT_COUNT + j)) begin
        read_value[15:0] = event_count[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_valid && !cfg_write) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // Count events, one gated counter a channel
  for (genvar j = 0; j < 4; j++) begin : counter
    logic        count_clock;
    logic [15:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || count_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign event_count[j] = count;
  end

  // Frame timestamps

  // Pass each frame's time along in 7-clock steps, so that it reaches the
  // compare stage with that frame's visits whatever the frame spacing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= '0;
      frame_time_hold <= '0;
      frame_time_middle <= '0;
      frame_time_peak <= '0;
    end else begin
      frame_phase <= {frame_phase[12:0], frame_valid};
      if (frame_valid) begin
        frame_time_hold <= frame_ts;
      end
      if (frame_phase[6]) begin
        frame_time_middle <= frame_time_hold;
      end
      if (frame_phase[13]) begin
        frame_time_peak <= frame_time_middle;
      end
    end
  end

  // Frames come at least 7 clocks apart
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(frame_valid && frame_phase[5:0] != 6'd0));

  // Input stage

  always_comb begin
    select_valid = 1'b0;
    select_channel = '0;
    select_new = '0;
    select_lag16 = '0;
    select_lag48 = '0;
    select_lag64 = '0;
    select_pointer = '0;
    for (int j = 0; j < 4; j++) begin
      if (sample_valid[j]) begin
        select_valid = 1'b1;
        select_channel = 2'(j);
        select_new = sample_new[32*j +: 32];
        select_lag16 = sample_lag16[32*j +: 32];
        select_lag48 = sample_lag48[32*j +: 32];
        select_lag64 = sample_lag64[32*j +: 32];
        select_pointer = sample_pointer[8*j +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_channel <= '0;
      input_new <= '0;
      input_lag16 <= '0;
      input_lag48 <= '0;
      input_lag64 <= '0;
      input_pointer <= '0;
    end else begin
      input_valid <= select_valid;
      input_channel <= select_channel;
      input_new <= select_new;
      input_lag16 <= select_lag16;
      input_lag48 <= select_lag48;
      input_lag64 <= select_lag64;
      input_pointer <= select_pointer;
    end
  end

  // Lag products, ahead of the loop

  assign new_i = input_new[15:0];
  assign new_q = input_new[31:16];
  assign lag16_i = input_lag16[15:0];
  assign lag16_q = input_lag16[31:16];
  assign lag48_i = input_lag48[15:0];
  assign lag48_q = input_lag48[31:16];
  assign lag64_i = input_lag64[15:0];
  assign lag64_q = input_lag64[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_channel <= '0;
      product_new <= '0;
      product_pointer <= '0;
      product_new_ii <= '0;
      product_new_qq <= '0;
      product_new_qi <= '0;
      product_new_iq <= '0;
      product_lag16_ii <= '0;
      product_lag16_qq <= '0;
      product_old_ii <= '0;
      product_old_qq <= '0;
      product_old_qi <= '0;
      product_old_iq <= '0;
      product_lag64_ii <= '0;
      product_lag64_qq <= '0;
    end else begin
      product_valid <= input_valid;
      product_channel <= input_channel;
      product_new <= input_new;
      product_pointer <= input_pointer;
      product_new_ii <= 32'(new_i) * 32'(lag16_i);
      product_new_qq <= 32'(new_q) * 32'(lag16_q);
      product_new_qi <= 32'(new_q) * 32'(lag16_i);
      product_new_iq <= 32'(new_i) * 32'(lag16_q);
      product_lag16_ii <= 32'(lag16_i) * 32'(lag16_i);
      product_lag16_qq <= 32'(lag16_q) * 32'(lag16_q);
      product_old_ii <= 32'(lag48_i) * 32'(lag64_i);
      product_old_qq <= 32'(lag48_q) * 32'(lag64_q);
      product_old_qi <= 32'(lag48_q) * 32'(lag64_i);
      product_old_iq <= 32'(lag48_i) * 32'(lag64_q);
      product_lag64_ii <= 32'(lag64_i) * 32'(lag64_i);
      product_lag64_qq <= 32'(lag64_q) * 32'(lag64_q);
    end
  end

  // Form r(n) r*(n-16), |r(n-16)|^2 and the terms leaving the window
  assign add_c_i = 33'(product_new_ii) + 33'(product_new_qq);
  assign add_c_q = 33'(product_new_qi) - 33'(product_new_iq);
  assign add_p = 33'(product_lag16_ii) + 33'(product_lag16_qq);
  assign remove_c_i = 33'(product_old_ii) + 33'(product_old_qq);
  assign remove_c_q = 33'(product_old_qi) - 33'(product_old_iq);
  assign remove_p = 33'(product_lag64_ii) + 33'(product_lag64_qq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_channel <= '0;
      delta_new <= '0;
      delta_pointer <= '0;
      delta_add_c_i <= '0;
      delta_add_c_q <= '0;
      delta_add_p <= '0;
      delta_both_c_i <= '0;
      delta_both_c_q <= '0;
      delta_both_p <= '0;
    end else begin
      delta_valid <= product_valid;
      delta_channel <= product_channel;
      delta_new <= product_new;
      delta_pointer <= product_pointer;
      delta_add_c_i <= add_c_i;
      delta_add_c_q <= add_c_q;
      delta_add_p <= add_p;
      delta_both_c_i <= 34'(add_c_i) - 34'(remove_c_i);
      delta_both_c_q <= 34'(add_c_q) - 34'(remove_c_q);
      delta_both_p <= 34'(add_p) - 34'(remove_p);
    end
  end

  // Loop cycle 1, accumulation and window

  // A visit must not enter the loop while the channel's previous visit is
  // still in it
  always_comb begin
    loop_conflict = 1'b0;
    if (sum_valid && sum_channel == delta_channel) begin
      loop_conflict = 1'b1;
    end
    if (shift_valid && shift_channel == delta_channel) begin
      loop_conflict = 1'b1;
    end
    if (round_valid && round_channel == delta_channel) begin
      loop_conflict = 1'b1;
    end
    if (square_valid && square_channel == delta_channel) begin
      loop_conflict = 1'b1;
    end
    if (compare_valid && compare_channel == delta_channel) begin
      loop_conflict = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(delta_valid && loop_conflict));

  assign clear = pending_clear[delta_channel];
  assign fill_read = bank_fill[delta_channel];

  always_comb begin
    if (clear) begin
      fill_next = 9'd1;
    end else if (fill_read == FILL_LIMIT) begin
      fill_next = FILL_LIMIT;
    end else begin
      fill_next = fill_read + 9'd1;
    end
  end

  assign add_on = fill_next >= 9'd17;
  assign remove_on = fill_next >= 9'd65;

  assign c_i_base = clear ? 39'sd0 : bank_c_i[delta_channel];
  assign c_q_base = clear ? 39'sd0 : bank_c_q[delta_channel];
  assign p_base = clear ? 39'sd0 : 39'(bank_p[delta_channel]);

  always_comb begin
    if (remove_on) begin
      c_i_delta = 39'(delta_both_c_i);
      c_q_delta = 39'(delta_both_c_q);
      p_delta = 39'(delta_both_p);
    end else if (add_on) begin
      c_i_delta = 39'(delta_add_c_i);
      c_q_delta = 39'(delta_add_c_q);
      p_delta = 39'(delta_add_p);
    end else begin
      c_i_delta = '0;
      c_q_delta = '0;
      p_delta = '0;
    end
  end

  assign c_i_next = c_i_base + c_i_delta;
  assign c_q_next = c_q_base + c_q_delta;
  assign p_next = 37'(p_base + p_delta);

  // Shift r(n) into the window
  // A clear leaves the window as it is, because detection waits for the
  // 65th sample and by then every stale sample has left.
  assign window_next = {delta_new, bank_window[delta_channel][511:32]};

  // Keep a = max(POST_TRIGGER, 4, 256 - k) samples after a firing
  assign keep_fill = 8'(FILL_LIMIT - fill_next);
  assign keep_trigger = post_trigger < 8'd4 ? 8'd4 : post_trigger;
  assign keep = keep_fill > keep_trigger ? keep_fill : keep_trigger;

  // Reduce the cross-correlation to eight partial sums
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      quarter_real[g] = '0;
      quarter_imag[g] = '0;
      for (int h = 0; h < 2; h++) begin
        if (STF_REAL_NEGATIVE[2*g+h]) begin
          quarter_real[g] = quarter_real[g] - 19'(signed'(window_next[64*g+32*h +: 16]));
          quarter_imag[g] = quarter_imag[g] - 19'(signed'(window_next[64*g+32*h+16 +: 16]));
        end else begin
          quarter_real[g] = quarter_real[g] + 19'(signed'(window_next[64*g+32*h +: 16]));
          quarter_imag[g] = quarter_imag[g] + 19'(signed'(window_next[64*g+32*h+16 +: 16]));
        end
        if (STF_IMAG_NEGATIVE[2*g+h]) begin
          quarter_real[g] = quarter_real[g] - 19'(signed'(window_next[64*g+32*h+16 +: 16]));
          quarter_imag[g] = quarter_imag[g] + 19'(signed'(window_next[64*g+32*h +: 16]));
        end else begin
          quarter_real[g] = quarter_real[g] + 19'(signed'(window_next[64*g+32*h+16 +: 16]));
          quarter_imag[g] = quarter_imag[g] - 19'(signed'(window_next[64*g+32*h +: 16]));
        end
      end
    end
  end

  // Clear on release, applied by the channel's next visit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_clear <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (release_channel[j]) begin
          pending_clear[j] <= 1'b1;
        end else if (delta_valid && delta_channel == 2'(j)) begin
          pending_clear[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_channel <= '0;
      sum_pointer <= '0;
      sum_clear <= 1'b0;
      sum_enough <= 1'b0;
      sum_keep <= '0;
      sum_c_i <= '0;
      sum_c_q <= '0;
      sum_p <= '0;
      for (int g = 0; g < 8; g++) begin
        sum_quarter_real[g] <= '0;
        sum_quarter_imag[g] <= '0;
      end
    end else begin
      sum_valid <= delta_valid;
      sum_channel <= delta_channel;
      sum_pointer <= delta_pointer;
      sum_clear <= clear;
      sum_enough <= remove_on;
      sum_keep <= keep;
      sum_c_i <= c_i_next;
      sum_c_q <= c_q_next;
      sum_p <= p_next;
      for (int g = 0; g < 8; g++) begin
        sum_quarter_real[g] <= quarter_real[g];
        sum_quarter_imag[g] <= quarter_imag[g];
      end
    end
  end

  // Loop cycle 2, normalization shift and power floor

  // Find s = max(0, bitlength(P) - 18)
  always_comb begin
    shift = '0;
    for (int b = 18; b < 37; b++) begin
      if (sum_p[b]) begin
        shift = 5'(b - 17);
      end
    end
  end

  // Shift 2C and 2P right by s, leaving the rounding bit for the next cycle
  assign c_i_shifted = signed'({sum_c_i, 1'b0}) >>> shift;
  assign c_q_shifted = signed'({sum_c_q, 1'b0}) >>> shift;
  assign p_shifted = 19'({sum_p, 1'b0} >> shift);

  assign floor_minimum = power_minimum[sum_channel] == 16'd0 ? 16'd1 : power_minimum[sum_channel];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_real[h] = 21'(sum_quarter_real[4*h]) + 21'(sum_quarter_real[4*h+1])
                   + 21'(sum_quarter_real[4*h+2]) + 21'(sum_quarter_real[4*h+3]);
      half_imag[h] = 21'(sum_quarter_imag[4*h]) + 21'(sum_quarter_imag[4*h+1])
                   + 21'(sum_quarter_imag[4*h+2]) + 21'(sum_quarter_imag[4*h+3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_channel <= '0;
      shift_pointer <= '0;
      shift_clear <= 1'b0;
      shift_enough <= 1'b0;
      shift_keep <= '0;
      shift_floor <= 1'b0;
      shift_c_i <= '0;
      shift_c_q <= '0;
      shift_p <= '0;
      for (int h = 0; h < 2; h++) begin
        shift_half_real[h] <= '0;
        shift_half_imag[h] <= '0;
      end
    end else begin
      shift_valid <= sum_valid;
      shift_channel <= sum_channel;
      shift_pointer <= sum_pointer;
      shift_clear <= sum_clear;
      shift_enough <= sum_enough;
      shift_keep <= sum_keep;
      shift_floor <= sum_p[36:8] >= 29'(floor_minimum);
      shift_c_i <= saturate22(c_i_shifted);
      shift_c_q <= saturate22(c_q_shifted);
      shift_p <= p_shifted;
      for (int h = 0; h < 2; h++) begin
        shift_half_real[h] <= half_real[h];
        shift_half_imag[h] <= half_imag[h];
      end
    end
  end

  // Loop cycle 3, rounding and |X|

  assign c_i_half = (23'(shift_c_i) + 23'sd1) >>> 1;
  assign c_q_half = (23'(shift_c_q) + 23'sd1) >>> 1;
  assign p_half = 19'((20'(shift_p) + 20'd1) >> 1);

  assign x_real = 22'(shift_half_real[0]) + 22'(shift_half_real[1]);
  assign x_imag = 22'(shift_half_imag[0]) + 22'(shift_half_imag[1]);
  assign x_real_magnitude = x_real < 0 ? 21'(-x_real) : 21'(x_real);
  assign x_imag_magnitude = x_imag < 0 ? 21'(-x_imag) : 21'(x_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_channel <= '0;
      round_pointer <= '0;
      round_clear <= 1'b0;
      round_enough <= 1'b0;
      round_keep <= '0;
      round_floor <= 1'b0;
      round_c_i <= '0;
      round_c_q <= '0;
      round_p <= '0;
      round_magnitude <= '0;
    end else begin
      round_valid <= shift_valid;
      round_channel <= shift_channel;
      round_pointer <= shift_pointer;
      round_clear <= shift_clear;
      round_enough <= shift_enough;
      round_keep <= shift_keep;
      round_floor <= shift_floor;
      round_c_i <= saturate20(c_i_half);
      round_c_q <= saturate20(c_q_half);
      round_p <= p_half;
      round_magnitude <= 22'(x_real_magnitude) + 22'(x_imag_magnitude);
    end
  end

  // Loop cycle 4, squares

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_channel <= '0;
      square_pointer <= '0;
      square_clear <= 1'b0;
      square_enough <= 1'b0;
      square_keep <= '0;
      square_floor <= 1'b0;
      square_magnitude <= '0;
      square_c_i2 <= '0;
      square_c_q2 <= '0;
      square_p2 <= '0;
    end else begin
      square_valid <= round_valid;
      square_channel <= round_channel;
      square_pointer <= round_pointer;
      square_clear <= round_clear;
      square_enough <= round_enough;
      square_keep <= round_keep;
      square_floor <= round_floor;
      square_magnitude <= round_magnitude;
      square_c_i2 <= 39'(39'(round_c_i) * 39'(round_c_i));
      square_c_q2 <= 39'(39'(round_c_q) * 39'(round_c_q));
      square_p2 <= 37'(round_p) * 37'(round_p);
    end
  end

  // Loop cycle 5, |Cr|^2 and T * Pr^2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_channel <= '0;
      compare_pointer <= '0;
      compare_clear <= 1'b0;
      compare_enough <= 1'b0;
      compare_keep <= '0;
      compare_floor <= 1'b0;
      compare_magnitude <= '0;
      compare_sum <= '0;
      compare_scaled <= '0;
    end else begin
      compare_valid <= square_valid;
      compare_channel <= square_channel;
      compare_pointer <= square_pointer;
      compare_clear <= square_clear;
      compare_enough <= square_enough;
      compare_keep <= square_keep;
      compare_floor <= square_floor;
      compare_magnitude <= square_magnitude;
      compare_sum <= 40'(square_c_i2) + 40'(square_c_q2);
      compare_scaled <= 44'(threshold[square_channel]) * 44'(square_p2);
    end
  end

  // Loop cycle 6, test, plateau, peak and firing

  assign pass = {compare_sum, 8'd0} >= 48'(compare_scaled) && compare_floor;
  assign cond = pass && compare_enough && detect_enable[compare_channel];

  assign length = plateau_length[compare_channel] == 8'd0 ? 8'd1 : plateau_length[compare_channel];
  assign plateau_read = compare_clear ? 8'd0 : bank_plateau[compare_channel];
  assign armed_read = compare_clear ? 1'b1 : bank_armed[compare_channel];
  assign waiting_read = compare_clear ? 1'b0 : bank_waiting[compare_channel];
  assign since_read = bank_since[compare_channel];
  assign holdoff_read = bank_holdoff[compare_channel];
  assign peak_read = bank_peak[compare_channel];
  assign peak_time_read = bank_peak_time[compare_channel];
  assign distance_read = bank_distance[compare_channel];

  // Count the visit while waiting for the holdoff
  assign since_count = since_read == SINCE_LIMIT ? SINCE_LIMIT : since_read + 9'd1;
  assign rearm = waiting_read && since_count >= 9'(holdoff_read);
  assign armed_now = armed_read || rearm;

  // Update the plateau and the peak
  assign plateau_raised = 9'(plateau_read) + 9'd1;
  assign update = cond && (plateau_read == 8'd0 || compare_magnitude > peak_read);

  always_comb begin
    if (!cond) begin
      plateau_next = 8'd0;
    end else if (plateau_raised > 9'(length)) begin
      plateau_next = length;
    end else begin
      plateau_next = plateau_raised[7:0];
    end
  end

  // Fire at the end of the plateau
  assign fire = compare_valid && cond && plateau_read == length - 8'd1 && armed_now
             && !record_pending[compare_channel];
  assign snapshot_now = snapshot_enable[compare_channel];

  always_comb begin
    armed_next = armed_now;
    waiting_next = waiting_read && !rearm;
    since_next = waiting_read ? since_count : since_read;
    holdoff_next = holdoff_read;
    if (fire) begin
      armed_next = 1'b0;
      waiting_next = !snapshot_now;
      since_next = '0;
      holdoff_next = holdoff;
    end
  end

  // Count the samples since the peak
  assign distance_count = distance_read == DISTANCE_LIMIT ? DISTANCE_LIMIT : distance_read + 15'd1;
  assign distance_next = update ? 15'd0 : distance_count;

  // Place the mark in the snapshot
  assign mark_peak = update ? compare_magnitude[21:6] : peak_read[21:6];
  assign mark_time = update ? frame_time_peak : peak_time_read;
  assign mark_base = snapshot_now ? 9'd255 - 9'(compare_keep) : 9'd255;
  assign index_kept = 16'(mark_base) - 16'(distance_count);
  assign mark_index = update ? 16'(mark_base) : index_kept;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      accumulate_enable[j] = delta_valid && delta_channel == 2'(j);
      detect_write_enable[j] = compare_valid && compare_channel == 2'(j);
      peak_enable[j] = detect_write_enable[j] && update;
      record_enable[j] = fire && compare_channel == 2'(j);
      count_enable[j] = record_enable[j];
    end
  end

  // Context banks, one clock gate for each group of fields
  for (genvar j = 0; j < 4; j++) begin : bank
    logic               accumulate_clock;
    logic               detect_clock;
    logic               peak_clock;
    logic               record_clock;
    logic signed [38:0] c_i;
    logic signed [38:0] c_q;
    logic [36:0]        p;
    logic [8:0]         fill;
    logic [511:0]       window;
    logic [7:0]         plateau;
    logic               armed;
    logic               waiting;
    logic [8:0]         since;
    logic [7:0]         holdoff_latched;
    logic [14:0]        distance;
    logic [21:0]        peak;
    logic [47:0]        peak_time;
    logic signed [38:0] c_i_fired;
    logic signed [38:0] c_q_fired;
    logic [36:0]        p_fired;
    logic [47:0]        time_fired;
    logic [15:0]        peak_fired;
    logic [15:0]        index_fired;
    logic               snapshot_fired;

    clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (!rst_n || accumulate_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clock)
    );

    clock_gate u_detect_gate (
      .clk         (clk),
      .enable      (!rst_n || detect_write_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (detect_clock)
    );

    clock_gate u_peak_gate (
      .clk         (clk),
      .enable      (!rst_n || peak_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (peak_clock)
    );

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (!rst_n || record_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (record_clock)
    );

    // Write the running sums and the window
    always_ff @(posedge accumulate_clock or negedge rst_n) begin
      if (!rst_n) begin
        c_i <= '0;
        c_q <= '0;
        p <= '0;
        fill <= '0;
        window <= '0;
      end else begin
        c_i <= c_i_next;
        c_q <= c_q_next;
        p <= p_next;
        fill <= fill_next;
        window <= window_next;
      end
    end

    // Write the plateau and the event state
    always_ff @(posedge detect_clock or negedge rst_n) begin
      if (!rst_n) begin
        plateau <= '0;
        armed <= 1'b1;
        waiting <= 1'b0;
        since <= '0;
        holdoff_latched <= '0;
        distance <= '0;
      end else begin
        plateau <= plateau_next;
        armed <= armed_next;
        waiting <= waiting_next;
        since <= since_next;
        holdoff_latched <= holdoff_next;
        distance <= distance_next;
      end
    end

    // Write a new peak
    // A clear does not zero the peak, because it zeroes the plateau and the
    // first passing visit then replaces the peak.
    always_ff @(posedge peak_clock or negedge rst_n) begin
      if (!rst_n) begin
        peak <= '0;
        peak_time <= '0;
      end else begin
        peak <= compare_magnitude;
        peak_time <= frame_time_peak;
      end
    end

    // Capture the record at firing
    // C and P come straight from this bank, which still holds the firing
    // visit's sums because the channel's next visit enters the loop only
    // after this one has left it.
    always_ff @(posedge record_clock or negedge rst_n) begin
      if (!rst_n) begin
        c_i_fired <= '0;
        c_q_fired <= '0;
        p_fired <= '0;
        time_fired <= '0;
        peak_fired <= '0;
        index_fired <= '0;
        snapshot_fired <= 1'b0;
      end else begin
        c_i_fired <= c_i;
        c_q_fired <= c_q;
        p_fired <= p;
        time_fired <= mark_time;
        peak_fired <= mark_peak;
        index_fired <= mark_index;
        snapshot_fired <= snapshot_now;
      end
    end

    assign bank_c_i[j] = c_i;
    assign bank_c_q[j] = c_q;
    assign bank_p[j] = p;
    assign bank_fill[j] = fill;
    assign bank_window[j] = window;
    assign bank_plateau[j] = plateau;
    assign bank_armed[j] = armed;
    assign bank_waiting[j] = waiting;
    assign bank_since[j] = since;
    assign bank_holdoff[j] = holdoff_latched;
    assign bank_peak[j] = peak;
    assign bank_peak_time[j] = peak_time;
    assign bank_distance[j] = distance;
    assign record_c_i[j] = c_i_fired;
    assign record_c_q[j] = c_q_fired;
    assign record_p[j] = p_fired;
    assign record_time[j] = time_fired;
    assign record_peak[j] = peak_fired;
    assign record_index[j] = index_fired;
    assign record_snapshot[j] = snapshot_fired;
  end

  // Ask the history to freeze after the stop sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_request <= '0;
      freeze_stop <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        freeze_request[j] <= record_enable[j] && snapshot_now;
      end
      if (fire) begin
        freeze_stop <= compare_pointer + compare_keep;
      end
    end
  end

  // Records

  // Serve the waiting channels in turn, starting after the last one served
  always_comb begin
    next_turn = last_turn;
    for (int step = 4; step >= 1; step--) begin
      if (angle_waiting[2'(last_turn + 2'(step))]) begin
        next_turn = 2'(last_turn + 2'(step));
      end
    end
  end

  assign angle_start = !angle_busy && !angle_done && !rec_valid && angle_waiting != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= '0;
      angle_waiting <= '0;
      angle_channel <= '0;
      last_turn <= 2'd3;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (record_enable[j]) begin
          record_pending[j] <= 1'b1;
        end else if (rec_valid && rec_ready && out_channel == 2'(j)) begin
          record_pending[j] <= 1'b0;
        end
        if (record_enable[j]) begin
          angle_waiting[j] <= 1'b1;
        end else if (angle_start && next_turn == 2'(j)) begin
          angle_waiting[j] <= 1'b0;
        end
      end
      if (angle_start) begin
        angle_channel <= next_turn;
        last_turn <= next_turn;
      end
    end
  end

  // Feed the unit the record of the channel it serves. The unit reads it only
  // from the cycle after start, once angle_channel has turned, and the record
  // stays put until it has left the lane.
  lane_angle u_angle (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (angle_start),
    .c_i    (record_c_i[angle_channel]),
    .c_q    (record_c_q[angle_channel]),
    .power  (record_p[angle_channel]),
    .busy   (angle_busy),
    .done   (angle_done),
    .cfo    (angle_cfo),
    .metric (angle_metric)
  );

  // Hold the record until event_merge takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_beat0 <= '0;
      rec_beat1 <= '0;
      out_channel <= '0;
    end else if (angle_done) begin
      rec_valid <= 1'b1;
      rec_beat0 <= {RECORD_MARKER, 4'd0, 3'(FIRST_CHANNEL + 32'(angle_channel)),
                    record_snapshot[angle_channel], record_time[angle_channel]};
      rec_beat1 <= {angle_cfo, angle_metric, record_peak[angle_channel], record_index[angle_channel]};
      out_channel <= angle_channel;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // Saturation

  function automatic logic signed [21:0] saturate22(input logic signed [39:0] value);
    if (value > 40'sd2097151) begin
      return 22'sd2097151;
    end else if (value < -40'sd2097152) begin
      return -22'sd2097152;
    end
    return value[21:0];
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [22:0] value);
    if (value > 23'sd524287) begin
      return 20'sd524287;
    end else if (value < -23'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

endmodule
