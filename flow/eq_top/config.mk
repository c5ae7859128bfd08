# eq_top layout settings

export DESIGN_NAME = eq_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_ROOT)/flow/eq_top

export SDC_FILE = $(FLOW_ROOT)/constraints/eq_top.sdc
SRAMS = 256x64 256x32

# Partition views and its layout
# The layout uses the func_h views. A report of one sign-off mode takes that
# mode's views, since the shift views time the scan paths through the
# partition.
PART_VIEW_MODE = $(if $(filter func_n shift,$(SIGNOFF_MODE)),$(SIGNOFF_MODE),func_h)
MACRO_LEFS = $(PART_VIEWS)/eq_part.lef
MACRO_GDS = $(PART_VIEWS)/eq_part.gds
MACRO_SLOW_LIBS = $(PART_VIEWS)/eq_part_$(PART_VIEW_MODE)_slow.lib
MACRO_FAST_LIBS = $(PART_VIEWS)/eq_part_$(PART_VIEW_MODE)_fast.lib
MACRO_TYP_LIBS = $(PART_VIEWS)/eq_part_$(PART_VIEW_MODE)_typ.lib

# Outline, 1.4 to 1
# 6,558 sites by 595 rows.
export DIE_AREA = 0 0 3147.84 2249.10
export CORE_AREA = 0 0 3147.84 2249.10

# Macros, pins and power
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_TAPCELL_TCL = $(LEVEL_DIR)/tapcell_post.tcl
export MACRO_ROW_HALO_X = 8
export MACRO_ROW_HALO_Y = 6
export MACRO_PLACE_HALO = 8 6
# The SRAMs' pins face a channel under them, which every net between the
# context SRAM and the rest of the top runs along. Cells keep 50 um off the
# pins, which leaves three rows of cells in the channel. With four rows or
# more, the channel's own cells sent more nets along it than its tracks hold
# (run "Release 2.6"). The SRAMs sit at least 2.4 um under the partitions
# above. The SRAM's NWell reaches its top edge and the partition's NWell its
# bottom edge, so the whole gap is PWell between two NWells of different nets,
# which rule NW.b1 wants 1.8 um wide at least. Each SRAM is then aligned to
# global routing's gcells of 7.2 um (macros.tcl), which gives a gap of 4.38 um.
export SRAM_PIN_HALO = 50
export SRAM_NORTH_GAP = 2.4
export SRAM_PIN_GCELL = 7.2
export SRAM_PORT_ROOM = 60
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PORT_BUFFER_SKIP = scan_en test_mode scan_in*
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
# The rails keep the stack of one strap in eight of their net, one every
# 302 um, and none under the context SRAM (pdn_post.tcl). A rail carries only
# its own cells' current, and the drop stays far inside the limit (run
# "Release 2.6", IR drop).
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_post.tcl
export RAIL_STACK_STRIDE = 8

# Scan
export SCAN_CHAINS = 8
export SCAN_CLOCKS = smp_clk cfg_clk core_clk
export SCAN_PARTITIONS = u_part0 u_part1 u_part2 u_part3
export SCAN_SYNC_FIRST = *.meta*
export SCAN_EXCLUDE = u_clk_ctrl.u_core_mux.* u_clk_ctrl.u_smp_mux.* u_clk_ctrl.divide_q* \
  u_clk_ctrl.u_divide_release.* u_clk_ctrl.u_core_reset.* u_clk_ctrl.u_smp_reset.* u_clk_ctrl.u_cfg_reset.* \
  u_clk_ctrl.resets_apart* u_clk_ctrl.u_select_clear_sync.* u_clk_ctrl.select_wait* \
  u_clk_ctrl.select_clear* \
  u_smp_fifo.u_core_reset_smp.* u_axi_regs.u_front.u_front_hold.* u_axi_regs.u_core_hold.*

# Placement
# At 0.8 the west arm's logic packs near the crossing rather than spilling
# into the channel under the context SRAM (run "Release 2.4", Layout).
export PLACE_DENSITY = 0.80
# Soft blockages over the vertical arm south of the crossing, near and far
# (regions.tcl), and a density limit in percent at the context SRAM's channel
# mouth, which the trials at 64% used (run "Release 2.1", Outline). With both
# blockages and the SRAM pin halo of 50 um, the cells filled 90% of the free
# rows in global placement, and its routing target could spread nothing; the
# arm is open again (77%), and global routing then found room at the cuts
# beside the crossing (run "Release 2.6").
export SOUTH_ARM_BLOCKAGES = none
export CONTEXT_MOUTH_DENSITY = 100
# Swell cells until routing demand is 0.7 of capacity, so that the arms' logic
# spreads before global routing.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.7 -routability_inflation_ratio_coef 3
# Each sample-steering stream's clock gate and flops go together after global
# placement (stream_groups.tcl).
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/stream_groups.tcl

# Global routing
# The scheduler and the register file crowd the vertical arm north of the
# crossing. At shares of 0.6 and 0.3 on Metal2 and Metal3 the arm overflowed by
# 2,252 tracks. At 0.2 and 0.05, with the SRAM channel, the density and the
# placer's routing target above, release 2.4's layout leaves 5 tracks of
# overflow at the context SRAM's channel mouth, and detailed routing is clean
# (run "Release 2.4").
export METAL2_ADJUSTMENT = 0.2
export METAL3_ADJUSTMENT = 0.05
export METAL4_ADJUSTMENT = 0.1

# Repair after routing
# On release 2.2's top the repair stopped at -0.25 ns on the sample FIFO's
# word into the steering's stream states, because each further step gained
# less slack than it cost in area at the default weight, and sign-off read the
# path at -0.40 ns. The top has a quarter of its area free, so the repair may
# spend more area on slack, and it keeps 0.3 ns in hand for that difference.
export ROUTED_AREA_PER_PERIOD = 20
export ROUTED_SETUP_MARGIN = 0.3

# Port buffers keep their size in the hold pass after routing
# (tools/route_repair.tcl), whose fast-corner wires read capacitance 21% under
# the slow corner's. The west port's sample inputs drive 1.2 mm to the sample
# FIFO's input register, where a buffer made weaker for hold breaks the slow
# corner's capacitance limit.
export ROUTED_HOLD_KEEP_PORT_BUFFERS = 1

# Repair after the tree with 0.5 ns in hand
# The same path lost 0.9 ns from the tree's estimate to sign-off's extraction,
# where a weak gate drove 350 um along the horizontal arm, so the repair after
# the tree sizes and buffers every path that is within 0.5 ns of the clock.
export SETUP_SLACK_MARGIN = 0.5

# Clock tree
# The tree's nets keep the normal spacing. With the wider rule, two clock nets
# left Metal4 spacing faults at the clock pins of the mirrored partitions.
# The partitions' own trees spread 0.4 ns, and in shift scan_clk runs through
# every tree within 0.5 ns, so the top holds its sinks and the four clock pins
# to 0.25 ns. At 0.5 the block's spread was 0.508 ns.
export CTS_MAX_SKEW = 0.25
# Added to each partition's clock pin after the tree (see clock_taps.tcl).
# One sg13g2_buf_1 adds 0.15 to 0.16 ns there. At 0.2 one partition took two
# and reached its flops 0.17 ns after the other three on the extracted wires
# (run "Release 2.5").
export PART_CLOCK_LAG = 0.15
export CTS_USEFUL_SKEW = 0.2
# Leaf clusters span at most 150 um. Unbounded, one leaf net of release 2.3's
# top ran 1.4 mm along the west arm to five of the sample steering's stream
# clock gates, and the flops behind them came up to 0.4 ns after the core
# tree's mean on the extracted wires (run "Release 2.4", scan_clk in shift).
export CTS_CLUSTER_DIAMETER = 150
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -max_skew $(CTS_MAX_SKEW) -useful_skew $(CTS_USEFUL_SKEW) -apply_ndr none
# The tree is built on estimates that foretell the extraction (cts_pre.tcl).
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export LEVEL_DIR

# Antenna cells beside the partitions, before global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/part_antennas.tcl
