# Simulator rules of the scan shift and four-state runs

SCAN_SIMULATOR ?= poppy
SCAN_SIM_THREADS ?= 4
SCAN_SEED ?= 1

# No start-state option is given, so every register starts unknown.
# $(call four_state_run,TOP,FILES,LOG,PLUSARGS)
four_state_run = $(SCAN_SIMULATOR) sim --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS) \
  --seed $(SCAN_SEED) --top $(1) $(2) +seed=$(SCAN_SEED) $(4) > $(3) 2>&1

# Gate-level netlists run without the cells' timing paths and checks.
# $(call gate_run,TOP,FILES,LOG,PLUSARGS)
gate_run = $(SCAN_SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(SCAN_SIM_THREADS) \
  --seed $(SCAN_SEED) --top $(1) $(2) +seed=$(SCAN_SEED) $(4) > $(3) 2>&1
