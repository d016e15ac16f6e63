module sdm_branch_metric
  import sdm_pkg::*;
#(
  parameter bit AMPLITUDE = 1'b0
) (
  input  logic clk,
  input  logic [SYMBOL_WIDTH-1:0] symbol,
  input  logic [15:0] noise_scale,
  input  logic signed [LEVEL_WIDTH-1:0] coefficient [2][4],
  input  logic signed [THRESHOLD_WIDTH-1:0] threshold [2][6],
  output logic [BRANCH_WIDTH-1:0] branch [2][4],
  output logic [LLR_WIDTH-1:0] amplitude_llr [2][4]
);

  // level pairs (low, high) in threshold order, as indices of a = 1, 3, 5, 7
  localparam int LOW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int HIGH [6] = '{1, 2, 3, 2, 3, 3};

  // amplitude pairs of each label bit, [bit][selection]
  localparam int BIT_PAIR [2][4] = '{'{0, 1, 4, 5}, '{1, 2, 3, 4}};

  // configuration, one copy for both dimensions (stage 1)
  logic signed [THRESHOLD_WIDTH-1:0] threshold_registered [2][6];
  logic [8:0] coefficient_low [2][4];

  // soft value magnitude |p| and sign (stage 1)
  logic [7:0] magnitude [4];
  logic negative [4];

  // quadrant distance clamped at 63 (stages 2 and 3)
  logic [5:0] distance [4];
  logic distance_negative [4];
  logic [5:0] distance_delayed [4];
  logic negative_delayed [4];

  // label of the best level and its margin over the other label, clamped at 16, [dimension][near, far][bit] (stage 2)
  logic winner_label [16];
  logic [4:0] label_margin [16];

  always_ff @(posedge clk) begin
    threshold_registered <= threshold;
    for (int pol = 0; pol < 2; pol++) begin
      for (int i = 0; i < 4; i++) begin
        coefficient_low[pol][i] <= coefficient[pol][i][8:0];
      end
    end
  end

  // scale multiples shared by both dimensions of a polarization
  logic [9:0] scale_multiple [2][4];
  logic [8:0] scale_rounding [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_scale
    logic [SCALE_WIDTH-1:0] scale;

    assign scale = noise_scale[SCALE_WIDTH*pol +: SCALE_WIDTH];
    assign scale_multiple[pol][0] = '0;
    assign scale_multiple[pol][1] = 10'(scale);
    assign scale_multiple[pol][2] = {1'b0, scale, 1'b0};
    assign scale_multiple[pol][3] = 10'(scale) + {1'b0, scale, 1'b0};
    assign scale_rounding[pol] = 9'(scale) + 9'd63;
  end

  for (genvar dim = 0; dim < 4; dim++) begin : g_dim
    localparam int POL = dim / 2;

    logic [SOFT_WIDTH-1:0] sample;
    logic [5:0] folded;
    logic [13:0] product;

    // |p| = floor(s * |y| / 64) for y >= 0 and ceil(s * |y| / 64) for y < 0, with |y| = ~y + 1,
    // multiplied two bits of ~y at a time
    assign sample = symbol[SOFT_WIDTH*dim +: SOFT_WIDTH];
    assign folded = sample[5:0] ^ {6{sample[6]}};
    assign product = 14'(scale_multiple[POL][folded[1:0]]) + {2'b0, scale_multiple[POL][folded[3:2]], 2'b0} + {scale_multiple[POL][folded[5:4]], 4'b0} + (sample[6] ? 14'(scale_rounding[POL]) : 14'd0);

    always_ff @(posedge clk) begin
      magnitude[dim] <= product[13:6];
      negative[dim] <= sample[6];
    end

    // pairwise results, high level beats low level, on the near side (x = |p|) and the far side (x = -|p|)
    // the far side uses |p| mod 32 because at 32 and above the distance is clamped anyway
    logic [4:0] low_magnitude;
    logic [5:0] high_wins [2];
    logic [3:0] best [2];
    logic [1:0] best_index [2];

    assign low_magnitude = magnitude[dim][4:0];

    for (genvar j = 0; j < 6; j++) begin : g_pair
      logic signed [THRESHOLD_WIDTH-1:0] limit;
      logic signed [6:0] far_sum;

      assign limit = threshold_registered[POL][j];
      assign far_sum = 7'(low_magnitude) + 7'($signed(limit[5:0]));
      assign high_wins[0][j] = limit[THRESHOLD_WIDTH-1] || magnitude[dim] >= limit[7:0];
      assign high_wins[1][j] = (limit[THRESHOLD_WIDTH-1] || limit == '0) && far_sum <= 7'sd0;
    end

    // one-hot best level of each side
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign best[side][0] = !high_wins[side][0] && !high_wins[side][1] && !high_wins[side][2];
      assign best[side][1] = high_wins[side][0] && !high_wins[side][3] && !high_wins[side][4];
      assign best[side][2] = high_wins[side][1] && high_wins[side][3] && !high_wins[side][5];
      assign best[side][3] = high_wins[side][2] && high_wins[side][4] && high_wins[side][5];
      assign best_index[side] = {best[side][2] || best[side][3], best[side][1] || best[side][3]};
    end

    // distance M(near) - M(far) = (a_near + a_far) * |p| + c(a_near) - c(a_far), exact mod 512 below |p| = 32
    logic [2:0] slope;
    logic [7:0] multiple;
    logic [8:0] near_coefficient;
    logic [8:0] far_coefficient;
    logic [8:0] difference;

    assign slope = 3'(best_index[0]) + 3'(best_index[1]) + 3'd1;

    always_comb begin
      near_coefficient = '0;
      far_coefficient = '0;
      for (int i = 0; i < 4; i++) begin
        near_coefficient |= best[0][i] ? coefficient_low[POL][i] : 9'd0;
        far_coefficient |= best[1][i] ? coefficient_low[POL][i] : 9'd0;
      end
    end

    assign multiple = 8'(slope) * 8'(low_magnitude);
    assign difference = 9'({multiple, 1'b0}) + near_coefficient - far_coefficient;

    always_ff @(posedge clk) begin
      distance[dim] <= magnitude[dim][7:5] != '0 || difference[8:6] != '0 ? 6'd63 : difference[5:0];
      distance_negative[dim] <= negative[dim];
      distance_delayed[dim] <= distance[dim];
      negative_delayed[dim] <= distance_negative[dim];
    end

    // margin of the best level over the best level of the other label, from the pair of the two:
    // m(high) - m(low) = (high - low) * (x - t) + rest, where rest = (high - low) * t - (c(low) - c(high)) lies in 0 to high - low - 1
    if (AMPLITUDE) begin : g_margin
      logic [2:0] rest [6];

      for (genvar j = 0; j < 6; j++) begin : g_rest
        localparam int STEP = 2 * (HIGH[j] - LOW[j]);

        assign rest[j] = 3'(STEP * threshold_registered[POL][j][2:0]) - coefficient_low[POL][LOW[j]][2:0] + coefficient_low[POL][HIGH[j]][2:0];
      end

      for (genvar side = 0; side < 2; side++) begin : g_side
        logic [8:0] position;
        logic [3:0] pick;

        // the far side is only read below |p| = 8, where its quadrants are 16 or more behind
        assign position = side == 0 ? 9'(magnitude[dim]) : -9'(low_magnitude);
        assign pick = best[side];

        for (genvar k = 0; k < 2; k++) begin : g_bit
          logic [1:0] selection;
          logic best_high;
          logic signed [THRESHOLD_WIDTH-1:0] limit;
          logic [2:0] pair_rest;
          logic [9:0] offset;
          logic [9:0] steps;
          logic [3:0] clamped;
          logic [2:0] step;
          logic [2:0] fraction;
          logic [6:0] margin;

          // bit 1 sets {1, 3} against {5, 7}; bit 0 sets {1, 7} against {3, 5}
          if (k == 1) begin : g_high_bit
            assign selection = {pick[0] || pick[1] ? pick[1] : high_wins[side][0], pick[0] || pick[1] ? high_wins[side][5] : pick[3]};
            assign best_high = pick[2] || pick[3];
          end else begin : g_low_bit
            logic outer_seven;

            assign outer_seven = pick[0] || pick[3] ? pick[3] : high_wins[side][2];
            assign selection = {outer_seven, pick[1] || pick[2] ? pick[2] : high_wins[side][3]};
            assign best_high = outer_seven == (pick[0] || pick[3]);
          end

          always_comb begin
            limit = '0;
            pair_rest = '0;
            for (int i = 0; i < 4; i++) begin
              if (selection == 2'(i)) begin
                limit = threshold_registered[POL][BIT_PAIR[k][i]];
                pair_rest = rest[BIT_PAIR[k][i]];
              end
            end
          end

          assign offset = 10'(signed'(position)) - 10'(limit);
          assign steps = best_high ? offset : ~offset;
          assign clamped = steps[9:3] != '0 ? 4'd8 : 4'(steps[2:0]);

          // pair step (high - low) by selection: bit 1 (1,5) 4, (1,7) 6, (3,5) 2, (3,7) 4; bit 0 (1,3) 2, (1,5) 4, (3,7) 4, (5,7) 2
          assign step = k == 1 ? (selection == 2'd1 ? 3'd6 : selection == 2'd2 ? 3'd2 : 3'd4) : (selection == 2'd0 || selection == 2'd3 ? 3'd2 : 3'd4);
          assign fraction = best_high ? pair_rest : step - pair_rest;
          assign margin = 7'(step) * 7'(clamped) + 7'(fraction);

          always_ff @(posedge clk) begin
            winner_label[4 * dim + 2 * side + k] <= k == 1 ? pick[0] || pick[1] : pick[1] || pick[2];
            label_margin[4 * dim + 2 * side + k] <= margin > 7'd16 ? 5'd16 : 5'(margin);
          end
        end
      end
    end
  end

  // branch metrics g(q) = 63 - penalty
  for (genvar pol = 0; pol < 2; pol++) begin : g_branch
    logic [6:0] total;
    logic [5:0] both;

    assign total = 7'(distance_delayed[2*pol]) + 7'(distance_delayed[2*pol+1]);
    assign both = total[6] ? 6'd63 : total[5:0];

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      localparam bit IN_PHASE_NEGATIVE = q == 1 || q == 2;
      localparam bit QUADRATURE_NEGATIVE = q == 2 || q == 3;

      logic wrong_in_phase;
      logic wrong_quadrature;
      logic [5:0] penalty;

      assign wrong_in_phase = negative_delayed[2*pol] ^ IN_PHASE_NEGATIVE;
      assign wrong_quadrature = negative_delayed[2*pol+1] ^ QUADRATURE_NEGATIVE;
      assign penalty = wrong_in_phase && wrong_quadrature ? both : wrong_in_phase ? distance_delayed[2*pol] : wrong_quadrature ? distance_delayed[2*pol+1] : 6'd0;

      always_ff @(posedge clk) begin
        branch[pol][q] <= ~penalty;
      end
    end
  end

  // amplitude llrs as losses behind the best quadrant, clamped at 16, which keeps every sat5 result exact
  if (AMPLITUDE) begin : g_amplitude_llr
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      logic [4:0] loss [2];
      logic [5:0] sum;
      logic [4:0] both;
      logic same_sign;
      logic signed [LLR_WIDTH-1:0] llr [4];
      logic signed [LLR_WIDTH-1:0] llr_delayed [4];

      for (genvar d = 0; d < 2; d++) begin : g_loss
        assign loss[d] = distance[2*pol+d] > 6'd16 ? 5'd16 : 5'(distance[2*pol+d]);
      end

      assign sum = 6'(loss[0]) + 6'(loss[1]);
      assign both = sum > 6'd16 ? 5'd16 : 5'(sum);
      assign same_sign = distance_negative[2*pol] == distance_negative[2*pol+1];

      // index 0, 1: L_u(0), L_u(1); 2, 3: L_v(0), L_v(1)
      for (genvar k = 0; k < 4; k++) begin : g_llr
        localparam int BIT = k % 2;
        localparam bit ON_V = k >= 2;

        // places [in-phase near, in-phase far, quadrature near, quadrature far] of the label's own dimension;
        // the quadrant holding the in-phase near place has its other place near when u (v) sits on in-phase positive (negative) with matching signs
        logic paired;
        logic [4:0] base [4];
        logic best_label;
        logic [4:0] candidate [4];
        logic [4:0] first;
        logic [4:0] second;
        logic [4:0] least;

        assign paired = ON_V ? !same_sign : same_sign;
        assign base[0] = paired ? 5'd0 : loss[1];
        assign base[1] = paired ? both : loss[0];
        assign base[2] = paired ? loss[0] : 5'd0;
        assign base[3] = paired ? loss[1] : both;

        // the best quadrant's own place is near and has no loss, so its label is the sign of the llr
        assign best_label = paired ? winner_label[8 * pol + BIT] : winner_label[8 * pol + 4 + BIT];

        for (genvar place = 0; place < 4; place++) begin : g_place
          localparam int DIM = 2 * pol + place / 2;
          localparam int SIDE = place % 2;

          logic [5:0] extended;

          assign extended = 6'(base[place]) + 6'(label_margin[4 * DIM + 2 * SIDE + BIT]);
          assign candidate[place] = winner_label[4 * DIM + 2 * SIDE + BIT] != best_label ? base[place] : extended > 6'd16 ? 5'd16 : 5'(extended);
        end

        assign first = candidate[0] < candidate[1] ? candidate[0] : candidate[1];
        assign second = candidate[2] < candidate[3] ? candidate[2] : candidate[3];
        assign least = first < second ? first : second;

        always_ff @(posedge clk) begin
          llr[k] <= best_label ? -5'(least) : least > 5'd15 ? 5'sd15 : 5'(least);
          llr_delayed[k] <= llr[k];
        end

        assign amplitude_llr[pol][k] = llr_delayed[k];
      end
    end
  end else begin : g_no_amplitude_llr
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      for (genvar k = 0; k < 4; k++) begin : g_llr
        assign amplitude_llr[pol][k] = '0;
      end
    end
  end

endmodule
