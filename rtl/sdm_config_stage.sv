module sdm_config_stage
  import sdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] boundary,
  input  logic window_odd,

  // configuration pins
  input  logic [2*SCALE_WIDTH-1:0] cfg_noise_scale,
  input  logic [4*AMP_PRIOR_WIDTH-1:0] cfg_amp_prior,
  input  logic [4*TRANS_PRIOR_WIDTH-1:0] cfg_trans_prior,
  input  logic [WARMUP_WIDTH-1:0] cfg_warmup,
  input  logic [LANES-1:0] cfg_lane_enable,

  // window control and lanes
  output logic [WARMUP_WIDTH-1:0] warmup_length,
  output logic [LANES-1:0] role_enable [3],
  output logic [LANES-1:0] lane_active,

  // branch metric units
  output logic [2*SCALE_WIDTH-1:0] warmup_scale,
  output logic signed [LEVEL_WIDTH-1:0] warmup_coefficient [2][4],
  output logic signed [THRESHOLD_WIDTH-1:0] warmup_threshold [2][6],
  output logic [2*SCALE_WIDTH-1:0] forward_scale,
  output logic signed [LEVEL_WIDTH-1:0] forward_coefficient [2][4],
  output logic signed [THRESHOLD_WIDTH-1:0] forward_threshold [2][6],
  output logic [2*SCALE_WIDTH-1:0] backward_scale,
  output logic signed [LEVEL_WIDTH-1:0] backward_coefficient [2][4],
  output logic signed [THRESHOLD_WIDTH-1:0] backward_threshold [2][6],

  // recursions and combiner
  output logic [TRANS_PRIOR_WIDTH-1:0] forward_trans_prior [4],
  output logic [TRANS_PRIOR_WIDTH-1:0] recursion_trans_prior [2][4],
  output logic [TRANS_PRIOR_WIDTH-1:0] combiner_trans_prior [4]
);

  // Each copy loads on boundary[t] and holds its window for one slot. A copy that a unit reads directly loads
  // one cycle before the unit takes the first position of the window, and some of those feed the next copy.
  logic [2*SCALE_WIDTH-1:0] written_scale;
  logic [4*AMP_PRIOR_WIDTH-1:0] written_amp_prior;
  logic [4*TRANS_PRIOR_WIDTH-1:0] written_trans_prior;
  logic [WARMUP_WIDTH-1:0] written_warmup;
  logic [LANES-1:0] written_enable;
  logic signed [LEVEL_WIDTH-1:0] written_coefficient [2][4];
  logic signed [THRESHOLD_WIDTH-1:0] written_threshold [2][6];

  logic [2*SCALE_WIDTH-1:0] warmup_copy_scale;
  logic signed [LEVEL_WIDTH-1:0] warmup_copy_coefficient [2][4];
  logic signed [THRESHOLD_WIDTH-1:0] warmup_copy_threshold [2][6];
  logic [4*TRANS_PRIOR_WIDTH-1:0] warmup_copy_trans_prior;
  logic [LANES-1:0] warmup_copy_enable;

  logic [4*TRANS_PRIOR_WIDTH-1:0] warmup_trans_prior;
  logic [LANES-1:0] warmup_enable;

  logic [4*TRANS_PRIOR_WIDTH-1:0] forward_copy_trans_prior;
  logic [LANES-1:0] forward_enable;

  logic [2*SCALE_WIDTH-1:0] backward_copy_scale;
  logic signed [LEVEL_WIDTH-1:0] backward_copy_coefficient [2][4];
  logic signed [THRESHOLD_WIDTH-1:0] backward_copy_threshold [2][6];
  logic [4*TRANS_PRIOR_WIDTH-1:0] backward_copy_trans_prior;
  logic [LANES-1:0] backward_enable;

  logic [LANES-1:0] draining_enable;

  // written copy, sampled at the slot boundary
  always_ff @(posedge clk) begin
    if (boundary[0]) begin
      written_scale <= cfg_noise_scale;
      written_amp_prior <= cfg_amp_prior;
      written_trans_prior <= cfg_trans_prior;
      written_warmup <= cfg_warmup;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_enable <= '0;
    end else if (boundary[0]) begin
      written_enable <= cfg_lane_enable;
    end
  end

  sdm_coefficients u_coefficients (
    .clk(clk),
    .noise_scale(written_scale),
    .amp_prior(written_amp_prior),
    .coefficient(written_coefficient),
    .threshold(written_threshold)
  );

  // warm-up copy
  always_ff @(posedge clk) begin
    if (boundary[0]) begin
      warmup_copy_scale <= written_scale;
      warmup_copy_trans_prior <= written_trans_prior;
      warmup_length <= written_warmup;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary[1]) begin
      warmup_copy_coefficient <= written_coefficient;
      warmup_copy_threshold <= written_threshold;
    end
  end

  // warm-up branch metric copy, which also feeds the forward copy
  always_ff @(posedge clk) begin
    if (boundary[4]) begin
      warmup_scale <= warmup_copy_scale;
      warmup_coefficient <= warmup_copy_coefficient;
      warmup_threshold <= warmup_copy_threshold;
      warmup_trans_prior <= warmup_copy_trans_prior;
    end
  end

  // forward copy
  always_ff @(posedge clk) begin
    if (boundary[2]) begin
      forward_scale <= warmup_scale;
      forward_coefficient <= warmup_coefficient;
      forward_threshold <= warmup_threshold;
      forward_copy_trans_prior <= warmup_trans_prior;
    end
  end

  // backward copy, taken from the forward copy on the same edge
  always_ff @(posedge clk) begin
    if (boundary[2]) begin
      backward_copy_scale <= forward_scale;
      backward_copy_coefficient <= forward_coefficient;
      backward_copy_threshold <= forward_threshold;
      backward_copy_trans_prior <= forward_copy_trans_prior;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary[4]) begin
      backward_scale <= backward_copy_scale;
      backward_coefficient <= backward_copy_coefficient;
      backward_threshold <= backward_copy_threshold;
    end
  end

  // lane enables along the same copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup_copy_enable <= '0;
      warmup_enable <= '0;
      forward_enable <= '0;
      backward_enable <= '0;
      draining_enable <= '0;
    end else begin
      if (boundary[0]) begin
        warmup_copy_enable <= written_enable;
      end
      if (boundary[4]) begin
        warmup_enable <= warmup_copy_enable;
      end
      if (boundary[2]) begin
        forward_enable <= warmup_enable;
        backward_enable <= forward_enable;
        draining_enable <= backward_enable;
      end
    end
  end

  // enables of the role registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      role_enable[0] <= '0;
      role_enable[1] <= '0;
      role_enable[2] <= '0;
    end else if (boundary[1]) begin
      role_enable[0] <= warmup_copy_enable;
      role_enable[1] <= warmup_enable;
      role_enable[2] <= forward_enable;
    end
  end

  // A lane's clock runs while any copy enables it; the draining copy keeps it running until the last
  // positions of its window have left the combiner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= '0;
    end else begin
      lane_active <= warmup_copy_enable | warmup_enable | forward_enable | backward_enable | draining_enable;
    end
  end

  // transition priors at the units
  for (genvar d = 0; d < 4; d++) begin : g_trans_prior
    always_ff @(posedge clk) begin
      if (boundary[6]) begin
        forward_trans_prior[d] <= forward_copy_trans_prior[TRANS_PRIOR_WIDTH*d +: TRANS_PRIOR_WIDTH];
      end
    end

    // recursion k warms up in slots of parity k and runs backward in the others
    for (genvar k = 0; k < 2; k++) begin : g_recursion
      always_ff @(posedge clk) begin
        if (boundary[8]) begin
          recursion_trans_prior[k][d] <= window_odd == k[0] ? warmup_trans_prior[TRANS_PRIOR_WIDTH*d +: TRANS_PRIOR_WIDTH] : backward_copy_trans_prior[TRANS_PRIOR_WIDTH*d +: TRANS_PRIOR_WIDTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (boundary[9]) begin
        combiner_trans_prior[d] <= backward_copy_trans_prior[TRANS_PRIOR_WIDTH*d +: TRANS_PRIOR_WIDTH];
      end
    end
  end

endmodule
