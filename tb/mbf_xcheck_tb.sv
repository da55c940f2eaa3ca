// Four-state reset check of mbf_top: no control output unknown once the resets have acted
`timescale 1ns/1ps

module mbf_xcheck_tb;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n;
  logic aresetn;
  wire [7:0] scan_out;
  wire [63:0] ser_data;
  wire ser_valid;
  wire ser_first;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  initial begin
    #3.75;
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #3.75;
      clk = 1'b0;
      #3.75;
    end
  end

  mbf_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .afe_data(192'd0),
    .afe_valid(1'b0),
    .afe_gate(1'b0),
    .ser_data(ser_data),
    .ser_valid(ser_valid),
    .ser_first(ser_first),
    .s_axi_awaddr(12'h000),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'h000),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0)
  );

  wire [14:0] control = {ser_valid, ser_first, s_axi_awready, s_axi_wready, s_axi_arready,
                         s_axi_bvalid, s_axi_rvalid, scan_out};
  int unknown_edges = 0;
  bit axi_checking = 1'b0;
  bit ser_checking = 1'b0;
  bit payload_checking = 1'b0;

  // Sampled in the middle of each clk cycle. The AXI readies and valids are
  // checked from the cycle that begins on the assertion edge, ser_ from the
  // next clk edge and the response payload from the next aclk edge, which
  // are the edges that clear them.
  always @(negedge clk) begin
    if ((axi_checking && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, scan_out}))
        || (ser_checking && $isunknown({ser_valid, ser_first, ser_data}))
        || (payload_checking && $isunknown({s_axi_bresp, s_axi_rresp, s_axi_rdata}))) begin
      unknown_edges++;
      if (unknown_edges <= 5)
        $display("unknown at %0t: ser_valid %b ser_first %b awready %b wready %b arready %b bvalid %b rvalid %b scan_out %b ser_data %h bresp %b rresp %b rdata %h",
                 $realtime, ser_valid, ser_first, s_axi_awready, s_axi_wready, s_axi_arready,
                 s_axi_bvalid, s_axi_rvalid, scan_out, ser_data, s_axi_bresp, s_axi_rresp, s_axi_rdata);
    end
  end

  // The resets start unknown, like every register, and then fall. The
  // synchronized resets assert on the second aclk edge that sees them low.
  initial begin
    #1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (2) @(posedge aclk);
    axi_checking = 1'b1;
    @(posedge clk);
    ser_checking = 1'b1;
    @(posedge aclk);
    payload_checking = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    aresetn = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (64) @(posedge clk);
    if (unknown_edges == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: outputs unknown in %0d clk cycles", unknown_edges);
    $finish;
  end

endmodule
