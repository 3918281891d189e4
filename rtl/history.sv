// Channel history

module history #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_valid,
  input  logic [31:0] frame_data,

  output logic        sample_valid,
  output logic [31:0] sample_new,
  output logic [31:0] sample_lag16,
  output logic [31:0] sample_lag48,
  output logic [31:0] sample_lag64,
  output logic [7:0]  sample_pointer,

  input  logic        freeze_request,
  input  logic [7:0]  freeze_stop,
  input  logic        release_channel,
  output logic        frozen,

  input  logic        snap_start,
  input  logic [2:0]  snap_channel,
  output logic        snap_valid,
  input  logic        snap_ready,
  output logic [31:0] snap_data
);

  // The slot of lane position p starts p clocks after the frame, so the four
  // channels of a lane present their samples on consecutive clocks.
  localparam int OFFSET = CHANNEL % 4;
  localparam int PHASES = OFFSET + 8;
  localparam int WRITE_PHASE = OFFSET;
  localparam int READ_NEW_PHASE = OFFSET + 1;
  localparam int READ_LAG16_PHASE = OFFSET + 2;
  localparam int READ_LAG48_PHASE = OFFSET + 3;
  localparam int READ_LAG64_PHASE = OFFSET + 4;
  localparam int HOLD_NEW_PHASE = OFFSET + 4;
  localparam int HOLD_LAG16_PHASE = OFFSET + 5;
  localparam int HOLD_LAG48_PHASE = OFFSET + 6;
  localparam int PRESENT_PHASE = OFFSET + 7;

  logic [PHASES-1:0] slot_phase;
  logic              slot_accept;
  logic [7:0]        newest;
  logic              stopping;
  logic              freezing;
  logic [7:0]        stop;
  logic              stop_write;

  logic              access_enable;
  logic              access_write;
  logic [7:0]        access_address;
  logic              sram_enable;
  logic              sram_write;
  logic [7:0]        sram_address;
  logic [31:0]       sram_write_data;
  logic [31:0]       read_data;
  logic [31:0]       captured;

  logic              streaming;
  logic              stream_begin;
  logic              stream_issue;
  logic [8:0]        reads_issued;
  logic [8:0]        words_sent;
  logic              issued_access;
  logic              issued_output;
  logic              issued_capture;
  logic [2:0]        occupancy;
  logic [2:0]        buffer_count;
  logic [1:0]        write_index;
  logic [1:0]        read_index;
  logic              push;
  logic              pop;
  logic [31:0]       buffer [4];
  logic [3:0]        buffer_load;

  // Accept a frame unless the history is frozen or freezing
  assign slot_accept = frame_valid && !frozen && !freezing;

  // Step the slot phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= {slot_phase[PHASES-2:0], slot_accept};
    end
  end

  // Hold the sample to write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_data <= '0;
    end else if (slot_accept) begin
      sram_write_data <= frame_data;
    end
  end

  // Advance the write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= 8'hFF;
    end else if (slot_phase[WRITE_PHASE]) begin
      newest <= newest + 8'd1;
    end
  end

  // Choose the next access
  always_comb begin
    access_enable = 1'b0;
    access_write = 1'b0;
    access_address = newest;
    if (slot_phase[WRITE_PHASE]) begin
      access_enable = 1'b1;
      access_write = 1'b1;
      access_address = newest + 8'd1;
    end else if (slot_phase[READ_NEW_PHASE]) begin
      access_enable = 1'b1;
    end else if (slot_phase[READ_LAG16_PHASE]) begin
      access_enable = 1'b1;
      access_address = newest - 8'd16;
    end else if (slot_phase[READ_LAG48_PHASE]) begin
      access_enable = 1'b1;
      access_address = newest - 8'd48;
    end else if (slot_phase[READ_LAG64_PHASE]) begin
      access_enable = 1'b1;
      access_address = newest - 8'd64;
    end else if (stream_issue) begin
      access_enable = 1'b1;
      access_address = newest + 8'd1 + reads_issued[7:0];
    end
  end

  // Drive the SRAM from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
    end else begin
      sram_enable <= access_enable;
      sram_write <= access_write;
      sram_address <= access_address;
    end
  end

  sram_256x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // Capture the read port with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

  // Freeze after the slot that writes the stop sample
  assign stop_write = slot_phase[WRITE_PHASE] && stopping && newest + 8'd1 == stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopping <= 1'b0;
      freezing <= 1'b0;
      frozen <= 1'b0;
      stop <= '0;
    end else if (release_channel) begin
      stopping <= 1'b0;
      freezing <= 1'b0;
      frozen <= 1'b0;
    end else begin
      if (freeze_request) begin
        stopping <= 1'b1;
        stop <= freeze_stop;
      end
      if (stop_write) begin
        stopping <= 1'b0;
        freezing <= 1'b1;
      end
      if (slot_phase[PRESENT_PHASE] && freezing) begin
        freezing <= 1'b0;
        frozen <= 1'b1;
      end
    end
  end

  // Present one visit
  assign sample_valid = slot_phase[PRESENT_PHASE];
  assign sample_new = buffer[0];
  assign sample_lag16 = buffer[1];
  assign sample_lag48 = buffer[2];
  assign sample_lag64 = captured;
  assign sample_pointer = newest;

  // Start the snapshot of a frozen history
  assign stream_begin = snap_start && snap_channel == 3'(CHANNEL) && frozen && !streaming;

  // Issue a read only when its word will find room
  // A word takes three clocks from the decision to the buffer, so the reads
  // in flight count against the four entries.
  assign occupancy = buffer_count + 3'(issued_access) + 3'(issued_output) + 3'(issued_capture);
  assign stream_issue = streaming && !reads_issued[8] && occupancy <= 3'd3 + 3'(pop);
  assign push = issued_capture && streaming;
  assign snap_valid = streaming && buffer_count != 3'd0;
  assign pop = snap_valid && snap_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      reads_issued <= '0;
      words_sent <= '0;
      issued_access <= 1'b0;
      issued_output <= 1'b0;
      issued_capture <= 1'b0;
      buffer_count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      issued_access <= stream_issue;
      issued_output <= issued_access;
      issued_capture <= issued_output;
      if (release_channel) begin
        streaming <= 1'b0;
      end else if (stream_begin) begin
        streaming <= 1'b1;
        reads_issued <= '0;
        words_sent <= '0;
        buffer_count <= '0;
        write_index <= '0;
        read_index <= '0;
      end else begin
        if (stream_issue) begin
          reads_issued <= reads_issued + 9'd1;
        end
        if (push) begin
          write_index <= write_index + 2'd1;
        end
        if (pop) begin
          read_index <= read_index + 2'd1;
          words_sent <= words_sent + 9'd1;
        end
        if (pop && words_sent == 9'd255) begin
          streaming <= 1'b0;
        end
        buffer_count <= buffer_count + 3'(push) - 3'(pop);
      end
    end
  end

  // Load the sample and snapshot buffer
  // Entries 0 to 2 hold a visit's r(n), r(n-16) and r(n-48); while the
  // history is frozen all four entries queue snapshot words.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      buffer_load[e] = push && write_index == 2'(e);
    end
    buffer_load[0] = buffer_load[0] || slot_phase[HOLD_NEW_PHASE];
    buffer_load[1] = buffer_load[1] || slot_phase[HOLD_LAG16_PHASE];
    buffer_load[2] = buffer_load[2] || slot_phase[HOLD_LAG48_PHASE];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        buffer[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (buffer_load[e]) begin
          buffer[e] <= captured;
        end
      end
    end
  end

  // Drive zero when idle so the histories' snapshot buses can be ORed
  assign snap_data = snap_valid ? buffer[read_index] : '0;

endmodule
