// Self-checking top-level testbench of mbf_top
`timescale 1ns/1ps

module mbf_tb;

  localparam int CASE_WORDS = 8192;
  localparam int MAX_BEAMS = 8;
  localparam int HISTORY = 4096;
  localparam int LOOKBACK = 13;
  localparam int LATENCY = 19;
  localparam int MOVES_TO_ACCUMULATOR = 12;
  localparam logic [31:0] MAGIC = 32'h4D424643;
  localparam logic [31:0] ID_VALUE = 32'h4D424601;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks and resets

  real period_ns = 7.5;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 7.5;
    end
    forever begin
      #(period_ns / 2.0);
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
  logic [31:0] lfsr = 32'h1234_5678;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 20) finish_run();
  endtask

  function automatic logic [31:0] random_word();
    for (int i = 0; i < 32; i++) lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  // Counted on the falling edge: at a rising edge, cycle is the cycle that the edge ends.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Expected output, set by the player and consumed by the checker

  int expect_index = 0;
  int expect_end = 0;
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

  // Reset timing, kept as times so that asynchronous edges are placed exactly

  realtime core_reset_on = -1.0;
  realtime core_reset_off = -1.0;
  realtime axi_reset_on = -1.0;
  realtime axi_reset_off = -1.0;

  always @(negedge rst_n) core_reset_on = $realtime;
  always @(posedge rst_n) core_reset_off = $realtime;
  always @(negedge aresetn) axi_reset_on = $realtime;
  always @(posedge aresetn) axi_reset_off = $realtime;

  function automatic bit core_reset_within(input realtime from_time, input realtime to_time);
    realtime off_time;
    if (core_reset_on < 0.0) return 1'b0;
    off_time = (rst_n === 1'b1 && core_reset_off >= core_reset_on) ? core_reset_off : to_time + 1.0;
    return core_reset_on <= to_time && off_time > from_time;
  endfunction

  // Core is taken as in reset from the assertion until two clk edges after the release.
  function automatic bit core_in_reset_now();
    if (rst_n !== 1'b1) return 1'b1;
    if (core_reset_on < 0.0) return 1'b0;
    return $realtime - core_reset_off < 2.5 * period_ns || core_reset_on > $realtime - period_ns;
  endfunction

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

  always @(posedge clk) begin
    int here;
    here = slot(cycle);
    fire_hist[here] = 1'b0;
    hold_hist[here] = 1'b0;
    reset_hist[here] = core_in_reset_now();
    if (reset_hist[here]) begin
      prev_gate = 1'b1;
      in_firing = 1'b0;
      beat_count = 0;
    end else begin
      if (afe_gate && !prev_gate) begin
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
        underrun_hold();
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

  function automatic int slot(input longint c);
    return int'(c & longint'(HISTORY - 1));
  endfunction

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

  function automatic bit hold_between(input longint from_cycle, input longint to_cycle);
    for (longint k = from_cycle; k <= to_cycle; k++) begin
      if (k >= 0 && k < cycle && hold_hist[slot(k)]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Register shadow

  logic [4:0] shadow_delay [0:63];
  logic [26:0] shadow_steer [0:MAX_BEAMS-1][0:63];
  int underrun_state = 0;
  int refused_state = 0;
  bit either_pending = 1'b0;
  logic [11:0] either_address = '0;
  logic [31:0] either_old = '0;
  logic [31:0] either_new = '0;

  longint clear_decision = -100000;

  // A hold sets the flag a cycle or two later, so a clear within 8 cycles of one leaves it unknown.
  task automatic underrun_hold();
    underrun_state = (cycle > clear_decision + 8) ? 1 : 2;
  endtask

  task automatic clear_shadow();
    for (int e = 0; e < 64; e++) begin
      shadow_delay[e] = '0;
      for (int b = 0; b < MAX_BEAMS; b++) shadow_steer[b][e] = '0;
    end
    underrun_state = 0;
    refused_state = 0;
  endtask

  always @(negedge rst_n) begin
    clear_shadow();
    either_pending = 1'b0;
    completion_head = completion_tail;
    expect_index = expect_end;
  end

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

  // AXI master. Every bench input changes on a falling clk edge, so that the
  // rising edges of clk and aclk sample settled values in every simulator.

  longint accept_cycle = 0;
  logic [1:0] last_resp = '0;
  logic [31:0] last_rdata = '0;
  bit last_got = 1'b0;
  longint decisions [0:255];
  int decision_count = 0;

  task automatic assert_reset(input int kind);
    if (kind == 1) rst_n = 1'b0;
    if (kind == 2) aresetn = 1'b0;
  endtask

  // Write outcome at the aclk edge after acceptance: 0 OKAY, 1 SLVERR, 2 either
  function automatic int write_outcome(input logic [11:0] address, input logic [3:0] strobe,
                                       input longint decision_cycle, input realtime from_time);
    int beam, element, kind;
    if (core_reset_within(from_time, $realtime)) return 1;
    kind = decode(address, beam, element);
    if (kind == 0 || kind == 1 || kind == 3) return 1;
    if (strobe != 4'hF) return 1;
    if (kind == 2) return 0;
    return active_at(decision_cycle);
  endfunction

  // Asserts the reset on the falling clk edge after the ready has risen.
  task automatic ready_reset(input bit write_side, input int reset_kind, output bit done);
    done = 1'b0;
    #(period_ns / 8.0);
    if ((write_side ? s_axi_awready : s_axi_arready) !== 1'b1) return;
    @(negedge clk);
    assert_reset(reset_kind == 4 ? 2 : 1);
    done = 1'b1;
  endtask

  function automatic bit axi_reset_since(input realtime from_time);
    return aresetn !== 1'b1 || axi_reset_on > from_time;
  endfunction

  // reset_kind: 1 core reset and 2 AXI reset half a clk period after acceptance,
  // 3 AXI reset once the response is waiting for ready, 4 AXI reset and 5 core
  // reset while the ready is high, before the edge that would accept
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int ready_delay, input int reset_kind);
    int count, outcome, beam, element, kind;
    bit caught;
    bit hit = 1'b0;
    realtime start_time;
    last_got = 1'b0;
    kind = decode(address, beam, element);
    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    count = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && aresetn === 1'b1) break;
      if (reset_kind >= 4) ready_reset(1'b1, reset_kind, hit);
      if (hit) begin
        if (reset_kind == 4) begin
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          return;
        end
        reset_kind = 0;
        hit = 1'b0;
      end
      if (++count > 500) begin
        fail($sformatf("write to %03h not accepted", address));
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    accept_cycle = cycle;
    start_time = $realtime;
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    assert_reset(reset_kind);
    outcome = 0;
    caught = 1'b0;
    count = 0;
    forever begin
      if (count >= ready_delay && reset_kind != 3) axi_bready = 1'b1;
      @(posedge aclk);
      count++;
      if (count == 1) begin
        outcome = write_outcome(address, strobe, accept_cycle + 2, start_time);
        caught = core_reset_within(start_time, $realtime);
        if (kind == 4 || kind == 5) begin
          if (decision_count < 256) decisions[decision_count] = accept_cycle + 2;
          decision_count++;
        end
        if (kind == 2 && data[1] && strobe == 4'hF) clear_decision = accept_cycle + 2;
      end
      if (axi_reset_since(start_time)) begin
        @(negedge clk);
        axi_bready = 1'b0;
        if (reset_kind < 2) fail($sformatf("write to %03h lost to an AXI reset", address));
        either_pending = 1'b1;
        either_address = address;
        either_old = shadow_value(address);
        either_new = data & register_mask(kind);
        return;
      end
      if (s_axi_bvalid === 1'b1 && axi_bready === 1'b1) break;
      if (count > 500) begin
        fail($sformatf("no response to the write to %03h", address));
        @(negedge clk);
        axi_bready = 1'b0;
        return;
      end
      @(negedge clk);
      if (reset_kind == 3 && s_axi_bvalid === 1'b1) assert_reset(2);
    end
    last_got = 1'b1;
    last_resp = s_axi_bresp;
    write_response(address, data, strobe, outcome, caught, start_time);
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic write_response(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int outcome, input bit caught,
                                input realtime start_time);
    int beam, element, kind;
    kind = decode(address, beam, element);
    if (core_reset_within(start_time + 0.001, $realtime) && !caught) begin
      // reset after the decision: the core has cleared whatever the write did
      return;
    end
    if (outcome != 2 && last_resp !== (outcome == 1 ? SLVERR : OKAY)) begin
      fail($sformatf("write %08h to %03h strobe %h decided in cycle %0d: response %0d, expected %0d",
                     data, address, strobe, accept_cycle + 2, last_resp, outcome == 1 ? SLVERR : OKAY));
    end
    if (caught) return;
    if (last_resp === OKAY) begin
      case (kind)
        2: begin
          if (data[1]) underrun_state = hold_between(accept_cycle + 11, cycle - 1) ? 1 :
                                        hold_between(accept_cycle - 6, accept_cycle + 10) ? 2 : 0;
          if (data[2]) refused_state = 0;
        end
        4: shadow_delay[element] = data[4:0];
        5: shadow_steer[beam][element] = data[26:0];
        default: fail($sformatf("write to %03h answered OKAY", address));
      endcase
    end else begin
      refused_state = (refused_state == 2) ? 2 : 1;
    end
  endtask

  function automatic void status_expect(input longint first_cycle, input longint last_cycle,
                                        output logic [31:0] value, output logic [31:0] mask);
    int active;
    int state;
    value = '0;
    mask = 32'hFFFF_FFFF;
    active = active_at(first_cycle);
    for (longint c = first_cycle + 1; c <= last_cycle; c++) begin
      if (active_at(c) != active) active = 2;
    end
    if (active == 2) mask[0] = 1'b0;
    else value[0] = active[0];
    state = hold_between(first_cycle - 8, last_cycle) ? 2 : underrun_state;
    if (state == 2) mask[1] = 1'b0;
    else value[1] = state[0];
    if (refused_state == 2) mask[2] = 1'b0;
    else value[2] = refused_state[0];
  endfunction

  task automatic read_response(input logic [11:0] address, input realtime start_time);
    int beam, element, kind;
    logic [31:0] expected, mask;
    logic [1:0] expected_resp;
    if (core_reset_within(start_time, start_time + 2.0 * period_ns)) begin
      if (last_resp !== SLVERR)
        fail($sformatf("read of %03h caught by a core reset: response %0d", address, last_resp));
      return;
    end
    if (core_reset_within(start_time, $realtime)) return;
    kind = decode(address, beam, element);
    expected_resp = (kind == 0) ? SLVERR : OKAY;
    mask = 32'hFFFF_FFFF;
    expected = shadow_value(address);
    if (kind == 2) status_expect(accept_cycle, cycle, expected, mask);
    if (either_pending && address == either_address) begin
      either_pending = 1'b0;
      if ((last_rdata & register_mask(kind)) === either_old || (last_rdata & register_mask(kind)) === either_new) begin
        expected = last_rdata;
        if (kind == 4) shadow_delay[element] = last_rdata[4:0];
        if (kind == 5) shadow_steer[beam][element] = last_rdata[26:0];
      end
    end
    if (last_resp !== expected_resp || (last_rdata & mask) !== (expected & mask)) begin
      fail($sformatf("read of %03h accepted in cycle %0d: %0d %08h, expected %0d %08h (mask %08h)",
                     address, accept_cycle, last_resp, last_rdata, expected_resp, expected, mask));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input int ready_delay, input int reset_kind);
    int count;
    bit hit = 1'b0;
    realtime start_time;
    last_got = 1'b0;
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    count = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_arready === 1'b1 && aresetn === 1'b1) break;
      if (reset_kind >= 4) ready_reset(1'b0, reset_kind, hit);
      if (hit) begin
        if (reset_kind == 4) begin
          axi_arvalid = 1'b0;
          return;
        end
        reset_kind = 0;
        hit = 1'b0;
      end
      if (++count > 500) begin
        fail($sformatf("read of %03h not accepted", address));
        @(negedge clk);
        axi_arvalid = 1'b0;
        return;
      end
    end
    accept_cycle = cycle;
    start_time = $realtime;
    @(negedge clk);
    axi_arvalid = 1'b0;
    assert_reset(reset_kind);
    count = 0;
    forever begin
      if (count >= ready_delay && reset_kind != 3) axi_rready = 1'b1;
      @(posedge aclk);
      count++;
      if (axi_reset_since(start_time)) begin
        @(negedge clk);
        axi_rready = 1'b0;
        if (reset_kind < 2) fail($sformatf("read of %03h lost to an AXI reset", address));
        return;
      end
      if (s_axi_rvalid === 1'b1 && axi_rready === 1'b1) break;
      if (count > 500) begin
        fail($sformatf("no response to the read of %03h", address));
        @(negedge clk);
        axi_rready = 1'b0;
        return;
      end
      @(negedge clk);
      if (reset_kind == 3 && s_axi_rvalid === 1'b1) assert_reset(2);
    end
    last_got = 1'b1;
    last_resp = s_axi_rresp;
    last_rdata = s_axi_rdata;
    read_response(address, start_time);
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, 4'hF, int'(random_word() % 3), 0);
  endtask

  task automatic read_reg(input logic [11:0] address);
    axi_read(address, int'(random_word() % 3), 0);
  endtask

  // A write and a read valid on the same aclk edge: the write goes first.
  task automatic axi_write_read(input logic [11:0] address, input logic [31:0] data);
    int count, outcome, beam, element, kind;
    bit write_accepted, write_done, read_accepted, read_done, decided;
    realtime start_time;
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
    start_time = 0.0;
    count = 0;
    while (!read_done) begin
      @(posedge aclk);
      if (write_accepted && !decided) begin
        outcome = write_outcome(address, 4'hF, cycle, start_time);
        decided = 1'b1;
      end
      if (!write_accepted && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        write_accepted = 1'b1;
        accept_cycle = cycle;
        start_time = $realtime;
      end
      if (write_accepted && !write_done && s_axi_bvalid === 1'b1) begin
        if (outcome != 2 && s_axi_bresp !== (outcome == 1 ? SLVERR : OKAY))
          fail($sformatf("write-read on %03h: write response %0d, expected %0d", address, s_axi_bresp, outcome));
        write_done = 1'b1;
        if (s_axi_bresp === OKAY && kind == 4) shadow_delay[element] = data[4:0];
        if (s_axi_bresp === OKAY && kind == 5) shadow_steer[beam][element] = data[26:0];
        if (s_axi_bresp !== OKAY) refused_state = (refused_state == 2) ? 2 : 1;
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
  bit core_reset_last_edge = 1'b0;

  bit axi_trace = 1'b0;

  always @(posedge aclk) begin
    bit core_reset_now;
    bit write_accept, read_accept, write_done, read_done;
    if (axi_trace)
      $display("axi cycle %0d aw %b%b %03h w %b%b %08h %h b %b%b %0d ar %b%b %03h r %b%b %0d %08h",
               cycle, axi_awvalid, s_axi_awready, axi_awaddr, axi_wvalid, s_axi_wready, axi_wdata, axi_wstrb,
               s_axi_bvalid, axi_bready, s_axi_bresp, axi_arvalid, s_axi_arready, axi_araddr,
               s_axi_rvalid, axi_rready, s_axi_rresp, s_axi_rdata);
    core_reset_now = rst_n !== 1'b1 || core_reset_on > $realtime - 2.0 * period_ns;
    if (axi_checking) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (aresetn !== 1'b1 || axi_reset_on > $realtime - 0.5 * period_ns) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          fail("AXI outputs not low in AXI reset");
        if ({s_axi_bresp, s_axi_rresp, s_axi_rdata} !== 36'd0)
          fail($sformatf("AXI response payload in AXI reset: bresp %0d rresp %0d rdata %08h",
                         s_axi_bresp, s_axi_rresp, s_axi_rdata));
        bresp_kept = '0;
        rresp_kept = '0;
        rdata_kept = '0;
        write_open = 1'b0;
        read_open = 1'b0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end else begin
        if ((core_reset_now || core_reset_last_edge) && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
          fail("AXI slave ready while the core is in reset");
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
        if (write_accept) write_open = 1'b1;
        if (read_accept) read_open = 1'b1;
        // The payload keeps the last response's values between responses.
        if (s_axi_bvalid === 1'b1) bresp_kept = s_axi_bresp;
        else if (s_axi_bresp !== bresp_kept)
          fail($sformatf("bresp %0d with bvalid low, last response %0d", s_axi_bresp, bresp_kept));
        if (s_axi_rvalid === 1'b1) begin
          rresp_kept = s_axi_rresp;
          rdata_kept = s_axi_rdata;
        end else if (s_axi_rresp !== rresp_kept || s_axi_rdata !== rdata_kept) begin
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
    core_reset_last_edge = core_reset_now;
  end

  // Both resets act at once: the outputs are low within the cycle of the assertion.
  int core_resets_on_first = 0;
  int core_resets_on_valid = 0;
  int core_resets_on_ready = 0;
  int axi_resets_on_handshake = 0;

  // The counts leave out the first reset, which meets whatever state the design started in.
  always @(negedge rst_n) begin
    if (core_reset_off > 0.0 && ser_first === 1'b1) core_resets_on_first++;
    if (core_reset_off > 0.0 && ser_valid === 1'b1 && ser_first !== 1'b1) core_resets_on_valid++;
    if (core_reset_off > 0.0 && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1)) core_resets_on_ready++;
    #(period_ns / 8.0);
    if (rst_n === 1'b0 && {ser_valid, ser_first, ser_data} !== 66'd0)
      fail($sformatf("ser_ outputs just after rst_n fell: valid %b first %b data %016h", ser_valid, ser_first, ser_data));
  end

  always @(negedge aresetn) begin
    if (axi_reset_off > 0.0 && {s_axi_awready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 4'd0)
      axi_resets_on_handshake++;
    #(period_ns / 8.0);
    if (aresetn === 1'b0 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'd0)
      fail($sformatf("AXI outputs just after aresetn fell: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  end

  // Output checker

  function automatic longint expect_cycle(input int index);
    return segment_start + longint'(case_mem[index][107:88]);
  endfunction

  always @(posedge clk) begin
    logic [191:0] entry;
    longint last_beat, measured;
    int position;
    if (checking && scan_out !== 8'd0) fail($sformatf("scan_out %b before the chains are stitched", scan_out));
    if (checking) begin
      if (ser_valid === 1'b1 && cycle >= window_low && cycle < window_high) window_beats++;
      if (expect_index < expect_end && expect_cycle(expect_index) == cycle) begin
        entry = case_mem[expect_index];
        position = int'(entry[66:65]);
        last_beat = segment_start + longint'(entry[87:68]);
        if (ser_valid !== 1'b1 || ser_first !== entry[64] || ser_data !== entry[63:0]) begin
          fail($sformatf("ser_ beat %0d of a group (subarray's last beat in segment cycle %0d): valid %b first %b data %016h, expected first %b data %016h",
                         position, last_beat - segment_start, ser_valid, ser_first, ser_data, entry[64], entry[63:0]));
        end
        if (position == 0) begin
          if (completion_head == completion_tail) begin
            fail("output group without a complete subarray on the AFE port");
          end else begin
            if (completion[completion_head % 1024] != last_beat)
              fail($sformatf("bench counts the subarray's last beat in cycle %0d, the model in %0d",
                             completion[completion_head % 1024], last_beat));
            completion_head++;
          end
          measured = cycle - last_beat;
          if (measured != longint'(LATENCY + holds_in_window(last_beat)))
            fail($sformatf("group %0d cycles after its subarray's last beat in segment cycle %0d, expected %0d with %0d holds",
                           measured, last_beat - segment_start, LATENCY + holds_in_window(last_beat),
                           holds_in_window(last_beat)));
          if (holds_in_window(last_beat) > 0) groups_after_holds++;
          if (measured < latency_min) latency_min = measured;
          if (measured > latency_max) latency_max = measured;
          groups_seen++;
        end
        measured = cycle - last_beat;
        if (measured > sum_latency_max) sum_latency_max = measured;
        expect_index++;
      end else if (ser_valid !== 1'b0 || ser_first !== 1'b0 || ser_data !== 64'd0) begin
        fail($sformatf("ser_ not idle in segment cycle %0d: valid %b first %b data %016h",
                       cycle - segment_start, ser_valid, ser_first, ser_data));
      end
    end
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

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_segment_cycle(input longint offset);
    while (cycle < segment_start + offset) @(posedge clk);
  endtask

  // Resets

  // The resets are released for the first clock edges, so that the
  // synchronizers hold 1 and their outputs fall when the resets are asserted.
  // From a random start a synchronized reset can already be 0, and then a
  // register with a gated clock would never see its asynchronous reset act.
  task automatic start_resets(input bit axi_first);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    checking = 1'b1;
    axi_checking = 1'b1;
    repeat (4) @(posedge aclk);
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

  // Both release a quarter of a clk period into an aclk cycle, so that the
  // next AXI request is driven in the first aclk cycle after the release.
  task automatic release_core_reset();
    @(posedge aclk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic release_axi_reset();
    @(posedge aclk);
    #(period_ns / 4.0);
    aresetn = 1'b1;
  endtask

  // Checks shared by the runs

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
    $display("FIGURE latency_cycles %0d", sum_latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE traffic_start_ns %0d", window_start_ns);
    $display("FIGURE traffic_end_ns %0d", window_end_ns);
  endtask

  task automatic run_latency();
    start_resets(1'b0);
    play(0, 1'b1);
    if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    if (sum_latency_max > 32) fail($sformatf("last sum of a group %0d cycles after its subarray's last beat", sum_latency_max));
    if (groups_seen == 0) fail("no output groups");
    $display("FIGURE latency_cycles %0d", sum_latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  task automatic run_datapath();
    start_resets(1'b1);
    play(0, 1'b1);
    play(1, 1'b1);
    read_reg(12'h004);
  endtask

  task automatic run_gate();
    start_resets(1'b0);
    play(0, 1'b1);
    read_reg(12'h004);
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
        axi_read(12'h200 + 12'(256 * 1 + 4 * 5), 0, 1);
        if (!last_got) fail("read caught by the core reset got no response");
        wait_cycles(12);
        release_core_reset();
        axi_read(12'h000, 0, 0);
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
    axi_write(12'h100 + 12'd20, 32'h0000_0007, 4'hF, 0, 1);
    if (!last_got) fail("write caught by the core reset got no response");
    repeat (6) @(posedge aclk);
    release_core_reset();
    axi_write(12'h100 + 12'd24, 32'h0000_0009, 4'hF, 0, 0);
    read_reg(12'h100 + 12'd20);
    read_reg(12'h100 + 12'd24);
    read_reg(12'h004);

    // A read waiting for rready when the core is reset
    fork
      axi_read(12'h100 + 12'd24, 12, 0);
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
    @(negedge clk);
    scan_mode = 1'b0;
    wait_cycles(8);
    read_reg(12'h000);

    // Core reset in a cycle with ser_first high
    fork
      play(3, 1'b1);
      begin
        wait_output(1'b1, 2);
        rst_n = 1'b0;
        wait_cycles(4);
        release_core_reset();
      end
    join
    if (core_resets_on_first == 0) fail("no core reset was asserted with ser_first high");

    // One transfer leaves the core's answers odd in number, then a core reset
    // alone in a cycle with ser_valid high and ser_first low, then transfers.
    read_reg(12'h000);
    fork
      play(3, 1'b0);
      begin
        wait_output(1'b0, 1);
        rst_n = 1'b0;
        wait_cycles(5);
        release_core_reset();
      end
    join
    if (core_resets_on_valid == 0) fail("no core reset was asserted with ser_valid high and ser_first low");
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

    // Core reset while arready and then awready are high: nothing is accepted
    // until the reset has ended, and the transfers then complete as usual.
    fork
      axi_read(12'h100 + 12'd60, 0, 5);
      begin
        wait (rst_n === 1'b0);
        wait_cycles(6);
        release_core_reset();
      end
    join
    fork
      axi_write(12'h100 + 12'd56, 32'h0000_001E, 4'hF, 0, 5);
      begin
        wait (rst_n === 1'b0);
        wait_cycles(6);
        release_core_reset();
      end
    join
    read_reg(12'h100 + 12'd56);
    if (core_resets_on_ready == 0) fail("no core reset was asserted with a ready high");
  endtask

  // Waits for the count-th output beat with ser_first as given and data not 0,
  // and returns on the falling clk edge in its cycle.
  task automatic wait_output(input bit first, input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(negedge clk);
      if (ser_valid === 1'b1 && ser_first === first && ser_data !== 64'd0) seen++;
    end
  endtask

  task automatic run_reset_axi();
    start_resets(1'b0);
    configure(1);
    axi_write(12'h000, 32'h0, 4'hF, 0, 0);

    fork
      play(0, 1'b0);
      begin
        wait_segment_cycle(50);
        axi_read(12'h004, 0, 2);
        if (last_got) fail("read caught by an AXI reset got a response");
        repeat (2) @(posedge aclk);
        release_axi_reset();
        axi_read(12'h100 + 12'd28, 0, 0);
        read_reg(12'h004);
        axi_write(12'h100 + 12'd32, 32'h0000_0003, 4'hF, 0, 0);
        read_reg(12'h004);
        write_ok(12'h004, 32'h0000_0004);
        read_reg(12'h004);
        axi_write(12'h200 + 12'(256 * 2 + 4 * 11), 32'h0000_1234, 4'hF, 4, 0);
        axi_read(12'h008, 4, 0);
      end
    join

    // A write caught before its decision is dropped whole
    begin
      logic [31:0] old_value;
      old_value = shadow_value(12'h200 + 12'(256 * 2 + 4 * 10));
      axi_write(12'h200 + 12'(256 * 2 + 4 * 10), ~old_value & 32'h07FF_FFFF, 4'hF, 0, 2);
      if (last_got) fail("write caught by an AXI reset got a response");
      @(posedge aclk);
      release_axi_reset();
      axi_read(12'h200 + 12'(256 * 2 + 4 * 10), 0, 0);
    end

    // A write whose response waits for bready when the AXI reset comes
    begin
      logic [31:0] old_value;
      old_value = shadow_value(12'h100 + 12'd36);
      axi_write(12'h100 + 12'd36, ~old_value & 32'h1F, 4'hF, 0, 3);
      if (last_got) fail("write with its response pending got through an AXI reset");
      @(posedge aclk);
      release_axi_reset();
      axi_read(12'h100 + 12'd36, 0, 0);
    end

    // A read whose response waits for rready
    axi_read(12'h100 + 12'd40, 0, 3);
    if (last_got) fail("read with its response pending got through an AXI reset");
    @(posedge aclk);
    release_axi_reset();

    // AXI reset while awready and then arready are high: neither is accepted
    begin
      logic [31:0] old_value;
      old_value = shadow_value(12'h100 + 12'd44);
      axi_write(12'h100 + 12'd44, ~old_value & 32'h1F, 4'hF, 0, 4);
      if (last_got) fail("write got a response through an AXI reset");
      @(posedge aclk);
      release_axi_reset();
      read_reg(12'h100 + 12'd44);
      axi_read(12'h100 + 12'd44, 0, 4);
      if (last_got) fail("read got a response through an AXI reset");
      @(posedge aclk);
      release_axi_reset();
      read_reg(12'h000);
    end
    if (axi_resets_on_handshake < 4) fail($sformatf("only %0d AXI resets met a ready or valid high", axi_resets_on_handshake));
    read_reg(12'h004);
    read_all_config();
    play(1, 1'b1);
    read_reg(12'h004);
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

    // STATUS clears, bit 0 read-only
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

  task automatic run_refusal();
    bit done;
    int rise_hits [0:16];
    int fall_hits [0:32];
    longint offset;
    int missing;
    start_resets(1'b0);
    configure(1);
    for (int i = 0; i <= 16; i++) rise_hits[i] = 0;
    for (int i = 0; i <= 32; i++) fall_hits[i] = 0;
    for (int pass = 0; pass < segment_count; pass++) begin
      done = 1'b0;
      decision_count = 0;
      fork
        begin
          play(pass, 1'b0);
          done = 1'b1;
        end
        begin
          int step;
          step = 0;
          @(posedge aclk);
          while (!done) begin
            if (step % 8 == 7) begin
              axi_read(12'h004, 0, 0);
            end else begin
              if (step % 8 == 0) axi_write(12'h100 + 12'd252, random_word(), 4'hF, 0, 0);
              else axi_write(12'h200 + 12'(256 * (step % beams)) + 12'd252, random_word(), 4'hF, 0, 0);
            end
            step++;
          end
        end
      join
      for (int i = 0; i < decision_count && i < 256; i++) begin
        offset = decisions[i] - last_rise;
        if (offset >= -8 && offset <= 8) rise_hits[int'(offset) + 8]++;
        offset = decisions[i] - last_fall;
        if (offset >= -8 && offset <= 24) fall_hits[int'(offset) + 8]++;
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
  endtask

  // Main

  task automatic finish_run();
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
    clear_shadow();
    load_cases();
    case (test_name)
      "workload": watchdog_cycles = 40000;
      "registers": watchdog_cycles = 40000;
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(40);
    finish_run();
  end

endmodule
