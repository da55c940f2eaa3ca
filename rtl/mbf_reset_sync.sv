// Reset synchronizer: asserted at once, released on the second clock edge

module mbf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic synced_reset_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // The reset pin acts directly in test
  assign synced_reset_n = scan_mode ? reset_n : second_q;

endmodule
