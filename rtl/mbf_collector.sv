// Output collector: each subarray's sums leave two beams per beat.
// The tiles' sums arrive together in the return registers, are held in the
// collector and go out as ceil(NUM_BEAMS / 2) consecutive beats on ser_data.
// Since a tile's sum carries no subarray number, a small queue takes one flag
// per complete subarray as its last beat enters the feed register, and the
// flag of subarray 0 marks the group's first beat with ser_first. A tile's
// configuration read data comes back on the same return registers, and the
// one tile that answers is taken into read_data.

module mbf_collector #(
  parameter int NUM_BEAMS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       subarray_done,
  input  logic                       subarray_first,
  input  logic [NUM_BEAMS-1:0][31:0] return_data,
  input  logic                       return_valid,
  input  logic [NUM_BEAMS-1:0]       return_read,
  output logic [26:0]                read_data,
  output logic                       read_ready,
  output logic [63:0]                ser_data,
  output logic                       ser_valid,
  output logic                       ser_first
);

  localparam int PAIRS = (NUM_BEAMS + 1) / 2;

  logic [3:0]                 first_queue_q;
  logic [1:0]                 queue_write_q;
  logic [1:0]                 queue_read_q;

  logic                       collect_clk;
  logic [NUM_BEAMS-1:0][31:0] sums_q;
  logic                       group_first_q;
  logic                       sending_q;
  logic [1:0]                 pair_q;

  logic [3:0][63:0]           pair_data;

  logic [26:0]                read_select;
  logic                       read_clk;

  // subarray queue
  // At most three subarrays are between the feed register and the return
  // registers at any time, so four entries never overflow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_queue_q <= '0;
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      if (subarray_done) begin
        first_queue_q[queue_write_q] <= subarray_first;
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (return_valid) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
    end
  end

  // collector
  mbf_clock_gate u_gate_collect (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_q <= '0;
      group_first_q <= 1'b0;
    end else begin
      sums_q <= return_data;
      group_first_q <= first_queue_q[queue_read_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      pair_q <= '0;
    end else if (return_valid) begin
      sending_q <= 1'b1;
      pair_q <= '0;
    end else if (sending_q) begin
      sending_q <= pair_q != 2'(PAIRS - 1);
      pair_q <= pair_q + 2'd1;
    end
  end

  // beam pairs, the upper half of an odd count's last pair is 0
  for (genvar pair = 0; pair < 4; pair++) begin : beam_pair
    if (2 * pair < NUM_BEAMS) begin : lower
      assign pair_data[pair][31:0] = sums_q[2 * pair];
    end else begin : lower_empty
      assign pair_data[pair][31:0] = 32'd0;
    end
    if (2 * pair + 1 < NUM_BEAMS) begin : upper
      assign pair_data[pair][63:32] = sums_q[2 * pair + 1];
    end else begin : upper_empty
      assign pair_data[pair][63:32] = 32'd0;
    end
  end

  // configuration read data
  always_comb begin
    read_select = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      read_select = read_select | ({27{return_read[b]}} & return_data[b][26:0]);
    end
  end

  mbf_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (|return_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= |return_read;
    end
  end

  // serializer stream
  // Reset synchronously, so the outputs change only on clock edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ser_data <= '0;
      ser_valid <= 1'b0;
      ser_first <= 1'b0;
    end else begin
      ser_data <= sending_q ? pair_data[pair_q] : 64'd0;
      ser_valid <= sending_q;
      ser_first <= sending_q & (pair_q == 2'd0) & group_first_q;
    end
  end

endmodule
