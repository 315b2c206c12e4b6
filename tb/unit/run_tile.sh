#!/usr/bin/env bash
# Unit test of the pair tile

set -u

cd "$(dirname "$0")/../.."

# The simulator comes from the caller, as a command that takes --top NAME and source files
if [ -z "${UNIT_SIM:-}" ]; then
  echo "run_tile: UNIT_SIM is not set, no simulator to run the unit test" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

filelist="${TILE_FILELIST:-rtl/tile.f}"
if [ ! -f "$filelist" ]; then
  echo "run_tile: file list $filelist not found" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

# Take the tile's sources in list order, then the clock gate model and the bench
sources=$(sed -e 's#//.*##' -e 's/#.*//' "$filelist" | tr -s ' \t' '\n' | grep -v '^$')
sources="$sources tb/models/ICGx1_ASAP7_75t_L.v tb/unit/rse_tile_tb.sv"

log_dir="${UNIT_LOG_DIR:-build/tilectl/unit}"
mkdir -p "$log_dir"

shopt -s nullglob
cases=(tests/cases/tile/*.txt)
if [ "${#cases[@]}" -eq 0 ]; then
  echo "run_tile: no cases in tests/cases/tile (model/gen_tile_vectors.py writes them)" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .txt)
  log="$log_dir/$name.log"
  echo "run_tile: $name"

  # Pass only on a clean exit with the bench's own pass line
  # shellcheck disable=SC2086
  if $UNIT_SIM --top rse_tile_tb $sources "+case=$case_file" > "$log" 2>&1 \
     && grep -q "^case $name passed" "$log"; then
    grep "^case $name passed\|^pairs " "$log" | sed 's/^/run_tile:   /'
    passed=$((passed + 1))
  else
    echo "run_tile: $name FAILED, see $log"
    grep -m 5 -i "error\|fatal\|assert" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
