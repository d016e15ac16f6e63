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

# scan chains are timed in every mode as in shift, from 30% in and by 60% out
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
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
