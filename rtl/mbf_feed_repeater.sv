// Feed repeater register in a strip, driving the feed inputs of its row of tiles

module mbf_feed_repeater (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [103:0] data_in,
  input  logic [3:0]   beat_in,
  input  logic         valid_in,
  input  logic         start_in,
  output logic [103:0] data_out,
  output logic [3:0]   beat_out,
  output logic         valid_out,
  output logic         start_out
);

  logic repeater_clk;

  mbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (repeater_clk)
  );

  always_ff @(posedge repeater_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= '0;
      beat_out <= '0;
      valid_out <= 1'b0;
      start_out <= 1'b0;
    end else begin
      data_out <= data_in;
      beat_out <= beat_in;
      valid_out <= valid_in;
      start_out <= start_in;
    end
  end

endmodule
