// Feeder: the beat's numbers beside the banks, and the feed register.
// The beat number, frame, valid bit and start marker follow the data through
// the write, read, access and output stages of the banks. At the write stage
// each lane looks up its element's delay to form the delayed read word and the
// zero-fill flag for samples from before the firing. At the output stage each
// lane takes the bank of the beat's parity, or zero, into the feed register.

module mbf_feeder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [3:0]       beat_number,
  input  logic [4:0]       frame_number,
  input  logic             frame_wrapped,
  input  logic             beat_valid,
  input  logic             beat_start,
  input  logic [63:0][4:0] delays,
  input  logic [7:0][25:0] bank_data,
  output logic [3:0][4:0]  read_words,
  output logic [103:0]     feed_data,
  output logic [3:0]       feed_beat,
  output logic             feed_valid,
  output logic             feed_start,
  output logic             subarray_done,
  output logic             subarray_first
);

  logic       stage_clk;

  logic [3:0] write_beat_q;
  logic [4:0] write_frame_q;
  logic       write_wrapped_q;
  logic       write_valid_q;
  logic       write_start_q;

  logic [3:0] read_beat_q;
  logic       read_valid_q;
  logic       read_start_q;
  logic [3:0] read_zero_q;

  logic [3:0] access_beat_q;
  logic       access_valid_q;
  logic       access_start_q;
  logic [3:0] access_zero_q;

  logic [3:0] output_beat_q;
  logic       output_valid_q;
  logic       output_start_q;
  logic [3:0] output_zero_q;

  logic [3:0]       zero_fill;
  logic [3:0][25:0] lane_data;

  mbf_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // delayed read word per lane
  for (genvar lane = 0; lane < 4; lane++) begin : delay_lookup
    logic [4:0] delay;

    assign delay = delays[{write_beat_q, 2'(lane)}];
    assign read_words[lane] = write_frame_q - delay;
    assign zero_fill[lane] = ~write_wrapped_q & (write_frame_q < delay);
  end

  // bank select and zero fill
  for (genvar lane = 0; lane < 4; lane++) begin : bank_select
    assign lane_data[lane] = output_zero_q[lane] ? 26'd0 : bank_data[2 * lane + 32'(output_beat_q[0])];
  end

  // stages beside the banks and the feed register
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat_q <= '0;
      write_frame_q <= '0;
      write_wrapped_q <= 1'b0;
      write_valid_q <= 1'b0;
      write_start_q <= 1'b0;
      read_beat_q <= '0;
      read_valid_q <= 1'b0;
      read_start_q <= 1'b0;
      read_zero_q <= '0;
      access_beat_q <= '0;
      access_valid_q <= 1'b0;
      access_start_q <= 1'b0;
      access_zero_q <= '0;
      output_beat_q <= '0;
      output_valid_q <= 1'b0;
      output_start_q <= 1'b0;
      output_zero_q <= '0;
      feed_data <= '0;
      feed_beat <= '0;
      feed_valid <= 1'b0;
      feed_start <= 1'b0;
    end else begin
      write_beat_q <= beat_number;
      write_frame_q <= frame_number;
      write_wrapped_q <= frame_wrapped;
      write_valid_q <= beat_valid;
      write_start_q <= beat_start;
      read_beat_q <= write_beat_q;
      read_valid_q <= write_valid_q;
      read_start_q <= write_start_q;
      read_zero_q <= zero_fill;
      access_beat_q <= read_beat_q;
      access_valid_q <= read_valid_q;
      access_start_q <= read_start_q;
      access_zero_q <= read_zero_q;
      output_beat_q <= access_beat_q;
      output_valid_q <= access_valid_q;
      output_start_q <= access_start_q;
      output_zero_q <= access_zero_q;
      feed_data <= lane_data;
      feed_beat <= output_beat_q;
      feed_valid <= output_valid_q;
      feed_start <= output_start_q;
    end
  end

  // The last beat of a subarray enters the feed register at this edge
  assign subarray_done = advance & output_valid_q & (output_beat_q[1:0] == 2'd3);
  assign subarray_first = output_beat_q[3:2] == 2'd0;

endmodule
