module sdm_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // the raw reset is sampled like data, so assertion also takes two edges
  sdm_sync u_sync (
    .clk(clk),
    .data_in(reset_in_n),
    .data_out(reset_out_n)
  );

endmodule
