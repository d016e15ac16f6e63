include = "signoff/sdm_partition.limits.toml"
design = "designs/sdm_partition.json"

[files]
synth = "build/sdm_partition/synth.v"
odb = "build/sdm_partition/final.odb"
gds = "build/sdm_partition/final.gds"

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

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after synthesis and stitched after placement; scan_en is 0 in functional use"
