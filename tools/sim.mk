# Simulator rules

POPPY ?= poppy
VERILATOR ?= verilator
SIM_THREADS ?= 4
PYTHON ?= python3

BENCH_BUILD ?= build/bench
BENCH_TOP := rse_tb
BENCH_PERIOD_NS := 0.709
BENCH_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v
BENCH_SOURCES := $(shell cat rtl/top.f 2>/dev/null) $(BENCH_MODELS) tb/rse_tb.sv tb/rse_tb_tests.svh
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Itb --top-module $(BENCH_TOP) \
  -f rtl/top.f $(BENCH_MODELS) tb/rse_tb.sv

# The runs are the bench plusargs of design.json
BENCH_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

.PHONY: bench bench-verilator bench-run xcheck cases cases-check

# Build the bench in the team simulator's Verilator mode
$(BENCH_BUILD)/poppy/$(BENCH_TOP): $(BENCH_SOURCES) rtl/top.f
	@mkdir -p $(BENCH_BUILD)/poppy
	$(POPPY) verilate $(BENCH_FLAGS) -Mdir $(BENCH_BUILD)/poppy -o $(BENCH_TOP) \
	  > $(BENCH_BUILD)/poppy/build.log 2>&1 || { tail -20 $(BENCH_BUILD)/poppy/build.log; exit 1; }

# Build the bench in Verilator with the sign-off command's -O1 and unique X
# values. The sign-off build models the kit cells itself and runs faster, and
# the run time that counts is the one its bench report gives.
$(BENCH_BUILD)/verilator/$(BENCH_TOP): $(BENCH_SOURCES) rtl/top.f
	@mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR) $(BENCH_FLAGS) -Wno-fatal --x-initial unique --x-assign unique \
	  --build-jobs $(SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/verilator/build.log; exit 1; }

# Run every run of design.json and count the runs whose last BENCH line passes
define run_bench
@mkdir -p $(BENCH_BUILD)/logs
@passed=0; failed=0; total_start=$$EPOCHREALTIME; \
while read -r run; do \
  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
  log=$(BENCH_BUILD)/logs/$(2)-$$name.log; \
  start=$$EPOCHREALTIME; \
  $(1) $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
  seconds=$$(awk "BEGIN { print $$EPOCHREALTIME - $$start }"); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1 || true); \
  if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); verdict="BENCH FAIL"; fi; \
  printf '%-40s %-10s %6.1f s\n' "$$run" "$$verdict" "$$seconds"; \
  grep -h '^FIGURE' $$log || true; \
done < <($(BENCH_RUNS)); \
printf 'all runs %.1f s\n' "$$(awk "BEGIN { print $$EPOCHREALTIME - $$total_start }")"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

bench: $(BENCH_BUILD)/poppy/$(BENCH_TOP)
	$(call run_bench,$(BENCH_BUILD)/poppy/$(BENCH_TOP),poppy)

# The same runs in Verilator, for the run time that the sign-off bench sees
bench-verilator: $(BENCH_BUILD)/verilator/$(BENCH_TOP)
	$(call run_bench,$(BENCH_BUILD)/verilator/$(BENCH_TOP),verilator)

# One run, for example make bench-run RUN='+test=axi +seed=4'
bench-run: $(BENCH_BUILD)/poppy/$(BENCH_TOP)
	$(BENCH_BUILD)/poppy/$(BENCH_TOP) $(RUN) +period_ns=$(BENCH_PERIOD_NS)

# Four-state run: fails when a control output is unknown after reset
# The run must reach its verdict, and every other finding of the bench is left
# to the bench target.
XCHECK_DESIGN ?= -f rtl/top.f $(BENCH_MODELS)

xcheck:
	@mkdir -p $(BENCH_BUILD)/logs
	$(POPPY) sim --timescale 1ns/1ps -Itb --top $(BENCH_TOP) $(XCHECK_DESIGN) tb/rse_tb.sv \
	  +test=xcheck +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/logs/xcheck.log 2>&1 || true
	@grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_BUILD)/logs/xcheck.log > /dev/null \
	  || { tail -20 $(BENCH_BUILD)/logs/xcheck.log; echo "xcheck: the run did not finish"; exit 1; }
	@if grep -E '^ERROR.*unknown value' $(BENCH_BUILD)/logs/xcheck.log; then \
	  echo "xcheck: unknown control output after reset"; exit 1; fi
	@echo "xcheck: no control output unknown after reset"

# Regenerate the bench cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Check that the committed cases are what the model gives
cases-check:
	@rm -rf $(BENCH_BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BENCH_BUILD)/cases > /dev/null
	@for folder in $(BENCH_BUILD)/cases/*; do \
	  diff -r -q $$folder tests/cases/$$(basename $$folder) || exit 1; \
	done
	@echo "cases match the model"

# Unit benches of the tile, the register block, the run control and the
# force banks, each script with the simulator's compile-and-run command
UNIT_BENCH_SIM = $(POPPY) sim --timescale 1ns/1ps

# Build a testbench into a binary, with Verilator's options
UNIT_BUILD = $(POPPY) verilate
UNIT_TESTS += test-unit-benches

.PHONY: test-unit-benches
test-unit-benches:
	@for script in run_tile run_topa run_topb; do \
	  UNIT_SIM='$(UNIT_BENCH_SIM)' UNIT_LOG_DIR=build/unit/$$script bash tb/unit/$$script.sh || exit 1; \
	done

# Two tiles side by side, compiled and run at once. The bench's own lines
# are shown as they come, and the whole output goes to the log.
COMPARE_SIM_THREADS ?= 2

# $(call compare_run,TOP,FILES,LOG,PLUSARGS)
compare_run = $(POPPY) sim --timescale 1ns/1ps --threads $(COMPARE_SIM_THREADS) \
  --build-threads $(COMPARE_SIM_THREADS) --top $(1) $(2) $(4) 2>&1 | tee $(3) \
  | grep --line-buffered -E '^(compare|mismatch)'
