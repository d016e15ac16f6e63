#!/bin/bash
# deliberate test fault: the partition's parasitics with ten times the extracted wire capacitance
# it writes over build/PARTITION/final.spef (sdm_partition when unset), so it runs only in a throw-away copy
# whose build is no link
set -euo pipefail
if [ -L build ]; then
  echo "build is a link to the real build; run this only in a copy"
  exit 1
fi
spef=build/${PARTITION:-sdm_partition}/final.spef
grep -q '^\*C_UNIT 1 PF$' "$spef"
sed -i '0,/^\*C_UNIT 1 PF$/s//*C_UNIT 10 PF/' "$spef"
grep -m 1 '^\*C_UNIT' "$spef"
