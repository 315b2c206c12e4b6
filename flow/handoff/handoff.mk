# Hand-off to chip integration

HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/rse_tile
HANDOFF_SIGNOFF_DIR := /opt/signoff

# Sessions that must not see the sign-off command's folder
# A private mount namespace lays an empty folder over it, so a constraint
# file that still sources the sign-off procedures fails to read.
HIDE_SIGNOFF = unshare -m sh -c 'mount -t tmpfs none $(HANDOFF_SIGNOFF_DIR) && exec "$$0" "$$@"'

.PHONY: handoff handoff-sdc-check

# Port slacks under the project's and the plain constraints
define handoff_sdc_check
$(TOP_HANDOFF)/sdc/$(1)_$(2)/check.txt: $(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc constraints/rse_top_$(1).sdc \
  scripts/handoff/port_slacks.tcl scripts/handoff/compare_slacks.py
	@echo "handoff: port slacks of the $(1) constraints at $(2)"
	@PORT_LIBS='$(TOP_LIBS_$(2))' PORT_DB=$(TOP_RESULTS)/6_final.odb PORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  PORT_SDC=constraints/rse_top_$(1).sdc PORT_OUT=$(TOP_HANDOFF)/sdc/$(1)_$(2)/project.tsv \
	  $(call layout_session,scripts/handoff/port_slacks.tcl,$(TOP_HANDOFF)/sdc/$(1)_$(2)/project.log)
	@PORT_LIBS='$(TOP_LIBS_$(2))' PORT_DB=$(TOP_RESULTS)/6_final.odb PORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  PORT_SDC=$(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc PORT_OUT=$(TOP_HANDOFF)/sdc/$(1)_$(2)/handoff.tsv \
	  $$(HIDE_SIGNOFF) $(call layout_session,scripts/handoff/port_slacks.tcl,$(TOP_HANDOFF)/sdc/$(1)_$(2)/handoff.log)
	$(PYTHON) scripts/handoff/compare_slacks.py $(TOP_HANDOFF)/sdc/$(1)_$(2)/project.tsv \
	  $(TOP_HANDOFF)/sdc/$(1)_$(2)/handoff.tsv --sdc $(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc --label $(1)/$(2) | tee $$@.part
	mv $$@.part $$@
endef
$(foreach mode,$(TOP_HANDOFF_MODES),$(foreach corner,$(TOP_HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_check,$(mode),$(corner)))))

HANDOFF_SDC_CHECKS = $(patsubst $(TOP_HANDOFF)/rse_top_%.sdc,$(TOP_HANDOFF)/sdc/%/check.txt,$(TOP_HANDOFF_SDCS))

handoff-sdc-check: $(HANDOFF_SDC_CHECKS)

# Port slacks of the block timed flat, for the port timing table
# The plain constraints serve here because each port figure is read back
# from its slack and its delay, whatever the delay is.
define handoff_flat_ports
$(TOP_HANDOFF)/ports/flat_$(1).tsv: $(HIER_INPUTS) $(TOP_HANDOFF)/rse_top_func_$(1).sdc scripts/handoff/port_slacks.tcl
	@echo "handoff: flat port slacks at $(1)"
	mkdir -p $(TOP_HANDOFF)/ports
	@PORT_LIBS='$(HIER_LIBS_$(1))' PORT_NETLIST=$(HIER_BUILD)/inputs/rse_top.v PORT_SPEF=$(HIER_BUILD)/inputs/rse_top.spef \
	  PORT_TILE_NETLIST=$(HIER_BUILD)/inputs/rse_tile.v PORT_TILE_SPEF=$(HIER_BUILD)/inputs/rse_tile.spef \
	  PORT_SDC=$(TOP_HANDOFF)/rse_top_func_$(1).sdc PORT_OUT=$$@.part \
	  $(call layout_session,scripts/handoff/port_slacks.tcl,$(TOP_HANDOFF)/ports/flat_$(1).log)
	mv $$@.part $$@
endef
$(foreach corner,SS FF,$(eval $(call handoff_flat_ports,$(corner))))

$(HANDOFF)/port_timing.rst: $(TOP_HANDOFF)/ports/flat_SS.tsv $(TOP_HANDOFF)/ports/flat_FF.tsv \
  $(TOP_HANDOFF)/rse_top_SS.lib $(TOP_HANDOFF)/rse_top_FF.lib $(TOP_HANDOFF)/sdc/func_SS/check.txt \
  $(TOP_HANDOFF)/sdc/func_FF/check.txt scripts/handoff/port_timing.py
	@echo "handoff: port timing"
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff/port_timing.py \
	  $(foreach corner,SS FF,--corner $(corner) $(TOP_HANDOFF)/rse_top_$(corner).lib $(TOP_HANDOFF)/rse_top_func_$(corner).sdc \
	    $(TOP_HANDOFF)/sdc/func_$(corner)/handoff.tsv $(TOP_HANDOFF)/ports/flat_$(corner).tsv) --out $@

# Clock latency with the skew of each clock and corner
$(HANDOFF)/clock_latency.txt: $(HIER_BUILD)/clock_latency.txt scripts/handoff/clock_report.py
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff/clock_report.py $< --out $@

# Tile layout inside the top's GDS
$(TOP_HANDOFF)/gds_check.txt: $(TOP_HANDOFF)/rse_top.gds $(TILE_VIEWS)/rse_tile.gds scripts/handoff/check_gds.py
	@echo "handoff: tile layout in the top GDS"
	$(HANDOFF_PYTHON) scripts/handoff/check_gds.py --top $(TOP_HANDOFF)/rse_top.gds --tile $(TILE_VIEWS)/rse_tile.gds \
	  --tiles 12 --srams 16 | tee $@.part
	mv $@.part $@

# Gather the views, then list them
HANDOFF_TOP_VIEWS = rse_top.gds rse_top.v rse_top.spef rse_top.lef rse_top_SS.lib rse_top_TT.lib rse_top_FF.lib \
  $(notdir $(TOP_HANDOFF_SDCS))
HANDOFF_TILE_VIEWS = rse_tile.lef rse_tile.gds rse_tile_SS.lib rse_tile_TT.lib rse_tile_FF.lib

handoff: top-abstract tile-abstract hier-clocks handoff-sdc-check $(TOP_HANDOFF)/gds_check.txt \
  $(HANDOFF)/port_timing.rst $(HANDOFF)/clock_latency.txt
	mkdir -p $(HANDOFF_TILE)
	cp -p $(addprefix $(TOP_HANDOFF)/,$(HANDOFF_TOP_VIEWS)) $(HANDOFF)/
	cp -p $(addprefix $(TILE_VIEWS)/,$(HANDOFF_TILE_VIEWS)) $(HANDOFF_TILE)/
	$(PYTHON) scripts/handoff/views_table.py --folder $(HANDOFF) --top-results $(TOP_RESULTS) \
	  --tile-results $(TILE_RESULTS) --hier $(HIER_BUILD) --checks $(HANDOFF_SDC_CHECKS) --gds-check $(TOP_HANDOFF)/gds_check.txt \
	  --out $(HANDOFF)/VIEWS.rst
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"
