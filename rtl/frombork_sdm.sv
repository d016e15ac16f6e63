`include "sdm_config.svh"

// the level's name is written out, since tools that read the rtl as text look for it
`ifdef SDM_TWO_LANES
module frombork_sdm_16lane
`else
module frombork_sdm
`endif
  import sdm_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // symbols
  input  logic [TOTAL_LANES*SYMBOL_WIDTH-1:0] sym_data,
  input  logic [TOTAL_LANES-1:0] sym_valid,
  input  logic [TOTAL_LANES-1:0] sym_start,

  // llrs
  output logic [TOTAL_LANES*LLR_WORD_WIDTH-1:0] llr_data,
  output logic [TOTAL_LANES-1:0] llr_valid,
  output logic [TOTAL_LANES-1:0] llr_start,
  output logic [TOTAL_LANES*WINDOW_INDEX_WIDTH-1:0] llr_window,

  // ahb-lite
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [2:0] ahb_burst,
  input  logic [3:0] ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic ahb_resp,
  output logic [31:0] ahb_rdata,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [63:0] scan_in,
  output logic [63:0] scan_out
);

  localparam int SCAN_CHAINS = 7;
  localparam int RELEASE_WIDTH = $clog2(FIRST_SYMBOL_EDGE);
  localparam int TRANSFER_RESET_DELAY = 4;

  localparam int CONFIG_WIDTH = 2 * SCALE_WIDTH + 4 * AMP_PRIOR_WIDTH + 4 * TRANS_PRIOR_WIDTH + WARMUP_WIDTH;
  localparam int COMMON_WIDTH = 1 + CONFIG_WIDTH + POSITION_WIDTH + 5;
  localparam int PARTITION_IN_WIDTH = LANES * (SYMBOL_WIDTH + 3);
  localparam int PARTITION_OUT_WIDTH = LANES * (LLR_WORD_WIDTH + WINDOW_INDEX_WIDTH + 2) + MEMORIES_PER_PARTITION;
  localparam int ROW_IN_WIDTH = 2 * PARTITION_IN_WIDTH;
  localparam int ROW_OUT_WIDTH = 2 * PARTITION_OUT_WIDTH;

  logic core_reset_n;
  logic [TRANSFER_RESET_DELAY-1:0] core_reset_delay;
  logic transfer_reset_n;
  logic [RELEASE_WIDTH-1:0] release_count;
  logic core_release;
  logic hreset_n;
  logic regfile_reset_n;
  logic core_ready;
  logic host_ready;

  logic [2*SCALE_WIDTH-1:0] noise_scale;
  logic [4*AMP_PRIOR_WIDTH-1:0] amp_prior;
  logic [4*TRANS_PRIOR_WIDTH-1:0] trans_prior;
  logic [WARMUP_WIDTH-1:0] warmup;
  logic [TOTAL_LANES-1:0] lane_enable;
  logic commit;
  logic commit_busy;
  logic bist_start;
  logic bist_start_toggle;
  logic bist_busy;
  logic bist_done;
  logic bist_aborted;
  logic [MEMORIES-1:0] bist_fail;

  logic [TOTAL_LANES-1:0] core_lane_enable;
  logic [2*SCALE_WIDTH-1:0] core_noise_scale;
  logic [4*AMP_PRIOR_WIDTH-1:0] core_amp_prior;
  logic [4*TRANS_PRIOR_WIDTH-1:0] core_trans_prior;
  logic [WARMUP_WIDTH-1:0] core_warmup;
  logic bist_mode;
  logic bist_write;
  logic [POSITION_WIDTH-1:0] bist_addr;
  logic bist_background;
  logic bist_compare;
  logic bist_clear;
  logic [COMMON_WIDTH-1:0] common_north;
  logic status_toggle;
  logic status_start;
  logic [MEMORIES-1:0] status_fail;
  logic [MEMORIES-1:0] collected_fail;

  logic [TOTAL_LANES*SYMBOL_WIDTH-1:0] sym_data_q;
  logic [TOTAL_LANES-1:0] sym_valid_q;
  logic [TOTAL_LANES-1:0] sym_start_q;
  logic [ROWS*ROW_IN_WIDTH-1:0] distribution_north;
  logic [ROWS*(ROWS+1)/2*ROW_IN_WIDTH-1:0] distribution;
  logic [ROWS*(ROWS+1)/2*ROW_OUT_WIDTH-1:0] collection;
  logic [ROW_OUT_WIDTH-1:0] row_out [ROWS];
  logic [COMMON_WIDTH-1:0] common_row [ROWS];

  // row and partition pins
  logic row_reset_n [ROWS];
  logic [2*SCALE_WIDTH-1:0] row_noise_scale [ROWS];
  logic [4*AMP_PRIOR_WIDTH-1:0] row_amp_prior [ROWS];
  logic [4*TRANS_PRIOR_WIDTH-1:0] row_trans_prior [ROWS];
  logic [WARMUP_WIDTH-1:0] row_warmup [ROWS];
  logic row_bist_mode [ROWS];
  logic row_bist_write [ROWS];
  logic [POSITION_WIDTH-1:0] row_bist_addr [ROWS];
  logic row_bist_background [ROWS];
  logic row_bist_compare [ROWS];
  logic row_bist_clear [ROWS];
  logic [LANES*SYMBOL_WIDTH-1:0] part_sym_data [PARTITIONS];
  logic [LANES-1:0] part_sym_valid [PARTITIONS];
  logic [LANES-1:0] part_sym_start [PARTITIONS];
  logic [LANES-1:0] part_lane_enable [PARTITIONS];
  logic [LANES*LLR_WORD_WIDTH-1:0] part_llr_data [PARTITIONS];
  logic [LANES-1:0] part_llr_valid [PARTITIONS];
  logic [LANES-1:0] part_llr_start [PARTITIONS];
  logic [LANES*WINDOW_INDEX_WIDTH-1:0] part_llr_window [PARTITIONS];
  logic [MEMORIES_PER_PARTITION-1:0] part_bist_fail [PARTITIONS];

  // resets
  sdm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n),
    .reset_early_n()
  );

  // the register file enters reset at the second hclk edge at which hresetn is low, one edge ahead of the
  // rest of the hclk domain, and leaves it with them
  sdm_reset_sync #(
    .EARLY_ASSERT(1'b1)
  ) u_hreset_sync (
    .clk(hclk),
    .reset_in_n(hresetn),
    .reset_out_n(hreset_n),
    .reset_early_n(regfile_reset_n)
  );

  sdm_sync u_core_ready_sync (
    .clk(hclk),
    .data_in(core_reset_n),
    .data_out(core_ready)
  );

  sdm_sync u_host_ready_sync (
    .clk(core_clk),
    .data_in(hreset_n),
    .data_out(host_ready)
  );

  // the core transfer logic enters and leaves reset four cycles after hclk is told, so hclk
  // always sees the core in reset before any core toggle returns to its reset value
  always_ff @(posedge core_clk) begin
    core_reset_delay <= {core_reset_delay[TRANSFER_RESET_DELAY-2:0], core_reset_n};
  end

  assign transfer_reset_n = core_reset_delay[TRANSFER_RESET_DELAY-1];

  // partition reset release, so that row r takes the symbol of port edge 64 as position 0
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      release_count <= '0;
      core_release <= 1'b0;
    end else if (!core_release) begin
      release_count <= release_count + 1'b1;
      core_release <= release_count == RELEASE_WIDTH'(FIRST_SYMBOL_EDGE - 2);
    end
  end

  // registers and transfers
  sdm_regfile u_regfile (
    .hclk(hclk),
    .hreset_n(regfile_reset_n),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .noise_scale(noise_scale),
    .amp_prior(amp_prior),
    .trans_prior(trans_prior),
    .warmup(warmup),
    .lane_enable(lane_enable),
    .commit(commit),
    .commit_busy(commit_busy),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_aborted(bist_aborted),
    .bist_fail(bist_fail),
    .core_in_reset(!core_ready)
  );

  sdm_config_sync u_config_sync (
    .hclk(hclk),
    .hreset_n(hreset_n),
    .core_ready(core_ready),
    .commit(commit),
    .noise_scale(noise_scale),
    .amp_prior(amp_prior),
    .trans_prior(trans_prior),
    .warmup(warmup),
    .lane_enable(lane_enable),
    .commit_busy(commit_busy),
    .core_clk(core_clk),
    .core_reset_n(transfer_reset_n),
    .host_ready(host_ready),
    .core_noise_scale(core_noise_scale),
    .core_amp_prior(core_amp_prior),
    .core_trans_prior(core_trans_prior),
    .core_warmup(core_warmup),
    .core_lane_enable(core_lane_enable)
  );

  sdm_bist_status u_bist_status (
    .hclk(hclk),
    .hreset_n(hreset_n),
    .core_ready(core_ready),
    .bist_start(bist_start),
    .start_toggle(bist_start_toggle),
    .status_toggle(status_toggle),
    .status_start(status_start),
    .status_fail(status_fail),
    .busy(bist_busy),
    .done(bist_done),
    .aborted(bist_aborted),
    .fail(bist_fail)
  );

  sdm_mbist_ctrl u_mbist_ctrl (
    .core_clk(core_clk),
    .reset_n(transfer_reset_n),
    .host_ready(host_ready),
    .partitions_ready(core_release),
    .start_toggle(bist_start_toggle),
    .bist_mode(bist_mode),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_fail(collected_fail),
    .status_toggle(status_toggle),
    .status_start(status_start),
    .status_fail(status_fail)
  );

  assign common_north = {
    bist_clear,
    bist_compare,
    bist_background,
    bist_addr,
    bist_write,
    bist_mode,
    core_warmup,
    core_trans_prior,
    core_amp_prior,
    core_noise_scale,
    core_release
  };

  // symbol port register
  always_ff @(posedge core_clk) begin
    sym_data_q <= sym_data;
    sym_valid_q <= sym_valid;
    sym_start_q <= sym_start;
  end

  for (genvar part = 0; part < PARTITIONS; part++) begin : gen_north
    assign distribution_north[part*PARTITION_IN_WIDTH +: PARTITION_IN_WIDTH] = {
      core_lane_enable[part*LANES +: LANES],
      sym_start_q[part*LANES +: LANES],
      sym_valid_q[part*LANES +: LANES],
      sym_data_q[part*LANES*SYMBOL_WIDTH +: LANES*SYMBOL_WIDTH]
    };
  end

  // row stages, row r at offset r * (2 * ROWS - r + 1) / 2 rows
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    localparam int IN_OFFSET = ROW_IN_WIDTH * (row * (2 * ROWS - row + 1) / 2);
    localparam int IN_WIDTH = ROW_IN_WIDTH * (ROWS - row);
    localparam int OUT_OFFSET = ROW_OUT_WIDTH * (row * (row + 1) / 2);
    localparam int OUT_WIDTH = ROW_OUT_WIDTH * (row + 1);

    logic [COMMON_WIDTH-1:0] common_in;
    logic [IN_WIDTH-1:0] distribution_in;
    logic [OUT_WIDTH-1:0] collection_in;

    if (row == 0) begin : gen_first
      assign common_in = common_north;
      assign distribution_in = distribution_north;
      assign collection_in = row_out[row];
    end else begin : gen_next
      localparam int PREVIOUS_IN_OFFSET = ROW_IN_WIDTH * ((row - 1) * (2 * ROWS - row + 2) / 2);
      localparam int PREVIOUS_OUT_OFFSET = ROW_OUT_WIDTH * ((row - 1) * row / 2);
      assign common_in = common_row[row-1];
      assign distribution_in = distribution[PREVIOUS_IN_OFFSET + ROW_IN_WIDTH +: IN_WIDTH];
      assign collection_in = {row_out[row], collection[PREVIOUS_OUT_OFFSET +: OUT_WIDTH - ROW_OUT_WIDTH]};
    end

    sdm_row_stage #(
      .COMMON_WIDTH(COMMON_WIDTH),
      .DISTRIBUTION_WIDTH(IN_WIDTH),
      .COLLECTION_WIDTH(OUT_WIDTH)
    ) u_row_stage (
      .core_clk(core_clk),
      .common_in(common_in),
      .common_out(common_row[row]),
      .distribution_in(distribution_in),
      .distribution_out(distribution[IN_OFFSET +: IN_WIDTH]),
      .collection_in(collection_in),
      .collection_out(collection[OUT_OFFSET +: OUT_WIDTH])
    );

    assign {
      row_bist_clear[row],
      row_bist_compare[row],
      row_bist_background[row],
      row_bist_addr[row],
      row_bist_write[row],
      row_bist_mode[row],
      row_warmup[row],
      row_trans_prior[row],
      row_amp_prior[row],
      row_noise_scale[row],
      row_reset_n[row]
    } = common_row[row];

    for (genvar side = 0; side < 2; side++) begin : gen_side
      assign {
        part_lane_enable[2*row+side],
        part_sym_start[2*row+side],
        part_sym_valid[2*row+side],
        part_sym_data[2*row+side]
      } = distribution[IN_OFFSET + side*PARTITION_IN_WIDTH +: PARTITION_IN_WIDTH];
    end

    assign row_out[row] = {
      part_bist_fail[2*row+1],
      part_llr_window[2*row+1],
      part_llr_start[2*row+1],
      part_llr_valid[2*row+1],
      part_llr_data[2*row+1],
      part_bist_fail[2*row],
      part_llr_window[2*row],
      part_llr_start[2*row],
      part_llr_valid[2*row],
      part_llr_data[2*row]
    };
  end

  // llr port register
  for (genvar part = 0; part < PARTITIONS; part++) begin : gen_south
    localparam int OFFSET = ROW_OUT_WIDTH * (ROWS - 1) * ROWS / 2 + part * PARTITION_OUT_WIDTH;

    logic [LANES*LLR_WORD_WIDTH-1:0] data;
    logic [LANES-1:0] valid;
    logic [LANES-1:0] start;
    logic [LANES*WINDOW_INDEX_WIDTH-1:0] window;

    assign {
      collected_fail[part*MEMORIES_PER_PARTITION +: MEMORIES_PER_PARTITION],
      window,
      start,
      valid,
      data
    } = collection[OFFSET +: PARTITION_OUT_WIDTH];

    always_ff @(posedge core_clk) begin
      llr_data[part*LANES*LLR_WORD_WIDTH +: LANES*LLR_WORD_WIDTH] <= data;
      llr_valid[part*LANES +: LANES] <= valid;
      llr_start[part*LANES +: LANES] <= start;
      llr_window[part*LANES*WINDOW_INDEX_WIDTH +: LANES*WINDOW_INDEX_WIDTH] <= window;
    end
  end

  // partitions
  `SDM_PARTITION u_part0 (
    .core_clk(core_clk),
    .core_rst_n(row_reset_n[0]),
    .sym_data(part_sym_data[0]),
    .sym_valid(part_sym_valid[0]),
    .sym_start(part_sym_start[0]),
    .llr_data(part_llr_data[0]),
    .llr_valid(part_llr_valid[0]),
    .llr_start(part_llr_start[0]),
    .llr_window(part_llr_window[0]),
    .cfg_noise_scale(row_noise_scale[0]),
    .cfg_amp_prior(row_amp_prior[0]),
    .cfg_trans_prior(row_trans_prior[0]),
    .cfg_warmup(row_warmup[0]),
    .cfg_lane_enable(part_lane_enable[0]),
    .bist_mode(row_bist_mode[0]),
    .bist_write(row_bist_write[0]),
    .bist_addr(row_bist_addr[0]),
    .bist_background(row_bist_background[0]),
    .bist_compare(row_bist_compare[0]),
    .bist_clear(row_bist_clear[0]),
    .bist_fail(part_bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: SCAN_CHAINS]),
    .scan_out(scan_out[0 +: SCAN_CHAINS])
  );

  `SDM_PARTITION u_part1 (
    .core_clk(core_clk),
    .core_rst_n(row_reset_n[0]),
    .sym_data(part_sym_data[1]),
    .sym_valid(part_sym_valid[1]),
    .sym_start(part_sym_start[1]),
    .llr_data(part_llr_data[1]),
    .llr_valid(part_llr_valid[1]),
    .llr_start(part_llr_start[1]),
    .llr_window(part_llr_window[1]),
    .cfg_noise_scale(row_noise_scale[0]),
    .cfg_amp_prior(row_amp_prior[0]),
    .cfg_trans_prior(row_trans_prior[0]),
    .cfg_warmup(row_warmup[0]),
    .cfg_lane_enable(part_lane_enable[1]),
    .bist_mode(row_bist_mode[0]),
    .bist_write(row_bist_write[0]),
    .bist_addr(row_bist_addr[0]),
    .bist_background(row_bist_background[0]),
    .bist_compare(row_bist_compare[0]),
    .bist_clear(row_bist_clear[0]),
    .bist_fail(part_bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(scan_out[1*SCAN_CHAINS +: SCAN_CHAINS])
  );

  `SDM_PARTITION u_part2 (
    .core_clk(core_clk),
    .core_rst_n(row_reset_n[1]),
    .sym_data(part_sym_data[2]),
    .sym_valid(part_sym_valid[2]),
    .sym_start(part_sym_start[2]),
    .llr_data(part_llr_data[2]),
    .llr_valid(part_llr_valid[2]),
    .llr_start(part_llr_start[2]),
    .llr_window(part_llr_window[2]),
    .cfg_noise_scale(row_noise_scale[1]),
    .cfg_amp_prior(row_amp_prior[1]),
    .cfg_trans_prior(row_trans_prior[1]),
    .cfg_warmup(row_warmup[1]),
    .cfg_lane_enable(part_lane_enable[2]),
    .bist_mode(row_bist_mode[1]),
    .bist_write(row_bist_write[1]),
    .bist_addr(row_bist_addr[1]),
    .bist_background(row_bist_background[1]),
    .bist_compare(row_bist_compare[1]),
    .bist_clear(row_bist_clear[1]),
    .bist_fail(part_bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(scan_out[2*SCAN_CHAINS +: SCAN_CHAINS])
  );

  `SDM_PARTITION u_part3 (
    .core_clk(core_clk),
    .core_rst_n(row_reset_n[1]),
    .sym_data(part_sym_data[3]),
    .sym_valid(part_sym_valid[3]),
    .sym_start(part_sym_start[3]),
    .llr_data(part_llr_data[3]),
    .llr_valid(part_llr_valid[3]),
    .llr_start(part_llr_start[3]),
    .llr_window(part_llr_window[3]),
    .cfg_noise_scale(row_noise_scale[1]),
    .cfg_amp_prior(row_amp_prior[1]),
    .cfg_trans_prior(row_trans_prior[1]),
    .cfg_warmup(row_warmup[1]),
    .cfg_lane_enable(part_lane_enable[3]),
    .bist_mode(row_bist_mode[1]),
    .bist_write(row_bist_write[1]),
    .bist_addr(row_bist_addr[1]),
    .bist_background(row_bist_background[1]),
    .bist_compare(row_bist_compare[1]),
    .bist_clear(row_bist_clear[1]),
    .bist_fail(part_bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(scan_out[3*SCAN_CHAINS +: SCAN_CHAINS])
  );

  `SDM_PARTITION u_part4 (
    .core_clk(core_clk),
    .core_rst_n(row_reset_n[2]),
    .sym_data(part_sym_data[4]),
    .sym_valid(part_sym_valid[4]),
    .sym_start(part_sym_start[4]),
    .llr_data(part_llr_data[4]),
    .llr_valid(part_llr_valid[4]),
    .llr_start(part_llr_start[4]),
    .llr_window(part_llr_window[4]),
    .cfg_noise_scale(row_noise_scale[2]),
    .cfg_amp_prior(row_amp_prior[2]),
    .cfg_trans_prior(row_trans_prior[2]),
    .cfg_warmup(row_warmup[2]),
    .cfg_lane_enable(part_lane_enable[4]),
    .bist_mode(row_bist_mode[2]),
    .bist_write(row_bist_write[2]),
    .bist_addr(row_bist_addr[2]),
    .bist_background(row_bist_background[2]),
    .bist_compare(row_bist_compare[2]),
    .bist_clear(row_bist_clear[2]),
    .bist_fail(part_bist_fail[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(scan_out[4*SCAN_CHAINS +: SCAN_CHAINS])
  );

  `SDM_PARTITION u_part5 (
    .core_clk(core_clk),
    .core_rst_n(row_reset_n[2]),
    .sym_data(part_sym_data[5]),
    .sym_valid(part_sym_valid[5]),
    .sym_start(part_sym_start[5]),
    .llr_data(part_llr_data[5]),
    .llr_valid(part_llr_valid[5]),
    .llr_start(part_llr_start[5]),
    .llr_window(part_llr_window[5]),
    .cfg_noise_scale(row_noise_scale[2]),
    .cfg_amp_prior(row_amp_prior[2]),
    .cfg_trans_prior(row_trans_prior[2]),
    .cfg_warmup(row_warmup[2]),
    .cfg_lane_enable(part_lane_enable[5]),
    .bist_mode(row_bist_mode[2]),
    .bist_write(row_bist_write[2]),
    .bist_addr(row_bist_addr[2]),
    .bist_background(row_bist_background[2]),
    .bist_compare(row_bist_compare[2]),
    .bist_clear(row_bist_clear[2]),
    .bist_fail(part_bist_fail[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(scan_out[5*SCAN_CHAINS +: SCAN_CHAINS])
  );

  `SDM_PARTITION u_part6 (
    .core_clk(core_clk),
    .core_rst_n(row_reset_n[3]),
    .sym_data(part_sym_data[6]),
    .sym_valid(part_sym_valid[6]),
    .sym_start(part_sym_start[6]),
    .llr_data(part_llr_data[6]),
    .llr_valid(part_llr_valid[6]),
    .llr_start(part_llr_start[6]),
    .llr_window(part_llr_window[6]),
    .cfg_noise_scale(row_noise_scale[3]),
    .cfg_amp_prior(row_amp_prior[3]),
    .cfg_trans_prior(row_trans_prior[3]),
    .cfg_warmup(row_warmup[3]),
    .cfg_lane_enable(part_lane_enable[6]),
    .bist_mode(row_bist_mode[3]),
    .bist_write(row_bist_write[3]),
    .bist_addr(row_bist_addr[3]),
    .bist_background(row_bist_background[3]),
    .bist_compare(row_bist_compare[3]),
    .bist_clear(row_bist_clear[3]),
    .bist_fail(part_bist_fail[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[6*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(scan_out[6*SCAN_CHAINS +: SCAN_CHAINS])
  );

  `SDM_PARTITION u_part7 (
    .core_clk(core_clk),
    .core_rst_n(row_reset_n[3]),
    .sym_data(part_sym_data[7]),
    .sym_valid(part_sym_valid[7]),
    .sym_start(part_sym_start[7]),
    .llr_data(part_llr_data[7]),
    .llr_valid(part_llr_valid[7]),
    .llr_start(part_llr_start[7]),
    .llr_window(part_llr_window[7]),
    .cfg_noise_scale(row_noise_scale[3]),
    .cfg_amp_prior(row_amp_prior[3]),
    .cfg_trans_prior(row_trans_prior[3]),
    .cfg_warmup(row_warmup[3]),
    .cfg_lane_enable(part_lane_enable[7]),
    .bist_mode(row_bist_mode[3]),
    .bist_write(row_bist_write[3]),
    .bist_addr(row_bist_addr[3]),
    .bist_background(row_bist_background[3]),
    .bist_compare(row_bist_compare[3]),
    .bist_clear(row_bist_clear[3]),
    .bist_fail(part_bist_fail[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out(scan_out[7*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // top chains, stitched after synthesis
  assign scan_out[63:PARTITIONS*SCAN_CHAINS] = '0;

endmodule
