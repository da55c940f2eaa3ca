// Return register for one tile's sums, placed in the strip at the tile's pins

module mbf_sum_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sum_data,
  input  logic        sum_valid,
  output logic [31:0] return_data,
  output logic        return_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_data <= '0;
      return_valid <= 1'b0;
    end else begin
      return_data <= sum_data;
      return_valid <= sum_valid;
    end
  end

endmodule
