# power alone at another corner than the locked one: the level's own configuration includes the
# specification's limits, whose [power] corner is SS and can't be overridden there
kind = "block"
kit = "asap7"
name = "${partition}_power_$corner"
design = "designs/$partition.json"

[vars]
partition = "sdm_partition"
corner = "TT"

[files]
synth = "build/$partition/synth.v"
odb = "build/$partition/final.odb"
gds = "build/$partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdm_partition.sdc", "constraints/sdm_partition_scan.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/sdm_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/sdm_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[power]
corner = "$corner"
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_128x64 = 5.0
