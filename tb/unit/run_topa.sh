#!/usr/bin/env bash
# Unit tests of the register block, run control and force banks

set -u

cd "$(dirname "$0")/../.."

# The simulator comes from the caller, as a command that takes --top NAME and source files
if [ -z "${UNIT_SIM:-}" ]; then
  echo "run_topa: UNIT_SIM is not set, no simulator to run the unit tests" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

log_dir="${UNIT_LOG_DIR:-build/topa/unit}"
mkdir -p "$log_dir"

common="rtl/common/rse_pkg.sv rtl/common/rse_clock_gate.sv rtl/common/rse_reset_sync.sv
  rtl/common/rse_sram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v"

declare -A sources
sources[rse_axi_regs_tb]="rtl/top/rse_axi_regs.sv rtl/top/rse_core_ctrl.sv tb/unit/rse_axi_regs_tb.sv"
sources[rse_force_bank_tb]="rtl/top/rse_force_bank.sv rtl/top/rse_unload.sv rtl/top/rse_skid_buffer.sv
  tb/unit/rse_force_bank_tb.sv"

passed=0
failed=0

for bench in rse_axi_regs_tb rse_force_bank_tb; do
  echo "run_topa: $bench"
  log="$log_dir/$bench.log"

  # Pass only on a clean exit with the bench's own PASS line
  # shellcheck disable=SC2086
  if $UNIT_SIM --top "$bench" $common ${sources[$bench]} > "$log" 2>&1 \
     && grep -q "^$bench: PASS" "$log"; then
    echo "run_topa: $bench passed"
    passed=$((passed + 1))
  else
    echo "run_topa: $bench FAILED, see $log"
    grep -m 5 -i "error\|fatal" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
