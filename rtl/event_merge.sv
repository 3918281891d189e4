// Record queue and chain merge

module event_merge #(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [11:2]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,
  output logic [3:0]                instance_id,
  output logic [7:0]                post_trigger,
  output logic [7:0]                holdoff,

  input  logic [CHANNELS/4-1:0]     rec_valid,
  output logic [CHANNELS/4-1:0]     rec_ready,
  input  logic [64*(CHANNELS/4)-1:0] rec_beat0,
  input  logic [64*(CHANNELS/4)-1:0] rec_beat1,

  input  logic [CHANNELS-1:0]       frozen,
  output logic                      snap_start,
  output logic [2:0]                snap_channel,
  input  logic                      snap_valid,
  output logic                      snap_ready,
  input  logic [31:0]               snap_data,
  output logic [CHANNELS-1:0]       release_channel,

  input  logic [63:0]               chain_in_tdata,
  input  logic                      chain_in_tvalid,
  input  logic                      chain_in_tlast,
  output logic                      chain_in_tready,
  output logic [63:0]               chain_out_tdata,
  output logic                      chain_out_tvalid,
  output logic                      chain_out_tlast,
  input  logic                      chain_out_tready
);

  localparam int LANES = CHANNELS / 4;
  localparam logic [7:0] QUEUE_RECORDS = 8'd128;
  localparam logic [63:0] ABORT_BEAT = 64'h5A00_0000_0000_0000;
  localparam logic [7:0] ABORT_LAST = 8'd129;
  localparam logic [6:0] SAMPLE_LAST = 7'd127;
  localparam logic [7:0] STALL_LAST = 8'd255;
  localparam int BUFFER_WORDS = 4;

  localparam logic [11:2] ADDR_INSTANCE     = 10'h001;
  localparam logic [11:2] ADDR_POST_TRIGGER = 10'h004;
  localparam logic [11:2] ADDR_HOLDOFF      = 10'h005;
  localparam logic [11:2] ADDR_QUEUE_STATUS = 10'h006;
  localparam logic [11:2] ADDR_DROP_COUNT   = 10'h030;

  typedef enum logic [2:0] {
    INTAKE_IDLE,
    INTAKE_WORD0,
    INTAKE_WORD1,
    INTAKE_DROP,
    INTAKE_DONE
  } intake_state_t;

  typedef enum logic [1:0] {
    GRANT_NONE,
    GRANT_WEST,
    GRANT_LOCAL,
    GRANT_ABORT
  } grant_t;

  typedef enum logic [1:0] {
    LOCAL_BEAT0,
    LOCAL_BEAT1,
    LOCAL_SAMPLES
  } local_phase_t;

  // Lanes
  logic [1:0]    lane_valid;
  logic [1:0]    lane_ready;
  logic          lane1_older;
  logic [63:0]   lane_beat0 [2];
  logic [63:0]   lane_beat1 [2];

  // Intake
  intake_state_t intake_state;
  logic          intake_lane;
  logic          intake_rotate;
  logic          intake_write;
  logic          record_queued;
  logic          record_written;
  logic [63:0]   record_beat0;
  logic [63:0]   record_beat1;
  logic [2:0]    record_channel;
  logic          record_snapshot;
  logic [CHANNELS-1:0] drop_event;

  // Queue
  logic [7:0]    queue_count;
  logic [6:0]    write_record;
  logic [7:0]    read_word;
  logic [8:0]    unread_words;
  logic          fetch_read;
  logic          port_enable;
  logic          port_write;
  logic [7:0]    port_address;
  logic [63:0]   port_data;
  logic [31:0]   queue_lo_read_data;
  logic [31:0]   queue_hi_read_data;
  logic [31:0]   read_lo;
  logic [31:0]   read_hi;
  logic          data_valid;
  logic          capture_valid;

  // Head buffer
  logic [63:0]   buffer_word [BUFFER_WORDS];
  logic [1:0]    buffer_read;
  logic [1:0]    buffer_write;
  logic [2:0]    buffer_count;
  logic [2:0]    buffer_used;
  logic          word_taken;
  logic [1:0]    buffer_pop;
  logic [1:0]    buffer_read_next;
  logic [63:0]   head_word;
  logic          head_snapshot;
  logic [2:0]    head_channel;
  logic          head_pop;
  logic [7:0]    frozen_all;
  logic          local_ready;
  logic          west_turn;
  logic          local_start;
  logic          local_granted;

  // Snapshot records waiting for their freeze
  logic [CHANNELS-1:0] snapshot_queued;
  logic [3:0]    waiting_count;
  logic          ready_queued;
  logic          rotate_request;
  logic          rotate_start;
  logic [1:0]    rotate_slot;

  // Local packet
  local_phase_t  local_phase;
  logic          local_valid;
  logic [63:0]   local_data;
  logic          local_last;
  logic          local_transfer;
  logic          local_snapshot;
  logic [6:0]    sample_count;
  logic          sample_end;
  logic          pack_valid;
  logic [31:0]   pack_low;

  // Arbiter
  grant_t        grant;
  grant_t        grant_now;
  logic          abort_pending;
  logic [7:0]    abort_count;
  logic [3:0]    west_count;
  logic          arbiter_valid;
  logic [63:0]   arbiter_data;
  logic          arbiter_last;
  logic          arbiter_ready;
  logic          arbiter_transfer;
  logic          packet_end;

  // West side
  logic [63:0]   west_data;
  logic          west_last;
  logic          west_valid;
  logic          west_ready;
  logic [1:0]    west_last_count;
  logic          west_last_in;
  logic          west_last_out;
  logic          west_idle;
  logic [7:0]    stall_count;
  logic          stall_abort;

  // East side
  logic [63:0]   east_data;
  logic          east_last;
  logic          east_valid;
  logic          east_ready;

  // Registers
  logic [15:0]   drop_count [CHANNELS];
  logic [31:0]   read_value;

  // Spread the lane ports, tying off a missing lane
  for (genvar l = 0; l < 2; l++) begin : g_lane
    if (l < LANES) begin : g_present
      assign lane_valid[l] = rec_valid[l];
      assign lane_beat0[l] = rec_beat0[64*l +: 64];
      assign lane_beat1[l] = rec_beat1[64*l +: 64];
      assign rec_ready[l]  = lane_ready[l];
    end else begin : g_absent
      assign lane_valid[l] = 1'b0;
      assign lane_beat0[l] = '0;
      assign lane_beat1[l] = '0;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instance_id  <= 4'd0;
      post_trigger <= 8'd64;
      holdoff      <= 8'd64;
    end else if (cfg_valid && cfg_write) begin
      case (cfg_addr)
        ADDR_INSTANCE:     instance_id  <= cfg_wdata[3:0];
        ADDR_POST_TRIGGER: post_trigger <= cfg_wdata[7:0];
        ADDR_HOLDOFF:      holdoff      <= cfg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDR_INSTANCE:     read_value[3:0] = instance_id;
      ADDR_POST_TRIGGER: read_value[7:0] = post_trigger;
      ADDR_HOLDOFF:      read_value[7:0] = holdoff;
      ADDR_QUEUE_STATUS: read_value[7:0] = queue_count;
      default: begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (cfg_addr == ADDR_DROP_COUNT + 10'(c)) begin
            read_value[15:0] = drop_count[c];
          end
        end
      end
    endcase
  end

  // Answer reads one cycle after the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_valid && !cfg_write) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // Select the record of the chosen lane
  assign record_beat0    = lane_beat0[intake_lane];
  assign record_beat1    = lane_beat1[intake_lane];
  assign record_channel  = record_beat0[51:49];
  assign record_snapshot = record_beat0[48];
  assign intake_write    = intake_state == INTAKE_WORD0 || intake_state == INTAKE_WORD1;
  assign record_written  = intake_state == INTAKE_WORD1;
  assign record_queued   = record_written && !intake_rotate;

  // Order the lanes by arrival, lane 0 first on a tie
  // A lane may present its next record in the cycle after a transfer, so
  // after a transfer the other lane's waiting record counts as the older one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_older <= 1'b0;
    end else if (lane_ready[1]) begin
      lane1_older <= 1'b0;
    end else if (lane_ready[0]) begin
      lane1_older <= lane_valid[1];
    end else if (!lane_valid[1]) begin
      lane1_older <= 1'b0;
    end else if (!lane_valid[0]) begin
      lane1_older <= 1'b1;
    end
  end

  // Take one record at a time, lane records ahead of a rotated one
  // The lane holds both beats until ready, so the two queue words are taken
  // straight from its ports. A rotated record leaves the head buffer as it
  // starts, and its two words are read from their old places.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_state  <= INTAKE_IDLE;
      intake_lane   <= 1'b0;
      intake_rotate <= 1'b0;
      rotate_slot   <= '0;
      lane_ready    <= '0;
    end else begin
      lane_ready <= '0;
      case (intake_state)
        INTAKE_IDLE: begin
          if (lane_valid != 2'b00) begin
            intake_lane   <= lane_valid[1] && (!lane_valid[0] || lane1_older);
            intake_rotate <= 1'b0;
            if (queue_count == QUEUE_RECORDS) begin
              intake_state <= INTAKE_DROP;
            end else begin
              intake_state <= INTAKE_WORD0;
            end
          end else if (rotate_request) begin
            intake_rotate <= 1'b1;
            intake_state  <= INTAKE_WORD0;
            rotate_slot   <= buffer_read;
          end
        end
        INTAKE_WORD0: begin
          intake_state <= INTAKE_WORD1;
        end
        INTAKE_WORD1, INTAKE_DROP: begin
          intake_state <= INTAKE_DONE;
          lane_ready[intake_lane] <= !intake_rotate;
        end
        default: begin
          intake_state <= INTAKE_IDLE;
        end
      endcase
    end
  end

  // Flag dropped records for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        drop_event[c] <= intake_state == INTAKE_DROP && record_channel == 3'(c);
      end
    end
  end

  // Count dropped records on gated clocks
  for (genvar c = 0; c < CHANNELS; c++) begin : g_drop
    logic        gated_clk;
    logic [15:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || drop_event[c]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign drop_count[c] = count;
  end

  // Count queued records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (record_queued && !head_pop) begin
      queue_count <= queue_count + 8'd1;
    end else if (!record_queued && head_pop) begin
      queue_count <= queue_count - 8'd1;
    end
  end

  // Advance the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_record <= '0;
      read_word    <= '0;
    end else begin
      if (record_written) begin
        write_record <= write_record + 7'd1;
      end
      if (fetch_read) begin
        read_word <= read_word + 8'd1;
      end
    end
  end

  // Count words written but not yet read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread_words <= '0;
    end else if (record_written) begin
      unread_words <= unread_words + 9'd2;
    end else if (fetch_read) begin
      unread_words <= unread_words - 9'd1;
    end
  end

  // Read ahead while the head buffer has room for every word in flight
  // A beat that leaves the buffer in this cycle frees its place at once, so
  // four places keep one read in every clock while beats leave back to back.
  assign buffer_used = buffer_count + 3'(port_enable && !port_write) + 3'(data_valid) + 3'(capture_valid);
  assign fetch_read  = unread_words != 9'd0 && !intake_write
                    && (buffer_used != 3'(BUFFER_WORDS) || word_taken);

  // Register the queue port, writes before reads
  // The queue is single-port, so a head fetch that meets a record write
  // waits one clock for each word written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable  <= 1'b0;
      port_write   <= 1'b0;
      port_address <= '0;
      port_data    <= '0;
    end else begin
      port_enable <= intake_write || fetch_read;
      port_write  <= intake_write;
      if (intake_write) begin
        port_address <= {write_record, record_written};
        if (intake_rotate) begin
          port_data <= buffer_word[rotate_slot + 2'(record_written)];
        end else if (record_written) begin
          port_data <= record_beat1;
        end else begin
          port_data <= {record_beat0[63:56], instance_id, record_beat0[51:0]};
        end
      end else if (fetch_read) begin
        port_address <= read_word;
      end
    end
  end

  // Queue memories
  sram_256x32 queue_lo (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data[31:0]),
    .read_data  (queue_lo_read_data)
  );

  sram_256x32 queue_hi (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data[63:32]),
    .read_data  (queue_hi_read_data)
  );

  // Capture read data at the memory pins
  // The read access leaves about 0.45 ns at the slow corner, so every read
  // data bit goes straight into this register with no logic in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lo <= '0;
      read_hi <= '0;
    end else begin
      read_lo <= queue_lo_read_data;
      read_hi <= queue_hi_read_data;
    end
  end

  // Track reads through the memory and capture stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      data_valid    <= port_enable && !port_write;
      capture_valid <= data_valid;
    end
  end

  // Fill the head buffer in queue order
  // Records are read whole and in order, so even places hold beat 0 and odd
  // places beat 1, and the head word at a packet boundary is a beat 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < BUFFER_WORDS; w++) begin
        buffer_word[w] <= '0;
      end
      buffer_write <= '0;
    end else if (capture_valid) begin
      buffer_word[buffer_write] <= {read_hi, read_lo};
      buffer_write <= buffer_write + 2'd1;
    end
  end

  // Take words from the head buffer
  // A record beat is valid whenever the buffer holds a word, so the pop is
  // formed without the snapshot handshake to keep it off the credit path.
  assign word_taken = local_granted && local_phase != LOCAL_SAMPLES
                   && arbiter_ready && buffer_count != 3'd0;
  assign rotate_start = intake_state == INTAKE_IDLE && lane_valid == 2'b00 && rotate_request;
  assign buffer_pop   = word_taken   ? 2'd1
                      : rotate_start ? 2'd2
                      :                2'd0;

  assign buffer_read_next = buffer_read + buffer_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      buffer_read  <= buffer_read_next;
      buffer_count <= buffer_count + 3'(capture_valid) - 3'(buffer_pop);
    end
  end

  assign head_word = buffer_word[buffer_read];

  // Register the flags of the next head word
  // The grant and the read-ahead credit depend on these bits in the same
  // cycle, so they come from flops rather than through the buffer multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_snapshot <= 1'b0;
      head_channel  <= '0;
    end else if (capture_valid && buffer_write == buffer_read_next) begin
      head_snapshot <= read_hi[16];
      head_channel  <= read_hi[19:17];
    end else begin
      head_snapshot <= buffer_word[buffer_read_next][48];
      head_channel  <= buffer_word[buffer_read_next][51:49];
    end
  end

  // Register the frozen flags from the history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen_all <= '0;
    end else begin
      frozen_all <= 8'(frozen);
    end
  end

  // Judge the head record once it is in the buffer
  assign local_ready = buffer_count != 3'd0 && (!head_snapshot || frozen_all[head_channel]);

  // Mark the channels whose snapshot record is queued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_queued <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (record_queued && record_snapshot && record_channel == 3'(c)) begin
          snapshot_queued[c] <= 1'b1;
        end else if (head_pop && local_snapshot && snap_channel == 3'(c)) begin
          snapshot_queued[c] <= 1'b0;
        end
      end
    end
  end

  // Count waiting snapshot records
  always_comb begin
    waiting_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      waiting_count = waiting_count + 4'(snapshot_queued[c] && !frozen_all[c]);
    end
  end

  // Flag a queued ready record
  // The flag is registered to keep the count comparison off the grant and
  // read-ahead paths. It takes the record leaving in this cycle into account,
  // so it never outlasts the last ready record, and rises one clock late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_queued <= 1'b0;
    end else begin
      ready_queued <= queue_count - 8'(head_pop) > 8'(waiting_count);
    end
  end

  // Rotate a waiting snapshot record while a ready record is queued
  // The record keeps its place in the count, so no new record can take it,
  // and a queue of waiting snapshot records alone is never rotated.
  assign rotate_request = grant != GRANT_LOCAL && buffer_count >= 3'd2
                       && head_snapshot && !frozen_all[head_channel]
                       && ready_queued;

  // Decide at a packet boundary
  // At the local packet's turn the arbiter waits while a ready record is
  // queued but not yet at the head, so neither a read that meets a queue
  // write nor a rotation hands the turn to a west packet.
  assign west_turn     = west_valid && west_count < instance_id;
  assign local_start   = grant == GRANT_NONE && !abort_pending && !west_turn && local_ready;
  assign local_granted = grant == GRANT_LOCAL || local_start;

  always_comb begin
    grant_now = grant;
    if (grant == GRANT_NONE) begin
      if (abort_pending) begin
        grant_now = GRANT_ABORT;
      end else if (west_turn) begin
        grant_now = GRANT_WEST;
      end else if (local_ready) begin
        grant_now = GRANT_LOCAL;
      end else if (west_valid && !ready_queued) begin
        grant_now = GRANT_WEST;
      end
    end
  end

  // Select the local beat
  always_comb begin
    case (local_phase)
      LOCAL_BEAT0: begin
        local_valid = buffer_count != 3'd0;
        local_data  = head_word;
        local_last  = 1'b0;
      end
      LOCAL_BEAT1: begin
        local_valid = buffer_count != 3'd0;
        local_data  = head_word;
        local_last  = !local_snapshot;
      end
      default: begin
        local_valid = pack_valid && snap_valid;
        local_data  = {snap_data, pack_low};
        local_last  = sample_count == SAMPLE_LAST;
      end
    endcase
  end

  // Select the granted beat
  always_comb begin
    arbiter_valid = 1'b0;
    arbiter_data  = west_data;
    arbiter_last  = west_last;
    case (grant_now)
      GRANT_WEST: begin
        arbiter_valid = west_valid;
      end
      GRANT_LOCAL: begin
        arbiter_valid = local_valid;
        arbiter_data  = local_data;
        arbiter_last  = local_last;
      end
      GRANT_ABORT: begin
        arbiter_valid = 1'b1;
        arbiter_data  = ABORT_BEAT;
        arbiter_last  = abort_count == ABORT_LAST;
      end
      default: ;
    endcase
  end

  assign west_ready       = arbiter_ready && grant_now == GRANT_WEST;
  assign arbiter_transfer = arbiter_valid && arbiter_ready;
  assign packet_end       = arbiter_transfer && arbiter_last;
  assign local_transfer   = arbiter_transfer && grant_now == GRANT_LOCAL;
  assign head_pop         = word_taken && local_phase == LOCAL_BEAT1;
  assign sample_end       = local_transfer && local_phase == LOCAL_SAMPLES && local_last;

  // Hold the grant until the packet ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= GRANT_NONE;
    end else if (stall_abort) begin
      grant <= GRANT_ABORT;
    end else if (packet_end) begin
      grant <= GRANT_NONE;
    end else begin
      grant <= grant_now;
    end
  end

  // Count west packets since the last local one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_count <= '0;
    end else if (grant == GRANT_NONE && grant_now == GRANT_LOCAL) begin
      west_count <= '0;
    end else if (grant == GRANT_NONE && grant_now == GRANT_WEST && west_count != 4'hF) begin
      west_count <= west_count + 4'd1;
    end
  end

  // Send one abort packet after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b1;
    end else if (packet_end && grant_now == GRANT_ABORT) begin
      abort_pending <= 1'b0;
    end
  end

  // Count abort beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_count <= '0;
    end else if (arbiter_transfer && grant_now == GRANT_ABORT) begin
      if (arbiter_last) begin
        abort_count <= '0;
      end else begin
        abort_count <= abort_count + 8'd1;
      end
    end
  end

  // Count last beats held in the west slice
  assign west_last_in  = chain_in_tvalid && chain_in_tready && chain_in_tlast;
  assign west_last_out = west_valid && west_ready && west_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_last_count <= '0;
    end else if (west_last_in && !west_last_out) begin
      west_last_count <= west_last_count + 2'd1;
    end else if (!west_last_in && west_last_out) begin
      west_last_count <= west_last_count - 2'd1;
    end
  end

  // Time a granted west packet that stops short of its last beat
  // Clocks count only while the west slice could take a beat and none
  // arrives, and only until the packet's last beat has come in, so a stall
  // on the east side never cuts a west packet.
  assign west_idle = grant == GRANT_WEST && west_last_count == 2'd0
                  && chain_in_tready && !chain_in_tvalid;
  assign stall_abort = west_idle && stall_count == STALL_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (west_idle) begin
      stall_count <= stall_count + 8'd1;
    end else begin
      stall_count <= '0;
    end
  end

  // Step through the local packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_phase  <= LOCAL_BEAT0;
      sample_count <= '0;
    end else if (local_transfer) begin
      case (local_phase)
        LOCAL_BEAT0: begin
          local_phase <= LOCAL_BEAT1;
        end
        LOCAL_BEAT1: begin
          if (local_snapshot) begin
            local_phase <= LOCAL_SAMPLES;
          end else begin
            local_phase <= LOCAL_BEAT0;
          end
        end
        default: begin
          sample_count <= sample_count + 7'd1;
          if (local_last) begin
            local_phase <= LOCAL_BEAT0;
          end
        end
      endcase
    end
  end

  // Request the snapshot when its packet is granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_start     <= 1'b0;
      snap_channel   <= '0;
      local_snapshot <= 1'b0;
    end else begin
      snap_start <= grant == GRANT_NONE && grant_now == GRANT_LOCAL && head_snapshot;
      if (grant == GRANT_NONE && grant_now == GRANT_LOCAL) begin
        local_snapshot <= head_snapshot;
      end
      if (grant == GRANT_NONE && grant_now == GRANT_LOCAL && head_snapshot) begin
        snap_channel <= head_channel;
      end
    end
  end

  // Pair snapshot words into beats, the older word low
  assign snap_ready = grant == GRANT_LOCAL && local_phase == LOCAL_SAMPLES
                   && (!pack_valid || arbiter_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_low   <= '0;
    end else if (snap_valid && snap_ready) begin
      pack_valid <= !pack_valid;
      if (!pack_valid) begin
        pack_low <= snap_data;
      end
    end
  end

  // Release a channel after its snapshot or its dropped record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_channel <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        release_channel[c] <= (intake_state == INTAKE_DROP && record_snapshot && record_channel == 3'(c))
                           || (sample_end && snap_channel == 3'(c));
      end
    end
  end

  // West slice
  chain_slice #(
    .WIDTH (65)
  ) u_west_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({chain_in_tlast, chain_in_tdata}),
    .in_valid  (chain_in_tvalid),
    .in_ready  (chain_in_tready),
    .out_data  ({west_last, west_data}),
    .out_valid (west_valid),
    .out_ready (west_ready)
  );

  // Arbiter register
  chain_slice #(
    .WIDTH (65)
  ) u_arbiter_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({arbiter_last, arbiter_data}),
    .in_valid  (arbiter_valid),
    .in_ready  (arbiter_ready),
    .out_data  ({east_last, east_data}),
    .out_valid (east_valid),
    .out_ready (east_ready)
  );

  // East slice
  chain_slice #(
    .WIDTH (65)
  ) u_east_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({east_last, east_data}),
    .in_valid  (east_valid),
    .in_ready  (east_ready),
    .out_data  ({chain_out_tlast, chain_out_tdata}),
    .out_valid (chain_out_tvalid),
    .out_ready (chain_out_tready)
  );

endmodule
