# Engine top flow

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
TOP_REPORT_FILES = flow/top/trial_route.tcl flow/top/picture.tcl flow/top/bump_sites.py flow/top/top.mk
TOP_FLOW_FILES = $(sort $(filter-out $(TOP_REPORT_FILES),$(wildcard flow/top/* flow/common/*)) \
  constraints/rse_top_func.sdc tools/tools.mk)
TOP_LAYOUT = $(LAYOUT_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TILE_VIEWS=$(TOP_TILE_VIEWS)

.PHONY: top-synth top-floorplan top-place top-groute top-early top-check top-picture

# Synthesis with the tiles and SRAMs as macros
top-synth: $(TOP_NETLIST)

$(TOP_BUILD)/synth.hash: FORCE
	@$(STAMP) $@ --filelist $(TOP_FILELIST) constraints/rse_top_func.sdc \
	  tools/synth.tcl tools/tools.mk flow/common/kit.mk $(TOP_MACRO_LIBS) \
	  --text '$(TOP_KEEP_MODULES)' --text '$(SYNTH_FIGURES)'

$(TOP_NETLIST): $(TOP_BUILD)/synth.hash
	@echo "top: synthesis"
	$(call synthesize,rse_top,$(TOP_FILELIST),constraints/rse_top_func.sdc,$(TOP_SYNTH),$(TOP_KEEP_MODULES),rse_tile,$(TOP_MACRO_LIBS))

# Floorplan, macros, pins and power grid
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_BUILD)/floorplan.hash: $(TOP_NETLIST) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_FLOW_FILES) $(TOP_MACRO_VIEWS)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.hash
	@echo "top: floorplan"
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/rse_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_LAYOUT) do-1_synth do-floorplan

# Placement, timed at the slow corner
top-place: $(TOP_RESULTS)/3_place.def

$(TOP_BUILD)/place.hash: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_FILES)

$(TOP_RESULTS)/3_place.def: $(TOP_BUILD)/place.hash
	@echo "top: placement"
	$(TOP_LAYOUT) do-place

# Trial global route of the placed design
top-groute: $(TOP_REPORTS)/trial_route.txt

$(TOP_REPORTS)/trial_route.txt: $(TOP_RESULTS)/3_place.def flow/top/trial_route.tcl
	@echo "top: trial global route"
	rm -f $@
	$(TOP_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/top/trial_route.tcl RUN_LOG_NAME_STEM=3_trial_route \
	  > $(TOP_BUILD)/trial_route.log 2>&1 || { tail -20 $(TOP_BUILD)/trial_route.log; exit 1; }
	sed -n '/Final congestion report/,/Tightest area/p' $(TOP_BUILD)/trial_route.log >> $@
	head -40 $@

# Early sign-off on the placed design
top-early: $(TOP_RESULTS)/3_place.def
	@echo "top: early sign-off"
	$(SIGNOFF) run signoff/rse_top.toml -j $(SIGNOFF_CORES) -D tile_views=$(TILE_VIEWS) --early $(TOP_RESULTS)/3_place.def

# Floorplan targets of the placed design
top-check: $(TOP_RESULTS)/3_place.def
	@echo "top: floorplan check"
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_RESULTS)/3_place.def \
	  --config flow/top/config.mk $(foreach lef,$(KIT_CELL_LEFS) $(TOP_TILE_VIEWS)/rse_tile.lef $(KIT_DIR)/lef/fakeram_256x128.lef,--lef $(lef))

# Picture of the placed design
top-picture: $(TOP_BUILD)/rse_top_placed.png

$(TOP_BUILD)/rse_top_placed.png: $(TOP_RESULTS)/3_place.def flow/top/picture.tcl
	@echo "top: picture"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_PNG=$@ \
	  PICTURE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_TILE_VIEWS)/rse_tile.lef $(KIT_DIR)/lef/fakeram_256x128.lef' \
	  openroad -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
