module sdm_llr_combiner
  import sdm_pkg::*;
(
  input  logic clk,
  input  logic signed [METRIC_WIDTH-1:0] alpha [2][4],
  input  logic alpha_clear,
  input  logic [METRIC_WIDTH-1:0] beta [2][4],
  input  logic [TRANS_PRIOR_WIDTH-1:0] trans_prior [4],
  input  logic [LLR_WIDTH-1:0] amplitude_llr [2][4],
  output logic [LLR_WORD_WIDTH-1:0] llr_word
);

  // normalized metrics span -94 to 94, so a pair metric spans -188 to 219
  localparam int PAIR_WIDTH = 9;

  logic [LLR_WIDTH-1:0] differential [2][2];
  logic [LLR_WIDTH-1:0] amplitude_delayed [2][2][4];
  logic [LLR_WORD_WIDTH-1:0] word;
  logic [LLR_WORD_WIDTH-1:0] word_delayed;

  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    logic signed [METRIC_WIDTH-1:0] start [4];
    logic signed [METRIC_WIDTH-1:0] finish [4];
    logic signed [PAIR_WIDTH-1:0] transition [4];

    // beta less its state 0, alpha all-equal at a block start
    for (genvar q = 0; q < 4; q++) begin : g_normalize
      assign start[q] = alpha_clear ? '0 : alpha[pol][q];
      assign finish[q] = q == 0 ? '0 : METRIC_WIDTH'(beta[pol][q] - beta[pol][0]);
    end

    // best pair of each differential symbol d, T(d) + max over q of alpha(q - d) + beta(q)
    for (genvar d = 0; d < 4; d++) begin : g_symbol
      logic signed [PAIR_WIDTH-1:0] pair [4];
      logic at_least [4][4];
      logic [3:0] win;
      logic signed [PAIR_WIDTH-1:0] chosen;

      for (genvar q = 0; q < 4; q++) begin : g_pair
        assign pair[q] = PAIR_WIDTH'(start[(q - d + 4) % 4]) + PAIR_WIDTH'(finish[q]);
      end

      for (genvar a = 0; a < 4; a++) begin : g_compare_a
        for (genvar b = a + 1; b < 4; b++) begin : g_compare_b
          assign at_least[a][b] = pair[a] >= pair[b];
        end
      end

      assign win[0] = at_least[0][1] && at_least[0][2] && at_least[0][3];
      assign win[1] = !at_least[0][1] && at_least[1][2] && at_least[1][3];
      assign win[2] = !at_least[0][2] && !at_least[1][2] && at_least[2][3];
      assign win[3] = !at_least[0][3] && !at_least[1][3] && !at_least[2][3];

      always_comb begin
        chosen = '0;
        for (int q = 0; q < 4; q++) begin
          chosen = chosen | (pair[q] & {PAIR_WIDTH{win[q]}});
        end
      end

      always_ff @(posedge clk) begin
        transition[d] <= chosen + PAIR_WIDTH'(trans_prior[d]);
      end
    end

    // bit 0 of d is 0 for d = 0, 3 and bit 1 is 0 for d = 0, 1 (gray labels)
    for (genvar k = 0; k < 2; k++) begin : g_bit
      localparam int ZERO_A = 0;
      localparam int ZERO_B = k == 0 ? 3 : 1;
      localparam int ONE_A = 2;
      localparam int ONE_B = k == 0 ? 1 : 3;

      logic signed [PAIR_WIDTH-1:0] zero;
      logic signed [PAIR_WIDTH-1:0] one;
      logic signed [PAIR_WIDTH:0] ratio;

      assign zero = transition[ZERO_A] >= transition[ZERO_B] ? transition[ZERO_A] : transition[ZERO_B];
      assign one = transition[ONE_A] >= transition[ONE_B] ? transition[ONE_A] : transition[ONE_B];
      assign ratio = (PAIR_WIDTH + 1)'(zero) - (PAIR_WIDTH + 1)'(one);

      always_ff @(posedge clk) begin
        differential[pol][k] <= ratio > 10'sd15 ? 5'sd15 : ratio < -10'sd16 ? -5'sd16 : 5'(ratio);
      end
    end

    // llr word
    assign word[30*pol +: 5] = differential[pol][0];
    assign word[30*pol + 5 +: 5] = differential[pol][1];
    assign word[30*pol + 10 +: 5] = amplitude_delayed[1][pol][0];
    assign word[30*pol + 15 +: 5] = amplitude_delayed[1][pol][1];
    assign word[30*pol + 20 +: 5] = amplitude_delayed[1][pol][2];
    assign word[30*pol + 25 +: 5] = amplitude_delayed[1][pol][3];
  end

  // amplitude llrs wait for the differential ones
  always_ff @(posedge clk) begin
    amplitude_delayed[0] <= amplitude_llr;
    amplitude_delayed[1] <= amplitude_delayed[0];
  end

  always_ff @(posedge clk) begin
    word_delayed <= word;
    llr_word <= word_delayed;
  end

endmodule
