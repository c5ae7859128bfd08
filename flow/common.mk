# Settings shared by both levels

export PLATFORM = ihp-sg13g2
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_ROOT
export FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts

# Kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
sram_lef = $(foreach m,$(1),$(SRAM_DIR)/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)
sram_gds = $(foreach m,$(1),$(SRAM_DIR)/gds/RM_IHPSG13_1P_$(m)_c2_bm_bist.gds)
sram_lib = $(foreach m,$(1),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(2).lib)

# Corners
# The flow repairs setup at the slow corner and hold at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_lib,$(SRAMS),slow_1p08V_125C) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_lib,$(SRAMS),fast_1p32V_m55C) $(MACRO_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_lib,$(SRAMS),typ_1p20V_25C) $(MACRO_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(call sram_lef,$(SRAMS)) $(MACRO_LEFS)
export ADDITIONAL_GDS = $(call sram_gds,$(SRAMS)) $(MACRO_GDS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Synthesis result
# The netlist comes from the synthesis step of the Makefile.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export NUM_CORES ?= 8

# Floorplan
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1

# Scan insertion
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Pad no cell in global placement. One site each side raised the partition's
# placed density from 0.65 to 0.82 and tripled the congestion in its channels.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# Output buffers go to their pins ahead of the repair of placement wires.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Clock tree and repair
# The tree builder spends skew on timing unless a limit bounds it. Leaves hold
# eight sinks at most, as the kit's fanout limit binds clocks too.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew $(CTS_MAX_SKEW) -useful_skew $(CTS_USEFUL_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/via_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/via_rc.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/via_rc.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export CTS_CLUSTER_SIZE = 8
export SKIP_REPORT_METRICS = 1

# Routing
# The repair after detailed routing extracts the wires as sign-off's corners
# see them (see the Makefile's capacitance factors) and keeps a small setup
# margin for fill and the tools' differences.
export ROUTED_SETUP_MARGIN = 0.1
export ROUTED_HOLD_MARGIN = 0.05
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
