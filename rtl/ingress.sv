// Ingress port and rotation

module ingress #(
  parameter int CHANNELS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [63:0]           ingress_tdata,
  input  logic                  ingress_tvalid,
  output logic                  ingress_tready,
  input  logic [47:0]           ts_local,
  input  logic [3:0]            instance_id,
  input  logic                  frame_released,
  output logic                  rotated_valid,
  output logic [1:0]            rotated_step,
  output logic [8*CHANNELS-1:0] rotated_samples,
  output logic [47:0]           rotated_ts
);

  localparam int SLOTS = CHANNELS / 4;
  localparam logic [3:0] PHASE_STEP = 4'(16 / CHANNELS);

  // A frame holds a credit from its first beat to its release by the pacer.
  // Four credits keep tready high at the rated input and never put a third
  // frame into the pacer, but only while transform_valid follows the
  // acceptance of a frame's last beat by 10 clocks (9 to 17 work at 8
  // channels, 10 to 18 at 4), so recheck the count when a stage is added.
  localparam logic [2:0] CREDITS = 3'd4;

  localparam logic signed [15:0] WEIGHT_REAL [16] = '{
    16'sd16384, 16'sd15137, 16'sd11585, 16'sd6270,
    16'sd0, -16'sd6270, -16'sd11585, -16'sd15137,
    -16'sd16384, -16'sd15137, -16'sd11585, -16'sd6270,
    16'sd0, 16'sd6270, 16'sd11585, 16'sd15137
  };

  localparam logic signed [15:0] WEIGHT_IMAG [16] = '{
    16'sd0, -16'sd6270, -16'sd11585, -16'sd15137,
    -16'sd16384, -16'sd15137, -16'sd11585, -16'sd6270,
    16'sd0, 16'sd6270, 16'sd11585, 16'sd15137,
    16'sd16384, 16'sd15137, 16'sd11585, 16'sd6270
  };

  logic        accept;
  logic        frame_start;
  logic [3:0]  phase;
  logic [3:0]  phase_next;
  logic [2:0]  frames_open;
  logic [2:0]  frames_open_next;
  logic        ready_next;
  logic [47:0] ts_copy;
  logic [3:0]  instance_copy;
  logic [47:0] frame_ts;

  logic               group_valid;
  logic [1:0]         group_step;
  logic signed [15:0] group_real [SLOTS];
  logic signed [15:0] group_imag [SLOTS];
  logic signed [15:0] group_weight_real [SLOTS];
  logic signed [15:0] group_weight_imag [SLOTS];

  logic               product_valid;
  logic [1:0]         product_step;
  logic [47:0]        product_ts;
  logic signed [31:0] real_by_real [SLOTS];
  logic signed [31:0] imag_by_imag [SLOTS];
  logic signed [31:0] real_by_imag [SLOTS];
  logic signed [31:0] imag_by_real [SLOTS];

  logic signed [31:0] sum_real [SLOTS];
  logic signed [31:0] sum_imag [SLOTS];

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Accept beats
  // phase indexes the factor table for the next sample. At 4 channels the
  // rotation turns twice as fast, so it moves two entries a sample.
  assign accept = ingress_tvalid && ingress_tready;
  assign frame_start = accept && (phase[2:1] == 2'd0);
  assign phase_next = accept ? phase + PHASE_STEP : phase;

  // Count frames holding credit
  always_comb begin
    frames_open_next = frames_open;
    if (frame_start && !frame_released) begin
      frames_open_next = frames_open + 3'd1;
    end else if (frame_released && !frame_start) begin
      frames_open_next = frames_open - 3'd1;
    end
  end

  // Offer the next beat
  // At 4 channels a beat takes two clocks, so ready drops after every beat.
  always_comb begin
    ready_next = (phase_next[2:1] != 2'd0) || (frames_open_next < CREDITS);
    if (CHANNELS == 4 && accept) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_tready <= 1'b0;
      phase <= '0;
      frames_open <= '0;
    end else begin
      ingress_tready <= ready_next;
      phase <= phase_next;
      frames_open <= frames_open_next;
    end
  end

  // Stamp frames
  // Both inputs come from the far end of the macro and are registered here
  // first. ts_copy lags ts_in by two clocks, which the stamp adds back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_copy <= '0;
      instance_copy <= '0;
      frame_ts <= '0;
    end else begin
      ts_copy <= ts_local;
      instance_copy <= instance_id;
      if (frame_start) begin
        frame_ts <= ts_copy + 48'd2 + 48'(instance_copy);
      end
    end
  end

  // Register beats
  if (CHANNELS == 8) begin : g_full

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid <= 1'b0;
        group_step <= '0;
        for (int s = 0; s < SLOTS; s++) begin
          group_real[s] <= '0;
          group_imag[s] <= '0;
          group_weight_real[s] <= '0;
          group_weight_imag[s] <= '0;
        end
      end else begin
        group_valid <= accept;
        if (accept) begin
          group_step <= phase[2:1];
          for (int s = 0; s < SLOTS; s++) begin
            group_real[s] <= ingress_tdata[32*s +: 16];
            group_imag[s] <= ingress_tdata[32*s+16 +: 16];
            group_weight_real[s] <= WEIGHT_REAL[phase + 4'(s)];
            group_weight_imag[s] <= WEIGHT_IMAG[phase + 4'(s)];
          end
        end
      end
    end

  end else begin : g_half

    logic        spare_valid;
    logic [3:0]  spare_phase;
    logic [15:0] spare_real;
    logic [15:0] spare_imag;

    // Hold the second sample for the next clock
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid <= 1'b0;
        group_step <= '0;
        group_real[0] <= '0;
        group_imag[0] <= '0;
        group_weight_real[0] <= '0;
        group_weight_imag[0] <= '0;
        spare_valid <= 1'b0;
        spare_phase <= '0;
        spare_real <= '0;
        spare_imag <= '0;
      end else begin
        group_valid <= accept || spare_valid;
        spare_valid <= accept;
        if (accept) begin
          group_step <= phase[2:1];
          group_real[0] <= ingress_tdata[15:0];
          group_imag[0] <= ingress_tdata[31:16];
          group_weight_real[0] <= WEIGHT_REAL[phase];
          group_weight_imag[0] <= WEIGHT_IMAG[phase];
          spare_phase <= phase + 4'd2;
          spare_real <= ingress_tdata[47:32];
          spare_imag <= ingress_tdata[63:48];
        end else if (spare_valid) begin
          group_step <= spare_phase[2:1];
          group_real[0] <= spare_real;
          group_imag[0] <= spare_imag;
          group_weight_real[0] <= WEIGHT_REAL[spare_phase];
          group_weight_imag[0] <= WEIGHT_IMAG[spare_phase];
        end
      end
    end

  end

  // Multiply by the rotation factors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_step <= '0;
      product_ts <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        real_by_real[s] <= '0;
        imag_by_imag[s] <= '0;
        real_by_imag[s] <= '0;
        imag_by_real[s] <= '0;
      end
    end else begin
      product_valid <= group_valid;
      product_step <= group_step;
      product_ts <= frame_ts;
      for (int s = 0; s < SLOTS; s++) begin
        real_by_real[s] <= group_real[s] * group_weight_real[s];
        imag_by_imag[s] <= group_imag[s] * group_weight_imag[s];
        real_by_imag[s] <= group_real[s] * group_weight_imag[s];
        imag_by_real[s] <= group_imag[s] * group_weight_real[s];
      end
    end
  end

  // Add the products with half an LSB of rounding
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sum_real[s] = real_by_real[s] - imag_by_imag[s] + 32'sd8192;
      sum_imag[s] = real_by_imag[s] + imag_by_real[s] + 32'sd8192;
    end
  end

  // Round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_step <= '0;
      rotated_ts <= '0;
      rotated_samples <= '0;
    end else begin
      rotated_valid <= product_valid;
      rotated_step <= product_step;
      rotated_ts <= product_ts;
      for (int s = 0; s < SLOTS; s++) begin
        rotated_samples[32*s +: 16] <= saturate16(sum_real[s][31:14]);
        rotated_samples[32*s+16 +: 16] <= saturate16(sum_imag[s][31:14]);
      end
    end
  end

endmodule
