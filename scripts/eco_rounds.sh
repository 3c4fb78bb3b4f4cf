#!/usr/bin/env bash
# Repair rounds of one level on extracted parasitics
# Usage: eco_rounds.sh LEVEL ROUND...
# Each step is skipped when its output was made from the same input database
# under the same stage inputs (the eco stamp), so that a build folder kept
# from an interrupted run resumes at the first round still to do.
set -euo pipefail
level=$1
shift
dir=build/$level
openroad=${OPENROAD:-openroad}
threads=${THREADS:-8}
mkdir -p "$dir/eco" "$dir/logs"

# Key of a step: the stage's stamp and the content of its input database
# The stamp's round count is left out, so that adding a round keeps the
# rounds already done.
key() {
  { sed 's/ ECO_ROUNDS=.*$//' "$dir/eco.stamp"; sha256sum < "$dir/$1.odb"; } | sha256sum | cut -c1-64
}

# Extract the strapped database in a session of its own
input=hotspot
if [[ -f $dir/eco/${input}_slow.spef && -f $dir/eco/${input}_fast.spef && \
      "$(cat "$dir/eco/$input.key" 2>/dev/null)" == "$(key $input)" ]]; then
  echo "eco: extraction of $input is up to date"
else
  /usr/bin/time -a -o "$dir/logs/wall_time.txt" -f "eco_extract %e s" \
    env ECO_IN=$input LEVEL="$level" THREADS="$threads" \
    "$openroad" -exit -no_init -threads "$threads" flow/eco_extract.tcl > "$dir/logs/eco_extract.log" 2>&1 \
    || { tail -20 "$dir/logs/eco_extract.log"; exit 1; }
  key $input > "$dir/eco/$input.key"
fi
grep -E '^(eco|timing):' "$dir/logs/eco_extract.log" || true

# Repair in rounds, each on the extraction of the one before
for round in "$@"; do
  output=eco_$round
  if [[ -f $dir/$output.odb && -f $dir/eco/${output}_slow.spef && -f $dir/eco/${output}_fast.spef && \
        "$(cat "$dir/$output.key" 2>/dev/null)" == "$(key "$input")" ]]; then
    echo "eco: round $round is up to date"
  else
    /usr/bin/time -a -o "$dir/logs/wall_time.txt" -f "$output %e s" \
      env ECO_IN="$input" ECO_OUT="$output" LEVEL="$level" THREADS="$threads" \
      "$openroad" -exit -no_init -threads "$threads" flow/eco.tcl > "$dir/logs/$output.log" 2>&1 \
      || { tail -20 "$dir/logs/$output.log"; exit 1; }
    key "$input" > "$dir/$output.key"
  fi
  grep -E '^(eco|timing):' "$dir/logs/$output.log" || true
  input=$output
done
cp "$dir/$input.odb" "$dir/eco.odb"
