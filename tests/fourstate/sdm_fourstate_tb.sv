`timescale 1ns/1ps

`include "sdm_config.svh"

module sdm_fourstate_tb;
  import sdm_pkg::*;

  localparam real CORE_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.5093;
  localparam int RESET_ZERO_EDGES = 24;
  localparam int TRAFFIC_CYCLES = 64 + 6 * WINDOW;
  localparam int BIST_TIMEOUT = 2500;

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
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = '0;
  logic [3:0] ahb_prot = 4'b0011;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic [63:0] scan_out;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(64'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.41;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int unknowns = 0;
  int core_edges_low = 0;
  int hclk_edges_low = 0;
  int valid_outputs = 0;
  bit checking_core = 1'b0;
  bit checking_ahb = 1'b0;

  task automatic unknown(input string what);
    unknowns++;
    if (unknowns <= 20) $display("UNKNOWN at %0.3f ns: %s", $realtime, what);
  endtask

  // every llr_ output is known from RESET_ZERO_EDGES after the core reset is first sampled

  always @(posedge core_clk) begin
    if (!core_rst_n) core_edges_low++;
    if (core_edges_low >= RESET_ZERO_EDGES) checking_core = 1'b1;
  end

  always @(posedge hclk) begin
    if (!hresetn) hclk_edges_low++;
    if (hclk_edges_low >= 3) checking_ahb = 1'b1;
  end

  always @(negedge core_clk) begin
    if (checking_core) begin
      if ($isunknown(llr_valid)) unknown($sformatf("llr_valid %b", llr_valid));
      if ($isunknown(llr_start)) unknown($sformatf("llr_start %b", llr_start));
      if ($isunknown(llr_window)) unknown("llr_window");
      if ($isunknown(llr_data)) unknown("llr_data");
      if (!$isunknown(llr_valid)) valid_outputs += $countones(llr_valid);
    end
  end

  always @(negedge hclk) begin
    if (checking_ahb) begin
      if ($isunknown(ahb_readyout)) unknown($sformatf("ahb_readyout %b", ahb_readyout));
      if ($isunknown(ahb_resp)) unknown($sformatf("ahb_resp %b", ahb_resp));
    end
  end

  // single transfers, one at a time

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = address;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    while (ahb_readyout !== 1'b1) @(negedge hclk);
    read_data = ahb_rdata;
  endtask

  task automatic read_known(input logic [11:0] address, input string name, output logic [31:0] value);
    ahb_transfer(1'b0, address, 0, value);
    if ($isunknown(value)) unknown($sformatf("%s read back as %h", name, value));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  task automatic traffic(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      for (int word = 0; word < TOTAL_LANES * SYMBOL_WIDTH / 32; word++) sym_data[32*word +: 32] = next_random();
      sym_valid = next_random() | next_random();
      sym_start = next_random() & next_random() & next_random() & next_random();
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] value;
    int waited;

    // resets from an unknown start, then a commit while the core is still in reset
    repeat (10) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;

    // the register file takes its first transfer at the third edge with hresetn high
    @(negedge hclk);
    read_known(12'h008, "STATUS", status);
    write_register(12'h018, 32'h0908_0706);
    write_register(12'h014, 32'h0A05_0201);
    write_register(12'h004, 32'h1);
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // traffic through the first windows while the banks still hold unknown contents
    fork
      traffic(TRAFFIC_CYCLES);
      begin
        repeat (20) begin
          read_known(12'h008, "STATUS", status);
          repeat (8) @(negedge hclk);
        end
      end
    join
    read_known(12'h030, "BIST_FAIL0", value);
    read_known(12'h034, "BIST_FAIL1", value);

    // a BIST run in traffic, then refill
    write_register(12'h004, 32'h2);
    fork
      traffic(BIST_TIMEOUT + 4 * WINDOW);
      begin
        waited = 0;
        do begin
          read_known(12'h008, "STATUS", status);
          waited++;
        end while (status[5] !== 1'b1 && waited < BIST_TIMEOUT / 2);
        if (status[5] !== 1'b1) unknown($sformatf("BIST run not done, STATUS %h", status));
        read_known(12'h030, "BIST_FAIL0", value);
        if (value !== 0) unknown($sformatf("BIST_FAIL0 %h", value));
        read_known(12'h034, "BIST_FAIL1", value);
        if (value !== 0) unknown($sformatf("BIST_FAIL1 %h", value));
      end
    join
    traffic(8);

    $display("%0d unknown control outputs, %0d valid lane outputs seen", unknowns, valid_outputs);
    if (valid_outputs == 0) $display("no valid LLR left the subsystem");
    if (unknowns == 0 && valid_outputs > 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("watchdog: run still going after 20 us");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
