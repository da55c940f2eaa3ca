// Self-checking top-level testbench of mbf_top
`timescale 1ns/1ps

module mbf_tb;

  localparam int CASE_WORDS = 16384;
  localparam int MAX_BEAMS = 8;
  localparam int HISTORY = 4096;
  localparam int LOOKBACK = 13;
  localparam int LATENCY = 19;
  localparam int MOVES_TO_ACCUMULATOR = 12;
  localparam int SUM_LEAVES_TILE = 16;
  localparam logic [31:0] MAGIC = 32'h4D424643;
  localparam logic [31:0] ID_VALUE = 32'h4D424601;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Resets that the AXI tasks apply around their own transfer
  localparam int NO_RESET = 0;
  localparam int CORE_ON_DECISION = 1;
  localparam int AXI_ON_DECISION = 2;
  localparam int AXI_ON_RESPONSE = 3;
  localparam int AXI_ON_ACCEPT = 4;
  localparam int CORE_ON_ACCEPT = 5;
  localparam int AXI_BEFORE_READY = 6;
  localparam int CORE_BEFORE_READY = 7;
  localparam int AXI_ACROSS_RELEASE = 8;
  localparam int HELD_THROUGH_AXI_RESET = 9;

  // Clocks and resets

  real period_ns = 7.5;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  realtime clk_rise_time = -1.0;
  realtime aclk_rise_time = -1.0;
  bit aclk_edge_now = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 7.5;
    end
    forever begin
      #(period_ns / 2.0);
      clk_rise_time = $realtime;
      aclk_edge_now = !aclk;
      if (aclk_edge_now) aclk_rise_time = $realtime;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Ports

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic [191:0] afe_data = '0;
  logic afe_valid = 1'b0;
  logic afe_gate = 1'b0;
  wire [63:0] ser_data;
  wire ser_valid;
  wire ser_first;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b0;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  mbf_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .afe_data(afe_data),
    .afe_valid(afe_valid),
    .afe_gate(afe_gate),
    .ser_data(ser_data),
    .ser_valid(ser_valid),
    .ser_first(ser_first),
    .s_axi_awaddr(axi_awaddr),
    .s_axi_awvalid(axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(axi_wdata),
    .s_axi_wstrb(axi_wstrb),
    .s_axi_wvalid(axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(axi_bready),
    .s_axi_araddr(axi_araddr),
    .s_axi_arvalid(axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(axi_rready)
  );

  // Run state

  string test_name = "workload";
  string cases_dir = "tests/cases";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit checking = 1'b0;
  bit axi_checking = 1'b0;
  bit edge_checking = 1'b0;
  logic [31:0] lfsr = 32'h1234_5678;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endtask

  // A run stops at its 20th error.
  initial begin
    wait (errors >= 20);
    finish_run();
  end

  // Checks that the specification leaves open at reset edges, counted by
  // reason and printed at the end of every run
  localparam int SKIP_REASONS = 6;
  localparam int SKIP_CAUGHT_READ_DATA = 0;
  localparam int SKIP_FORMED_READ_DATA = 1;
  localparam int SKIP_PAYLOAD_KEPT = 2;
  localparam int SKIP_PAYLOAD_FORMED = 3;
  localparam int SKIP_SCAN_RELEASE_READY = 4;
  localparam int SKIP_SCAN_PAYLOAD_CLEARED = 5;
  int skipped [SKIP_REASONS] = '{0, 0, 0, 0, 0, 0};
  string skip_reason [SKIP_REASONS] = '{
    "rdata of a read that a core reset caught (answered SLVERR, data not specified)",
    "rdata of a read formed on an AXI assertion edge after a core reset caught it or cleared its register",
    "payload on an AXI assertion edge with a transfer open: kept the last response (either is allowed)",
    "payload on an AXI assertion edge with a transfer open: took the response formed there (either is allowed)",
    "readies in the aclk cycle after a release edge in scan mode (synchronizers bypassed)",
    "payload already 0 on the first edge that sees the AXI reset pin low in scan mode (synchronizers bypassed)"};
  int answered_on_core_assertion = 0;

  task automatic skip(input int reason);
    skipped[reason]++;
  endtask

  function automatic logic [31:0] random_word();
    for (int i = 0; i < 32; i++) lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  // A fraction of a clk period well clear of both edges
  function automatic real random_phase();
    return 0.05 + real'(random_word() % 901) / 1000.0;
  endfunction

  // Counted on the falling edge: at a rising edge, cycle is the cycle that the edge ends.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (core_assert_hist[slot(cycle - 1)]) core_reset_asserted();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // The cycle under way, from the time alone. A process woken by the falling
  // edge may run before cycle has been counted on.
  function automatic longint in_progress();
    return longint'($floor($realtime / period_ns + 0.5));
  endfunction

  function automatic int slot(input longint c);
    return int'(c & longint'(HISTORY - 1));
  endfunction

  // Expected output, set by the player and consumed by the checker

  int expect_index = 0;
  int expect_end = 0;
  bit segment_running = 1'b0;
  longint segment_start = 0;
  longint latency_min = 1000;
  longint latency_max = 0;
  longint sum_latency_max = 0;
  longint groups_seen = 0;
  longint groups_after_holds = 0;
  int window_segment = -1;
  longint window_offset = 0;
  longint window_low = -1;
  longint window_high = -1;
  longint window_beats = 0;
  realtime window_start_time = 0.0;

  // Case file

  logic [191:0] case_mem [0:CASE_WORDS-1];
  int beams = 6;
  int segment_count = 0;
  int config_count = 0;
  int segment_base = 0;
  int config_base = 0;

  function automatic int field(input int address, input int index);
    return int'(case_mem[address][32*index +: 32]);
  endfunction

  task automatic load_cases();
    string path;
    path = {cases_dir, "/", test_name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = '0;
    $readmemh(path, case_mem);
    if (case_mem[0][31:0] != MAGIC) begin
      fail($sformatf("no case file %s", path));
      finish_run();
    end
    beams = field(0, 1);
    segment_count = field(0, 2);
    config_count = field(0, 3);
    segment_base = field(0, 4);
    config_base = field(0, 5);
  endtask

  function automatic int config_word(input int config_id, input int index);
    if (config_id == 0) return 0;
    return field(config_base + (config_id - 1) * 64 * (1 + beams) + index, 0);
  endfunction

  // Reset synchronizers as the bench sees them
  // Each pin is sampled on every aclk edge, and the synchronized reset follows
  // it on the second edge that sees the change (the assertion or release
  // edge). low_hist[c] is the synchronized reset in cycle c, written on the
  // edge that begins the cycle, and assert_hist[c] marks an assertion edge
  // that ends cycle c. With scan_mode high the pins act directly.

  bit core_low_hist [HISTORY];
  bit axi_low_hist [HISTORY];
  bit core_assert_hist [HISTORY];
  bit axi_assert_hist [HISTORY];
  bit aclk_edge_hist [HISTORY];
  bit core_seen_first = 1'b1;
  bit core_seen_second = 1'b1;
  bit axi_seen_first = 1'b1;
  bit axi_seen_second = 1'b1;

  always @(posedge clk) begin
    int here, next;
    here = slot(cycle);
    next = slot(cycle + 1);
    aclk_edge_hist[here] = aclk_edge_now;
    if (aclk_edge_now) begin
      core_seen_second = core_seen_first;
      core_seen_first = rst_n === 1'b1;
      axi_seen_second = axi_seen_first;
      axi_seen_first = aresetn === 1'b1;
    end
    core_low_hist[next] = (scan_mode === 1'b1) ? rst_n !== 1'b1 : !core_seen_second;
    axi_low_hist[next] = (scan_mode === 1'b1) ? aresetn !== 1'b1 : !axi_seen_second;
    core_assert_hist[here] = core_low_hist[next] && !core_low_hist[here];
    axi_assert_hist[here] = axi_low_hist[next] && !axi_low_hist[here];
  end

  // Callers at a rising edge read history up to the cycle that the edge ends,
  // and assertion edges only up to the edge before.
  function automatic bit core_assert_between(input longint from_cycle, input longint to_cycle);
    for (longint c = from_cycle; c <= to_cycle; c++) begin
      if (c >= 0 && c > cycle - HISTORY + 4 && core_assert_hist[slot(c)]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit axi_assert_between(input longint from_cycle, input longint to_cycle);
    for (longint c = from_cycle; c <= to_cycle; c++) begin
      if (c >= 0 && c > cycle - HISTORY + 4 && axi_assert_hist[slot(c)]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Whether the edge that ends cycle c is an aclk edge
  function automatic bit aclk_edge_at(input longint c);
    int parity;
    parity = -1;
    for (longint k = cycle - 1; k >= cycle - 2 && k >= 0; k--) begin
      if (aclk_edge_hist[slot(k)]) parity = int'(k % 2);
    end
    return parity >= 0 && int'(c % 2) == parity;
  endfunction

  // Returns at the falling clk edge in the first cycle that begins on or
  // after the release edge.
  task automatic wait_core_release();
    do @(negedge clk); while (rst_n !== 1'b1 || core_low_hist[slot(in_progress())]);
  endtask

  task automatic wait_axi_release();
    do @(negedge clk); while (aresetn !== 1'b1 || axi_low_hist[slot(in_progress())]);
  endtask

  task automatic wait_core_asserted();
    do @(negedge clk); while (!core_low_hist[slot(in_progress())]);
  endtask

  // Every reset that the bench applies stays low for two aclk cycles at least.
  realtime core_fell_time = -1.0;
  realtime axi_fell_time = -1.0;

  always @(negedge rst_n) core_fell_time = $realtime;
  always @(negedge aresetn) axi_fell_time = $realtime;

  always @(posedge rst_n) begin
    if (core_fell_time >= 0.0 && $realtime - core_fell_time < 4.0 * period_ns - 0.001)
      fail($sformatf("bench applied a core reset of %0.3f ns, under the 30 ns minimum", $realtime - core_fell_time));
  end

  always @(posedge aresetn) begin
    if (axi_fell_time >= 0.0 && $realtime - axi_fell_time < 4.0 * period_ns - 0.001)
      fail($sformatf("bench applied an AXI reset of %0.3f ns, under the 30 ns minimum", $realtime - axi_fell_time));
  end

  // Outputs change only on rising edges: ser_ on clk, the AXI outputs on
  // aclk. Each output is also compared just before every edge with its value
  // just after the edge before. The synchronizers are bypassed in scan mode.

  always @(ser_valid or ser_first or ser_data) begin
    if (edge_checking && scan_mode === 1'b0 && $realtime != clk_rise_time)
      fail($sformatf("ser_ outputs changed %0.3f ns after a clk edge: valid %b first %b data %016h",
                     $realtime - clk_rise_time, ser_valid, ser_first, ser_data));
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready
           or s_axi_rvalid or s_axi_rresp or s_axi_rdata) begin
    if (edge_checking && scan_mode === 1'b0 && $realtime != aclk_rise_time)
      fail($sformatf("AXI outputs changed %0.3f ns after an aclk edge: awready %b wready %b bvalid %b bresp %0d arready %b rvalid %b rresp %0d rdata %08h",
                     $realtime - aclk_rise_time, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                     s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata));
  end

  logic [65:0] ser_after_edge;
  logic [40:0] axi_after_edge;
  bit ser_snapshot = 1'b0;
  bit axi_snapshot = 1'b0;

  always @(posedge clk) begin
    bit this_aclk;
    this_aclk = aclk_edge_now;
    if (edge_checking && ser_snapshot && {ser_valid, ser_first, ser_data} !== ser_after_edge)
      fail($sformatf("ser_ outputs %b %b %016h just before a clk edge, %b %b %016h just after the one before",
                     ser_valid, ser_first, ser_data, ser_after_edge[65], ser_after_edge[64], ser_after_edge[63:0]));
    if (edge_checking && this_aclk && axi_snapshot
        && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
            s_axi_rresp, s_axi_rdata} !== axi_after_edge)
      fail("AXI outputs just before an aclk edge differ from their values just after the one before");
    #(period_ns / 16.0);
    ser_after_edge = {ser_valid, ser_first, ser_data};
    ser_snapshot = scan_mode === 1'b0;
    if (this_aclk) begin
      axi_after_edge = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                        s_axi_rresp, s_axi_rdata};
      axi_snapshot = scan_mode === 1'b0;
    end
  end

  always @(scan_mode) begin
    ser_snapshot = 1'b0;
    axi_snapshot = 1'b0;
  end

  // Bench view of the AFE port: firings, beats, holds and the firing-active window

  bit fire_hist [HISTORY];
  bit hold_hist [HISTORY];
  bit reset_hist [HISTORY];
  bit prev_gate = 1'b1;
  bit in_firing = 1'b0;
  int beat_count = 0;
  longint completion [1024];
  int completion_head = 0;
  int completion_tail = 0;
  longint last_rise = -1;
  longint last_fall = -1;
  int gate_low_runs [0:31];

  initial for (int i = 0; i < 32; i++) gate_low_runs[i] = 0;

  // The pins of a cycle in core reset are ignored, from the cycle that begins
  // on the assertion edge up to the one that ends on the release edge.
  always @(posedge clk) begin
    int here;
    here = slot(cycle);
    fire_hist[here] = 1'b0;
    tile_sum_hist[slot(cycle + 64)] = 1'b0;
    hold_hist[here] = 1'b0;
    reset_hist[here] = core_low_hist[here];
    if (reset_hist[here]) begin
      prev_gate = 1'b1;
      in_firing = 1'b0;
      beat_count = 0;
    end else begin
      if (afe_gate && !prev_gate) begin
        if (last_fall > last_rise) gate_low_runs[(cycle - last_fall > 31) ? 31 : int'(cycle - last_fall)]++;
        in_firing = 1'b1;
        beat_count = 0;
        last_rise = cycle;
      end
      if (!afe_gate && prev_gate && in_firing) last_fall = cycle;
      if (!afe_gate) in_firing = 1'b0;
      // STATUS follows the gate alone, also a gate that was high when the reset ended.
      fire_hist[here] = afe_gate;
      if (afe_gate && !afe_valid) begin
        hold_hist[here] = 1'b1;
        hold_cycles.push_back(cycle);
      end
      if (afe_gate && afe_valid && in_firing) begin
        if (beat_count % 4 == 3) begin
          completion[completion_tail % 1024] = cycle;
          completion_tail++;
        end
        beat_count++;
      end
      prev_gate = afe_gate;
    end
  end

  // STATUS bit 0 in cycle c: the registered gate or the 12 cycles of drain after it
  function automatic int active_at(input longint c);
    for (longint k = c - 1; k >= c - longint'(LOOKBACK); k--) begin
      if (k < 0 || reset_hist[slot(k)]) break;
      if (fire_hist[slot(k)]) return 1;
    end
    return 0;
  endfunction

  // A group leaves at t + 19 + h, where h counts the holds in a window of
  // 12 cycles after t that every hold extends by one cycle.
  function automatic int holds_in_window(input longint last_beat);
    int moves, holds;
    moves = 0;
    holds = 0;
    for (longint k = last_beat + 1; moves < MOVES_TO_ACCUMULATOR; k++) begin
      if (hold_hist[slot(k)]) holds++;
      else moves++;
    end
    return holds;
  endfunction

  // Register shadow

  logic [4:0] shadow_delay [0:63];
  logic [26:0] shadow_steer [0:MAX_BEAMS-1][0:63];
  bit refused_flag = 1'b0;
  bit dropped_pending = 1'b0;
  bit dropped_taken = 1'b0;
  logic [11:0] dropped_address = '0;
  int dropped_taken_count = 0;
  int dropped_untaken_count = 0;

  // STATUS bit 1. A hold on the port in cycle c sets it from cycle c + 2 on.
  // A clear accepted on the aclk edge that ends cycle a clears the holds of
  // cycles up to a, and a core reset those up to its assertion edge.
  longint hold_cycles [$];
  longint holds_cleared_to = -1;
  longint holds_cleared_before_reset = -1;

  // STATUS reads that a one-cycle shift would change: bit 0 read a cycle
  // earlier or later, bit 1 with the hold seen a cycle later or earlier, and
  // with the last clear taking one cycle less or more of the holds
  int status_shifts [6] = '{0, 0, 0, 0, 0, 0};
  string status_shift_name [6] = '{"bit 0 read a cycle earlier", "bit 0 read a cycle later",
                                    "bit 1 after a hold a cycle later", "bit 1 after a hold a cycle earlier",
                                    "bit 1 cleared a cycle shorter", "bit 1 cleared a cycle longer"};

  task automatic count_status_shifts(input longint k);
    bit active, underrun;
    active = active_at(k) != 0;
    underrun = underrun_at(k, holds_cleared_to);
    if ((active_at(k - 1) != 0) != active) status_shifts[0]++;
    if ((active_at(k + 1) != 0) != active) status_shifts[1]++;
    if (underrun_at(k - 1, holds_cleared_to) != underrun) status_shifts[2]++;
    if (underrun_at(k + 1, holds_cleared_to) != underrun) status_shifts[3]++;
    if (underrun_at(k, holds_cleared_to - 1) != underrun) status_shifts[4]++;
    if (underrun_at(k, holds_cleared_to + 1) != underrun) status_shifts[5]++;
  endtask

  function automatic bit underrun_at(input longint k, input longint cleared_to);
    for (int i = hold_cycles.size() - 1; i >= 0; i--) begin
      if (hold_cycles[i] <= k - 2) return hold_cycles[i] > cleared_to;
    end
    return 1'b0;
  endfunction

  task automatic clear_shadow();
    for (int e = 0; e < 64; e++) begin
      shadow_delay[e] = '0;
      for (int b = 0; b < MAX_BEAMS; b++) shadow_steer[b][e] = '0;
    end
    refused_flag = 1'b0;
  endtask

  // The registers as they were before the last core reset, for a read
  // answered on its assertion edge
  logic [4:0] delay_before_reset [0:63];
  logic [26:0] steer_before_reset [0:MAX_BEAMS-1][0:63];
  bit refused_before_reset = 1'b0;

  // Called in the first cycle after a core assertion edge, once every write
  // decided on that edge has been counted, since the reset clears them too.
  task automatic core_reset_asserted();
    delay_before_reset = shadow_delay;
    steer_before_reset = shadow_steer;
    holds_cleared_before_reset = holds_cleared_to;
    holds_cleared_to = cycle - 1;
    refused_before_reset = refused_flag;
    clear_shadow();
    dropped_pending = 1'b0;
  endtask

  // 0 unmapped, 1 ID, 2 STATUS, 3 BEAMS, 4 DELAY, 5 STEER
  function automatic int decode(input logic [11:0] address, output int beam, output int element);
    beam = 0;
    element = int'(address[7:2]);
    if (address[1:0] != 2'b00) return 0;
    if (address == 12'h000) return 1;
    if (address == 12'h004) return 2;
    if (address == 12'h008) return 3;
    if (address[11:8] == 4'h1) return 4;
    if (address >= 12'h200 && int'(address[11:8]) - 2 < beams) begin
      beam = int'(address[11:8]) - 2;
      return 5;
    end
    return 0;
  endfunction

  function automatic logic [31:0] register_mask(input int kind);
    case (kind)
      4: return 32'h0000_001F;
      5: return 32'h07FF_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] address_mask(input logic [11:0] address);
    int beam, element;
    return register_mask(decode(address, beam, element));
  endfunction

  function automatic logic [31:0] shadow_value(input logic [11:0] address);
    int beam, element, kind;
    kind = decode(address, beam, element);
    case (kind)
      1: return ID_VALUE;
      3: return beams;
      4: return {27'd0, shadow_delay[element]};
      5: return {5'd0, shadow_steer[beam][element]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] value_before_reset(input logic [11:0] address);
    int beam, element, kind;
    kind = decode(address, beam, element);
    case (kind)
      4: return {27'd0, delay_before_reset[element]};
      5: return {5'd0, steer_before_reset[beam][element]};
      default: return shadow_value(address);
    endcase
  endfunction

  // AXI master. Every bench input changes on a falling clk edge, so that the
  // rising edges of clk and aclk sample settled values in every simulator.
  // Reset pins are the exception: they may change at any time.

  longint accept_cycle = 0;
  longint last_response_edge = 0;
  logic [1:0] last_resp = '0;
  logic [31:0] last_rdata = '0;
  bit last_got = 1'b0;
  bit last_accepted = 1'b0;
  bit last_caught = 1'b0;
  bit last_dropped = 1'b0;
  bit outside_resets = 1'b0;
  longint decisions [0:255];
  bit decision_on_delay [0:255];
  int decision_count = 0;

  // The refusal run writes two values in turn to element 63's DELAY and
  // STEER registers. It logs the writes that the core took, by decision
  // cycle, to find the values that a firing runs with.
  bit logging_writes = 1'b0;
  logic [4:0] delay_values [2];
  logic [26:0] steer_values [0:MAX_BEAMS-1][2];
  logic [4:0] delay_at_start = '0;
  logic [26:0] steer_at_start [0:MAX_BEAMS-1];
  longint taken_cycle [0:255];
  logic [11:0] taken_address [0:255];
  logic [26:0] taken_value [0:255];
  int taken_count = 0;
  int variant_beats = 0;

  // 0 to 3: bit 0 set for the second DELAY value, bit 1 for the second
  // STEER value of the beam; -1 for a value that the run never writes
  function automatic int variant_in_force(input int beam);
    logic [4:0] delay;
    logic [26:0] steer;
    int variant;
    delay = delay_at_start;
    steer = steer_at_start[beam];
    for (int i = 0; i < taken_count && i < 256; i++) begin
      if (taken_cycle[i] > last_rise) continue;
      if (taken_address[i] == 12'h100 + 12'd252) delay = taken_value[i][4:0];
      if (taken_address[i] == 12'h200 + 12'(256 * beam) + 12'd252) steer = taken_value[i];
    end
    variant = 0;
    if (delay == delay_values[1]) variant += 1;
    else if (delay != delay_values[0]) return -1;
    if (steer == steer_values[beam][1]) variant += 2;
    else if (steer != steer_values[beam][0]) return -1;
    return variant;
  endfunction

  function automatic bit core_kind(input int reset_kind);
    return reset_kind == CORE_ON_DECISION || reset_kind == CORE_ON_ACCEPT || reset_kind == CORE_BEFORE_READY;
  endfunction

  task automatic assert_reset(input int reset_kind);
    if (core_kind(reset_kind)) rst_n = 1'b0;
    else aresetn = 1'b0;
  endtask

  // Write outcome on its decision edge, the aclk edge after acceptance: 0 OKAY, 1 SLVERR
  function automatic int write_outcome(input logic [11:0] address, input logic [3:0] strobe,
                                       input longint decision_cycle);
    int beam, element, kind;
    kind = decode(address, beam, element);
    if (kind == 0 || kind == 1 || kind == 3) return 1;
    if (strobe != 4'hF) return 1;
    if (kind == 2) return 0;
    return active_at(decision_cycle);
  endfunction

  // The pin falls in the middle of the cycle in which the ready rose, so
  // that the synchronized reset asserts on the decision edge, one aclk cycle
  // after the ready has taken the transfer.
  task automatic ready_reset(input bit write_side, input int reset_kind, output bit done);
    done = 1'b0;
    #(period_ns / 8.0);
    if ((write_side ? s_axi_awready : s_axi_arready) !== 1'b1) return;
    @(negedge clk);
    assert_reset(reset_kind);
    done = 1'b1;
  endtask

  // The pin falls an aclk cycle before the request is driven, so that the
  // synchronized reset asserts on the edge that first samples the request.
  task automatic early_reset(input int reset_kind);
    @(posedge aclk);
    #(period_ns * random_phase() / 2.0);
    assert_reset(reset_kind);
    @(posedge aclk);
  endtask

  // reset_kind: CORE_ON_DECISION and AXI_ON_DECISION assert the reset on the
  // edge after the one that accepts, AXI_ON_RESPONSE once the response waits
  // for its ready, CORE_ON_ACCEPT and AXI_ON_ACCEPT on the edge that accepts
  // (the ready is high in the cycle before it), CORE_BEFORE_READY and
  // AXI_BEFORE_READY on the edge that first samples the request. A request
  // that an AXI reset meets before its acceptance is withdrawn, as by a
  // master in reset, and one that a core reset meets is held.
  // AXI_ACROSS_RELEASE asserts the AXI reset as AXI_BEFORE_READY does, but
  // holds the request through it, as a master outside that reset would.
  // HELD_THROUGH_AXI_RESET holds it through an AXI reset that the caller
  // has applied.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int ready_delay, input int reset_kind);
    int count, beam, element, kind;
    bit hit;
    longint drive_cycle, first_valid;
    last_got = 1'b0;
    last_accepted = 1'b0;
    last_caught = 1'b0;
    last_dropped = 1'b0;
    kind = decode(address, beam, element);
    if (reset_kind == CORE_BEFORE_READY || reset_kind == AXI_BEFORE_READY || reset_kind == AXI_ACROSS_RELEASE)
      early_reset(reset_kind);
    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    drive_cycle = in_progress();
    if (reset_kind == CORE_ON_ACCEPT || reset_kind == AXI_ON_ACCEPT) begin
      #(period_ns * random_phase() / 2.0);
      assert_reset(reset_kind);
    end
    hit = 1'b0;
    count = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) break;
      if (reset_kind != AXI_ACROSS_RELEASE && reset_kind != HELD_THROUGH_AXI_RESET
          && axi_assert_between(drive_cycle, cycle - 1)) begin
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
      if (!hit && (reset_kind == CORE_ON_DECISION || reset_kind == AXI_ON_DECISION))
        ready_reset(1'b1, reset_kind, hit);
      if (++count > 500) begin
        fail($sformatf("write to %03h not accepted", address));
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    accept_cycle = cycle;
    last_accepted = 1'b1;
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    first_valid = -1;
    count = 0;
    forever begin
      if (count >= ready_delay && reset_kind != AXI_ON_RESPONSE) axi_bready = 1'b1;
      @(posedge aclk);
      count++;
      if (count == 1) begin
        if (kind == 4 || kind == 5) begin
          if (decision_count < 256) begin
            decisions[decision_count] = accept_cycle + 2;
            decision_on_delay[decision_count] = kind == 4;
          end
          decision_count++;
        end
      end
      if (s_axi_bvalid === 1'b1 && first_valid < 0) begin
        first_valid = cycle;
        last_response_edge = cycle - 2;
        last_resp = s_axi_bresp;
        write_response(address, data, strobe);
      end
      if (s_axi_bvalid === 1'b1 && axi_bready === 1'b1) break;
      if (axi_assert_between(accept_cycle, cycle - 1)) begin
        @(negedge clk);
        axi_bready = 1'b0;
        last_dropped = 1'b1;
        if (!outside_resets && (reset_kind == NO_RESET || core_kind(reset_kind))) fail($sformatf("write to %03h lost to an AXI reset", address));
        if (first_valid < 0) dropped_write(address, data, strobe);
        return;
      end
      if (count > 500) begin
        fail($sformatf("no response to the write to %03h", address));
        @(negedge clk);
        axi_bready = 1'b0;
        return;
      end
      @(negedge clk);
      if (reset_kind == AXI_ON_RESPONSE && s_axi_bvalid === 1'b1) assert_reset(reset_kind);
    end
    last_got = 1'b1;
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  // Shadow update of a write that the core carried out, 0 OKAY, 1 refused
  task automatic apply_write(input logic [11:0] address, input logic [31:0] data, input int outcome);
    int beam, element, kind;
    kind = decode(address, beam, element);
    if (outcome == 0) begin
      case (kind)
        2: begin
          if (data[1] && accept_cycle > holds_cleared_to) holds_cleared_to = accept_cycle;
          if (data[2]) refused_flag = 1'b0;
        end
        4: shadow_delay[element] = data[4:0];
        5: shadow_steer[beam][element] = data[26:0];
        default: fail($sformatf("write to %03h answered OKAY", address));
      endcase
    end else begin
      refused_flag = 1'b1;
    end
  endtask

  // A write dropped whole by an AXI reset before its response was given.
  // The slave hands a write to the core on the edge that accepts it, so the
  // write takes effect, or is refused and sets STATUS bit 2, exactly when
  // that edge came before the assertion edge. The next read shows which.
  task automatic dropped_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    dropped_pending = 1'b1;
    dropped_address = address;
    dropped_taken = !axi_assert_between(accept_cycle, accept_cycle);
    if (dropped_taken) dropped_taken_count++;
    else dropped_untaken_count++;
    if ((sweep_trace || axi_trace) && dropped_taken)
      $display("write %08h to %03h accepted in cycle %0d dropped by an AXI reset, handed to the core before the assertion edge",
               data, address, accept_cycle);
    if ((sweep_trace || axi_trace) && !dropped_taken)
      $display("write %08h to %03h accepted in cycle %0d dropped by an AXI reset, accepted on the assertion edge",
               data, address, accept_cycle);
    // A core reset since the acceptance has caught the write or cleared what it did.
    if (!dropped_taken || core_assert_between(accept_cycle, cycle - 1)) return;
    apply_write(address, data, write_outcome(address, strobe, accept_cycle + 2));
  endtask

  // Checked on the edge that first samples bvalid, which rose on the edge
  // before. A core reset asserted from the accepting edge up to the edge
  // before the response rose has caught the write.
  task automatic write_response(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe);
    int outcome;
    outcome = write_outcome(address, strobe, accept_cycle + 2);
    dropped_pending = 1'b0;
    last_caught = core_assert_between(accept_cycle, last_response_edge - 1);
    if (last_caught) begin
      if (last_resp !== SLVERR)
        fail($sformatf("write %08h to %03h accepted in cycle %0d, caught by a core reset: response %0d, expected SLVERR",
                       data, address, accept_cycle, last_resp));
      return;
    end
    if (last_resp !== (outcome == 1 ? SLVERR : OKAY)) begin
      fail($sformatf("write %08h to %03h strobe %h decided in cycle %0d: response %0d, expected %0d",
                     data, address, strobe, accept_cycle + 2, last_resp, outcome == 1 ? SLVERR : OKAY));
    end
    // A core reset since the decision has cleared whatever the write did.
    if (core_assert_between(accept_cycle, cycle - 1)) return;
    if (logging_writes && last_resp === OKAY && taken_count < 256) begin
      taken_cycle[taken_count] = accept_cycle + 2;
      taken_address[taken_count] = address;
      taken_value[taken_count] = 27'(data & address_mask(address));
      taken_count++;
    end
    apply_write(address, data, last_resp === OKAY ? 0 : 1);
  endtask

  // STATUS as the core reads it for a transfer accepted on the aclk edge
  // that ends cycle a, in cycle a + 2
  function automatic logic [31:0] status_at(input longint accepted, input longint cleared_to, input bit refused);
    return {29'd0, refused, underrun_at(accepted + 2, cleared_to), active_at(accepted + 2) != 0};
  endfunction

  // Checked on the edge that first samples rvalid; the monitor holds the
  // values to it until rready.
  task automatic read_response(input logic [11:0] address);
    int beam, element, kind;
    string note;
    logic [31:0] expected;
    logic [1:0] expected_resp;
    last_caught = core_assert_between(accept_cycle, last_response_edge - 1);
    if (last_caught) begin
      if (last_resp !== SLVERR)
        fail($sformatf("read of %03h accepted in cycle %0d, caught by a core reset: response %0d, expected SLVERR",
                       address, accept_cycle, last_resp));
      skip(SKIP_CAUGHT_READ_DATA);
      return;
    end
    kind = decode(address, beam, element);
    expected_resp = (kind == 0) ? SLVERR : OKAY;
    // A response that rises on a core assertion edge was formed before it,
    // from the registers as they were before the reset.
    if (core_assert_between(last_response_edge, cycle - 1)) begin
      answered_on_core_assertion++;
      expected = value_before_reset(address);
      if (kind == 2) expected = status_at(accept_cycle, holds_cleared_before_reset, refused_before_reset);
    end else begin
      expected = shadow_value(address);
      if (kind == 2) begin
        expected = status_at(accept_cycle, holds_cleared_to, refused_flag);
        count_status_shifts(accept_cycle + 2);
      end
    end
    if (last_resp !== expected_resp || last_rdata !== expected) begin
      note = "";
      if (dropped_pending && (address == dropped_address || kind == 2))
        note = dropped_taken ? ", after an AXI reset dropped a write handed to the core before its assertion edge"
                             : ", after an AXI reset dropped a write accepted on its assertion edge";
      fail($sformatf("read of %03h accepted in cycle %0d: %0d %08h, expected %0d %08h%s",
                     address, accept_cycle, last_resp, last_rdata, expected_resp, expected, note));
    end
    // STEER reads answered without a core reset since, for the count of reads meeting sums
    if (kind == 5 && !core_assert_between(accept_cycle, cycle - 1)) begin
      read_due.push_back(accept_cycle + READ_DATA_DUE);
      read_beam.push_back(beam);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input int ready_delay, input int reset_kind);
    int count;
    bit hit;
    longint drive_cycle, first_valid;
    last_got = 1'b0;
    last_accepted = 1'b0;
    last_caught = 1'b0;
    last_dropped = 1'b0;
    if (reset_kind == CORE_BEFORE_READY || reset_kind == AXI_BEFORE_READY || reset_kind == AXI_ACROSS_RELEASE)
      early_reset(reset_kind);
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    drive_cycle = in_progress();
    if (reset_kind == CORE_ON_ACCEPT || reset_kind == AXI_ON_ACCEPT) begin
      #(period_ns * random_phase() / 2.0);
      assert_reset(reset_kind);
    end
    hit = 1'b0;
    count = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_arready === 1'b1) break;
      if (reset_kind != AXI_ACROSS_RELEASE && reset_kind != HELD_THROUGH_AXI_RESET
          && axi_assert_between(drive_cycle, cycle - 1)) begin
        @(negedge clk);
        axi_arvalid = 1'b0;
        return;
      end
      if (!hit && (reset_kind == CORE_ON_DECISION || reset_kind == AXI_ON_DECISION))
        ready_reset(1'b0, reset_kind, hit);
      if (++count > 500) begin
        fail($sformatf("read of %03h not accepted", address));
        @(negedge clk);
        axi_arvalid = 1'b0;
        return;
      end
    end
    accept_cycle = cycle;
    last_accepted = 1'b1;
    @(negedge clk);
    axi_arvalid = 1'b0;
    first_valid = -1;
    count = 0;
    forever begin
      if (count >= ready_delay && reset_kind != AXI_ON_RESPONSE) axi_rready = 1'b1;
      @(posedge aclk);
      count++;
      if (s_axi_rvalid === 1'b1 && first_valid < 0) begin
        first_valid = cycle;
        last_response_edge = cycle - 2;
        last_resp = s_axi_rresp;
        last_rdata = s_axi_rdata;
        read_response(address);
      end
      if (s_axi_rvalid === 1'b1 && axi_rready === 1'b1) break;
      if (axi_assert_between(accept_cycle, cycle - 1)) begin
        @(negedge clk);
        axi_rready = 1'b0;
        last_dropped = 1'b1;
        if (!outside_resets && (reset_kind == NO_RESET || core_kind(reset_kind))) fail($sformatf("read of %03h lost to an AXI reset", address));
        return;
      end
      if (count > 500) begin
        fail($sformatf("no response to the read of %03h", address));
        @(negedge clk);
        axi_rready = 1'b0;
        return;
      end
      @(negedge clk);
      if (reset_kind == AXI_ON_RESPONSE && s_axi_rvalid === 1'b1) assert_reset(reset_kind);
    end
    last_got = 1'b1;
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, 4'hF, int'(random_word() % 3), NO_RESET);
  endtask

  task automatic read_reg(input logic [11:0] address);
    axi_read(address, int'(random_word() % 3), NO_RESET);
  endtask

  // A write and a read valid on the same aclk edge: the write goes first.
  task automatic axi_write_read(input logic [11:0] address, input logic [31:0] data);
    int count, outcome, beam, element, kind;
    bit write_accepted, write_done, read_accepted, read_done, decided;
    logic [31:0] expected;
    kind = decode(address, beam, element);
    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_araddr = address;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    write_accepted = 1'b0;
    write_done = 1'b0;
    read_accepted = 1'b0;
    read_done = 1'b0;
    decided = 1'b0;
    outcome = 2;
    count = 0;
    while (!read_done) begin
      @(posedge aclk);
      if (write_accepted && !decided) begin
        outcome = write_outcome(address, 4'hF, cycle);
        decided = 1'b1;
      end
      if (!write_accepted && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        write_accepted = 1'b1;
        accept_cycle = cycle;
      end
      if (write_accepted && !write_done && s_axi_bvalid === 1'b1) begin
        if (outcome != 2 && s_axi_bresp !== (outcome == 1 ? SLVERR : OKAY))
          fail($sformatf("write-read on %03h: write response %0d, expected %0d", address, s_axi_bresp, outcome));
        write_done = 1'b1;
        if (s_axi_bresp === OKAY && kind == 4) shadow_delay[element] = data[4:0];
        if (s_axi_bresp === OKAY && kind == 5) shadow_steer[beam][element] = data[26:0];
        if (s_axi_bresp !== OKAY) refused_flag = 1'b1;
      end
      if (!read_accepted && s_axi_arready === 1'b1) begin
        if (!write_done) fail($sformatf("write-read on %03h: read accepted before the write's response", address));
        read_accepted = 1'b1;
      end
      if (read_accepted && s_axi_rvalid === 1'b1) begin
        expected = shadow_value(address);
        if (s_axi_rdata !== expected || s_axi_rresp !== (kind == 0 ? SLVERR : OKAY))
          fail($sformatf("write-read on %03h: read %0d %08h, expected %08h", address, s_axi_rresp, s_axi_rdata, expected));
        read_done = 1'b1;
      end
      if (++count > 500) begin
        fail("write-read did not finish");
        break;
      end
      @(negedge clk);
      if (write_accepted) axi_awvalid = 1'b0;
      if (write_accepted) axi_wvalid = 1'b0;
      if (write_done) axi_bready = 1'b0;
      if (read_accepted) axi_arvalid = 1'b0;
      if (read_done) axi_rready = 1'b0;
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // AXI protocol monitor

  bit write_open = 1'b0;
  bit read_open = 1'b0;
  bit b_waiting = 1'b0;
  bit r_waiting = 1'b0;
  logic [1:0] b_held = '0;
  logic [1:0] r_held = '0;
  logic [31:0] rdata_held = '0;
  logic [1:0] bresp_kept = '0;
  logic [1:0] rresp_kept = '0;
  logic [31:0] rdata_kept = '0;
  bit payload_known = 1'b0;

  // The transfer open at the slave, as the monitor saw it accepted
  bit open_write = 1'b0;
  bit open_answered = 1'b0;
  logic [11:0] open_address = '0;
  logic [3:0] open_strobe = '0;
  longint open_accept = 0;
  int axi_resets_on_open = 0;
  int payloads_replaced = 0;
  int core_releases_on_request = 0;
  int axi_releases_on_request = 0;

  bit axi_trace = 1'b0;

  // Whether the payload in the cycle that begins on an AXI assertion edge is
  // the response that the slave can form on that edge for the open transfer,
  // with the other channel's payload kept.
  bit formed_data_unchecked = 1'b0;

  function automatic bit formed_response(input longint assertion_cycle);
    int beam, element, kind;
    logic [31:0] expected, mask;
    logic [1:0] expected_resp;
    bit caught;
    caught = core_assert_between(open_accept, assertion_cycle - 1);
    formed_data_unchecked = 1'b0;
    kind = decode(open_address, beam, element);
    if (open_write) begin
      expected_resp = (caught || write_outcome(open_address, open_strobe, open_accept + 2) == 1) ? SLVERR : OKAY;
      return s_axi_bresp === expected_resp && s_axi_rresp === rresp_kept && s_axi_rdata === rdata_kept;
    end
    expected_resp = (caught || kind == 0) ? SLVERR : OKAY;
    expected = shadow_value(open_address);
    mask = 32'hFFFF_FFFF;
    if (kind == 2) expected = status_at(open_accept, holds_cleared_to, refused_flag);
    // A caught read carries no data, and one met by a core reset since has
    // been read from registers that the bench has cleared already.
    formed_data_unchecked = caught || core_assert_between(open_accept, cycle - 1);
    if (formed_data_unchecked) mask = '0;
    return s_axi_bresp === bresp_kept && s_axi_rresp === expected_resp && (s_axi_rdata & mask) === (expected & mask);
  endfunction

  // What each assertion edge met, counted on the aclk edge after it
  int core_resets_on_ready = 0;
  int core_resets_on_request = 0;
  int axi_resets_on_handshake = 0;
  int axi_resets_on_request = 0;
  bit ready_before = 1'b0;
  bit busy_before = 1'b0;
  bit request_before = 1'b0;

  always @(posedge aclk) begin
    bit axi_low_now, core_low_now, request_now;
    bit write_accept, read_accept, write_done, read_done;
    if (axi_trace)
      $display("axi cycle %0d aw %b%b %03h w %b%b %08h %h b %b%b %0d ar %b%b %03h r %b%b %0d %08h",
               cycle, axi_awvalid, s_axi_awready, axi_awaddr, axi_wvalid, s_axi_wready, axi_wdata, axi_wstrb,
               s_axi_bvalid, axi_bready, s_axi_bresp, axi_arvalid, s_axi_arready, axi_araddr,
               s_axi_rvalid, axi_rready, s_axi_rresp, s_axi_rdata);
    axi_low_now = axi_low_hist[slot(cycle)];
    core_low_now = core_low_hist[slot(cycle)];
    request_now = (axi_awvalid && axi_wvalid) || axi_arvalid;
    if (core_assert_hist[slot(cycle - 2)]) begin
      if (ready_before) core_resets_on_ready++;
      else if (request_before) core_resets_on_request++;
    end
    if (axi_assert_hist[slot(cycle - 2)]) begin
      if (busy_before) axi_resets_on_handshake++;
      else if (request_before) axi_resets_on_request++;
    end
    ready_before = s_axi_awready === 1'b1 || s_axi_arready === 1'b1;
    busy_before = ready_before || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1;
    request_before = (axi_awvalid && axi_wvalid) || axi_arvalid;
    if (axi_checking) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (axi_low_now) begin
        // From the assertion edge to the release edge no ready or valid is
        // high, and the payload is cleared on the first aclk edge after the
        // assertion edge. On the assertion edge itself it keeps the last
        // response's values or takes those of the response formed there.
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          fail($sformatf("AXI ready or valid high in a cycle of AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        if (axi_low_hist[slot(cycle - 2)]) begin
          if ({s_axi_bresp, s_axi_rresp, s_axi_rdata} !== 36'd0)
            fail($sformatf("AXI response payload after the first aclk edge of the AXI reset: bresp %0d rresp %0d rdata %08h",
                           s_axi_bresp, s_axi_rresp, s_axi_rdata));
          bresp_kept = '0;
          rresp_kept = '0;
          rdata_kept = '0;
          payload_known = 1'b1;
        end else begin
          bit open, kept, formed, cleared;
          string detail;
          open = (write_open || read_open) && !open_answered;
          kept = {s_axi_bresp, s_axi_rresp, s_axi_rdata} === {bresp_kept, rresp_kept, rdata_kept};
          formed = 1'b0;
          if (open) begin
            axi_resets_on_open++;
            formed = formed_response(cycle - 2);
          end
          if (formed && !kept) payloads_replaced++;
          if (open && kept) skip(SKIP_PAYLOAD_KEPT);
          if (open && formed && !kept) skip(SKIP_PAYLOAD_FORMED);
          if (open && formed && !kept && formed_data_unchecked) skip(SKIP_FORMED_READ_DATA);
          // With the synchronizers bypassed, the clear lands on the first edge
          // that sees the pin low, which the bench takes as the assertion edge.
          cleared = scan_mode === 1'b1 && {s_axi_bresp, s_axi_rresp, s_axi_rdata} === 36'd0;
          if (payload_known && !kept && !formed && cleared) skip(SKIP_SCAN_PAYLOAD_CLEARED);
          if (payload_known && !kept && !formed && !cleared) begin
            if (!open) detail = "no transfer waiting for its response";
            else if (open_write) detail = $sformatf("nor the response to the write of %03h accepted in cycle %0d", open_address, open_accept);
            else detail = $sformatf("nor the response to the read of %03h accepted in cycle %0d", open_address, open_accept);
            fail($sformatf("AXI response payload changed on the assertion edge: bresp %0d rresp %0d rdata %08h, last response %0d %0d %08h, %s",
                           s_axi_bresp, s_axi_rresp, s_axi_rdata, bresp_kept, rresp_kept, rdata_kept, detail));
          end
        end
        write_open = 1'b0;
        read_open = 1'b0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end else begin
        if (core_low_now && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
          fail("AXI slave ready in a cycle of core reset");
        // The readies stay 0 in the aclk cycle that begins on either release
        // edge, which the synchronizers pass directly in scan mode.
        if (scan_mode === 1'b1 && ((!core_low_now && core_low_hist[slot(cycle - 2)]) || axi_low_hist[slot(cycle - 2)]))
          skip(SKIP_SCAN_RELEASE_READY);
        if (scan_mode === 1'b0 && !core_low_now && core_low_hist[slot(cycle - 2)]) begin
          if (request_now) core_releases_on_request++;
          if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
            fail($sformatf("AXI slave ready in the aclk cycle that begins on the core release edge: awready %b wready %b arready %b",
                           s_axi_awready, s_axi_wready, s_axi_arready));
        end
        if (scan_mode === 1'b0 && axi_low_hist[slot(cycle - 2)]) begin
          if (request_now) axi_releases_on_request++;
          if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
            fail($sformatf("AXI slave ready in the aclk cycle that begins on the AXI release edge: awready %b wready %b arready %b",
                           s_axi_awready, s_axi_wready, s_axi_arready));
        end
        if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
        if (s_axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid)) fail("awready without awvalid and wvalid");
        if (s_axi_arready === 1'b1 && !axi_arvalid) fail("arready without arvalid");
        if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held)) fail("bvalid or bresp changed before bready");
        if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held || s_axi_rdata !== rdata_held))
          fail("rvalid, rresp or rdata changed before rready");
        if (s_axi_bvalid === 1'b1 && !write_open) fail("bvalid without a write");
        if (s_axi_rvalid === 1'b1 && !read_open) fail("rvalid without a read");
        write_accept = s_axi_awready === 1'b1 && axi_awvalid && axi_wvalid;
        read_accept = s_axi_arready === 1'b1 && axi_arvalid;
        write_done = s_axi_bvalid === 1'b1 && axi_bready;
        read_done = s_axi_rvalid === 1'b1 && axi_rready;
        if (write_accept && ((write_open && !write_done) || (read_open && !read_done) || read_accept))
          fail("write accepted while another transfer is open");
        if (read_accept && ((write_open && !write_done) || (read_open && !read_done)))
          fail("read accepted while another transfer is open");
        if (write_done) write_open = 1'b0;
        if (read_done) read_open = 1'b0;
        if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) open_answered = 1'b1;
        if (write_accept) begin
          write_open = 1'b1;
          open_write = 1'b1;
          open_answered = 1'b0;
          open_address = axi_awaddr;
          open_strobe = axi_wstrb;
          open_accept = cycle;
        end
        if (read_accept) begin
          read_open = 1'b1;
          open_write = 1'b0;
          open_answered = 1'b0;
          open_address = axi_araddr;
          open_accept = cycle;
        end
        // The payload keeps the last response's values between responses.
        if (s_axi_bvalid === 1'b1) bresp_kept = s_axi_bresp;
        else if (payload_known && s_axi_bresp !== bresp_kept)
          fail($sformatf("bresp %0d with bvalid low, last response %0d", s_axi_bresp, bresp_kept));
        if (s_axi_rvalid === 1'b1) begin
          rresp_kept = s_axi_rresp;
          rdata_kept = s_axi_rdata;
        end else if (payload_known && (s_axi_rresp !== rresp_kept || s_axi_rdata !== rdata_kept)) begin
          fail($sformatf("rresp %0d rdata %08h with rvalid low, last response %0d %08h",
                         s_axi_rresp, s_axi_rdata, rresp_kept, rdata_kept));
        end
        b_waiting = s_axi_bvalid === 1'b1 && !axi_bready;
        r_waiting = s_axi_rvalid === 1'b1 && !axi_rready;
        b_held = s_axi_bresp;
        r_held = s_axi_rresp;
        rdata_held = s_axi_rdata;
      end
    end
  end

  // Output checker

  int core_resets_showing_first = 0;
  int core_resets_showing_valid = 0;
  int core_resets_cutting_first = 0;
  int core_resets_cutting_valid = 0;
  int valid_run = 0;
  int beats_over_holds [4] = '{0, 0, 0, 0};

  // STEER reads against the sums leaving the tiles, both predicted from the
  // ports. A subarray whose last beat was on the AFE port in cycle t leaves
  // the tiles in t + 16 + h. A STEER read accepted on aclk edge A raises
  // cfg_read in cycle A + 2, as a write raises cfg_write, and its data leaves
  // the tile 3 cycles later, or one more when a sum leaves then. In the
  // bench's count that is 6 cycles after the accepting edge.
  localparam int READ_DATA_DUE = 6;
  localparam int READ_OFFSET_SPAN = 3;
  bit tile_sum_hist [HISTORY];
  longint read_due [$];
  int read_beam [$];
  int tile_reads = 0;
  int tile_reads_met = 0;
  int read_offset_hits [MAX_BEAMS][2 * READ_OFFSET_SPAN + 1];

  initial begin
    for (int i = 0; i < HISTORY; i++) tile_sum_hist[i] = 1'b0;
    for (int b = 0; b < MAX_BEAMS; b++)
      for (int i = 0; i <= 2 * READ_OFFSET_SPAN; i++) read_offset_hits[b][i] = 0;
  end

  // Offsets are counted against every sum within 3 cycles of the data's due
  // cycle, negative when the data is due before the sum.
  task automatic count_tile_reads();
    longint due;
    int beam;
    while (read_due.size() > 0 && cycle > read_due[0] + READ_OFFSET_SPAN + LATENCY - SUM_LEAVES_TILE) begin
      due = read_due.pop_front();
      beam = read_beam.pop_front();
      tile_reads++;
      if (tile_sum_hist[slot(due)]) tile_reads_met++;
      for (int offset = -READ_OFFSET_SPAN; offset <= READ_OFFSET_SPAN; offset++)
        if (tile_sum_hist[slot(due - offset)]) read_offset_hits[beam][offset + READ_OFFSET_SPAN]++;
    end
  endtask

  // Latency of every beam's sum, timed on the ports from the bench's own
  // count of each subarray's last beat. Beam b of a group leaves
  // L + floor(b / 2) + h cycles after that beat, with h the holds in its
  // window, and L must be one value for every group of the run.
  int segment_number = 0;
  int groups_in_segment [64];
  longint group_last_beat = -1;
  int group_holds = 0;
  longint beam_latency_min [MAX_BEAMS];
  longint beam_latency_max [MAX_BEAMS];
  longint beam_sums [MAX_BEAMS];
  longint sums_timed = 0;

  initial begin
    for (int i = 0; i < 64; i++) groups_in_segment[i] = 0;
    for (int b = 0; b < MAX_BEAMS; b++) begin
      beam_latency_min[b] = 1000;
      beam_latency_max[b] = 0;
      beam_sums[b] = 0;
    end
  end

  task automatic time_beams(input int position);
    longint measured, offset;
    int beam;
    measured = cycle - group_last_beat;
    for (int half = 0; half < 2; half++) begin
      beam = 2 * position + half;
      if (beam >= beams) continue;
      offset = measured - longint'(position) - longint'(group_holds);
      if (offset != longint'(LATENCY))
        fail($sformatf("beam %0d of the subarray whose last beat was in segment cycle %0d left %0d cycles after it, expected L + %0d + %0d holds = %0d",
                       beam, group_last_beat - segment_start, measured, position, group_holds,
                       LATENCY + position + group_holds));
      if (offset < latency_min) latency_min = offset;
      if (offset > latency_max) latency_max = offset;
      if (group_holds == 0) begin
        if (measured < beam_latency_min[beam]) beam_latency_min[beam] = measured;
        if (measured > beam_latency_max[beam]) beam_latency_max[beam] = measured;
        if (measured > sum_latency_max) sum_latency_max = measured;
        beam_sums[beam]++;
      end
      sums_timed++;
    end
  endtask

  task automatic print_latency();
    if (groups_seen == 0) begin
      $display("sums timed on the ports: none");
      return;
    end
    $display("sums timed on the ports: %0d in %0d groups, %0d of them after holds; L from %0d to %0d cycles",
             sums_timed, groups_seen, groups_after_holds, latency_min, latency_max);
    for (int b = 0; b < beams; b++) begin
      if (beam_sums[b] == 0) $display("latency of beam %0d: no sum without holds", b);
      else $display("latency of beam %0d: %0d to %0d cycles over %0d sums without holds",
                    b, beam_latency_min[b], beam_latency_max[b], beam_sums[b]);
    end
  endtask

  function automatic longint expect_cycle(input int index);
    return segment_start + longint'(case_mem[index][107:88]);
  endfunction

  // Data of an expected beat. A beat that depends on the DELAY and STEER
  // values that the refusal run writes carries the sums of each beam under
  // all four combinations, and the values in force for the firing pick one.
  function automatic logic [63:0] expected_data(input logic [191:0] entry);
    logic [63:0] data;
    logic [191:0] table_word;
    int position, beam, pointer;
    if (!entry[108]) return entry[63:0];
    data = '0;
    position = int'(entry[66:65]);
    pointer = int'(entry[131:112]);
    for (int half = 0; half < 2; half++) begin
      beam = 2 * position + half;
      if (beam >= beams) continue;
      table_word = case_mem[pointer + half];
      if (variant_in_force(beam) < 0) data[32 * half +: 32] = 'x;
      else data[32 * half +: 32] = table_word[32 * variant_in_force(beam) +: 32];
    end
    return data;
  endfunction

  always @(posedge clk) begin
    logic [191:0] entry;
    logic [63:0] data;
    longint last_beat;
    int position, group_beats;

    // A core reset clears ser_ on the first clk edge after its assertion
    // edge. The cycle that begins on the assertion edge still carries what
    // was computed before it, and no group in flight is completed. A segment
    // that starts while the core is in reset keeps its expected beats.
    if (core_low_hist[slot(cycle - 1)]) begin
      if (!core_low_hist[slot(cycle - 2)] && expect_index < expect_end) begin
        if (expect_cycle(expect_index) == cycle) begin
          if (case_mem[expect_index][64]) core_resets_cutting_first++;
          else core_resets_cutting_valid++;
        end
        expect_index = expect_end;
      end
      completion_head = completion_tail;
    end else if (core_assert_hist[slot(cycle - 1)] && expect_index < expect_end
                 && expect_cycle(expect_index) == cycle) begin
      if (case_mem[expect_index][64]) core_resets_showing_first++;
      else core_resets_showing_valid++;
    end

    if (checking && scan_out !== 8'd0) fail($sformatf("scan_out %b before the chains are stitched", scan_out));

    // Without a ready, every run of ser_valid is one whole group, and
    // ser_first can only mark its first beat. The first beat of a run takes
    // the oldest complete subarray that the bench counted on the AFE port.
    if (checking) begin
      group_beats = (beams + 1) / 2;
      if (ser_valid === 1'b1) begin
        if (ser_first === 1'b1 && valid_run != 0) fail($sformatf("ser_first on beat %0d of a run of ser_valid", valid_run));
        if (valid_run == 0) begin
          group_last_beat = -1;
          if (completion_head == completion_tail) begin
            fail("output group without a complete subarray on the AFE port");
          end else begin
            group_last_beat = completion[completion_head % 1024];
            completion_head++;
            group_holds = holds_in_window(group_last_beat);
            tile_sum_hist[slot(group_last_beat + SUM_LEAVES_TILE + group_holds)] = 1'b1;
            groups_seen++;
            if (segment_number < 64) groups_in_segment[segment_number]++;
            if (group_holds > 0) groups_after_holds++;
          end
        end
        if (group_last_beat >= 0 && valid_run < group_beats) time_beams(valid_run);
        valid_run++;
        if (valid_run == group_beats + 1) fail($sformatf("ser_valid high for more than %0d cycles in a row", group_beats));
      end else begin
        if (valid_run != 0 && valid_run < group_beats && !core_low_hist[slot(cycle - 1)])
          fail($sformatf("run of %0d ser_valid cycles, a group has %0d", valid_run, group_beats));
        valid_run = 0;
        if (ser_first !== 1'b0 || ser_data !== 64'd0)
          fail($sformatf("ser_first %b ser_data %016h with ser_valid low", ser_first, ser_data));
      end
    end

    if (checking) begin
      if (ser_valid === 1'b1 && cycle >= window_low && cycle < window_high) window_beats++;
      if (expect_index < expect_end && expect_cycle(expect_index) == cycle) begin
        entry = case_mem[expect_index];
        position = int'(entry[66:65]);
        last_beat = segment_start + longint'(entry[87:68]);
        data = expected_data(entry);
        if ($isunknown(data))
          fail("element 63 runs with a DELAY or STEER value that the refusal run never wrote");
        if (ser_valid !== 1'b1 || ser_first !== entry[64] || ser_data !== data) begin
          fail($sformatf("ser_ beat %0d of a group (subarray's last beat in segment cycle %0d): valid %b first %b data %016h, expected first %b data %016h",
                         position, last_beat - segment_start, ser_valid, ser_first, ser_data, entry[64], data));
        end
        if (entry[108]) variant_beats++;
        // A hold on the port two cycles earlier holds the advance register now.
        if (hold_hist[slot(cycle - 2)]) beats_over_holds[position]++;
        if (position == 0 && ser_valid === 1'b1 && group_last_beat != last_beat)
          fail($sformatf("bench counts the subarray's last beat in cycle %0d, the model in %0d",
                         group_last_beat, last_beat));
        expect_index++;
      end else if (ser_valid !== 1'b0 || ser_first !== 1'b0 || ser_data !== 64'd0) begin
        fail($sformatf("ser_ not idle in segment cycle %0d: valid %b first %b data %016h",
                       cycle - segment_start, ser_valid, ser_first, ser_data));
      end
    end

    count_tile_reads();
  end

  // AFE player

  task automatic configure(input int config_id);
    logic [31:0] word;
    for (int e = 0; e < 64; e++) begin
      word = config_word(config_id, e);
      if (shadow_delay[e] !== word[4:0]) begin
        write_ok(12'h100 + 12'(4 * e), word);
        if (last_resp !== OKAY) fail("configuration write refused");
      end
    end
    for (int b = 0; b < beams; b++) begin
      for (int e = 0; e < 64; e++) begin
        word = config_word(config_id, 64 * (b + 1) + e);
        if (shadow_steer[b][e] !== word[26:0]) begin
          write_ok(12'h200 + 12'(256 * b + 4 * e), word);
          if (last_resp !== OKAY) fail("configuration write refused");
        end
      end
    end
  endtask

  task automatic play(input int number, input bit set_config);
    int descriptor, control, data, length;
    logic [191:0] word;
    descriptor = segment_base + number;
    segment_number = number;
    control = field(descriptor, 0);
    length = field(descriptor, 1);
    data = field(descriptor, 2);
    if (set_config) configure(field(descriptor, 5));
    if (expect_index != expect_end) fail("previous segment still has output due");
    @(posedge clk);
    segment_start = cycle + 1;
    if (number == window_segment) begin
      window_low = segment_start + window_offset;
      window_high = window_low + 16 * 32;
      window_start_time = $realtime;
    end
    expect_index = field(descriptor, 3);
    expect_end = expect_index + field(descriptor, 4);
    segment_running = 1'b1;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      word = case_mem[control + i];
      afe_gate = word[0];
      afe_valid = word[1];
      if (word[2]) begin
        afe_data = case_mem[data];
        data++;
      end else begin
        afe_data = '0;
      end
    end
    @(negedge clk);
    afe_gate = 1'b0;
    afe_valid = 1'b0;
    afe_data = '0;
    segment_running = 1'b0;
    if (expect_index != expect_end)
      fail($sformatf("segment %0d: %0d output beats still due at its end", number, expect_end - expect_index));
  endtask

  function automatic longint segment_first_frame(input int number, input int frame);
    int descriptor, index, count;
    descriptor = segment_base + number;
    index = field(descriptor, 3);
    count = 0;
    for (int i = index; i < index + field(descriptor, 4); i++) begin
      if (case_mem[i][64]) begin
        if (count == frame) return longint'(case_mem[i][107:88]);
        count++;
      end
    end
    return -1;
  endfunction

  // The first cycle at or after a given one in which STATUS bit 0 of a
  // segment under way differs from the cycle before, or -1. Bit 0 is high
  // in a cycle when the gate was high in one of the 13 cycles before it.
  function automatic longint next_active_change(input int number, input longint from_cycle);
    int control, length;
    logic [191:0] word;
    bit now_active, before_active;
    control = field(segment_base + number, 0);
    length = field(segment_base + number, 1);
    for (longint i = from_cycle - segment_start; i < longint'(length); i++) begin
      if (i < 1) continue;
      now_active = 1'b0;
      before_active = 1'b0;
      for (longint j = i - 14; j < i; j++) begin
        if (j < 0) continue;
        word = case_mem[control + int'(j)];
        if (word[0] && j >= i - 13) now_active = 1'b1;
        if (word[0] && j < i - 1) before_active = 1'b1;
      end
      if (now_active != before_active) return segment_start + i;
    end
    return -1;
  endfunction

  // The first hold of a segment under way at or after a cycle, or -1
  function automatic longint next_hold(input int number, input longint from_cycle);
    int control, length;
    logic [191:0] word;
    control = field(segment_base + number, 0);
    length = field(segment_base + number, 1);
    for (longint i = from_cycle - segment_start; i < longint'(length); i++) begin
      if (i < 0) continue;
      word = case_mem[control + int'(i)];
      if (word[0] && !word[1]) return segment_start + i;
    end
    return -1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_segment_cycle(input longint offset);
    while (cycle < segment_start + offset) @(posedge clk);
  endtask

  // Resets

  // Every run starts with both pins high for three aclk edges, so that the
  // synchronizers hold 1 from any start state, and then asserts both.
  task automatic start_resets(input bit axi_first);
    repeat (3) @(posedge aclk);
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_core_asserted();
    axi_checking = 1'b1;
    edge_checking = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    repeat (2) @(posedge aclk);
    if (axi_first) begin
      release_axi_reset();
      repeat (3) @(posedge clk);
      release_core_reset();
    end else begin
      release_core_reset();
      repeat (3) @(posedge aclk);
      release_axi_reset();
    end
    repeat (4) @(posedge aclk);
    check_beams();
  endtask

  // The pin rises a quarter of a clk period after an aclk edge. The task
  // returns in the first cycle after the release edge, so that the next AXI
  // request is driven in the first aclk cycle after the reset has ended.
  task automatic release_core_reset();
    @(posedge aclk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_core_release();
  endtask

  task automatic release_axi_reset();
    @(posedge aclk);
    #(period_ns / 4.0);
    aresetn = 1'b1;
    wait_axi_release();
  endtask

  // Plays a segment with a core reset whose assertion edge begins the cycle
  // of an expected output beat (shown) or the cycle before it (cut), so the
  // beat is still on ser_data in the first case and cleared in the second.
  // The beat is the count-th one due with ser_first as given and data other
  // than 0, and the segment starts in a cycle that puts that edge on aclk.
  task automatic play_reset_at_output(input int number, input bit first, input int count, input bit shown,
                                      input int low_cycles);
    int seen, index, descriptor;
    longint offset, assertion;
    descriptor = segment_base + number;
    index = -1;
    seen = 0;
    for (int i = field(descriptor, 3); i < field(descriptor, 3) + field(descriptor, 4); i++) begin
      if (case_mem[i][64] != first || case_mem[i][63:0] == 64'd0) continue;
      seen++;
      if (seen == count) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail("no output beat to place a core reset at");
      return;
    end
    offset = longint'(case_mem[index][107:88]) - (shown ? 1 : 2);
    @(negedge clk);
    while (!aclk_edge_at(in_progress() + 1 + offset)) @(negedge clk);
    fork
      play(number, 1'b0);
      begin
        wait (segment_running);
        assertion = segment_start + offset;
        while (in_progress() < assertion - 2) @(negedge clk);
        #(period_ns * random_phase() / 2.0);
        rst_n = 1'b0;
        wait_cycles(low_cycles);
        release_core_reset();
      end
    join
  endtask

  // Plays a segment while the core reset ends, with the release edge
  // beginning the segment's given cycle. The pin rises a quarter period
  // after an aclk edge, the next two aclk edges see it high, and the second
  // is the release edge.
  task automatic play_from_release(input int number, input int first_cycle);
    longint release_cycle;
    @(posedge aclk);
    release_cycle = cycle + 5;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    fork
      play(number, 1'b0);
      begin
        wait (segment_running);
        if (segment_start + longint'(first_cycle) != release_cycle)
          fail($sformatf("segment %0d starts in cycle %0d, its cycle %0d is not the first after the release (%0d)",
                         number, segment_start, first_cycle, release_cycle));
        wait_core_release();
        if (in_progress() != release_cycle)
          fail($sformatf("the core reset ended in cycle %0d, expected %0d", in_progress(), release_cycle));
      end
    join
  endtask

  // Checks shared by the runs

  task automatic print_gate_low();
    string text;
    text = "";
    for (int i = 1; i < 31; i++)
      if (gate_low_runs[i] != 0) text = {text, $sformatf(" %0d x%0d,", i, gate_low_runs[i])};
    if (gate_low_runs[31] != 0) text = {text, $sformatf(" 31 or more x%0d,", gate_low_runs[31])};
    if (text == "") text = " none,";
    $display("firings started after the gate was low for (cycles x times):%s", text.substr(0, text.len() - 2));
  endtask

  task automatic require_short_gaps();
    for (int i = 1; i <= 3; i++)
      if (gate_low_runs[i] == 0) fail($sformatf("no firing started after the gate was low for exactly %0d cycles", i));
  endtask

  task automatic read_all_config();
    for (int e = 0; e < 64; e++) read_reg(12'h100 + 12'(4 * e));
    for (int b = 0; b < beams; b++)
      for (int e = 0; e < 64; e++) read_reg(12'h200 + 12'(256 * b + 4 * e));
  endtask

  task automatic check_beams();
    read_reg(12'h008);
    if (last_rdata != beams) begin
      fail($sformatf("BEAMS reads %0d, the case files were written for %0d beams (model/mbf_cases.py --beams)",
                     last_rdata, beams));
      finish_run();
    end
  endtask

  // Reset sweeps around a pending handoff
  // One pin falls at a random point of a chosen clk cycle, relative to the
  // handoff of a transfer, and stays low for the 30 ns minimum or longer.
  // The bins count the trials by the clk cycle of the fall, relative to the
  // clk edge on which the core takes the request (AXI reset) or to the aclk
  // edge on which the core's response reaches the slave (core reset).

  localparam int SWEEP_LOW = -16;
  localparam int SWEEP_BINS = 40;
  localparam int SWEEP_KINDS = 5;

  int sweep_hits [SWEEP_KINDS][SWEEP_BINS];
  int path_falls [2][SWEEP_BINS];
  int path_assertions [2][SWEEP_BINS];
  int sweep_held = 0;
  int sweep_caught = 0;
  int sweep_dropped = 0;
  int response_latency [SWEEP_KINDS];
  bit sweep_trace = 1'b0;

  function automatic logic [11:0] sweep_address(input int kind, input int index);
    int element, beam;
    element = (7 * index + 3) % 64;
    beam = index % beams;
    return (kind == 1 || kind == 3) ? 12'h200 + 12'(256 * beam + 4 * element) : 12'h100 + 12'(4 * element);
  endfunction

  // kind: 0 DELAY write, 1 STEER write, 2 DELAY read, 3 STEER read, 4 DELAY
  // write with a partial strobe, which the core refuses. Every field that a
  // write carries differs from the register's value.
  task automatic sweep_transfer(input int kind, input logic [11:0] address);
    if (kind < 2) axi_write(address, ~shadow_value(address) & address_mask(address), 4'hF, 0, NO_RESET);
    else if (kind == 4) axi_write(address, ~shadow_value(address) & address_mask(address), 4'b0111, 0, NO_RESET);
    else axi_read(address, 0, NO_RESET);
  endtask

  task automatic sweep_pulse(input bit core, input real fall_at, input bit shortest, output longint fall_cycle);
    real rise_at;
    rise_at = shortest ? fall_at + 4.0 : $floor(fall_at) + 5.0 + real'(random_word() % 3) + random_phase();
    #(fall_at * period_ns);
    if (core) rst_n = 1'b0;
    else aresetn = 1'b0;
    fall_cycle = in_progress();
    #((rise_at - fall_at) * period_ns);
    if (core) rst_n = 1'b1;
    else aresetn = 1'b1;
  endtask

  task automatic sweep_record(input int kind, input int bin);
    if (bin >= SWEEP_LOW && bin < SWEEP_LOW + SWEEP_BINS) sweep_hits[kind][bin - SWEEP_LOW]++;
  endtask

  task automatic sweep_clear();
    for (int kind = 0; kind < SWEEP_KINDS; kind++)
      for (int bin = 0; bin < SWEEP_BINS; bin++) sweep_hits[kind][bin] = 0;
    for (int scan = 0; scan < 2; scan++) begin
      for (int bin = 0; bin < SWEEP_BINS; bin++) begin
        path_falls[scan][bin] = 0;
        path_assertions[scan][bin] = 0;
      end
    end
    sweep_held = 0;
    sweep_caught = 0;
    sweep_dropped = 0;
  endtask

  task automatic sweep_check(input string name, input int low, input int high);
    int missing;
    missing = 0;
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      for (int bin = low; bin <= high; bin++) begin
        if (sweep_hits[kind][bin - SWEEP_LOW] == 0) begin
          $display("%s sweep: no pin fall %0d cycles from the handoff of transfer kind %0d", name, bin, kind);
          missing++;
        end
      end
    end
    if (missing != 0) fail($sformatf("%s sweep left %0d cycles around the handoff untried", name, missing));
  endtask

  // The response latency is not part of the interface, so each sweep
  // measures it for every kind of transfer first.
  task automatic measure_latencies(input string name, output int latest);
    latest = 0;
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      sweep_transfer(kind, sweep_address(kind, 63));
      response_latency[kind] = int'(last_response_edge - accept_cycle);
      if (response_latency[kind] > latest) latest = response_latency[kind];
    end
    $display("%s sweep: response latencies %0d %0d %0d %0d %0d cycles (DELAY write, STEER write, DELAY read, STEER read, refused write)",
             name, response_latency[0], response_latency[1], response_latency[2], response_latency[3], response_latency[4]);
    write_ok(12'h004, 32'h0000_0004);
  endtask

  // The drive is 7.5 clk periods after an aclk edge, so the request is
  // accepted 10 cycles after it and taken by the core on the next clk edge.
  // A STEER read's register holds a value above 7 first, so that an answer
  // that outlived the reset can't pass for the STATUS read that follows it.
  task automatic axi_sweep_trial(input int kind, input int offset, input int index);
    logic [11:0] address;
    longint fall_cycle, accepted;
    bit was_accepted, dropped;
    address = sweep_address(kind, index);
    if (kind == 3) write_ok(address, (random_word() | 32'h0000_0100) & address_mask(address));
    @(posedge aclk);
    fork
      begin
        #(7.0 * period_ns);
        sweep_transfer(kind, address);
        was_accepted = last_accepted;
        dropped = last_dropped;
        accepted = accept_cycle;
      end
      sweep_pulse(1'b0, 11.0 + real'(offset) + random_phase(), index % 2 == 0, fall_cycle);
    join
    wait_axi_release();
    read_reg(12'h004);
    read_reg(address);
    if (kind == 4) write_ok(12'h004, 32'h0000_0004);
    if (!was_accepted) sweep_held++;
    else sweep_record(kind, int'(fall_cycle - 1 - (accepted + 1)));
    if (was_accepted && kind == 3) path_record(1'b0, fall_cycle, accepted);
    if (dropped) sweep_dropped++;
    if (sweep_trace)
      $display("AXI reset sweep: transfer %0d to %03h, pin falls in cycle %0d, %s in cycle %0d%s",
               kind, address, fall_cycle, was_accepted ? "accepted" : "not accepted", accepted,
               dropped ? ", dropped" : "");
  endtask

  task automatic core_sweep_trial(input int kind, input int offset, input int index);
    logic [11:0] address;
    longint fall_cycle, accepted;
    bit caught;
    address = sweep_address(kind, index);
    // A read has something other than the reset value to return.
    if (kind == 2 || kind == 3) write_ok(address, (random_word() | 32'd1) & address_mask(address));
    @(posedge aclk);
    fork
      begin
        #(7.0 * period_ns);
        sweep_transfer(kind, address);
        caught = last_caught;
        accepted = accept_cycle;
      end
      sweep_pulse(1'b1, 10.0 + real'(offset) + random_phase(), index % 2 == 0, fall_cycle);
    join
    wait_core_release();
    read_reg(12'h004);
    read_reg(address);
    if (kind == 4) write_ok(12'h004, 32'h0000_0004);
    if (core_assert_between(fall_cycle - 1, accepted - 1)) sweep_held++;
    else sweep_record(kind, int'(fall_cycle - 1 - (accepted + response_latency[kind])));
    if (caught) sweep_caught++;
    if (sweep_trace)
      $display("core reset sweep: transfer %0d to %03h, pin falls in cycle %0d, accepted in cycle %0d%s",
               kind, address, fall_cycle, accepted, caught ? ", caught" : "");
  endtask

  // The STEER read's path under an AXI reset, by the cycle of the pin's fall
  // and by the assertion edge, both counted from the accepting edge. A fall
  // from 4 cycles before that edge asserts the reset on it.
  localparam int PATH_LOW = -4;

  task automatic path_record(input bit scan, input longint fall_cycle, input longint accepted);
    int bin;
    bin = int'(fall_cycle - 1 - accepted) - PATH_LOW;
    if (bin >= 0 && bin < SWEEP_BINS) path_falls[scan][bin]++;
    for (longint c = fall_cycle; c <= fall_cycle + 4; c++) begin
      if (axi_assert_hist[slot(c)]) begin
        bin = int'(c - accepted) - PATH_LOW;
        if (bin >= 0 && bin < SWEEP_BINS) path_assertions[scan][bin]++;
        break;
      end
    end
  endtask

  // With the synchronizers bypassed the release comes on the first aclk
  // edge that sees the pin high, and a request held through the reset is
  // accepted on the next. A STATUS read held through the shortest pulse
  // after a STEER read then waits for the core while the STEER read's answer
  // can still arrive, which the core must drop. The pin falls from the cycle
  // that begins on the accepting edge to the one before the response edge,
  // so that no response is formed.
  task automatic scan_path_trial(input int offset, input int index);
    logic [11:0] address;
    longint fall_cycle, accepted;
    bit was_accepted;
    address = sweep_address(3, index);
    write_ok(address, (random_word() | 32'h0000_0100) & address_mask(address));
    @(posedge aclk);
    fork
      begin
        #(7.0 * period_ns);
        sweep_transfer(3, address);
        was_accepted = last_accepted;
        accepted = accept_cycle;
        if (last_dropped) axi_read(12'h004, 0, HELD_THROUGH_AXI_RESET);
      end
      sweep_pulse(1'b0, 11.0 + real'(offset) + random_phase(), 1'b1, fall_cycle);
    join
    wait_axi_release();
    read_reg(12'h004);
    read_reg(address);
    if (!was_accepted) sweep_held++;
    else path_record(1'b1, fall_cycle, accepted);
    if (sweep_trace)
      $display("AXI reset sweep, synchronizers bypassed: STEER read of %03h, pin falls in cycle %0d, %s in cycle %0d",
               address, fall_cycle, was_accepted ? "accepted" : "not accepted", accepted);
  endtask

  task automatic path_check(input bit scan);
    int missing, tried, low, high, first_edge, last_edge;
    string falls, edges, mode;
    low = scan ? 0 : PATH_LOW;
    high = scan ? response_latency[3] - 1 : response_latency[3];
    first_edge = scan ? 2 : 0;
    last_edge = scan ? response_latency[3] : response_latency[3] + 4;
    mode = scan ? ", synchronizers bypassed" : "";
    missing = 0;
    tried = 0;
    falls = "";
    edges = "";
    for (int offset = low; offset <= high; offset++) begin
      falls = {falls, $sformatf(" %0d", path_falls[scan][offset - PATH_LOW])};
      if (path_falls[scan][offset - PATH_LOW] == 0) begin
        $display("AXI reset sweep%s: no pin fall %0d cycles from the edge that accepts a STEER read", mode, offset);
        missing++;
      end else begin
        tried++;
      end
    end
    for (int offset = first_edge; offset <= last_edge; offset += 2) begin
      edges = {edges, $sformatf(" %0d", path_assertions[scan][offset - PATH_LOW])};
      if (offset <= response_latency[3] && path_assertions[scan][offset - PATH_LOW] == 0) begin
        $display("AXI reset sweep%s: no assertion edge %0d cycles after the edge that accepts a STEER read", mode, offset);
        missing++;
      end
    end
    $display("AXI reset sweep over the STEER read's path%s: pin fell in %0d of the %0d cycles from %0d to %0d after the accepting edge, the response edge being %0d after it (trials per cycle:%s)",
             mode, tried, high - low + 1, low, high, response_latency[3], falls);
    $display("AXI reset sweep over the STEER read's path%s: assertion edges on every aclk edge from %0d to %0d cycles after the accepting edge (trials per edge:%s)",
             mode, first_edge, last_edge, edges);
    if (missing != 0) fail($sformatf("AXI reset sweep%s left %0d cycles of the STEER read's path untried", mode, missing));
  endtask

  // The pin falls from 6 cycles before to 5 after the core takes the
  // request, and for a STEER read on to 2 after its response. The STEER
  // read's path is then swept again with the synchronizers bypassed (see
  // scan_path_trial).
  task automatic axi_sweep();
    int index, latest;
    sweep_clear();
    measure_latencies("AXI reset", latest);
    outside_resets = 1'b1;
    index = 0;
    for (int offset = -6; offset <= response_latency[3] + 1; offset++) begin
      for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
        if (offset > 5 && kind != 3) continue;
        axi_sweep_trial(kind, offset, index);
        index++;
      end
    end
    @(negedge clk);
    scan_mode = 1'b1;
    wait_cycles(4);
    for (int offset = -1; offset <= response_latency[3] - 2; offset++) begin
      scan_path_trial(offset, index);
      index++;
    end
    @(negedge clk);
    scan_mode = 1'b0;
    wait_cycles(8);
    outside_resets = 1'b0;
    $display("AXI reset sweep: %0d trials, %0d requests withdrawn before acceptance, %0d transfers dropped",
             index, sweep_held, sweep_dropped);
    sweep_check("AXI reset", -4, 4);
    path_check(1'b0);
    path_check(1'b1);
    if (sweep_held == 0) fail("AXI reset sweep: no request met the reset before its acceptance");
    if (sweep_dropped == 0) fail("AXI reset sweep: no transfer was dropped");
  endtask

  // The pin falls from 6 cycles before the acceptance to 4 after the
  // response reaches the slave, as measured for each kind of transfer.
  task automatic core_sweep();
    int index, latest;
    sweep_clear();
    measure_latencies("core reset", latest);
    index = 0;
    for (int offset = -6; offset <= latest + 4; offset++) begin
      for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
        if (offset > response_latency[kind] + 4) continue;
        core_sweep_trial(kind, offset, index);
        index++;
      end
    end
    $display("core reset sweep: %0d trials, %0d requests held off, %0d transfers caught",
             index, sweep_held, sweep_caught);
    sweep_check("core reset", -6, 2);
    if (sweep_held == 0) fail("core reset sweep: no request was held off by the reset");
    if (sweep_caught == 0) fail("core reset sweep: no transfer was caught by the reset");
  endtask

  // Runs

  task automatic run_workload();
    longint window_start_ns, window_end_ns;
    start_resets(1'b1);
    read_reg(12'h000);
    read_reg(12'h008);
    $display("FIGURE beams %0d", last_rdata);
    window_segment = 0;
    window_offset = segment_first_frame(0, 2);
    play(0, 1'b1);
    window_start_ns = longint'(window_start_time);
    window_end_ns = longint'($realtime);
    play(1, 1'b1);
    read_reg(12'h004);
    begin
      longint beats_per_group, sums;
      beats_per_group = longint'((beams + 1) / 2);
      sums = window_beats * 2 - longint'(beams % 2) * (window_beats / beats_per_group);
      $display("FIGURE sums_per_16_cycles %0d", sums * 16 / (window_high - window_low));
      if (sums * 16 / (window_high - window_low) < 4 * beams) fail("throughput below four sums per beam per 16 cycles");
    end
    if (groups_after_holds != 0) fail("holds in the workload run");
    $display("FIGURE latency_cycles %0d", sum_latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE traffic_start_ns %0d", window_start_ns);
    $display("FIGURE traffic_end_ns %0d", window_end_ns);
  endtask

  task automatic run_latency();
    start_resets(1'b0);
    play(0, 1'b1);
    if (latency_min != latency_max) fail($sformatf("L varies from %0d to %0d", latency_min, latency_max));
    if (sum_latency_max > 32) fail($sformatf("a sum left %0d cycles after its subarray's last beat", sum_latency_max));
    if (groups_seen == 0 || groups_after_holds != 0) fail("no output groups, or holds in the latency run");
    for (int b = 0; b < beams; b++) if (beam_sums[b] != groups_seen) fail($sformatf("beam %0d timed in %0d of %0d groups", b, beam_sums[b], groups_seen));
    require_short_gaps();
    $display("FIGURE latency_cycles %0d", sum_latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  task automatic run_datapath();
    start_resets(1'b1);
    play(0, 1'b1);
    play(1, 1'b1);
    read_reg(12'h004);
  endtask

  // STATUS reads aimed at the cycle in which bit 0 changes and at the one
  // before, in turn, so that it is read on both sides of its changes
  task automatic run_gate();
    start_resets(1'b0);
    play(0, 1'b1);
    read_reg(12'h004);
    fork
      play(1, 1'b1);
      begin
        longint change;
        wait (segment_running);
        for (int trial = 0; ; trial++) begin
          change = next_active_change(1, in_progress() + 8);
          if (change < 0) break;
          while (in_progress() < change - 5 - longint'(trial % 2)) @(negedge clk);
          axi_read(12'h004, 0, NO_RESET);
        end
      end
    join
    read_reg(12'h004);
    require_short_gaps();
    for (int i = 0; i < 2; i++)
      if (status_shifts[i] == 0) fail($sformatf("no STATUS read would differ with %s", status_shift_name[i]));
  endtask


  task automatic run_hold();
    start_resets(1'b1);
    play(0, 1'b1);
    wait_cycles(4);
    read_reg(12'h004);
    if (last_rdata[1] !== 1'b1) fail("underrun flag not set by holds");
    write_ok(12'h004, 32'h0000_0002);
    read_reg(12'h004);
    play(1, 1'b1);
    read_reg(12'h004);
    if (last_rdata[1] !== 1'b0) fail("underrun flag set without a hold");

    // A clear while holds go on leaves the flag set
    fork
      play(2, 1'b1);
      begin
        wait_segment_cycle(40);
        write_ok(12'h004, 32'h0000_0002);
        wait_segment_cycle(70);
        read_reg(12'h004);
        if (last_rdata[1] !== 1'b1) fail("underrun flag cleared while holds go on");
      end
    join
    write_ok(12'h004, 32'hFFFF_FFFF);
    read_reg(12'h004);
    play(3, 1'b1);
    read_reg(12'h004);

    // Holds at the ends of an extended window, holds while a group leaves,
    // and holds of firings that start while the previous one drains
    for (int number = 4; number < segment_count - 1; number++) begin
      play(number, 1'b1);
      read_reg(12'h004);
    end
    for (int position = 0; position < (beams + 1) / 2; position++) begin
      if (beats_over_holds[position] == 0)
        fail($sformatf("no beat %0d of a group was on ser_data with the advance register low", position));
    end

    // STATUS reads and clears driven from 5 cycles before to 2 after single
    // holds, 31 to 37 cycles apart. Each read follows a clear after the hold
    // before, and each clear is read back before the next hold.
    fork
      play(segment_count - 1, 1'b1);
      begin
        longint hold;
        int offset;
        wait (segment_running);
        for (int trial = 0; ; trial++) begin
          offset = trial % 8 - 5;
          hold = next_hold(segment_count - 1, in_progress() + 20);
          if (hold < 0) break;
          while (in_progress() < hold - 18) @(negedge clk);
          write_ok(12'h004, 32'h0000_0002);
          while (in_progress() < hold + offset) @(negedge clk);
          axi_read(12'h004, 0, NO_RESET);
          hold = next_hold(segment_count - 1, in_progress() + 12);
          if (hold < 0) break;
          while (in_progress() < hold + offset) @(negedge clk);
          axi_write(12'h004, 32'h0000_0002, 4'hF, 0, NO_RESET);
          axi_read(12'h004, 0, NO_RESET);
        end
      end
    join
    for (int i = 2; i < 6; i++)
      if (status_shifts[i] == 0) fail($sformatf("no STATUS read would differ with %s", status_shift_name[i]));
  endtask

  task automatic run_reset_core();
    start_resets(1'b1);
    configure(1);

    // Mid-traffic, with a read in flight and the gate high across the release
    fork
      play(0, 1'b0);
      begin
        wait_segment_cycle(100);
        while (ser_valid !== 1'b1) @(posedge clk);
        read_reg(12'h004);
        axi_read(12'h200 + 12'(256 * 1 + 4 * 5), 0, CORE_ON_DECISION);
        if (!last_got || !last_caught) fail("read in flight at the core reset not answered as caught by it");
        wait_cycles(12);
        release_core_reset();
        axi_read(12'h000, 0, NO_RESET);
        read_reg(12'h004);
        if (afe_gate !== 1'b1 || last_rdata[0] !== 1'b1)
          fail($sformatf("STATUS %08h with the gate high since before the core reset ended", last_rdata));
        write_ok(12'h100 + 12'd4, 32'h0000_0005);
        if (last_resp !== SLVERR) fail("DELAY write taken with the gate high after the core reset");
        read_reg(12'h004);
        wait_cycles(20);
      end
    join
    read_reg(12'h004);
    read_all_config();
    play(1, 1'b1);

    // Mid-transfer write, then an access in the first aclk cycle after the reset
    write_ok(12'h100 + 12'd24, 32'h0000_0011);
    axi_write(12'h100 + 12'd20, 32'h0000_0007, 4'hF, 0, CORE_ON_DECISION);
    if (!last_got || !last_caught) fail("write in flight at the core reset not answered as caught by it");
    repeat (6) @(posedge aclk);
    release_core_reset();
    axi_write(12'h100 + 12'd24, 32'h0000_0009, 4'hF, 0, NO_RESET);
    read_reg(12'h100 + 12'd20);
    read_reg(12'h100 + 12'd24);
    read_reg(12'h004);

    // Refused writes caught by a core reset on their decision edge leave
    // STATUS bit 2 clear.
    axi_write(12'h00C, 32'h0000_0001, 4'hF, 0, CORE_ON_DECISION);
    if (!last_got || !last_caught) fail("refused write in flight at the core reset not answered as caught by it");
    repeat (6) @(posedge aclk);
    release_core_reset();
    read_reg(12'h004);
    if (last_rdata[2] !== 1'b0) fail("STATUS bit 2 set after a core reset caught a write to an unmapped address");
    axi_write(12'h100 + 12'd28, 32'h0000_000B, 4'b1110, 0, CORE_ON_DECISION);
    if (!last_got || !last_caught) fail("refused write in flight at the core reset not answered as caught by it");
    repeat (6) @(posedge aclk);
    release_core_reset();
    read_reg(12'h004);
    if (last_rdata[2] !== 1'b0) fail("STATUS bit 2 set after a core reset caught a write with a partial strobe");
    read_reg(12'h100 + 12'd28);

    // A read waiting for rready when the core is reset
    fork
      axi_read(12'h100 + 12'd24, 12, NO_RESET);
      begin
        wait (s_axi_rvalid === 1'b1);
        wait_cycles(3);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(6);
        release_core_reset();
      end
    join
    wait_cycles(6);
    read_reg(12'h100 + 12'd24);

    // Synchronizers bypassed
    @(negedge clk);
    scan_mode = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    aresetn = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge aclk);
    read_reg(12'h004);
    play(2, 1'b1);
    read_reg(12'h004);

    // An AXI reset meets a read response waiting for its ready, and the
    // bypassed synchronizer must clear rvalid at once.
    axi_read(12'h008, 0, AXI_ON_RESPONSE);
    if (last_got) fail("read with its response pending got through an AXI reset in scan mode");
    wait_cycles(4);
    release_axi_reset();

    // The pin rises in the middle of a cycle with the gate low, which stays
    // low for one more cycle. A bypassed synchronizer lets the core sample
    // both, so the firing starts when the gate rises. The synchronized
    // release would come later, with the gate already high.
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(5);
    fork
      play(4, 1'b0);
      begin
        wait (segment_running);
        @(negedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
    join
    read_reg(12'h004);
    @(negedge clk);
    scan_mode = 1'b0;
    wait_cycles(8);
    read_reg(12'h000);

    // The first cycle after a core reset. The gate low in the last cycle of
    // the reset and high from the first starts nothing, and low in the first
    // and high from the second starts a firing in the second.
    for (int number = 5; number <= 6; number++) begin
      @(negedge clk);
      rst_n = 1'b0;
      wait_core_asserted();
      wait_cycles(4);
      play_from_release(number, 3);
      read_reg(12'h004);
    end
    if (groups_in_segment[5] != 0 || groups_in_segment[6] == 0)
      fail($sformatf("%0d output groups after the gate rose in the first cycle, %0d after it rose in the second",
                     groups_in_segment[5], groups_in_segment[6]));

    // Core resets asserted on the edge that begins the cycle of a group's
    // first beat, which still leaves, and on the edge before, which stops it
    configure(field(segment_base + 3, 5));
    play_reset_at_output(3, 1'b1, 2, 1'b1, 4);
    play_reset_at_output(3, 1'b1, 2, 1'b0, 4);
    if (core_resets_showing_first == 0) fail("no core reset was asserted on the edge that puts out a group's first beat");
    if (core_resets_cutting_first == 0) fail("no core reset was asserted on the edge before a group's first beat");

    // One transfer leaves the core's answers odd in number, then core resets
    // alone around a beat with ser_valid high and ser_first low, then transfers.
    read_reg(12'h000);
    play_reset_at_output(3, 1'b0, 1, 1'b1, 5);
    play_reset_at_output(3, 1'b0, 4, 1'b0, 5);
    if (core_resets_showing_valid == 0) fail("no core reset was asserted on the edge that puts out a beat with ser_first low");
    if (core_resets_cutting_valid == 0) fail("no core reset was asserted on the edge before a beat with ser_first low");
    read_reg(12'h000);
    write_ok(12'h100 + 12'd60, 32'h0000_0013);
    read_reg(12'h100 + 12'd60);
    write_ok(12'h200 + 12'(256 * (beams - 2) + 4 * 17), 32'h0155_A5C3);
    read_reg(12'h200 + 12'(256 * (beams - 2) + 4 * 17));
    write_ok(12'h00C, 32'h0000_0001);
    read_reg(12'h004);
    axi_write_read(12'h100 + 12'd60, 32'h0000_0007);
    read_reg(12'h7F0);
    write_ok(12'h004, 32'h0000_0004);
    read_reg(12'h004);

    // Core resets asserted on the edge that accepts a read and then a write:
    // the ready was high in the cycle before, so both are accepted and caught.
    fork
      axi_read(12'h100 + 12'd60, 0, CORE_ON_ACCEPT);
      begin
        wait (rst_n === 1'b0);
        wait_cycles(6);
        release_core_reset();
      end
    join
    if (!last_caught) fail("read accepted on the assertion edge not answered as caught by the core reset");
    write_ok(12'h100 + 12'd60, 32'h0000_0015);
    fork
      axi_write(12'h100 + 12'd56, 32'h0000_001E, 4'hF, 0, CORE_ON_ACCEPT);
      begin
        wait (rst_n === 1'b0);
        wait_cycles(6);
        release_core_reset();
      end
    join
    if (!last_caught) fail("write accepted on the assertion edge not answered as caught by the core reset");
    read_reg(12'h100 + 12'd56);
    read_reg(12'h100 + 12'd60);
    if (core_resets_on_ready < 2) fail("no core reset was asserted on an edge that accepts");

    // Core resets asserted on the edge that first samples a read and then a
    // write: nothing is accepted until the reset has ended, and the held
    // requests then complete as usual.
    write_ok(12'h100 + 12'd60, 32'h0000_0016);
    fork
      axi_read(12'h100 + 12'd60, 0, CORE_BEFORE_READY);
      begin
        wait (rst_n === 1'b0);
        wait_cycles(6);
        release_core_reset();
      end
    join
    if (last_caught || last_resp !== OKAY) fail("read held off by a core reset was not answered as usual");
    fork
      axi_write(12'h100 + 12'd56, 32'h0000_001D, 4'hF, 0, CORE_BEFORE_READY);
      begin
        wait (rst_n === 1'b0);
        wait_cycles(6);
        release_core_reset();
      end
    join
    if (last_caught || last_resp !== OKAY) fail("write held off by a core reset was not answered as usual");
    read_reg(12'h100 + 12'd56);
    if (core_resets_on_request < 2) fail("no core reset was asserted on an edge that first samples a request");
    if (core_releases_on_request < 2) fail("no core release edge met a pending request");

    // rst_n falling in every clk cycle around a transfer's response
    core_sweep();
    read_reg(12'h004);
    read_all_config();
  endtask

  task automatic run_reset_axi();
    start_resets(1'b0);
    configure(1);
    axi_write(12'h000, 32'h0, 4'hF, 0, NO_RESET);

    fork
      play(0, 1'b0);
      begin
        wait_segment_cycle(50);
        axi_read(12'h004, 0, AXI_ON_DECISION);
        if (last_got) fail("read caught by an AXI reset got a response");
        repeat (2) @(posedge aclk);
        release_axi_reset();
        axi_read(12'h100 + 12'd28, 0, NO_RESET);
        read_reg(12'h004);
        axi_write(12'h100 + 12'd32, 32'h0000_0003, 4'hF, 0, NO_RESET);
        read_reg(12'h004);
        write_ok(12'h004, 32'h0000_0004);
        read_reg(12'h004);
        axi_write(12'h200 + 12'(256 * 2 + 4 * 11), 32'h0000_1234, 4'hF, 4, NO_RESET);
        axi_read(12'h008, 4, NO_RESET);
      end
    join

    // A write caught on its decision edge is dropped whole
    begin
      logic [31:0] old_value;
      old_value = shadow_value(12'h200 + 12'(256 * 2 + 4 * 10));
      axi_write(12'h200 + 12'(256 * 2 + 4 * 10), ~old_value & 32'h07FF_FFFF, 4'hF, 0, AXI_ON_DECISION);
      if (last_got) fail("write caught by an AXI reset got a response");
      @(posedge aclk);
      release_axi_reset();
      axi_read(12'h200 + 12'(256 * 2 + 4 * 10), 0, NO_RESET);
    end

    // A write whose response waits for bready when the AXI reset comes
    begin
      logic [31:0] old_value;
      old_value = shadow_value(12'h100 + 12'd36);
      axi_write(12'h100 + 12'd36, ~old_value & 32'h1F, 4'hF, 0, AXI_ON_RESPONSE);
      if (last_got) fail("write with its response pending got through an AXI reset");
      @(posedge aclk);
      release_axi_reset();
      axi_read(12'h100 + 12'd36, 0, NO_RESET);
    end

    // A read whose response waits for rready
    axi_read(12'h100 + 12'd40, 0, AXI_ON_RESPONSE);
    if (last_got) fail("read with its response pending got through an AXI reset");
    @(posedge aclk);
    release_axi_reset();

    // AXI resets asserted on the edge that accepts a write and then a read:
    // both are taken and dropped whole, without a response.
    begin
      logic [31:0] old_value;
      old_value = shadow_value(12'h100 + 12'd44);
      axi_write(12'h100 + 12'd44, ~old_value & 32'h1F, 4'hF, 0, AXI_ON_ACCEPT);
      if (!last_accepted || last_got) fail("write accepted on the AXI assertion edge was not dropped");
      @(posedge aclk);
      release_axi_reset();
      read_reg(12'h100 + 12'd44);
      axi_read(12'h100 + 12'd44, 0, AXI_ON_ACCEPT);
      if (!last_accepted || last_got) fail("read accepted on the AXI assertion edge was not dropped");
      @(posedge aclk);
      release_axi_reset();
      read_reg(12'h000);
    end
    if (axi_resets_on_handshake < 4) fail($sformatf("only %0d AXI resets met a ready or valid high", axi_resets_on_handshake));

    // AXI resets asserted on the edge that first samples a write and then a
    // read: neither is accepted, and the requests are withdrawn.
    begin
      logic [31:0] old_value;
      old_value = shadow_value(12'h100 + 12'd48);
      axi_write(12'h100 + 12'd48, ~old_value & 32'h1F, 4'hF, 0, AXI_BEFORE_READY);
      if (last_accepted) fail("write accepted in an AXI reset");
      @(posedge aclk);
      release_axi_reset();
      read_reg(12'h100 + 12'd48);
      axi_read(12'h100 + 12'd48, 0, AXI_BEFORE_READY);
      if (last_accepted) fail("read accepted in an AXI reset");
      @(posedge aclk);
      release_axi_reset();
      read_reg(12'h000);
    end
    if (axi_resets_on_request < 2) fail("no AXI reset was asserted on an edge that first samples a request");

    // A write and then a read driven in an AXI reset and held through its
    // release: no ready in the aclk cycle that begins on the release edge,
    // and both then complete as usual.
    fork
      axi_write(12'h100 + 12'd52, 32'h0000_0019, 4'hF, 0, AXI_ACROSS_RELEASE);
      begin
        wait (aresetn === 1'b0);
        wait_cycles(6);
        release_axi_reset();
      end
    join
    if (!last_got || last_resp !== OKAY) fail("write held through an AXI reset was not answered as usual");
    fork
      axi_read(12'h100 + 12'd52, 0, AXI_ACROSS_RELEASE);
      begin
        wait (aresetn === 1'b0);
        wait_cycles(6);
        release_axi_reset();
      end
    join
    if (!last_got || last_resp !== OKAY) fail("read held through an AXI reset was not answered as usual");
    if (axi_releases_on_request < 2) fail("no AXI release edge met a pending request");

    // Refused writes and flag clears dropped by an AXI reset. A write handed
    // to the core before the assertion edge sets or clears STATUS bit 2, and
    // one accepted on the assertion edge changes nothing.
    write_ok(12'h004, 32'h0000_0004);
    dropped_flag_write(12'h00C, 32'h0000_0001, 4'hF, AXI_ON_DECISION, 1'b1);
    dropped_flag_write(12'h004, 32'h0000_0004, 4'hF, AXI_ON_ACCEPT, 1'b1);
    dropped_flag_write(12'h004, 32'h0000_0004, 4'hF, AXI_ON_DECISION, 1'b0);
    dropped_flag_write(12'h100 + 12'd56, 32'h0000_000A, 4'b0011, AXI_ON_ACCEPT, 1'b0);
    dropped_flag_write(12'h100 + 12'd56, 32'h0000_000A, 4'b0011, AXI_ON_DECISION, 1'b1);
    read_reg(12'h100 + 12'd56);
    write_ok(12'h004, 32'h0000_0004);

    // aresetn falling in every clk cycle around the core taking a request
    axi_sweep();
    read_reg(12'h004);
    read_all_config();
    play(1, 1'b1);
    read_reg(12'h004);

    $display("AXI resets on a transfer waiting for its response: %0d, payload replaced on the assertion edge: %0d",
             axi_resets_on_open, payloads_replaced);
    $display("writes dropped by an AXI reset: %0d handed to the core before the assertion edge, %0d accepted on it",
             dropped_taken_count, dropped_untaken_count);
    if (axi_resets_on_open == 0) fail("no AXI reset was asserted while a transfer waited for its response");
    if (dropped_taken_count == 0) fail("no write dropped by an AXI reset had been handed to the core before the assertion edge");
    if (dropped_untaken_count == 0) fail("no write dropped by an AXI reset was accepted on the assertion edge");
  endtask

  // A write met by an AXI reset, and STATUS bit 2 read back after the release
  task automatic dropped_flag_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    input int reset_kind, input bit flag);
    longint accepted;
    axi_write(address, data, strobe, 0, reset_kind);
    accepted = accept_cycle;
    if (!last_accepted || last_got) fail($sformatf("write to %03h met by an AXI reset was not dropped", address));
    @(posedge aclk);
    release_axi_reset();
    read_reg(12'h004);
    if (last_rdata[2] !== flag)
      fail($sformatf("STATUS bit 2 %b after an AXI reset dropped the write %08h strobe %h to %03h accepted in cycle %0d, expected %b",
                     last_rdata[2], data, strobe, address, accepted, flag));
  endtask

  // STATUS bits 0 and 1 at their edges. The AFE port carries only holds
  // here, which deliver no beat. The readies rise one aclk cycle before the
  // accepting edge, so the falling edge that first sees them is in cycle
  // A - 1 of the transfer's edge A, counted as the cycles that begin on it.

  task automatic wait_ready_seen(input bit write_side);
    do @(negedge clk);
    while ((write_side ? s_axi_awready : s_axi_arready) !== 1'b1);
  endtask

  task automatic gate_pulse(input int high_cycles, output longint fall);
    afe_gate = 1'b1;
    afe_valid = 1'b0;
    afe_data = '0;
    repeat (high_cycles) @(negedge clk);
    afe_gate = 1'b0;
    fall = in_progress();
  endtask

  task automatic status_edges();
    int hits [0:31];
    longint fall, read_at;
    int missing;

    // Holds in cycles A - 2 to A + 1 of a clear of bit 1 accepted on edge A
    for (int position = -2; position <= 1; position++) begin
      write_ok(12'h004, 32'h0000_0002);
      @(negedge clk);
      fork
        axi_write(12'h004, 32'h0000_0002, 4'hF, 0, NO_RESET);
        begin
          wait_ready_seen(1'b1);
          repeat (position + 2) @(negedge clk);
          afe_gate = 1'b1;
          afe_valid = 1'b0;
          @(negedge clk);
          afe_gate = 1'b0;
        end
      join
      read_reg(12'h004);
      if (last_rdata[1] !== (position >= 0))
        fail($sformatf("STATUS bit 1 %b after a hold in cycle A %s %0d of a clear accepted on edge A",
                       last_rdata[1], position < 0 ? "-" : "+", position < 0 ? -position : position));
      wait_cycles(16);
    end

    // Reads around the drain's end, also with the gate rising again 1, 12
    // and 13 cycles after it fell, in the drain, in its last cycle and in
    // the first cycle after it
    for (int variant = 0; variant < 4; variant++) begin
      int gap;
      longint again;
      bit expected;
      gap = (variant == 1) ? 1 : (variant == 2) ? 12 : (variant == 3) ? 13 : 0;
      for (int i = 0; i < 32; i++) hits[i] = 0;
      for (int delay = 0; delay < 36; delay++) begin
        wait_cycles(30);
        write_ok(12'h004, 32'h0000_0002);
        repeat (1 + delay % 2) @(negedge clk);
        again = -1;
        fork
          begin
            gate_pulse(3, fall);
            if (gap != 0) begin
              repeat (gap) @(negedge clk);
              again = in_progress();
              afe_gate = 1'b1;
              repeat (2) @(negedge clk);
              afe_gate = 1'b0;
            end
          end
          begin
            repeat (3 + delay / 2) @(negedge clk);
            read_reg(12'h004);
          end
        join
        read_at = accept_cycle + 2;
        if (read_at - fall >= 0 && read_at - fall < 32) hits[int'(read_at - fall)]++;
        expected = read_at - fall <= 12 || (again >= 0 && read_at > again && read_at <= again + 14);
        if (last_rdata[0] !== expected)
          fail($sformatf("STATUS bit 0 %b read %0d cycles after the gate fell, gate high again %0d cycles after it fell",
                         last_rdata[0], read_at - fall, gap));
      end
      missing = 0;
      for (int offset = 11; offset <= 14; offset++) begin
        if (hits[offset] == 0) begin
          $display("no STATUS read %0d cycles after the gate fell, gate high again %0d cycles after it fell", offset, gap);
          missing++;
        end
      end
      if (missing != 0) fail($sformatf("%0d cycles around the end of the drain not read", missing));
    end
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [0:13];
    logic [3:0] strobes [0:5];
    start_resets(1'b1);
    read_reg(12'h000);
    read_reg(12'h004);
    check_beams();
    configure(1);
    read_all_config();

    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h010;
    unmapped[2] = 12'h0FC;
    unmapped[3] = 12'h200 + 12'(256 * beams);
    unmapped[4] = 12'h200 + 12'(256 * beams) + 12'h0FC;
    unmapped[5] = 12'hFFC;
    unmapped[6] = 12'hE40;
    unmapped[7] = 12'h001;
    unmapped[8] = 12'h006;
    unmapped[9] = 12'h10B;
    unmapped[10] = 12'h203;
    unmapped[11] = 12'h7FE;
    unmapped[12] = 12'h105;
    unmapped[13] = 12'h00A;
    for (int i = 0; i < 14; i++) begin
      write_ok(unmapped[i], random_word());
      read_reg(unmapped[i]);
    end
    read_reg(12'h004);
    write_ok(12'h000, 32'h0);
    write_ok(12'h008, 32'h6);
    read_reg(12'h000);
    read_reg(12'h008);

    strobes[0] = 4'h7;
    strobes[1] = 4'hE;
    strobes[2] = 4'h1;
    strobes[3] = 4'h0;
    strobes[4] = 4'h8;
    strobes[5] = 4'hB;
    for (int i = 0; i < 6; i++) begin
      axi_write(12'h100 + 12'd12, random_word(), strobes[i], 0, 0);
      axi_write(12'h200 + 12'(256 * (i % beams) + 4 * i), random_word(), strobes[i], 1, 0);
      axi_write(12'h004, 32'hFFFF_FFFF, strobes[i], 0, 0);
    end
    read_reg(12'h100 + 12'd12);
    for (int i = 0; i < 6; i++) read_reg(12'h200 + 12'(256 * (i % beams) + 4 * i));

    // Partial strobes on a packed STEER word and on DELAY. Each is refused,
    // and both fields of the word read back as they were.
    begin
      logic [11:0] steer_address, delay_address;
      logic [3:0] partial [0:5];
      steer_address = 12'h200 + 12'(256 * (beams - 1) + 4 * 21);
      delay_address = 12'h100 + 12'd84;
      partial[0] = 4'b0011;
      partial[1] = 4'b1100;
      partial[2] = 4'b0001;
      partial[3] = 4'b0010;
      partial[4] = 4'b0100;
      partial[5] = 4'b1000;
      write_ok(steer_address, 32'h0234_5678);
      write_ok(delay_address, 32'h0000_0015);
      axi_write(steer_address, 32'h0000_A987, partial[0], 0, NO_RESET);
      read_reg(steer_address);
      axi_write(steer_address, 32'h05CB_0000, partial[1], 0, NO_RESET);
      read_reg(steer_address);
      for (int i = 2; i < 6; i++) begin
        axi_write(steer_address, 32'h05CB_A987, partial[i], 0, NO_RESET);
        read_reg(steer_address);
      end
      for (int i = 0; i < 6; i++) begin
        axi_write(delay_address, 32'h0000_000A, partial[i], 0, NO_RESET);
        read_reg(delay_address);
      end
      read_reg(12'h004);
      if (last_rdata[2] !== 1'b1) fail("write refused flag not set by partial strobes");
      write_ok(12'h004, 32'h0000_0004);
    end

    // STATUS clears, bit 0 read-only
    status_edges();
    read_reg(12'h004);
    write_ok(12'h004, 32'h0000_0001);
    read_reg(12'h004);
    write_ok(12'h004, 32'h0000_0004);
    read_reg(12'h004);

    // Responses held until ready
    for (int i = 0; i < 8; i++) begin
      axi_write(12'h100 + 12'(4 * i), random_word(), 4'hF, 3 + i, 0);
      axi_read(12'h100 + 12'(4 * i), 3 + i, 0);
    end
    axi_write(12'h0F0, 32'h0, 4'hF, 5, 0);
    axi_read(12'h0F0, 5, 0);

    // Write and read meeting on one address
    axi_write_read(12'h100 + 12'd36, random_word());
    axi_write_read(12'h200 + 12'(256 * (beams - 1) + 4 * 63), random_word());
    axi_write_read(12'h000, 32'h0);
    axi_write_read(12'h00C, 32'h0);
    read_reg(12'h004);
    write_ok(12'h004, 32'h0000_0004);
    configure(1);

    // During a firing
    fork
      play(0, 1'b0);
      begin
        wait_segment_cycle(6);
        read_reg(12'h004);
        for (int i = 0; i < 6; i++) begin
          write_ok(12'h100 + 12'(4 * (10 * i + 3)), random_word());
          write_ok(12'h200 + 12'(256 * (i % beams) + 4 * (9 * i + 1)), random_word());
          read_reg(12'h100 + 12'(4 * (10 * i + 3)));
        end
        axi_write_read(12'h100 + 12'd44, random_word());
        write_ok(12'h004, 32'h0000_0006);
        read_reg(12'h004);
        write_ok(12'h000, 32'h1);
        read_reg(12'h004);
      end
    join
    read_reg(12'h004);
    write_ok(12'h004, 32'h0000_0004);
    read_reg(12'h004);
  endtask

  // Writes on back-to-back transfers across short firings. The writes to
  // element 63 carry the other of its two values each time, so every write
  // that the core takes changes the register, and the sums of subarray 3
  // show which values each firing ran with.
  task automatic run_refusal();
    bit done;
    int rise_hits [0:16];
    int fall_hits [0:32];
    longint offset;
    int missing, variant;
    int delay_runs [2];
    int steer_runs [2];
    int late_delay, late_steer, drain_delay;
    logic [31:0] word;
    start_resets(1'b0);
    configure(1);
    word = config_word(1, 63);
    delay_values[0] = word[4:0];
    word = config_word(2, 63);
    delay_values[1] = word[4:0];
    for (int b = 0; b < beams; b++) begin
      word = config_word(1, 64 * (b + 1) + 63);
      steer_values[b][0] = word[26:0];
      word = config_word(2, 64 * (b + 1) + 63);
      steer_values[b][1] = word[26:0];
    end
    for (int i = 0; i <= 16; i++) rise_hits[i] = 0;
    for (int i = 0; i <= 32; i++) fall_hits[i] = 0;
    delay_runs = '{0, 0};
    steer_runs = '{0, 0};
    late_delay = 0;
    late_steer = 0;
    drain_delay = 0;
    for (int pass = 0; pass < segment_count; pass++) begin
      done = 1'b0;
      decision_count = 0;
      taken_count = 0;
      delay_at_start = shadow_delay[63];
      for (int b = 0; b < beams; b++) steer_at_start[b] = shadow_steer[b][63];
      logging_writes = 1'b1;
      fork
        begin
          play(pass, 1'b0);
          done = 1'b1;
        end
        begin
          int step, beam;
          logic [31:0] value;
          step = 0;
          @(posedge aclk);
          while (!done) begin
            if (step % 16 == 7) begin
              axi_read(12'h004, 0, 0);
            end else if (step % 16 == 15) begin
              axi_read(12'h200 + 12'(256 * ((step / 16) % beams)) + 12'd252, 0, 0);
            end else if (step % 2 == 0) begin
              value = (shadow_delay[63] == delay_values[0]) ? 32'(delay_values[1]) : 32'(delay_values[0]);
              axi_write(12'h100 + 12'd252, value | (random_word() & 32'hFFFF_FFE0), 4'hF, 0, 0);
            end else begin
              beam = (step / 2) % beams;
              value = (shadow_steer[beam][63] == steer_values[beam][0]) ? 32'(steer_values[beam][1])
                                                                       : 32'(steer_values[beam][0]);
              axi_write(12'h200 + 12'(256 * beam) + 12'd252, value | (random_word() & 32'hF800_0000), 4'hF, 0, 0);
            end
            step++;
          end
        end
      join
      logging_writes = 1'b0;
      for (int i = 0; i < decision_count && i < 256; i++) begin
        offset = decisions[i] - last_rise;
        if (offset >= -8 && offset <= 8) rise_hits[int'(offset) + 8]++;
        offset = decisions[i] - last_fall;
        if (offset >= -8 && offset <= 24) fall_hits[int'(offset) + 8]++;
        if (decision_on_delay[i] && offset >= 1 && offset <= longint'(MOVES_TO_ACCUMULATOR) - 1) drain_delay++;
      end
      for (int i = 0; i < taken_count && i < 256; i++) begin
        if (taken_cycle[i] <= last_rise && taken_cycle[i] >= last_rise - 4) begin
          if (taken_address[i] == 12'h100 + 12'd252) late_delay++;
          else late_steer++;
        end
      end
      for (int b = 0; b < beams; b++) begin
        variant = variant_in_force(b);
        if (variant >= 0) begin
          if (b == 0) delay_runs[variant % 2]++;
          steer_runs[variant / 2]++;
        end
      end
      read_reg(12'h100 + 12'd252);
      for (int b = 0; b < beams; b++) read_reg(12'h200 + 12'(256 * b) + 12'd252);
      read_reg(12'h004);
      write_ok(12'h004, 32'h0000_0004);
    end
    missing = 0;
    for (int i = -4; i <= 4; i++) if (rise_hits[i + 8] == 0) missing++;
    for (int i = -4; i <= 16; i++) if (fall_hits[i + 8] == 0) missing++;
    if (missing != 0) begin
      for (int i = -4; i <= 4; i++) if (rise_hits[i + 8] == 0) $display("no write decided %0d cycles after the gate rose", i);
      for (int i = -4; i <= 16; i++) if (fall_hits[i + 8] == 0) $display("no write decided %0d cycles after the gate fell", i);
      fail($sformatf("writes decided in %0d of the cycles around the gate edges were never tried", missing));
    end
    $display("refusal: %0d beats compared with the sums of the values in force; DELAY[63] first value in %0d firings, second in %0d; STEER[b][63] first value in %0d beam firings, second in %0d",
             variant_beats, delay_runs[0], delay_runs[1], steer_runs[0], steer_runs[1]);
    $display("refusal: writes taken 0 to 4 cycles before the gate rose: %0d DELAY, %0d STEER; DELAY writes decided while the drain ran: %0d",
             late_delay, late_steer, drain_delay);
    if (variant_beats == 0) fail("no output beat depended on the values that the run writes");
    if (delay_runs[0] == 0 || delay_runs[1] == 0) fail("a DELAY value that the run writes was never in force for a firing");
    if (steer_runs[0] == 0 || steer_runs[1] == 0) fail("a STEER value that the run writes was never in force for a firing");
    if (late_delay == 0 || late_steer == 0) fail("no DELAY or no STEER write was taken in the 4 cycles before the gate rose");
    if (drain_delay == 0) fail("no DELAY write was decided while the drain ran");
  endtask

  // STEER reads aimed at the sums of long firings, one read at a time. Each
  // read is placed so that its data is due at a chosen offset from a group's
  // sum leaving the tiles, taking the offset and then the beam with the fewest
  // reads aimed so far, with three times as many aimed at the sum itself as
  // at each other offset. Every hold moves the later sums one cycle against
  // aclk, so every offset comes within reach.
  task automatic run_reads();
    localparam int OFFSETS = 2 * READ_OFFSET_SPAN + 1;
    int aimed [MAX_BEAMS][OFFSETS];
    int first_entry, entries, accept_delay, missing;
    longint called;
    string text;
    start_resets(1'b0);
    configure(1);
    for (int b = 0; b < MAX_BEAMS; b++)
      for (int i = 0; i < OFFSETS; i++) aimed[b][i] = 0;

    // Delay from a call to the accepting edge, with the call in the cycle
    // before one that ends on an aclk edge
    @(negedge clk);
    while (!aclk_edge_at(in_progress() + 1)) @(negedge clk);
    called = in_progress();
    axi_read(12'h200 + 12'd4, 0, NO_RESET);
    accept_delay = int'(accept_cycle - called);
    $display("reads: a read called in cycle c, with an aclk edge ending c + 1, is accepted in cycle c + %0d",
             accept_delay);

    first_entry = field(segment_base, 3);
    entries = field(segment_base, 4);
    fork
      play(0, 1'b0);
      begin
        int index, beam, offset, least, total;
        bit found;
        longint sum_cycle, chosen_sum, accepted, earliest, latest;
        wait (segment_running);
        @(negedge clk);
        index = first_entry;
        forever begin
          // The next groups whose sums a read called now can still meet,
          // accepted up to 8 cycles later than the first that fits
          found = 1'b0;
          least = 1 << 30;
          earliest = in_progress() + accept_delay + 1;
          latest = -1;
          for (int i = index; i < first_entry + entries; i++) begin
            if (case_mem[i][66:65] != 2'd0) continue;
            sum_cycle = expect_cycle(i) - longint'(LATENCY - SUM_LEAVES_TILE);
            if (sum_cycle + READ_OFFSET_SPAN - READ_DATA_DUE < earliest) begin
              index = i + 1;
              continue;
            end
            if (found && sum_cycle - READ_OFFSET_SPAN - READ_DATA_DUE > latest) break;
            for (int o = -READ_OFFSET_SPAN; o <= READ_OFFSET_SPAN; o++) begin
              accepted = sum_cycle + o - READ_DATA_DUE;
              if (!aclk_edge_at(accepted) || accepted < earliest) continue;
              if (latest < 0) latest = accepted + 8;
              total = 0;
              for (int b = 0; b < beams; b++) total += aimed[b][o + READ_OFFSET_SPAN];
              if (o != 0) total *= 3;
              if (total < least) begin
                least = total;
                offset = o;
                chosen_sum = sum_cycle;
                found = 1'b1;
              end
            end
          end
          if (!found) break;
          beam = 0;
          for (int b = 1; b < beams; b++)
            if (aimed[b][offset + READ_OFFSET_SPAN] < aimed[beam][offset + READ_OFFSET_SPAN]) beam = b;
          aimed[beam][offset + READ_OFFSET_SPAN]++;
          accepted = chosen_sum + offset - READ_DATA_DUE;
          while (in_progress() < accepted - accept_delay) @(negedge clk);
          axi_read(12'h200 + 12'(256 * beam + 4 * (random_word() % 64)), 0, NO_RESET);
          if (accept_cycle != accepted)
            $display("reads: read aimed at cycle %0d accepted in cycle %0d", accepted, accept_cycle);
        end
      end
    join
    read_reg(12'h004);
    wait_cycles(20);

    missing = 0;
    for (int b = 0; b < beams; b++) begin
      text = "";
      for (int i = 0; i < OFFSETS; i++) begin
        text = {text, $sformatf(" %0d", read_offset_hits[b][i])};
        if (read_offset_hits[b][i] == 0) missing++;
      end
      $display("reads of beam %0d by the offset of their data from a sum leaving the tile, -%0d to %0d cycles:%s",
               b, READ_OFFSET_SPAN, READ_OFFSET_SPAN, text);
    end
    if (tile_reads_met == 0) fail("no STEER read met a sum leaving its tile");
    if (missing != 0) fail($sformatf("%0d offsets of a beam's STEER reads against its sums never occurred", missing));
  endtask

  // Main

  task automatic finish_run();
    print_latency();
    print_gate_low();
    for (int reason = 0; reason < SKIP_REASONS; reason++)
      $display("skipped check: %0d x %s", skipped[reason], skip_reason[reason]);
    $display("reads answered on a core assertion edge, compared with the registers before the reset: %0d",
             answered_on_core_assertion);
    $display("STEER reads whose data met a sum leaving the tile, so that it waited a cycle: %0d of %0d",
             tile_reads_met, tile_reads);
    for (int i = 0; i < 6; i++)
      $display("STATUS reads that would differ with %s: %0d", status_shift_name[i], status_shifts[i]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    axi_trace = $test$plusargs("axi_trace");
    sweep_trace = $test$plusargs("sweep_trace");
    clear_shadow();
    load_cases();
    case (test_name)
      "workload": watchdog_cycles = 40000;
      "registers": watchdog_cycles = 40000;
      "reset_core": watchdog_cycles = 60000;
      "reset_axi": watchdog_cycles = 40000;
      default: watchdog_cycles = 25000;
    endcase
    $display("run %s: %0d segments, %0d configurations, %0d beams, clk %.3f ns",
             test_name, segment_count, config_count, beams, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "datapath": run_datapath();
      "gate": run_gate();
      "hold": run_hold();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "registers": run_registers();
      "refusal": run_refusal();
      "reads": run_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(40);
    finish_run();
  end

endmodule
