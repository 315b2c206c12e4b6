# Timing models for the level above

# The layout tool's extracted models stay as the layout flows read them.
# The hand-off models are those with every port arc set from the timed
# layout: the top's against the routed top with the routed tile linked
# flat, the tile's against the same flat session at each tile's pins.
# Every session loads one corner and one mode.
MODEL_BUILD := build/models
MODEL_MODES := func shift
MODEL_CORNERS := SS TT FF
MODEL_KIT_LIBS_SS = $(KIT_SLOW_LIBS)
MODEL_KIT_LIBS_TT = $(KIT_TYPICAL_LIBS)
MODEL_KIT_LIBS_FF = $(KIT_FAST_LIBS)
MODEL_SRAM_LIB = $(KIT_LIB_DIR)/fakeram_256x128.lib
MODEL_TIMED_BY_TOP = the routed top timed with the routed tile linked flat
MODEL_TIMED_BY_TILE = the routed tile timed flat under the routed top, at each of the twelve instances

# Damaged copy for the check's own test
MODEL_DAMAGED_PIN = s_axi_rdata[31]
MODEL_DAMAGED_BY = 5

.PHONY: models models-check-fails

models: $(MODEL_BUILD)/top_check.txt $(MODEL_BUILD)/tile_check.txt

define model_flat
# The layout timed flat, at the top's ports and at every tile pin
$(MODEL_BUILD)/flat/$(1)_$(2)/pins.tsv $(MODEL_BUILD)/flat/$(1)_$(2)/ports.tsv &: $(HIER_INPUTS) \
  $(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc scripts/handoff/tile_pin_slacks.tcl scripts/handoff/port_table.tcl
	@echo "models: flat timing, $(1) mode at $(2)"
	mkdir -p $(MODEL_BUILD)/flat/$(1)_$(2)
	@PIN_VIEW=flat PIN_LIBS='$(MODEL_KIT_LIBS_$(2)) $(MODEL_SRAM_LIB)' \
	  PIN_NETLIST=$(HIER_BUILD)/inputs/rse_top.v PIN_SPEF=$(HIER_BUILD)/inputs/rse_top.spef \
	  PIN_TILE_NETLIST=$(HIER_BUILD)/inputs/rse_tile.v PIN_TILE_SPEF=$(HIER_BUILD)/inputs/rse_tile.spef \
	  PIN_SDC=$(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc PIN_OUT=$(MODEL_BUILD)/flat/$(1)_$(2)/pins.tsv \
	  PIN_PORTS_OUT=$(MODEL_BUILD)/flat/$(1)_$(2)/ports.tsv \
	  $(call layout_session,scripts/handoff/tile_pin_slacks.tcl,$(MODEL_BUILD)/flat/$(1)_$(2)/session.log)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_flat,$(mode),$(corner)))))

define model_sessions
# The routed top with each of the tile's models
$(MODEL_BUILD)/tile_$(3)/$(1)_$(2).tsv: $(TOP_RESULTS)/6_final.odb $(4) $(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc \
  scripts/handoff/tile_pin_slacks.tcl scripts/handoff/port_table.tcl
	@echo "models: tile pins with the $(3) tile model, $(1) mode at $(2)"
	mkdir -p $(MODEL_BUILD)/tile_$(3)
	@PIN_VIEW=model PIN_LIBS='$(MODEL_KIT_LIBS_$(2)) $(4) $(MODEL_SRAM_LIB)' \
	  PIN_DB=$(TOP_RESULTS)/6_final.odb PIN_SPEF=$(TOP_RESULTS)/6_final.spef \
	  PIN_SDC=$(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc PIN_OUT=$$@.part \
	  $(call layout_session,scripts/handoff/tile_pin_slacks.tcl,$(MODEL_BUILD)/tile_$(3)/$(1)_$(2).log)
	mv $$@.part $$@

# Each of the top's models in a shell
$(MODEL_BUILD)/top_$(3)/$(1)_$(2).tsv: $(MODEL_BUILD)/rse_top_shell.v $(5) $(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc \
  scripts/handoff/port_slacks.tcl scripts/handoff/port_table.tcl
	@echo "models: top ports with the $(3) top model, $(1) mode at $(2)"
	mkdir -p $(MODEL_BUILD)/top_$(3)
	@PORT_LIBS='$(MODEL_KIT_LIBS_$(2)) $(5)' PORT_SHELL=$(MODEL_BUILD)/rse_top_shell.v PORT_SHELL_TOP=rse_top_shell \
	  PORT_SDC=$(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc PORT_OUT=$$@.part \
	  $(call layout_session,scripts/handoff/port_slacks.tcl,$(MODEL_BUILD)/top_$(3)/$(1)_$(2).log)
	mv $$@.part $$@
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),\
  $(eval $(call model_sessions,$(mode),$(corner),extracted,$(TILE_VIEWS)/rse_tile_$(corner).lib,$(TOP_HANDOFF)/rse_top_$(corner).lib))\
  $(eval $(call model_sessions,$(mode),$(corner),handoff,$(MODEL_BUILD)/rse_tile_$(corner).lib,$(MODEL_BUILD)/rse_top_$(corner).lib))))

$(MODEL_BUILD)/rse_top_shell.v: $(TOP_RESULTS)/6_final.odb scripts/handoff/model_shell.py
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) scripts/handoff/model_shell.py $(TOP_RESULTS)/6_final.v --module rse_top --shell rse_top_shell --out $@

# Hand-off models, each arc set from the flat session of every mode
define model_bound
$(MODEL_BUILD)/rse_tile_$(1).lib: $(TILE_VIEWS)/rse_tile_$(1).lib scripts/handoff/bound_model.py scripts/handoff/slack_table.py \
  $(foreach mode,$(MODEL_MODES),$(MODEL_BUILD)/tile_extracted/$(mode)_$(1).tsv $(MODEL_BUILD)/flat/$(mode)_$(1)/pins.tsv)
	@echo "models: tile model at $(1)"
	$(PYTHON) scripts/handoff/bound_model.py $$< --instance-pins --sdc $(TOP_HANDOFF)/rse_top_func_$(1).sdc \
	  $(foreach mode,$(MODEL_MODES),--pair $(MODEL_BUILD)/tile_extracted/$(mode)_$(1).tsv $(MODEL_BUILD)/flat/$(mode)_$(1)/pins.tsv) \
	  --timed-by '$(MODEL_TIMED_BY_TILE)' --offsets $(MODEL_BUILD)/rse_tile_$(1).offsets.tsv --out $$@

$(MODEL_BUILD)/rse_top_$(1).lib: $(TOP_HANDOFF)/rse_top_$(1).lib scripts/handoff/bound_model.py scripts/handoff/slack_table.py \
  $(foreach mode,$(MODEL_MODES),$(MODEL_BUILD)/top_extracted/$(mode)_$(1).tsv $(MODEL_BUILD)/flat/$(mode)_$(1)/ports.tsv)
	@echo "models: top model at $(1)"
	$(PYTHON) scripts/handoff/bound_model.py $$< --sdc $(TOP_HANDOFF)/rse_top_func_$(1).sdc \
	  $(foreach mode,$(MODEL_MODES),--pair $(MODEL_BUILD)/top_extracted/$(mode)_$(1).tsv $(MODEL_BUILD)/flat/$(mode)_$(1)/ports.tsv) \
	  --timed-by '$(MODEL_TIMED_BY_TOP)' --offsets $(MODEL_BUILD)/rse_top_$(1).offsets.tsv --out $$@
endef
$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_bound,$(corner))))

# The hand-off models against the bar
MODEL_CASES = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(mode)_$(corner)))
model_case = $(word 1,$(subst _, ,$(2))) $(word 2,$(subst _, ,$(2))) $(MODEL_BUILD)/$(1)_extracted/$(2).tsv \
  $(MODEL_BUILD)/$(1)_handoff/$(2).tsv

$(MODEL_BUILD)/top_check.txt: scripts/handoff/port_timing.py scripts/handoff/slack_table.py \
  $(foreach case,$(MODEL_CASES),$(MODEL_BUILD)/top_extracted/$(case).tsv $(MODEL_BUILD)/top_handoff/$(case).tsv)
	@echo "models: top model against the timed layout"
	$(PYTHON) scripts/handoff/port_timing.py --level top --out $(MODEL_BUILD)/port_timing_top.rst \
	  --misses $(MODEL_BUILD)/top_misses.tsv \
	  $(foreach case,$(MODEL_CASES),--case $(call model_case,top,$(case)) $(MODEL_BUILD)/flat/$(case)/ports.tsv \
	    $(TOP_HANDOFF)/rse_top_$(case).sdc) | tee $@.part
	mv $@.part $@

$(MODEL_BUILD)/tile_check.txt: scripts/handoff/port_timing.py scripts/handoff/slack_table.py \
  $(foreach case,$(MODEL_CASES),$(MODEL_BUILD)/tile_extracted/$(case).tsv $(MODEL_BUILD)/tile_handoff/$(case).tsv)
	@echo "models: tile model against the timed layout"
	$(PYTHON) scripts/handoff/port_timing.py --level tile --out $(MODEL_BUILD)/port_timing_tile.rst \
	  --misses $(MODEL_BUILD)/tile_misses.tsv \
	  $(foreach case,$(MODEL_CASES),--case $(call model_case,tile,$(case)) $(MODEL_BUILD)/flat/$(case)/pins.tsv -) \
	  | tee $@.part
	mv $@.part $@

# The check must fail on a model with one arc shortened
$(MODEL_BUILD)/damaged/check.txt: $(MODEL_BUILD)/rse_top_SS.lib $(MODEL_BUILD)/rse_top_shell.v \
  $(MODEL_BUILD)/top_check.txt scripts/handoff/damage_model.py scripts/handoff/port_timing.py
	@echo "models: the check on a damaged top model"
	mkdir -p $(MODEL_BUILD)/damaged
	$(PYTHON) scripts/handoff/damage_model.py $< --pin '$(MODEL_DAMAGED_PIN)' --by $(MODEL_DAMAGED_BY) \
	  --out $(MODEL_BUILD)/damaged/rse_top_SS.lib
	@PORT_LIBS='$(MODEL_KIT_LIBS_SS) $(MODEL_BUILD)/damaged/rse_top_SS.lib' PORT_SHELL=$(MODEL_BUILD)/rse_top_shell.v \
	  PORT_SHELL_TOP=rse_top_shell PORT_SDC=$(TOP_HANDOFF)/rse_top_func_SS.sdc PORT_OUT=$(MODEL_BUILD)/damaged/func_SS.tsv \
	  $(call layout_session,scripts/handoff/port_slacks.tcl,$(MODEL_BUILD)/damaged/func_SS.log)
	if $(PYTHON) scripts/handoff/port_timing.py --level top --out $(MODEL_BUILD)/damaged/port_timing.rst \
	  --misses $(MODEL_BUILD)/damaged/misses.tsv --case func SS $(MODEL_BUILD)/top_extracted/func_SS.tsv \
	  $(MODEL_BUILD)/damaged/func_SS.tsv $(MODEL_BUILD)/flat/func_SS/ports.tsv $(TOP_HANDOFF)/rse_top_func_SS.sdc \
	  > $(MODEL_BUILD)/damaged/run.txt; then \
	  echo "models: FAIL, the check passed a model with $(MODEL_DAMAGED_PIN) shortened"; exit 1; fi
	grep -F '$(MODEL_DAMAGED_PIN)' $(MODEL_BUILD)/damaged/misses.tsv > /dev/null || \
	  { echo "models: FAIL, the check failed without naming $(MODEL_DAMAGED_PIN)"; exit 1; }
	tail -2 $(MODEL_BUILD)/damaged/run.txt | tee $@.part
	echo "models: the check fails on the damaged model, as it must" | tee -a $@.part
	mv $@.part $@

models-check-fails: $(MODEL_BUILD)/damaged/check.txt

# Tables for the hand-off folder
$(HANDOFF)/port_timing_%.rst: $(MODEL_BUILD)/%_check.txt
	mkdir -p $(HANDOFF)
	cp $(MODEL_BUILD)/port_timing_$*.rst $@
