// Channel transform

module fft8 #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   branch_valid,
  input  logic [36*CHANNELS-1:0] branch_data,
  input  logic [47:0]            branch_ts,
  output logic                   transform_valid,
  output logic [32*CHANNELS-1:0] transform_data,
  output logic [47:0]            transform_ts
);

  logic signed [17:0] branch_real [CHANNELS];
  logic signed [17:0] branch_imag [CHANNELS];

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Split the branches
  always_comb begin
    for (int p = 0; p < CHANNELS; p++) begin
      branch_real[p] = branch_data[36*p +: 18];
      branch_imag[p] = branch_data[36*p+18 +: 18];
    end
  end

  if (CHANNELS == 8) begin : g_eight

    logic signed [18:0] sum_real [4];
    logic signed [18:0] sum_imag [4];
    logic signed [18:0] difference_real [4];
    logic signed [18:0] difference_imag [4];
    logic signed [19:0] even_part_real [4];
    logic signed [19:0] even_part_imag [4];
    logic signed [19:0] odd_part_real [4];
    logic signed [19:0] odd_part_imag [4];

    logic               butterfly_valid;
    logic [47:0]        butterfly_ts;
    logic signed [20:0] even_output_real [4];
    logic signed [20:0] even_output_imag [4];
    logic signed [19:0] term_a_real [2];
    logic signed [19:0] term_a_imag [2];
    logic signed [20:0] term_b_real [2];
    logic signed [20:0] term_b_imag [2];

    logic               scaled_valid;
    logic [47:0]        scaled_ts;
    logic signed [21:0] rounded_even_real [4];
    logic signed [21:0] rounded_even_imag [4];
    logic signed [19:0] delayed_term_a_real [2];
    logic signed [19:0] delayed_term_a_imag [2];
    logic signed [35:0] scaled_term_b_real [2];
    logic signed [35:0] scaled_term_b_imag [2];

    logic signed [36:0] plus_real [2];
    logic signed [36:0] plus_imag [2];
    logic signed [36:0] minus_real [2];
    logic signed [36:0] minus_imag [2];
    logic [15:0]        output_real [8];
    logic [15:0]        output_imag [8];

    // Form the two 4-point transforms
    // Part k of the even or odd branches 2m or 2m+1 sums them with the
    // factor j**(k*m).
    always_comb begin
      for (int m = 0; m < 4; m++) begin
        sum_real[m] = 19'(branch_real[m]) + 19'(branch_real[m+4]);
        sum_imag[m] = 19'(branch_imag[m]) + 19'(branch_imag[m+4]);
        difference_real[m] = 19'(branch_real[m]) - 19'(branch_real[m+4]);
        difference_imag[m] = 19'(branch_imag[m]) - 19'(branch_imag[m+4]);
      end
      even_part_real[0] = 20'(sum_real[0]) + 20'(sum_real[2]);
      even_part_imag[0] = 20'(sum_imag[0]) + 20'(sum_imag[2]);
      even_part_real[2] = 20'(sum_real[0]) - 20'(sum_real[2]);
      even_part_imag[2] = 20'(sum_imag[0]) - 20'(sum_imag[2]);
      even_part_real[1] = 20'(difference_real[0]) - 20'(difference_imag[2]);
      even_part_imag[1] = 20'(difference_imag[0]) + 20'(difference_real[2]);
      even_part_real[3] = 20'(difference_real[0]) + 20'(difference_imag[2]);
      even_part_imag[3] = 20'(difference_imag[0]) - 20'(difference_real[2]);
      odd_part_real[0] = 20'(sum_real[1]) + 20'(sum_real[3]);
      odd_part_imag[0] = 20'(sum_imag[1]) + 20'(sum_imag[3]);
      odd_part_real[2] = 20'(sum_real[1]) - 20'(sum_real[3]);
      odd_part_imag[2] = 20'(sum_imag[1]) - 20'(sum_imag[3]);
      odd_part_real[1] = 20'(difference_real[1]) - 20'(difference_imag[3]);
      odd_part_imag[1] = 20'(difference_imag[1]) + 20'(difference_real[3]);
      odd_part_real[3] = 20'(difference_real[1]) + 20'(difference_imag[3]);
      odd_part_imag[3] = 20'(difference_imag[1]) - 20'(difference_real[3]);
    end

    // Combine them
    // Even outputs take the factors 1, j, -1 and -j whole. Odd outputs keep
    // even part 1 or 3 as the A term, and form the B term from odd part 1
    // times (1+j) or odd part 3 times (-1+j), which outputs 5 and 7 negate.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        butterfly_valid <= 1'b0;
        butterfly_ts <= '0;
        for (int b = 0; b < 4; b++) begin
          even_output_real[b] <= '0;
          even_output_imag[b] <= '0;
        end
        for (int h = 0; h < 2; h++) begin
          term_a_real[h] <= '0;
          term_a_imag[h] <= '0;
          term_b_real[h] <= '0;
          term_b_imag[h] <= '0;
        end
      end else begin
        butterfly_valid <= branch_valid;
        butterfly_ts <= branch_ts;
        even_output_real[0] <= 21'(even_part_real[0]) + 21'(odd_part_real[0]);
        even_output_imag[0] <= 21'(even_part_imag[0]) + 21'(odd_part_imag[0]);
        even_output_real[1] <= 21'(even_part_real[2]) - 21'(odd_part_imag[2]);
        even_output_imag[1] <= 21'(even_part_imag[2]) + 21'(odd_part_real[2]);
        even_output_real[2] <= 21'(even_part_real[0]) - 21'(odd_part_real[0]);
        even_output_imag[2] <= 21'(even_part_imag[0]) - 21'(odd_part_imag[0]);
        even_output_real[3] <= 21'(even_part_real[2]) + 21'(odd_part_imag[2]);
        even_output_imag[3] <= 21'(even_part_imag[2]) - 21'(odd_part_real[2]);
        term_a_real[0] <= even_part_real[1];
        term_a_imag[0] <= even_part_imag[1];
        term_a_real[1] <= even_part_real[3];
        term_a_imag[1] <= even_part_imag[3];
        term_b_real[0] <= 21'(odd_part_real[1]) - 21'(odd_part_imag[1]);
        term_b_imag[0] <= 21'(odd_part_real[1]) + 21'(odd_part_imag[1]);
        term_b_real[1] <= -21'(odd_part_real[3]) - 21'(odd_part_imag[3]);
        term_b_imag[1] <= 21'(odd_part_real[3]) - 21'(odd_part_imag[3]);
      end
    end

    // Scale the B terms and round the even outputs
    // With no B term, rounding 32768*A by 18 bits is rounding A by three.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scaled_valid <= 1'b0;
        scaled_ts <= '0;
        for (int b = 0; b < 4; b++) begin
          rounded_even_real[b] <= '0;
          rounded_even_imag[b] <= '0;
        end
        for (int h = 0; h < 2; h++) begin
          delayed_term_a_real[h] <= '0;
          delayed_term_a_imag[h] <= '0;
          scaled_term_b_real[h] <= '0;
          scaled_term_b_imag[h] <= '0;
        end
      end else begin
        scaled_valid <= butterfly_valid;
        scaled_ts <= butterfly_ts;
        for (int b = 0; b < 4; b++) begin
          rounded_even_real[b] <= 22'(even_output_real[b]) + 22'sd4;
          rounded_even_imag[b] <= 22'(even_output_imag[b]) + 22'sd4;
        end
        for (int h = 0; h < 2; h++) begin
          delayed_term_a_real[h] <= term_a_real[h];
          delayed_term_a_imag[h] <= term_a_imag[h];
          scaled_term_b_real[h] <= 36'(term_b_real[h]) * 36'sd23170;
          scaled_term_b_imag[h] <= 36'(term_b_imag[h]) * 36'sd23170;
        end
      end
    end

    // Add the A terms with half an LSB of rounding
    always_comb begin
      for (int h = 0; h < 2; h++) begin
        plus_real[h] = (37'(delayed_term_a_real[h]) <<< 15) + 37'(scaled_term_b_real[h]) + 37'sd131072;
        plus_imag[h] = (37'(delayed_term_a_imag[h]) <<< 15) + 37'(scaled_term_b_imag[h]) + 37'sd131072;
        minus_real[h] = (37'(delayed_term_a_real[h]) <<< 15) - 37'(scaled_term_b_real[h]) + 37'sd131072;
        minus_imag[h] = (37'(delayed_term_a_imag[h]) <<< 15) - 37'(scaled_term_b_imag[h]) + 37'sd131072;
      end
    end

    // Saturate in transform order
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        output_real[2*b] = saturate16(rounded_even_real[b][21:3]);
        output_imag[2*b] = saturate16(rounded_even_imag[b][21:3]);
      end
      output_real[1] = saturate16(plus_real[0][36:18]);
      output_imag[1] = saturate16(plus_imag[0][36:18]);
      output_real[5] = saturate16(minus_real[0][36:18]);
      output_imag[5] = saturate16(minus_imag[0][36:18]);
      output_real[3] = saturate16(plus_real[1][36:18]);
      output_imag[3] = saturate16(plus_imag[1][36:18]);
      output_real[7] = saturate16(minus_real[1][36:18]);
      output_imag[7] = saturate16(minus_imag[1][36:18]);
    end

    // Register channels
    // Channel k is transform output (k+4) mod 8.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        transform_valid <= 1'b0;
        transform_ts <= '0;
        transform_data <= '0;
      end else begin
        transform_valid <= scaled_valid;
        transform_ts <= scaled_ts;
        for (int k = 0; k < 8; k++) begin
          transform_data[32*k +: 16] <= output_real[(k+4)%8];
          transform_data[32*k+16 +: 16] <= output_imag[(k+4)%8];
        end
      end
    end

  end else begin : g_four

    logic signed [18:0] sum_real [2];
    logic signed [18:0] sum_imag [2];
    logic signed [18:0] difference_real [2];
    logic signed [18:0] difference_imag [2];

    logic               butterfly_valid;
    logic [47:0]        butterfly_ts;
    logic signed [19:0] unrounded_real [4];
    logic signed [19:0] unrounded_imag [4];
    logic signed [20:0] rounded_real [4];
    logic signed [20:0] rounded_imag [4];

    // Form the 4-point transform
    always_comb begin
      for (int m = 0; m < 2; m++) begin
        sum_real[m] = 19'(branch_real[m]) + 19'(branch_real[m+2]);
        sum_imag[m] = 19'(branch_imag[m]) + 19'(branch_imag[m+2]);
        difference_real[m] = 19'(branch_real[m]) - 19'(branch_real[m+2]);
        difference_imag[m] = 19'(branch_imag[m]) - 19'(branch_imag[m+2]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        butterfly_valid <= 1'b0;
        butterfly_ts <= '0;
        for (int b = 0; b < 4; b++) begin
          unrounded_real[b] <= '0;
          unrounded_imag[b] <= '0;
        end
      end else begin
        butterfly_valid <= branch_valid;
        butterfly_ts <= branch_ts;
        unrounded_real[0] <= 20'(sum_real[0]) + 20'(sum_real[1]);
        unrounded_imag[0] <= 20'(sum_imag[0]) + 20'(sum_imag[1]);
        unrounded_real[1] <= 20'(difference_real[0]) - 20'(difference_imag[1]);
        unrounded_imag[1] <= 20'(difference_imag[0]) + 20'(difference_real[1]);
        unrounded_real[2] <= 20'(sum_real[0]) - 20'(sum_real[1]);
        unrounded_imag[2] <= 20'(sum_imag[0]) - 20'(sum_imag[1]);
        unrounded_real[3] <= 20'(difference_real[0]) + 20'(difference_imag[1]);
        unrounded_imag[3] <= 20'(difference_imag[0]) - 20'(difference_real[1]);
      end
    end

    // Round by three bits
    // With no B term, rounding 32768*A by 18 bits is rounding A by three.
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        rounded_real[b] = 21'(unrounded_real[b]) + 21'sd4;
        rounded_imag[b] = 21'(unrounded_imag[b]) + 21'sd4;
      end
    end

    // Register channels
    // Channel k is transform output (k+2) mod 4.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        transform_valid <= 1'b0;
        transform_ts <= '0;
        transform_data <= '0;
      end else begin
        transform_valid <= butterfly_valid;
        transform_ts <= butterfly_ts;
        for (int k = 0; k < 4; k++) begin
          transform_data[32*k +: 16] <= saturate16(19'(signed'(rounded_real[(k+2)%4][20:3])));
          transform_data[32*k+16 +: 16] <= saturate16(19'(signed'(rounded_imag[(k+2)%4][20:3])));
        end
      end
    end

  end

endmodule
