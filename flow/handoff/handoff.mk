# Hand-off to chip integration

HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/rse_tile
.PHONY: handoff handoff-sdc-check handoff-sdc-check-fails

# Port slacks under the project's and the plain constraints
define handoff_sdc_check
$(TOP_HANDOFF)/sdc/$(1)_$(2)/check.txt: $(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc constraints/rse_top_$(1).sdc \
  scripts/handoff/port_slacks.tcl scripts/handoff/port_table.tcl scripts/handoff/compare_slacks.py scripts/handoff/slack_table.py scripts/handoff/standalone_sdc.py
	@echo "handoff: port slacks of the $(1) constraints at $(2)"
	$(PYTHON) scripts/handoff/standalone_sdc.py $(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc
	@PORT_LIBS='$(TOP_LIBS_$(2))' PORT_DB=$(TOP_RESULTS)/6_final.odb PORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  PORT_SDC=constraints/rse_top_$(1).sdc PORT_OUT=$(TOP_HANDOFF)/sdc/$(1)_$(2)/project.tsv \
	  $(call layout_session,scripts/handoff/port_slacks.tcl,$(TOP_HANDOFF)/sdc/$(1)_$(2)/project.log)
	@PORT_LIBS='$(TOP_LIBS_$(2))' PORT_DB=$(TOP_RESULTS)/6_final.odb PORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  PORT_SDC=$(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc PORT_OUT=$(TOP_HANDOFF)/sdc/$(1)_$(2)/handoff.tsv PORT_STANDALONE=1 \
	  $(call layout_session,scripts/handoff/port_slacks.tcl,$(TOP_HANDOFF)/sdc/$(1)_$(2)/handoff.log)
	$(PYTHON) scripts/handoff/compare_slacks.py $(TOP_HANDOFF)/sdc/$(1)_$(2)/project.tsv \
	  $(TOP_HANDOFF)/sdc/$(1)_$(2)/handoff.tsv --label $(1)/$(2) | tee $$@.part
	mv $$@.part $$@
endef
$(foreach mode,$(TOP_HANDOFF_MODES),$(foreach corner,$(TOP_HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_check,$(mode),$(corner)))))

HANDOFF_SDC_CHECKS = $(patsubst $(TOP_HANDOFF)/rse_top_%.sdc,$(TOP_HANDOFF)/sdc/%/check.txt,$(TOP_HANDOFF_SDCS))

handoff-sdc-check: $(HANDOFF_SDC_CHECKS)

# The check must fail on constraints that source a file
# Both the static reading and the timing session must refuse the copy.
HANDOFF_SOURCED = tests/cases/handoff/sourced.tcl

$(TOP_HANDOFF)/sdc/sourcing/check.txt: $(TOP_HANDOFF)/rse_top_func_SS.sdc $(HANDOFF_SOURCED) \
  scripts/handoff/port_slacks.tcl scripts/handoff/port_table.tcl scripts/handoff/standalone_sdc.py
	@echo "handoff: the constraint check on a file that sources another"
	mkdir -p $(@D)
	{ cat $<; echo "source $(HANDOFF_SOURCED)"; } > $(@D)/sourcing.sdc
	if $(PYTHON) scripts/handoff/standalone_sdc.py $(@D)/sourcing.sdc > $(@D)/static.txt; then \
	  echo "handoff: FAIL, the static check passed a file that sources another"; exit 1; fi
	grep -q "runs 'source'" $(@D)/static.txt
	if PORT_LIBS='$(TOP_LIBS_SS)' PORT_DB=$(TOP_RESULTS)/6_final.odb PORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  PORT_SDC=$(@D)/sourcing.sdc PORT_OUT=$(@D)/slacks.tsv PORT_STANDALONE=1 \
	  $(call layout_session_status,scripts/handoff/port_slacks.tcl,$(@D)/session.log); then \
	  echo "handoff: FAIL, the timing session read a file that sources another"; exit 1; fi
	grep -q "sources $(HANDOFF_SOURCED)" $(@D)/session.log
	{ tail -1 $(@D)/static.txt; grep -m1 "sources $(HANDOFF_SOURCED)" $(@D)/session.log; \
	  echo "handoff: both checks refuse a file that sources another, as they must"; } | tee $@.part
	mv $@.part $@

handoff-sdc-check-fails: $(TOP_HANDOFF)/sdc/sourcing/check.txt

# Clock latency with the skew of each clock and corner
$(HANDOFF)/clock_latency.txt: $(HIER_BUILD)/clock_latency.txt scripts/handoff/clock_report.py
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff/clock_report.py $< --out $@

# Tile layout inside the top's GDS
$(TOP_HANDOFF)/gds_check.txt: $(TOP_HANDOFF)/rse_top.gds $(TILE_VIEWS)/rse_tile.gds scripts/handoff/check_gds.py
	@echo "handoff: tile layout in the top GDS"
	$(HANDOFF_PYTHON) scripts/handoff/check_gds.py --top $(TOP_HANDOFF)/rse_top.gds --tile $(TILE_VIEWS)/rse_tile.gds \
	  --tiles $(TOP_TILES) --srams 16 | tee $@.part
	mv $@.part $@

# Gather the views, then list them
# The timing models are the bounded ones, not the layout tool's.
HANDOFF_TOP_VIEWS = rse_top.gds rse_top.v rse_top.spef rse_top.lef $(notdir $(TOP_HANDOFF_SDCS))
HANDOFF_TILE_VIEWS = rse_tile.lef rse_tile.gds
HANDOFF_MODELS = $(foreach corner,$(MODEL_CORNERS),rse_top_$(corner).lib rse_top_$(corner).offsets.tsv \
  rse_tile_$(corner).lib rse_tile_$(corner).offsets.tsv)

handoff: top-abstract tile-abstract hier-clocks handoff-sdc-check $(TOP_HANDOFF)/gds_check.txt \
  $(HANDOFF)/port_timing_top.rst $(HANDOFF)/port_timing_tile.rst models-check-fails handoff-sdc-check-fails \
  $(HANDOFF)/clock_latency.txt
	mkdir -p $(HANDOFF_TILE)
	cp -p $(addprefix $(TOP_HANDOFF)/,$(HANDOFF_TOP_VIEWS)) $(HANDOFF)/
	cp -p $(addprefix $(TILE_VIEWS)/,$(HANDOFF_TILE_VIEWS)) $(HANDOFF_TILE)/
	cp -p $(addprefix $(MODEL_BUILD)/,$(filter rse_top_%,$(HANDOFF_MODELS))) $(HANDOFF)/
	cp -p $(addprefix $(MODEL_BUILD)/,$(filter rse_tile_%,$(HANDOFF_MODELS))) $(HANDOFF_TILE)/
	$(PYTHON) scripts/handoff/views_table.py --folder $(HANDOFF) --top-results $(TOP_RESULTS) \
	  --tile-results $(TILE_RESULTS) --hier $(HIER_BUILD) --checks $(HANDOFF_SDC_CHECKS) $(MODEL_BUILD)/top_check.txt $(MODEL_BUILD)/tile_check.txt \
	  $(MODEL_BUILD)/damaged/check.txt $(TOP_HANDOFF)/sdc/sourcing/check.txt --gds-check $(TOP_HANDOFF)/gds_check.txt \
	  --out $(HANDOFF)/VIEWS.rst
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"
