# Checks across the hierarchy

HIER_BUILD := build/hier
HIER_THREADS ?= 4
HIER_CORNERS := SS TT FF

# The specification's limits
HIER_LATENCY_LIMIT = 650
HIER_SKEW_LIMIT = 120
HIER_PORT_LATENCY_MIN = 600
HIER_SLVT_LIMIT = 32

# Routed levels as they stand
# Plain file names, so that these checks take whatever the top and tile
# flows last wrote and never start those flows themselves.
HIER_TOP_RESULTS := build/top/flow/results/asap7/rse_top/base
HIER_TILE_RESULTS := build/tile/flow/results/asap7/rse_tile/base
HIER_FUNC_SDC := constraints/rse_top_func.sdc
HIER_SHIFT_SDC := constraints/rse_top_shift.sdc

# Libraries and checks of each corner
# The SRAM has a typical view only, which serves every corner.
HIER_LIBS_SS = $(KIT_SLOW_LIBS) $(KIT_LIB_DIR)/fakeram_256x128.lib
HIER_LIBS_TT = $(KIT_TYPICAL_LIBS) $(KIT_LIB_DIR)/fakeram_256x128.lib
HIER_LIBS_FF = $(KIT_FAST_LIBS) $(KIT_LIB_DIR)/fakeram_256x128.lib
HIER_CHECK_SS = setup
HIER_CHECK_TT = none
HIER_CHECK_FF = hold

.PHONY: hier-timing hier-clocks hier-slvt hier-check

hier-check: hier-timing hier-clocks hier-slvt

# Copy the netlists and parasitics of both levels
# Either level may be routed again while these checks run, so every corner
# reads one copy and the corners never mix two layouts.
HIER_INPUTS = $(HIER_BUILD)/inputs/rse_top.v $(HIER_BUILD)/inputs/rse_top.spef \
  $(HIER_BUILD)/inputs/rse_tile.v $(HIER_BUILD)/inputs/rse_tile.spef

$(HIER_INPUTS) &: $(HIER_TOP_RESULTS)/6_final.v $(HIER_TOP_RESULTS)/6_final.spef \
  $(HIER_TILE_RESULTS)/6_final.v $(HIER_TILE_RESULTS)/6_final.spef
	@echo "hier: copying the routed netlists and parasitics"
	mkdir -p $(HIER_BUILD)/inputs
	cp $(HIER_TOP_RESULTS)/6_final.v $(HIER_BUILD)/inputs/rse_top.v
	cp $(HIER_TOP_RESULTS)/6_final.spef $(HIER_BUILD)/inputs/rse_top.spef
	cp $(HIER_TILE_RESULTS)/6_final.v $(HIER_BUILD)/inputs/rse_tile.v
	cp $(HIER_TILE_RESULTS)/6_final.spef $(HIER_BUILD)/inputs/rse_tile.spef

# Flat timing, one corner a session
# Corners are never loaded together, because the clock latencies of one
# corner then leak into the views of another.
$(HIER_BUILD)/%/summary.txt: FLOW_THREADS = $(HIER_THREADS)
$(HIER_BUILD)/%/summary.txt: $(HIER_INPUTS) $(HIER_FUNC_SDC) $(HIER_SHIFT_SDC) scripts/hier/flat_timing.tcl
	@echo "hier: flat timing at $*"
	mkdir -p $(@D)
	@HIER_CORNER=$* HIER_CHECK=$(HIER_CHECK_$*) HIER_OUT=$(@D) HIER_LIBS='$(HIER_LIBS_$*)' \
	  HIER_TOP_NETLIST=$(HIER_BUILD)/inputs/rse_top.v HIER_TOP_SPEF=$(HIER_BUILD)/inputs/rse_top.spef \
	  HIER_TILE_NETLIST=$(HIER_BUILD)/inputs/rse_tile.v HIER_TILE_SPEF=$(HIER_BUILD)/inputs/rse_tile.spef \
	  HIER_FUNC_SDC=$(HIER_FUNC_SDC) HIER_SHIFT_SDC=$(HIER_SHIFT_SDC) \
	  $(call layout_session,scripts/hier/flat_timing.tcl,$(@D)/session.log)
	grep -E '^flat timing' $(@D)/session.log

hier-timing: $(HIER_BUILD)/SS/summary.txt $(HIER_BUILD)/FF/summary.txt
	$(PYTHON) flow/common/check_pending.py --report $(HIER_BUILD)/SS/summary.txt \
	  --figure '^func setup wns (\S+) ps' --min 0 --key hier_func_setup
	$(PYTHON) flow/common/check_pending.py --report $(HIER_BUILD)/SS/summary.txt \
	  --figure '^shift setup wns (\S+) ps' --min 0 --key hier_shift_setup
	$(PYTHON) flow/common/check_pending.py --report $(HIER_BUILD)/FF/summary.txt \
	  --figure '^func hold wns (\S+) ps' --min 0 --key hier_func_hold
	$(PYTHON) flow/common/check_pending.py --report $(HIER_BUILD)/FF/summary.txt \
	  --figure '^shift hold wns (\S+) ps' --min 0 --key hier_shift_hold

# Clock latency and skew from the timing sessions
$(HIER_BUILD)/clock_latency.txt: $(foreach corner,$(HIER_CORNERS),$(HIER_BUILD)/$(corner)/summary.txt) \
  scripts/hier/clock_latency.py
	@echo "hier: clock latency"
	$(PYTHON) scripts/hier/clock_latency.py $(foreach corner,$(HIER_CORNERS),--corner $(corner)=$(HIER_BUILD)/$(corner)) \
	  --budget-corner SS --report $@.part --summary $(HIER_BUILD)/clock_checks.txt
	mv $@.part $@

hier-clocks: $(HIER_BUILD)/clock_latency.txt
	$(PYTHON) flow/common/check_pending.py --report $(HIER_BUILD)/clock_checks.txt \
	  --figure '^latency max (\S+) ps' --max $(HIER_LATENCY_LIMIT) --key hier_clock_latency
	$(PYTHON) flow/common/check_pending.py --report $(HIER_BUILD)/clock_checks.txt \
	  --figure '^skew (\S+) ps' --max $(HIER_SKEW_LIMIT) --key hier_clock_skew
	$(PYTHON) flow/common/check_pending.py --report $(HIER_BUILD)/clock_checks.txt \
	  --figure '^crossing skew (\S+) ps' --max $(HIER_SKEW_LIMIT) --key hier_crossing_skew
	$(PYTHON) flow/common/check_pending.py --report $(HIER_BUILD)/clock_checks.txt \
	  --figure '^port latency min (\S+) ps' --min $(HIER_PORT_LATENCY_MIN) --key hier_port_latency_min
	$(PYTHON) flow/common/check_pending.py --report $(HIER_BUILD)/clock_checks.txt \
	  --figure '^port latency max (\S+) ps' --max $(HIER_LATENCY_LIMIT) --key hier_port_latency_max

# SLVT share of each level and of the whole block
$(HIER_BUILD)/slvt.txt: $(HIER_TOP_RESULTS)/6_final.def $(HIER_TILE_RESULTS)/6_final.def scripts/hier/slvt_share.py
	@echo "hier: SLVT share"
	mkdir -p $(@D)
	$(PYTHON) scripts/hier/slvt_share.py --top $(HIER_TOP_RESULTS)/6_final.def \
	  --tile $(HIER_TILE_RESULTS)/6_final.def --report $@.part
	mv $@.part $@

hier-slvt: $(HIER_BUILD)/slvt.txt
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^top SLVT .*\((\S+)%\)' \
	  --max $(HIER_SLVT_LIMIT) --key hier_slvt_top
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^tile SLVT .*\((\S+)%\)' \
	  --max $(HIER_SLVT_LIMIT) --key hier_slvt_tile
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^all SLVT .*\((\S+)%\)' \
	  --max $(HIER_SLVT_LIMIT) --key hier_slvt_all
