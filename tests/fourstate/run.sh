#!/bin/bash
# Four-state simulation of the whole subsystem with unknown memory contents. Optional arguments name another RTL
# directory and another memory model directory with the same files. The configuration is CONFIG (8lane or 16lane),
# else the TOP and RTL_DEFINES that the Makefile exports, else 8lane.
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl="${1:-rtl}"
models="${2:-tb/models}"
cell_models="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
export TMPDIR=/tmp

fail() {
  echo "$1"
  echo "FOURSTATE FAIL"
  exit 1
}

# configuration
case "${CONFIG:-}" in
  8lane)
    top=frombork_sdm
    defines=()
    ;;
  16lane)
    top=frombork_sdm_16lane
    defines=(SDM_TWO_LANES)
    ;;
  "")
    top="${TOP:-frombork_sdm}"
    read -r -a defines <<< "${RTL_DEFINES:-}"
    ;;
  *)
    fail "CONFIG is 8lane or 16lane, not $CONFIG"
    ;;
esac
[ -z "${TOP:-}" ] || [ "$TOP" = "$top" ] || fail "CONFIG $CONFIG does not build TOP $TOP"
build="${FOURSTATE_BUILD:-build/fourstate/$top}"
slang_defines=()
iverilog_defines=()
for define in "${defines[@]}"; do
  slang_defines+=(-D "$define")
  iverilog_defines+=("-D$define")
done
echo "four-state simulation of $top${defines[*]:+ with ${defines[*]}}"

for tool in yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -f "$cell_models" ] || fail "missing cell models: $cell_models"
[ -f "$rtl/frombork_sdm.sv" ] || fail "missing $rtl/frombork_sdm.sv"
[ -f "$rtl/sdm_config.svh" ] || fail "missing $rtl/sdm_config.svh"
[ -f "$models/sdm_fault_pkg.sv" ] || fail "missing $models/sdm_fault_pkg.sv"

mkdir -p "$build"
rm -f "$build/$top.v" "$build/fourstate.vvp" "$build/fourstate.log"

rtl_files=("$rtl/sdm_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = sdm_pkg.sv ] || rtl_files+=("$file")
done

# Icarus does not take the RTL's unpacked array ports, so the RTL is elaborated to plain Verilog first. proc turns
# every if and case into multiplexers, which propagate an unknown select at least as far as the RTL would.
yosys -q -l "$build/elaborate.log" -p "read_verilog tests/fourstate/blackboxes.v; \
  read_slang ${slang_defines[*]} -I $rtl ${rtl_files[*]} --top $top; hierarchy -top $top; proc; opt_clean; \
  write_verilog -noattr $build/$top.v" > /dev/null 2>&1 || { tail -20 "$build/elaborate.log"; fail "elaboration failed"; }

model_files=("$models/sdm_fault_pkg.sv")
for file in "$models"/*.sv; do
  [ "$(basename "$file")" = sdm_fault_pkg.sv ] || model_files+=("$file")
done

# the kit's cell file is read as a library, so only the clock gate cell is taken from it
if ! iverilog -g2012 "${iverilog_defines[@]}" -I "$rtl" -o "$build/fourstate.vvp" -s sdm_fourstate_tb \
    -l "$cell_models" "$rtl/sdm_pkg.sv" "$build/$top.v" "${model_files[@]}" tests/fourstate/sdm_fourstate_tb.sv \
    > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" | tail -20
  fail "compilation failed"
fi

status=0
timeout 900 vvp -n "$build/fourstate.vvp" > "$build/fourstate.log" 2>&1 || status=$?
tail -25 "$build/fourstate.log"
if [ "$status" -ne 0 ] || ! grep -qx "FOURSTATE PASS" "$build/fourstate.log" \
    || grep -qx "FOURSTATE FAIL" "$build/fourstate.log"; then
  fail "simulation failed (exit $status)"
fi
