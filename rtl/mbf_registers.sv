// Configuration registers and the core side of the AXI handoff.
// A request from the slave is taken on the first clk edge after its toggle
// changes, which never coincides with an aclk edge, and is carried out on the
// next edge, which does. Writes to DELAY and STEER are refused there while a
// firing is active. STEER goes over the tiles' cfg bus. Its read data comes
// back through the tiles' return registers and the collector, a few cycles
// after cfg_read, and every answer toggles the response back.

module mbf_registers #(
  parameter int NUM_BEAMS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       axi_running,
  input  logic                       request_toggle,
  input  logic                       request_write,
  input  logic [11:0]                request_address,
  input  logic [26:0]                request_data,
  input  logic                       request_strobe_full,
  output logic                       response_toggle,
  output logic                       response_error,
  output logic [31:0]                response_data,
  input  logic                       firing_active,
  input  logic                       hold,
  output logic [63:0][4:0]           delays,
  output logic [NUM_BEAMS-1:0]       cfg_write,
  output logic [NUM_BEAMS-1:0]       cfg_read,
  output logic [5:0]                 cfg_addr,
  output logic [26:0]                cfg_wdata,
  input  logic [26:0]                read_data,
  input  logic                       read_ready
);

  localparam logic [31:0] IDENTIFICATION = 32'h4D42_4601;

  logic        request_seen_q;
  logic        tracking_q;
  logic        new_request;
  logic        pending_q;

  logic        request_clk;
  logic        write_q;
  logic [11:0] address_q;
  logic [26:0] data_q;
  logic        strobe_full_q;

  logic [3:0]  page;
  logic [5:0]  element;
  logic [3:0]  steer_beam;
  logic        aligned;
  logic        is_identification;
  logic        is_status;
  logic        is_beams;
  logic        is_delay;
  logic        is_steer;
  logic        write_error;
  logic        read_error;
  logic        write_done;
  logic        write_refused;
  logic        steer_read;
  logic        delay_write;
  logic        status_write;
  logic        respond;
  logic [31:0] local_data;
  logic        steer_answer;

  logic        underrun_q;
  logic        refused_q;
  logic        steer_wait_q;
  logic        cfg_clk;
  logic        response_clk;

  // request handoff
  // Every edge copies the slave's toggle. Nothing is taken in the first cycle
  // after the core reset or while the AXI reset is asserted, so a toggle left
  // by either reset never counts as a request.
  assign new_request = tracking_q & axi_running & (request_toggle != request_seen_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      tracking_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      request_seen_q <= request_toggle;
      tracking_q <= 1'b1;
      pending_q <= new_request;
    end
  end

  mbf_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (new_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      address_q <= '0;
      data_q <= '0;
      strobe_full_q <= 1'b0;
    end else begin
      write_q <= request_write;
      address_q <= request_address;
      data_q <= request_data;
      strobe_full_q <= request_strobe_full;
    end
  end

  // address decode
  assign page = address_q[11:8];
  assign element = address_q[7:2];
  assign steer_beam = page - 4'd2;
  assign aligned = address_q[1:0] == 2'd0;
  assign is_identification = (page == 4'd0) & (element == 6'd0);
  assign is_status = (page == 4'd0) & (element == 6'd1);
  assign is_beams = (page == 4'd0) & (element == 6'd2);
  assign is_delay = page == 4'd1;
  assign is_steer = (page >= 4'd2) & (32'(page) < NUM_BEAMS + 2);

  assign write_error = ~aligned | ~strobe_full_q | ~(is_status | is_delay | is_steer) | ((is_delay | is_steer) & firing_active);
  assign read_error = ~aligned | ~(is_identification | is_status | is_beams | is_delay | is_steer);

  // carried out on the aclk-aligned edge
  assign write_done = pending_q & write_q & ~write_error;
  assign write_refused = pending_q & write_q & write_error;
  assign steer_read = pending_q & ~write_q & ~read_error & is_steer;
  assign delay_write = write_done & is_delay;
  assign status_write = write_done & is_status;

  // sticky flags
  // A flag set in the cycle of its clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      underrun_q <= hold | (underrun_q & ~(status_write & data_q[1]));
      refused_q <= write_refused | (refused_q & ~(status_write & data_q[2]));
    end
  end

  // coarse delays
  for (genvar e = 0; e < 64; e++) begin : delay_register
    logic       delay_clk;
    logic [4:0] delay_q;

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_write & (element == 6'(e))),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_q <= '0;
      end else begin
        delay_q <= data_q[4:0];
      end
    end

    assign delays[e] = delay_q;
  end

  // tile configuration bus
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : beam_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_write[b] <= 1'b0;
        cfg_read[b] <= 1'b0;
      end else begin
        cfg_write[b] <= write_done & is_steer & (steer_beam == 4'(b));
        cfg_read[b] <= steer_read & (steer_beam == 4'(b));
      end
    end
  end

  mbf_clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      ((write_done & is_steer) | steer_read),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_addr <= element;
      cfg_wdata <= data_q;
    end
  end

  // STEER read data is answered when the collector has it. An AXI reset
  // meanwhile drops the answer, which the slave no longer waits for.
  assign steer_answer = steer_wait_q & read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_wait_q <= 1'b0;
    end else begin
      steer_wait_q <= steer_read | (steer_wait_q & ~read_ready & axi_running);
    end
  end

  // response
  always_comb begin
    local_data = '0;
    if (read_error) begin
      local_data = '0;
    end else if (is_identification) begin
      local_data = IDENTIFICATION;
    end else if (is_status) begin
      local_data = {29'd0, refused_q, underrun_q, firing_active};
    end else if (is_beams) begin
      local_data = 32'(NUM_BEAMS);
    end else if (is_delay) begin
      local_data = {27'd0, delays[element]};
    end
  end

  assign respond = (pending_q & ~steer_read) | steer_answer;

  // The response registers are reset synchronously, so the slave never
  // sees them change between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
      response_error <= 1'b0;
    end else if (respond) begin
      response_toggle <= ~response_toggle;
      response_error <= ~steer_answer & (write_q ? write_error : read_error);
    end
  end

  mbf_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (respond | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (steer_answer) begin
      response_data <= {5'd0, read_data};
    end else begin
      response_data <= local_data;
    end
  end

endmodule
