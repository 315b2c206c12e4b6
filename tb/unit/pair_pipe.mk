# Pair pipeline unit test

SIM ?= $(UNIT_BUILD)
PAIR_PIPE_JOBS ?= 4
PAIR_PIPE_BUILD ?= build/unit/pair_pipe
PAIR_PIPE_CASES := tests/cases/pair_pipe
PAIR_PIPE_SOURCES := \
	rtl/common/rse_pkg.sv \
	rtl/common/rse_clock_gate.sv \
	tb/models/ICGx1_ASAP7_75t_L.v \
	rtl/tile/rse_delay.sv \
	rtl/tile/rse_distance.sv \
	rtl/tile/rse_rsqrt.sv \
	rtl/tile/rse_scaled_distance.sv \
	rtl/tile/rse_divide.sv \
	rtl/tile/rse_exp.sv \
	rtl/tile/rse_erfc.sv \
	rtl/tile/rse_force_scale.sv \
	rtl/tile/rse_pair_pipe.sv \
	tb/unit/rse_pair_pipe_tb.sv

.PHONY: test-pair-pipe test-pair-pipe-model test-pair-pipe-fails pair-pipe-vectors

# Check the model's rounding of the seed and Horner steps, on which the vectors rest
test-pair-pipe-model:
	$(PYTHON) model/check_rounding.py

# Run the testbench on the committed vectors
test-pair-pipe: test-pair-pipe-model $(PAIR_PIPE_BUILD)/rse_pair_pipe_tb
	$(PAIR_PIPE_BUILD)/rse_pair_pipe_tb +groups=$(PAIR_PIPE_CASES)/groups.hex +pairs=$(PAIR_PIPE_CASES)/pairs.hex

$(PAIR_PIPE_BUILD)/rse_pair_pipe_tb: $(PAIR_PIPE_SOURCES)
	mkdir -p $(PAIR_PIPE_BUILD)
	$(SIM) --binary -j $(PAIR_PIPE_JOBS) --top-module rse_pair_pipe_tb --Mdir $(PAIR_PIPE_BUILD) -o rse_pair_pipe_tb $(PAIR_PIPE_SOURCES)

# Regenerate the vectors from the model
pair-pipe-vectors:
	python3 model/gen_pair_vectors.py $(PAIR_PIPE_CASES)

# Read h0_8 as odd in the sticky bit of t P(t) in a copy of the force scale
# The bench must then fail on a force, which the erfc tie pairs make sure of.
PAIR_PIPE_MUTANT ?= $(PAIR_PIPE_BUILD)_mutant
PAIR_PIPE_MUTANT_SOURCES := $(subst rtl/tile/rse_force_scale.sv,$(PAIR_PIPE_MUTANT)/rse_force_scale.sv,$(PAIR_PIPE_SOURCES))

$(PAIR_PIPE_MUTANT)/rse_force_scale.sv: rtl/tile/rse_force_scale.sv tb/unit/pair_pipe.mk
	@mkdir -p $(PAIR_PIPE_MUTANT)
	@sed -e "s/product_sticky(64'(t8), 64'(h0_8), 15)/product_sticky(64'(t8), 64'(h0_8) | 64'd1, 15)/" $< > $@.part
	@[ "$$(grep -c -F "64'(h0_8) | 64'd1, 15)" $@.part)" = 1 ] \
	  || { echo "test-pair-pipe-fails: no sticky bit of t P(t) to patch in $<"; exit 1; }
	@mv $@.part $@

$(PAIR_PIPE_MUTANT)/rse_pair_pipe_tb: $(PAIR_PIPE_MUTANT_SOURCES)
	@echo "test-pair-pipe-fails: building the patched pipeline"
	@$(SIM) --binary -j $(PAIR_PIPE_JOBS) --top-module rse_pair_pipe_tb --Mdir $(PAIR_PIPE_MUTANT) -o rse_pair_pipe_tb \
	  $(PAIR_PIPE_MUTANT_SOURCES) > $(PAIR_PIPE_MUTANT)/build.log 2>&1 \
	  || { tail -20 $(PAIR_PIPE_MUTANT)/build.log; echo "test-pair-pipe-fails: the patched pipeline did not build"; exit 1; }

# Run the committed vectors on the patched copy, which must fail on a force
test-pair-pipe-fails: $(PAIR_PIPE_MUTANT)/rse_pair_pipe_tb
	@echo "test-pair-pipe-fails: h0_8 read as odd in the sticky bit of t P(t)"
	@log=$(PAIR_PIPE_MUTANT)/run.log; \
	if $< +groups=$(PAIR_PIPE_CASES)/groups.hex +pairs=$(PAIR_PIPE_CASES)/pairs.hex > $$log 2>&1; then \
	  grep '^pair_pipe:' $$log; echo "test-pair-pipe-fails: FAIL, the patched pipeline passed"; exit 1; \
	fi; \
	grep -q -E '^pair_pipe: [0-9]+ passed, [1-9][0-9]* failed$$' $$log && grep -q -E '^FAIL cycle [0-9]+: pair [0-9]+ force ' $$log \
	  || { tail -20 $$log; echo "test-pair-pipe-fails: FAIL, the run ended without a force mismatch, see $$log"; exit 1; }; \
	grep -E '^(FAIL cycle|pair_pipe:)' $$log; \
	echo "test-pair-pipe-fails: PASS, the patched pipeline fails the committed vectors"
