// Polyphase filter

module pfb #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [11:2]            cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            cfg_rdata,
  input  logic                   rotated_valid,
  input  logic [1:0]             rotated_step,
  input  logic [8*CHANNELS-1:0]  rotated_samples,
  input  logic [47:0]            rotated_ts,
  output logic                   branch_valid,
  output logic [36*CHANNELS-1:0] branch_data,
  output logic [47:0]            branch_ts
);

  localparam int SLOTS = CHANNELS / 4;
  localparam int TAPS = 64 / CHANNELS;
  localparam int GROUPS = TAPS / 4;

  logic               coeff_access;
  logic signed [15:0] coeff [64];

  logic [1:0]         next_step;
  logic [1:0]         upcoming_step;
  logic signed [15:0] coeff_selected [SLOTS][TAPS];

  logic               line_clk;
  logic [31:0]        line [SLOTS][4][TAPS-1];
  logic [31:0]        tap_sample [SLOTS][TAPS];

  logic               product_valid;
  logic [1:0]         product_step;
  logic [47:0]        product_ts;
  logic signed [31:0] product_real [SLOTS][TAPS];
  logic signed [31:0] product_imag [SLOTS][TAPS];

  logic               partial_valid;
  logic [1:0]         partial_step;
  logic [47:0]        partial_ts;
  logic signed [33:0] partial_real [SLOTS][GROUPS];
  logic signed [33:0] partial_imag [SLOTS][GROUPS];

  logic               total_valid;
  logic [1:0]         total_step;
  logic [47:0]        total_ts;
  logic signed [35:0] total_real [SLOTS];
  logic signed [35:0] total_imag [SLOTS];
  logic signed [35:0] sum_real [SLOTS];
  logic signed [35:0] sum_imag [SLOTS];

  function automatic logic [17:0] saturate18(input logic signed [23:0] value);
    if (value > 24'sd131071) begin
      return 18'h1ffff;
    end else if (value < -24'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // Decode the coefficient window
  assign coeff_access = cfg_valid && (cfg_addr[11:8] == 4'h1);

  // Write coefficients
  // Each word has its own clock gate, so the bank needs no hold multiplexers.
  // Every gate of the unit also opens during reset, so that a simulation
  // that starts with reset already low still clears the gated registers.
  for (genvar i = 0; i < 64; i++) begin : g_coeff
    logic               word_clk;
    logic signed [15:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (coeff_access && cfg_write && (cfg_addr[7:2] == 6'(i)))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= cfg_wdata[15:0];
      end
    end

    assign coeff[i] = word;
  end

  // Read coefficients
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (coeff_access && !cfg_write) begin
      cfg_rdata <= {16'h0000, coeff[cfg_addr[7:2]]};
    end else begin
      cfg_rdata <= '0;
    end
  end

  // Track the step of the next sample group
  assign upcoming_step = rotated_valid ? rotated_step + 2'd1 : next_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_step <= '0;
    end else begin
      next_step <= upcoming_step;
    end
  end

  // Select coefficients a clock ahead
  // Slot s at step j is branch CHANNELS-1-SLOTS*j-s, and tap r of that
  // branch uses h[CHANNELS*r + branch].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < TAPS; r++) begin
          coeff_selected[s][r] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < TAPS; r++) begin
          case (upcoming_step)
            2'd0: coeff_selected[s][r] <= coeff[CHANNELS*r + CHANNELS - 1 - s];
            2'd1: coeff_selected[s][r] <= coeff[CHANNELS*r + CHANNELS - 1 - SLOTS - s];
            2'd2: coeff_selected[s][r] <= coeff[CHANNELS*r + CHANNELS - 1 - 2*SLOTS - s];
            default: coeff_selected[s][r] <= coeff[CHANNELS*r + CHANNELS - 1 - 3*SLOTS - s];
          endcase
        end
      end
    end
  end

  // Rotate the delay lines
  // Line 0 of each slot always belongs to the branch being computed. After
  // use it takes the new sample and moves to the back, so that no
  // multiplexer sits in front of the multipliers.
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (!rst_n || rotated_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < 4; l++) begin
          for (int r = 0; r < TAPS - 1; r++) begin
            line[s][l][r] <= '0;
          end
        end
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < 3; l++) begin
          line[s][l] <= line[s][l+1];
        end
        line[s][3][0] <= rotated_samples[32*s +: 32];
        for (int r = 1; r < TAPS - 1; r++) begin
          line[s][3][r] <= line[s][0][r-1];
        end
      end
    end
  end

  // Gather the taps
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tap_sample[s][0] = rotated_samples[32*s +: 32];
      for (int r = 1; r < TAPS; r++) begin
        tap_sample[s][r] = line[s][0][r-1];
      end
    end
  end

  // Multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_step <= '0;
      product_ts <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < TAPS; r++) begin
          product_real[s][r] <= '0;
          product_imag[s][r] <= '0;
        end
      end
    end else begin
      product_valid <= rotated_valid;
      product_step <= rotated_step;
      product_ts <= rotated_ts;
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < TAPS; r++) begin
          product_real[s][r] <= coeff_selected[s][r] * signed'(tap_sample[s][r][15:0]);
          product_imag[s][r] <= coeff_selected[s][r] * signed'(tap_sample[s][r][31:16]);
        end
      end
    end
  end

  // Add products in groups of four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_step <= '0;
      partial_ts <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int g = 0; g < GROUPS; g++) begin
          partial_real[s][g] <= '0;
          partial_imag[s][g] <= '0;
        end
      end
    end else begin
      partial_valid <= product_valid;
      partial_step <= product_step;
      partial_ts <= product_ts;
      for (int s = 0; s < SLOTS; s++) begin
        for (int g = 0; g < GROUPS; g++) begin
          partial_real[s][g] <= 34'(product_real[s][4*g]) + 34'(product_real[s][4*g+1])
                                + 34'(product_real[s][4*g+2]) + 34'(product_real[s][4*g+3]);
          partial_imag[s][g] <= 34'(product_imag[s][4*g]) + 34'(product_imag[s][4*g+1])
                                + 34'(product_imag[s][4*g+2]) + 34'(product_imag[s][4*g+3]);
        end
      end
    end
  end

  // Add the groups with half an LSB of rounding
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sum_real[s] = 36'sd2048;
      sum_imag[s] = 36'sd2048;
      for (int g = 0; g < GROUPS; g++) begin
        sum_real[s] = sum_real[s] + 36'(partial_real[s][g]);
        sum_imag[s] = sum_imag[s] + 36'(partial_imag[s][g]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_step <= '0;
      total_ts <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        total_real[s] <= '0;
        total_imag[s] <= '0;
      end
    end else begin
      total_valid <= partial_valid;
      total_step <= partial_step;
      total_ts <= partial_ts;
      for (int s = 0; s < SLOTS; s++) begin
        total_real[s] <= sum_real[s];
        total_imag[s] <= sum_imag[s];
      end
    end
  end

  // Saturate into the branch outputs
  // A frame is complete after its fourth step. Its branches stay in place
  // only for that clock, because the next frame's first step may follow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_ts <= '0;
      branch_data <= '0;
    end else begin
      branch_valid <= total_valid && (total_step == 2'd3);
      branch_ts <= total_ts;
      for (int s = 0; s < SLOTS; s++) begin
        for (int j = 0; j < 4; j++) begin
          if (total_valid && total_step == 2'(j)) begin
            branch_data[36*(CHANNELS-1-SLOTS*j-s) +: 18] <= saturate18(total_real[s][35:12]);
            branch_data[36*(CHANNELS-1-SLOTS*j-s)+18 +: 18] <= saturate18(total_imag[s][35:12]);
          end
        end
      end
    end
  end

endmodule
