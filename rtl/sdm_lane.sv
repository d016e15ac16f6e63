module sdm_lane
  import sdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // this lane's field of each bank read register
  input  logic [SYMBOL_WIDTH+1:0] bank_field [BANKS],

  // reads, [0] warm-up, [1] forward, [2] backward
  input  logic [1:0] role_bank [3],
  input  logic [2:0] role_filled,
  input  logic [2:0] role_enable,
  input  logic warmup_skip,
  input  logic warmup_top,
  input  logic warmup_parity,

  // configuration
  input  logic active,
  input  logic [2*SCALE_WIDTH-1:0] warmup_scale,
  input  logic signed [LEVEL_WIDTH-1:0] warmup_coefficient [2][4],
  input  logic signed [THRESHOLD_WIDTH-1:0] warmup_threshold [2][6],
  input  logic [2*SCALE_WIDTH-1:0] forward_scale,
  input  logic signed [LEVEL_WIDTH-1:0] forward_coefficient [2][4],
  input  logic signed [THRESHOLD_WIDTH-1:0] forward_threshold [2][6],
  input  logic [2*SCALE_WIDTH-1:0] backward_scale,
  input  logic signed [LEVEL_WIDTH-1:0] backward_coefficient [2][4],
  input  logic signed [THRESHOLD_WIDTH-1:0] backward_threshold [2][6],
  input  logic [TRANS_PRIOR_WIDTH-1:0] forward_trans_prior [4],
  input  logic [TRANS_PRIOR_WIDTH-1:0] recursion_trans_prior [2][4],
  input  logic [TRANS_PRIOR_WIDTH-1:0] combiner_trans_prior [4],

  // forward-metric memory
  input  logic metric_write,
  input  logic [POSITION_WIDTH-1:0] metric_write_address,
  input  logic metric_read,
  input  logic [POSITION_WIDTH-1:0] metric_read_address,
  input  logic boundary_swap,

  // bist
  input  logic bist_mode,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [POSITION_WIDTH-1:0] bist_address,
  input  logic bist_background,
  input  logic bist_compare,
  input  logic bist_expected,
  input  logic bist_clear,
  output logic bist_fail,

  // llrs
  input  logic [WINDOW_INDEX_WIDTH-1:0] output_window,
  output logic [LLR_WORD_WIDTH-1:0] llr_data,
  output logic llr_valid,
  output logic llr_start,
  output logic [WINDOW_INDEX_WIDTH-1:0] llr_window
);

  // Pipeline registers are indexed by the edge, counted from the bank read, at which they load. The forward
  // unit writes a(p) 9 edges after reading p, and the combiner of position p reads word p - 1 8 edges after
  // the backward read of p: after the write of a(126) for p = 127, and before the next window overwrites it.
  logic gated_clk;
  logic [2:0] readable;

  logic [SYMBOL_WIDTH-1:0] warmup_symbol [2:4];
  logic [SYMBOL_WIDTH-1:0] forward_symbol;
  logic [SYMBOL_WIDTH-1:0] backward_symbol [2:4];
  logic warmup_valid [2:7];
  logic warmup_start [2:7];
  logic forward_valid [2:6];
  logic forward_start [2:6];
  logic forward_clear [2:7];
  logic backward_valid [2:13];
  logic backward_start [2:13];

  logic [BRANCH_WIDTH-1:0] warmup_branch [2][4];
  logic [BRANCH_WIDTH-1:0] forward_branch [2][4];
  logic [BRANCH_WIDTH-1:0] backward_branch [2][4];
  logic [LLR_WIDTH-1:0] unused_amplitude [2][2][4];
  logic [LLR_WIDTH-1:0] amplitude_llr [2][4];
  logic [LLR_WIDTH-1:0] amplitude_delayed [2][4];

  logic [METRIC_WIDTH-1:0] forward_state [2][4];
  logic [63:0] forward_metric;
  logic [63:0] boundary_metric [2];
  logic [63:0] alpha_word;
  logic signed [METRIC_WIDTH-1:0] alpha [2][4];

  logic parity_step;
  logic parity_combiner;
  logic recursion_step [2];
  logic recursion_start [2];
  logic recursion_top [2];
  logic recursion_pending [2];
  logic recursion_restart [2];
  logic [BRANCH_WIDTH-1:0] recursion_branch [2][2][4];
  logic [METRIC_WIDTH-1:0] recursion_state [2][2][4];
  logic [METRIC_WIDTH-1:0] beta [2][4];
  logic [LLR_WORD_WIDTH-1:0] llr_word;

  // lane clock, also open while the forward state is cleared
  sdm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(active || forward_clear[6] || forward_clear[7]),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // role registers
  assign readable[0] = role_filled[0] && role_enable[0] && !warmup_skip;
  assign readable[1] = role_filled[1] && role_enable[1];
  assign readable[2] = role_filled[2] && role_enable[2];

  always_ff @(posedge gated_clk) begin
    warmup_symbol[2] <= bank_field[role_bank[0]][SYMBOL_WIDTH-1:0];
    forward_symbol <= bank_field[role_bank[1]][SYMBOL_WIDTH-1:0];
    backward_symbol[2] <= bank_field[role_bank[2]][SYMBOL_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup_valid[2] <= 1'b0;
      warmup_start[2] <= 1'b0;
      forward_valid[2] <= 1'b0;
      forward_start[2] <= 1'b0;
      forward_clear[2] <= 1'b0;
      backward_valid[2] <= 1'b0;
      backward_start[2] <= 1'b0;
    end else begin
      warmup_valid[2] <= bank_field[role_bank[0]][SYMBOL_WIDTH] && readable[0];
      warmup_start[2] <= bank_field[role_bank[0]][SYMBOL_WIDTH+1] && readable[0];
      forward_valid[2] <= bank_field[role_bank[1]][SYMBOL_WIDTH] && readable[1];
      forward_start[2] <= bank_field[role_bank[1]][SYMBOL_WIDTH+1] && readable[1];
      forward_clear[2] <= !role_filled[1];
      backward_valid[2] <= bank_field[role_bank[2]][SYMBOL_WIDTH] && readable[2];
      backward_start[2] <= bank_field[role_bank[2]][SYMBOL_WIDTH+1] && readable[2];
    end
  end

  // delays that line the warm-up and backward branch metrics up with the forward metric memory
  always_ff @(posedge gated_clk) begin
    warmup_symbol[3] <= warmup_symbol[2];
    warmup_symbol[4] <= warmup_symbol[3];
    backward_symbol[3] <= backward_symbol[2];
    backward_symbol[4] <= backward_symbol[3];
  end

  // validity along the pipelines; a bist run takes over the metric memory read port, so backward
  // positions that have not reached the combiner when it starts are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 3; i <= 7; i++) begin
        warmup_valid[i] <= 1'b0;
        warmup_start[i] <= 1'b0;
        forward_clear[i] <= 1'b0;
      end
      for (int i = 3; i <= 6; i++) begin
        forward_valid[i] <= 1'b0;
        forward_start[i] <= 1'b0;
      end
      for (int i = 3; i <= 13; i++) begin
        backward_valid[i] <= 1'b0;
        backward_start[i] <= 1'b0;
      end
    end else begin
      for (int i = 3; i <= 7; i++) begin
        warmup_valid[i] <= warmup_valid[i-1];
        warmup_start[i] <= warmup_start[i-1];
        forward_clear[i] <= forward_clear[i-1];
      end
      for (int i = 3; i <= 6; i++) begin
        forward_valid[i] <= forward_valid[i-1];
        forward_start[i] <= forward_start[i-1];
      end
      for (int i = 3; i <= 13; i++) begin
        if (i == 9) begin
          backward_valid[i] <= backward_valid[i-1] && !bist_mode;
          backward_start[i] <= backward_start[i-1] && !bist_mode;
        end else begin
          backward_valid[i] <= backward_valid[i-1];
          backward_start[i] <= backward_start[i-1];
        end
      end
    end
  end

  // branch metrics
  sdm_branch_metric #(
    .AMPLITUDE(1'b0)
  ) u_warmup_branch (
    .clk(gated_clk),
    .symbol(warmup_symbol[4]),
    .noise_scale(warmup_scale),
    .coefficient(warmup_coefficient),
    .threshold(warmup_threshold),
    .branch(warmup_branch),
    .amplitude_llr(unused_amplitude[0])
  );

  sdm_branch_metric #(
    .AMPLITUDE(1'b0)
  ) u_forward_branch (
    .clk(gated_clk),
    .symbol(forward_symbol),
    .noise_scale(forward_scale),
    .coefficient(forward_coefficient),
    .threshold(forward_threshold),
    .branch(forward_branch),
    .amplitude_llr(unused_amplitude[1])
  );

  sdm_branch_metric #(
    .AMPLITUDE(1'b1)
  ) u_backward_branch (
    .clk(gated_clk),
    .symbol(backward_symbol[4]),
    .noise_scale(backward_scale),
    .coefficient(backward_coefficient),
    .threshold(backward_threshold),
    .branch(backward_branch),
    .amplitude_llr(amplitude_llr)
  );

  // forward recursion, all-equal while its bank is unfilled
  sdm_recursion #(
    .BACKWARD(1'b0)
  ) u_forward (
    .clk(gated_clk),
    .clear(forward_clear[6]),
    .step(forward_valid[6]),
    .restart(forward_start[6]),
    .branch(forward_branch),
    .trans_prior(forward_trans_prior),
    .state(forward_state)
  );

  // normalized forward metric, X in bits 31:0 and Y in 63:32
  for (genvar pol = 0; pol < 2; pol++) begin : g_metric_pol
    for (genvar q = 0; q < 4; q++) begin : g_metric_state
      always_ff @(posedge gated_clk) begin
        forward_metric[32*pol + 8*q +: 8] <= forward_state[pol][q] - forward_state[pol][0];
      end
    end
  end

  // The state after position 127 serves position 0 of the next window. The forward unit finishes a window
  // on the edge where the combiner takes the boundary metric of the window before it, so two are held.
  always_ff @(posedge gated_clk) begin
    if (boundary_swap) begin
      boundary_metric[0] <= forward_metric;
      boundary_metric[1] <= boundary_metric[0];
    end
  end

  sdm_metric_ram u_metric_ram (
    .clk(clk),
    .rst_n(rst_n),
    .write(metric_write),
    .write_address(metric_write_address),
    .write_data(forward_metric),
    .read(metric_read),
    .read_address(metric_read_address),
    .read_bypass(boundary_swap),
    .bypass_data(boundary_metric[1]),
    .read_data(alpha_word),
    .bist_mode(bist_mode),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_expected(bist_expected),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // recursion control: recursion k warms up in slots of parity k, so it enters the backward
  // recursion of the next slot with the warm-up state
  // kept, because flat synthesis would share one lane's copy with the other lane, whose combiner
  // lies about 60 um away
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_step <= 1'b0;
      parity_combiner <= 1'b0;
    end else begin
      parity_step <= warmup_parity;
      parity_combiner <= parity_step;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_recursion
    logic warm;
    logic pending_next;

    assign warm = warmup_parity == k[0];

    // a step restarts after a block start, and the warm-up restarts at position 127
    assign pending_next = recursion_step[k] ? recursion_start[k] : recursion_top[k] || recursion_pending[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recursion_step[k] <= 1'b0;
        recursion_start[k] <= 1'b0;
`ifndef SDM_TWO_LANES
        recursion_top[k] <= 1'b0;
`endif
        recursion_pending[k] <= 1'b1;
        recursion_restart[k] <= 1'b1;
      end else begin
        recursion_step[k] <= warm ? warmup_valid[7] : backward_valid[7];
        recursion_start[k] <= warm ? warmup_start[7] : backward_start[7];
`ifndef SDM_TWO_LANES
        recursion_top[k] <= warm && warmup_top;
`endif
        recursion_pending[k] <= pending_next;
        recursion_restart[k] <= pending_next || (warm && warmup_top);
      end
    end

`ifdef SDM_TWO_LANES
    // the warm-up top flop, kept in each lane of the 2-lane partition: it takes only the window
    // control that both lanes share, so flat synthesis would otherwise give lane 1 lane 0's flop,
    // and a keep reaches a flop only as a scalar; the 1-lane partition has nothing to share it
    // with, and its netlist stays as released
    logic warmup_top_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        warmup_top_q <= 1'b0;
      end else begin
        warmup_top_q <= warm && warmup_top;
      end
    end

    assign recursion_top[k] = warmup_top_q;
`endif

    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      for (genvar q = 0; q < 4; q++) begin : g_state
        assign recursion_branch[k][pol][q] = parity_step == k[0] ? warmup_branch[pol][q] : backward_branch[pol][q];
      end
    end

    sdm_recursion #(
      .BACKWARD(1'b1)
    ) u_recursion (
      .clk(gated_clk),
      .clear(1'b0),
      .step(recursion_step[k]),
      .restart(recursion_restart[k]),
      .branch(recursion_branch[k]),
      .trans_prior(recursion_trans_prior[k]),
      .state(recursion_state[k])
    );
  end

  // combiner inputs
  always_ff @(posedge gated_clk) begin
    amplitude_delayed <= amplitude_llr;
  end

  for (genvar pol = 0; pol < 2; pol++) begin : g_combiner_pol
    for (genvar q = 0; q < 4; q++) begin : g_combiner_state
      assign alpha[pol][q] = alpha_word[32*pol + 8*q +: 8];
      assign beta[pol][q] = parity_combiner ? recursion_state[0][pol][q] : recursion_state[1][pol][q];
    end
  end

  sdm_llr_combiner u_combiner (
    .clk(gated_clk),
    .alpha(alpha),
    .alpha_clear(backward_start[9]),
    .beta(beta),
    .trans_prior(combiner_trans_prior),
    .amplitude_llr(amplitude_delayed),
    .llr_word(llr_word)
  );

  // output register, zero while not valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_start <= 1'b0;
      llr_data <= '0;
      llr_window <= '0;
    end else begin
      llr_valid <= backward_valid[13];
      llr_start <= backward_start[13];
      llr_data <= backward_valid[13] ? llr_word : '0;
      llr_window <= backward_valid[13] ? output_window : '0;
    end
  end

endmodule
