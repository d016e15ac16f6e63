include = "signoff/sdm_partition_2lane.limits.toml"
design = "designs/sdm_partition_2lane.json"

[files]
synth = "build/sdm_partition_2lane/synth.v"
odb = "build/sdm_partition_2lane/final.odb"
gds = "build/sdm_partition_2lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdm_partition.sdc", "constraints/sdm_partition_scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sdm_partition.sdc", "constraints/sdm_partition_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_partition.sdc", "constraints/sdm_partition_scan.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/sdm_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/sdm_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# the spine's row-stage flops launch every input by 30% of the period and capture every output
# that arrives by 60%, as the specification derives ('Partition port budgets')
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["sym_*", "cfg_*", "bist_mode", "bist_write", "bist_addr*", "bist_background", "bist_compare", "bist_clear", "test_mode", "scan_en", "core_rst_n"]
input_pct = [0, 30]

[[timing.port]]
name = ["llr_*", "bist_fail*"]
output_pct = [0, 40]

# scan inputs arrive by 30% of the period in every mode; scan outputs are sampled only in shift, by
# 60%, and in func and mbist, where nothing samples them, their setup is false and only their hold
# is timed, as the interface description says ('Scan ports')
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after synthesis and stitched after placement; scan_en is 0 in functional use"

[[retimed]]
registers = ["g_lane[1].u_lane.u_forward.g_pol[1].metric"]
reason = "flat synthesis (the Yosys memory pass, opt_mem_widen) imports this array of four 8-bit state metrics of the forward recursion as a memory and widens it to two 16-bit words before mapping it to flops, so its 32 flops carry the names of other words; only this instance of the 2-lane partition is widened, and what these registers feed is compared over the check's random cycles"

# own checks, each planted with a fault in the copy's routed partition
[[fault]]
name = "bank_turned"
build = "PARTITION=sdm_partition_2lane openroad -no_init -exit -threads 1 tests/faults/turn_bank.tcl"
command = "PARTITION=sdm_partition_2lane TOP=frombork_sdm_16lane DESIGN=sdm_partition_2lane OUT_DIR=build/sdm_partition_2lane CHECK_STAGE=final openroad -no_init -exit -threads 1 flow/check_targets.tcl"
says = "is R0, not MY"
needs = ["build/sdm_partition_2lane/final.odb", "build/lib/*_SS_*"]

[[fault]]
name = "sram_address_delayed"
build = "PARTITION=sdm_partition_2lane openroad -no_init -exit -threads 1 tests/faults/sram_delay_chain.tcl"
command = "PARTITION=sdm_partition_2lane TOP=frombork_sdm_16lane DESIGN=sdm_partition_2lane OUT_DIR=build/sdm_partition_2lane DATABASE=build/sdm_partition_2lane/final.odb SPEF=build/sdm_partition_2lane/final.spef openroad -no_init -exit -threads 1 flow/check_sram_slack.tcl"
says = "misses 63 ps"
needs = ["build/sdm_partition_2lane/final.odb", "build/sdm_partition_2lane/final.spef", "build/lib/*_SS_*"]

[[fault]]
name = "strap_in_band"
build = "PARTITION=sdm_partition_2lane ${PYTHON_EXE:-python3} tests/faults/strap_into_band.py"
command = "${PYTHON_EXE:-python3} flow/check_bands.py build/sdm_partition_2lane/final.def build/sdm_partition_2lane/final.gds"
says = "blocked"
needs = ["build/sdm_partition_2lane/final.def", "build/sdm_partition_2lane/final.gds"]

# the fast view against the partition, at the corner that the faults change
[[fault]]
name = "view_output_arc_late"
build = "PARTITION=sdm_partition_2lane ${PYTHON_EXE:-python3} tests/faults/shift_view_arc.py output"
command = "PARTITION=sdm_partition_2lane CORNER=FF sta -no_init -no_splash -exit flow/probe_views.tcl"
says = "below the top's derate"
needs = ["build/sdm_partition_2lane/final.v", "build/sdm_partition_2lane/final.spef", "build/sdm_partition_2lane/sdm_partition_2lane_FF.lib", "build/lib/*_FF_*"]

[[fault]]
name = "view_hold_arc_short"
build = "PARTITION=sdm_partition_2lane ${PYTHON_EXE:-python3} tests/faults/shift_view_arc.py hold"
command = "PARTITION=sdm_partition_2lane CORNER=FF sta -no_init -no_splash -exit flow/probe_views.tcl"
says = "hold arc of"
needs = ["build/sdm_partition_2lane/final.v", "build/sdm_partition_2lane/final.spef", "build/sdm_partition_2lane/sdm_partition_2lane_FF.lib", "build/lib/*_FF_*"]
