# Pair tile rounding tie test

VERILATOR ?= verilator
TILE_TIE_JOBS ?= 3
TILE_TIE_BUILD ?= build/unit/tile_tie
TILE_TIE_CASES := tests/cases/tile_tie/cases.hex
TILE_TIE_MODELS := tb/models/ICGx1_ASAP7_75t_L.v
TILE_TIE_BENCH := tb/unit/rse_tile_tie_tb.sv
TILE_TIE_RTL = $(shell cat rtl/tile.f)
TILE_TIE_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module rse_tile_tie_tb \
  -j $(TILE_TIE_JOBS)

.PHONY: test-tile-tie test-tile-tie-fails tile-tie-cases

# Build the bench on the tile's file list
$(TILE_TIE_BUILD)/rse_tile_tie_tb: rtl/tile.f $(TILE_TIE_RTL) $(TILE_TIE_MODELS) $(TILE_TIE_BENCH)
	@mkdir -p $(TILE_TIE_BUILD)
	@echo "test-tile-tie: building the bench"
	@$(VERILATOR) $(TILE_TIE_FLAGS) --Mdir $(TILE_TIE_BUILD) -o rse_tile_tie_tb \
	  -f rtl/tile.f $(TILE_TIE_MODELS) $(TILE_TIE_BENCH) > $(TILE_TIE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TILE_TIE_BUILD)/build.log; echo "test-tile-tie: the bench did not build"; exit 1; }

# Run the committed cases, which pass only when BENCH PASS is the last line before the simulator's report
test-tile-tie: $(TILE_TIE_BUILD)/rse_tile_tie_tb $(TILE_TIE_CASES)
	@log=$(TILE_TIE_BUILD)/run.log; \
	$< +seed=1 > $$log 2>&1 || true; \
	grep -E '^case [0-9]+ (ready high|random ready):|errors in' $$log; \
	[ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q -E '%Error|BENCH FAIL' $$log \
	  || { tail -20 $$log; echo "test-tile-tie: FAIL, see $$log"; exit 1; }; \
	echo "test-tile-tie: PASS"

# Regenerate the cases from the model
tile-tie-cases:
	$(PYTHON) model/gen_tile_tie.py --out tests/cases/tile_tie

# Read h0_8 as odd in the sticky bit of t P(t) in a copy of the tile
# Every case sits on an exact tie of that rounding, so the bench must fail.
TILE_TIE_MUTANT ?= $(TILE_TIE_BUILD)_mutant
TILE_TIE_MUTANT_RTL = $(subst rtl/tile/rse_force_scale.sv,$(TILE_TIE_MUTANT)/rse_force_scale.sv,$(TILE_TIE_RTL))

$(TILE_TIE_MUTANT)/rse_force_scale.sv: rtl/tile/rse_force_scale.sv tb/unit/tile_tie.mk
	@mkdir -p $(TILE_TIE_MUTANT)
	@sed -e "s/64'(h0_8), 15)/64'(h0_8) | 64'd1, 15)/" $< > $@.part
	@[ "$$(grep -c -F "64'(h0_8) | 64'd1, 15)" $@.part)" = 1 ] \
	  || { echo "test-tile-tie-fails: no sticky bit of t P(t) to patch in $<"; exit 1; }
	@mv $@.part $@

$(TILE_TIE_MUTANT)/rse_tile_tie_tb: $(TILE_TIE_MUTANT_RTL) $(TILE_TIE_MODELS) $(TILE_TIE_BENCH)
	@echo "test-tile-tie-fails: building the patched tile"
	@$(VERILATOR) $(TILE_TIE_FLAGS) --Mdir $(TILE_TIE_MUTANT) -o rse_tile_tie_tb \
	  $(TILE_TIE_MUTANT_RTL) $(TILE_TIE_MODELS) $(TILE_TIE_BENCH) > $(TILE_TIE_MUTANT)/build.log 2>&1 \
	  || { tail -20 $(TILE_TIE_MUTANT)/build.log; echo "test-tile-tie-fails: the patched tile did not build"; exit 1; }

# Run the committed cases on the patched copy, which must fail on a force.
# The error limit lets the run go past the first $$error, so every mismatch is listed.
test-tile-tie-fails: $(TILE_TIE_MUTANT)/rse_tile_tie_tb $(TILE_TIE_CASES)
	@echo "test-tile-tie-fails: h0_8 read as odd in the sticky bit of t P(t)"
	@log=$(TILE_TIE_MUTANT)/run.log; \
	$< +seed=1 +verilator+error+limit+100 > $$log 2>&1 || true; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	  echo "test-tile-tie-fails: FAIL, the patched tile passed"; exit 1; \
	fi; \
	grep -q '^BENCH FAIL$$' $$log && grep -q -E 'case [0-9]+ cycle [0-9]+: return [0-9]+ slot .*, model slot ' $$log \
	  || { tail -20 $$log; echo "test-tile-tie-fails: FAIL, the run ended without a force mismatch, see $$log"; exit 1; }; \
	grep -E 'case [0-9]+ cycle [0-9]+: return [0-9]+ slot .*, model slot |errors in|^BENCH' $$log; \
	echo "test-tile-tie-fails: PASS, the patched tile fails the committed cases"
