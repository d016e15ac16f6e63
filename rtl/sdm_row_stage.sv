module sdm_row_stage #(
  parameter int COMMON_WIDTH = 1,
  parameter int DISTRIBUTION_WIDTH = 1,
  parameter int COLLECTION_WIDTH = 1
) (
  input  logic core_clk,
  input  logic [COMMON_WIDTH-1:0] common_in,
  output logic [COMMON_WIDTH-1:0] common_out,
  input  logic [DISTRIBUTION_WIDTH-1:0] distribution_in,
  output logic [DISTRIBUTION_WIDTH-1:0] distribution_out,
  input  logic [COLLECTION_WIDTH-1:0] collection_in,
  output logic [COLLECTION_WIDTH-1:0] collection_out
);

  always_ff @(posedge core_clk) begin
    common_out <= common_in;
    distribution_out <= distribution_in;
    collection_out <= collection_in;
  end

endmodule
