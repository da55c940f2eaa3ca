// AFE capture, demodulation and firing control.
// The AFE pins are registered in every cycle, and a rising registered gate
// starts a firing in which every cycle with gate and valid high delivers the
// next beat, numbered within its frame and counted in frames. The demodulated
// beat leaves with its numbers, a valid bit and a start marker, beside the next
// value of the advance register, which is high for gate and valid and during
// the drain that follows a falling gate.

module mbf_capture (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [191:0]      afe_data,
  input  logic              afe_valid,
  input  logic              afe_gate,
  output logic [3:0][25:0]  beat_data,
  output logic [3:0]        beat_number,
  output logic [4:0]        frame_number,
  output logic              frame_wrapped,
  output logic              beat_valid,
  output logic              beat_start,
  output logic              advance_next,
  output logic              firing_active,
  output logic              hold
);

  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  logic [191:0] data_q;
  logic         valid_q;
  logic         gate_q;
  logic         gate_previous_q;
  logic         rise_q;

  logic         firing_q;
  logic [3:0]   beat_count_q;
  logic [4:0]   frame_count_q;
  logic         wrapped_count_q;
  logic [3:0]   drain_count_q;

  logic         in_firing;
  logic         deliver;
  logic [3:0]   beat_base;
  logic [4:0]   frame_base;
  logic         wrapped_base;
  logic         frame_end;
  logic         drain;

  // pin registers
  // The previous gate resets high, so a gate that is already high when the
  // reset ends starts no firing until it has been low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
      gate_q <= 1'b0;
      gate_previous_q <= 1'b1;
      rise_q <= 1'b0;
    end else begin
      data_q <= afe_data;
      valid_q <= afe_valid;
      gate_q <= afe_gate;
      gate_previous_q <= afe_gate;
      rise_q <= afe_gate & ~gate_previous_q;
    end
  end

  // beat and frame numbers
  assign in_firing = rise_q | firing_q;
  assign deliver = gate_q & valid_q & in_firing;
  assign beat_base = rise_q ? 4'd0 : beat_count_q;
  assign frame_base = rise_q ? 5'd0 : frame_count_q;
  assign wrapped_base = rise_q ? 1'b0 : wrapped_count_q;
  assign frame_end = deliver & (beat_base == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firing_q <= 1'b0;
      beat_count_q <= '0;
      frame_count_q <= '0;
      wrapped_count_q <= 1'b0;
    end else begin
      firing_q <= in_firing & gate_q;
      beat_count_q <= beat_base + 4'(deliver);
      frame_count_q <= frame_base + 5'(frame_end);
      wrapped_count_q <= wrapped_base | (frame_end & (frame_base == 5'd31));
    end
  end

  // drain
  // A gate that rises again ends the drain early, because the new firing's
  // beats then carry the old ones out and a hold must still hold.
  assign drain = drain_count_q != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count_q <= '0;
    end else if (gate_q & ~afe_gate) begin
      drain_count_q <= DRAIN_CYCLES;
    end else if (afe_gate & ~gate_q) begin
      drain_count_q <= '0;
    end else if (drain) begin
      drain_count_q <= drain_count_q - 4'd1;
    end
  end

  assign advance_next = (gate_q & valid_q) | drain;
  assign firing_active = gate_q | drain;
  assign hold = gate_q & ~valid_q;

  // demodulated beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_number <= '0;
      frame_number <= '0;
      frame_wrapped <= 1'b0;
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_number <= beat_base;
      frame_number <= frame_base;
      frame_wrapped <= wrapped_base;
      beat_valid <= deliver;
      beat_start <= deliver & (beat_base == 4'd0) & (frame_base == 5'd0) & ~wrapped_base;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : demodulator
    logic signed [11:0] x0;
    logic signed [11:0] x1;
    logic signed [11:0] x2;
    logic signed [11:0] x3;

    assign x0 = data_q[48 * lane +: 12];
    assign x1 = data_q[48 * lane + 12 +: 12];
    assign x2 = data_q[48 * lane + 24 +: 12];
    assign x3 = data_q[48 * lane + 36 +: 12];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_data[lane] <= '0;
      end else begin
        beat_data[lane][12:0] <= 13'(x0) - 13'(x2);
        beat_data[lane][25:13] <= 13'(x3) - 13'(x1);
      end
    end
  end

endmodule
