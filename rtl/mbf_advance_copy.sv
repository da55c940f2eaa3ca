// One copy of the advance register, placed beside the logic it enables

module mbf_advance_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic advance_next,
  output logic advance
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

endmodule
