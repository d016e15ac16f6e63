#!/usr/bin/env bash
# usage: flow/signoff.sh partition|top|flat|verdict (from make signoff, once the level is built)
# partition and top run the sign-off command and the level's own checks, flat the checks across
# both levels, and verdict the ir split and every group's verdicts; a step that cannot run counts
# as failed, and so does a group that left no verdicts. Only verdict fails the make, so that a
# failed step of one group does not stop the others
# the levels are the configuration's, from PARTITION and TOP (the 8-lane levels when unset); the
# verdicts, logs and flat work folders of another configuration carry its top's suffix
set -uo pipefail

group=${1:?usage: flow/signoff.sh partition|top|flat|verdict}
build=${BUILD:-build}
partition=${PARTITION:-sdm_partition}
top=${TOP:-frombork_sdm}
suffix=${top#frombork_sdm}
export PARTITION=$partition TOP=$top
cores=${SIGNOFF_CORES:-8}
threads=${THREADS:-8}
python=${PYTHON_EXE:-python3}
# RECORD=1 writes the run's figures to runs/signoff.csv instead of comparing them
record=()
[[ ${RECORD:-} == 1 ]] && record=(--record)
# RELEASE=1 runs the sign-off command with its release bars, which compare the figures with
# runs/signoff.csv and so cannot record them in the same run
if [[ ${RELEASE:-} == 1 ]]; then
  if [[ ${RECORD:-} == 1 ]]; then
    echo "flow/signoff.sh: RECORD=1 and RELEASE=1 cannot be given together" >&2
    exit 2
  fi
  record=(--release)
fi
results=$build/signoff/verdicts-$group$suffix.txt
checks=$build/checks$suffix
flat=$build/flat$suffix
mkdir -p "$build/signoff" "$checks"
: > "$results"

step() {
  local name=$1
  shift
  local log=$checks/$name.log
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

# the partition's timing views against the partition, one session a corner
probe_views() {
  local failed=0
  for corner in SS FF TT; do
    CORNER=$corner PROBE_VIEWS_DIR="$build/$partition" sta -no_init -no_splash -exit flow/probe_views.tcl || failed=1
  done
  return $failed
}

case $group in
  partition)
    step signoff-$partition signoff run signoff/$partition.toml -j "$cores" "${record[@]}" --out "$build/signoff/$partition"
    step targets-$partition openroad_check $partition flow/check_targets.tcl CHECK_STAGE=final
    step sram-slack openroad_check $partition flow/check_sram_slack.tcl \
      DATABASE="$build/$partition/final.odb" SPEF="$build/$partition/final.spef"
    step bands-$partition "$python" flow/check_bands.py "$build/$partition/final.def" "$build/$partition/final.gds"
    step views-$partition probe_views
    ;;
  top)
    step signoff-$top signoff run signoff/$top.toml -j "$cores" "${record[@]}" --out "$build/signoff/$top"
    step targets-$top openroad_check $top flow/check_targets.tcl CHECK_STAGE=final
    step scan-chains openroad_check $top flow/check_scan_chains.tcl \
      PARTITION_DATABASE="$build/$partition/final.odb" TOP_DATABASE="$build/$top/final.odb"
    step slvt openroad_check $top flow/check_slvt.tcl \
      PARTITION_DATABASE="$build/$partition/final.odb" TOP_DATABASE="$build/$top/final.odb"
    step bands-$top "$python" flow/check_bands.py "$build/$top/final.def" "$build/$top/final.gds"
    ;;
  flat)
    # side by side, so that the group takes the longer of the two and not their sum; at 16 lanes the
    # simulations took 45 minutes and 5.2 GB (run 44), and two flat timing sessions hold 2 x 5.8 GB
    step flat-timing env FLAT_TIMING_STRICT=1 FLAT_TIMING_OUT_DIR="$flat" flow/flat_timing.sh &
    step flat-simulations env FLAT_BUILD="$flat" tests/flat/run.sh &
    wait
    ;;
  verdict)
    step ir-split python3 flow/check_ir_split.py "$build/signoff/$partition" "$build/signoff/$top"
    all=$build/signoff/verdicts$suffix.txt
    : > "$all"
    for part in partition top flat verdict; do
      if [[ -s $build/signoff/verdicts-$part$suffix.txt ]]; then
        cat "$build/signoff/verdicts-$part$suffix.txt" >> "$all"
      else
        echo "$part FAIL (no verdicts: the group did not run)" >> "$all"
      fi
    done
    echo
    echo "verdicts"
    cat "$all"
    ! grep -q FAIL "$all"
    exit
    ;;
  *)
    echo "unknown group $group" >&2
    exit 2
    ;;
esac
