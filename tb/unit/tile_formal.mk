# Tile proofs of the mutants that no bench run can catch

TILE_FORMAL_BUILD ?= build/formal/tile
TILE_FORMAL_SOURCES := $(shell sed -e 's#//.*##' rtl/tile.f)
TILE_FORMAL_FILES := $(wildcard formal/tile/*.sv formal/tile/*.sby) formal/tile/prepare.py \
	formal/tile/run_sby.sh tb/models/ICGx1_ASAP7_75t_L.v
TILE_FORMAL_RUN := formal/tile/run_sby.sh $(TILE_FORMAL_BUILD)

.PHONY: test-tile-formal tile-formal-stage tile-formal-30 tile-formal-93 tile-formal-idle \
	tile-formal-lemmas tile-formal-97 tile-formal-top25

test-tile-formal: tile-formal-30 tile-formal-93 tile-formal-idle

tile-formal-stage: $(TILE_FORMAL_BUILD)/staged

# Copy the RTL without its assertions, the mutated copies and the jobs
$(TILE_FORMAL_BUILD)/staged: $(TILE_FORMAL_SOURCES) $(TILE_FORMAL_FILES)
	rm -rf $(TILE_FORMAL_BUILD)
	mkdir -p $(TILE_FORMAL_BUILD)
	$(PYTHON) formal/tile/prepare.py --out $(TILE_FORMAL_BUILD)/rtl $(TILE_FORMAL_SOURCES)
	$(PYTHON) formal/tile/prepare.py --out $(TILE_FORMAL_BUILD)/mutant --mutant tile30 \
	  --rename rse_pair_issue rtl/common/rse_pkg.sv rtl/tile/rse_pair_issue.sv
	$(PYTHON) formal/tile/prepare.py --out $(TILE_FORMAL_BUILD)/mutant93 --mutant tile93 \
	  $(TILE_FORMAL_SOURCES)
	$(PYTHON) formal/tile/prepare.py --out $(TILE_FORMAL_BUILD)/unmutated \
	  --rename rse_pair_issue rtl/common/rse_pkg.sv rtl/tile/rse_pair_issue.sv
	cp formal/tile/*.sv formal/tile/*.sby tb/models/ICGx1_ASAP7_75t_L.v $(TILE_FORMAL_BUILD)/
	touch $@

# Tile 30: the issue stage with and without the pair_valid reset
tile-formal-30: $(TILE_FORMAL_BUILD)/staged
	$(TILE_FORMAL_RUN) pair_valid.sby prove PASS
	$(TILE_FORMAL_RUN) pair_valid.sby two_cycle_reset PASS
	$(TILE_FORMAL_RUN) pair_valid.sby one_cycle_reset FAIL
	$(TILE_FORMAL_RUN) pair_valid.sby unmutated_one_cycle_reset PASS
	$(TILE_FORMAL_RUN) pair_valid.sby reach_issue FAIL
	$(TILE_FORMAL_RUN) pair_valid.sby reach_window FAIL

# Tile 93: the neighbor return register is never sent after a load on the last flag alone
tile-formal-93: $(TILE_FORMAL_BUILD)/staged
	$(TILE_FORMAL_RUN) tile93.sby prove PASS
	$(TILE_FORMAL_RUN) tile93.sby no_reset FAIL
	$(TILE_FORMAL_RUN) tile93.sby reach_wait FAIL
	$(TILE_FORMAL_RUN) tile93.sby reach_late_last FAIL
	$(TILE_FORMAL_RUN) tile93.sby ghost_every_cycle FAIL
	$(TILE_FORMAL_RUN) tile93.sby mutant_rtl PASS

# Tile 97 and top 25: the idle terms, with the pair order and emit lemmas they assume
tile-formal-idle: tile-formal-97 tile-formal-top25

tile-formal-lemmas: $(TILE_FORMAL_BUILD)/staged
	$(TILE_FORMAL_RUN) tile_idle.sby order PASS
	$(TILE_FORMAL_RUN) tile_idle.sby order_early FAIL
	$(TILE_FORMAL_RUN) tile_idle.sby emit PASS
	$(TILE_FORMAL_RUN) tile_idle.sby emit_stale FAIL

tile-formal-97: tile-formal-lemmas
	$(TILE_FORMAL_RUN) tile_idle.sby tile97 PASS
	$(TILE_FORMAL_RUN) tile_idle.sby tile97_visible FAIL

tile-formal-top25: tile-formal-lemmas
	$(TILE_FORMAL_RUN) tile_idle.sby top25 PASS
	$(TILE_FORMAL_RUN) tile_idle.sby top25_visible FAIL
