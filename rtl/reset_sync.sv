// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert and release on the clock edge, so that handshakes at the ports
  // change only at edges. The pin itself is sampled like any asynchronous
  // input rather than clearing the chain directly.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Bypass the chain in test mode, so the pin controls the reset. A mux
  // cell keeps synthesis from building the choice of gates that could
  // glitch when the select and an input change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
