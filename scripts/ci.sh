#!/usr/bin/env bash
# Run the checks of every landing and count them
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LABEL=ci
source scripts/steps.sh

# Judge a sign-off run by its verdict line, not only by its exit code
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  [ "$status" -eq 0 ] || return 1
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

step model_self_check python3 model/test_model.py
step test_cases make -j6 cases
step placement make placement
step signoff_function signoff_step signoff/rake_top.toml --only "${CI_SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}"
step slice_global_place make slice-gpl
step floorplan_check make slice-floorplan-check
step scan_shift make slice-scan-shift
step spares_check make slice-spares-test
step reset_xsim tests/xsim/run.sh
step slice_early signoff_step signoff/rake_slice.toml --early "$(make -s slice-gpl-odb)"
step top_early signoff_step signoff/rake_top.toml --early "$(make -s top-synth-netlist)"

finish_steps
