module sdm_config_sync
  import sdm_pkg::*;
(
  input  logic hclk,
  input  logic hreset_n,
  input  logic core_ready,
  input  logic commit,
  input  logic [2*SCALE_WIDTH-1:0] noise_scale,
  input  logic [4*AMP_PRIOR_WIDTH-1:0] amp_prior,
  input  logic [4*TRANS_PRIOR_WIDTH-1:0] trans_prior,
  input  logic [WARMUP_WIDTH-1:0] warmup,
  input  logic [TOTAL_LANES-1:0] lane_enable,
  output logic commit_busy,

  input  logic core_clk,
  input  logic core_reset_n,
  input  logic host_ready,
  output logic [2*SCALE_WIDTH-1:0] core_noise_scale,
  output logic [4*AMP_PRIOR_WIDTH-1:0] core_amp_prior,
  output logic [4*TRANS_PRIOR_WIDTH-1:0] core_trans_prior,
  output logic [WARMUP_WIDTH-1:0] core_warmup,
  output logic [TOTAL_LANES-1:0] core_lane_enable
);

  localparam int HOLD_WIDTH = $clog2(COMMIT_HOLD_CYCLES);
  localparam int SHADOW_RESET_DELAY = 2;

  logic [2*SCALE_WIDTH-1:0] shadow_noise_scale;
  logic [4*AMP_PRIOR_WIDTH-1:0] shadow_amp_prior;
  logic [4*TRANS_PRIOR_WIDTH-1:0] shadow_trans_prior;
  logic [WARMUP_WIDTH-1:0] shadow_warmup;
  logic [TOTAL_LANES-1:0] shadow_lane_enable;
  logic shadow_hold;
  logic commit_toggle;
  logic [SHADOW_RESET_DELAY-1:0] reset_delay;
  logic shadow_reset_n;
  logic in_flight;
  logic commit_held;
  logic commit_sent;
  logic core_was_ready;
  logic ack_sync;
  logic ack_seen;
  logic ack_event;
  logic core_release;
  logic requested;
  logic load_direct;
  logic load_held;
  logic load_shadow;
  logic send;

  logic commit_sync;
  logic commit_seen;
  logic load;
  logic load_hold;
  logic holding;
  logic [HOLD_WIDTH-1:0] hold_count;
  logic ack_toggle;

  // hclk side
  sdm_sync u_ack_sync (
    .clk(hclk),
    .data_in(ack_toggle),
    .data_out(ack_sync)
  );

  assign ack_event = core_ready && ack_sync != ack_seen;
  assign core_release = core_ready && !core_was_ready;
  assign requested = commit || commit_held;
  assign load_direct = requested && (!in_flight || !core_ready);
  assign load_held = requested && in_flight && ack_event;
  assign load_shadow = load_direct || load_held;
  assign send = (load_shadow && core_ready) || core_release;
  assign commit_busy = commit_held || commit_sent;

  // The shadow and the commit toggle enter reset two cycles after the rest and hold until then. By that time the
  // core has seen hresetn and loads nothing, so a commit sent just before the reset is loaded whole or not at all.
  always_ff @(posedge hclk) begin
    reset_delay <= {reset_delay[SHADOW_RESET_DELAY-2:0], hreset_n};
  end

  assign shadow_reset_n = hreset_n || reset_delay[SHADOW_RESET_DELAY-1];

  always_ff @(posedge hclk) begin
    if (!shadow_reset_n) begin
      shadow_noise_scale <= DEFAULT_NOISE_SCALE;
      shadow_amp_prior <= DEFAULT_AMP_PRIOR;
      shadow_trans_prior <= DEFAULT_TRANS_PRIOR;
      shadow_warmup <= DEFAULT_WARMUP;
      shadow_lane_enable <= DEFAULT_LANE_ENABLE;
      shadow_hold <= 1'b0;
      commit_toggle <= 1'b0;
    end else if (hreset_n) begin
      if (load_shadow) begin
        shadow_noise_scale <= noise_scale;
        shadow_amp_prior <= amp_prior;
        shadow_trans_prior <= trans_prior;
        shadow_warmup <= warmup;
        shadow_lane_enable <= lane_enable;
      end
      // a transfer that carries a commit, sent now or loaded while the core was in reset, is held for the
      // count before its acknowledge; the reload on a core's release that carries none is acknowledged once
      // the core has loaded it, so that a commit just after the release waits only for that load
      if (send) begin
        shadow_hold <= load_shadow || commit_sent;
        commit_toggle <= !commit_toggle;
      end
    end
  end

  // a commit waits while a transfer is in flight, because the core may still be sampling the shadow; while the
  // core is in reset the shadow is loaded at once and sent when it leaves reset
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      in_flight <= 1'b0;
      commit_held <= 1'b0;
      commit_sent <= 1'b0;
    end else begin
      if (send) begin
        in_flight <= 1'b1;
      end else if (ack_event) begin
        in_flight <= 1'b0;
      end
      commit_held <= requested && !load_shadow;
      if (load_shadow) begin
        commit_sent <= 1'b1;
      end else if (ack_event) begin
        commit_sent <= 1'b0;
      end
    end
    core_was_ready <= core_ready;
    ack_seen <= ack_sync;
  end

  // core side
  sdm_sync u_commit_sync (
    .clk(core_clk),
    .data_in(commit_toggle),
    .data_out(commit_sync)
  );

  assign load = host_ready && commit_sync != commit_seen;
  assign load_hold = load && shadow_hold;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_noise_scale <= DEFAULT_NOISE_SCALE;
      core_amp_prior <= DEFAULT_AMP_PRIOR;
      core_trans_prior <= DEFAULT_TRANS_PRIOR;
      core_warmup <= DEFAULT_WARMUP;
      core_lane_enable <= DEFAULT_LANE_ENABLE;
      holding <= 1'b0;
      hold_count <= '0;
      ack_toggle <= 1'b0;
    end else begin
      if (load) begin
        core_noise_scale <= shadow_noise_scale;
        core_amp_prior <= shadow_amp_prior;
        core_trans_prior <= shadow_trans_prior;
        core_warmup <= shadow_warmup;
        core_lane_enable <= shadow_lane_enable;
      end

      // hold count
      if (load_hold) begin
        holding <= 1'b1;
        hold_count <= '0;
      end else if (load) begin
        holding <= 1'b0;
        ack_toggle <= !ack_toggle;
      end else if (!host_ready) begin
        holding <= 1'b0;
      end else if (holding) begin
        hold_count <= hold_count + 1'b1;
        if (hold_count == HOLD_WIDTH'(COMMIT_HOLD_CYCLES - 1)) begin
          holding <= 1'b0;
          ack_toggle <= !ack_toggle;
        end
      end
    end
    commit_seen <= commit_sync;
  end

endmodule
