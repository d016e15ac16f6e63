module sdm_metric_ram
  import sdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // functional ports
  input  logic write,
  input  logic [POSITION_WIDTH-1:0] write_address,
  input  logic [63:0] write_data,
  input  logic read,
  input  logic [POSITION_WIDTH-1:0] read_address,
  input  logic read_bypass,
  input  logic [63:0] bypass_data,
  output logic [63:0] read_data,

  // bist
  input  logic bist_mode,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [POSITION_WIDTH-1:0] bist_address,
  input  logic bist_background,
  input  logic bist_compare,
  input  logic bist_expected,
  input  logic bist_clear,
  output logic bist_fail
);

  logic macro_write;
  logic [POSITION_WIDTH-1:0] macro_write_address;
  logic [63:0] macro_write_data;
  logic macro_read;
  logic [POSITION_WIDTH-1:0] macro_read_address;
  logic [63:0] macro_read_data;
  logic bypass;
  logic mismatch;

  // collar multiplexer
  assign macro_write = bist_mode ? bist_write : write;
  assign macro_write_address = bist_mode ? bist_address : write_address;
  assign macro_write_data = bist_mode ? {64{bist_background}} : write_data;
  assign macro_read = bist_mode ? bist_read : read;
  assign macro_read_address = bist_mode ? bist_address : read_address;

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .wen_in(macro_write),
    .waddr_in(macro_write_address),
    .wdata_in(macro_write_data),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .ren_in(macro_read),
    .raddr_in(macro_read_address),
    .rdata_out(macro_read_data)
  );

  // the boundary metric enters here, so that it reaches the combiner with the memory word it replaces
  assign bypass = read_bypass && !bist_mode;

  always_ff @(posedge clk) begin
    read_data <= bypass ? bypass_data : macro_read_data;
  end

  // compare with the background, one cycle after the read register
  assign mismatch = read_data != {64{bist_expected}};

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
