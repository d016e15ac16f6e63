# power alone at another corner than the locked one
# the partitions count with nothing here: a hardened block's power is taken only from a passing
# run of its own, and partition.toml's run judges power alone, so the total adds eight times the
# partition's figure to this one
kind = "block"
kit = "asap7"
name = "${top}_power_$corner"
design = "designs/$top.json"

[vars]
top = "frombork_sdm"
partition = "sdm_partition"
corner = "TT"

[files]
synth = "build/$top/synth.v"
odb = "build/$top/final.odb"
gds = "build/$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frombork_sdm.sdc", "constraints/frombork_sdm_scan.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/sdm_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/sdm_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "$partition"
lef = "build/$partition/$partition.lef"
gds = "build/$partition/final.gds"
lib = { slow = "build/$partition/${partition}_SS.lib", fast = "build/$partition/${partition}_FF.lib", typical = "build/$partition/${partition}_TT.lib" }

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[power]
corner = "$corner"
