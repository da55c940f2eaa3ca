// One SRAM bank of the coarse delay, with its write, read and output registers
// at the macro pins. A beat of this bank's parity is written at its frame's word
// and read back one advance later at the delayed word. The read port is enabled
// only in cycles where the pipeline advances, so DOUT keeps the read of the last
// move while the pipeline holds and the output registers take it at the next one.

module mbf_bank #(
  parameter int PARITY = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [25:0] beat_data,
  input  logic [3:0]  beat_number,
  input  logic [4:0]  frame_number,
  input  logic        beat_valid,
  input  logic [4:0]  read_word,
  output logic [25:0] read_data
);

  logic        write_match;
  logic        write_clk;
  logic        flag_clk;
  logic        output_clk;

  logic [25:0] write_data_q;
  logic [7:0]  write_address_q;
  logic        write_enable_q;
  logic [7:0]  read_address_q;
  logic        read_enable_q;
  logic        read_done_q;
  logic [25:0] sram_data;

  assign write_match = beat_valid & (beat_number[0] == 1'(PARITY));

  // write registers
  mbf_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (advance & write_match),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
      write_address_q <= '0;
    end else begin
      write_data_q <= beat_data;
      write_address_q <= {beat_number[3:1], frame_number};
    end
  end

  // enables and read address
  // While the pipeline holds we let the write enable stay high, since it only
  // writes the same word again. The bank being read is never the one being
  // written, because the read lags the write by one beat.
  mbf_clock_gate u_gate_flag (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_address_q <= '0;
      read_done_q <= 1'b0;
    end else begin
      write_enable_q <= write_match;
      read_enable_q <= write_enable_q;
      read_address_q <= {write_address_q[7:5], read_word};
      read_done_q <= read_enable_q;
    end
  end

  // SRAM
  mbf_sram u_sram (
    .clk                (clk),
    .write_enable       (write_enable_q),
    .write_address      (write_address_q),
    .write_data         (write_data_q),
    .read_memory_enable (advance),
    .read_enable        (read_enable_q),
    .read_address       (read_address_q),
    .read_data          (sram_data)
  );

  // output registers
  mbf_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (advance & read_done_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data;
    end
  end

endmodule
