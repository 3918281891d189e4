// Record angle and metric

module lane_angle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [19:0] cr_i,
  input  logic signed [19:0] cr_q,
  input  logic [39:0]        square_sum,
  input  logic [36:0]        power_square,
  output logic               busy,
  output logic               done,
  output logic [15:0]        cfo,
  output logic [15:0]        metric
);

  // Arctangent of 2**-i in 2**-20 of a turn
  localparam logic [17:0] ANGLE [16] = '{
    18'd131072, 18'd77376, 18'd40884, 18'd20753,
    18'd10417,  18'd5213,  18'd2607,  18'd1304,
    18'd652,    18'd326,   18'd163,   18'd81,
    18'd41,     18'd20,    18'd10,    18'd5
  };

  localparam logic signed [20:0] HALF_TURN = 21'sd524288;

  logic signed [22:0] x;
  logic signed [22:0] y;
  logic signed [20:0] z;
  logic signed [22:0] x_shifted;
  logic signed [22:0] y_shifted;
  logic signed [20:0] step_angle;
  logic signed [22:0] start_x;
  logic signed [22:0] start_y;
  logic [47:0]        numerator;
  logic [47:0]        remainder;
  logic [51:0]        divisor;
  logic [15:0]        quotient;
  logic               overflow;
  logic [3:0]         step;
  logic signed [20:0] rounded_z;

  assign start_x = 23'(cr_i);
  assign start_y = 23'(cr_q);
  assign numerator = {square_sum, 8'd0};

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign step_angle = 21'(ANGLE[step]);

  // Rotate toward the x axis and divide, one step a clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      overflow <= 1'b0;
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 4'd15;
      if (start) begin
        if (cr_i < 0) begin
          x <= -start_x;
          y <= -start_y;
          z <= HALF_TURN;
        end else begin
          x <= start_x;
          y <= start_y;
          z <= '0;
        end
        remainder <= numerator;
        divisor <= {power_square, 15'd0};
        overflow <= {5'd0, numerator} >= {power_square, 16'd0};
        quotient <= '0;
        step <= '0;
        busy <= 1'b1;
      end else if (busy) begin
        if (y >= 0) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + step_angle;
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - step_angle;
        end
        if ({4'd0, remainder} >= divisor) begin
          remainder <= 48'({4'd0, remainder} - divisor);
          quotient <= {quotient[14:0], 1'b1};
        end else begin
          quotient <= {quotient[14:0], 1'b0};
        end
        divisor <= divisor >> 1;
        step <= step + 4'd1;
        if (step == 4'd15) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Round the angle to 2**-16 of a turn
  assign rounded_z = z + 21'sd8;
  assign cfo = 16'(rounded_z >>> 4);
  assign metric = overflow ? 16'hFFFF : quotient;

endmodule
