`include "sdm_config.svh"

// the level's name is written out, since tools that read the rtl as text look for it
`ifdef SDM_TWO_LANES
module sdm_partition_2lane
`else
module sdm_partition
`endif
  import sdm_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // symbols
  input  logic [LANES*SYMBOL_WIDTH-1:0] sym_data,
  input  logic [LANES-1:0] sym_valid,
  input  logic [LANES-1:0] sym_start,

  // llrs
  output logic [LANES*LLR_WORD_WIDTH-1:0] llr_data,
  output logic [LANES-1:0] llr_valid,
  output logic [LANES-1:0] llr_start,
  output logic [LANES*WINDOW_INDEX_WIDTH-1:0] llr_window,

  // configuration
  input  logic [2*SCALE_WIDTH-1:0] cfg_noise_scale,
  input  logic [4*AMP_PRIOR_WIDTH-1:0] cfg_amp_prior,
  input  logic [4*TRANS_PRIOR_WIDTH-1:0] cfg_trans_prior,
  input  logic [WARMUP_WIDTH-1:0] cfg_warmup,
  input  logic [LANES-1:0] cfg_lane_enable,

  // bist
  input  logic bist_mode,
  input  logic bist_write,
  input  logic [POSITION_WIDTH-1:0] bist_addr,
  input  logic bist_background,
  input  logic bist_compare,
  input  logic bist_clear,
  output logic [MEMORIES_PER_PARTITION-1:0] bist_fail,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [6:0] scan_in,
  output logic [6:0] scan_out
);

  // bank word: lane l in bits 30l+29:30l (symbol, then valid, then start), bits 63:60 zero
  localparam int FIELD_WIDTH = SYMBOL_WIDTH + 2;

  logic [LANES*SYMBOL_WIDTH-1:0] symbol_q;
  logic [LANES-1:0] valid_q;
  logic [LANES-1:0] start_q;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [BANKS];

  logic bist_mode_q;
  logic bist_write_q;
  logic bist_read_q;
  logic [POSITION_WIDTH-1:0] bist_address_q;
  logic bist_background_q;
  logic bist_compare_q;
  logic bist_clear_q;
  logic [1:0] bist_compare_delayed;
  logic [1:0] bist_expected_delayed;

  logic [15:0] boundary;
  logic [WINDOW_INDEX_WIDTH-1:0] window;
  logic [BANKS-1:0] bank_write;
  logic [POSITION_WIDTH-1:0] bank_address [BANKS];
  logic [1:0] role_bank [3];
  logic [2:0] role_filled;
  logic warmup_skip;
  logic warmup_top;
  logic warmup_parity;
  logic metric_write;
  logic [POSITION_WIDTH-1:0] metric_write_address;
  logic metric_read;
  logic [POSITION_WIDTH-1:0] metric_read_address;
  logic boundary_swap;
  logic [WINDOW_INDEX_WIDTH-1:0] output_window;

  logic [WARMUP_WIDTH-1:0] warmup_length;
  logic [LANES-1:0] role_enable [3];
  logic [LANES-1:0] lane_active;
  logic [2*SCALE_WIDTH-1:0] warmup_scale;
  logic signed [LEVEL_WIDTH-1:0] warmup_coefficient [2][4];
  logic signed [THRESHOLD_WIDTH-1:0] warmup_threshold [2][6];
  logic [2*SCALE_WIDTH-1:0] forward_scale;
  logic signed [LEVEL_WIDTH-1:0] forward_coefficient [2][4];
  logic signed [THRESHOLD_WIDTH-1:0] forward_threshold [2][6];
  logic [2*SCALE_WIDTH-1:0] backward_scale;
  logic signed [LEVEL_WIDTH-1:0] backward_coefficient [2][4];
  logic signed [THRESHOLD_WIDTH-1:0] backward_threshold [2][6];
  logic [TRANS_PRIOR_WIDTH-1:0] forward_trans_prior [4];
  logic [TRANS_PRIOR_WIDTH-1:0] recursion_trans_prior [2][4];
  logic [TRANS_PRIOR_WIDTH-1:0] combiner_trans_prior [4];

  // input register; a position without valid is stored without block start
  always_ff @(posedge core_clk) begin
    symbol_q <= sym_data;
    valid_q <= sym_valid;
    start_q <= sym_start & sym_valid;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_field
    assign bank_write_data[FIELD_WIDTH*l +: FIELD_WIDTH] = {start_q[l], valid_q[l], symbol_q[SYMBOL_WIDTH*l +: SYMBOL_WIDTH]};
  end

  assign bank_write_data[63:FIELD_WIDTH*LANES] = '0;

  // bist input register; compare and expected background wait for the read registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_mode_q <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_compare_delayed <= '0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_compare_q <= bist_compare && bist_mode;
      bist_clear_q <= bist_clear;
      bist_compare_delayed <= {bist_compare_delayed[0], bist_compare_q};
    end
  end

  always_ff @(posedge core_clk) begin
    bist_write_q <= bist_write;
    bist_read_q <= !bist_write;
    bist_address_q <= bist_addr;
    bist_background_q <= bist_background;
    bist_expected_delayed <= {bist_expected_delayed[0], bist_background_q};
  end

  sdm_window_control u_window_control (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode_q),
    .warmup_length(warmup_length),
    .boundary(boundary),
    .window(window),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .role_bank(role_bank),
    .role_filled(role_filled),
    .warmup_skip(warmup_skip),
    .warmup_top(warmup_top),
    .warmup_parity(warmup_parity),
    .metric_write(metric_write),
    .metric_write_address(metric_write_address),
    .metric_read(metric_read),
    .metric_read_address(metric_read_address),
    .boundary_swap(boundary_swap),
    .output_window(output_window)
  );

  sdm_config_stage u_config_stage (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .boundary(boundary),
    .window_odd(window[0]),
    .cfg_noise_scale(cfg_noise_scale),
    .cfg_amp_prior(cfg_amp_prior),
    .cfg_trans_prior(cfg_trans_prior),
    .cfg_warmup(cfg_warmup),
    .cfg_lane_enable(cfg_lane_enable),
    .warmup_length(warmup_length),
    .role_enable(role_enable),
    .lane_active(lane_active),
    .warmup_scale(warmup_scale),
    .warmup_coefficient(warmup_coefficient),
    .warmup_threshold(warmup_threshold),
    .forward_scale(forward_scale),
    .forward_coefficient(forward_coefficient),
    .forward_threshold(forward_threshold),
    .backward_scale(backward_scale),
    .backward_coefficient(backward_coefficient),
    .backward_threshold(backward_threshold),
    .forward_trans_prior(forward_trans_prior),
    .recursion_trans_prior(recursion_trans_prior),
    .combiner_trans_prior(combiner_trans_prior)
  );

  // sample banks
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    sdm_bank_ram u_bank (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .write(bank_write[k]),
      .address(bank_address[k]),
      .write_data(bank_write_data),
      .read_data(bank_read_data[k]),
      .bist_mode(bist_mode_q),
      .bist_write(bist_write_q),
      .bist_address(bist_address_q),
      .bist_background(bist_background_q),
      .bist_compare(bist_compare_delayed[1]),
      .bist_expected(bist_expected_delayed[1]),
      .bist_clear(bist_clear_q),
      .bist_fail(bist_fail[k])
    );
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [FIELD_WIDTH-1:0] bank_field [BANKS];
    logic [2:0] lane_role_enable;

    for (genvar k = 0; k < BANKS; k++) begin : g_field
      assign bank_field[k] = bank_read_data[k][FIELD_WIDTH*l +: FIELD_WIDTH];
    end

    assign lane_role_enable = {role_enable[2][l], role_enable[1][l], role_enable[0][l]};

    sdm_lane u_lane (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .bank_field(bank_field),
      .role_bank(role_bank),
      .role_filled(role_filled),
      .role_enable(lane_role_enable),
      .warmup_skip(warmup_skip),
      .warmup_top(warmup_top),
      .warmup_parity(warmup_parity),
      .active(lane_active[l]),
      .warmup_scale(warmup_scale),
      .warmup_coefficient(warmup_coefficient),
      .warmup_threshold(warmup_threshold),
      .forward_scale(forward_scale),
      .forward_coefficient(forward_coefficient),
      .forward_threshold(forward_threshold),
      .backward_scale(backward_scale),
      .backward_coefficient(backward_coefficient),
      .backward_threshold(backward_threshold),
      .forward_trans_prior(forward_trans_prior),
      .recursion_trans_prior(recursion_trans_prior),
      .combiner_trans_prior(combiner_trans_prior),
      .metric_write(metric_write),
      .metric_write_address(metric_write_address),
      .metric_read(metric_read),
      .metric_read_address(metric_read_address),
      .boundary_swap(boundary_swap),
      .bist_mode(bist_mode_q),
      .bist_write(bist_write_q),
      .bist_read(bist_read_q),
      .bist_address(bist_address_q),
      .bist_background(bist_background_q),
      .bist_compare(bist_compare_delayed[1]),
      .bist_expected(bist_expected_delayed[1]),
      .bist_clear(bist_clear_q),
      .bist_fail(bist_fail[BANKS+l]),
      .output_window(output_window),
      .llr_data(llr_data[LLR_WORD_WIDTH*l +: LLR_WORD_WIDTH]),
      .llr_valid(llr_valid[l]),
      .llr_start(llr_start[l]),
      .llr_window(llr_window[WINDOW_INDEX_WIDTH*l +: WINDOW_INDEX_WIDTH])
    );
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
