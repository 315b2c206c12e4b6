# ASAP7 views and cell choices

KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_VTS = LVT SLVT

# Slow corner Liberty, LVT first
KIT_SLOW_LIBS = $(foreach vt,$(KIT_VTS),\
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz))

KIT_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of the netlist
# The weakest cells crowd the routing, DFFHQx4 has no scan twin, the clock
# gate wrapper names its own ICG, and the design has no latch, negative-edge
# or asynchronous flop. Scan flops enter only by the scan swap.
KIT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* SDFL* DHL* DLL* ICG*
KIT_SYNTH_DONT_USE = $(KIT_DONT_USE) SDFH*

KIT_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
KIT_TIE_LOW = TIELOx1_ASAP7_75t_L L

# Fast corner Liberty, for hold and the fast timing views
KIT_FAST_LIBS = $(foreach vt,$(KIT_VTS),\
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_*.lib) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_*.lib.gz))

# Typical corner Liberty, for the typical timing view
KIT_TYPICAL_LIBS = $(foreach vt,$(KIT_VTS),\
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_*.lib) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_*.lib.gz))
