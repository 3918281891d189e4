// Timestamp hop register

module ts_hop (
  input  logic        clk,
  input  logic [47:0] ts_in,
  output logic [47:0] ts_out,
  output logic [47:0] ts_local
);

  logic [47:0] timestamp;

  // Register the row time without a reset
  // A core reset of this instance must not disturb the time seen by the
  // instances east of it, so this is the one core register left unreset.
  always_ff @(posedge clk) begin
    timestamp <= ts_in;
  end

  assign ts_out   = timestamp;
  assign ts_local = timestamp;

endmodule
