// AXI4-Lite slave on aclk, one transfer at a time.
// A write is taken when address and data are both valid, ahead of a read
// offered on the same edge. The transfer goes to the core as a toggle beside
// registered address and data, and the answer comes back as the core's
// response toggle. Nothing is accepted while the core is in reset, and a
// transfer that meets a core reset is answered with SLVERR. Every register
// is reset synchronously, so the handoff and the outputs change only on
// aclk edges.

module mbf_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_running,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [26:0] request_data,
  output logic        request_strobe_full,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state_q;
  logic        write_ready_q;
  logic        read_ready_q;
  logic        write_valid_q;
  logic        write_error_q;
  logic        read_valid_q;
  logic        read_error_q;
  logic        response_seen_q;
  logic        answer;
  logic        answer_error;
  logic        accept;
  logic        request_clk;
  logic        read_data_clk;

  // The core's answer, or SLVERR when the core has been reset meanwhile
  assign answer = (state_q == WAIT_CORE) & (~core_running | (response_toggle != response_seen_q));
  assign answer_error = ~core_running | response_error;
  assign accept = (state_q == WRITE_ACCEPT) | (state_q == READ_ACCEPT);

  // handshake
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      write_valid_q <= 1'b0;
      write_error_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_error_q <= 1'b0;
      request_toggle <= 1'b0;
      response_seen_q <= 1'b0;
    end else begin
      response_seen_q <= response_toggle;
      case (state_q)
        IDLE: begin
          if (core_running & s_axi_awvalid & s_axi_wvalid) begin
            state_q <= WRITE_ACCEPT;
            write_ready_q <= 1'b1;
          end else if (core_running & s_axi_arvalid) begin
            state_q <= READ_ACCEPT;
            read_ready_q <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          write_ready_q <= 1'b0;
          if (core_running) begin
            state_q <= WAIT_CORE;
            request_toggle <= ~request_toggle;
          end else begin
            state_q <= IDLE;
          end
        end
        READ_ACCEPT: begin
          read_ready_q <= 1'b0;
          if (core_running) begin
            state_q <= WAIT_CORE;
            request_toggle <= ~request_toggle;
          end else begin
            state_q <= IDLE;
          end
        end
        WAIT_CORE: begin
          if (answer & request_write) begin
            state_q <= WRITE_RESPONSE;
            write_valid_q <= 1'b1;
            write_error_q <= answer_error;
          end else if (answer) begin
            state_q <= READ_RESPONSE;
            read_valid_q <= 1'b1;
            read_error_q <= answer_error;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state_q <= IDLE;
            write_valid_q <= 1'b0;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state_q <= IDLE;
            read_valid_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // request registers
  mbf_clock_gate u_gate_request (
    .clk         (aclk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_strobe_full <= 1'b0;
    end else begin
      request_write <= state_q == WRITE_ACCEPT;
      request_address <= (state_q == WRITE_ACCEPT) ? s_axi_awaddr : s_axi_araddr;
      request_data <= s_axi_wdata[26:0];
      request_strobe_full <= s_axi_wstrb == 4'b1111;
    end
  end

  // read data
  mbf_clock_gate u_gate_read_data (
    .clk         (aclk),
    .enable      ((answer & ~request_write) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= answer_error ? 32'd0 : response_data;
    end
  end

  // Either reset drops the readies and valids on its assertion edge, one
  // aclk cycle before the synchronous clear reaches their registers.
  assign s_axi_awready = write_ready_q & core_running & rst_n;
  assign s_axi_wready = write_ready_q & core_running & rst_n;
  assign s_axi_arready = read_ready_q & core_running & rst_n;
  assign s_axi_bvalid = write_valid_q & rst_n;
  assign s_axi_bresp = {write_error_q, 1'b0};
  assign s_axi_rvalid = read_valid_q & rst_n;
  assign s_axi_rresp = {read_error_q, 1'b0};

endmodule
