# Tools of the flow

# Synthesis
GATESYN ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= 3
SYNTH_VTS ?= LVT RVT SLVT
SYNTH_REBUILD ?= adders,products,chains
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS = $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(SYNTH_LIB_DIR)/$(name).lib)
SYNTH_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Run synthesis and print its notes on the clock: $(call run_synthesis,TOP,RTL,SDC,NETLIST,REPORT_DIR,LOG)
run_synthesis = env SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' SYNTH_STAGES='$(5)/stages' \
  SYNTH_REPORT_DIR='$(5)' SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_REBUILD='$(SYNTH_REBUILD)' \
  SYNTH_CELL_LIBS='$(strip $(SYNTH_CELL_LIBS))' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
  SYNTH_LEFS='$(strip $(SYNTH_LEFS))' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  $(GATESYN) tools/synth.tcl > $(6) 2>&1 || { tail -30 $(6); exit 1; }; grep -h "FLOW-040" $(6) || true

# Place and route, through the stock flow. The router's tree builder spends skew on timing unless -max_skew
# bounds it, and sign-off holds port registers within 5% of the period of the mean arrival.
LAYPNR ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8
CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
ORFS_ROUTER_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS)
ORFS_TOOL_VARS = $(ORFS_ROUTER_VARS) CTS_ARGS='-max_skew 20 -buf_list {$(CTS_BUFFERS)}'

# Run a layout script on its own: $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYPNR) -no_init -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Prove a netlist equal to the RTL: $(call run_equivalence,NETLIST,WORK,OPTIONS)
run_equivalence = $(PYTHON) tools/equiv.py --netlist $(1) --work $(2) --top $(DESIGN) --threads $(SYNTH_THREADS) \
  --lib $(strip $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) $(3) -- $(RTL)
