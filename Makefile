# Tugtupite-EQ build

BUILD ?= build
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include tests/checks.mk

ROOT := $(abspath .)
RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The partition's own sources, so that a change in the top's units leaves
# the partition's stages, and its signed-off GDS, as they are
PART_UNITS = acs_unit branch_gmsk branch_psk buf_arb burst_engine channel_estimator classifier clock_gate \
  correlator derotator engine_front eq_part log_scale matched_filter multiplier_bank output_drain part_out \
  rotate_eighth sample_reader sample_window sample_wr seq_est soft_pack soft_value sram_256x32 sram_512x64 \
  stream_scale symbol_feed traceback trellis
PART_RTL ?= $(filter $(sort $(wildcard rtl/*_pkg.sv)) $(addprefix rtl/,$(addsuffix .sv,$(PART_UNITS))),$(RTL))
MODES = func_h func_n shift

.PHONY: all part top check pictures clean FORCE ci area-by-unit test-units signoff-function signoff-early doc-pictures signoff overflow-maps routed-picture \
        switch-sim switch-sim-gates \
        part-synth part-floorplan part-place part-timing part-congestion part-abstract part-check \
        top-synth top-floorplan top-place top-timing top-congestion top-check \
        layout part-cts part-grt part-route part-gds part-views top-cts top-grt top-route top-size top-gds top-size-search
all: part top pictures
layout: part-gds part-views top-gds
part: part-place part-timing part-congestion part-abstract part-check
top: top-place top-timing top-congestion top-check
check: part-check top-check

# Stage keys
# A key holds the hash of a stage's inputs and of the key before it. Its file
# is rewritten only when the hash changes, so a stage reruns on a change of
# content, never of a date, and every later stage follows.
# A key names build files as under build/, so that a copy of the build folder
# elsewhere keeps its keys and redoes nothing.
define stage_key
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sed 's|  $(BUILD)/|  build/|' | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# Steps of the layout flow for one level: $(call orfs,level,targets)
# The top is laid out on the views of the finished partition.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth/$(1).v) \
  PART_VIEWS=$(abspath $(BUILD)/eq_part/final_views) \
  RCX_SLOW_RULES=$(abspath $(BUILD)/rcx/slow.rules) RCX_FAST_RULES=$(abspath $(BUILD)/rcx/fast.rules) \
  NUM_CORES=$(THREADS) $(ORFS_TOOLS) $(2)

# One script of our own in the flow's setting: $(call orfs_script,level,script,log,variables)
orfs_script = $(call orfs,$(1),run RUN_SCRIPT=$(ROOT)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3) $(4)) > $(BUILD)/$(1)/$(3).log 2>&1 \
  || (tail -20 $(BUILD)/$(1)/$(3).log; false)

results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# Extracted capacitance per corner, spread as sign-off spreads it for the kit
# The partition's views read the final extraction with this factor in its
# unit line, so that the top sees the same wire delays as the partition's own
# sign-off, and the repair after routing extracts with rules scaled by it.
capacitance_slow = 1.12
capacitance_typ = 1
capacitance_fast = 0.88

# Extraction rules of the slow and fast corners for the repair after routing
RCX_RULES = $(BUILD)/rcx/slow.rules $(BUILD)/rcx/fast.rules
$(BUILD)/rcx/%.rules: flow/scripts/scale_rcx.py
	@mkdir -p $(dir $@)
	python3 flow/scripts/scale_rcx.py $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $(capacitance_$*) $@

FLOOR_SCRIPTS = flow/common.mk flow/scripts/tracks.tcl flow/scripts/routing_layers.tcl \
  flow/scripts/rows.tcl flow/scripts/scan_swap.tcl flow/scripts/via_rc.tcl
PLACE_SCRIPTS = flow/scripts/scan_stitch.tcl flow/scripts/port_buffers.tcl flow/scripts/place_repair.tcl flow/scripts/write_def.tcl

# Synthesis of one level: $(call synth_stage,level,sources,black_boxes,macro_libs)
define synth_stage
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis: $(1)"
	$(call synthesize,$(1),$(ROOT)/constraints/$(1).sdc,$(BUILD)/$(1)/synth,$(2),$(3),$(4)) \
	  || (tail -20 $(BUILD)/$(1)/synth/synth.log; false)
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log
	@touch $(BUILD)/$(1)/synth.done
endef

# Floorplan, macros, pins, scan flops and power grid: $(call floorplan_stage,level)
define floorplan_stage
	@echo "floorplan: $(1)"
	rm -rf $(BUILD)/$(1)/orfs
	$(call orfs,$(1),do-yosys do-1_synth do-floorplan) > $(BUILD)/$(1)/floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/floorplan.log; false)
	@grep -h "scan_swap.tcl:\|macros.tcl:" $(BUILD)/$(1)/floorplan.log
	@touch $(BUILD)/$(1)/floorplan.done
endef

# Global placement, scan stitching, repair and detailed placement: $(call place_stage,level)
define place_stage
	@echo "placement: $(1)"
	$(call orfs,$(1),do-place) > $(BUILD)/$(1)/place.log 2>&1 || (tail -20 $(BUILD)/$(1)/place.log; false)
	@grep -h "scan_stitch.tcl:" $(BUILD)/$(1)/place.log
	LAYOUT_ODB=$(call results,$(1))/3_place.odb LAYOUT_DEF=$(abspath $(BUILD)/$(1))/placed.def \
	  $(call pnr_script,$(ROOT)/flow/scripts/write_def.tcl,$(BUILD)/$(1)/write_def.log)
	@echo "placed layout: $(BUILD)/$(1)/placed.def"
	@touch $(BUILD)/$(1)/place.done
endef

# Setup at placement, slow corner, each mode: $(call timing_stage,level)
define timing_stage
	@echo "timing at placement: $(1)"
	@for mode in $(MODES); do \
	  $(call orfs_script,$(1),report_place.tcl,timing_$$mode,CORNERS=slow SIGNOFF_MODE=$$mode REPORT_DIR=$(abspath $(BUILD)/$(1))/timing) \
	  || exit 1; \
	  paste -s -d ' ' $(BUILD)/$(1)/timing/$$mode.txt; \
	done
	@touch $(BUILD)/$(1)/timing.done
endef

# Congestion by a global route of the placed design: $(call congestion_stage,level)
define congestion_stage
	@echo "congestion at placement: $(1)"
	$(call orfs_script,$(1),report_congestion.tcl,congestion,REPORT_DIR=$(abspath $(BUILD)/$(1))/congestion)
	@grep "GRT-9038" $(BUILD)/$(1)/congestion.log | tail -1
	@touch $(BUILD)/$(1)/congestion.done
endef

# Later steps of the flow on a saved stage: $(call layout_stage,level,stage,targets)
define layout_stage
	@echo "$(2): $(1)"
	$(call orfs,$(1),$(3)) > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; false)
endef

# Setup and hold of a saved stage, each mode at the slow and the fast corner:
# $(call stage_timing,level,odb stem)
define stage_timing
	@for mode in $(MODES); do for corner in slow fast; do \
	  $(call orfs_script,$(1),report_stage.tcl,report_$(2)_$${mode}_$$corner,REPORT_STAGE=$(2) REPORT_CORNER=$$corner SIGNOFF_MODE=$$mode REPORT_DIR=$(abspath $(BUILD)/$(1))/timing) \
	  || exit 1; \
	  paste -s -d ' ' $(BUILD)/$(1)/timing/$(2)_$${mode}_$$corner.txt; \
	done; done
endef

# Floorplan and scan targets, at the floorplan and after placement: $(call check_stage,level)
define check_stage
	@echo "floorplan check: $(1)"
	$(call orfs_script,$(1),check_stage.tcl,check_floorplan,CHECK_STAGE=floorplan CHECK_ODB=2_floorplan.odb)
	@tail -1 $(BUILD)/$(1)/check_floorplan.log
	$(call orfs_script,$(1),check_stage.tcl,check_place,CHECK_STAGE=place CHECK_ODB=3_place.odb)
	@tail -1 $(BUILD)/$(1)/check_place.log
endef

# Partition
$(BUILD)/eq_part/synth.key: FORCE
	$(call stage_key,$@,$(PART_RTL) constraints/eq_part.sdc tools/synth.tcl tools/tools.mk)
$(BUILD)/eq_part/synth.done: $(BUILD)/eq_part/synth.key
	$(call synth_stage,eq_part,$(PART_RTL))

$(BUILD)/eq_part/floorplan.key: $(BUILD)/eq_part/synth.key FORCE
	$(call stage_key,$@,$< $(FLOOR_SCRIPTS) flow/eq_part/config.mk flow/eq_part/macros.tcl flow/eq_part/pins.tcl flow/eq_part/pdn.tcl flow/eq_part/read_registers.tcl)
$(BUILD)/eq_part/floorplan.done: $(BUILD)/eq_part/floorplan.key $(BUILD)/eq_part/synth.done
	$(call floorplan_stage,eq_part)

$(BUILD)/eq_part/place.key: $(BUILD)/eq_part/floorplan.key FORCE
	$(call stage_key,$@,$< $(PLACE_SCRIPTS))
$(BUILD)/eq_part/place.done: $(BUILD)/eq_part/place.key $(BUILD)/eq_part/floorplan.done
	$(call place_stage,eq_part)

$(BUILD)/eq_part/timing.key: $(BUILD)/eq_part/place.key FORCE
	$(call stage_key,$@,$< flow/scripts/report_place.tcl)
$(BUILD)/eq_part/timing.done: $(BUILD)/eq_part/timing.key $(BUILD)/eq_part/place.done
	$(call timing_stage,eq_part)

$(BUILD)/eq_part/abstract.key: $(BUILD)/eq_part/place.key FORCE
	$(call stage_key,$@,$< flow/scripts/abstract.tcl)
$(BUILD)/eq_part/abstract.done: $(BUILD)/eq_part/abstract.key $(BUILD)/eq_part/place.done
	@echo "views: eq_part"
	rm -rf $(BUILD)/eq_part/views
	@for mode in $(MODES); do for corner in slow typ fast; do \
	  $(call orfs_script,eq_part,abstract.tcl,view_$${mode}_$$corner,VIEW_SOURCE=3_place VIEW_CORNER=$$corner SIGNOFF_MODE=$$mode VIEW_DIR=$(abspath $(BUILD)/eq_part/views)) \
	  || exit 1; \
	done; done
	@ls $(BUILD)/eq_part/views
	@touch $@

$(BUILD)/eq_part/congestion.key: $(BUILD)/eq_part/place.key FORCE
	$(call stage_key,$@,$< flow/scripts/report_congestion.tcl)
$(BUILD)/eq_part/congestion.done: $(BUILD)/eq_part/congestion.key $(BUILD)/eq_part/place.done
	$(call congestion_stage,eq_part)

$(BUILD)/eq_part/cts.key: $(BUILD)/eq_part/place.key FORCE
	$(call stage_key,$@,$< flow/scripts/cts_post.tcl flow/scripts/report_stage.tcl)
$(BUILD)/eq_part/cts.done: $(BUILD)/eq_part/cts.key $(BUILD)/eq_part/place.done
	$(call layout_stage,eq_part,cts,do-cts)
	$(call stage_timing,eq_part,4_cts)
	@touch $@

$(BUILD)/eq_part/grt.key: $(BUILD)/eq_part/cts.key FORCE
	$(call stage_key,$@,$<)
$(BUILD)/eq_part/grt.done: $(BUILD)/eq_part/grt.key $(BUILD)/eq_part/cts.done
	$(call layout_stage,eq_part,grt,do-grt)
	@grep -h "GRT-9038\|GRT-9011" $(BUILD)/eq_part/grt.log | tail -2
	@touch $@

$(BUILD)/eq_part/route.key: $(BUILD)/eq_part/grt.key $(RCX_RULES) FORCE
	$(call stage_key,$@,$< tools/route_repair.tcl $(RCX_RULES))
$(BUILD)/eq_part/route.done: $(BUILD)/eq_part/route.key $(BUILD)/eq_part/grt.done
	$(call layout_stage,eq_part,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -h "DRT-0199\|ANT-0002\|ANT-0001" $(BUILD)/eq_part/route.log | tail -3
	@touch $@

$(BUILD)/eq_part/gds.key: $(BUILD)/eq_part/route.key FORCE
	$(call stage_key,$@,$<)
$(BUILD)/eq_part/gds.done: $(BUILD)/eq_part/gds.key $(BUILD)/eq_part/route.done
	$(call layout_stage,eq_part,gds,do-finish do-gds)
	$(call stage_timing,eq_part,6_final)
	@ls -l $(call results,eq_part)/6_final.gds $(call results,eq_part)/6_final.def
	@touch $@

$(BUILD)/eq_part/final_views.key: $(BUILD)/eq_part/gds.key FORCE
	$(call stage_key,$@,$< flow/scripts/abstract.tcl tools/abstract_lef.tcl)
$(BUILD)/eq_part/final_views.done: $(BUILD)/eq_part/final_views.key $(BUILD)/eq_part/gds.done
	@echo "final views: eq_part"
	rm -rf $(BUILD)/eq_part/final_views $(BUILD)/eq_part/corner_spef
	@mkdir -p $(BUILD)/eq_part/corner_spef
	$(foreach corner,slow typ fast,sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $(capacitance_$(corner)) PF/' \
	  $(call results,eq_part)/6_final.spef > $(BUILD)/eq_part/corner_spef/$(corner).spef &&) true
	@for mode in $(MODES); do for corner in slow typ fast; do \
	  $(call orfs_script,eq_part,abstract.tcl,final_view_$${mode}_$$corner,VIEW_SOURCE=6_final VIEW_CORNER=$$corner SIGNOFF_MODE=$$mode VIEW_DIR=$(abspath $(BUILD)/eq_part/final_views) VIEW_SPEF=$(abspath $(BUILD)/eq_part/corner_spef)/$$corner.spef) \
	  || exit 1; \
	done; done
	cp $(call results,eq_part)/6_final.gds $(BUILD)/eq_part/final_views/eq_part.gds
	@ls $(BUILD)/eq_part/final_views
	@touch $@

part-cts: $(BUILD)/eq_part/cts.done
part-grt: $(BUILD)/eq_part/grt.done
part-route: $(BUILD)/eq_part/route.done
part-gds: $(BUILD)/eq_part/gds.done
part-views: $(BUILD)/eq_part/final_views.done
part-synth: $(BUILD)/eq_part/synth.done
part-floorplan: $(BUILD)/eq_part/floorplan.done
part-place: $(BUILD)/eq_part/place.done
part-timing: $(BUILD)/eq_part/timing.done
part-abstract: $(BUILD)/eq_part/abstract.done
part-congestion: $(BUILD)/eq_part/congestion.done
part-check: $(BUILD)/eq_part/place.done
	$(call check_stage,eq_part)

# Top
$(BUILD)/eq_top/synth.key: FORCE
	$(call stage_key,$@,$(RTL) constraints/eq_top.sdc tools/synth.tcl tools/tools.mk)
$(BUILD)/eq_top/synth.done: $(BUILD)/eq_top/synth.key
	$(call synth_stage,eq_top,$(RTL),eq_part)

$(BUILD)/eq_top/floorplan.key: $(BUILD)/eq_top/synth.key $(BUILD)/eq_part/final_views.key FORCE
	$(call stage_key,$@,$(BUILD)/eq_top/synth.key $(BUILD)/eq_part/final_views.key $(FLOOR_SCRIPTS) flow/eq_top/config.mk flow/eq_top/macros.tcl flow/eq_top/regions.tcl flow/eq_top/tapcell_post.tcl flow/eq_top/clock_select.tcl flow/eq_top/slots.tcl flow/eq_top/pins.tcl flow/eq_top/pdn.tcl flow/eq_top/pdn_post.tcl)
$(BUILD)/eq_top/floorplan.done: $(BUILD)/eq_top/floorplan.key $(BUILD)/eq_top/synth.done $(BUILD)/eq_part/final_views.done
	$(call floorplan_stage,eq_top)

$(BUILD)/eq_top/place.key: $(BUILD)/eq_top/floorplan.key FORCE
	$(call stage_key,$@,$< $(PLACE_SCRIPTS) flow/eq_top/stream_groups.tcl)
$(BUILD)/eq_top/place.done: $(BUILD)/eq_top/place.key $(BUILD)/eq_top/floorplan.done
	$(call place_stage,eq_top)

$(BUILD)/eq_top/timing.key: $(BUILD)/eq_top/place.key FORCE
	$(call stage_key,$@,$< flow/scripts/report_place.tcl)
$(BUILD)/eq_top/timing.done: $(BUILD)/eq_top/timing.key $(BUILD)/eq_top/place.done
	$(call timing_stage,eq_top)

$(BUILD)/eq_top/congestion.key: $(BUILD)/eq_top/place.key FORCE
	$(call stage_key,$@,$< flow/scripts/report_congestion.tcl)
$(BUILD)/eq_top/congestion.done: $(BUILD)/eq_top/congestion.key $(BUILD)/eq_top/place.done
	$(call congestion_stage,eq_top)

$(BUILD)/eq_top/cts.key: $(BUILD)/eq_top/place.key FORCE
	$(call stage_key,$@,$< flow/scripts/cts_post.tcl flow/eq_top/cts_pre.tcl flow/eq_top/cts_post.tcl flow/eq_top/clock_taps.tcl flow/eq_top/slots.tcl flow/scripts/report_stage.tcl)
$(BUILD)/eq_top/cts.done: $(BUILD)/eq_top/cts.key $(BUILD)/eq_top/place.done
	$(call layout_stage,eq_top,cts,do-cts)
	$(call stage_timing,eq_top,4_cts)
	@touch $@

$(BUILD)/eq_top/grt.key: $(BUILD)/eq_top/cts.key FORCE
	$(call stage_key,$@,$< flow/eq_top/part_antennas.tcl)
$(BUILD)/eq_top/grt.done: $(BUILD)/eq_top/grt.key $(BUILD)/eq_top/cts.done
	$(call layout_stage,eq_top,grt,do-grt)
	@grep -h "GRT-9038\|GRT-9011\|part_antennas.tcl:" $(BUILD)/eq_top/grt.log | tail -3
	@touch $@

$(BUILD)/eq_top/route.key: $(BUILD)/eq_top/grt.key $(RCX_RULES) FORCE
	$(call stage_key,$@,$< tools/route_repair.tcl $(RCX_RULES))
$(BUILD)/eq_top/route.done: $(BUILD)/eq_top/route.key $(BUILD)/eq_top/grt.done
	$(call layout_stage,eq_top,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -h "DRT-0199\|ANT-0002\|ANT-0001" $(BUILD)/eq_top/route.log | tail -3
	@touch $@

# Clock-select sizing, the top's last stage
# The masters of the clock-select cells and of the cfg_clk delay chain come
# from SIZE_TABLE. The stage reads the routed and filled database, which it
# never changes, and writes 5_route.odb in place of the route stage's copy,
# so that it runs again alike whenever it is asked.
SIZE_TABLE ?= flow/eq_top/clock_select_sizes.tsv
$(BUILD)/eq_top/size.key: $(BUILD)/eq_top/route.key FORCE
	$(call stage_key,$@,$< flow/eq_top/clock_select_size.tcl $(SIZE_TABLE))
$(BUILD)/eq_top/size.done: $(BUILD)/eq_top/size.key $(BUILD)/eq_top/route.done
	@echo "clock-select sizing: eq_top from $(SIZE_TABLE)"
	$(call orfs,eq_top,run RUN_SCRIPT=$(ROOT)/flow/eq_top/clock_select_size.tcl RUN_LOG_NAME_STEM=5_4_size \
	  SIZE_START_ODB=$(abspath $(call results,eq_top))/5_3_fillcell.odb SIZE_TABLE=$(abspath $(SIZE_TABLE)) \
	  SIZE_ODB=$(abspath $(call results,eq_top))/5_4_size.odb SIZE_DEF=$(abspath $(BUILD)/eq_top)/sized.def) \
	  > $(BUILD)/eq_top/size.log 2>&1 || (tail -20 $(BUILD)/eq_top/size.log; false)
	@grep -h "^clock_select_size.tcl: \|DRT-0199\|ANT-0002" $(BUILD)/eq_top/size.log | grep -v " moved to "
	cp $(call results,eq_top)/5_4_size.odb $(call results,eq_top)/5_route.odb
	@sha256sum $(call results,eq_top)/5_4_size.odb $(BUILD)/eq_top/sized.def
	@touch $@

top-size: $(BUILD)/eq_top/size.done

$(BUILD)/eq_top/gds.key: $(BUILD)/eq_top/size.key FORCE
	$(call stage_key,$@,$<)
$(BUILD)/eq_top/gds.done: $(BUILD)/eq_top/gds.key $(BUILD)/eq_top/size.done
	$(call layout_stage,eq_top,gds,do-finish do-gds)
	$(call stage_timing,eq_top,6_final)
	@ls -l $(call results,eq_top)/6_final.gds $(call results,eq_top)/6_final.def
	@touch $@

top-cts: $(BUILD)/eq_top/cts.done
top-grt: $(BUILD)/eq_top/grt.done
top-route: $(BUILD)/eq_top/route.done
top-gds: $(BUILD)/eq_top/gds.done
top-synth: $(BUILD)/eq_top/synth.done
top-floorplan: $(BUILD)/eq_top/floorplan.done
top-place: $(BUILD)/eq_top/place.done
top-timing: $(BUILD)/eq_top/timing.done
top-congestion: $(BUILD)/eq_top/congestion.done
top-check: $(BUILD)/eq_top/place.done
	$(call check_stage,eq_top)

# Sizing search of the clock-select cells on the last sign-off's parasitics
# Each corner's session times every candidate's clock paths edge by edge, in
# whole picoseconds as the timed switch run applies them. One round from
# sign-off's extraction to a new size table is flow/eq_top/clock_select_round.sh.
SIZE_DIR ?= $(BUILD)/eq_top/sizes
SIZE_PART = $(call results,eq_part)/6_final.v
SIZE_SRAMS = 512x64 256x64 256x32
SIZE_TOP ?= $(call results,eq_top)
SIZE_SIGNOFF ?= $(BUILD)/signoff/eq_top
SIZE_LAYOUT ?= $(BUILD)/eq_top/sized.def
top-size-search: $(BUILD)/eq_top/gds.done
	python3 flow/eq_top/clock_select_search.py prepare $(SIZE_PREPARE) --netlist $(SIZE_TOP)/6_final.v --layout $(SIZE_LAYOUT) --out $(SIZE_DIR)
	@pids=; for corner in slow fast; do \
	  case $$corner in \
	    slow) cell=slow_1p08V_125C; sram=slow_1p08V_125C; spef=slow_1p08V_125C ;; \
	    fast) cell=fast_1p32V_m40C; sram=fast_1p32V_m55C; spef=fast_1p32V_m40C ;; \
	  esac; \
	  SIZE_CORNER=$$corner SIZE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$cell.lib $(foreach sram,$(SIZE_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_$$sram.lib)" \
	    SIZE_NETLISTS="$(SIZE_PART) $(SIZE_TOP)/6_final.v" \
	    SIZE_SPEFS="- $(SIZE_SIGNOFF)/parasitics/$$spef.spef $(foreach part,0 1 2 3,u_part$(part) $(BUILD)/signoff/eq_part/parasitics/$$spef.spef)" \
	    SIZE_PATHS=$(SIZE_DIR)/paths.txt SIZE_CANDIDATES=$(SIZE_DIR)/candidates.txt SIZE_OUT=$(SIZE_DIR)/timed_$$corner.txt \
	    $(call pnr_script,$(ROOT)/flow/eq_top/clock_select_search.tcl,$(SIZE_DIR)/timed_$$corner.log) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "candidates timed at" $(SIZE_DIR)/timed_*.log; exit $$status
	python3 flow/eq_top/clock_select_search.py judge --out $(SIZE_DIR) $(SIZE_JUDGE)

# Layout pictures, drawn from the placed DEF
pictures: $(BUILD)/eq_part/place.done $(BUILD)/eq_top/place.done
	@for level in eq_part eq_top; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$$level/config.mk \
	    WORK_HOME=$(abspath $(BUILD))/$$level/orfs PART_VIEWS=$(abspath $(BUILD)/eq_part/final_views) \
	    PICTURE_DEF=$(abspath $(BUILD))/$$level/placed.def PICTURE_PNG=$(abspath $(BUILD))/$$level/placed.png \
	    QT_QPA_PLATFORM=offscreen run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
	    > $(BUILD)/$$level/picture.log 2>&1 || (tail $(BUILD)/$$level/picture.log; exit 1); \
	  echo "picture: $(BUILD)/$$level/placed.png"; \
	done

# Unit benches and the model's self-test
UNIT_BENCHES = engine seq_est partition top_units
test-units:
	@mkdir -p $(BUILD)/tests
	@for bench in $(UNIT_BENCHES); do \
	  echo "unit bench: $$bench"; \
	  BUILD_DIR=$(abspath $(BUILD))/tests/$$bench bash tests/$$bench/run.sh > $(BUILD)/tests/$$bench.log 2>&1 \
	    || (tail -20 $(BUILD)/tests/$$bench.log; exit 1) || exit 1; \
	  tail -1 $(BUILD)/tests/$$bench.log; \
	done
	python3 tests/model/check_model.py
	python3 tests/mutants/stream_scale_compare.py
	@! python3 tests/mutants/stream_scale_compare.py --bit 13 > /dev/null && echo "stream_scale_compare.py fails on bit 13, as it must"

# Cells, area and flops by unit at both levels (run record "Area by unit")
area-by-unit:
	@mkdir -p $(BUILD)/area/eq_part $(BUILD)/area/eq_top
	$(call area_by_unit,eq_part,$(ROOT)/constraints/eq_part.sdc,$(BUILD)/area/eq_part,$(RTL),) \
	  || (tail -20 $(BUILD)/area/eq_part/synth.log; false)
	$(call area_by_unit,eq_top,$(ROOT)/constraints/eq_top.sdc,$(BUILD)/area/eq_top,$(RTL),eq_part) \
	  || (tail -20 $(BUILD)/area/eq_top/synth.log; false)
	@cat $(BUILD)/area/eq_part/units.txt $(BUILD)/area/eq_top/units.txt

# Mode switch run with clock mux pulse checks
# switch-sim runs the RTL and the unguarded mux that the check must catch.
# switch-sim-gates runs the routed netlists of both levels at the slow and fast
# corners, with the parasitics of the last sign-off under LAYOUT_BUILD.
LAYOUT_BUILD ?= $(BUILD)
switch-sim:
	@BUILD=$(BUILD) RTL="$(RTL)" bash tests/switch/run.sh rtl unguarded

switch-sim-gates:
	@BUILD=$(BUILD) LAYOUT_BUILD=$(LAYOUT_BUILD) bash tests/switch/run.sh slow fast

# Mode H to N switch with full-length slots and eight 8PSK bursts per partition
# The short and held runs are bad inputs that the deadline check must fail.
.PHONY: switch-long-sim
switch-long-sim:
	@BUILD=$(BUILD) RTL="$(RTL)" bash tests/switch_long/run.sh lockstep spread short held

# East port wait with four 8PSK bursts finishing at once, in each mode
# The tight run is a bad input that the limit check must fail.
.PHONY: port-wait-sim
port-wait-sim:
	@BUILD=$(BUILD) RTL="$(RTL)" bash tests/port_wait/run.sh n h tight

# Sign-off's function checks at both levels (partition first)
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 12
signoff-function:
	@for level in eq_part eq_top; do \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

# Sign-off's early checks on each placed level
signoff-early: $(BUILD)/eq_part/place.done $(BUILD)/eq_top/place.done
	@for level in eq_part eq_top; do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def --out $(BUILD)/signoff/$$level.early || exit 1; \
	done

# Sign-off of both levels on their layouts, recorded, then the project's own checks
# The top reads the partition's report, so the partition goes first. Both run
# even when one fails, and the target fails when either does.
signoff: layout
	@status=0; \
	for level in eq_part eq_top; do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Global-route overflow maps for the documents, drawn from each level's report
SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
overflow-maps: $(BUILD)/eq_part/grt.done $(BUILD)/eq_top/grt.done
	python3 flow/scripts/congestion_map.py --def $(BUILD)/eq_part/placed.def \
	  --lef $(SRAM_LEFS)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(SRAM_LEFS)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --report $(BUILD)/eq_part/orfs/reports/ihp-sg13g2/eq_part/base/congestion.rpt \
	  --png doc/images/eq_part_overflow_$(MAP).png --width 900 --mark 5
	python3 flow/scripts/congestion_map.py --def $(BUILD)/eq_top/placed.def \
	  --lef $(BUILD)/eq_part/final_views/eq_part.lef \
	  --lef $(SRAM_LEFS)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef $(SRAM_LEFS)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --report $(BUILD)/eq_top/orfs/reports/ihp-sg13g2/eq_top/base/congestion.rpt \
	  --png doc/images/eq_top_overflow_$(MAP).png --width 900 --mark 5

# Picture of the routed top for the README
routed-picture: $(BUILD)/eq_top/gds.done
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/eq_top/config.mk \
	  WORK_HOME=$(abspath $(BUILD))/eq_top/orfs PART_VIEWS=$(abspath $(BUILD)/eq_part/final_views) \
	  PICTURE_DEF=$(abspath $(call results,eq_top))/6_final.def PICTURE_PNG=$(abspath $(BUILD))/eq_top/routed.png \
	  PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_routed \
	  > $(BUILD)/eq_top/picture_routed.log 2>&1 || (tail $(BUILD)/eq_top/picture_routed.log; exit 1)
	convert $(BUILD)/eq_top/routed.png -resize 720x720 -colors 64 +dither -strip doc/images/eq_top_routed.png
	@echo "doc/images/eq_top_routed.png"

# Small layout pictures for the documents
doc-pictures: pictures
	@for level in eq_part eq_top; do \
	  convert $(BUILD)/$$level/placed.png -resize 720x720 -colors 64 +dither -strip doc/images/$${level}_placed.png; \
	  echo "doc/images/$${level}_placed.png"; \
	done

# Everything that continuous integration runs
# Each step is a target ci-step-NAME, which runs the make targets of the step
# into its own log in build/ci and prints the log and the step's time when it
# ends. The verdicts go to build/ci/steps.txt, where ci counts them. Steps
# that need nothing of each other run side by side, in four lanes: the small
# tests, the function checks of each level, and the layout, after which the
# proof and the route check run together.
CI_LOGS = $(BUILD)/ci
CI_STEPS = test-units switch-sim reset-phases switch-long-sim port-wait-sim signoff-function-eq_part signoff-function-eq_top \
  all check signoff-early layout route-check equiv

# Shares of the cores, which on the chip machine's 15 are 3 for the layout, 6
# and 5 for the top's and the partition's function checks and 1 for the small
# tests. The mutant checks, which run every bench run for each of 50 mutants,
# are the longest steps, so the function checks take the most. The two checks
# after the layout take 2 each, because the proof gives its checker one thread
# less than it has.
CI_CORES ?= $(shell nproc)
ci_share = $(shell cores=$$(( $(1) )); echo $$(( cores > 0 ? cores : 1 )))
CI_LAYOUT_THREADS ?= $(call ci_share,$(CI_CORES) / 4)
CI_TOP_SIGNOFF_CORES ?= $(call ci_share,$(CI_CORES) * 2 / 5)
CI_TEST_THREADS ?= $(call ci_share,$(CI_CORES) / 8)
CI_PART_SIGNOFF_CORES ?= $(call ci_share,$(CI_CORES) - $(CI_LAYOUT_THREADS) - $(CI_TOP_SIGNOFF_CORES) - $(CI_TEST_THREADS))
CI_CHECK_THREADS ?= 2

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS) $(BUILD)/tests
	@touch $(CI_LOGS)/steps.txt
	@started=$$(date +%s); \
	echo "ci: $(CI_CORES) cores, layout $(CI_LAYOUT_THREADS), function checks $(CI_TOP_SIGNOFF_CORES) (eq_top)" \
	  "and $(CI_PART_SIGNOFF_CORES) (eq_part), small tests $(CI_TEST_THREADS), final checks $(CI_CHECK_THREADS) each"; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(CI_STEPS:%=ci-step-%); \
	echo "ci: seconds per step"; \
	for step in $(CI_STEPS); do \
	  line=$$(grep "^$$step " $(CI_LOGS)/steps.txt) || line="$$step not-run -"; \
	  echo "$$line" | awk '{ sub("-", " ", $$2); printf "ci:   %-26s %6s  %s\n", $$1, $$3, $$2 }'; \
	done; \
	for step in $$(awk '$$2 == "failed" { print $$1 }' $(CI_LOGS)/steps.txt); do \
	  echo "ci: last lines of $(CI_LOGS)/$$step.log"; \
	  tail -30 $(CI_LOGS)/$$step.log; \
	done; \
	passed=$$(grep -c " passed " $(CI_LOGS)/steps.txt); \
	failed=$$(grep -c " failed " $(CI_LOGS)/steps.txt); \
	missing=$$(( $(words $(CI_STEPS)) - passed - failed )); \
	echo "ci: whole run $$(( $$(date +%s) - started )) s"; \
	if [ $$missing -eq 0 ]; then \
	  echo "ci: $$passed passed, $$failed failed"; \
	else \
	  echo "ci: $$passed passed, $$failed failed, $$missing not run"; \
	fi; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

# Small tests, one after another
ci-step-test-units: private CI_TARGETS = test-units
ci-step-switch-sim: private CI_TARGETS = switch-sim CHECK_THREADS=$(CI_TEST_THREADS)
ci-step-switch-sim: | ci-step-test-units
ci-step-reset-phases: private CI_TARGETS = reset-phases CHECK_THREADS=$(CI_TEST_THREADS)
ci-step-reset-phases: | ci-step-switch-sim
ci-step-switch-long-sim: private CI_TARGETS = switch-long-sim CHECK_THREADS=$(CI_TEST_THREADS)
ci-step-switch-long-sim: | ci-step-reset-phases
ci-step-port-wait-sim: private CI_TARGETS = port-wait-sim CHECK_THREADS=$(CI_TEST_THREADS)
ci-step-port-wait-sim: | ci-step-switch-long-sim

# Function checks of each level, beside each other
ci-step-signoff-function-eq_part: private CI_TARGETS = signoff-function-eq_part SIGNOFF_CORES=$(CI_PART_SIGNOFF_CORES)
ci-step-signoff-function-eq_top: private CI_TARGETS = signoff-function-eq_top SIGNOFF_CORES=$(CI_TOP_SIGNOFF_CORES)

# Layout, one step after another
# Every step of this lane resolves the stage keys of both levels, and two
# makes that rewrite one key at once can lose it, so they never overlap.
ci-step-all: private CI_TARGETS = all THREADS=$(CI_LAYOUT_THREADS)
ci-step-check: private CI_TARGETS = check THREADS=$(CI_LAYOUT_THREADS)
ci-step-check: private CI_NEEDS = all
ci-step-check: | ci-step-all
ci-step-signoff-early: private CI_TARGETS = signoff-early THREADS=$(CI_LAYOUT_THREADS)
ci-step-signoff-early: private CI_NEEDS = all
ci-step-signoff-early: | ci-step-check
ci-step-layout: private CI_TARGETS = layout THREADS=$(CI_LAYOUT_THREADS)
ci-step-layout: private CI_NEEDS = all
ci-step-layout: | ci-step-signoff-early

# Proof and route check of both levels, side by side
ci-step-route-check: private CI_TARGETS = route-check CHECK_THREADS=$(CI_CHECK_THREADS)
ci-step-route-check: private CI_NEEDS = layout
ci-step-route-check: | ci-step-layout
ci-step-equiv: private CI_TARGETS = equiv CHECK_THREADS=$(CI_CHECK_THREADS)
ci-step-equiv: private CI_NEEDS = layout
ci-step-equiv: | ci-step-layout

# One step, once every step in CI_NEEDS has passed
# The recipe ends well for make whatever the step gives, so that the steps
# after it still run. The step's make gets the flags of this one without -k.
ci-step-%:
	@for need in $(CI_NEEDS); do \
	  grep -q "^$$need passed " $(CI_LOGS)/steps.txt && continue; \
	  echo "$* not-run -" >> $(CI_LOGS)/steps.txt; \
	  (flock 9; echo "ci: $* not run, because $$need did not pass") 9> $(CI_LOGS)/print.lock; \
	  exit 0; \
	done; \
	(flock 9; echo "ci: $* started") 9> $(CI_LOGS)/print.lock; \
	started=$$(date +%s); \
	MAKEFLAGS='$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))' $(MAKE) -S $(CI_TARGETS) > $(CI_LOGS)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - started )); \
	verdict=passed; \
	[ $$status -eq 0 ] || verdict=failed; \
	echo "$* $$verdict $$seconds" >> $(CI_LOGS)/steps.txt; \
	(flock 9; echo "ci: ---- $* log"; cat $(CI_LOGS)/$*.log; echo "ci: $* $$verdict in $$seconds s") \
	  9> $(CI_LOGS)/print.lock

# Sign-off's function checks of one level, for CI to run the levels side by side
signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*.function

clean:
	rm -rf $(BUILD)/eq_part $(BUILD)/eq_top

FORCE:

include flow/handoff.mk
