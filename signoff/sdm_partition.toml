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
