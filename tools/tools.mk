# Tool commands of the flow

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis: $(call synthesize,top,sdc,out_dir,sources,black_boxes,macro_libs)
SYNTH_EXE := $(shell command -v gatesyn)
synthesize = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SYNTH_THREADS=$(THREADS) \
  SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' \
  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1

# The router runs the layout flow in place of OpenROAD, with two hooks of its
# own: timing repair on extracted wires after detailed routing, and the
# partition's LEF
PNR_EXE := $(shell command -v laypnr)
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/route_repair.tcl \
  ABSTRACT_LEF_TCL=$(TOOLS_DIR)/abstract_lef.tcl

# One script in the router: $(call pnr_script,script,log)
pnr_script = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1
