# Atom load across core resets on the top, at 12 and at 6 tiles

LOAD_RESET_BUILD ?= build/unit/load_reset
LOAD_RESET_SEED ?= 1
LOAD_RESET_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v
LOAD_RESET_BENCH := tb/unit/rse_load_reset_tb.sv

.PHONY: test-load-reset

# $(call load_reset_run,FILE_LIST,LOG,NAME)
# The bench's own lines are shown as they come, and the whole output goes to the log.
define load_reset_run
@mkdir -p $(dir $(2))
@echo "test-load-reset: $(3): compiling and running the bench on $(1)"
@$(UNIT_BENCH_SIM) --top rse_load_reset_tb -f $(1) $(LOAD_RESET_MODELS) $(LOAD_RESET_BENCH) \
  +seed=$(LOAD_RESET_SEED) 2>&1 | tee $(2) | grep --line-buffered -E '^(load_reset|rse_load_reset_tb):' || true
@grep -q -x 'rse_load_reset_tb: PASS' $(2) && ! grep -q -E 'rse_load_reset_tb: FAIL|FATAL|Fatal|Error' $(2) \
  || { tail -5 $(2); echo "test-load-reset: $(3): FAIL, see $(2)"; exit 1; }
@echo "test-load-reset: $(3): PASS"
endef

# Copy the package with six tiles
$(LOAD_RESET_BUILD)/six/top.f: rtl/top.f rtl/common/rse_pkg.sv tb/unit/load_reset.mk
	@mkdir -p $(@D)
	@sed -e 's/localparam int TILES = [0-9]*;/localparam int TILES = 6;/' rtl/common/rse_pkg.sv > $(@D)/rse_pkg.sv
	@grep -q 'localparam int TILES = 6;' $(@D)/rse_pkg.sv \
	  || { echo "test-load-reset: no TILES to set in rtl/common/rse_pkg.sv"; exit 1; }
	@sed -e 's|^rtl/common/rse_pkg.sv$$|$(@D)/rse_pkg.sv|' rtl/top.f > $@.part
	@grep -q -x '$(@D)/rse_pkg.sv' $@.part || { echo "test-load-reset: rse_pkg.sv is not in rtl/top.f"; exit 1; }
	@mv $@.part $@

# Run the bench on the RTL, then on the six-tile copy
test-load-reset: $(LOAD_RESET_BUILD)/six/top.f
	$(call load_reset_run,rtl/top.f,$(LOAD_RESET_BUILD)/twelve/run.log,12 tiles)
	$(call load_reset_run,$<,$(LOAD_RESET_BUILD)/six/run.log,6 tiles)
