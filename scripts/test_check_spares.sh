#!/usr/bin/env bash
# Spare check on a bad input: one spare cell removed from a copy of the
# placed slice must fail it, and the copy as it stands must pass
set -uo pipefail
cd "$(dirname "$0")/.."

database=$1
work=build/spares_test
mkdir -p "$work"
threads=${THREADS:-4}

run_check() {
  LEVEL=rake_slice THREADS=$threads CHECK_DB=$1 openroad -exit -no_init -threads "$threads" \
    scripts/check_spares.tcl >"$2" 2>&1
}

# Remove one spare mux from a copy
echo "spares test: removing spare_lanes_0_mux_0 from a copy of $database"
cat >"$work/remove.tcl" <<TCL
read_db $database
set inst [[ord::get_db_block] findInst spare_lanes_0_mux_0]
\$inst setDoNotTouch 0
foreach iterm [\$inst getITerms] {
  if {[\$iterm getNet] ne "NULL"} {
    [\$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy \$inst
write_db $work/removed.odb
TCL
openroad -no_splash -exit "$work/remove.tcl" >"$work/remove.log" 2>&1 || { echo "spares test: the copy was not written"; exit 1; }

run_check "$database" "$work/intact.log"
intact=$?
run_check "$work/removed.odb" "$work/removed.log"
removed=$?
grep '^check:' "$work/intact.log" "$work/removed.log"
if [ "$intact" -ne 0 ]; then
  echo "spares test: FAIL the check fails on $database as it stands"
  exit 1
fi
if [ "$removed" -eq 0 ] || ! grep -q 'check: FAIL lanes_0: missing mux_0' "$work/removed.log"; then
  echo "spares test: FAIL the check did not name the removed mux"
  exit 1
fi
echo "spares test: PASS the check passes the placed slice and fails without one spare mux"
