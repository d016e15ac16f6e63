`timescale 1ns/1ps
`include "sdm_config.svh"

module frombork_sdm_scan_tb;
  import sdm_pkg::*;

  localparam int CHAINS = 64;
  localparam int LONGEST = 2048;
  localparam int COMPARED = 512;
  localparam int CYCLES = LONGEST + COMPARED;
  localparam real PERIOD = 10.0;

  // design ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [TOTAL_LANES*SYMBOL_WIDTH-1:0] sym_data = '0;
  logic [TOTAL_LANES-1:0] sym_valid = '0;
  logic [TOTAL_LANES-1:0] sym_start = '0;
  logic [TOTAL_LANES*LLR_WORD_WIDTH-1:0] llr_data;
  logic [TOTAL_LANES-1:0] llr_valid;
  logic [TOTAL_LANES-1:0] llr_start;
  logic [TOTAL_LANES*WINDOW_INDEX_WIDTH-1:0] llr_window;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = '0;
  logic [3:0] ahb_prot = '0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // shift clocks, both at the scan shift period and in phase
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) hclk = ~hclk;

  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  int reported_length [CHAINS];
  int reported_polarity [CHAINS];
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[32];
  endfunction

  // expected chains, one line a chain: length and polarity (1 inverting), length -1 where no report gives it
  task automatic read_reports(input string path);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open the chain list %s", path);
      $display("SCAN FAIL");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d\n", reported_length[chain], reported_polarity[chain]);
      if (count != 2) begin
        $display("ERROR chain list %s ends at chain %0d", path, chain);
        $display("SCAN FAIL");
        $fatal(1);
      end
    end
    $fclose(file);
  endtask

  function automatic string polarity_name(input int polarity);
    return polarity != 0 ? "inverting" : "non-inverting";
  endfunction

  // length and polarity that map every compared bit of the pattern onto scan_out; -1 if none does
  task automatic measure(input int chain, output int length, output int polarity);
    bit match;
    length = -1;
    polarity = 0;
    for (int delay = 0; delay <= LONGEST && length < 0; delay++) begin
      for (int invert = 0; invert < 2 && length < 0; invert++) begin
        match = 1'b1;
        for (int cycle = LONGEST; cycle < CYCLES && match; cycle++) begin
          if (seen[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert[0])) match = 1'b0;
        end
        if (match) begin
          length = delay;
          polarity = invert;
        end
      end
    end
  endtask

  // the first cycle, from first on, at which scan_out is unknown, or -1
  function automatic int first_unknown(input int chain, input int first);
    for (int cycle = first; cycle < CYCLES; cycle++) begin
      if ($isunknown(seen[chain][cycle])) return cycle;
    end
    return -1;
  endfunction

  initial begin
    string chain_list;
    int failures;
    int length;
    int polarity;
    int unknown;
    string problem;

    if (!$value$plusargs("chains=%s", chain_list)) chain_list = "build/flat/scan/chains.txt";
    read_reports(chain_list);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = next_bit();
      end
    end

    // shift: scan_in changes after each falling edge, and scan_out is read just after it, so a chain of
    // n flops shows the bit driven n cycles before
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 10.0);
      // the chain outputs are sampled only in shift; the sign-off modes take their setup as false in
      // func and mbist on this rule of the interface description
      if (!(test_mode && scan_en)) $fatal(1, "scan_out sampled with test_mode %b and scan_en %b", test_mode, scan_en);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // one line a chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, polarity);
      unknown = first_unknown(chain, length >= 0 ? length : LONGEST);
      problem = "";
      if (length < 0) problem = "pattern not delivered";
      else if (unknown >= 0) problem = $sformatf("scan_out unknown at shift %0d", unknown);
      else if (reported_length[chain] < 0) problem = "no stitching report";
      else if (length != reported_length[chain]) problem = $sformatf("report gives %0d flops", reported_length[chain]);
      else if (polarity != reported_polarity[chain])
        problem = $sformatf("report gives %s", polarity_name(reported_polarity[chain]));
      else if (polarity != length % 2) problem = "polarity does not follow the flop count";
      if (length < 0 && unknown >= 0) problem = $sformatf("%s, scan_out unknown at shift %0d", problem, unknown);
      if (problem != "") failures++;
      if (length >= 0)
        $display("chain %2d length %4d %-13s %s%s", chain, length, polarity_name(polarity), problem == "" ? "pass" : "FAIL ",
                 problem);
      else
        $display("chain %2d length    - %-13s FAIL %s", chain, "-", problem);
    end

    $display("%0d of %0d chains failed, %0d shift cycles at %0.1f ns", failures, CHAINS, CYCLES, PERIOD);
    if (failures > 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
