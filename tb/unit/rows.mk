# Pair tile rounding rows on the engine bench

ROWS_JOBS ?= 4
ROWS_BUILD ?= build/unit/rows
ROWS_CASE := tests/cases/rows
ROWS_CASE_FILES := $(ROWS_CASE)/atoms.hex $(ROWS_CASE)/run0.hex $(ROWS_CASE)/forces0.hex
ROWS_RUN := +test=stalls +case=rows +period_ns=0.709
ROWS_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v
ROWS_BENCH := tb/rse_tb.sv tb/rse_tb_tests.svh
ROWS_RTL = $(shell cat rtl/top.f)
ROWS_FLAGS := --binary --timing --timescale 1ns/1ps -Itb --top-module rse_tb -Wno-fatal \
  --x-initial unique --x-assign unique --build-jobs $(ROWS_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
ROWS_MISMATCH := ^ERROR at core cycle [0-9]+: rows run 0 slot [0-9]+: force [0-9a-f]+, expected [0-9a-f]+$$

.PHONY: test-rows test-rows-fails rows-case

# $(call rows_build,FOLDER,FILE_LIST,TARGET)
define rows_build
@mkdir -p $(1)
@echo "$(3): building the bench in $(1)"
@$(UNIT_BUILD) $(ROWS_FLAGS) -Mdir $(1) -o rse_tb -f $(2) $(ROWS_MODELS) tb/rse_tb.sv \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "$(3): the bench did not build"; exit 1; }
endef

# $(call rows_patch,SOURCE,SED_SCRIPT,NEW_LINE,TARGET_FILE)
# The copy must differ from the source in exactly the one line.
define rows_patch
@mkdir -p $(dir $(4))
@sed -e "$(2)" $(1) > $(4).part
@[ "$$(grep -c -F "$(3)" $(4).part)" = 1 ] && [ "$$(diff $(1) $(4).part | grep -c '^>')" = 1 ] \
  || { echo "test-rows-fails: the patch of $(1) did not apply"; exit 1; }
@sed -e "s|^$(1)$$|$(4)|" rtl/top.f > $(dir $(4))top.f
@[ "$$(grep -c -x -F "$(4)" $(dir $(4))top.f)" = 1 ] \
  || { echo "test-rows-fails: $(1) is not in rtl/top.f"; exit 1; }
@mv $(4).part $(4)
endef

# Build the bench on the RTL and run the case
$(ROWS_BUILD)/rtl/rse_tb: rtl/top.f $(ROWS_RTL) $(ROWS_MODELS) $(ROWS_BENCH)
	$(call rows_build,$(ROWS_BUILD)/rtl,rtl/top.f,test-rows)

test-rows: $(ROWS_BUILD)/rtl/rse_tb $(ROWS_CASE_FILES)
	@log=$(ROWS_BUILD)/rtl/run.log; \
	$< $(ROWS_RUN) > $$log 2>&1 || true; \
	grep -E '^rows run 0: [0-9]+ records' $$log || true; \
	[ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ] \
	  || { grep -E '^ERROR' $$log | head -10; echo "test-rows: FAIL, see $$log"; exit 1; }; \
	echo "test-rows: PASS"

# Regenerate the case from the model
rows-case:
	$(PYTHON) model/gen_row_cases.py --out $(ROWS_CASE)

# Hold the sticky bit of s = m y at one in a copy of the scaled distance
$(ROWS_BUILD)/sticky/rse_scaled_distance.sv: rtl/tile/rse_scaled_distance.sv tb/unit/rows.mk
	$(call rows_patch,rtl/tile/rse_scaled_distance.sv,s/s_sticky1 <= product_sticky(.*);/s_sticky1 <= 1'b1;/,s_sticky1 <= 1'b1;,$@)

$(ROWS_BUILD)/sticky/rse_tb: $(ROWS_BUILD)/sticky/rse_scaled_distance.sv $(ROWS_RTL) $(ROWS_MODELS) $(ROWS_BENCH)
	$(call rows_build,$(ROWS_BUILD)/sticky,$(ROWS_BUILD)/sticky/top.f,test-rows-fails)

# Drop the carry row of g from the low half of qi qj g in a copy of the force scale
$(ROWS_BUILD)/row/rse_force_scale.sv: rtl/tile/rse_force_scale.sv tb/unit/rows.mk
	$(call rows_patch,rtl/tile/rse_force_scale.sv,s/assign g_w_row = .*;/assign g_w_row = 1'b0;/,assign g_w_row = 1'b0;,$@)

$(ROWS_BUILD)/row/rse_tb: $(ROWS_BUILD)/row/rse_force_scale.sv $(ROWS_RTL) $(ROWS_MODELS) $(ROWS_BENCH)
	$(call rows_build,$(ROWS_BUILD)/row,$(ROWS_BUILD)/row/top.f,test-rows-fails)

# Run the case on each patched copy, which must end on a force mismatch
test-rows-fails: $(ROWS_BUILD)/sticky/rse_tb $(ROWS_BUILD)/row/rse_tb $(ROWS_CASE_FILES)
	@for copy in sticky row; do \
	  log=$(ROWS_BUILD)/$$copy/run.log; \
	  echo "test-rows-fails: running the case with the $$copy patch"; \
	  $(ROWS_BUILD)/$$copy/rse_tb $(ROWS_RUN) > $$log 2>&1 || true; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" != "BENCH FAIL" ]; then \
	    tail -20 $$log; echo "test-rows-fails: FAIL, the $$copy patch did not fail the bench, see $$log"; exit 1; \
	  fi; \
	  grep -q -E '$(ROWS_MISMATCH)' $$log \
	    || { tail -20 $$log; echo "test-rows-fails: FAIL, the $$copy patch failed without a force mismatch, see $$log"; exit 1; }; \
	  grep -E '$(ROWS_MISMATCH)|^BENCH' $$log; \
	done
	@echo "test-rows-fails: PASS, both patched copies fail the case"
