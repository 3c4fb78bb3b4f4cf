#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
# Usage: signoff.sh slice | top | --own
#   slice  the slice's sign-off and the checks that read the slice alone,
#          which make runs beside the top's stages
#   top    the top's sign-off beside the checks that read both levels, then
#          the verdict over both parts
#   --own  the own checks alone, on the sign-off runs already in build/signoff
set -uo pipefail
cd "$(dirname "$0")/.."

part=${1:-}
threads=${THREADS:-8}
out=build/signoff
STEP_LABEL=signoff
source scripts/steps.sh

# Pass a run that ends open or passed; an open item stays in signoff/pending
verdict() {
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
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

# Keep each part's step results, so that the last part judges both
record_steps() {
  printf '%s\n' "passed $passed" "${failures[@]/#/failed }" > "$out/steps_$1.txt"
}

slice_checks() {
  step slice_utilization env LEVEL=rake_slice THREADS="$threads" CHECK_DB=build/rake_slice/final.odb \
    openroad -exit -no_init -threads "$threads" scripts/check_utilization.tcl
  step spares_slice env LEVEL=rake_slice THREADS="$threads" CHECK_DB=build/rake_slice/final.odb \
    openroad -exit -no_init -threads "$threads" scripts/check_spares.tcl
  step xsim tests/xsim/run.sh
  step scan_shift_slice python3 scripts/scan_shift/scan_shift.py rake_slice build/rake_slice/final.v \
    --work build/scan_shift/rake_slice
  step chain_domains_slice python3 scripts/scan_shift/chain_domains.py rake_slice build/rake_slice/final.v \
    --work build/chain_domains/rake_slice
}

# Flat timing reads the netlists and parasitics of both sign-off runs
flat_checks() {
  for mode in func shift; do
    for corner in slow fast; do
      step "flat_timing_${mode}_$corner" flat scripts/flat/timing.tcl "$mode" "$corner"
    done
  done
  step clock_window flat scripts/flat/clock_window.tcl func slow
}

top_checks() {
  step spares_top env LEVEL=rake_top THREADS="$threads" CHECK_DB=build/rake_top/final.odb \
    openroad -exit -no_init -threads "$threads" scripts/check_spares.tcl
  step scan_shift_top python3 scripts/scan_shift/scan_shift.py rake_top build/rake_top/final.v build/rake_slice/final.v \
    --work build/scan_shift/rake_top
  step chain_domains_top python3 scripts/scan_shift/chain_domains.py rake_top build/rake_top/final.v build/rake_slice/final.v \
    --work build/chain_domains/rake_top
}

mkdir -p "$out/flat"
case $part in
  slice)
    step slice_signoff verdict "$out/rake_slice.log" signoff/rake_slice.toml -j "$threads"
    slice_checks
    record_steps slice
    exit 0
    ;;
  top)
    # The top's sign-off runs in the background beside the checks that read
    # the routed levels, and flat timing and the drop sum wait for it
    step_log=$out/top_signoff_step.log
    rm -f "$out/steps_top_signoff.txt"
    ( step top_signoff verdict "$out/rake_top.log" signoff/rake_top.toml -j "$threads"; record_steps top_signoff ) \
      >"$step_log" 2>&1 &
    sign_pid=$!
    top_checks
    wait "$sign_pid"
    cat "$step_log"
    flat_checks
    ;;
  --own)
    slice_checks
    top_checks
    flat_checks
    ;;
  *)
    echo "usage: $0 slice | top | --own" >&2
    exit 2
    ;;
esac
step ir_sum python3 scripts/ir_sum.py "$out"

# Take in the other parts' results
for file in "$out/steps_top_signoff.txt" "$out/steps_slice.txt"; do
  if [ "$part" = "--own" ]; then
    break
  fi
  if [ ! -f "$file" ]; then
    failed=$((failed + 1))
    failures+=("$(basename "$file" .txt) missing")
    continue
  fi
  while read -r kind value; do
    case $kind in
      passed) passed=$((passed + value)) ;;
      failed) failed=$((failed + 1)); failures+=("$value") ;;
    esac
  done < "$file"
done
finish_steps
