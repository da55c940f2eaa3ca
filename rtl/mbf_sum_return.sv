// Return register for one tile's sums and read data, placed in the strip at the tile's pins

module mbf_sum_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sum_data,
  input  logic        sum_valid,
  input  logic        read_valid,
  output logic [31:0] return_data,
  output logic        return_valid,
  output logic        return_read
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_data <= '0;
      return_valid <= 1'b0;
      return_read <= 1'b0;
    end else begin
      return_data <= sum_data;
      return_valid <= sum_valid;
      return_read <= read_valid;
    end
  end

endmodule
