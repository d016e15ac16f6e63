`timescale 1ns/1ps
`include "sdm_config.svh"

module frombork_sdm_bist_tb;
  import sdm_pkg::*;

  localparam real CORE_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.5 * 1.0037;
  localparam real HCLK_PHASE = 0.3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 8;
  localparam int BIST_LIMIT_CYCLES = 4000;
  localparam int RUNS = 5;

  // registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BIST_FAIL0 = 12'h030;
  localparam logic [11:0] ADDRESS_BIST_FAIL1 = 12'h034;
  localparam logic [31:0] ID_VALUE = {16'h5344, 8'(PARTITIONS), 8'(LANES)};
  localparam int STATUS_COMMIT_BUSY = 0;
  localparam int STATUS_BIST_BUSY = 4;
  localparam int STATUS_BIST_DONE = 5;
  localparam int STATUS_BIST_ABORTED = 6;
  localparam int STATUS_CORE_IN_RESET = 8;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // design ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [TOTAL_LANES*SYMBOL_WIDTH-1:0] sym_data = '0;
  logic [TOTAL_LANES-1:0] sym_valid = '0;
  logic [TOTAL_LANES-1:0] sym_start = '0;
  logic [TOTAL_LANES*LLR_WORD_WIDTH-1:0] llr_data;
  logic [TOTAL_LANES-1:0] llr_valid;
  logic [TOTAL_LANES-1:0] llr_start;
  logic [TOTAL_LANES*WINDOW_INDEX_WIDTH-1:0] llr_window;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = TRANS_IDLE;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = '0;
  logic [3:0] ahb_prot = 4'b0011;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  // the register file is the only slave, so HREADY is its own HREADYOUT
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
    .ahb_ready(ahb_readyout),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // asynchronous clocks
  int core_edge = 0;
  int hclk_edge = 0;
  int mode_cycles = 0;
  int errors = 0;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge core_clk) begin
    core_edge++;
    if (dut.u_part0.bist_mode === 1'b1) mode_cycles++;
  end

  always @(posedge hclk) begin
    hclk_edge++;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, core edge %0d: %s", $realtime, core_edge, message);
  endtask

  // ahb-lite master
  // signals change at the falling edge of hclk and are read a quarter period later, so the values read are
  // those that the next rising edge samples

  task automatic sample(output logic ready, output logic response, output logic [31:0] data);
    #(HCLK_PERIOD / 4.0);
    ready = ahb_readyout;
    response = ahb_resp;
    data = ahb_rdata;
  endtask

  task automatic address_phase(input bit write, input logic [11:0] address);
    ahb_sel = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_write = write;
    ahb_addr = address;
    ahb_size = 3'd2;
  endtask

  task automatic idle_phase();
    ahb_sel = 1'b0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data);
    logic ready;
    logic response;
    logic [31:0] data;
    @(negedge hclk);
    address_phase(write, address);
    sample(ready, response, data);
    if (ready !== 1'b1) fail($sformatf("HREADYOUT %b before the address phase of 0x%03h", ready, address));
    @(negedge hclk);
    idle_phase();
    ahb_wdata = write_data;
    sample(ready, response, data);
    if (ready !== 1'b1 || response !== 1'b0)
      fail($sformatf("%s of 0x%03h: HREADYOUT %b HRESP %b in a zero-wait-state data phase", write ? "write" : "read",
                     address, ready, response));
    @(posedge hclk);
    read_data = data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, '0, data);
  endtask

  // STATUS read back to back, one transfer a cycle, until (STATUS & mask) == value; gives the core edge at
  // which the matching read completed, or -1 after limit core cycles
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             output logic [31:0] status, output int done_edge);
    logic ready;
    logic response;
    logic [31:0] data;
    int started;
    bit data_phase;
    started = core_edge;
    done_edge = -1;
    data_phase = 1'b0;
    status = '0;
    while (done_edge < 0 && core_edge - started <= limit) begin
      @(negedge hclk);
      address_phase(1'b0, ADDRESS_STATUS);
      sample(ready, response, data);
      if (ready !== 1'b1 || response !== 1'b0) fail($sformatf("STATUS poll: HREADYOUT %b HRESP %b", ready, response));
      @(posedge hclk);
      if (data_phase) begin
        status = data;
        if ((data & mask) == value) done_edge = core_edge;
      end
      data_phase = 1'b1;
    end

    // the read left in its data phase completes unchecked
    @(negedge hclk);
    idle_phase();
    @(posedge hclk);
    if (done_edge < 0)
      fail($sformatf("STATUS did not reach 0x%08h under mask 0x%08h within %0d core cycles, last 0x%08h", value, mask,
                     limit, status));
  endtask

  // faults
  // one fault address, bit and kind a run, injected into every memory of the mask

  typedef struct {
    logic [63:0] memories;
    int address;
    int bit_index;
    sdm_fault_pkg::fault_kind_t kind;
  } fault_run_t;

  fault_run_t runs [RUNS];

  function automatic logic [63:0] memory_set(input int first, input int second, input int third = -1);
    logic [63:0] set;
    set = '0;
    set[first] = 1'b1;
    set[second] = 1'b1;
    if (third >= 0) set[third] = 1'b1;
    return set;
  endfunction

  function automatic string memory_name(input int memory);
    int partition;
    int index;
    partition = memory / MEMORIES_PER_PARTITION;
    index = memory % MEMORIES_PER_PARTITION;
    if (index < BANKS) return $sformatf("partition %0d bank %0d", partition, index);
    return $sformatf("partition %0d metric memory of lane %0d", partition, index - BANKS);
  endfunction

  task automatic report_run(input int run, input logic [63:0] expected, input logic [63:0] seen);
    string line;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      line = $sformatf("run %0d partition %0d:", run, partition);
      for (int index = 0; index < MEMORIES_PER_PARTITION; index++) begin
        int memory;
        memory = MEMORIES_PER_PARTITION * partition + index;
        if (index < BANKS) line = {line, $sformatf(" bank%0d", index)};
        else line = {line, $sformatf(" metric%0d", index - BANKS)};
        line = {line, seen[memory] ? " fail" : " pass"};
      end
      $display("%s", line);
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (seen[memory] !== expected[memory])
        fail($sformatf("run %0d: memory %0d (%s) reads %s, expected %s", run, memory, memory_name(memory),
                       seen[memory] ? "fail" : "pass", expected[memory] ? "fail" : "pass"));
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] result;
    logic [63:0] injected;
    int extra_fault;
    int start_edge;
    int done_edge;
    int mode_start;
    int largest;

    // at two lanes each faulty run holds a bank and a metric memory of different partitions, and the runs
    // reach lane 1's metric memories and the last fail bit
    runs[0] = '{memories: '0, address: 0, bit_index: 0, kind: sdm_fault_pkg::FAULT_INVERT};
    if (LANES == 1) begin
      runs[1] = '{memories: memory_set(2, 33), address: 69, bit_index: 17, kind: sdm_fault_pkg::FAULT_STUCK_1};
      runs[2] = '{memories: memory_set(9, 20, 39), address: 127, bit_index: 63, kind: sdm_fault_pkg::FAULT_INVERT};
      runs[3] = '{memories: memory_set(4, 27), address: 0, bit_index: 0, kind: sdm_fault_pkg::FAULT_STUCK_0};
    end else begin
      runs[1] = '{memories: memory_set(2, 47), address: 69, bit_index: 17, kind: sdm_fault_pkg::FAULT_STUCK_1};
      runs[2] = '{memories: memory_set(11, 20, 39), address: 127, bit_index: 63, kind: sdm_fault_pkg::FAULT_INVERT};
      runs[3] = '{memories: memory_set(4, 33), address: 0, bit_index: 0, kind: sdm_fault_pkg::FAULT_STUCK_0};
    end

    // every memory faulty, so that each fail bit is seen to set in one march
    runs[4] = '{memories: (64'd1 << MEMORIES) - 64'd1, address: 5, bit_index: 40, kind: sdm_fault_pkg::FAULT_INVERT};

    // a fault in one more memory in run 1 that the run does not expect, to see the check fail
    if (!$value$plusargs("extra_fault=%d", extra_fault)) extra_fault = -1;

    fork
      begin
        #(200000.0);
        $display("ERROR watchdog at core edge %0d", core_edge);
        $display("BIST FAIL");
        $fatal(1);
      end
    join_none

    // both resets at their minimum length
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    while (hclk_edge < AHB_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // the register file takes transfers from the third hclk edge after hresetn, the first address phase here
    repeat (2) @(posedge hclk);
    read_register(ADDRESS_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    poll_status((32'h1 << STATUS_CORE_IN_RESET) | (32'h1 << STATUS_COMMIT_BUSY) | (32'h1 << STATUS_BIST_BUSY), 32'h0,
                200, status, done_edge);

    largest = 0;
    for (int run = 0; run < RUNS; run++) begin
      injected = runs[run].memories;
      if (run == 1 && extra_fault >= 0) injected[extra_fault] = 1'b1;
      sdm_fault_pkg::fault_memory = -1;
      sdm_fault_pkg::fault_memories = injected;
      sdm_fault_pkg::fault_address = runs[run].address;
      sdm_fault_pkg::fault_bit = runs[run].bit_index;
      sdm_fault_pkg::fault_kind = runs[run].kind;

      mode_start = mode_cycles;
      write_register(ADDRESS_CTRL, 32'h2);
      start_edge = core_edge;
      poll_status(32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_DONE, BIST_LIMIT_CYCLES, status, done_edge);
      if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_ABORTED] !== 1'b0)
        fail($sformatf("run %0d: STATUS 0x%08h at BIST_DONE", run, status));
      read_register(ADDRESS_BIST_FAIL0, data);
      result[31:0] = data;
      read_register(ADDRESS_BIST_FAIL1, data);
      result[63:32] = data;
      if (done_edge >= 0) begin
        largest = done_edge - start_edge > largest ? done_edge - start_edge : largest;
        $display("run %0d: faults in 0x%010h at address %0d bit %0d, started at core edge %0d, done after %0d core cycles (bist_mode at u_part0 %0d cycles)",
                 run, injected, runs[run].address, runs[run].bit_index, start_edge, done_edge - start_edge,
                 mode_cycles - mode_start);
      end
      $display("run %0d: BIST_FAIL1 0x%08h BIST_FAIL0 0x%08h", run, result[63:32], result[31:0]);
      report_run(run, runs[run].memories, result);
      if (result[63:MEMORIES] !== '0) fail($sformatf("run %0d: reserved fail bits 0x%016h", run, result));
    end

    sdm_fault_pkg::fault_memories = '0;
    $display("FIGURE mbist_cycles %0d", largest);
    if (errors > 0) begin
      $display("BIST FAIL");
      $fatal(1);
    end
    $display("BIST PASS");
    $finish;
  end

endmodule
