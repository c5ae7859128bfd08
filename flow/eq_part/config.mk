# eq_part layout settings

export DESIGN_NAME = eq_part
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_ROOT)/flow/eq_part

export SDC_FILE = $(FLOW_ROOT)/constraints/eq_part.sdc
SRAMS = 512x64 256x32

# Outline, drawn as the north-west copy
# 3,277 sites by 284 rows.
export DIE_AREA = 0 0 1572.96 1073.52
export CORE_AREA = 0 0 1572.96 1073.52

# Macros, pins and power
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROW_HALO_X = 8
export MACRO_ROW_HALO_Y = 6
export MACRO_PLACE_HALO = 8 6
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Read registers at the SRAM pins, before the first placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/read_registers.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE =
export SCAN_SYNC_FIRST = *.meta*

# Placement
export PLACE_DENSITY = 0.68
