# Scan shift and four-state runs

SCAN_BUILD ?= build/scan
SCAN_TILE_RESULTS := build/tile/flow/results/asap7/rse_tile/base
SCAN_TOP_RESULTS := build/top/flow/results/asap7/rse_top/base
SCAN_TILE_NETLIST ?= $(SCAN_TILE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/6_final.v
SCAN_TILE_DIR ?= $(SCAN_BUILD)/tile
SCAN_TOP_DIR ?= $(SCAN_BUILD)/top
# The runs compare against the traced lengths unless told otherwise.
SCAN_TILE_LENGTHS ?= $(SCAN_TILE_DIR)/chains.mem
SCAN_TOP_LENGTHS ?= $(SCAN_TOP_DIR)/chains.mem
SCAN_ICG_MODEL := tb/models/ICGx1_ASAP7_75t_L.v tb/models/ICGx2_ASAP7_75t_L.v
SCAN_ICG_CELLS := ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
SCAN_SRAM_MODEL := tb/models/fakeram_256x128.v

.PHONY: scan-tile scan-top xcheck-tile xcheck-top xcheck-tile-netlist xcheck-top-netlist

# Pass on the bench's own verdict only, so that a run that stops early fails.
# $(call scan_verdict,LOG,WORD,NAME,STATUS)
define scan_verdict
grep -E '^$(2) (PASS|FAIL)$$' $(1) > /dev/null || { tail -20 $(1); echo "$(3): the run did not finish"; exit 1; }; \
if [ $(4) -ne 0 ] || ! grep -qx '$(2) PASS' $(1); then echo "$(3): FAIL, see $(1)"; exit 1; fi; \
echo "$(3): PASS"
endef

# Write cell models for the cells of each level's netlists
$(SCAN_TILE_DIR)/cells.v: $(SCAN_TILE_NETLIST) tb/scan/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tb/scan/cell_models.py $(foreach lib,$(KIT_SLOW_LIBS),--lib $(lib)) \
	  --netlist $(SCAN_TILE_NETLIST) $(foreach cell,$(SCAN_ICG_CELLS),--skip $(cell)) -o $@

$(SCAN_TOP_DIR)/cells.v: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) tb/scan/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tb/scan/cell_models.py $(foreach lib,$(KIT_SLOW_LIBS),--lib $(lib)) \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) \
	  $(foreach cell,$(SCAN_ICG_CELLS),--skip $(cell)) --skip fakeram_256x128 -o $@

# Trace the chains of each netlist
# The top's trace takes each tile chain's length and polarity from the
# tile's own trace.
$(SCAN_TILE_DIR)/chains.mem: $(SCAN_TILE_NETLIST) $(SCAN_TILE_DIR)/cells.v tb/scan/trace_chains.py
	@echo "scan: tracing the tile's chains"
	$(PYTHON) tb/scan/trace_chains.py $(SCAN_TILE_NETLIST) --top rse_tile --cells $(SCAN_TILE_DIR)/cells.v \
	  $(foreach model,$(SCAN_ICG_MODEL),--module $(model)) --table $(SCAN_TILE_DIR)/chains.txt --lengths $@.part
	mv $@.part $@

$(SCAN_TOP_DIR)/chains.mem: $(SCAN_TOP_NETLIST) $(SCAN_TOP_DIR)/cells.v $(SCAN_TILE_DIR)/chains.mem tb/scan/trace_chains.py
	@echo "scan: tracing the top's chains through the tiles"
	$(PYTHON) tb/scan/trace_chains.py $(SCAN_TOP_NETLIST) --top rse_top --cells $(SCAN_TOP_DIR)/cells.v \
	  $(foreach model,$(SCAN_ICG_MODEL),--module $(model)) --module $(SCAN_SRAM_MODEL) --module $(SCAN_TILE_NETLIST) \
	  --macro-chains rse_tile=$(SCAN_TILE_DIR)/chains.mem --table $(SCAN_TOP_DIR)/chains.txt --lengths $@.part
	mv $@.part $@

# Shift a random pattern through every chain of the routed tile
SCAN_TILE_FILES = rtl/common/rse_pkg.sv $(SCAN_TILE_DIR)/cells.v $(SCAN_ICG_MODEL) $(SCAN_TILE_NETLIST) \
  tb/scan/scan_shift_checker.sv tb/scan/rse_tile_scan_tb.sv

scan-tile: $(SCAN_TILE_LENGTHS) $(SCAN_TILE_DIR)/cells.v
	@echo "scan: shifting through the tile's chains"
	@start=$$EPOCHREALTIME; status=0; \
	$(call gate_run,rse_tile_scan_tb,$(SCAN_TILE_FILES),$(SCAN_TILE_DIR)/shift.log,+chains=$(SCAN_TILE_LENGTHS)) \
	  || status=$$?; \
	grep -E '^scan: chain' $(SCAN_TILE_DIR)/shift.log || true; \
	printf 'scan: tile run %.1f s\n' "$$(awk "BEGIN { print $$EPOCHREALTIME - $$start }")"; \
	$(call scan_verdict,$(SCAN_TILE_DIR)/shift.log,SCAN,scan-tile,$$status)

# Shift through every chain of the routed top, with the routed tile in each
# of the twelve tile places and the SRAM model in each bank
SCAN_TOP_FILES = rtl/common/rse_pkg.sv $(SCAN_TOP_DIR)/cells.v $(SCAN_ICG_MODEL) $(SCAN_SRAM_MODEL) \
  $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/scan_shift_checker.sv tb/scan/rse_top_scan_tb.sv

scan-top: $(SCAN_TOP_LENGTHS) $(SCAN_TOP_DIR)/cells.v
	@echo "scan: shifting through the top's chains"
	@start=$$EPOCHREALTIME; status=0; \
	$(call gate_run,rse_top_scan_tb,$(SCAN_TOP_FILES),$(SCAN_TOP_DIR)/shift.log,+chains=$(SCAN_TOP_LENGTHS)) \
	  || status=$$?; \
	echo "scan: $$(grep -cE '^scan: chain .* pass$$' $(SCAN_TOP_DIR)/shift.log || true) chains passed"; \
	grep -E '^scan: chain .* FAIL$$' $(SCAN_TOP_DIR)/shift.log || true; \
	printf 'scan: top run %.1f s\n' "$$(awk "BEGIN { print $$EPOCHREALTIME - $$start }")"; \
	$(call scan_verdict,$(SCAN_TOP_DIR)/shift.log,SCAN,scan-top,$$status)

# Four-state runs from an unknown start through reset and a short job
# Every control output must be 0 or 1 in every cycle once its reset has taken
# hold, and every data output whenever its valid is high.
SCAN_XCHECK_DIR ?= $(SCAN_BUILD)/xcheck
SCAN_TILE_RTL ?= -f rtl/tile.f
SCAN_TOP_RTL ?= -f rtl/top.f
SCAN_RELEASE_ORDERS := core_first axi_first together

# $(call xcheck_runs,RUNNER,TOP,FILES,NAME,ORDERS)
define xcheck_runs
@mkdir -p $(SCAN_XCHECK_DIR)
@for order in $(5); do \
  log=$(SCAN_XCHECK_DIR)/$(4)-$$order.log; \
  start=$$EPOCHREALTIME; status=0; \
  $(call $(1),$(2),$(3),$$log,+release=$$order) || status=$$?; \
  grep -E '^xcheck: [0-9]+ (core )?cycles' $$log || true; \
  printf '$(4) (%s): %.1f s\n' $$order "$$(awk "BEGIN { print $$EPOCHREALTIME - $$start }")"; \
  $(call scan_verdict,$$log,XCHECK,$(4) ($$order),$$status); \
done
endef

XCHECK_TILE_FILES = $(SCAN_TILE_RTL) $(SCAN_ICG_MODEL) tb/xcheck/rse_tile_xcheck_tb.sv
XCHECK_TOP_FILES = $(SCAN_TOP_RTL) $(SCAN_SRAM_MODEL) $(SCAN_ICG_MODEL) tb/xcheck/rse_top_xcheck_tb.sv
XCHECK_TILE_GATES = rtl/common/rse_pkg.sv $(SCAN_TILE_DIR)/cells.v $(SCAN_ICG_MODEL) $(SCAN_TILE_NETLIST) \
  tb/xcheck/rse_tile_xcheck_tb.sv
XCHECK_TOP_GATES = rtl/common/rse_pkg.sv $(SCAN_TOP_DIR)/cells.v $(SCAN_ICG_MODEL) $(SCAN_SRAM_MODEL) \
  $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) tb/xcheck/rse_top_xcheck_tb.sv

xcheck-tile:
	@echo "xcheck: pair tile RTL"
	$(call xcheck_runs,four_state_run,rse_tile_xcheck_tb,$(XCHECK_TILE_FILES),xcheck-tile,rst_n)

xcheck-top:
	@echo "xcheck: top RTL with the tile RTL"
	$(call xcheck_runs,four_state_run,rse_top_xcheck_tb,$(XCHECK_TOP_FILES),xcheck-top,$(SCAN_RELEASE_ORDERS))

xcheck-tile-netlist: $(SCAN_TILE_DIR)/cells.v
	@echo "xcheck: routed tile netlist"
	$(call xcheck_runs,gate_run,rse_tile_xcheck_tb,$(XCHECK_TILE_GATES),xcheck-tile-netlist,rst_n)

xcheck-top-netlist: $(SCAN_TOP_DIR)/cells.v
	@echo "xcheck: routed top netlist with the routed tile netlist"
	$(call xcheck_runs,gate_run,rse_top_xcheck_tb,$(XCHECK_TOP_GATES),xcheck-top-netlist,$(SCAN_RELEASE_ORDERS))
