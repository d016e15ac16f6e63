module sdm_bank_ram
  import sdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // functional port
  input  logic write,
  input  logic [POSITION_WIDTH-1:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // bist
  input  logic bist_mode,
  input  logic bist_write,
  input  logic [POSITION_WIDTH-1:0] bist_address,
  input  logic bist_background,
  input  logic bist_compare,
  input  logic bist_expected,
  input  logic bist_clear,
  output logic bist_fail
);

  logic macro_write;
  logic [POSITION_WIDTH-1:0] macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic mismatch;

  // collar multiplexer
  assign macro_write = bist_mode ? bist_write : write;
  assign macro_address = bist_mode ? bist_address : address;
  assign macro_write_data = bist_mode ? {64{bist_background}} : write_data;

  fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(macro_write),
    .addr_in(macro_address),
    .wd_in(macro_write_data),
    .rd_out(macro_read_data)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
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
