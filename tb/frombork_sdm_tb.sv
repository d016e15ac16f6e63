`timescale 1ns/1ps

`include "sdm_config.svh"

module frombork_sdm_tb;
  import sdm_pkg::*;

  // each configuration's vectors, generated for its lane count
  localparam string CASES = TOTAL_LANES == 16 ? "tests/cases/lanes16/" : "tests/cases/";

  localparam int STIMULUS_WIDTH = TOTAL_LANES * (SYMBOL_WIDTH + 2);
  localparam int EXPECTED_WIDTH = TOTAL_LANES * (LLR_WORD_WIDTH + 2 + WINDOW_INDEX_WIDTH);
  localparam int EVENT_WIDTH = 12 * 32;
  localparam int MAX_LINES = 16384;
  localparam int MAX_EVENTS = 2048;
  localparam int MAX_GROUPS = 256;
  localparam int REPORT_LIMIT = 24;
  localparam int RESET_ZERO_EDGES = 24;
  localparam int HRESET_SETTLE_EDGES = 2;
  localparam real HRESET_FALL_NS = 0.1;
  localparam int LATENCY_WINDOWS = 8;

  // plan events
  localparam int EVENT_WRITE = 1;
  localparam int EVENT_READ = 2;
  localparam int EVENT_POLL = 3;
  localparam int EVENT_SYNC = 4;
  localparam int EVENT_CORE_RESET_ASSERT = 5;
  localparam int EVENT_CORE_RESET_RELEASE = 6;
  localparam int EVENT_AHB_RESET_ASSERT = 7;
  localparam int EVENT_AHB_RESET_RELEASE = 8;
  localparam int EVENT_FAULT = 9;
  localparam int EVENT_FAULT_CLEAR = 10;
  localparam int EVENT_BIST_START = 11;
  localparam int EVENT_BIST_WAIT = 12;
  localparam int EVENT_MEASURE = 13;
  localparam int EVENT_END = 14;
  localparam int EVENT_FAULT_SET = 17;
  localparam int EVENT_HOLD = 18;
  localparam logic [31:0] AFTER = 32'hFFFF_FFFF;

  // expected line flags
  localparam int FLAG_SKIP = 0;
  localparam int FLAG_ALTERNATE = 1;

  // transfer attributes
  localparam int ATTRIBUTE_SIZE_GIVEN = 3;
  localparam int ATTRIBUTE_TRANS_GIVEN = 6;
  localparam int ATTRIBUTE_SEL_LOW = 7;
  localparam int ATTRIBUTE_ERROR = 8;
  localparam int ATTRIBUTE_OTHER_WAIT = 9;
  localparam int ATTRIBUTE_WITHDRAW = 10;
  localparam int ATTRIBUTE_RESET_AFTER = 14;

  // registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_NOISE_SCALE = 12'h010;
  localparam logic [11:0] ADDRESS_AMP_PRIOR = 12'h014;
  localparam logic [11:0] ADDRESS_TRANS_PRIOR = 12'h018;
  localparam logic [11:0] ADDRESS_WARMUP = 12'h01C;
  localparam logic [11:0] ADDRESS_LANE_ENABLE = 12'h020;
  localparam logic [11:0] ADDRESS_BIST_FAIL0 = 12'h030;
  localparam logic [11:0] ADDRESS_BIST_FAIL1 = 12'h034;
  localparam logic [31:0] ID_VALUE = {16'h5344, 8'(PARTITIONS), 8'(LANES)};
  localparam logic [31:0] ALL_LANES = 32'((64'd1 << TOTAL_LANES) - 1);
  localparam int STATUS_COMMIT_BUSY = 0;
  localparam int STATUS_BIST_BUSY = 4;
  localparam int STATUS_BIST_DONE = 5;
  localparam int STATUS_BIST_ABORTED = 6;
  localparam int STATUS_CORE_IN_RESET = 8;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [2:0] TAG_PLAIN = 3'd0;
  localparam logic [2:0] TAG_POLL = 3'd1;
  localparam logic [2:0] TAG_BIST_POLL = 3'd2;
  localparam logic [2:0] TAG_BIST_START = 3'd3;
  localparam logic [2:0] TAG_HOLD = 3'd4;

  typedef struct packed {
    logic valid;
    logic sel;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [1:0] trans;
    logic [2:0] burst;
    logic [31:0] data;
    logic [31:0] mask;
    logic check_read;
    logic expect_error;
    logic other_wait;
    logic withdraw;
    logic unchecked;
    logic early;
    logic reset_after;
    logic [2:0] tag;
  } transfer_t;

  // design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [TOTAL_LANES*SYMBOL_WIDTH-1:0] sym_data = '0;
  logic [TOTAL_LANES-1:0] sym_valid = '0;
  logic [TOTAL_LANES-1:0] sym_start = '0;
  logic [TOTAL_LANES*LLR_WORD_WIDTH-1:0] llr_data;
  logic [TOTAL_LANES-1:0] llr_valid;
  logic [TOTAL_LANES-1:0] llr_start;
  logic [TOTAL_LANES*WINDOW_INDEX_WIDTH-1:0] llr_window;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = TRANS_IDLE;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = '0;
  logic [3:0] ahb_prot = 4'b0011;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  logic dut_data_phase = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_ready = dut_data_phase ? ahb_readyout : other_ready;

  `SDM_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_start(sym_start),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_start(llr_start),
    .llr_window(llr_window),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.25;
  real hclk_period = 2.5;
  real hclk_phase = 0.3;
  real watchdog_ns = 40000.0;

  // vectors and plan
  logic [STIMULUS_WIDTH-1:0] stimulus_memory [MAX_LINES];
  logic [EXPECTED_WIDTH-1:0] expected_memory [MAX_LINES];
  logic [EXPECTED_WIDTH-1:0] alternate_memory [MAX_LINES];
  logic [15:0] flag_memory [MAX_LINES];
  logic [EVENT_WIDTH-1:0] plan_memory [MAX_EVENTS];
  int plan_count = 0;

  // results
  int errors = 0;
  int mismatches = 0;
  int checked_edges = 0;
  bit finished = 1'b0;

  // random numbers from the seed, independent of the simulator's own
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) $display("ERROR at %0.3f ns, core edge %0d: %s", $realtime, core_edge, message);
  endtask

  // clocks
  int core_edge = 0;
  int hclk_edge = 0;

  // core reset and segments
  bit core_reset_seen = 1'b0;
  int core_reset_edge = 0;
  int core_low_edges = 0;
  bit core_release_request = 1'b0;
  int release_arguments [6];
  bit segment_active = 1'b0;
  int segment_count = 0;
  int segment_origin = 0;
  int stimulus_base = 0;
  int stimulus_length = 0;
  int expected_base = 0;
  int expected_length = 0;
  bit idle_after = 1'b0;

  // figures
  bit measuring = 1'b0;
  int measure_begin = 0;
  int measure_end = 0;
  longint measured_llrs = 0;
  int measured_cycles = 0;
  logic [TOTAL_LANES-1:0] measured_lanes = '0;
  bit latency_tracking = 1'b0;
  int input_edges [TOTAL_LANES][LATENCY_WINDOWS][WINDOW];
  int input_counts [TOTAL_LANES][LATENCY_WINDOWS];
  int output_counts [TOTAL_LANES][LATENCY_WINDOWS];
  int largest_latency = 0;
  int mbist_cycles = 0;
  int bist_start_edge = 0;

  // alternative groups
  bit group_used [MAX_GROUPS];
  bit group_primary [MAX_GROUPS];
  bit group_alternate [MAX_GROUPS];
  int group_first_edge [MAX_GROUPS];

  always @(posedge core_clk) begin
    core_edge++;
    if (!core_rst_n) begin
      core_low_edges++;
      if (!core_reset_seen) begin
        core_reset_seen = 1'b1;
        core_reset_edge = core_edge;
        segment_active = 1'b0;
      end
    end
  end

  // scoreboard

  function automatic logic [EXPECTED_WIDTH-1:0] seen_line();
    return {llr_window, llr_start, llr_valid, llr_data};
  endfunction

  task automatic report_line(input int global_edge, input int local_edge, input logic [EXPECTED_WIDTH-1:0] expected,
                             input logic [EXPECTED_WIDTH-1:0] seen, input string what);
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      logic [LLR_WORD_WIDTH-1:0] expected_data;
      logic [LLR_WORD_WIDTH-1:0] seen_data;
      logic [7:0] expected_window;
      logic [7:0] seen_window;
      expected_data = expected[LLR_WORD_WIDTH*lane +: LLR_WORD_WIDTH];
      seen_data = seen[LLR_WORD_WIDTH*lane +: LLR_WORD_WIDTH];
      expected_window = expected[TOTAL_LANES*(LLR_WORD_WIDTH+2) + 8*lane +: 8];
      seen_window = seen[TOTAL_LANES*(LLR_WORD_WIDTH+2) + 8*lane +: 8];
      if (expected_data !== seen_data || expected_window !== seen_window
          || expected[TOTAL_LANES*LLR_WORD_WIDTH + lane] !== seen[TOTAL_LANES*LLR_WORD_WIDTH + lane]
          || expected[TOTAL_LANES*(LLR_WORD_WIDTH+1) + lane] !== seen[TOTAL_LANES*(LLR_WORD_WIDTH+1) + lane])
        $display("MISMATCH %s segment %0d edge %0d (core edge %0d) lane %0d: expected valid %b start %b window %0d data %015h, seen valid %b start %b window %0d data %015h",
                 what, segment_count, local_edge, global_edge, lane,
                 expected[TOTAL_LANES*LLR_WORD_WIDTH + lane], expected[TOTAL_LANES*(LLR_WORD_WIDTH+1) + lane],
                 expected_window, expected_data, seen[TOTAL_LANES*LLR_WORD_WIDTH + lane],
                 seen[TOTAL_LANES*(LLR_WORD_WIDTH+1) + lane], seen_window, seen_data);
    end
  endtask

  task automatic compare_line(input int global_edge, input int local_edge, input logic [EXPECTED_WIDTH-1:0] expected,
                              input string what);
    logic [EXPECTED_WIDTH-1:0] seen;
    seen = seen_line();
    checked_edges++;
    if (seen !== expected) begin
      mismatches++;
      if (mismatches == 1) errors++;
      if (mismatches <= REPORT_LIMIT) report_line(global_edge, local_edge, expected, seen, what);
    end
  endtask

  task automatic compare_alternatives(input int global_edge, input int local_edge, input int index, input int group);
    logic [EXPECTED_WIDTH-1:0] seen;
    seen = seen_line();
    checked_edges++;
    if (!group_used[group]) begin
      group_used[group] = 1'b1;
      group_primary[group] = 1'b1;
      group_alternate[group] = 1'b1;
      group_first_edge[group] = -1;
    end
    if (seen !== expected_memory[index]) group_primary[group] = 1'b0;
    if (seen !== alternate_memory[index]) group_alternate[group] = 1'b0;
    if (!group_primary[group] && !group_alternate[group] && group_first_edge[group] < 0) begin
      group_first_edge[group] = local_edge;
      report_line(global_edge, local_edge, expected_memory[index], seen, "primary");
      report_line(global_edge, local_edge, alternate_memory[index], seen, "alternate");
    end
  endtask

  task automatic check_outputs(input int upcoming);
    int local_edge;
    int index;
    logic [15:0] flags;
    local_edge = upcoming - segment_origin;
    if (segment_active) begin
      if (local_edge < expected_length) begin
        index = expected_base + local_edge;
        flags = flag_memory[index];
        if (flags[FLAG_ALTERNATE]) compare_alternatives(upcoming, local_edge, index, int'(flags[15:8]));
        else if (!flags[FLAG_SKIP]) compare_line(upcoming, local_edge, expected_memory[index], "model");
      end else if (idle_after) begin
        compare_line(upcoming, local_edge, '0, "idle");
      end
      if (measuring && local_edge >= measure_begin && local_edge < measure_end) begin
        measured_llrs += 12 * $countones(llr_valid);
        measured_cycles++;
        measured_lanes |= llr_valid;
      end
      if (latency_tracking) track_outputs(upcoming);
    end else if (core_reset_seen && upcoming >= core_reset_edge + RESET_ZERO_EDGES) begin
      compare_line(upcoming, upcoming - core_reset_edge, '0, "reset");
    end
  endtask

  // latency, matched by window index and reverse order within the window

  task automatic track_inputs(input int upcoming, input int local_edge);
    int window;
    int slot;
    if (local_edge < FIRST_SYMBOL_EDGE) return;
    window = (local_edge - FIRST_SYMBOL_EDGE) / WINDOW;
    slot = window % LATENCY_WINDOWS;
    if ((local_edge - FIRST_SYMBOL_EDGE) % WINDOW == 0) begin
      for (int lane = 0; lane < TOTAL_LANES; lane++) begin
        input_counts[lane][slot] = 0;
        output_counts[lane][slot] = 0;
      end
    end
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      if (sym_valid[lane]) begin
        input_edges[lane][slot][input_counts[lane][slot]] = upcoming;
        input_counts[lane][slot]++;
      end
    end
  endtask

  task automatic track_outputs(input int upcoming);
    int slot;
    int index;
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      if (llr_valid[lane]) begin
        slot = int'(llr_window[8*lane +: 8]) % LATENCY_WINDOWS;
        index = input_counts[lane][slot] - 1 - output_counts[lane][slot];
        if (index < 0) begin
          fail($sformatf("lane %0d delivered LLRs of window %0d with no symbol left to match", lane,
                         llr_window[8*lane +: 8]));
        end else begin
          if (upcoming - input_edges[lane][slot][index] > largest_latency)
            largest_latency = upcoming - input_edges[lane][slot][index];
          output_counts[lane][slot]++;
        end
      end
    end
  endtask

  // symbols in, LLRs checked, both at the falling edge before the edge that samples them

  always @(negedge core_clk) begin
    int upcoming;
    int local_edge;
    if (core_release_request) begin
      core_release_request = 1'b0;
      core_rst_n = 1'b1;
      core_reset_seen = 1'b0;
      segment_origin = core_edge + 1;
      stimulus_base = release_arguments[1];
      stimulus_length = release_arguments[2];
      expected_base = release_arguments[3];
      expected_length = release_arguments[4];
      idle_after = release_arguments[5] != 0;
      segment_active = 1'b1;
      segment_count++;
      for (int lane = 0; lane < TOTAL_LANES; lane++)
        for (int slot = 0; slot < LATENCY_WINDOWS; slot++) begin
          input_counts[lane][slot] = 0;
          output_counts[lane][slot] = 0;
        end
    end
    upcoming = core_edge + 1;
    local_edge = upcoming - segment_origin;
    if (!finished) check_outputs(upcoming);
    if (segment_active && local_edge >= 0 && local_edge < stimulus_length) begin
      {sym_start, sym_valid, sym_data} = stimulus_memory[stimulus_base + local_edge];
    end else begin
      for (int word = 0; word < TOTAL_LANES * SYMBOL_WIDTH / 32; word++) sym_data[32*word +: 32] = next_random();
      sym_valid = (segment_active && idle_after) ? '0 : TOTAL_LANES'(next_random());
      sym_start = TOTAL_LANES'(next_random());
    end
    if (segment_active && latency_tracking) track_inputs(upcoming, local_edge);
  end

  // ahb-lite master

  transfer_t transfer_queue [$];
  transfer_t address_phase = '0;
  transfer_t data_phase = '0;
  transfer_t poll_template = '0;
  logic sampled_ready = 1'b1;
  logic sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  int data_phase_waits = 0;
  logic wait_response = 1'b0;
  bit ahb_flush = 1'b0;
  bit hreset_release_request = 1'b0;
  bit hreset_armed = 1'b0;
  int release_probes = 0;
  int hreset_low_edges = 0;
  bit poll_running = 1'b0;
  bit poll_met = 1'b0;
  int poll_edge = 0;
  logic [31:0] poll_data = '0;
  logic [31:0] poll_mask = '0;
  logic [31:0] poll_value = '0;
  logic [31:0] last_read = '0;
  bit hold_running = 1'b0;
  int hold_state = 0;
  int hold_count = 0;
  logic [31:0] hold_first = '0;
  logic [31:0] hold_second = '0;
  logic [31:0] hold_other = '0;
  transfer_t hold_template = '0;

  always @(posedge hclk) begin
    hclk_edge++;
    if (!hresetn) hreset_low_edges++;
    // hresetn falls just after the edge that takes the address phase of a transfer marked for it
    if (hreset_armed && sampled_ready) begin
      hreset_armed = 1'b0;
      fork
        begin
          #(HRESET_FALL_NS);
          hresetn = 1'b0;
          hreset_low_edges = 0;
        end
      join_none
    end
  end

  function automatic bit ahb_idle();
    return transfer_queue.size() == 0 && !address_phase.valid && !data_phase.valid && !poll_running
           && !hold_running && release_probes == 0;
  endfunction

  // The transfers sampled at the first and second hclk edges with hresetn high are not taken and get an OKAY with
  // zero read data; the first transfer of the queue goes at the third.
  function automatic transfer_t next_transfer();
    transfer_t probe;
    if (release_probes > 0) begin
      release_probes--;
      if (release_probes == 1) probe = make_transfer(1'b0, ADDRESS_ID, 0, 32'hFFFF_FFFF, 0);
      else probe = make_transfer(1'b1, ADDRESS_NOISE_SCALE, 32'h0000_7E7E, 0, 0);
      probe.early = 1'b1;
      return probe;
    end
    if (transfer_queue.size() > 0) return transfer_queue.pop_front();
    if (poll_running && !poll_met) return poll_template;
    if (hold_running) return hold_template;
    return '0;
  endfunction

  task automatic complete_transfer(input transfer_t transfer);
    string name;
    name = $sformatf("%s of 0x%03h (size %0d, trans %0d)", transfer.write ? "write" : "read", transfer.address,
                     transfer.size, transfer.trans);
    if (transfer.early) name = {name, " before the register file leaves reset"};
    if (!transfer.sel || transfer.other_wait || transfer.unchecked) return;
    if (transfer.expect_error) begin
      if (sampled_resp !== 1'b1 || data_phase_waits != 1 || wait_response !== 1'b1)
        fail($sformatf("%s: expected a two-cycle ERROR response, saw %0d wait cycles, resp %b then %b", name,
                       data_phase_waits, wait_response, sampled_resp));
      return;
    end
    if (data_phase_waits == 1 && wait_response === 1'b1 && sampled_resp === 1'b0) begin
      fail($sformatf("%s: ERROR response cut after its first cycle", name));
      return;
    end
    if (sampled_resp !== 1'b0) fail($sformatf("%s: ERROR response", name));
    if (data_phase_waits != 0) fail($sformatf("%s: %0d wait states from a zero-wait-state slave", name,
                                              data_phase_waits));
    if (transfer.write) begin
      if (transfer.tag == TAG_BIST_START) bist_start_edge = core_edge;
      return;
    end
    last_read = sampled_rdata;
    if (transfer.tag == TAG_HOLD) begin
      track_hold(sampled_rdata);
      return;
    end
    if (transfer.check_read && (sampled_rdata & transfer.mask) !== (transfer.data & transfer.mask))
      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", name, sampled_rdata, transfer.data,
                     transfer.mask));
    if (transfer.tag == TAG_POLL || transfer.tag == TAG_BIST_POLL) begin
      if (poll_met) return;
      if (transfer.tag == TAG_BIST_POLL) begin
        if (!sampled_rdata[STATUS_BIST_DONE] && (!sampled_rdata[STATUS_BIST_BUSY] || sampled_rdata[STATUS_BIST_ABORTED]))
          fail($sformatf("STATUS 0x%08h while a BIST run is expected busy", sampled_rdata));
        if (sampled_rdata[STATUS_BIST_DONE] && (sampled_rdata[STATUS_BIST_BUSY] || sampled_rdata[STATUS_BIST_ABORTED]))
          fail($sformatf("STATUS 0x%08h with BIST_DONE", sampled_rdata));
      end
      if ((sampled_rdata & poll_mask) == poll_value) begin
        poll_met = 1'b1;
        poll_running = 1'b0;
        poll_edge = core_edge;
        poll_data = sampled_rdata;
      end
    end
  endtask

  always @(negedge hclk) begin
    if (hreset_release_request) begin
      hreset_release_request = 1'b0;
      hresetn = 1'b1;
      release_probes = 2;
    end
    // The register file enters reset at the second hclk edge at which hresetn is low, so a transfer that it took
    // before then may still be in its data phase; the bus then stays idle. Nothing of either transfer is checked,
    // because hresetn falls here at any phase of hclk.
    if (ahb_flush) begin
      ahb_flush = 1'b0;
      if (sampled_ready) address_phase.unchecked = 1'b1;
      else address_phase = '0;
      data_phase = '0;
    end
    if (sampled_ready) begin
      if (data_phase.valid) complete_transfer(data_phase);
      data_phase = address_phase;
      data_phase_waits = 0;
      wait_response = 1'b0;
      address_phase = next_transfer();
      if (address_phase.reset_after) hreset_armed = 1'b1;
    end else begin
      data_phase_waits++;
      wait_response = sampled_resp;
      if (address_phase.withdraw) address_phase = '0;
    end

    ahb_sel = address_phase.sel;
    ahb_addr = address_phase.address;
    ahb_trans = address_phase.trans;
    ahb_write = address_phase.write;
    ahb_size = address_phase.valid ? address_phase.size : 3'd2;
    ahb_burst = address_phase.burst;
    ahb_wdata = (data_phase.valid && data_phase.write) ? data_phase.data : next_random();
    dut_data_phase = data_phase.valid && data_phase.sel;
    other_ready = !(data_phase.valid && data_phase.other_wait && data_phase_waits == 0);

    #(hclk_period / 4.0);
    sampled_ready = ahb_ready;
    sampled_resp = ahb_resp;
    sampled_rdata = ahb_rdata;
    if (!hresetn && hreset_low_edges >= HRESET_SETTLE_EDGES
        && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== '0))
      fail($sformatf("during hresetn ahb_readyout %b ahb_resp %b ahb_rdata 0x%08h", ahb_readyout, ahb_resp,
                     ahb_rdata));
  end

  // a value that holds: wait for the first value, count the reads that return it, then expect the second
  task automatic track_hold(input logic [31:0] value);
    case (hold_state)
      0: if (value == hold_first) begin
        hold_state = 1;
        hold_count = 1;
      end
      1: if (value == hold_first) begin
        hold_count++;
      end else begin
        hold_state = 2;
        hold_other = value;
        hold_running = 1'b0;
      end
      default: ;
    endcase
  endtask

  function automatic transfer_t make_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                                              input logic [31:0] mask, input logic [31:0] attributes);
    transfer_t transfer;
    transfer = '0;
    transfer.valid = 1'b1;
    transfer.sel = !attributes[ATTRIBUTE_SEL_LOW];
    transfer.write = write;
    transfer.address = address[11:0];
    transfer.size = attributes[ATTRIBUTE_SIZE_GIVEN] ? attributes[2:0] : 3'd2;
    transfer.trans = attributes[ATTRIBUTE_TRANS_GIVEN] ? attributes[5:4] : TRANS_NONSEQ;
    transfer.burst = attributes[13:11];
    transfer.data = data;
    transfer.mask = mask;
    transfer.check_read = !write;
    transfer.expect_error = attributes[ATTRIBUTE_ERROR];
    transfer.other_wait = attributes[ATTRIBUTE_OTHER_WAIT];
    transfer.withdraw = attributes[ATTRIBUTE_WITHDRAW];
    transfer.reset_after = attributes[ATTRIBUTE_RESET_AFTER];
    transfer.tag = TAG_PLAIN;
    return transfer;
  endfunction

  task automatic drain();
    while (!ahb_idle()) @(negedge hclk);
  endtask

  task automatic run_poll(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int timeout, input logic [2:0] tag);
    int started;
    poll_template = make_transfer(1'b0, address, 0, 0, 0);
    poll_template.tag = tag;
    poll_mask = mask;
    poll_value = value;
    poll_met = 1'b0;
    poll_running = 1'b1;
    started = core_edge;
    while (!poll_met) begin
      @(negedge core_clk);
      if (core_edge - started > timeout) begin
        fail($sformatf("poll of 0x%03h for 0x%08h under mask 0x%08h timed out after %0d cycles, last read 0x%08h",
                       address, value, mask, timeout, last_read));
        poll_running = 1'b0;
        break;
      end
    end
    drain();
  endtask

  // plan

  function automatic logic [31:0] plan_word(input int index, input int word);
    return plan_memory[index][EVENT_WIDTH - 32 * (word + 1) +: 32];
  endfunction

  function automatic int local_now();
    return core_edge + 1 - segment_origin;
  endfunction

  task automatic run_event(input int index);
    int kind;
    logic [31:0] edge_word;
    int delay;
    logic [31:0] argument [9];
    kind = plan_word(index, 0);
    edge_word = plan_word(index, 1);
    delay = plan_word(index, 2);
    for (int k = 0; k < 9; k++) argument[k] = plan_word(index, 3 + k);

    if (edge_word != AFTER) begin
      while (local_now() < int'(edge_word)) @(negedge core_clk);
    end
    repeat (delay) @(negedge core_clk);

    case (kind)
      EVENT_WRITE: transfer_queue.push_back(make_transfer(1'b1, argument[0], argument[1], 0, argument[3]));
      EVENT_READ: transfer_queue.push_back(make_transfer(1'b0, argument[0], argument[1], argument[2], argument[3]));
      EVENT_POLL: begin
        drain();
        run_poll(argument[0], argument[1], argument[2], argument[3], TAG_POLL);
        if (poll_met && argument[4] != 0 && poll_edge - segment_origin < int'(argument[4]))
          fail($sformatf("register 0x%03h reached 0x%08h at edge %0d, before edge %0d", argument[0], argument[2],
                         poll_edge - segment_origin, argument[4]));
        else if (poll_met && argument[5] != 0 && poll_edge - segment_origin > int'(argument[5]))
          fail($sformatf("register 0x%03h reached 0x%08h at edge %0d, after edge %0d", argument[0], argument[2],
                         poll_edge - segment_origin, argument[5]));
        else if (poll_met && (argument[4] != 0 || argument[5] != 0))
          $display("register 0x%03h reached 0x%08h at edge %0d", argument[0], argument[2],
                   poll_edge - segment_origin);
      end
      EVENT_SYNC: drain();
      EVENT_CORE_RESET_ASSERT: core_rst_n = 1'b0;
      EVENT_CORE_RESET_RELEASE: begin
        while (!core_reset_seen || core_edge - core_reset_edge + 1 < int'(argument[0])) @(posedge core_clk);
        for (int k = 0; k < 6; k++) release_arguments[k] = argument[k];
        core_release_request = 1'b1;
        wait (!core_release_request);
      end
      EVENT_AHB_RESET_ASSERT: begin
        hresetn = 1'b0;
        hreset_low_edges = 0;
        ahb_flush = 1'b1;
        release_probes = 0;
        transfer_queue.delete();
        poll_running = 1'b0;
      end
      EVENT_AHB_RESET_RELEASE: begin
        while (hresetn || hreset_low_edges < int'(argument[0])) @(posedge hclk);
        hreset_release_request = 1'b1;
      end
      EVENT_HOLD: begin
        int started;
        drain();
        hold_template = make_transfer(1'b0, argument[0], 0, 0, 0);
        hold_template.tag = TAG_HOLD;
        hold_first = argument[1];
        hold_second = argument[2];
        hold_state = 0;
        hold_count = 0;
        hold_running = 1'b1;
        started = core_edge;
        while (hold_running && core_edge - started <= int'(argument[3])) @(negedge core_clk);
        if (hold_running) begin
          fail($sformatf("register 0x%03h: 0x%08h then 0x%08h not seen within %0d cycles, last read 0x%08h",
                         argument[0], hold_first, hold_second, argument[3], last_read));
          hold_running = 1'b0;
        end else if (hold_other != hold_second) begin
          fail($sformatf("register 0x%03h went from 0x%08h to 0x%08h, expected 0x%08h", argument[0], hold_first,
                         hold_other, hold_second));
        end else if (hold_count < int'(argument[4]) || hold_count > int'(argument[5])) begin
          fail($sformatf("register 0x%03h held 0x%08h for %0d reads, expected %0d to %0d", argument[0], hold_first,
                         hold_count, argument[4], argument[5]));
        end else begin
          $display("register 0x%03h held 0x%08h for %0d reads, then 0x%08h", argument[0], hold_first, hold_count,
                   hold_other);
        end
        drain();
      end
      EVENT_FAULT: inject_fault(argument[0], argument[1], argument[2], argument[3]);
      EVENT_FAULT_CLEAR: clear_faults();
      EVENT_FAULT_SET: begin
        inject_fault(-1, argument[2], argument[3], argument[4]);
        sdm_fault_pkg::fault_memories = {argument[1], argument[0]};
      end
      EVENT_BIST_START: begin
        transfer_t start;
        start = make_transfer(1'b1, ADDRESS_CTRL, 32'h2, 0, 0);
        start.tag = TAG_BIST_START;
        transfer_queue.push_back(start);
      end
      EVENT_BIST_WAIT: begin
        run_poll(ADDRESS_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_DONE, argument[2], TAG_BIST_POLL);
        if (poll_met) begin
          if (poll_edge - bist_start_edge > mbist_cycles) mbist_cycles = poll_edge - bist_start_edge;
          $display("BIST run done after %0d core cycles", poll_edge - bist_start_edge);
        end
        transfer_queue.push_back(make_transfer(1'b0, ADDRESS_BIST_FAIL0, argument[0], 32'hFFFF_FFFF, 0));
        transfer_queue.push_back(make_transfer(1'b0, ADDRESS_BIST_FAIL1, argument[1], 32'hFFFF_FFFF, 0));
        drain();
      end
      EVENT_MEASURE: begin
        measuring = 1'b1;
        latency_tracking = 1'b1;
        measure_begin = argument[0];
        measure_end = argument[1];
      end
      EVENT_END: drain();
      default: fail($sformatf("plan event %0d has unknown kind %0d", index, kind));
    endcase
  endtask

  // memory faults through the models' fault package

  task automatic inject_fault(input int memory, input int address, input int bit_index, input int kind);
    sdm_fault_pkg::fault_address = address;
    sdm_fault_pkg::fault_bit = bit_index;
    case (kind)
      0: sdm_fault_pkg::fault_kind = sdm_fault_pkg::FAULT_STUCK_0;
      1: sdm_fault_pkg::fault_kind = sdm_fault_pkg::FAULT_STUCK_1;
      3: sdm_fault_pkg::fault_kind = sdm_fault_pkg::FAULT_COLLISION;
      default: sdm_fault_pkg::fault_kind = sdm_fault_pkg::FAULT_INVERT;
    endcase
    sdm_fault_pkg::fault_memory = memory;
  endtask

  task automatic clear_faults();
    sdm_fault_pkg::fault_memory = -1;
    sdm_fault_pkg::fault_memories = '0;
  endtask

  // built-in plan of the ahb run

  task automatic add_event(input int kind, input logic [31:0] edge_word, input int delay,
                           input logic [31:0] a0 = 0, input logic [31:0] a1 = 0, input logic [31:0] a2 = 0,
                           input logic [31:0] a3 = 0, input logic [31:0] a4 = 0, input logic [31:0] a5 = 0);
    plan_memory[plan_count] = {kind[31:0], edge_word, delay[31:0], a0, a1, a2, a3, a4, a5, 32'h0, 32'h0, 32'h0};
    plan_count++;
  endtask

  task automatic add_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] attributes = 0);
    add_event(EVENT_WRITE, AFTER, 0, address, data, 0, attributes);
  endtask

  task automatic add_read(input logic [11:0] address, input logic [31:0] value,
                          input logic [31:0] mask = 32'hFFFF_FFFF, input logic [31:0] attributes = 0);
    add_event(EVENT_READ, AFTER, 0, address, value, mask, attributes);
  endtask

  function automatic logic [31:0] size_attribute(input int size);
    return (32'h1 << ATTRIBUTE_SIZE_GIVEN) | size;
  endfunction

  function automatic logic [31:0] trans_attribute(input logic [1:0] trans);
    return (32'h1 << ATTRIBUTE_TRANS_GIVEN) | (trans << 4);
  endfunction

  task automatic build_ahb_plan();
    logic [31:0] error_attribute;
    logic [31:0] busy_mask;
    logic [31:0] bist_end_mask;
    error_attribute = 32'h1 << ATTRIBUTE_ERROR;
    busy_mask = (32'h1 << STATUS_COMMIT_BUSY) | (32'h1 << STATUS_BIST_BUSY);
    bist_end_mask = (32'h1 << STATUS_BIST_DONE) | (32'h1 << STATUS_BIST_ABORTED);

    // reset values, read while the core is still in reset
    add_event(EVENT_AHB_RESET_RELEASE, AFTER, 0, 8);
    add_read(ADDRESS_ID, ID_VALUE);
    add_read(ADDRESS_STATUS, 32'h1 << STATUS_CORE_IN_RESET);
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_4040);
    add_read(ADDRESS_AMP_PRIOR, 0);
    add_read(ADDRESS_TRANS_PRIOR, 0);
    add_read(ADDRESS_WARMUP, 128);
    add_read(ADDRESS_LANE_ENABLE, ALL_LANES);
    add_read(ADDRESS_BIST_FAIL0, 0);
    add_read(ADDRESS_BIST_FAIL1, 0);
    add_read(ADDRESS_CTRL, 0);
    add_event(EVENT_SYNC, AFTER, 0);
    add_event(EVENT_CORE_RESET_RELEASE, AFTER, 0, 40, 0, 0, 0, 0, 1);
    add_event(EVENT_POLL, AFTER, 0, ADDRESS_STATUS, 32'h1 << STATUS_CORE_IN_RESET, 0, 200);
    add_event(EVENT_POLL, AFTER, 0, ADDRESS_STATUS, busy_mask, 0, 800);

    // back-to-back write and read of one register, every register
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_A5C3);
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_A5C3);
    add_write(ADDRESS_AMP_PRIOR, 32'h2A15_3F01);
    add_read(ADDRESS_AMP_PRIOR, 32'h2A15_3F01);
    add_write(ADDRESS_TRANS_PRIOR, 32'h1F00_0A11);
    add_read(ADDRESS_TRANS_PRIOR, 32'h1F00_0A11);
    add_write(ADDRESS_WARMUP, 32'h0000_0041);
    add_read(ADDRESS_WARMUP, 32'h0000_0041);
    add_write(ADDRESS_LANE_ENABLE, 32'h0000_5AA5);
    add_read(ADDRESS_LANE_ENABLE, 32'h0000_5AA5 & ALL_LANES);
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_3C5A);
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_0102);
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_0102);

    // reserved bits read 0 and ignore writes; the warm-up length is clamped
    add_write(ADDRESS_NOISE_SCALE, 32'hFFFF_FFFF);
    add_write(ADDRESS_AMP_PRIOR, 32'hFFFF_FFFF);
    add_write(ADDRESS_TRANS_PRIOR, 32'hFFFF_FFFF);
    add_write(ADDRESS_WARMUP, 32'hFFFF_FFFF);
    add_write(ADDRESS_LANE_ENABLE, 32'hFFFF_FFFF);
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_FFFF);
    add_read(ADDRESS_AMP_PRIOR, 32'h3F3F_3F3F);
    add_read(ADDRESS_TRANS_PRIOR, 32'h1F1F_1F1F);
    add_read(ADDRESS_WARMUP, 32'h0000_0080);
    add_read(ADDRESS_LANE_ENABLE, ALL_LANES);
    add_write(ADDRESS_WARMUP, 32'h0000_0081);
    add_read(ADDRESS_WARMUP, 32'h0000_0080);
    add_write(ADDRESS_WARMUP, 32'h0000_0010);
    add_read(ADDRESS_WARMUP, 32'h0000_0010);
    add_write(ADDRESS_WARMUP, 32'h0000_000F);
    add_read(ADDRESS_WARMUP, 32'h0000_0010);
    add_write(ADDRESS_WARMUP, 32'hFFFF_FF00);
    add_read(ADDRESS_WARMUP, 32'h0000_0010);
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_0000);
    add_write(ADDRESS_AMP_PRIOR, 32'hC0C0_C0C0);
    add_write(ADDRESS_TRANS_PRIOR, 32'hE0E0_E0E0);
    add_write(ADDRESS_LANE_ENABLE, 32'hFFFF_0000);
    add_read(ADDRESS_NOISE_SCALE, 0);
    add_read(ADDRESS_AMP_PRIOR, 0);
    add_read(ADDRESS_TRANS_PRIOR, 0);
    add_read(ADDRESS_LANE_ENABLE, 0);

    // read-only registers, CTRL and unmapped offsets
    add_write(ADDRESS_ID, 32'h0000_0000);
    add_read(ADDRESS_ID, ID_VALUE);
    add_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    add_read(ADDRESS_STATUS, 0);
    add_write(ADDRESS_BIST_FAIL0, 32'hFFFF_FFFF);
    add_write(ADDRESS_BIST_FAIL1, 32'hFFFF_FFFF);
    add_read(ADDRESS_BIST_FAIL0, 0);
    add_read(ADDRESS_BIST_FAIL1, 0);
    add_read(ADDRESS_CTRL, 0);
    add_write(12'h00C, 32'hFFFF_FFFF);
    add_write(12'h024, 32'hFFFF_FFFF);
    add_write(12'h03C, 32'hFFFF_FFFF);
    add_write(12'h810, 32'h0000_7777);
    add_write(12'hFFC, 32'hFFFF_FFFF);
    add_read(12'h00C, 0);
    add_read(12'h024, 0);
    add_read(12'h028, 0);
    add_read(12'h02C, 0);
    add_read(12'h038, 0);
    add_read(12'h03C, 0);
    add_read(12'h040, 0);
    add_read(12'h100, 0);
    add_read(12'h810, 0);
    add_read(12'hFFC, 0);
    add_read(ADDRESS_NOISE_SCALE, 0);
    add_read(ADDRESS_STATUS, 0);

    // unsupported sizes: two-cycle ERROR and no effect, also back to back with other transfers
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_1111);
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_2222, error_attribute | size_attribute(0));
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_1111);
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_3333, error_attribute | size_attribute(1));
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_4444, error_attribute | size_attribute(3));
    add_read(ADDRESS_NOISE_SCALE, 0, 0, error_attribute | size_attribute(0));
    add_read(ADDRESS_NOISE_SCALE, 0, 0, error_attribute | size_attribute(1));
    add_read(ADDRESS_ID, 0, 0, error_attribute | size_attribute(7));
    add_write(ADDRESS_CTRL, 32'h0000_0003, error_attribute | size_attribute(1));
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_1111);
    add_read(ADDRESS_STATUS, 0, busy_mask);

    // transfers that must not be taken: not selected, IDLE, BUSY, and during an HREADY low cycle
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_5555, 32'h1 << ATTRIBUTE_SEL_LOW);
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_6666, trans_attribute(TRANS_IDLE));
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_7777, trans_attribute(TRANS_BUSY));
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_1111);
    add_read(12'h0C0, 0, 0, (32'h1 << ATTRIBUTE_SEL_LOW) | (32'h1 << ATTRIBUTE_OTHER_WAIT));
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_8888, 32'h1 << ATTRIBUTE_WITHDRAW);
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_1111);
    add_read(12'h0C0, 0, 0, (32'h1 << ATTRIBUTE_SEL_LOW) | (32'h1 << ATTRIBUTE_OTHER_WAIT));
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_9999);
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_9999);

    // a burst, each beat a single transfer
    add_write(ADDRESS_NOISE_SCALE, 32'h0000_0A0B, trans_attribute(TRANS_NONSEQ) | (32'd3 << 11));
    add_write(ADDRESS_AMP_PRIOR, 32'h0102_0304, trans_attribute(TRANS_SEQ) | (32'd3 << 11));
    add_write(ADDRESS_TRANS_PRIOR, 32'h0506_0708, trans_attribute(TRANS_SEQ) | (32'd3 << 11));
    add_write(ADDRESS_WARMUP, 32'h0000_0030, trans_attribute(TRANS_SEQ) | (32'd3 << 11));
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_0A0B, 32'hFFFF_FFFF, trans_attribute(TRANS_NONSEQ) | (32'd1 << 11));
    add_read(ADDRESS_AMP_PRIOR, 32'h0102_0304, 32'hFFFF_FFFF, trans_attribute(TRANS_SEQ) | (32'd1 << 11));
    add_read(ADDRESS_TRANS_PRIOR, 32'h0506_0708, 32'hFFFF_FFFF, trans_attribute(TRANS_SEQ) | (32'd1 << 11));
    add_read(ADDRESS_WARMUP, 32'h0000_0030, 32'hFFFF_FFFF, trans_attribute(TRANS_SEQ) | (32'd1 << 11));

    // commit and BIST start in one write both act
    add_write(ADDRESS_LANE_ENABLE, 32'h0000_FFFF);
    add_write(ADDRESS_CTRL, 32'h0000_0003);
    add_read(ADDRESS_STATUS, busy_mask, busy_mask | bist_end_mask);
    add_write(ADDRESS_CTRL, 32'h0000_0002);
    add_read(ADDRESS_STATUS, busy_mask, busy_mask | bist_end_mask);
    add_event(EVENT_POLL, AFTER, 0, ADDRESS_STATUS, busy_mask | bist_end_mask, 32'h1 << STATUS_BIST_DONE, 2500);
    add_read(ADDRESS_BIST_FAIL0, 0);
    add_read(ADDRESS_BIST_FAIL1, 0);

    // transfers during hresetn and at the two edges after it are not taken, and the access at the third edge is
    add_event(EVENT_SYNC, AFTER, 0);
    add_event(EVENT_AHB_RESET_ASSERT, AFTER, 0);
    add_event(EVENT_WRITE, AFTER, 8, ADDRESS_NOISE_SCALE, 32'h0000_7E7E);
    add_event(EVENT_READ, AFTER, 0, ADDRESS_NOISE_SCALE, 0, 0);
    add_event(EVENT_AHB_RESET_RELEASE, AFTER, 0, 8);
    add_write(ADDRESS_AMP_PRIOR, 32'h0000_0505);
    add_read(ADDRESS_AMP_PRIOR, 32'h0000_0505);
    add_read(ADDRESS_NOISE_SCALE, 32'h0000_4040);
    add_read(ADDRESS_STATUS, 0, 32'h0000_0171);
    add_event(EVENT_END, AFTER, 0);
  endtask

  // run

  task automatic finish_run();
    string verdict;
    finished = 1'b1;
    for (int group = 0; group < MAX_GROUPS; group++) begin
      if (group_used[group]) begin
        if (!group_primary[group] && !group_alternate[group])
          fail($sformatf("output window of group %0d matches neither allowed configuration (first miss at edge %0d)",
                         group, group_first_edge[group]));
        else
          $display("group %0d matched the %s outcome", group, group_primary[group] ? "first" : "second");
      end
    end
    if (mismatches > 0) $display("ERROR %0d mismatching edges", mismatches);
    $display("checked %0d output edges in %0d segments, %0d core cycles", checked_edges, segment_count, core_edge);
    if (measuring) begin
      if (measured_cycles > 0 && measured_llrs % measured_cycles == 0)
        $display("FIGURE llrs_per_cycle %0d", measured_llrs / measured_cycles);
      else
        $display("FIGURE llrs_per_cycle %0.2f", measured_cycles > 0 ? real'(measured_llrs) / measured_cycles : 0.0);
      $display("FIGURE lanes %0d", $countones(measured_lanes));
      $display("FIGURE latency_cycles %0d", largest_latency);
    end
    if (mbist_cycles > 0) $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (checked_edges == 0 && test_name != "ahb") fail("no output edge was checked");
    verdict = errors == 0 ? "BENCH PASS" : "BENCH FAIL";
    $display("%s", verdict);
    $finish;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(next_random());
    // asynchronous clocks: hclk is 0.37% slower than two core periods, so the phase between them drifts through
    // every value in a run
    hclk_period = 2.0 * core_period * 1.0037;
    hclk_phase = 0.13 + 0.17 * (seed % 7);

    foreach (stimulus_memory[index]) stimulus_memory[index] = '0;
    foreach (expected_memory[index]) expected_memory[index] = '0;
    foreach (alternate_memory[index]) alternate_memory[index] = '0;
    foreach (flag_memory[index]) flag_memory[index] = '0;
    foreach (plan_memory[index]) plan_memory[index] = '0;
    foreach (group_used[index]) group_used[index] = 1'b0;

    if (test_name == "ahb") begin
      build_ahb_plan();
    end else begin
      path = {CASES, test_name};
      $readmemh({path, "_plan.hex"}, plan_memory);
      $readmemh({path, "_flags.hex"}, flag_memory);
      $readmemh({path, "_alternate.hex"}, alternate_memory);
      $readmemh({path, "_stimulus.hex"}, stimulus_memory);
      $readmemh({path, "_expected.hex"}, expected_memory);
      plan_count = MAX_EVENTS;
    end
    $display("run %s, seed %0d, core_clk %0.3f ns, hclk %0.4f ns", test_name, seed, core_period, hclk_period);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      begin
        #(watchdog_ns);
        $display("ERROR watchdog: run %s still going after %0.0f ns at core edge %0d", test_name, watchdog_ns,
                 core_edge);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    for (int index = 0; index < plan_count; index++) begin
      if (plan_word(index, 0) == 0) begin
        fail($sformatf("plan ends at event %0d without an END event", index));
        break;
      end
      run_event(index);
      if (plan_word(index, 0) == EVENT_END) break;
    end
    finish_run();
  end

endmodule
