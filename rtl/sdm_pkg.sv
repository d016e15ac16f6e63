`include "sdm_config.svh"

package sdm_pkg;

  // size
  localparam int LANES = `SDM_LANES;
  localparam int PARTITIONS = 8;
  localparam int TOTAL_LANES = LANES * PARTITIONS;
  localparam int MEMORIES_PER_PARTITION = 4 + LANES;
  localparam int MEMORIES = MEMORIES_PER_PARTITION * PARTITIONS;
  localparam int ROWS = PARTITIONS / 2;

  // symbol and llr words
  localparam int SOFT_WIDTH = 7;
  localparam int SYMBOL_WIDTH = 4 * SOFT_WIDTH;
  localparam int LLR_WIDTH = 5;
  localparam int LLR_WORD_WIDTH = 12 * LLR_WIDTH;
  localparam int WINDOW_INDEX_WIDTH = 8;

  // metrics
  localparam int METRIC_WIDTH = 8;
  localparam int BRANCH_WIDTH = 6;
  localparam int LEVEL_WIDTH = 13;
  localparam int THRESHOLD_WIDTH = 9;

  // configuration fields
  localparam int SCALE_WIDTH = 8;
  localparam int AMP_PRIOR_WIDTH = 6;
  localparam int TRANS_PRIOR_WIDTH = 5;
  localparam int WARMUP_WIDTH = 8;

  // window schedule
  localparam int WINDOW = 128;
  localparam int POSITION_WIDTH = 7;
  localparam int BANKS = 4;

  // pipeline depths
  localparam int BRANCH_LATENCY = 4;
  localparam int COMBINER_LATENCY = 4;
  localparam int PARTITION_LATENCY = 527;
  localparam int INPUT_STAGES = 2;
  localparam int OUTPUT_STAGES = 5;
  localparam int FIRST_SYMBOL_EDGE = 64;
  localparam int SUBSYSTEM_LATENCY = 534;

  // configuration transfer
  localparam int COMMIT_HOLD_CYCLES = 528;

  // configuration defaults
  localparam logic [2*SCALE_WIDTH-1:0] DEFAULT_NOISE_SCALE = 16'h4040;
  localparam logic [4*AMP_PRIOR_WIDTH-1:0] DEFAULT_AMP_PRIOR = '0;
  localparam logic [4*TRANS_PRIOR_WIDTH-1:0] DEFAULT_TRANS_PRIOR = '0;
  localparam logic [WARMUP_WIDTH-1:0] DEFAULT_WARMUP = 8'd128;
  localparam logic [TOTAL_LANES-1:0] DEFAULT_LANE_ENABLE = '1;
  localparam int MIN_WARMUP = 16;

  // memory bist
  localparam int MARCH_ELEMENTS = 6;
  localparam int BIST_SETTLE_CYCLES = 16;

endpackage
