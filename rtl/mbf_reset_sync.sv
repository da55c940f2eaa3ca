// Reset synchronizer: the pin is sampled on every edge, so the synchronized
// reset asserts and releases on the second edge that sees the pin change

module mbf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic synced_reset_n
);

  logic first_q;
  logic second_q;

  // Neither stage is reset by the pin. An asynchronous clear here would
  // reach every register of the domain at any point in its cycle.
  always_ff @(posedge clk) begin
    first_q <= reset_n;
    second_q <= first_q;
  end

  // The reset pin acts directly in test. The bypass is a kept mux cell, so
  // that synthesis can't merge the pin into the logic behind it, where
  // scan_mode = 0 would no longer block its paths in timing.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_q),
    .A1 (reset_n),
    .S  (scan_mode),
    .X  (synced_reset_n)
  );

endmodule
