module sdm_reset_sync #(
  // 1: reset_early_n also falls one edge after the raw reset is first sampled low
  parameter bit EARLY_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic reset_early_n
);

  // the raw reset is sampled like data, so assertion also takes two edges
  sdm_sync u_sync (
    .clk(clk),
    .data_in(reset_in_n),
    .data_out(reset_out_n)
  );

  // the early reset falls after a single sample of the raw reset and rises with the synchronized one; a
  // late or unresolved sample on release is masked by the synchronized reset, and on assertion the sample
  // has the rest of the cycle to settle before any register reads it
  if (EARLY_ASSERT) begin : g_early
    logic assert_stage;

    always_ff @(posedge clk) begin
      assert_stage <= reset_in_n;
    end

    assign reset_early_n = reset_out_n && assert_stage;
  end else begin : g_plain
    assign reset_early_n = reset_out_n;
  end

endmodule
