#!/bin/bash
set -u

partition=${PARTITION:-sdm_partition}
top=${TOP:-frombork_sdm}
out_dir=${FLAT_TIMING_OUT_DIR:-build/flat${top#frombork_sdm}}
modes=${FLAT_TIMING_MODES:-func mbist shift}
corners=${FLAT_TIMING_CORNERS:-SS FF TT}
jobs=${FLAT_TIMING_JOBS:-4}
sta=${STA:-sta}
export FLAT_TIMING_OUT_DIR=$out_dir STA=$sta PARTITION=$partition TOP=$top

mkdir -p "$out_dir"
rm -f "$out_dir"/*.row "$out_dir"/*.status "$out_dir"/flat_timing_summary.txt

# one session a mode and corner
# with several corners in one session, clock-to-output and generated clock latency mix corners
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner"
  done
done | xargs -P "$jobs" -n 2 bash -c '
  name=${0}_$1
  FLAT_TIMING_MODE=$0 FLAT_TIMING_CORNER=$1 "$STA" -no_init -no_splash -threads 1 -exit flow/flat_timing.tcl \
    > "$FLAT_TIMING_OUT_DIR/$name.log" 2>&1
  status=$?
  echo $status > "$FLAT_TIMING_OUT_DIR/$name.status"
  echo "$name exit $status"
'

# summary
summary=$out_dir/flat_timing_summary.txt
failed=0
{
  echo "flat timing of $top with eight $partition copies, slack in ps"
  echo "slack is the worst slack (WNS is its negative part); into and out_of are the worst paths across a partition edge"
  echo
  printf "%-6s %-6s %12s %12s %12s %12s %12s %12s %10s %12s %12s %12s %12s\n" mode corner \
    setup_slack setup_tns setup_fails hold_slack hold_tns hold_fails endpoints \
    setup_into setup_out_of hold_into hold_out_of
  for mode in $modes; do
    for corner in $corners; do
      name=${mode}_$corner
      if [ -s "$out_dir/$name.row" ]; then
        cat "$out_dir/$name.row"
      else
        printf "%-6s %-6s no result\n" "$mode" "$corner"
      fi
    done
  done
  echo
  for mode in $modes; do
    for corner in $corners; do
      name=${mode}_$corner
      status=$(cat "$out_dir/$name.status" 2>/dev/null || echo none)
      if [ "$status" != 0 ]; then
        echo "$name failed (exit $status): $(grep -h -m 1 -E '^FLAT TIMING ERROR|^Error|misses$|miss$' "$out_dir/$name.log")"
      fi
    done
  done
  grep -h '^WARNING' "$out_dir"/*.log | sort -u
} > "$summary"

for mode in $modes; do
  for corner in $corners; do
    status=$(cat "$out_dir/${mode}_$corner.status" 2>/dev/null || echo none)
    [ "$status" = 0 ] || failed=1
  done
done
cat "$summary"
exit $failed
