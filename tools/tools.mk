# Tools of the flow

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_THREADS ?= 4
FLOW_THREADS ?= 8

# Synthesis
# SLVT counts 30% larger than its LVT twin, which held the trial netlist near
# a fifth SLVT and leaves room under the 32% cap for repair in the layout.
SYNTH_FIGURES ?= leak_price 0.3

# $(call synthesize,TOP,FILELIST,SDC,OUT,KEEP_MODULES,BLACKBOXES,EXTRA_LIBS)
define synthesize
@mkdir -p $(4)
@SYNTH_TOP='$(1)' SYNTH_FILELIST='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
SYNTH_KEEP_MODULES='$(5)' SYNTH_BLACKBOXES='$(6)' \
SYNTH_LIBS='$(strip $(KIT_SLOW_LIBS) $(7))' SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' \
SYNTH_DONT_USE='$(KIT_SYNTH_DONT_USE)' SYNTH_TIE_HIGH='$(KIT_TIE_HIGH)' SYNTH_TIE_LOW='$(KIT_TIE_LOW)' \
SYNTH_FIGURES='$(SYNTH_FIGURES)' SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(SYNTH_THREADS) \
$(SYNTH) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
@grep -E 'FLOW-04[0-2]|PROOF-001' $(4)/synth.log || true
endef

# Layout flow on the stock scripts
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(FLOW_THREADS)

# One session of the layout tool: $(call layout_session,SCRIPT,LOG)
layout_session = $(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# The same session as a condition, for checks that must see it fail
layout_session_status = $(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# Equivalence of a layout's netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Outputs that
# the layout adds or rewires (scan) are taken off both designs, and inputs
# that the layout adds are held at their functional value. Hardened blocks
# named as black boxes, and macros that come as Liberty alone (SRAMs), are
# compared at their pins. With more than one clock the checker needs
# control_rule off, which leaves glitches and crossings between the clocks
# unchecked.
# $(call prove_equivalent,TOP,FILELIST,NETLIST,FOLDER,STAGES,CLOCKS,CONSTANTS,DROPPED_PORTS,BLACKBOXES,MACRO_LIBS)
define prove_equivalent
@rm -rf $(4) && mkdir -p $(4)/inputs
@$(SYNTH) ref --top $(1) $(foreach lib,$(KIT_SLOW_LIBS) $(10),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
  $(foreach box,$(9),--blackbox $(box)) \
  -o $(4)/inputs/golden.v --findings $(4)/inputs/golden.findings -f $(2) > $(4)/golden.log 2>&1 \
  || { tail -20 $(4)/golden.log; exit 1; }
@$(PYTHON) flow/common/drop_ports.py $(3) $(4)/inputs/candidate.v --top $(1) $(foreach port,$(8),--port $(port))
@cp -r $(5) $(4)/inputs/stages
@printf '%s\n' \
  $(if $(strip $(9)),"input_paths:" "  - ['inputs/golden.v'$(comma) 'inputs/golden.v.boxes']" \
    "  - ['inputs/candidate.v'$(comma) 'inputs/golden.v.boxes']","input_paths: ['inputs/golden.v'$(comma) 'inputs/candidate.v']") \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(KIT_SLOW_LIBS) $(10),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(eval) ,$(comma) ,$(strip $(6)))]" \
  $(if $(word 2,$(6)),"control_rule: off") \
  "constants: {$(7)}" \
  "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']" \
  "hints: ['inputs/stages']" \
  "budget_wall_s: 1800" \
  "threads: $(SYNTH_THREADS)" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" > $(4)/job.yaml
@cd "$$(realpath $(4))" && $(EQUIV) --config job.yaml > run.log 2>&1 \
  || { tail -8 run.log | cut -c1-400; exit 1; }
@grep -o 'Verdict: [A-Z-]*' $(4)/run.log
endef
comma := ,

# Compare two netlists of one design, each without the dropped ports, with
# the black boxes of an earlier reference and no hints.
# $(call prove_netlists_equivalent,TOP,GOLDEN_NETLIST,NETLIST,FOLDER,CLOCKS,CONSTANTS,DROPPED_PORTS,BOXES,MACRO_LIBS)
define prove_netlists_equivalent
@rm -rf $(4) && mkdir -p $(4)/inputs
@$(PYTHON) flow/common/drop_ports.py $(2) $(4)/inputs/golden.v --top $(1) $(foreach port,$(7),--port $(port))
@$(PYTHON) flow/common/drop_ports.py $(3) $(4)/inputs/candidate.v --top $(1) $(foreach port,$(7),--port $(port))
@cp $(8) $(4)/inputs/boxes.v
@printf '%s\n' \
  "input_paths:" "  - ['inputs/golden.v'$(comma) 'inputs/boxes.v']" "  - ['inputs/candidate.v'$(comma) 'inputs/boxes.v']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(KIT_SLOW_LIBS) $(9),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: false" \
  "clock: [$(subst $(eval) ,$(comma) ,$(strip $(5)))]" \
  $(if $(word 2,$(5)),"control_rule: off") \
  "constants: {$(6)}" \
  "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']" \
  "budget_wall_s: 1800" \
  "threads: $(SYNTH_THREADS)" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" > $(4)/job.yaml
@cd "$$(realpath $(4))" && $(EQUIV) --config job.yaml > run.log 2>&1 \
  || { tail -8 run.log | cut -c1-400; exit 1; }
@grep -o 'Verdict: [A-Z-]*' $(4)/run.log
endef

# Check that the tools are installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) poppy openroad; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(SYNTH) $(PNR) $(EQUIV) poppy openroad found"
