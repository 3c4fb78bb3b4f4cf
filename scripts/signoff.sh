#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff
STEP_LABEL=signoff
source scripts/steps.sh

# Pass a run that ends open or passed; an open item stays in signoff/pending
verdict() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  case "$(tail -n 1 "$log")" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) return 0 ;;
    *) return 1 ;;
  esac
}

flat() {
  local script=$1 mode=$2 corner=$3
  FLAT_SIGNOFF=$out FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$out/flat \
    sta -no_splash -exit "$script" 2>&1 | tee "$out/flat/$(basename "$script" .tcl)_${mode}_$corner.log" | grep '^flat:'
  return "${PIPESTATUS[0]}"
}

# With --own, run the own checks on the sign-off runs already in build/signoff
mkdir -p "$out/flat"
if [ "${1:-}" != "--own" ]; then
  step slice_signoff verdict "$out/rake_slice.log" signoff/rake_slice.toml -j "$threads"
  step top_signoff verdict "$out/rake_top.log" signoff/rake_top.toml -j "$threads"
fi
for mode in func shift; do
  for corner in slow fast; do
    step "flat_timing_${mode}_$corner" flat scripts/flat/timing.tcl "$mode" "$corner"
  done
done
step clock_window flat scripts/flat/clock_window.tcl func slow
step slice_utilization env LEVEL=rake_slice THREADS="$threads" CHECK_DB=build/rake_slice/final.odb \
  openroad -exit -no_init -threads "$threads" scripts/check_utilization.tcl
step ir_sum python3 scripts/ir_sum.py "$out"
step xsim tests/xsim/run.sh
step scan_shift_slice python3 scripts/scan_shift/scan_shift.py rake_slice build/rake_slice/final.v \
  --work build/scan_shift/rake_slice
step scan_shift_top python3 scripts/scan_shift/scan_shift.py rake_top build/rake_top/final.v build/rake_slice/final.v \
  --work build/scan_shift/rake_top
step chain_domains_slice python3 scripts/scan_shift/chain_domains.py rake_slice build/rake_slice/final.v \
  --work build/chain_domains/rake_slice
step chain_domains_top python3 scripts/scan_shift/chain_domains.py rake_top build/rake_top/final.v build/rake_slice/final.v \
  --work build/chain_domains/rake_top

finish_steps
