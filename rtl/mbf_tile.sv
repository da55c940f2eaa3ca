// Beam tile: one receive line's phase rotation and subarray sums. Each beat
// of the feed carries four elements, which four lanes rotate by their own
// phases before the lanes are added and four beats make one subarray's sum.
// Every stage up to the accumulators holds while feed_advance is low, and the
// rounded sum leaves as a one-cycle pulse. Configuration read data goes back
// on the same output register, flagged by cfg_rvalid.

module mbf_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [103:0] feed_data,
  input  logic [3:0]   feed_beat,
  input  logic         feed_valid,
  input  logic         feed_start,
  input  logic         feed_advance,
  input  logic         cfg_write,
  input  logic         cfg_read,
  input  logic [5:0]   cfg_addr,
  input  logic [26:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  sum_data,
  output logic         sum_valid
);

  logic               input_clk;
  logic [103:0]       sample_input;
  logic [3:0]         beat_input;
  logic [3:0]         beat_lane [4];
  logic               valid_input;
  logic               start_input;

  logic               config_write_pin;
  logic               config_read_pin;
  logic [5:0]         config_address_pin;
  logic [26:0]        config_data_pin;
  logic [26:0]        lane_read_data [4];
  logic               read_clk;
  logic [26:0]        read_data;
  logic               read_pending;

  logic               frame_clk;
  logic               first_frame;
  logic               use_initial;

  logic [7:0]         table_index [4];
  logic signed [20:0] real_part [4];
  logic signed [20:0] imaginary_part [4];

  logic               pipe_clk;
  logic [2:0]         stage_beat [10:13];
  logic               stage_valid [10:13];
  logic               subarray_start;
  logic               subarray_odd;
  logic               accumulate_even;
  logic               accumulate_odd;
  logic               subarray_end;
  logic signed [22:0] lanes_real;
  logic signed [22:0] lanes_imaginary;

  logic signed [25:0] partial_real;
  logic signed [25:0] partial_imaginary;
  logic signed [25:0] total_real;
  logic signed [25:0] total_imaginary;
  logic               even_clk;
  logic               odd_clk;
  logic signed [25:0] even_real;
  logic signed [25:0] even_imaginary;
  logic signed [25:0] odd_real;
  logic signed [25:0] odd_imaginary;
  logic               done;
  logic               done_odd;

  logic signed [25:0] complete_real;
  logic signed [25:0] complete_imaginary;
  logic               output_clk;

  // Shift right by 8, round half to even, saturate to 16 bits
  function automatic logic [15:0] round_saturate(input logic signed [25:0] total);
    logic signed [17:0] quotient;
    logic               round_up;
    logic signed [18:0] rounded;
    quotient = total[25:8];
    round_up = total[7] & ((|total[6:0]) | quotient[0]);
    rounded = {quotient[17], quotient} + {18'd0, round_up};
    if (rounded > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Scan is stitched in layout
  assign scan_out = 8'd0;

  // feed input registers
  mbf_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (feed_advance),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_input <= '0;
      beat_input <= '0;
      valid_input <= 1'b0;
      start_input <= 1'b0;
    end else begin
      sample_input <= feed_data;
      beat_input <= feed_beat;
      valid_input <= feed_valid;
      start_input <= feed_start;
    end
  end

  // Each lane gets its own copy of the beat, because every copy drives a
  // 43-bit wide 16:1 multiplexer. Synthesis must keep them apart.
  for (genvar c = 0; c < 4; c++) begin : g_beat
    always_ff @(posedge input_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_lane[c] <= '0;
      end else begin
        beat_lane[c] <= feed_beat;
      end
    end
  end

  // configuration pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write_pin <= 1'b0;
      config_read_pin <= 1'b0;
      config_address_pin <= '0;
      config_data_pin <= '0;
    end else begin
      config_write_pin <= cfg_write;
      config_read_pin <= cfg_read;
      config_address_pin <= cfg_addr;
      config_data_pin <= cfg_wdata;
    end
  end

  // The first-frame flag changes on delivered beats only, because a drain can
  // put bubbles with any beat number into a new firing's first frame.
  mbf_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (feed_advance & valid_input),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_frame <= 1'b0;
    end else begin
      first_frame <= start_input | (first_frame & (beat_input != 4'd15));
    end
  end

  assign use_initial = start_input | first_frame;

  // lanes
  for (genvar c = 0; c < 4; c++) begin : g_lane
    logic [15:0] config_write_lane;

    for (genvar k = 0; k < 16; k++) begin : g_decode
      assign config_write_lane[k] = config_write_pin & (config_address_pin == 6'(4 * k + c));
    end

    mbf_tile_phase u_phase (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .feed_advance     (feed_advance),
      .config_write     (config_write_lane),
      .config_data      (config_data_pin),
      .config_select    (config_address_pin[5:2]),
      .config_read_data (lane_read_data[c]),
      .beat             (beat_lane[c]),
      .valid            (valid_input),
      .use_initial      (use_initial),
      .table_index      (table_index[c])
    );

    mbf_tile_rotator u_rotator (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .feed_advance   (feed_advance),
      .sample         (sample_input[26 * c +: 26]),
      .table_index    (table_index[c]),
      .real_part      (real_part[c]),
      .imaginary_part (imaginary_part[c])
    );
  end

  // configuration read
  mbf_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (config_read_pin),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= lane_read_data[config_address_pin[1:0]];
    end
  end

  // Read data leaves on sum_data in a cycle without a sum. Two sums are
  // never on consecutive cycles, so a read waits at most one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= config_read_pin | (read_pending & done);
    end
  end

  // beat position and valid beside the lanes
  mbf_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (feed_advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 10; s <= 13; s++) begin
        stage_beat[s] <= '0;
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_beat[10] <= beat_input[2:0];
      stage_valid[10] <= valid_input;
      for (int s = 11; s <= 13; s++) begin
        stage_beat[s] <= stage_beat[s - 1];
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  // Accumulator controls are decoded a stage early to keep the adders short
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      subarray_start <= 1'b0;
      subarray_odd <= 1'b0;
      accumulate_even <= 1'b0;
      accumulate_odd <= 1'b0;
      subarray_end <= 1'b0;
    end else begin
      subarray_start <= stage_beat[13][1:0] == 2'd0;
      subarray_odd <= stage_beat[13][2];
      accumulate_even <= stage_valid[13] & ~stage_beat[13][2];
      accumulate_odd <= stage_valid[13] & stage_beat[13][2];
      subarray_end <= stage_valid[13] & (stage_beat[13][1:0] == 2'd3);
    end
  end

  // sum of the four lanes
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_real <= '0;
      lanes_imaginary <= '0;
    end else begin
      lanes_real <= 23'(real_part[0]) + 23'(real_part[1]) + 23'(real_part[2]) + 23'(real_part[3]);
      lanes_imaginary <= 23'(imaginary_part[0]) + 23'(imaginary_part[1]) + 23'(imaginary_part[2]) + 23'(imaginary_part[3]);
    end
  end

  // subarray accumulators
  assign partial_real = subarray_odd ? odd_real : even_real;
  assign partial_imaginary = subarray_odd ? odd_imaginary : even_imaginary;
  assign total_real = subarray_start ? 26'(lanes_real) : partial_real + 26'(lanes_real);
  assign total_imaginary = subarray_start ? 26'(lanes_imaginary) : partial_imaginary + 26'(lanes_imaginary);

  mbf_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (feed_advance & accumulate_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  mbf_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (feed_advance & accumulate_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_real <= '0;
      even_imaginary <= '0;
    end else begin
      even_real <= total_real;
      even_imaginary <= total_imaginary;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_real <= '0;
      odd_imaginary <= '0;
    end else begin
      odd_real <= total_real;
      odd_imaginary <= total_imaginary;
    end
  end

  // The done flag runs on the free clock, so a sum held by feed_advance
  // still leaves as a single pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_odd <= 1'b0;
    end else begin
      done <= feed_advance & subarray_end;
      done_odd <= subarray_odd;
    end
  end

  // rounded output
  assign complete_real = done_odd ? odd_real : even_real;
  assign complete_imaginary = done_odd ? odd_imaginary : even_imaginary;

  mbf_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (done | read_pending),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_data <= '0;
    end else begin
      sum_data <= done ? {round_saturate(complete_imaginary), round_saturate(complete_real)} : {5'd0, read_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      sum_valid <= done;
      cfg_rvalid <= read_pending & ~done;
    end
  end

endmodule
