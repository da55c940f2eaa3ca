// One lane's complex rotator. The phase index from the phase select addresses
// the cosine table twice, a quarter turn apart for the sine, and the sample is
// multiplied by (cos + j sin) over three stages: tables, four products, then
// the real and imaginary sums.

module mbf_tile_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               feed_advance,
  input  logic [25:0]        sample,
  input  logic [7:0]         table_index,
  output logic signed [20:0] real_part,
  output logic signed [20:0] imaginary_part
);

  logic [25:0]        sample_select;
  logic [25:0]        sample_table;
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic signed [7:0]  cosine_table;
  logic signed [7:0]  sine_table;
  logic signed [12:0] in_phase;
  logic signed [12:0] quadrature;
  logic signed [19:0] product_ic;
  logic signed [19:0] product_qs;
  logic signed [19:0] product_is;
  logic signed [19:0] product_qc;
  logic               stage_clk;

  mbf_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (feed_advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // sample beside the phase select
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_select <= '0;
    end else begin
      sample_select <= sample;
    end
  end

  // cosine and sine tables
  mbf_tile_cosine u_cosine (
    .index (table_index),
    .value (cosine)
  );

  mbf_tile_cosine u_sine (
    .index (table_index - 8'd64),
    .value (sine)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_table <= '0;
      cosine_table <= '0;
      sine_table <= '0;
    end else begin
      sample_table <= sample_select;
      cosine_table <= cosine;
      sine_table <= sine;
    end
  end

  // products
  assign in_phase = sample_table[12:0];
  assign quadrature = sample_table[25:13];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_is <= '0;
      product_qc <= '0;
    end else begin
      product_ic <= in_phase * cosine_table;
      product_qs <= quadrature * sine_table;
      product_is <= in_phase * sine_table;
      product_qc <= quadrature * cosine_table;
    end
  end

  // real and imaginary parts
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_part <= '0;
      imaginary_part <= '0;
    end else begin
      real_part <= product_ic - product_qs;
      imaginary_part <= product_is + product_qc;
    end
  end

endmodule
