module fakeram7_128x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [6:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import sdm_fault_pkg::*;

  logic [63:0] memory [128];
  int index;

  initial begin
    index = memory_index($sformatf("%m"));
  end

  // a write replaces the word and leaves the read data unchanged
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= faulty_read(index, int'(addr_in), memory[addr_in]);
      end
    end
  end

endmodule
