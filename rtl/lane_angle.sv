// Record angle and metric

module lane_angle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [38:0] c_i,
  input  logic signed [38:0] c_q,
  input  logic [36:0]        power,
  output logic               busy,
  output logic               done,
  output logic [15:0]        cfo,
  output logic [15:0]        metric
);

  // Arctangent of 2**-i in 2**-28 of a turn
  localparam logic [25:0] ANGLE [24] = '{
    26'd33554432, 26'd19808338, 26'd10466182, 26'd5312797,
    26'd2666708,  26'd1334654,  26'd667490,   26'd333765,
    26'd166885,   26'd83443,    26'd41722,    26'd20861,
    26'd10430,    26'd5215,     26'd2608,     26'd1304,
    26'd652,      26'd326,      26'd163,      26'd81,
    26'd41,       26'd20,       26'd10,       26'd5
  };

  localparam logic signed [29:0] HALF_TURN = 30'sd134217728;

  // Steps after start: load, 20 of squares, 17 of division
  localparam logic [5:0] LAST_SQUARE = 6'd20;
  localparam logic [5:0] LAST_STEP = 6'd37;

  // Steps of the angle: x, y, then 24 rotations
  localparam logic [5:0] FIRST_ROTATION = 6'd3;
  localparam logic [5:0] LAST_ROTATION = 6'd26;

  logic [5:0]         step;
  logic               loading;
  logic               squaring;
  logic               dividing;
  logic               rotating;

  // Normalization
  logic [38:0]        magnitude_i;
  logic [38:0]        magnitude_q;
  logic [38:0]        magnitude_any;
  logic [5:0]         leading_one;
  logic [5:0]         normal_shift;
  logic               zero;
  logic               left_half;
  logic signed [38:0] part;
  logic signed [67:0] scaled;
  logic signed [33:0] folded;

  // Rotation
  logic signed [33:0] x;
  logic signed [33:0] y;
  logic signed [29:0] z;
  logic [4:0]         rotation;
  logic               clockwise;
  logic signed [33:0] x_shifted;
  logic signed [33:0] y_shifted;
  logic signed [29:0] step_angle;
  logic signed [29:0] rounded_z;

  // Squares
  logic [2:0]         digit_i;
  logic [2:0]         digit_q;
  logic [2:0]         digit_p;
  logic [40:0]        digits_q;
  logic signed [40:0] term_i;
  logic signed [40:0] term_q;
  logic signed [40:0] term_p;
  logic               negative_i;
  logic               negative_q;
  logic               negative_p;
  logic signed [43:0] numerator_high;
  logic signed [40:0] denominator_high;

  // Division
  logic [91:0]        numerator;
  logic [80:0]        denominator;
  logic               below;
  logic [75:0]        trial;
  logic [75:0]        remainder;

  assign loading = busy && step == 6'd0;
  assign squaring = busy && step != 6'd0 && step <= LAST_SQUARE;
  assign dividing = busy && step > LAST_SQUARE;
  assign rotating = busy && step >= FIRST_ROTATION && step <= LAST_ROTATION;

  // Find the leading one of max(|C_i|, |C_q|)
  assign magnitude_i = c_i < 0 ? 39'(-c_i) : 39'(c_i);
  assign magnitude_q = c_q < 0 ? 39'(-c_q) : 39'(c_q);
  assign magnitude_any = magnitude_i | magnitude_q;

  always_comb begin
    leading_one = '0;
    for (int b = 1; b < 39; b++) begin
      if (magnitude_any[b]) begin
        leading_one = 6'(b);
      end
    end
  end

  // Scale C_i, then C_q, so that the larger part has 30 bits, flooring what drops off
  assign part = step[0] ? c_i : c_q;
  assign scaled = 68'(signed'({part, 29'd0})) >>> normal_shift;
  assign folded = left_half ? -34'(signed'(scaled[30:0])) : 34'(signed'(scaled[30:0]));

  // Turn by atan(2**-i) against the sign of y
  assign clockwise = !y[33];
  assign x_shifted = x >>> rotation;
  assign y_shifted = y >>> rotation;
  assign step_angle = rotation < 5'd24 ? 30'(ANGLE[rotation]) : '0;

  // Form the terms from radix-4 Booth digits, each picked a step ahead
  assign term_i = booth_term(41'(c_i), digit_i);
  assign term_q = booth_term(41'(c_q), digit_q);
  assign term_p = booth_term(41'(power), digit_p);
  assign negative_i = booth_negative(digit_i);
  assign negative_q = booth_negative(digit_q);
  assign negative_p = booth_negative(digit_p);

  // Pick the next digit of C_q
  assign digits_q = {c_q[38], c_q, 1'b0} >> {step[4:0], 1'b0};

  // Add the step's terms at the top of each product
  assign numerator_high = signed'(numerator[91:48]) + 44'(term_i) + 44'(term_q)
                     + 44'(negative_i) + 44'(negative_q);
  assign denominator_high = signed'(denominator[80:40]) + term_p + 41'(negative_p);

  // Subtract P**2 from a remainder of 0 or more, add it to a negative one
  assign below = numerator[91];
  assign trial = numerator[91:16];
  assign remainder = trial + ({2'd0, denominator[73:0]} ^ {76{!below}}) + 76'(!below);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      normal_shift <= '0;
      zero <= 1'b0;
      left_half <= 1'b0;
      digit_i <= '0;
      digit_q <= '0;
      digit_p <= '0;
      rotation <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
      numerator <= '0;
      denominator <= '0;
    end else begin
      done <= busy && step == LAST_STEP;

      if (start) begin
        step <= '0;
        busy <= 1'b1;
      end else if (busy) begin
        step <= step + 6'd1;
        if (step == LAST_STEP) begin
          busy <= 1'b0;
        end
      end

      // Latch the scale and load the products
      // C_i and P go in below their empty products as multipliers, which shift
      // out at the bottom while the product bits come in above them.
      if (loading) begin
        normal_shift <= leading_one;
        zero <= magnitude_any == '0;
        left_half <= c_i < 0;
        numerator <= {52'd0, 40'(c_i)};
        denominator <= {44'd0, power};
        digit_i <= {c_i[1:0], 1'b0};
        digit_p <= {power[1:0], 1'b0};
      end
      if (loading || (squaring && step < LAST_SQUARE)) begin
        digit_q <= digits_q[2:0];
      end

      // Fold the scaled vector into the right half-plane
      if (busy && step == 6'd1) begin
        x <= folded;
        z <= left_half ? HALF_TURN : '0;
      end
      if (busy && step == 6'd2) begin
        y <= folded;
        rotation <= '0;
      end

      // Rotate toward the x axis, one step a clock
      if (rotating) begin
        x <= x + (y_shifted ^ {34{!clockwise}}) + 34'(!clockwise);
        y <= y + (x_shifted ^ {34{clockwise}}) + 34'(clockwise);
        z <= z + (step_angle ^ {30{!clockwise}}) + 30'(!clockwise);
        rotation <= rotation + 5'd1;
      end

      // Accumulate |C|**2 * 256 and P**2, two bits of each operand a clock
      if (squaring) begin
        numerator <= 92'(signed'({numerator_high, numerator[47:0]}) >>> 2);
        denominator <= 81'(signed'({denominator_high, denominator[39:0]}) >>> 2);
        digit_i <= numerator[3:1];
        digit_p <= denominator[3:1];
      end

      // Divide one quotient bit a clock
      if (dividing) begin
        numerator <= {remainder[74:0], numerator[15:0], !remainder[74]};
      end
    end
  end

  // Operands must hold from the first step to done
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   busy && step != 6'd0 |-> $stable(c_i) && $stable(c_q) && $stable(power));

  // Round the angle to 2**-16 of a turn
  assign rounded_z = z + 30'sd2048;
  assign cfo = zero ? 16'd0 : 16'(rounded_z >>> 12);

  // Saturate the metric
  // The first of the 17 quotient bits is set when the quotient is 2**16 or more.
  assign metric = numerator[16] ? 16'hFFFF : numerator[15:0];

  // Booth term: 0, +-M or +-2M, inverted for a negative digit whose +1 is added apart
  function automatic logic signed [40:0] booth_term(input logic signed [40:0] operand,
                                                    input logic [2:0] digit);
    logic signed [40:0] term;
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: term = operand;
      3'b011, 3'b100: term = operand <<< 1;
      default: term = '0;
    endcase
    return booth_negative(digit) ? ~term : term;
  endfunction

  function automatic logic booth_negative(input logic [2:0] digit);
    return digit[2] && !(digit[1] && digit[0]);
  endfunction

endmodule
