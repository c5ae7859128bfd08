# eq_part layout settings

export DESIGN_NAME = eq_part
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_ROOT)/flow/eq_part

export SDC_FILE = $(FLOW_ROOT)/constraints/eq_part.sdc
SRAMS = 512x64 256x32

# Outline, drawn as the north-west copy
# 3,133 sites by 273 rows.
export DIE_AREA = 0 0 1503.84 1031.94
export CORE_AREA = 0 0 1503.84 1031.94

# Macros, pins and power
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROW_HALO_X = 8
export MACRO_ROW_HALO_Y = 6
export PAIR_GAP = 12
export MACRO_PLACE_HALO = 8 6
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PORT_BUFFER_SKIP = scan_en test_mode scan_in*
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Read registers at the SRAM pins, before the first placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/read_registers.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE =
export SCAN_SYNC_FIRST = *.meta*

# Placement
export PLACE_DENSITY = 0.68

# Global routing
# Every wire out of a buffer channel leaves through its mouth beside the SRAM
# column. At shares of 0.6 and 0.3 on Metal2 and Metal3 the mouths overflowed
# by 44 tracks; at 0.3 and 0.1, with Metal5 free, by one.
export METAL2_ADJUSTMENT = 0.3
export METAL3_ADJUSTMENT = 0.1
export METAL4_ADJUSTMENT = 0.1

# Clock tree
# Inside the partition the skew limit is 0.5 ns, but in shift scan_clk reaches
# every sink of the block, where its limit is 0.5 ns too. The tree may spend a
# little skew on timing, which puts the buffer SRAMs' clock ahead of their
# registers; at 0.4 and 0.3 ns the block's scan_clk spread reached 0.56 ns.
export CTS_MAX_SKEW = 0.3
export CTS_USEFUL_SKEW = 0.15
