import os
import pathlib
import re
import sys

# deliberate test fault: the routed partition netlist with the scan input of one flop tied low, which cuts its chain
# it writes over build/PARTITION/final.v (sdm_partition when unset), so it runs only in a throw-away copy
# whose build is no link
if pathlib.Path("build").is_symlink():
    sys.exit("build is a link to the real build; run this only in a copy")
partition = os.environ.get("PARTITION") or "sdm_partition"
netlist = pathlib.Path(f"build/{partition}/final.v")
lines = netlist.read_text().split("\n")

flops = [number for number, line in enumerate(lines) if re.match(r"\s*SDFH\w+ ", line)]
start = flops[1000]
for number in range(start, start + 10):
    if match := re.match(r"(\s*\.SI\()([^)]+)(\).*)", lines[number]):
        lines[number] = f"{match[1]}1'b0{match[3]}"
        print(f"scan input of {lines[start].split()[1]} tied low, was {match[2]}")
        break
else:
    sys.exit(f"no scan input found after line {start + 1}")
netlist.write_text("\n".join(lines))
