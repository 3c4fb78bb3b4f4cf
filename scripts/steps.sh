# Counted steps of the check scripts; source with STEP_LABEL set

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "$STEP_LABEL: === $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "$STEP_LABEL: --- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$STEP_LABEL: --- $name FAILED in $((SECONDS - start)) s"
  fi
}

# Print the count and fail if any step failed
finish_steps() {
  echo "$STEP_LABEL: failed steps: ${failures[*]:-none}"
  echo "$STEP_LABEL: ${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ]
}
