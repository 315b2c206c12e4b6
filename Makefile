# Solvang-RSE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
STAMP = $(PYTHON) flow/common/stamp.py
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

include tools/tools.mk
include flow/common/kit.mk

# Fragments of the bench, the unit tests and the top flow
UNIT_TESTS :=
-include tools/sim.mk
-include $(wildcard tb/unit/*.mk)
-include flow/top/top.mk
UNIT_TESTS += $(foreach fragment,$(wildcard tb/unit/*.mk),test-$(subst _,-,$(basename $(notdir $(fragment)))))

.PHONY: help units ci ci-front ci-tile ci-top signoff FORCE
FORCE:

help:
	@echo "Targets:"
	@echo "  bench                  testbench runs"
	@echo "  units                  unit tests: $(sort $(UNIT_TESTS))"
	@echo "  tile-synth             pair tile synthesis and cell counts"
	@echo "  tile-floorplan         outline, scan swap, home register file region, taps, power grid"
	@echo "  tile-place             scan chains, pins, placement, placed DEF and timing report"
	@echo "  tile-check             placement slack against the pending list"
	@echo "  tile-early             early sign-off on the placed DEF"
	@echo "  tile-equiv             equivalence of the placed netlist with the RTL"
	@echo "  tile-abstract          tile LEF and SS and FF timing views for the top"
	@echo "  tile-image             picture of the placed tile"
	@echo "  top-synth top-floorplan top-place top-groute top-early top-check top-picture"
	@echo "  ci                     what CI runs"
	@echo "  signoff                every level and its sign-off run"

units: $(sort $(UNIT_TESTS))

# Pair tile
TILE_FILELIST ?= rtl/tile.f
TILE_BUILD := build/tile
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/rse_tile.v
TILE_CONFIG := $(CURDIR)/flow/tile/config.mk
TILE_WORK := $(CURDIR)/$(TILE_BUILD)/flow
TILE_RESULTS := $(TILE_WORK)/results/asap7/rse_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/rse_tile/base
TILE_PLACED := $(TILE_RESULTS)/3_place.def
TILE_VIEWS := $(TILE_BUILD)/abstract
TILE_KEEP_MODULES ?= rse_*
TILE_FLOW_FILES = $(sort $(wildcard flow/tile/* flow/common/*) constraints/rse_tile_func.sdc tools/tools.mk)
TILE_LAYOUT = $(LAYOUT_FLOW) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early tile-equiv tile-abstract tile-image

tile-synth: $(TILE_NETLIST)

$(TILE_BUILD)/synth.hash: FORCE
	@$(STAMP) $@ --filelist $(TILE_FILELIST) constraints/rse_tile_func.sdc \
	  tools/synth.tcl tools/tools.mk flow/common/kit.mk \
	  --text '$(TILE_KEEP_MODULES)' --text '$(SYNTH_FIGURES)'

$(TILE_NETLIST): $(TILE_BUILD)/synth.hash
	@echo "tile: synthesis"
	$(call synthesize,rse_tile,$(TILE_FILELIST),constraints/rse_tile_func.sdc,$(TILE_SYNTH),$(TILE_KEEP_MODULES))
	$(PYTHON) flow/common/cell_counts.py $(TILE_NETLIST) $(KIT_CELL_LEFS) | tee $(TILE_SYNTH)/cell_counts.txt

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_BUILD)/floorplan.hash: $(TILE_NETLIST) FORCE
	@$(STAMP) $@ $(TILE_NETLIST) $(TILE_FLOW_FILES)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_BUILD)/floorplan.hash
	@echo "tile: floorplan"
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/rse_tile_func.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_LAYOUT) do-1_synth do-floorplan > $(TILE_BUILD)/floorplan.log 2>&1 || { tail -30 $(TILE_BUILD)/floorplan.log; exit 1; }
	grep -E '^(floorplan|scan swap|supply check):' $(TILE_BUILD)/floorplan.log

tile-place: $(TILE_PLACED)

$(TILE_BUILD)/place.hash: $(TILE_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/2_floorplan.odb $(TILE_FLOW_FILES)

$(TILE_PLACED): $(TILE_BUILD)/place.hash
	@echo "tile: placement"
	$(TILE_LAYOUT) do-place > $(TILE_BUILD)/place.log 2>&1 || { tail -30 $(TILE_BUILD)/place.log; exit 1; }
	grep -E '^(scan stitch|vt balance):' $(TILE_BUILD)/place.log
	grep -E '^(setup|cells|cell area)' $(TILE_REPORTS)/place_summary.txt

tile-check: $(TILE_PLACED)
	@echo "tile: placement slack"
	$(PYTHON) flow/common/check_pending.py --report $(TILE_REPORTS)/place_summary.txt \
	  --figure '^setup wns (\S+) ps' --min 0 --key tile_place_setup
	$(PYTHON) flow/common/check_pending.py --report $(TILE_REPORTS)/place_summary.txt \
	  --figure '^cells .*SLVT \d+ \((\S+)%\)' --max 32 --key tile_place_slvt

tile-early: $(TILE_PLACED)
	@echo "tile: early sign-off"
	$(SIGNOFF) run signoff/rse_tile.toml -j $(SIGNOFF_CORES) --early $(TILE_PLACED)

tile-abstract: $(TILE_VIEWS)/rse_tile.lef $(TILE_VIEWS)/rse_tile_SS.lib $(TILE_VIEWS)/rse_tile_FF.lib

# The views are written one corner a session, from constraints without the
# driving cell, which would else enter every arc of the model.
$(TILE_VIEWS)/rse_tile_views.sdc: constraints/rse_tile_func.sdc
	mkdir -p $(TILE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(TILE_VIEWS)/rse_tile.lef $(TILE_VIEWS)/rse_tile_SS.lib &: $(TILE_PLACED) $(TILE_VIEWS)/rse_tile_views.sdc flow/common/write_abstract.tcl
	@echo "tile: views at SS"
	@ABSTRACT_LIBS='$(KIT_SLOW_LIBS)' ABSTRACT_DB=$(TILE_RESULTS)/3_place.odb ABSTRACT_SDC=$(TILE_VIEWS)/rse_tile_views.sdc \
	  ABSTRACT_RC=$(KIT_DIR)/setRC.tcl ABSTRACT_NAME=rse_tile_SS ABSTRACT_LIB_OUT=$(TILE_VIEWS)/rse_tile_SS.lib \
	  ABSTRACT_LEF_OUT=$(TILE_VIEWS)/rse_tile.lef \
	  $(call layout_session,flow/common/write_abstract.tcl,$(TILE_VIEWS)/views_SS.log)

$(TILE_VIEWS)/rse_tile_FF.lib: $(TILE_PLACED) $(TILE_VIEWS)/rse_tile_views.sdc flow/common/write_abstract.tcl
	@echo "tile: views at FF"
	@ABSTRACT_LIBS='$(KIT_FAST_LIBS)' ABSTRACT_DB=$(TILE_RESULTS)/3_place.odb ABSTRACT_SDC=$(TILE_VIEWS)/rse_tile_views.sdc \
	  ABSTRACT_RC=$(KIT_DIR)/setRC.tcl ABSTRACT_NAME=rse_tile_FF ABSTRACT_LIB_OUT=$@ \
	  $(call layout_session,flow/common/write_abstract.tcl,$(TILE_VIEWS)/views_FF.log)

tile-equiv: $(TILE_BUILD)/equiv/run.log

# Prove the last netlist of the flow equal to the RTL
$(TILE_BUILD)/equiv/run.log: $(TILE_PLACED)
	@echo "tile: equivalence of the placed netlist"
	mkdir -p $(TILE_BUILD)/netlist
	@NETLIST_DB=$(TILE_RESULTS)/3_place.odb NETLIST_REMOVE_CELLS='TAPCELL*' NETLIST_OUT=$(TILE_BUILD)/netlist/rse_tile_placed.v \
	  $(call layout_session,flow/common/write_netlist.tcl,$(TILE_BUILD)/netlist/write.log)
	$(call prove_equivalent,rse_tile,$(TILE_FILELIST),$(TILE_BUILD)/netlist/rse_tile_placed.v,$(TILE_BUILD)/equiv,$(TILE_SYNTH)/stages,clk,scan_en: 0,scan_out)

tile-image: $(TILE_BUILD)/rse_tile_placed.png

$(TILE_BUILD)/rse_tile_placed.png: $(TILE_PLACED) flow/common/save_image.tcl
	@echo "tile: picture"
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_PLACED) IMAGE_FILE=$@ \
	  IMAGE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' \
	  openroad -exit -no_splash flow/common/save_image.tcl > $(TILE_BUILD)/image.log 2>&1

# Continuous integration
ci: check-tools ci-front ci-tile ci-top
	@echo "ci: done"

ci-front:
	@echo "ci: lock, design and bench"
	$(SIGNOFF) run signoff/rse_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench
	$(SIGNOFF) run signoff/rse_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench

ci-tile: tile-place tile-check tile-early tile-equiv tile-abstract

ci-top: ci-tile top-place top-check top-early

# Sign-off of every level
signoff: ci-tile ci-top
	$(SIGNOFF) run signoff/rse_tile.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/rse_top.toml -j $(SIGNOFF_CORES)
