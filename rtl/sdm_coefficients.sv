module sdm_coefficients
  import sdm_pkg::*;
(
  input  logic clk,
  input  logic [15:0] noise_scale,
  input  logic [23:0] amp_prior,
  output logic signed [LEVEL_WIDTH-1:0] coefficient [2][4],
  output logic signed [THRESHOLD_WIDTH-1:0] threshold [2][6]
);

  // c(a) spans -15 to 63, -143 to 63, -398 to 63 and -780 to 63 for a = 1, 3, 5, 7
  localparam int COEFFICIENT_WIDTH [4] = '{7, 9, 10, 11};
  localparam int SQUARE [4] = '{1, 9, 25, 49};

  // level pairs (low, high) in threshold order, as indices of a = 1, 3, 5, 7
  localparam int LOW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int HIGH [6] = '{1, 2, 3, 2, 3, 3};

  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    logic [SCALE_WIDTH-1:0] scale;
    logic signed [11:0] level [4];

    assign scale = noise_scale[SCALE_WIDTH*pol +: SCALE_WIDTH];

    for (genvar i = 0; i < 4; i++) begin : g_level
      localparam int WIDTH = COEFFICIENT_WIDTH[i];

      logic [13:0] energy;
      logic [AMP_PRIOR_WIDTH-1:0] prior;
      logic signed [WIDTH-1:0] value;

      assign energy = scale * 14'(SQUARE[i]);
      assign prior = amp_prior[AMP_PRIOR_WIDTH*i +: AMP_PRIOR_WIDTH];
      assign level[i] = 12'(prior) - 12'(energy[13:4]);

      always_ff @(posedge clk) begin
        value <= WIDTH'(level[i]);
      end

      assign coefficient[pol][i] = LEVEL_WIDTH'(value);
    end

    // threshold ceil((c(low) - c(high)) / (high - low)), which spans -31 to 223
    for (genvar j = 0; j < 6; j++) begin : g_pair
      localparam int STEP = 2 * (HIGH[j] - LOW[j]);

      logic signed [11:0] excess;
      logic signed [THRESHOLD_WIDTH-1:0] quotient;

      assign excess = level[LOW[j]] - level[HIGH[j]];

      if (STEP == 2) begin : g_half
        logic signed [11:0] rounded;

        assign rounded = excess + 12'sd1;
        assign quotient = THRESHOLD_WIDTH'(rounded >>> 1);
      end else if (STEP == 4) begin : g_quarter
        logic signed [11:0] rounded;

        assign rounded = excess + 12'sd3;
        assign quotient = THRESHOLD_WIDTH'(rounded >>> 2);
      end else begin : g_sixth
        // the excess spans -63 to 828, so the offset makes the dividend positive
        // and floor(m / 3) = (m * 171) >> 9 holds for m below 512
        logic [9:0] offset;
        logic [8:0] half;
        logic [17:0] product;

        assign offset = 10'(excess + 12'sd71);
        assign half = offset[9:1];
        assign product = half * 18'd171;
        assign quotient = THRESHOLD_WIDTH'(product[17:9]) - THRESHOLD_WIDTH'(11);
      end

      always_ff @(posedge clk) begin
        threshold[pol][j] <= quotient;
      end
    end
  end

endmodule
