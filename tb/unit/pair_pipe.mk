# Pair pipeline unit test

SIM ?= verilator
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

.PHONY: test-pair-pipe pair-pipe-vectors

# Run the testbench on the committed vectors
test-pair-pipe: $(PAIR_PIPE_BUILD)/rse_pair_pipe_tb
	$(PAIR_PIPE_BUILD)/rse_pair_pipe_tb +groups=$(PAIR_PIPE_CASES)/groups.hex +pairs=$(PAIR_PIPE_CASES)/pairs.hex

$(PAIR_PIPE_BUILD)/rse_pair_pipe_tb: $(PAIR_PIPE_SOURCES)
	mkdir -p $(PAIR_PIPE_BUILD)
	$(SIM) --binary -j $(PAIR_PIPE_JOBS) --top-module rse_pair_pipe_tb --Mdir $(PAIR_PIPE_BUILD) -o rse_pair_pipe_tb $(PAIR_PIPE_SOURCES)

# Regenerate the vectors from the model
pair-pipe-vectors:
	python3 model/gen_pair_vectors.py $(PAIR_PIPE_CASES)
