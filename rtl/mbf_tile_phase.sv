// One lane of the beam tile's phase state, holding the initial phase, rate and
// phase accumulator of 16 elements. A 16:1 multiplexer picks the entry of the
// beat in the input register, and takes the initial phase in a firing's first
// frame. The phase used is registered with its rate, and their sum goes back
// into the element's accumulator entry when a delivered beat leaves that stage.

module mbf_tile_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        feed_advance,
  input  logic [15:0] config_write,
  input  logic [26:0] config_data,
  input  logic [3:0]  config_select,
  output logic [26:0] config_read_data,
  input  logic [3:0]  beat,
  input  logic        valid,
  input  logic        use_initial,
  output logic [7:0]  table_index
);

  logic [15:0] initial_phase [16];
  logic [10:0] rate [16];
  logic [15:0] accumulator [16];

  logic [15:0] phase_used;
  logic [15:0] phase_stage;
  logic [10:0] rate_stage;
  logic [3:0]  beat_stage;
  logic        valid_stage;
  logic [15:0] next_phase;
  logic        stage_clk;

  // configuration entries
  for (genvar k = 0; k < 16; k++) begin : g_config
    logic        config_clk;
    logic [10:0] entry_rate;
    logic [15:0] entry_phase;

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (config_write[k]),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_rate <= '0;
        entry_phase <= '0;
      end else begin
        entry_rate <= config_data[26:16];
        entry_phase <= config_data[15:0];
      end
    end

    assign rate[k] = entry_rate;
    assign initial_phase[k] = entry_phase;
  end

  // configuration read
  assign config_read_data = {rate[config_select], initial_phase[config_select]};

  // phase select
  always_comb begin
    if (use_initial) begin
      phase_used = initial_phase[beat];
    end else begin
      phase_used = accumulator[beat];
    end
  end

  mbf_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (feed_advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_stage <= '0;
      rate_stage <= '0;
      beat_stage <= '0;
      valid_stage <= 1'b0;
    end else begin
      phase_stage <= phase_used;
      rate_stage <= rate[beat];
      beat_stage <= beat;
      valid_stage <= valid;
    end
  end

  assign table_index = phase_stage[15:8];

  // accumulator update
  assign next_phase = phase_stage + {{5{rate_stage[10]}}, rate_stage};

  for (genvar k = 0; k < 16; k++) begin : g_accumulator
    logic        write_hit;
    logic        accumulator_clk;
    logic [15:0] entry_phase;

    assign write_hit = valid_stage & (beat_stage == 4'(k));

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (feed_advance & write_hit),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_phase <= '0;
      end else begin
        entry_phase <= next_phase;
      end
    end

    assign accumulator[k] = entry_phase;
  end

endmodule
