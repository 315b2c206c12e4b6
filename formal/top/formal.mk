# Proofs for the top's surviving mutants

FORMAL_TOP_BUILD ?= build/formal/top
SBY ?= sby
FORMAL_TOP_MUTANTS := walker_bit5 walker_bit4 bus_bank5 scan_batch16 scan_empty

# Each proof as FILE:TASK. The first list must pass, and each task of the
# second must end in a counterexample, which shows that its proof can fail.
FORMAL_TOP_PROOFS := walker_last_step:proof atom_bus_bank:proof atom_network_read:proof \
  planner_length:proof scan_items:proof
FORMAL_TOP_FAILS := walker_last_step:unbounded_length walker_last_step:bit4_mutant \
  atom_bus_bank:untied_reads atom_bus_bank:leaking_bus atom_network_read:wrong_bank \
  planner_length:unbounded_counts planner_length:empty_items \
  scan_items:batch16_mutant scan_items:empty_mutant

.PHONY: formal-top formal-top-fails formal-top-planner

# Write the mutated RTL copies that the proofs read
$(FORMAL_TOP_BUILD)/%.sv: formal/top/make_mutant.py rtl/top/rse_tile_walker.sv rtl/top/rse_atom_bus.sv \
  rtl/top/rse_cell_scan.sv
	$(PYTHON) formal/top/make_mutant.py $* --out $@

# $(call formal_top_run,FILE:TASK,EXPECTED_RC)
define formal_top_run
file=$$(echo $(1) | cut -d: -f1); task=$$(echo $(1) | cut -d: -f2); \
dir=$(CURDIR)/$(FORMAL_TOP_BUILD)/$$file-$$task; \
echo "formal: $$file $$task"; \
rc=0; (cd formal/top && timeout 1800 $(SBY) -f -d $$dir $$file.sby $$task > $$dir.log 2>&1) || rc=$$?; \
grep -h 'DONE' $$dir.log | tail -1; \
if [ $$rc -ne $(2) ]; then echo "formal: $$file $$task returned $$rc, expected $(2); see $$dir.log"; exit 1; fi
endef

formal-top: $(FORMAL_TOP_MUTANTS:%=$(FORMAL_TOP_BUILD)/%.sv)
	@for proof in $(FORMAL_TOP_PROOFS); do $(call formal_top_run,$$proof,0); done
	@echo "formal: every proof passed"

formal-top-fails: $(FORMAL_TOP_MUTANTS:%=$(FORMAL_TOP_BUILD)/%.sv)
	@for proof in $(FORMAL_TOP_FAILS); do $(call formal_top_run,$$proof,2); done
	@echo "formal: every weakened proof failed"

# The planner's segment bound, which the walker proof assumes, and the scan
# items that the planner proof assumes
formal-top-planner: $(FORMAL_TOP_MUTANTS:%=$(FORMAL_TOP_BUILD)/%.sv)
	@for proof in planner_length:proof scan_items:proof; do $(call formal_top_run,$$proof,0); done
