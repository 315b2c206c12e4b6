# Engine top flow

include flow/top/array.mk
TOP_FILELIST ?= rtl/top.f
TOP_KEEP_MODULES ?= rse_*
TOP_BUILD := build/top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/rse_top.v
TOP_CONFIG := $(CURDIR)/flow/top/config.mk
TOP_WORK := $(CURDIR)/$(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/rse_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/rse_top/base
TILE_VIEWS ?= build/tile/abstract
TOP_TILE_VIEWS = $(abspath $(TILE_VIEWS))
TOP_MACRO_VIEWS = $(TOP_TILE_VIEWS)/rse_tile.lef $(TOP_TILE_VIEWS)/rse_tile_SS.lib $(TOP_TILE_VIEWS)/rse_tile_FF.lib
TOP_MACRO_LIBS = $(TOP_TILE_VIEWS)/rse_tile_SS.lib $(KIT_LIB_DIR)/fakeram_256x128.lib
# Stamps name the tile's views by their project path, so that a checkout
# elsewhere finds the same content stamps.
TOP_MACRO_STAMP_VIEWS = $(patsubst $(TOP_TILE_VIEWS)/%,$(TILE_VIEWS)/%,$(TOP_MACRO_VIEWS))
TOP_MACRO_STAMP_LIBS = $(patsubst $(TOP_TILE_VIEWS)/%,$(TILE_VIEWS)/%,$(TOP_MACRO_LIBS))
# The scripts of later steps and reports do not touch the placement.
TOP_LATER_FILES = flow/top/trial_route.tcl flow/top/picture.tcl flow/top/bump_sites.py flow/top/top.mk \
  flow/top/clock_tree.tcl flow/top/clock_repair.tcl flow/top/clock_report.tcl flow/top/routed_timing.tcl \
  flow/top/clock_sinks.tcl flow/top/global_route.tcl flow/top/extract.tcl flow/top/hold_eco.tcl
TOP_FLOW_FILES = $(sort $(filter-out $(TOP_LATER_FILES),$(wildcard flow/top/* flow/common/*)) \
  constraints/rse_top_func.sdc tools/tools.mk)
TOP_LAYOUT = $(LAYOUT_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TILE_VIEWS=$(TOP_TILE_VIEWS)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-droute top-eco top-final top-clock-check top-groute top-early top-check \
  top-picture top-equiv top-abstract

# Synthesis with the tiles and SRAMs as macros
top-synth: $(TOP_NETLIST)

$(TOP_BUILD)/synth.hash: FORCE
	@$(STAMP) $@ --filelist $(TOP_FILELIST) constraints/rse_top_func.sdc \
	  tools/synth.tcl tools/tools.mk flow/common/kit.mk $(TOP_MACRO_STAMP_LIBS) \
	  --text '$(TOP_KEEP_MODULES)' --text '$(SYNTH_FIGURES)'

$(TOP_NETLIST): $(TOP_BUILD)/synth.hash
	@echo "top: synthesis"
	$(call synthesize,rse_top,$(TOP_FILELIST),constraints/rse_top_func.sdc,$(TOP_SYNTH),$(TOP_KEEP_MODULES),rse_tile,$(TOP_MACRO_LIBS))

# Floorplan, macros, pins and power grid
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_BUILD)/floorplan.hash: $(TOP_NETLIST) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_FLOW_FILES) $(TOP_MACRO_STAMP_VIEWS)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.hash
	@echo "top: floorplan"
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/rse_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_LAYOUT) do-1_synth do-floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }
	grep -E '^(Outline|floorplan|scan swap|regions|supply check):' $(TOP_BUILD)/floorplan.log

# Placement, timed at the slow corner
top-place: $(TOP_RESULTS)/3_place.def

$(TOP_BUILD)/place.hash: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_FILES)

$(TOP_RESULTS)/3_place.def: $(TOP_BUILD)/place.hash
	@echo "top: placement"
	$(TOP_LAYOUT) do-place > $(TOP_BUILD)/place.log 2>&1 || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	grep -E '^scan stitch: [0-9]' $(TOP_BUILD)/place.log
	grep -E '^(setup|cells|cell area)' $(TOP_REPORTS)/place_summary.txt

# Clock trees, lengthened trunks and repair
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_BUILD)/cts.hash: $(TOP_RESULTS)/3_place.def FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/3_place.odb flow/top/config.mk flow/top/clock_tree.tcl flow/top/clock_repair.tcl \
	  flow/top/clock_sinks.tcl constraints/rse_top_func.sdc constraints/rse_top_shift.sdc tools/tree.mk \
	  tools/layout_settings.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/cts.hash
	@echo "top: clock tree"
	$(TOP_LAYOUT) do-cts > $(TOP_BUILD)/cts.log 2>&1 || { tail -30 $(TOP_BUILD)/cts.log; exit 1; }
	grep -E '^clock (tree|repair):' $(TOP_BUILD)/cts.log

# Global route with repair
top-route: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_BUILD)/groute.hash: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/4_cts.odb flow/top/config.mk flow/top/global_route.tcl flow/top/clock_sinks.tcl \
	  tools/layout_settings.tcl

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/groute.hash
	@echo "top: global route"
	$(TOP_LAYOUT) do-5_1_grt > $(TOP_BUILD)/grt.log 2>&1 || { tail -30 $(TOP_BUILD)/grt.log; exit 1; }
	grep -E 'GRT-0096' -A 12 $(TOP_BUILD)/grt.log | grep -E '^Total'

# Detailed route
# The routed database is kept as 5_2_droute.odb, and the hold ECO writes the
# 5_2_route.odb that the final step reads. The router's own 5_2_route.odb
# replaces the ECO's, so the ECO's stamp goes with it, or a route that came
# out the same would leave no 5_2_route.odb.
top-droute: $(TOP_RESULTS)/5_2_droute.odb

$(TOP_BUILD)/droute.hash: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_1_grt.odb flow/top/config.mk

$(TOP_RESULTS)/5_2_droute.odb: $(TOP_BUILD)/droute.hash
	@echo "top: detailed route"
	$(TOP_LAYOUT) do-5_2_route > $(TOP_BUILD)/droute.log 2>&1 || { tail -30 $(TOP_BUILD)/droute.log; exit 1; }
	grep -E 'Number of violations' $(TOP_BUILD)/droute.log | tail -1 | tee $(TOP_REPORTS)/route_violations.txt
	mv $(TOP_RESULTS)/5_2_route.odb $@
	rm -f $(TOP_BUILD)/eco.hash

# Hold ECO on the routed database
top-eco: $(TOP_RESULTS)/5_2_route.odb

$(TOP_BUILD)/eco.hash: $(TOP_RESULTS)/5_2_droute.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_2_droute.odb flow/top/extract.tcl flow/top/hold_eco.tcl \
	  constraints/rse_top_func.sdc constraints/rse_top_shift.sdc

$(TOP_RESULTS)/5_2_route.odb: $(TOP_BUILD)/eco.hash
	@echo "top: extraction of the routed database"
	@EXTRACT_DB=$(TOP_RESULTS)/5_2_droute.odb EXTRACT_RULES=$(KIT_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(TOP_RESULTS)/5_2_droute.spef \
	  $(call layout_session,flow/top/extract.tcl,$(TOP_BUILD)/eco_extract.log)
	@echo "top: hold ECO"
	@ECO_SLOW_LIBS='$(KIT_SLOW_LIBS) $(TOP_TILE_VIEWS)/rse_tile_SS.lib $(KIT_LIB_DIR)/fakeram_256x128.lib' \
	  ECO_FAST_LIBS='$(KIT_FAST_LIBS) $(TOP_TILE_VIEWS)/rse_tile_FF.lib $(KIT_LIB_DIR)/fakeram_256x128.lib' \
	  ECO_DB_IN=$(TOP_RESULTS)/5_2_droute.odb ECO_SPEF=$(TOP_RESULTS)/5_2_droute.spef ECO_DB_OUT=$@.tmp \
	  ECO_DRC_REPORT=$(TOP_REPORTS)/eco_route_drc.rpt \
	  TOP_FUNC_SDC=constraints/rse_top_func.sdc TOP_SHIFT_SDC=constraints/rse_top_shift.sdc \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(call layout_session,flow/top/hold_eco.tcl,$(TOP_BUILD)/hold_eco.log)
	grep -E '^hold eco: [0-9]+ ends' $(TOP_BUILD)/hold_eco.log
	if grep -q 'Number of violations' $(TOP_BUILD)/hold_eco.log; then \
	  grep -E 'Number of violations' $(TOP_BUILD)/hold_eco.log | tail -1 | tee $(TOP_REPORTS)/route_violations.txt; fi
	mv $@.tmp $@

# Final database, parasitics and routed timing
top-final: $(TOP_RESULTS)/6_final.odb

$(TOP_BUILD)/final.hash: $(TOP_RESULTS)/5_2_route.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_2_route.odb flow/top/config.mk flow/top/routed_timing.tcl \
	  constraints/rse_top_func.sdc constraints/rse_top_shift.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_BUILD)/final.hash
	@echo "top: final database and parasitics"
	$(TOP_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(TOP_BUILD)/final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/final.log; exit 1; }
	@echo "top: routed timing"
	@ROUTED_SLOW_LIBS='$(KIT_SLOW_LIBS) $(TOP_TILE_VIEWS)/rse_tile_SS.lib $(KIT_LIB_DIR)/fakeram_256x128.lib' \
	  ROUTED_FAST_LIBS='$(KIT_FAST_LIBS) $(TOP_TILE_VIEWS)/rse_tile_FF.lib $(KIT_LIB_DIR)/fakeram_256x128.lib' \
	  ROUTED_DB=$@ ROUTED_SPEF=$(TOP_RESULTS)/6_final.spef ROUTED_REPORT=$(TOP_REPORTS)/route_summary.txt \
	  TOP_FUNC_SDC=constraints/rse_top_func.sdc TOP_SHIFT_SDC=constraints/rse_top_shift.sdc \
	  $(call layout_session,flow/top/routed_timing.tcl,$(TOP_BUILD)/routed_timing.log)
	cat $(TOP_REPORTS)/route_summary.txt

# Routed floorplan, chains, slack, router violations, clock latency and skew
# The clock figures count the tiles' own latency from their views.
top-clock-check: $(TOP_REPORTS)/clock_latency.txt
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_RESULTS)/6_final.def \
	  --config flow/top/config.mk --tiles $(TOP_TILES) --setting 'SCAN_CHAINS=$(TOP_SCAN_CHAINS)' \
	  $(foreach lef,$(KIT_CELL_LEFS) $(TOP_TILE_VIEWS)/rse_tile.lef $(KIT_DIR)/lef/fakeram_256x128.lef,--lef $(lef))
	$(PYTHON) flow/common/check_pending.py --report $(TOP_REPORTS)/route_summary.txt \
	  --figure '^setup wns (\S+) ps' --min 0 --key top_route_setup
	$(PYTHON) flow/common/check_pending.py --report $(TOP_REPORTS)/route_summary.txt \
	  --figure '^hold wns (\S+) ps' --min 0 --key top_route_hold
	$(PYTHON) flow/common/check_pending.py --report $(TOP_REPORTS)/route_summary.txt \
	  --figure '^shift hold wns (\S+) ps' --min 0 --key top_route_shift_hold
	$(PYTHON) flow/common/check_pending.py --report $(TOP_REPORTS)/route_summary.txt \
	  --figure '^cells .*SLVT \d+ \((\S+)%\)' --max 32 --key top_route_slvt
	$(PYTHON) flow/common/check_pending.py --report $(TOP_REPORTS)/route_violations.txt \
	  --figure 'Number of violations = (\d+)' --max 0 --key top_route_drc
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^latency max (\S+) ps' --max 650 --key top_clock_latency
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^skew (\S+) ps' --max 120 --key top_clock_skew
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^port latency min (\S+) ps' --min 600 --key top_port_latency_min
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^port latency max (\S+) ps' --max 650 --key top_port_latency_max

$(TOP_REPORTS)/clock_latency.txt: $(TOP_RESULTS)/6_final.odb flow/top/clock_report.tcl
	@echo "top: clock latency"
	@CLOCK_LIBS='$(KIT_SLOW_LIBS) $(TOP_TILE_VIEWS)/rse_tile_SS.lib $(KIT_LIB_DIR)/fakeram_256x128.lib' \
	  CLOCK_DB=$(TOP_RESULTS)/6_final.odb CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef \
	  CLOCK_TILE_LIB=$(TOP_TILE_VIEWS)/rse_tile_SS.lib TOP_FUNC_SDC=constraints/rse_top_func.sdc CLOCK_REPORT=$@ \
	  $(call layout_session,flow/top/clock_report.tcl,$(TOP_BUILD)/clock_report.log)
	cat $@

# Equivalence of the routed netlist with the RTL
# The tiles and SRAMs are compared at their pins, scan_en is held low and the
# stitched scan outputs are left out. The proof goes in two steps, the
# synthesized netlist against the RTL and the routed netlist against the
# synthesized one, because the checker found no register relation between
# the routed netlist and the RTL in one step once the load path gained its
# late reset. Each step shows that every power-up of its candidate acts as
# one of its golden, so the two together show it of the routed netlist and
# the RTL.
top-equiv: $(TOP_BUILD)/equiv/run.log

$(TOP_BUILD)/equiv/run.log: $(TOP_RESULTS)/5_route.odb $(TOP_NETLIST)
	@echo "top: equivalence of the routed netlist"
	rm -rf $(TOP_BUILD)/equiv
	mkdir -p $(TOP_BUILD)/netlist $(TOP_BUILD)/equiv
	@NETLIST_DB=$(TOP_RESULTS)/5_route.odb NETLIST_REMOVE_CELLS='TAPCELL* FILLER* DECAP*' \
	  NETLIST_OUT=$(TOP_BUILD)/netlist/rse_top_routed.v \
	  $(call layout_session,flow/common/write_netlist.tcl,$(TOP_BUILD)/netlist/write.log)
	@echo "top: synthesized netlist against the RTL"
	$(call prove_equivalent,rse_top,$(TOP_FILELIST),$(TOP_NETLIST),$(TOP_BUILD)/equiv/synth,$(TOP_SYNTH)/stages,clk axi_clk,scan_en: 0,scan_out,rse_tile,$(KIT_LIB_DIR)/fakeram_256x128.lib)
	@echo "top: routed netlist against the synthesized one"
	$(call prove_netlists_equivalent,rse_top,$(TOP_NETLIST),$(TOP_BUILD)/netlist/rse_top_routed.v,$(TOP_BUILD)/equiv/routed,clk axi_clk,scan_en: 0,scan_out,$(TOP_BUILD)/equiv/synth/inputs/golden.v.boxes,$(KIT_LIB_DIR)/fakeram_256x128.lib)
	cat $(TOP_BUILD)/equiv/synth/run.log $(TOP_BUILD)/equiv/routed/run.log > $@.part
	mv $@.part $@

# Hand-off views of the routed top
# Each corner's timing model is written in a session of its own, from
# constraints without the driving cell, which would else enter every arc.
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_HANDOFF_CORNERS := SS TT FF
TOP_HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_LIBS_SS = $(KIT_SLOW_LIBS) $(TOP_TILE_VIEWS)/rse_tile_SS.lib $(KIT_LIB_DIR)/fakeram_256x128.lib
TOP_LIBS_TT = $(KIT_TYPICAL_LIBS) $(TOP_TILE_VIEWS)/rse_tile_TT.lib $(KIT_LIB_DIR)/fakeram_256x128.lib
TOP_LIBS_FF = $(KIT_FAST_LIBS) $(TOP_TILE_VIEWS)/rse_tile_FF.lib $(KIT_LIB_DIR)/fakeram_256x128.lib
TOP_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_HANDOFF)/rse_top_views.sdc flow/common/write_abstract.tcl
TOP_VIEW_ENV = ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb ABSTRACT_SPEF=$(TOP_RESULTS)/6_final.spef \
  ABSTRACT_SDC=$(TOP_HANDOFF)/rse_top_views.sdc ABSTRACT_RC=$(KIT_DIR)/setRC.tcl
TOP_HANDOFF_SDCS = $(foreach mode,$(TOP_HANDOFF_MODES),$(foreach corner,$(TOP_HANDOFF_CORNERS),\
  $(TOP_HANDOFF)/rse_top_$(mode)_$(corner).sdc))

top-abstract: $(TOP_HANDOFF)/rse_top.lef $(TOP_HANDOFF)/rse_top_SS.lib $(TOP_HANDOFF)/rse_top_FF.lib \
  $(TOP_HANDOFF)/rse_top_TT.lib $(TOP_HANDOFF)/rse_top.gds $(TOP_HANDOFF)/rse_top.v $(TOP_HANDOFF)/rse_top.spef \
  $(TOP_HANDOFF_SDCS)

$(TOP_HANDOFF)/rse_top_views.sdc: constraints/rse_top_func.sdc
	mkdir -p $(TOP_HANDOFF)
	grep -v '^set_driving_cell' $< > $@

$(TOP_HANDOFF)/rse_top.lef $(TOP_HANDOFF)/rse_top_SS.lib &: $(TOP_VIEW_INPUTS)
	@echo "top: views at SS"
	@$(TOP_VIEW_ENV) ABSTRACT_LIBS='$(TOP_LIBS_SS)' \
	  ABSTRACT_NAME=rse_top_SS ABSTRACT_LIB_OUT=$(TOP_HANDOFF)/rse_top_SS.lib ABSTRACT_LEF_OUT=$(TOP_HANDOFF)/rse_top.lef \
	  $(call layout_session,flow/common/write_abstract.tcl,$(TOP_HANDOFF)/views_SS.log)

$(TOP_HANDOFF)/rse_top_FF.lib: $(TOP_VIEW_INPUTS)
	@echo "top: views at FF"
	@$(TOP_VIEW_ENV) ABSTRACT_LIBS='$(TOP_LIBS_FF)' ABSTRACT_NAME=rse_top_FF ABSTRACT_LIB_OUT=$@ \
	  $(call layout_session,flow/common/write_abstract.tcl,$(TOP_HANDOFF)/views_FF.log)

$(TOP_HANDOFF)/rse_top_TT.lib: $(TOP_VIEW_INPUTS)
	@echo "top: views at TT"
	@$(TOP_VIEW_ENV) ABSTRACT_LIBS='$(TOP_LIBS_TT)' ABSTRACT_NAME=rse_top_TT ABSTRACT_LIB_OUT=$@ \
	  $(call layout_session,flow/common/write_abstract.tcl,$(TOP_HANDOFF)/views_TT.log)

# Copy the routed netlist and parasitics
$(TOP_HANDOFF)/rse_top.v: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_RESULTS)/6_final.v $@

$(TOP_HANDOFF)/rse_top.spef: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_RESULTS)/6_final.spef $@

# GDS with the tile inside
# The final GDS already holds the tile's layout under every rse_tile
# instance and the SRAMs as empty cells, but each standard cell and via that
# both levels use twice over. The tile's copy replaces the doubled one.
$(TOP_HANDOFF)/rse_top.gds: $(TOP_RESULTS)/6_final.odb $(TILE_VIEWS)/rse_tile.gds scripts/handoff/clean_gds.py
	@echo "top: GDS with one copy of each shared cell"
	mkdir -p $(TOP_HANDOFF)
	$(HANDOFF_PYTHON) scripts/handoff/clean_gds.py $(TOP_RESULTS)/6_final.gds --tile $(TILE_VIEWS)/rse_tile.gds --out $(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

# Constraints of each mode and corner with plain port delays
# The project's constraints measure the clock arrival at the port registers
# with Tcl procedures of the sign-off command, which an integrator does not
# have. Each is evaluated on the routed top, one corner a session as sign-off
# times it, and written again with every port delay as a number.
define top_plain_sdc
$(TOP_HANDOFF)/rse_top_$(1)_$(2).sdc: $(TOP_RESULTS)/6_final.odb constraints/rse_top_$(1).sdc \
  scripts/handoff/write_sdc.tcl scripts/handoff/plain_sdc.py
	@echo "top: $(1) constraints at $(2) with plain port delays"
	mkdir -p $(TOP_HANDOFF)/sdc/$(1)_$(2)
	@HANDOFF_LIBS='$(TOP_LIBS_$(2))' HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
	  HANDOFF_SDC=constraints/rse_top_$(1).sdc HANDOFF_WORK=$(TOP_HANDOFF)/sdc/$(1)_$(2) \
	  $(call layout_session,scripts/handoff/write_sdc.tcl,$(TOP_HANDOFF)/sdc/$(1)_$(2)/evaluate.log)
	$(PYTHON) scripts/handoff/plain_sdc.py --effective $(TOP_HANDOFF)/sdc/$(1)_$(2)/effective.sdc \
	  --arrivals $(TOP_HANDOFF)/sdc/$(1)_$(2)/arrivals.tsv --credits $(TOP_HANDOFF)/sdc/$(1)_$(2)/credits.tsv \
	  --source constraints/rse_top_$(1).sdc --mode $(1) --corner $(2) \
	  --layout $(TOP_BUILD)/flow/results/asap7/rse_top/base/6_final.odb --out $$@
endef
$(foreach mode,$(TOP_HANDOFF_MODES),$(foreach corner,$(TOP_HANDOFF_CORNERS),\
  $(eval $(call top_plain_sdc,$(mode),$(corner)))))

# Trial global route of the placed design
top-groute: $(TOP_REPORTS)/trial_route.txt
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^setup wns (\S+) ps' --min 0 --key top_groute_setup
	$(PYTHON) flow/common/check_pending.py --report $< --figure '^overflow (\d+)' --max 0 --key top_groute_overflow

$(TOP_REPORTS)/trial_route.txt: $(TOP_RESULTS)/3_place.def flow/top/trial_route.tcl
	@echo "top: trial global route"
	rm -f $@
	$(TOP_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/top/trial_route.tcl RUN_LOG_NAME_STEM=3_trial_route \
	  > $(TOP_BUILD)/trial_route.log 2>&1 || { tail -20 $(TOP_BUILD)/trial_route.log; exit 1; }
	awk '/Final congestion report/ {block = ""; open = 1} open {block = block $$0 "\n"} \
	  /Tightest area/ && open {last = block; open = 0} END {printf "%s", last}' \
	  $(TOP_BUILD)/trial_route.log > $(TOP_BUILD)/trial_route_congestion.txt
	cat $(TOP_BUILD)/trial_route_congestion.txt >> $@
	awk '/^Total/ {print "overflow", $$NF}' $(TOP_BUILD)/trial_route_congestion.txt >> $@
	grep -E '^(routed|setup|hold|overflow)' $@

# Count of the logic band in the routed top: wires across its vertical cuts
# against its tracks, each unit's cells by where they stand, the band's fill,
# the stream pins and the clock buffers. The router plans with 0.75 of each
# layer's tracks, the platform's layer adjustment of 0.25, and the band's
# minimum leaves the busiest cut a quarter of them.
.PHONY: top-band-count
top-band-count: $(TOP_BUILD)/band_count.txt

$(TOP_BUILD)/band_count.txt: $(TOP_RESULTS)/6_final.def flow/top/band_count.py flow/top/config.mk
	@echo "top: band count"
	$(PYTHON) flow/top/band_count.py $< \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_VIEWS)/rse_tile.lef,--lef $(lef)) \
	  --halo $$(sed -n 's/^export MACRO_ROWS_HALO_Y = //p' flow/top/config.mk) \
	  --density $$(sed -n 's/^export PLACE_DENSITY = //p' flow/top/config.mk) \
	  --capacity 0.75 --use 0.75 --out $@.part
	mv $@.part $@

# Early sign-off on the placed design
top-early: $(TOP_RESULTS)/3_place.def
	@echo "top: early sign-off"
	$(SIGNOFF) run signoff/rse_top.toml -j $(SIGNOFF_CORES) -D tile_views=$(TILE_VIEWS) -D tile_models=$(TILE_VIEWS) --early $(TOP_RESULTS)/3_place.def

# The floorplan check with a band minimum above the placed band, which it
# must fail
.PHONY: top-check-fails
top-check-fails: $(TOP_RESULTS)/3_place.def
	@echo "top: floorplan check against a band minimum of 1,000 um"
	! $(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_RESULTS)/3_place.def \
	  --config flow/top/config.mk --tiles $(TOP_TILES) --setting 'SCAN_CHAINS=$(TOP_SCAN_CHAINS)' --setting BAND_MIN=1000 \
	  $(foreach lef,$(KIT_CELL_LEFS) $(TOP_TILE_VIEWS)/rse_tile.lef $(KIT_DIR)/lef/fakeram_256x128.lef,--lef $(lef)) \
	  > $(TOP_BUILD)/check_fails.log 2>&1
	grep '^FAIL  logic band' $(TOP_BUILD)/check_fails.log

# Floorplan targets of the placed design
top-check: $(TOP_RESULTS)/3_place.def
	@echo "top: floorplan, scan and placement slack"
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_RESULTS)/3_place.def \
	  --config flow/top/config.mk --tiles $(TOP_TILES) --setting 'SCAN_CHAINS=$(TOP_SCAN_CHAINS)' \
	  $(foreach lef,$(KIT_CELL_LEFS) $(TOP_TILE_VIEWS)/rse_tile.lef $(KIT_DIR)/lef/fakeram_256x128.lef,--lef $(lef))
	$(PYTHON) flow/common/check_pending.py --report $(TOP_REPORTS)/place_summary.txt \
	  --figure '^setup wns (\S+) ps' --min 0 --key top_place_setup
	$(PYTHON) flow/common/check_pending.py --report $(TOP_REPORTS)/place_summary.txt \
	  --figure '^cells .*SLVT \d+ \((\S+)%\)' --max 32 --key top_place_slvt
	$(PYTHON) flow/top/bump_sites.py $(TOP_RESULTS)/3_place.def --check signoff/rse_top.toml 2> $(TOP_BUILD)/bump_sites.log \
	  || { cat $(TOP_BUILD)/bump_sites.log; exit 1; }

# Picture of the placed design
top-picture: $(TOP_BUILD)/rse_top_placed.png

$(TOP_BUILD)/rse_top_placed.png: $(TOP_RESULTS)/3_place.def flow/top/picture.tcl
	@echo "top: picture"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_PNG=$@ \
	  PICTURE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_TILE_VIEWS)/rse_tile.lef $(KIT_DIR)/lef/fakeram_256x128.lef' \
	  openroad -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Slew, insertion delay and skew of the top's clock trees
# Every corner and mode is read in a session of its own, so that no case
# analysis of one mode stays in force in the other. The walk ends at the
# clock pins of the tiles and SRAMs, whose own trees are checked at the tile
# and by the flat latency check.
TOP_CLOCK_TREE ?= $(TOP_BUILD)/clock_tree
TOP_CLOCK_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_CLOCK_SPEF ?= $(patsubst %.odb,%.spef,$(TOP_CLOCK_DB))
TOP_CLOCK_CASES := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
TOP_CLOCK_SRAM_LIB = $(KIT_LIB_DIR)/fakeram_256x128.lib
TOP_CLOCK_ENV = STAGE_LIBS_SLOW='$(KIT_SLOW_LIBS) $(TOP_TILE_VIEWS)/rse_tile_SS.lib $(TOP_CLOCK_SRAM_LIB)' \
  STAGE_LIBS_TYPICAL='$(KIT_TYPICAL_LIBS) $(TOP_TILE_VIEWS)/rse_tile_TT.lib $(TOP_CLOCK_SRAM_LIB)' \
  STAGE_LIBS_FAST='$(KIT_FAST_LIBS) $(TOP_TILE_VIEWS)/rse_tile_FF.lib $(TOP_CLOCK_SRAM_LIB)' \
  CLOCK_PORTS='clk axi_clk' CLOCK_MACROS='rse_tile fakeram_256x128' \
  CLOCK_DB=$(TOP_CLOCK_DB) CLOCK_SPEF=$(TOP_CLOCK_SPEF)

.PHONY: top-clock-tree
top-clock-tree: $(TOP_CLOCK_TREE)/report.txt

$(TOP_CLOCK_TREE)/pins_%.tsv: $(TOP_CLOCK_DB) flow/common/clock_tree_pins.tcl constraints/rse_top_func.sdc \
  constraints/rse_top_shift.sdc
	@echo "top: clock tree pins in $(word 1,$(subst _, ,$*)) mode at the $(word 2,$(subst _, ,$*)) corner"
	@mkdir -p $(TOP_CLOCK_TREE)
	@$(TOP_CLOCK_ENV) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLOCK_SDC=constraints/rse_top_$(word 1,$(subst _, ,$*)).sdc CLOCK_PINS_OUT=$@.part \
	  $(call layout_session,flow/common/clock_tree_pins.tcl,$(TOP_CLOCK_TREE)/pins_$*.log)
	@mv $@.part $@

$(TOP_CLOCK_TREE)/report.txt: $(foreach case,$(TOP_CLOCK_CASES),$(TOP_CLOCK_TREE)/pins_$(case).tsv) \
  scripts/check_clock_tree.py
	$(PYTHON) scripts/check_clock_tree.py $(filter %.tsv,$^) \
	  --sdc func=constraints/rse_top_func.sdc --sdc shift=constraints/rse_top_shift.sdc \
	  --insertion-budget $(HIER_LATENCY_LIMIT) --skew-budget $(HIER_SKEW_LIMIT) --report $@.part
	mv $@.part $@
