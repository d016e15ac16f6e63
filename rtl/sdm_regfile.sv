module sdm_regfile
  import sdm_pkg::*;
(
  input  logic hclk,
  input  logic hreset_n,

  // ahb-lite
  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic ahb_resp,
  output logic [31:0] ahb_rdata,

  // configuration
  output logic [2*SCALE_WIDTH-1:0] noise_scale,
  output logic [4*AMP_PRIOR_WIDTH-1:0] amp_prior,
  output logic [4*TRANS_PRIOR_WIDTH-1:0] trans_prior,
  output logic [WARMUP_WIDTH-1:0] warmup,
  output logic [TOTAL_LANES-1:0] lane_enable,
  output logic commit,
  input  logic commit_busy,

  // memory bist
  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_aborted,
  input  logic [MEMORIES-1:0] bist_fail,
  input  logic core_in_reset
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] NOISE_SCALE = 10'h004;
  localparam logic [9:0] AMP_PRIOR = 10'h005;
  localparam logic [9:0] TRANS_PRIOR = 10'h006;
  localparam logic [9:0] WARMUP = 10'h007;
  localparam logic [9:0] LANE_ENABLE = 10'h008;
  localparam logic [9:0] BIST_FAIL0 = 10'h00C;
  localparam logic [9:0] BIST_FAIL1 = 10'h00D;
  localparam logic [31:0] ID_VALUE = {16'h5344, 8'(PARTITIONS), 8'(LANES)};
  localparam logic [WARMUP_WIDTH-1:0] WARMUP_MIN = WARMUP_WIDTH'(MIN_WARMUP);
  localparam logic [WARMUP_WIDTH-1:0] WARMUP_MAX = WARMUP_WIDTH'(WINDOW);

  logic transfer;
  logic write_phase;
  logic read_phase;
  logic error_first;
  logic error_second;
  logic [9:0] word;
  logic [WARMUP_WIDTH-1:0] warmup_written;

  // address phase
  assign transfer = ahb_sel && ahb_ready && ahb_trans[1];

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
      word <= '0;
    end else begin
      write_phase <= transfer && ahb_size == 3'd2 && ahb_write;
      read_phase <= transfer && ahb_size == 3'd2 && !ahb_write;
      error_first <= transfer && ahb_size != 3'd2;
      error_second <= error_first;
      if (transfer) begin
        word <= ahb_addr[11:2];
      end
    end
  end

  // an unsupported size takes the two-cycle error response
  // the register file enters reset at the second hclk edge at which hresetn is low, so the data phase of an
  // address phase taken at the first such edge is cut here: it completes as OKAY with no effect and reads 0,
  // while a transfer taken before hresetn fell completes, an error response included
  assign ahb_readyout = !(error_first && hreset_n);
  assign ahb_resp = (error_first && hreset_n) || error_second;

  // write data phase
  always_comb begin
    warmup_written = ahb_wdata[WARMUP_WIDTH-1:0];
    if (warmup_written < WARMUP_MIN) begin
      warmup_written = WARMUP_MIN;
    end else if (warmup_written > WARMUP_MAX) begin
      warmup_written = WARMUP_MAX;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      noise_scale <= DEFAULT_NOISE_SCALE;
      amp_prior <= DEFAULT_AMP_PRIOR;
      trans_prior <= DEFAULT_TRANS_PRIOR;
      warmup <= DEFAULT_WARMUP;
      lane_enable <= DEFAULT_LANE_ENABLE;
    end else if (write_phase) begin
      case (word)
        NOISE_SCALE: begin
          noise_scale <= ahb_wdata[2*SCALE_WIDTH-1:0];
        end
        AMP_PRIOR: begin
          for (int index = 0; index < 4; index++) begin
            amp_prior[index*AMP_PRIOR_WIDTH +: AMP_PRIOR_WIDTH] <= ahb_wdata[index*8 +: AMP_PRIOR_WIDTH];
          end
        end
        TRANS_PRIOR: begin
          for (int index = 0; index < 4; index++) begin
            trans_prior[index*TRANS_PRIOR_WIDTH +: TRANS_PRIOR_WIDTH] <= ahb_wdata[index*8 +: TRANS_PRIOR_WIDTH];
          end
        end
        WARMUP: begin
          warmup <= warmup_written;
        end
        LANE_ENABLE: begin
          lane_enable <= ahb_wdata[TOTAL_LANES-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign commit = write_phase && hreset_n && word == CTRL && ahb_wdata[0];
  assign bist_start = write_phase && hreset_n && word == CTRL && ahb_wdata[1];

  // read data phase
  always_comb begin
    ahb_rdata = '0;
    if (read_phase && hreset_n) begin
      case (word)
        ID: begin
          ahb_rdata = ID_VALUE;
        end
        STATUS: begin
          ahb_rdata[0] = commit_busy;
          ahb_rdata[4] = bist_busy;
          ahb_rdata[5] = bist_done;
          ahb_rdata[6] = bist_aborted;
          ahb_rdata[8] = core_in_reset;
        end
        NOISE_SCALE: begin
          ahb_rdata[2*SCALE_WIDTH-1:0] = noise_scale;
        end
        AMP_PRIOR: begin
          for (int index = 0; index < 4; index++) begin
            ahb_rdata[index*8 +: AMP_PRIOR_WIDTH] = amp_prior[index*AMP_PRIOR_WIDTH +: AMP_PRIOR_WIDTH];
          end
        end
        TRANS_PRIOR: begin
          for (int index = 0; index < 4; index++) begin
            ahb_rdata[index*8 +: TRANS_PRIOR_WIDTH] = trans_prior[index*TRANS_PRIOR_WIDTH +: TRANS_PRIOR_WIDTH];
          end
        end
        WARMUP: begin
          ahb_rdata[WARMUP_WIDTH-1:0] = warmup;
        end
        LANE_ENABLE: begin
          ahb_rdata[TOTAL_LANES-1:0] = lane_enable;
        end
        BIST_FAIL0: begin
          ahb_rdata = bist_fail[31:0];
        end
        BIST_FAIL1: begin
          ahb_rdata[MEMORIES-33:0] = bist_fail[MEMORIES-1:32];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
