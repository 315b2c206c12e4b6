#!/usr/bin/env bash
# Unit tests of the sequencer and the tile networks

set -u

cd "$(dirname "$0")/../.."

# The simulator comes from the caller, as a command that takes --top NAME, source files and plusargs
if [ -z "${UNIT_SIM:-}" ]; then
  echo "run_topb: UNIT_SIM is not set, no simulator to run the unit tests" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

log_dir="${UNIT_LOG_DIR:-build/topb/unit}"
mkdir -p "$log_dir"

sources="rtl/common/rse_pkg.sv rtl/top/rse_round_robin.sv rtl/top/rse_cell_scan.sv
  rtl/top/rse_cell_planner.sv rtl/top/rse_tile_walker.sv rtl/top/rse_sequencer.sv rtl/top/rse_fifo.sv
  rtl/top/rse_atom_bus.sv rtl/top/rse_atom_network.sv rtl/top/rse_return_bus.sv rtl/top/rse_bank_queue.sv
  rtl/top/rse_return_network.sv rtl/top/rse_interconnect.sv tb/models/fakeram_256x128.v
  tb/unit/rse_seq_tile_model.sv tb/unit/rse_seq_tb.sv"
cases=tests/cases/seq

# Name, top module and plusargs of each test
tests=(
  "seq_pairs rse_seq_tb +case=$cases/random_a.txt"
  "seq_edges rse_seq_tb +case=$cases/edges.txt"
  "seq_stalls rse_seq_tb +case=$cases/random_b.txt +ready_stall=30 +bank_stall=60"
  "seq_reset rse_seq_tb +case=$cases/random_b.txt +reset_at=1500"
  "seq_sustained rse_seq_tb +case=$cases/sustained.txt +min_rate=5.4"
  "seq_six_tiles rse_seq_six_tiles_tb +case=$cases/random_a.txt"
)

passed=0
failed=0

for test in "${tests[@]}"; do
  read -r name top plusargs <<< "$test"
  echo "run_topb: $name"
  log="$log_dir/$name.log"
  extra=""
  if [ "$top" != "rse_seq_tb" ]; then
    extra="tb/unit/$top.sv"
  fi

  # Pass only on a clean exit with the bench's own PASS line
  # shellcheck disable=SC2086
  if $UNIT_SIM --top "$top" $sources $extra $plusargs > "$log" 2>&1 \
     && grep -q "^rse_seq_tb: PASS" "$log"; then
    grep -m 1 "^throughput" "$log"
    echo "run_topb: $name passed"
    passed=$((passed + 1))
  else
    echo "run_topb: $name FAILED, see $log"
    grep -m 5 -i "error\|fatal" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
