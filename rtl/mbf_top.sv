// Hongze-MBF top level, which holds the AFE capture, the SRAM coarse delay,
// the feeder, the beam tiles, the output collector and the AXI4-Lite slave.
// Every stage from the SRAM write registers to the tiles' accumulators moves
// on one advance register, copied once for each tile, each bank, the feeder and
// each strip so that every copy sits at its own loads. The feed reaches the
// tiles through one repeater register per strip, and the sums come back through
// a return register per tile to the collector on the east side.

module mbf_top #(
  parameter int NUM_BEAMS = 5
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [191:0] afe_data,
  input  logic         afe_valid,
  input  logic         afe_gate,
  output logic [63:0]  ser_data,
  output logic         ser_valid,
  output logic         ser_first,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // Tiles 0 to NORTH_BEAMS-1 form the north row, the others the south row
  localparam int NORTH_BEAMS = (NUM_BEAMS + 1) / 2;

  logic                       rst_core_n;
  logic                       rst_axi_n;
  logic                       axi_running;
  logic                       core_running;

  logic [3:0][25:0]           beat_data;
  logic [3:0]                 beat_number;
  logic [4:0]                 frame_number;
  logic                       frame_wrapped;
  logic                       beat_valid;
  logic                       beat_start;
  logic                       advance_next;
  logic                       firing_active;
  logic                       hold;

  logic                       advance_feed;
  logic                       advance_north;
  logic                       advance_south;

  logic [63:0][4:0]           delays;
  logic [3:0][4:0]            read_words;
  logic [7:0][25:0]           bank_data;

  logic [103:0]               feed_data;
  logic [3:0]                 feed_beat;
  logic                       feed_valid;
  logic                       feed_start;
  logic                       subarray_done;
  logic                       subarray_first;

  logic [103:0]               north_data;
  logic [3:0]                 north_beat;
  logic                       north_valid;
  logic                       north_start;
  logic [103:0]               south_data;
  logic [3:0]                 south_beat;
  logic                       south_valid;
  logic                       south_start;

  logic                       request_toggle;
  logic                       request_write;
  logic [11:0]                request_address;
  logic [26:0]                request_data;
  logic                       request_strobe_full;
  logic                       response_toggle;
  logic                       response_error;
  logic [31:0]                response_data;

  logic [NUM_BEAMS-1:0]       cfg_write;
  logic [NUM_BEAMS-1:0]       cfg_read;
  logic [5:0]                 cfg_addr;
  logic [26:0]                cfg_wdata;

  logic [NUM_BEAMS-1:0][31:0] return_data;
  logic [NUM_BEAMS-1:0]       return_valid;
  logic [NUM_BEAMS-1:0]       return_read;
  logic [26:0]                read_data;
  logic                       read_ready;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // reset synchronizers
  // Both run on aclk, whose edges are clk edges too, so each reset changes
  // on an edge that both domains share. Each side reads the other side's
  // synchronized reset directly and ignores its handoff while it is low.
  mbf_reset_sync u_reset_core (
    .clk            (aclk),
    .reset_n        (rst_n),
    .scan_mode      (scan_mode),
    .synced_reset_n (rst_core_n)
  );

  mbf_reset_sync u_reset_axi (
    .clk            (aclk),
    .reset_n        (aresetn),
    .scan_mode      (scan_mode),
    .synced_reset_n (rst_axi_n)
  );

  assign axi_running = rst_axi_n;
  assign core_running = rst_core_n;

  // capture, demodulation and firing control
  mbf_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .afe_data      (afe_data),
    .afe_valid     (afe_valid),
    .afe_gate      (afe_gate),
    .beat_data     (beat_data),
    .beat_number   (beat_number),
    .frame_number  (frame_number),
    .frame_wrapped (frame_wrapped),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .advance_next  (advance_next),
    .firing_active (firing_active),
    .hold          (hold)
  );

  // advance copies of the center and the strips
  mbf_advance_copy u_advance_feed (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .advance_next (advance_next),
    .advance      (advance_feed)
  );

  mbf_advance_copy u_advance_north (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .advance_next (advance_next),
    .advance      (advance_north)
  );

  mbf_advance_copy u_advance_south (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .advance_next (advance_next),
    .advance      (advance_south)
  );

  // SRAM banks
  // Lane c of a beat goes to bank 2c + k%2.
  for (genvar b = 0; b < 8; b++) begin : bank
    logic advance_bank;

    mbf_advance_copy u_advance_bank (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .advance_next (advance_next),
      .advance      (advance_bank)
    );

    mbf_bank #(
      .PARITY (b % 2)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .scan_en      (scan_en),
      .advance      (advance_bank),
      .beat_data    (beat_data[b / 2]),
      .beat_number  (beat_number),
      .frame_number (frame_number),
      .beat_valid   (beat_valid),
      .read_word    (read_words[b / 2]),
      .read_data    (bank_data[b])
    );
  end

  // feeder
  mbf_feeder u_feeder (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .advance        (advance_feed),
    .beat_number    (beat_number),
    .frame_number   (frame_number),
    .frame_wrapped  (frame_wrapped),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .delays         (delays),
    .bank_data      (bank_data),
    .read_words     (read_words),
    .feed_data      (feed_data),
    .feed_beat      (feed_beat),
    .feed_valid     (feed_valid),
    .feed_start     (feed_start),
    .subarray_done  (subarray_done),
    .subarray_first (subarray_first)
  );

  // strip repeaters
  mbf_feed_repeater u_repeater_north (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .advance   (advance_north),
    .data_in   (feed_data),
    .beat_in   (feed_beat),
    .valid_in  (feed_valid),
    .start_in  (feed_start),
    .data_out  (north_data),
    .beat_out  (north_beat),
    .valid_out (north_valid),
    .start_out (north_start)
  );

  mbf_feed_repeater u_repeater_south (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .advance   (advance_south),
    .data_in   (feed_data),
    .beat_in   (feed_beat),
    .valid_in  (feed_valid),
    .start_in  (feed_start),
    .data_out  (south_data),
    .beat_out  (south_beat),
    .valid_out (south_valid),
    .start_out (south_start)
  );

  // port check state
  // The checks below start with the first core reset, since the registers
  // hold any value before it. The flag is for simulation, and synthesis
  // drops it with the checks.
  logic checking;
  logic firing_active_previous;

  initial begin
    checking = 1'b0;
  end

  always @(negedge rst_core_n) begin
    checking <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      firing_active_previous <= 1'b0;
    end else begin
      firing_active_previous <= firing_active;
    end
  end

  // beam tiles
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : beam
    logic        feed_advance;
    logic [31:0] sum_data;
    logic        sum_valid;
    logic        read_valid;

    mbf_advance_copy u_advance_tile (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .advance_next (advance_next),
      .advance      (feed_advance)
    );

    mbf_tile u_tile (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .scan_en      (scan_en),
      .scan_in      (8'd0),
      .scan_out     (),
      .feed_data    ((b < NORTH_BEAMS) ? north_data : south_data),
      .feed_beat    ((b < NORTH_BEAMS) ? north_beat : south_beat),
      .feed_valid   ((b < NORTH_BEAMS) ? north_valid : south_valid),
      .feed_start   ((b < NORTH_BEAMS) ? north_start : south_start),
      .feed_advance (feed_advance),
      .cfg_write    (cfg_write[b]),
      .cfg_read     (cfg_read[b]),
      .cfg_addr     (cfg_addr),
      .cfg_wdata    (cfg_wdata),
      .cfg_rvalid   (read_valid),
      .sum_data     (sum_data),
      .sum_valid    (sum_valid)
    );

    mbf_sum_return u_return (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .sum_data     (sum_data),
      .sum_valid    (sum_valid),
      .read_valid   (read_valid),
      .return_data  (return_data[b]),
      .return_valid (return_valid[b]),
      .return_read  (return_read[b])
    );

    // configuration port checks
    // The tile's specification holds the top to these rules on its
    // configuration ports, and leaves the tile's behaviour outside them open.
    // They are checked in simulation only and never reach the netlist.
    logic write_previous;
    logic read_previous;
    logic read_waiting;

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        write_previous <= 1'b0;
        read_previous <= 1'b0;
        read_waiting <= 1'b0;
      end else begin
        write_previous <= cfg_write[b];
        read_previous <= cfg_read[b];
        read_waiting <= cfg_read[b] | (read_waiting & ~read_valid);
      end
    end

    always_ff @(posedge clk) begin
      if (checking & rst_core_n & ~scan_en) begin
        assert (!(cfg_write[b] & cfg_read[b]))
          else $error("tile %0d: cfg_write and cfg_read high together", b);
        assert (!(cfg_write[b] & write_previous))
          else $error("tile %0d: cfg_write high for two cycles", b);
        assert (!(cfg_read[b] & read_previous))
          else $error("tile %0d: cfg_read high for two cycles", b);
        assert (!(cfg_read[b] & read_waiting))
          else $error("tile %0d: cfg_read before the previous read's cfg_rvalid", b);
        assert (!(cfg_write[b] & firing_active & firing_active_previous))
          else $error("tile %0d: cfg_write after the first cycle of an active firing", b);
        assert (!((cfg_write[b] | cfg_read[b]) & (cfg_addr != u_registers.address_q[7:2])))
          else $error("tile %0d: cfg_addr %0d is not the access's element %0d", b, cfg_addr, u_registers.address_q[7:2]);
        assert (!(cfg_write[b] & (cfg_wdata != u_registers.data_q)))
          else $error("tile %0d: cfg_wdata %h is not the access's data %h", b, cfg_wdata, u_registers.data_q);
      end
    end
  end

  // output collector
  // Tile 0's valid stands for all tiles, which run in lockstep.
  mbf_collector #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_collector (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .subarray_done  (subarray_done),
    .subarray_first (subarray_first),
    .return_data    (return_data),
    .return_valid   (return_valid[0]),
    .return_read    (return_read),
    .read_data      (read_data),
    .read_ready     (read_ready),
    .ser_data       (ser_data),
    .ser_valid      (ser_valid),
    .ser_first      (ser_first)
  );

  // configuration registers, core side
  mbf_registers #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_registers (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .axi_running         (axi_running),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .response_toggle     (response_toggle),
    .response_error      (response_error),
    .response_data       (response_data),
    .firing_active       (firing_active),
    .hold                (hold),
    .delays              (delays),
    .cfg_write           (cfg_write),
    .cfg_read            (cfg_read),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .read_data           (read_data),
    .read_ready          (read_ready)
  );

  // AXI4-Lite slave
  mbf_axi_slave u_axi_slave (
    .aclk                (aclk),
    .rst_n               (rst_axi_n),
    .scan_en             (scan_en),
    .core_running        (core_running),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .response_toggle     (response_toggle),
    .response_error      (response_error),
    .response_data       (response_data)
  );

endmodule
