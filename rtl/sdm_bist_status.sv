module sdm_bist_status
  import sdm_pkg::*;
(
  input  logic hclk,
  input  logic hreset_n,
  input  logic core_ready,
  input  logic bist_start,
  output logic start_toggle,
  input  logic status_toggle,
  input  logic status_start,
  input  logic [MEMORIES-1:0] status_fail,
  output logic busy,
  output logic done,
  output logic aborted,
  output logic [MEMORIES-1:0] fail
);

  logic status_sync;
  logic status_seen;
  logic status_event;
  logic start_accepted;
  logic finished;

  sdm_sync u_status_sync (
    .clk(hclk),
    .data_in(status_toggle),
    .data_out(status_sync)
  );

  assign status_event = core_ready && status_sync != status_seen;
  assign start_accepted = bist_start && !busy && core_ready;
  assign finished = status_event && busy && status_start == start_toggle;

  // a status from a core in reset is tracked but not taken
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      start_toggle <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      fail <= '0;
    end else begin
      if (start_accepted) begin
        start_toggle <= !start_toggle;
        busy <= 1'b1;
        done <= 1'b0;
        aborted <= 1'b0;
      end else if (bist_start && !busy) begin
        done <= 1'b0;
        aborted <= 1'b1;
      end else if (busy && !core_ready) begin
        busy <= 1'b0;
        aborted <= 1'b1;
      end else if (finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (finished || (status_event && !busy)) begin
        fail <= status_fail;
      end
    end
    status_seen <= status_sync;
  end

endmodule
