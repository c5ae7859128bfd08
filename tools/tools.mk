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

# Cells, area and flops by unit, with every module kept: $(call area_by_unit,top,sdc,out_dir,sources,black_boxes)
area_by_unit = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES='$(5)' \
  $(SYNTH_EXE) $(TOOLS_DIR)/area_by_unit.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1 \
  && python3 $(TOOLS_DIR)/area_by_unit.py $(3)/cells_by_module.txt --depth 4 > $(3)/units.txt
