include = "signoff/frombork_sdm.limits.toml"
design = "designs/frombork_sdm.json"

[files]
synth = "build/frombork_sdm/synth.v"
odb = "build/frombork_sdm/final.odb"
gds = "build/frombork_sdm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frombork_sdm.sdc", "constraints/frombork_sdm_scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/frombork_sdm.sdc", "constraints/frombork_sdm_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frombork_sdm.sdc", "constraints/frombork_sdm_scan.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/sdm_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/sdm_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "sdm_partition"
lef = "build/sdm_partition/sdm_partition.lef"
gds = "build/sdm_partition/final.gds"
lib = { slow = "build/sdm_partition/sdm_partition_SS.lib", fast = "build/sdm_partition/sdm_partition_FF.lib", typical = "build/sdm_partition/sdm_partition_TT.lib" }

# every port is driven by a BUFx4 and loads 4 fF; the budgets of sym_, llr_ and ahb_ are the specification's
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan inputs arrive by 30% of the period in every mode; scan outputs are sampled only in shift, by
# 60%, and in func and mbist, where nothing samples them, their setup is false and only their hold
# is timed, as the interface description says ('Scan ports')
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0, 40]

# in shift the functional ports keep the budgets that they have at speed
[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after synthesis and stitched after placement; scan_en is 0 in functional use"

# clock-domain crossings, as the specification's section 'Clock domains and resets' describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_status.start_toggle", "u_config_sync.ack_toggle", "u_config_sync.commit_toggle", "u_mbist_ctrl.status_toggle"]
reason = "each handshake between hclk and core_clk is one toggle bit into a two-flop synchroniser"

# synthesis merges the reset synchroniser's first stage with the register file's early sample, since both sample
# hresetn on hclk, so one flop takes hresetn and feeds both the second stage and the early reset; the reset scheme
# wants a first stage that feeds the next stage alone, so the crossing is listed on its reason, and the bench's AHB
# reset cases test its timing
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_hreset_sync.g_early.assert_stage"]
reason = "hresetn is asserted asynchronously and sampled by one hclk flop, which is both the first stage of the reset synchroniser and the register file's early sample; the register file enters reset one edge after it, as the interface description says, and the rest of the hclk domain after the second stage; the sample has the rest of the 2.5 ns hclk cycle to settle before any register reads it, and on release the second stage masks it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.first_stage"]
reason = "core_rst_n is asserted asynchronously and enters the core_clk domain through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.second_stage", "u_hreset_sync.u_sync.second_stage"]
reason = "each domain's synchronised reset tells the other domain that it is ready, through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.shadow_noise_scale", "u_config_sync.shadow_amp_prior", "u_config_sync.shadow_trans_prior", "u_config_sync.shadow_warmup", "u_config_sync.shadow_lane_enable", "u_config_sync.shadow_hold"]
reason = "the shadow configuration is held from the commit toggle until its acknowledge returns, and the core loads it on the synchronised commit toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.status_fail", "u_mbist_ctrl.status_start"]
reason = "the bist result is held from the status toggle until the next run, and the hclk side loads it on the synchronised status toggle"

# ahb-lite inputs that the register file reads nowhere, as the interface description says
[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_burst", "ahb_prot", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "registers are word-aligned words, HTRANS needs only its high bit to tell a transfer, every beat is a single transfer, HPROT is not used, and no register holds data bits 23, 22, 31 or 30"

# own checks of the assembled subsystem, each planted with a fault in the copy's routed partition
[[fault]]
name = "scan_chain_cut"
build = "openroad -no_init -exit -threads 1 tests/faults/cut_scan_chain.tcl"
command = "openroad -no_init -exit -threads 1 flow/check_scan_chains.tcl"
says = "which is broken"
needs = ["build/sdm_partition/final.odb", "build/frombork_sdm/final.odb"]

[[fault]]
name = "slvt_swapped"
build = "openroad -no_init -exit -threads 1 tests/faults/swap_to_slvt.tcl"
command = "openroad -no_init -exit -threads 1 flow/check_slvt.tcl"
says = "of the cells are slvt, over 35%"
needs = ["build/sdm_partition/final.odb", "build/frombork_sdm/final.odb"]

# one session, func at the typical corner, where the clean build has setup and hold margin
[[fault]]
name = "heavy_partition_wires"
build = "tests/faults/heavy_wires.sh"
command = "FLAT_TIMING_MODES=func FLAT_TIMING_CORNERS=TT FLAT_TIMING_JOBS=1 FLAT_TIMING_STRICT=1 flow/flat_timing.sh"
says = "endpoints miss"
needs = ["build/sdm_partition/final.v", "build/sdm_partition/final.spef", "build/frombork_sdm/final.v", "build/frombork_sdm/final.spef", "build/lib/*_TT_*"]

# the scan bench alone, which reaches every chain
[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/tie_scan_input.py"
command = "FLAT_BENCHES=scan FLAT_THREADS=1 tests/flat/run.sh"
says = "SCAN FAIL"
needs = ["build/sdm_partition/final.v", "build/frombork_sdm/final.v"]
