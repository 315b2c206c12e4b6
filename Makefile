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
-include tools/scan_sim.mk
-include $(wildcard tb/unit/*.mk)
-include $(wildcard tb/scan/*.mk)
-include $(wildcard tb/compare/*.mk)
-include flow/top/top.mk
-include flow/hier/hier.mk
-include flow/handoff/handoff.mk
-include flow/handoff/models.mk
-include $(wildcard formal/top/*.mk)
UNIT_TESTS += $(foreach fragment,$(wildcard tb/unit/*.mk),test-$(subst _,-,$(basename $(notdir $(fragment)))))

.PHONY: help units ci ci-front ci-tile ci-top signoff FORCE
FORCE:

help:
	@echo "Targets:"
	@echo "  bench                  testbench runs"
	@echo "  units                  unit tests: $(sort $(UNIT_TESTS))"
	@echo "  compare-tile           release 1.1 tile and the current tile side by side on random legal traffic"
	@echo "  compare-tile-fails     the same against a patched copy of the current tile, which must differ"
	@echo "  compare-tile-mutants   the same against each patched copy in turn"
	@echo "  tile-synth             pair tile synthesis and cell counts"
	@echo "  tile-floorplan         outline, scan swap, home register file region, taps, power grid"
	@echo "  tile-place             scan chains, pins, placement, placed DEF and timing report"
	@echo "  tile-cts               clock tree, setup and hold repair, shift-mode hold repair"
	@echo "  tile-groute            global route and repair"
	@echo "  tile-route             detailed route and fill"
	@echo "  tile-final             final DEF, parasitics, GDS and routed timing"
	@echo "  tile-check             floorplan, slack, SLVT share and router DRC against the pending list"
	@echo "  tile-clock-check       insertion delay, skew and slew of the routed clock tree"
	@echo "  top-clock-tree         slew of every clock-tree pin of the routed top in each mode and corner"
	@echo "  tile-early             early sign-off on the placed DEF"
	@echo "  tile-equiv             equivalence of the routed netlist with the RTL"
	@echo "  tile-abstract          tile LEF, GDS and SS, FF and TT timing views for the top"
	@echo "  tile-image             picture of the routed tile"
	@echo "  tile-signoff-timing    sign-off slack, electrical and clock checks of the routed tile"
	@echo "  tile-signoff           whole sign-off run of the routed tile"
	@echo "  top-image              picture of the routed top"
	@echo "  top-synth top-floorplan top-place top-groute top-early top-check top-picture"
	@echo "  tile-regfile           area and worst slack of each home register file port"
	@echo "  tile-trial             worst slack of the pipeline's clock gate enables and register file ports at placement"
	@echo "  tile-routed-check top-routed-check   routed nets, supply pins and placement of each level"
	@echo "  scan-tile scan-top     scan shift through every chain of the routed netlists"
	@echo "  xcheck-tile xcheck-top xcheck-tile-netlist xcheck-top-netlist   four-state runs after reset"
	@echo "  hier-check             flat timing, clock latency and skew, SLVT share across the hierarchy"
	@echo "  handoff                top GDS, netlist, SPEF, SDC, LEF, bounded Liberty of both levels, tile abstract, reports"
	@echo "  handoff-sdc-check      port slacks under the hand-off constraints against the project's"
	@echo "  models                 timing models of both levels set to the timed layout and held to the bar"
	@echo "  models-check-fails handoff-sdc-check-fails   the model and constraint checks on damaged copies"
	@echo "  ci                     what CI runs"
	@echo "  signoff                every level and its sign-off run"
	@echo "  power-points           power and drop of both levels on the workload, with wide cells and at the peak"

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
TILE_LOGS := $(TILE_WORK)/logs/asap7/rse_tile/base
TILE_PLACED := $(TILE_RESULTS)/3_place.def
TILE_FINAL := $(TILE_RESULTS)/6_final.def
TILE_VIEWS := $(TILE_BUILD)/abstract
TILE_KEEP_MODULES ?= rse_*
TILE_SETTINGS = flow/tile/config.mk flow/common/kit.mk tools/tools.mk tools/tree.mk constraints/rse_tile_func.sdc
TILE_LAYOUT = $(LAYOUT_FLOW) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)
TILE_SESSION_ENV = STAGE_LIBS_SLOW='$(KIT_SLOW_LIBS)' STAGE_LIBS_FAST='$(KIT_FAST_LIBS)' \
  STAGE_LIBS_TYPICAL='$(KIT_TYPICAL_LIBS)' TILE_FUNC_SDC=constraints/rse_tile_func.sdc \
  TILE_SHIFT_SDC=constraints/rse_tile_shift.sdc COMMON_FLOW=flow/common

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-groute tile-route tile-final tile-check \
  tile-clock-check tile-early tile-equiv tile-abstract tile-image tile-signoff-timing tile-signoff

tile-synth: $(TILE_NETLIST)

$(TILE_BUILD)/synth.hash: FORCE
	@$(STAMP) $@ --filelist $(TILE_FILELIST) constraints/rse_tile_func.sdc \
	  tools/synth.tcl tools/tools.mk flow/common/kit.mk \
	  --text '$(TILE_KEEP_MODULES)' --text '$(SYNTH_FIGURES)'

$(TILE_NETLIST): $(TILE_BUILD)/synth.hash
	@echo "tile: synthesis"
	$(call synthesize,rse_tile,$(TILE_FILELIST),constraints/rse_tile_func.sdc,$(TILE_SYNTH),$(TILE_KEEP_MODULES))
	$(PYTHON) flow/common/cell_counts.py $(TILE_NETLIST) $(KIT_CELL_LEFS) | tee $(TILE_SYNTH)/cell_counts.txt

# Each layout stage reruns when its input database, its own scripts or the
# common settings change, and saves its database for the next one.
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_BUILD)/floorplan.hash: $(TILE_NETLIST) FORCE
	@$(STAMP) $@ $(TILE_NETLIST) $(TILE_SETTINGS) flow/tile/floorplan.tcl flow/tile/pdn.tcl \
	  flow/common/dont_use.tcl flow/common/scan_swap.tcl flow/common/check_supply.tcl

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_BUILD)/floorplan.hash
	@echo "tile: floorplan"
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/rse_tile_func.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_LAYOUT) do-1_synth do-floorplan > $(TILE_BUILD)/floorplan.log 2>&1 || { tail -30 $(TILE_BUILD)/floorplan.log; exit 1; }
	grep -E '^(floorplan|scan swap|supply check):' $(TILE_BUILD)/floorplan.log

tile-place: $(TILE_PLACED)

$(TILE_BUILD)/place.hash: $(TILE_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/2_floorplan.odb $(TILE_SETTINGS) flow/tile/pins.tcl flow/tile/detail_place.tcl \
	  flow/common/scan_stitch.tcl flow/common/resize_finish.tcl flow/common/buffer_scan_enable.tcl \
	  flow/common/keep_port_buffers.tcl flow/common/vt_balance.tcl \
	  flow/common/place_report.tcl

$(TILE_PLACED): $(TILE_BUILD)/place.hash
	@echo "tile: placement"
	$(TILE_LAYOUT) do-place > $(TILE_BUILD)/place.log 2>&1 || { tail -30 $(TILE_BUILD)/place.log; exit 1; }
	grep -E '^(scan stitch|vt balance):' $(TILE_BUILD)/place.log
	grep -E '^(setup|cells|cell area)' $(TILE_REPORTS)/place_summary.txt

tile-cts: $(TILE_RESULTS)/4_cts.odb

$(TILE_BUILD)/cts.hash: $(TILE_PLACED) FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/3_place.odb $(TILE_SETTINGS) constraints/rse_tile_shift.sdc \
	  flow/tile/clock_tree.tcl flow/tile/clock_repair.tcl flow/tile/scan_order.tcl flow/common/vt_balance.tcl \
	  flow/common/stage_report.tcl

$(TILE_RESULTS)/4_cts.odb: $(TILE_BUILD)/cts.hash
	@echo "tile: clock tree and repair"
	$(TILE_LAYOUT) do-cts > $(TILE_BUILD)/cts.log 2>&1 || { tail -30 $(TILE_BUILD)/cts.log; exit 1; }
	grep -E 'CTS-0901|^(scan order|vt balance):' $(TILE_BUILD)/cts.log
	grep -E '^(setup|hold|cells|clock|cell area)' $(TILE_REPORTS)/cts_summary.txt

tile-groute: $(TILE_RESULTS)/5_1_grt.odb

$(TILE_BUILD)/groute.hash: $(TILE_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/4_cts.odb $(TILE_SETTINGS) flow/tile/global_route.tcl \
	  flow/common/vt_balance.tcl flow/common/stage_report.tcl

# Global routing stops on overflow, and then detailed routing is not tried.
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_BUILD)/groute.hash
	@echo "tile: global route and repair"
	$(TILE_LAYOUT) do-5_1_grt > $(TILE_BUILD)/groute.log 2>&1 || { tail -30 $(TILE_BUILD)/groute.log; exit 1; }
	grep -E '^Total|^vt balance:' $(TILE_BUILD)/groute.log | tail -3
	grep -E '^(setup|hold|cells|clock|cell area)' $(TILE_REPORTS)/groute_summary.txt

tile-route: $(TILE_RESULTS)/5_route.odb

$(TILE_BUILD)/route.hash: $(TILE_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/5_1_grt.odb $(TILE_SETTINGS)

$(TILE_RESULTS)/5_route.odb: $(TILE_BUILD)/route.hash
	@echo "tile: detailed route and fill"
	$(TILE_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TILE_BUILD)/route.log 2>&1 \
	  || { tail -30 $(TILE_BUILD)/route.log; exit 1; }
	grep -E 'Number of violations' $(TILE_BUILD)/route.log | tail -1 | tee $(TILE_REPORTS)/route_violations.txt

tile-final: $(TILE_FINAL)

$(TILE_BUILD)/final.hash: $(TILE_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/5_route.odb $(TILE_SETTINGS) constraints/rse_tile_shift.sdc \
	  flow/common/routed_report.tcl flow/common/stage_report.tcl

# The final step writes the DEF and the netlist before it extracts the
# parasitics, which drops the router's patches from the database.
$(TILE_FINAL): $(TILE_BUILD)/final.hash
	@echo "tile: final database, parasitics and GDS"
	$(TILE_LAYOUT) do-finish do-gds > $(TILE_BUILD)/final.log 2>&1 || { tail -30 $(TILE_BUILD)/final.log; exit 1; }
	@echo "tile: routed timing"
	@$(TILE_SESSION_ENV) REPORTS_DIR=$(TILE_REPORTS) STAGE_NAME=route \
	  REPORT_DB=$(TILE_RESULTS)/6_final.odb REPORT_SPEF=$(TILE_RESULTS)/6_final.spef \
	  $(call layout_session,flow/common/routed_report.tcl,$(TILE_BUILD)/routed_report.log)
	grep -E '^(setup|hold|shift|cells|clock|cell area)' $(TILE_REPORTS)/route_summary.txt

# Hold the layout's figures to their bounds, unless the pending list names the miss
tile-check: $(TILE_FINAL)
	@echo "tile: floorplan, slack and routing figures"
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE_PLACED) --config flow/tile/config.mk \
	  $(foreach lef,$(KIT_CELL_LEFS),--lef $(lef))
	$(PYTHON) flow/common/check_pending.py --report $(TILE_REPORTS)/place_summary.txt \
	  --figure '^setup wns (\S+) ps' --min 0 --key tile_place_setup
	$(PYTHON) flow/common/check_pending.py --report $(TILE_REPORTS)/route_summary.txt \
	  --figure '^setup wns (\S+) ps' --min 0 --key tile_route_setup
	$(PYTHON) flow/common/check_pending.py --report $(TILE_REPORTS)/route_summary.txt \
	  --figure '^hold wns (\S+) ps' --min 0 --key tile_route_hold
	$(PYTHON) flow/common/check_pending.py --report $(TILE_REPORTS)/route_summary.txt \
	  --figure '^shift hold wns (\S+) ps' --min 0 --key tile_route_shift_hold
	$(PYTHON) flow/common/check_pending.py --report $(TILE_REPORTS)/route_summary.txt \
	  --figure '^cells .*SLVT \d+ \((\S+)%\)' --max 32 --key tile_route_slvt
	$(PYTHON) flow/common/check_pending.py --report $(TILE_REPORTS)/route_violations.txt \
	  --figure 'Number of violations = (\d+)' --max 0 --key tile_route_drc

# Insertion delay, skew and slew of the routed clock tree at each corner
tile-clock-check: $(TILE_BUILD)/clock_tree/report.txt

$(TILE_BUILD)/clock_tree/report.txt: $(TILE_FINAL) flow/common/clock_tree_pins.tcl scripts/check_clock_tree.py
	@echo "tile: clock tree"
	mkdir -p $(TILE_BUILD)/clock_tree
	@for corner in slow typical fast; do \
	  echo "tile: clock tree pins at the $$corner corner"; \
	  $(TILE_SESSION_ENV) CLOCK_CORNER=$$corner CLOCK_DB=$(TILE_RESULTS)/6_final.odb \
	    CLOCK_SPEF=$(TILE_RESULTS)/6_final.spef CLOCK_PINS_OUT=$(TILE_BUILD)/clock_tree/pins_$$corner.tsv \
	    $(call layout_session,flow/common/clock_tree_pins.tcl,$(TILE_BUILD)/clock_tree/pins_$$corner.log); \
	done
	$(PYTHON) scripts/check_clock_tree.py $(TILE_BUILD)/clock_tree/pins_*.tsv \
	  --sdc func=constraints/rse_tile_func.sdc --sdc shift=constraints/rse_tile_shift.sdc \
	  --insertion-budget 250 --skew-budget 120 --report $@.part
	mv $@.part $@

tile-early: $(TILE_PLACED)
	@echo "tile: early sign-off"
	$(SIGNOFF) run signoff/rse_tile.toml -j $(SIGNOFF_CORES) --early $(TILE_PLACED)

# Views for the top
# Each corner's timing model is written in a session of its own, from
# constraints without the driving cell, which would else enter every arc.
tile-abstract: $(TILE_VIEWS)/rse_tile.lef $(TILE_VIEWS)/rse_tile_SS.lib $(TILE_VIEWS)/rse_tile_FF.lib \
  $(TILE_VIEWS)/rse_tile_TT.lib $(TILE_VIEWS)/rse_tile.gds

$(TILE_VIEWS)/rse_tile_views.sdc: constraints/rse_tile_func.sdc
	mkdir -p $(TILE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

TILE_VIEW_INPUTS = $(TILE_FINAL) $(TILE_VIEWS)/rse_tile_views.sdc flow/common/write_abstract.tcl
TILE_VIEW_ENV = ABSTRACT_DB=$(TILE_RESULTS)/6_final.odb ABSTRACT_SPEF=$(TILE_RESULTS)/6_final.spef \
  ABSTRACT_SDC=$(TILE_VIEWS)/rse_tile_views.sdc ABSTRACT_RC=$(KIT_DIR)/setRC.tcl

$(TILE_VIEWS)/rse_tile.lef $(TILE_VIEWS)/rse_tile_SS.lib &: $(TILE_VIEW_INPUTS)
	@echo "tile: views at SS"
	@$(TILE_VIEW_ENV) ABSTRACT_LIBS='$(KIT_SLOW_LIBS)' ABSTRACT_NAME=rse_tile_SS \
	  ABSTRACT_LIB_OUT=$(TILE_VIEWS)/rse_tile_SS.lib ABSTRACT_LEF_OUT=$(TILE_VIEWS)/rse_tile.lef \
	  $(call layout_session,flow/common/write_abstract.tcl,$(TILE_VIEWS)/views_SS.log)

$(TILE_VIEWS)/rse_tile_FF.lib: $(TILE_VIEW_INPUTS)
	@echo "tile: views at FF"
	@$(TILE_VIEW_ENV) ABSTRACT_LIBS='$(KIT_FAST_LIBS)' ABSTRACT_NAME=rse_tile_FF ABSTRACT_LIB_OUT=$@ \
	  $(call layout_session,flow/common/write_abstract.tcl,$(TILE_VIEWS)/views_FF.log)

$(TILE_VIEWS)/rse_tile_TT.lib: $(TILE_VIEW_INPUTS)
	@echo "tile: views at TT"
	@$(TILE_VIEW_ENV) ABSTRACT_LIBS='$(KIT_TYPICAL_LIBS)' ABSTRACT_NAME=rse_tile_TT ABSTRACT_LIB_OUT=$@ \
	  $(call layout_session,flow/common/write_abstract.tcl,$(TILE_VIEWS)/views_TT.log)

$(TILE_VIEWS)/rse_tile.gds: $(TILE_FINAL)
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_RESULTS)/6_final.gds $@

tile-equiv: $(TILE_BUILD)/equiv/run.log

# Prove the last netlist of the flow equal to the RTL
$(TILE_BUILD)/equiv/run.log: $(TILE_RESULTS)/5_route.odb
	@echo "tile: equivalence of the routed netlist"
	mkdir -p $(TILE_BUILD)/netlist
	@NETLIST_DB=$(TILE_RESULTS)/5_route.odb NETLIST_REMOVE_CELLS='TAPCELL* FILLER*' \
	  NETLIST_OUT=$(TILE_BUILD)/netlist/rse_tile_routed.v \
	  $(call layout_session,flow/common/write_netlist.tcl,$(TILE_BUILD)/netlist/write.log)
	$(call prove_equivalent,rse_tile,$(TILE_FILELIST),$(TILE_BUILD)/netlist/rse_tile_routed.v,$(TILE_BUILD)/equiv,$(TILE_SYNTH)/stages,clk,scan_en: 0,scan_out)

tile-image: $(TILE_BUILD)/rse_tile_routed.png

$(TILE_BUILD)/rse_tile_routed.png: $(TILE_FINAL) flow/common/save_image.tcl
	@echo "tile: picture"
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_FINAL) IMAGE_FILE=$@ \
	  IMAGE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' \
	  openroad -exit -no_splash flow/common/save_image.tcl > $(TILE_BUILD)/image.log 2>&1

# Sign-off of the routed tile
tile-signoff-timing: $(TILE_FINAL)
	$(SIGNOFF) run signoff/rse_tile.toml -j $(SIGNOFF_CORES) --only slack,electrical,clocks --out build/signoff-tile-timing

tile-signoff: $(TILE_FINAL) tile-clock-check
	$(SIGNOFF) run signoff/rse_tile.toml -j $(SIGNOFF_CORES)

# Area and worst slack of each port of the home register file, at SS on
# the routed tile
.PHONY: tile-regfile
tile-regfile: $(TILE_BUILD)/regfile.txt
	cat $<

$(TILE_BUILD)/regfile.txt: $(TILE_FINAL) flow/tile/regfile_report.tcl
	@echo "tile: register file ports"
	@$(TILE_SESSION_ENV) KIT_SET_RC=$(KIT_DIR)/setRC.tcl REPORT_DB=$(TILE_RESULTS)/6_final.odb REPORT_SPEF=$(TILE_RESULTS)/6_final.spef \
	  REGFILE_REPORT=$@.part $(call layout_session,flow/tile/regfile_report.tcl,$(TILE_BUILD)/regfile.log)
	mv $@.part $@

# Trial timing of the placed tile: the pipeline's clock gate enables and
# each register file port, with ideal clocks and the placement's wires
.PHONY: tile-trial
tile-trial: $(TILE_BUILD)/trial/enables.txt $(TILE_BUILD)/trial/regfile.txt
	cat $^

$(TILE_BUILD)/trial/enables.txt: $(TILE_PLACED) flow/tile/trial_report.tcl
	@mkdir -p $(@D)
	@echo "tile: clock gate enables at placement"
	@$(TILE_SESSION_ENV) KIT_SET_RC=$(KIT_DIR)/setRC.tcl REPORT_DB=$(TILE_RESULTS)/3_place.odb TRIAL_REPORT=$@.part \
	  $(call layout_session,flow/tile/trial_report.tcl,$(@D)/enables.log)
	mv $@.part $@

$(TILE_BUILD)/trial/regfile.txt: $(TILE_PLACED) flow/tile/regfile_report.tcl
	@mkdir -p $(@D)
	@echo "tile: register file ports at placement"
	@$(TILE_SESSION_ENV) KIT_SET_RC=$(KIT_DIR)/setRC.tcl REPORT_DB=$(TILE_RESULTS)/3_place.odb REPORT_SPEF= REGFILE_REPORT=$@.part \
	  $(call layout_session,flow/tile/regfile_report.tcl,$(@D)/regfile.log)
	mv $@.part $@

# Picture of the routed top
.PHONY: top-image
top-image: $(TOP_BUILD)/rse_top_routed.png

$(TOP_BUILD)/rse_top_routed.png: $(TOP_RESULTS)/6_final.odb flow/top/picture.tcl
	@echo "top: picture"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$@ \
	  PICTURE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_TILE_VIEWS)/rse_tile.lef $(KIT_DIR)/lef/fakeram_256x128.lef' \
	  openroad -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/image.log 2>&1

# Pictures of the run records
# The layout pictures are scaled to 900 pixels wide with a palette of 256
# colours, so that they stay small in the repository.
.PHONY: pictures
pictures: $(TOP_BUILD)/rse_top_routed.png $(TOP_BUILD)/rse_top_placed.png $(TILE_BUILD)/rse_tile_routed.png
	for stage in routed placed; do \
	  convert $(TOP_BUILD)/rse_top_$$stage.png -resize 900x -colors 256 PNG8:runs/top_$$stage.png; \
	done
	convert $(TILE_BUILD)/rse_tile_routed.png -resize 600x -colors 256 PNG8:runs/tile_routed.png

# Routed connectivity of each level
# Every signal net with two pins or more has wires, every supply pin is
# joined, and every instance is placed inside the die.
.PHONY: tile-routed-check top-routed-check

tile-routed-check: $(TILE_BUILD)/routed_check.txt
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^unrouted nets (\d+)' --max 0 --key tile_route_unrouted
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^open supply pins (\d+)' --max 0 --key tile_route_supply
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^misplaced instances (\d+)' --max 0 --key tile_route_placement

$(TILE_BUILD)/routed_check.txt: $(TILE_FINAL) flow/common/check_routed.tcl
	@echo "tile: routed connectivity"
	@ROUTED_DB=$(TILE_RESULTS)/6_final.odb ROUTED_REPORT=$@.part \
	  $(call layout_session,flow/common/check_routed.tcl,$(TILE_BUILD)/routed_check.log)
	mv $@.part $@

top-routed-check: $(TOP_BUILD)/routed_check.txt
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^unrouted nets (\d+)' --max 0 --key top_route_unrouted
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^open supply pins (\d+)' --max 0 --key top_route_supply
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^misplaced instances (\d+)' --max 0 --key top_route_placement

$(TOP_BUILD)/routed_check.txt: $(TOP_RESULTS)/6_final.odb flow/common/check_routed.tcl
	@echo "top: routed connectivity"
	@ROUTED_DB=$(TOP_RESULTS)/6_final.odb ROUTED_REPORT=$@.part \
	  $(call layout_session,flow/common/check_routed.tcl,$(TOP_BUILD)/routed_check.log)
	mv $@.part $@

# Continuous integration
# The parts of CI run side by side in one make, a job each, and each part is
# a serial make of its own with one log in build/ci. A part starts when the
# parts it reads from have passed. The layout flow is itself a make and
# would start its stages together under an inherited job server, so every
# part passes -j to its own make.
CI_JOBS ?= 6
CI_LOGS := build/ci
CI_FRONT_CHECKS := lock,design,bench,coverage,mutants
CI_FRONT_TILE_CORES ?= 3
CI_FRONT_TOP_CORES ?= 6
CI_HIER_JOBS ?= 3
CI_SCAN_JOBS ?= 2
CI_PARTS := ci-front-tile ci-front-top ci-tile-place ci-tile-early ci-tile-route ci-tile-checks \
  ci-top-place ci-top-early ci-top-route ci-top-trial ci-top-checks ci-xcheck ci-scan ci-hier ci-units \
  ci-compare

.PHONY: ci-checks $(CI_PARTS)

# Each part records its wall and processor seconds, whose ratio is the
# number of cores it kept busy on average.
# $(call ci_part,NAME,COMMAND)
define ci_part
@echo "ci: $(1) started at $$(date -u +%H:%M:%S), load $$(cut -d ' ' -f 1 /proc/loadavg)"
@mkdir -p $(CI_LOGS); status=0; TIMEFORMAT='%R %U %S'; \
{ time $(2) > $(CI_LOGS)/$(1).log 2>&1; } 2> $(CI_LOGS)/$(1).time || status=$$?; \
read -r seconds user system < $(CI_LOGS)/$(1).time; \
cpu=$$(awk "BEGIN { printf \"%.0f\", $$user + $$system }"); seconds=$${seconds%.*}; \
if [ $$status -ne 0 ]; then \
  echo "FAIL $$seconds $$cpu" > $(CI_LOGS)/$(1).status; \
  echo "ci: $(1) FAILED after $$seconds s, last lines of $(CI_LOGS)/$(1).log:"; \
  tail -40 $(CI_LOGS)/$(1).log | sed 's/^/$(1): /'; exit 1; \
fi; \
echo "pass $$seconds $$cpu" > $(CI_LOGS)/$(1).status; \
echo "ci: $(1) passed in $$seconds s"
endef

# Only the top make keeps going past a failed part. Within a part the first
# failure stops it, so that no stage goes on from an older database.
# $(call ci_make,JOBS,GOALS)
ci_make = $(MAKE) --no-print-directory --no-keep-going -j$(1) $(2)

# Run every part, then list each part's result and print its log
ci: check-tools
	@rm -rf $(CI_LOGS)
	@echo "ci: $(CI_JOBS) parts at a time, load $$(cut -d ' ' -f 1 /proc/loadavg)"
	@start=$$EPOCHREALTIME; status=0; \
	$(MAKE) --no-print-directory --keep-going --output-sync=line -j$(CI_JOBS) ci-front ci-tile ci-top ci-checks \
	  || status=$$?; \
	for part in $(CI_PARTS); do \
	  [ -f $(CI_LOGS)/$$part.log ] && { echo "ci: log of $$part"; cat $(CI_LOGS)/$$part.log; }; \
	done; \
	echo "ci: part             result  seconds  cpu seconds  cores"; \
	for part in $(CI_PARTS); do \
	  if [ -f $(CI_LOGS)/$$part.status ]; then read -r result seconds cpu < $(CI_LOGS)/$$part.status; \
	    cores=$$(awk "BEGIN { printf \"%.1f\", $$cpu / ($$seconds > 0 ? $$seconds : 1) }"); \
	  else result="not run"; seconds=-; cpu=-; cores=-; fi; \
	  printf 'ci: %-16s %-7s %7s %12s %6s\n' $$part "$$result" $$seconds $$cpu $$cores; \
	done; \
	printf 'ci: all parts %.0f s, load %s\n' "$$(awk "BEGIN { print $$EPOCHREALTIME - $$start }")" \
	  "$$(cut -d ' ' -f 1-3 /proc/loadavg)"; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: done"

# Front checks of both levels
# Each run has a folder of its own, because a run empties its folder first.
ci-front: ci-front-tile ci-front-top

ci-front-tile:
	$(call ci_part,$@,$(SIGNOFF) run signoff/rse_tile.toml -j $(CI_FRONT_TILE_CORES) --only $(CI_FRONT_CHECKS) \
	  --out build/signoff/rse_tile.front)

ci-front-top:
	$(call ci_part,$@,$(SIGNOFF) run signoff/rse_top.toml -j $(CI_FRONT_TOP_CORES) -D tile_models=$(TILE_VIEWS) --only $(CI_FRONT_CHECKS) \
	  --out build/signoff/rse_top.front)

# Pair tile
ci-tile: ci-tile-place ci-tile-early ci-tile-route ci-tile-checks

ci-tile-place:
	$(call ci_part,$@,$(call ci_make,1,tile-place))

ci-tile-early: ci-tile-place
	$(call ci_part,$@,$(call ci_make,1,tile-early))

ci-tile-route: ci-tile-place
	$(call ci_part,$@,$(call ci_make,1,tile-final tile-abstract))

ci-tile-checks: ci-tile-route
	$(call ci_part,$@,$(call ci_make,1,tile-check tile-routed-check tile-regfile tile-equiv))

# Top
# The trial global route runs the layout flow in the top's work folder, so
# it waits until the routed top is written.
ci-top: ci-top-place ci-top-early ci-top-route ci-top-trial ci-top-checks

ci-top-place: ci-tile-route
	$(call ci_part,$@,$(call ci_make,1,top-place top-check top-check-fails))

ci-top-early: ci-top-place
	$(call ci_part,$@,$(call ci_make,1,top-early))

ci-top-route: ci-top-place
	$(call ci_part,$@,$(call ci_make,1,top-final))

ci-top-trial: ci-top-route
	$(call ci_part,$@,$(call ci_make,1,top-groute))

ci-top-checks: ci-top-route
	$(call ci_part,$@,$(call ci_make,1,top-clock-check top-clock-tree top-routed-check top-equiv))

# Four-state runs, scan shift and the checks across the hierarchy
# The runs on the routed netlists share the cell models, so they go in one
# make that writes those once.
ci-checks: ci-xcheck ci-scan ci-hier ci-units ci-compare

ci-xcheck:
	$(call ci_part,$@,$(call ci_make,1,xcheck-tile xcheck-top))

ci-scan: ci-tile-route ci-top-route
	$(call ci_part,$@,$(call ci_make,$(CI_SCAN_JOBS),scan-tile scan-top xcheck-tile-netlist xcheck-top-netlist))

ci-hier: ci-tile-route ci-top-route
	$(call ci_part,$@,$(call ci_make,$(CI_HIER_JOBS),hier-check))

# Release 1.1's tile beside the current one, and against patched copies
ci-compare:
	$(call ci_part,$@,$(call ci_make,1,compare-tile compare-tile-mutants))

# Unit tests and the proofs of the tile's mutants
ci-units:
	$(call ci_part,$@,$(call ci_make,1,units test-pair-pipe-fails test-tile-tie-fails test-rows-fails formal-top formal-top-fails))

# Power and drop at three points: the workload of the whole runs, cells as
# wide as the cutoff, and the peak. The top counts each tile at its own
# power on the same case. Each run has its own folder.
POWER_BUILD := build/power
POWER_CORES ?= 4

.PHONY: power-points
power-points: $(POWER_BUILD)/points.txt
	cat $<

$(POWER_BUILD)/points.txt: scripts/power_points.py build/signoff/rse_tile/report.json build/signoff/rse_top/report.json
	@mkdir -p $(POWER_BUILD)
	$(SIGNOFF) run signoff/rse_tile_wide.toml -j $(POWER_CORES) --only power --out build/signoff/rse_tile-wide
	$(SIGNOFF) run signoff/rse_tile_peak.toml -j $(POWER_CORES) --only power,ir --out build/signoff/rse_tile-peak
	$(PYTHON) scripts/power_points.py macro build/signoff/rse_tile-wide/report.json --out $(POWER_BUILD)/tile_wide.toml
	$(PYTHON) scripts/power_points.py macro build/signoff/rse_tile-peak/report.json --out $(POWER_BUILD)/tile_peak.toml
	$(SIGNOFF) run signoff/rse_top_wide.toml -j $(POWER_CORES) -D tile_power=$(POWER_BUILD)/tile_wide.toml \
	  --only power --out build/signoff/rse_top-wide
	$(SIGNOFF) run signoff/rse_top_peak.toml -j $(POWER_CORES) -D tile_power=$(POWER_BUILD)/tile_peak.toml \
	  --only power,ir --out build/signoff/rse_top-peak
	$(PYTHON) scripts/power_points.py summary --tiles $(TOP_TILES) --limits signoff/rse_top.limits.toml \
	  --tile build/signoff/rse_tile/report.json build/signoff/rse_tile-wide/report.json build/signoff/rse_tile-peak/report.json \
	  --top build/signoff/rse_top/report.json build/signoff/rse_top-wide/report.json build/signoff/rse_top-peak/report.json > $@.part
	mv $@.part $@

# Sign-off of every level
# The top's run needs the tile's whole run, so they go in that order. Give
# SIGNOFF_FLAGS=--record to write the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The levels and the project's checks are built as CI builds them, the
# clock trees and hand-off views after them, and the two whole runs last,
# one at a time.
SIGNOFF_RUN_CORES ?= 10

signoff: check-tools
	$(MAKE) --no-print-directory --output-sync=line -j$(CI_JOBS) ci-tile ci-top ci-checks
	$(MAKE) --no-print-directory tile-clock-check top-clock-tree handoff
	$(SIGNOFF) run signoff/rse_tile.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/rse_top.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS)
