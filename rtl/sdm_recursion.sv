module sdm_recursion
  import sdm_pkg::*;
#(
  parameter bit BACKWARD = 1'b0
) (
  input  logic clk,
  input  logic clear,
  input  logic step,
  input  logic restart,
  input  logic [BRANCH_WIDTH-1:0] branch [2][4],
  input  logic [TRANS_PRIOR_WIDTH-1:0] trans_prior [4],
  output logic [METRIC_WIDTH-1:0] state [2][4]
);

  // prior differences T(x) - T(y)
  logic signed [METRIC_WIDTH-1:0] prior_difference [4][4];

  for (genvar x = 0; x < 4; x++) begin : g_prior_x
    for (genvar y = 0; y < 4; y++) begin : g_prior_y
      assign prior_difference[x][y] = METRIC_WIDTH'(trans_prior[x]) - METRIC_WIDTH'(trans_prior[y]);
    end
  end

  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    logic [METRIC_WIDTH-1:0] metric [4];
    logic [METRIC_WIDTH-1:0] state_difference [4][4];

    for (genvar a = 0; a < 4; a++) begin : g_difference_a
      for (genvar b = a + 1; b < 4; b++) begin : g_difference_b
        assign state_difference[a][b] = metric[a] - metric[b];
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_state
      logic at_least [4][4];
      logic [3:0] win;
      logic [METRIC_WIDTH-1:0] chosen_metric;
      logic [TRANS_PRIOR_WIDTH-1:0] chosen_prior;
      logic [METRIC_WIDTH-1:0] next;

      // wrapped comparison of candidates a and b, the sign of (s(a) + T) - (s(b) + T)
      for (genvar a = 0; a < 4; a++) begin : g_compare_a
        for (genvar b = a + 1; b < 4; b++) begin : g_compare_b
          localparam int X = BACKWARD ? (a - q + 4) % 4 : (q - a + 4) % 4;
          localparam int Y = BACKWARD ? (b - q + 4) % 4 : (q - b + 4) % 4;

          logic [METRIC_WIDTH-1:0] margin;

          assign margin = state_difference[a][b] + prior_difference[X][Y];
          assign at_least[a][b] = !margin[METRIC_WIDTH-1];
        end
      end

      // one-hot winner, ties to the lowest index
      assign win[0] = at_least[0][1] && at_least[0][2] && at_least[0][3] && !restart;
      assign win[1] = !at_least[0][1] && at_least[1][2] && at_least[1][3] && !restart;
      assign win[2] = !at_least[0][2] && !at_least[1][2] && at_least[2][3] && !restart;
      assign win[3] = !at_least[0][3] && !at_least[1][3] && !at_least[2][3] && !restart;

      always_comb begin
        chosen_metric = '0;
        chosen_prior = '0;
        for (int a = 0; a < 4; a++) begin
          chosen_metric = chosen_metric | (metric[a] & {METRIC_WIDTH{win[a]}});
          chosen_prior = chosen_prior | (trans_prior[BACKWARD ? (a - q + 4) % 4 : (q - a + 4) % 4] & {TRANS_PRIOR_WIDTH{win[a]}});
        end
      end

      assign next = chosen_metric + METRIC_WIDTH'(chosen_prior) + METRIC_WIDTH'(branch[pol][q]);

      always_ff @(posedge clk) begin
        if (clear) begin
          metric[q] <= '0;
        end else if (step) begin
          metric[q] <= next;
        end
      end

      assign state[pol][q] = metric[q];
    end
  end

endmodule
