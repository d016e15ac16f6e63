import os
import pathlib
import re
import sys

# deliberate test fault: the partition's fast timing view made optimistic at one pin, either the
# clock-to-output arc of the first output 8% late (output) or the hold arc of the first input with
# one 5 ps short (hold)
# it writes over build/PARTITION/PARTITION_FF.lib (sdm_partition when unset), so it runs only in a
# throw-away copy whose build is no link
if pathlib.Path("build").is_symlink():
    sys.exit("build is a link to the real build; run this only in a copy")
if len(sys.argv) != 2 or sys.argv[1] not in ("output", "hold"):
    sys.exit("usage: shift_view_arc.py output|hold")
kind = sys.argv[1]
partition = os.environ.get("PARTITION") or "sdm_partition"
view = pathlib.Path(f"build/{partition}/{partition}_FF.lib")
lines = view.read_text().split("\n")


def scaled(line, change):
    match = re.match(r'(\s*values\(")([^"]+)("\);.*)', line)
    values = ",".join(f"{change(float(value)):.5f}" for value in match[2].split(","))
    return f"{match[1]}{values}{match[3]}"


pin = None
direction = None
timing_type = None
table = None
changed = None
for number, line in enumerate(lines):
    if match := re.match(r'\s*pin\("([^"]+)"\)', line):
        if changed:
            break
        pin = match[1]
    elif match := re.match(r"\s*direction : (\w+);", line):
        direction = match[1]
    elif match := re.match(r"\s*timing_type : (\w+);", line):
        timing_type = match[1]
    elif line.strip().startswith("values("):
        if kind == "output" and direction == "output" and timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
            lines[number] = scaled(line, lambda value: value * 1.08)
            changed = f"clock-to-output arc of {pin} 8% late"
        elif kind == "hold" and direction == "input" and timing_type == "hold_rising" and table == "rise_constraint":
            lines[number] = scaled(line, lambda value: value - 5.0)
            changed = f"rising hold arc of {pin} 5 ps short"
            break
    elif (match := re.match(r"\s*(\w+)\(", line)) and not match[1].startswith("index_"):
        table = match[1]
if not changed:
    sys.exit(f"no {kind} arc found in {view}")
view.write_text("\n".join(lines))
print(f"{view}: {changed}")
