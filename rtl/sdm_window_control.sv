module sdm_window_control
  import sdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_mode,
  input  logic [WARMUP_WIDTH-1:0] warmup_length,

  // slot timing
  output logic [15:0] boundary,
  output logic [WINDOW_INDEX_WIDTH-1:0] window,

  // bank jobs
  output logic [BANKS-1:0] bank_write,
  output logic [POSITION_WIDTH-1:0] bank_address [BANKS],

  // reads, [0] warm-up, [1] forward, [2] backward
  output logic [1:0] role_bank [3],
  output logic [2:0] role_filled,
  output logic warmup_skip,
  output logic warmup_top,
  output logic warmup_parity,

  // forward-metric memories
  output logic metric_write,
  output logic [POSITION_WIDTH-1:0] metric_write_address,
  output logic metric_read,
  output logic [POSITION_WIDTH-1:0] metric_read_address,
  output logic boundary_swap,

  // llrs
  output logic [WINDOW_INDEX_WIDTH-1:0] output_window
);

  logic [POSITION_WIDTH-1:0] position;
  logic [1:0] fill;
  logic [1:0] fill_next;
  logic clean;
  logic [POSITION_WIDTH-1:0] warmup_position;
  logic [POSITION_WIDTH-1:0] backward_step;
  logic [POSITION_WIDTH-1:0] forward_step;
  logic backward_odd;
  logic forward_odd;

  // position and window of the symbol sampled at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      window <= '0;
    end else begin
      position <= position + 1'b1;
      if (position == '1) begin
        window <= window + 1'b1;
      end
    end
  end

  // boundary[t] is high in the cycle before the edge t cycles after the slot boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary <= '0;
    end else begin
      boundary <= {boundary[14:0], position == '0};
    end
  end

  // bank jobs: 0 write, 1 warm-up, 2 forward, 3 backward; odd jobs descend
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [1:0] job;

    assign job = window[1:0] - 2'(k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_write[k] <= 1'b0;
      end else begin
        bank_write[k] <= job == 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      bank_address[k] <= job[0] ? ~position : position;
    end
  end

  // fill count of completed slots written outside a bist run
  assign fill_next = !clean ? 2'd0 : fill == 2'd3 ? 2'd3 : fill + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_mode) begin
      fill <= '0;
      clean <= 1'b0;
    end else if (boundary[0]) begin
      fill <= fill_next;
      clean <= 1'b1;
    end
  end

  // banks and fill of each read job, for the role registers
  always_ff @(posedge clk) begin
    if (!rst_n || bist_mode) begin
      role_filled <= '0;
    end else if (boundary[1]) begin
      role_filled[0] <= fill >= 2'd1;
      role_filled[1] <= fill >= 2'd2;
      role_filled[2] <= fill >= 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary[1]) begin
      role_bank[0] <= window[1:0] - 2'd1;
      role_bank[1] <= window[1:0] - 2'd2;
      role_bank[2] <= window[1:0] - 2'd3;
    end
  end

  // warm-up positions at and above the warm-up length do not enter
  assign warmup_position = ~(position - 7'd2);

  always_ff @(posedge clk) begin
    warmup_skip <= {1'b0, warmup_position} >= warmup_length;
  end

  assign warmup_top = boundary[8];

  // the recursion whose index equals the slot parity warms up, the other runs backward
  always_ff @(posedge clk) begin
    if (boundary[7]) begin
      warmup_parity <= window[0];
    end
  end

  // metric word p holds a(p) of an even window and a(127 - p) of an odd one
  always_ff @(posedge clk) begin
    if (boundary[6]) begin
      backward_odd <= ~window[0];
    end
  end

  always_ff @(posedge clk) begin
    if (boundary[7]) begin
      forward_odd <= window[0];
    end
  end

  assign backward_step = position - 7'd8;
  assign forward_step = position - 7'd9;

  always_ff @(posedge clk) begin
    metric_read_address <= backward_odd ? backward_step + 7'd1 : 7'd126 - backward_step;
    metric_write_address <= forward_odd ? ~forward_step : forward_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_read <= 1'b0;
      metric_write <= 1'b0;
    end else begin
      metric_read <= backward_step != '1;
      metric_write <= 1'b1;
    end
  end

  // a(127) of a window is written and a(127) of the window before it enters the combiner on this edge
  assign boundary_swap = boundary[8];

  always_ff @(posedge clk) begin
    if (boundary[13]) begin
      output_window <= window - 8'd3;
    end
  end

endmodule
