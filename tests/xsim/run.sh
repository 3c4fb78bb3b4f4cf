#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--replace rtl/FILE.sv=PATH]..." >&2
  exit 2
}

# Parse the file replacements
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --replace)
      [ $# -ge 2 ] || usage
      replacements+=("$2")
      shift 2
      ;;
    *)
      usage
      ;;
  esac
done

fail() {
  echo "xsim: FAIL: $*"
  exit 1
}

# Find the tools and the kit models
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
version=$(iverilog -V 2>&1 | head -n 1)
echo "xsim: $version"

# Icarus before 13 leaves the delayed signals of the kit's timing checks
# undriven, so the clock gate model would give an unknown clock
major=$(echo "$version" | sed -n -E 's/^Icarus Verilog version ([0-9]+)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "Icarus Verilog 13 or later is needed"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_files=(
  "$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
cell_files=(
  "$cell_models/sg13g2_stdcell.v"
  "$cell_models/sg13g2_udp.v"
)
for file in "${kit_files[@]}" "${cell_files[@]}"; do
  [ -f "$file" ] || fail "missing kit model $file"
done

# Take the RTL in the order of design.json
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
[ "${#rtl_files[@]}" -gt 0 ] || fail "design.json lists no RTL files"

for replacement in "${replacements[@]}"; do
  original=${replacement%%=*}
  copy=${replacement#*=}
  [ -f "$copy" ] || fail "missing replacement $copy"
  found=0
  for i in "${!rtl_files[@]}"; do
    if [ "${rtl_files[$i]}" = "$original" ]; then
      rtl_files[$i]=$copy
      found=1
    fi
  done
  [ "$found" -eq 1 ] || fail "$original is not in design.json"
  echo "xsim: $original replaced by $copy"
done

work=${XSIM_WORK:-build/xsim}
mkdir -p "$work" || fail "cannot create $work"

# Compile, with FUNCTIONAL selecting the SRAM model without timing checks
echo "xsim: compiling ${#rtl_files[@]} RTL files into $work/xsim.vvp"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -s rake_xsim_tb -o "$work/xsim.vvp" \
  tests/xsim/rake_xsim_tb.sv "${rtl_files[@]}" "${kit_files[@]}" \
  -l "${cell_files[0]}" -l "${cell_files[1]}" > "$work/compile.log" 2>&1
compile_status=$?

# The cell library's specify blocks give one note per edge-sensitive path;
# Icarus skips specify blocks in any case, so only their count is shown.
skipped=$(grep -c "ifnone with an edge-sensitive path" "$work/compile.log")
echo "xsim: $skipped specify path notes from the cell library skipped"
grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | sort | uniq -c | sed 's/^ */xsim: compile: /'
echo "xsim: compile took $((SECONDS - start)) s"
[ "$compile_status" -eq 0 ] || fail "compile error, see $work/compile.log"
if grep -q "delayed signal .* will not be driven" "$work/compile.log"; then
  fail "delayed signals of the cell models are not driven"
fi

# Simulate
echo "xsim: simulating"
start=$SECONDS
timeout 300 vvp -n "$work/xsim.vvp" 2>&1 | tee "$work/sim.log"
sim_status=${PIPESTATUS[0]}
echo "xsim: simulation took $((SECONDS - start)) s"

# Judge by the summary line as well as the exit status
summary=$(grep -E '^xsim: [0-9]+ control outputs checked over [0-9]+ cycles, [0-9]+ unknown$' "$work/sim.log" | tail -n 1)
[ "$sim_status" -eq 0 ] || fail "vvp exited with status $sim_status"
[ -n "$summary" ] || fail "no summary line in $work/sim.log"

read -r outputs cycles unknown < <(echo "$summary" | sed -E 's/^xsim: ([0-9]+) control outputs checked over ([0-9]+) cycles, ([0-9]+) unknown$/\1 \2 \3/')
[ "$outputs" -gt 0 ] && [ "$cycles" -gt 0 ] || fail "nothing was checked"
if [ "$unknown" -ne 0 ]; then
  echo "xsim: FAIL: $unknown control outputs unknown after reset"
  echo "$summary"
  exit 1
fi
echo "xsim: PASS"
echo "$summary"
