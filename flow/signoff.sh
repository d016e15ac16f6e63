#!/usr/bin/env bash
# usage: flow/signoff.sh (from make signoff, after both levels are built to gds)
# runs the sign-off command at each level and the project's own checks, and prints every verdict;
# a step that cannot run counts as failed
set -uo pipefail

build=${BUILD:-build}
cores=${SIGNOFF_CORES:-8}
threads=${THREADS:-8}
python=${PYTHON_EXE:-python3}
results=$build/signoff/verdicts.txt
mkdir -p "$build/signoff" "$build/checks"
: > "$results"

step() {
  local name=$1
  shift
  local log=$build/checks/$name.log
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "$name PASS" >> "$results"
  else
    echo "$name FAIL (exit $?, $log)" >> "$results"
  fi
  tail -n 3 "$log"
}

openroad_check() {
  local design=$1
  local script=$2
  shift 2
  env DESIGN="$design" OUT_DIR="$build/$design" "$@" openroad -no_init -exit -threads "$threads" "$script"
}

# the sign-off command
step signoff-sdm_partition signoff run signoff/sdm_partition.toml -j "$cores" --out "$build/signoff/sdm_partition"
step signoff-frombork_sdm signoff run signoff/frombork_sdm.toml -j "$cores" --out "$build/signoff/frombork_sdm"

# floorplan and scan targets, sram paths, chains, threshold voltages, bands and ir split
step targets-sdm_partition openroad_check sdm_partition flow/check_targets.tcl CHECK_STAGE=final
step targets-frombork_sdm openroad_check frombork_sdm flow/check_targets.tcl CHECK_STAGE=final
step sram-slack openroad_check sdm_partition flow/check_sram_slack.tcl \
  DATABASE="$build/sdm_partition/final.odb" SPEF="$build/sdm_partition/final.spef"
step scan-chains openroad_check frombork_sdm flow/check_scan_chains.tcl \
  PARTITION_DATABASE="$build/sdm_partition/final.odb" TOP_DATABASE="$build/frombork_sdm/final.odb"
step slvt openroad_check frombork_sdm flow/check_slvt.tcl \
  PARTITION_DATABASE="$build/sdm_partition/final.odb" TOP_DATABASE="$build/frombork_sdm/final.odb"
step bands-sdm_partition "$python" flow/check_bands.py "$build/sdm_partition/final.def" "$build/sdm_partition/final.gds"
step bands-frombork_sdm "$python" flow/check_bands.py "$build/frombork_sdm/final.def" "$build/frombork_sdm/final.gds"
step ir-split python3 flow/check_ir_split.py "$build/signoff/sdm_partition" "$build/signoff/frombork_sdm"

# flat timing and the flat simulations of the assembled netlists
step flat-timing env FLAT_TIMING_STRICT=1 flow/flat_timing.sh
step flat-simulations tests/flat/run.sh

echo
echo "verdicts"
cat "$results"
! grep -q FAIL "$results"
