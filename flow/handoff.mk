# Hand-off views of the partition and of the top

HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_SCRIPTS = flow/handoff.mk flow/scripts/handoff_layout.tcl flow/scripts/handoff_sdc.tcl \
  flow/scripts/handoff_view.tcl flow/scripts/pin_order.tcl flow/scripts/pin_table.py \
  flow/scripts/gds_holds_part.py tools/abstract_lef.tcl
ARC_CHECK = tests/handoff/arc_check.sh tests/handoff/port_timing.tcl tests/handoff/compare_arcs.py \
  flow/scripts/manifest.py

.PHONY: handoff handoff-check

# Views of one level: $(call handoff_level,level,results,variables)
# Every SPEF carries its corner's capacitance factor (capacitance_CORNER in the
# Makefile) in its unit line. Every view is written from the flat SDC of its mode without the
# set_driving_cell lines, in a session with its own corner alone. The variables
# go to every step of the layout flow, and name the database and constraints
# of a flow variant.
define handoff_level
	@echo "hand-off views: $(1) from $(2)"
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	$(foreach corner,$(HANDOFF_CORNERS),sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $(capacitance_$(corner)) PF/' \
	  $(2)/6_final.spef > $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	$(call orfs_script,$(1),handoff_layout.tcl,handoff_layout,HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) $(3))
	@tail -1 $(BUILD)/$(1)/handoff_layout.log
	$(call orfs_script,$(1),pin_order.tcl,handoff_pins,PIN_CSV=$(abspath $(HANDOFF)/$(1))/$(1)_pins.csv $(3))
	python3 flow/scripts/pin_table.py $(HANDOFF)/$(1)/$(1)_pins.csv $(HANDOFF)/$(1)/$(1)_pins.rst "Pins of $(1)"
	@for mode in $(MODES); do \
	  $(call orfs_script,$(1),handoff_sdc.tcl,handoff_sdc_$$mode,SIGNOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) $(3)) \
	  || exit 1; \
	  grep -v "^set_driving_cell" $(HANDOFF)/$(1)/$(1)_$$mode.sdc > $(HANDOFF)/work/$(1)/$(1)_$${mode}_views.sdc; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call orfs_script,$(1),handoff_view.tcl,handoff_view_$${mode}_$$corner,SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner \
	      HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) VIEW_SDC=$(abspath $(HANDOFF)/work/$(1))/$(1)_$${mode}_views.sdc \
	      VIEW_LIB=$(abspath $(HANDOFF)/$(1))/$(1)_$${mode}_$$corner.lib $(3)) || exit 1; \
	    $(call orfs,$(1),print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES SIGNOFF_MODE=$$mode $(3)) | sed -n 's/^[A-Z]*_LIB_FILES: //p' \
	      > $(HANDOFF)/work/$(1)/libs_$${mode}_$$corner.txt; \
	    echo "view: $(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.lib"; \
	  done; \
	done
endef

# Partition
$(HANDOFF)/eq_part.key: $(BUILD)/eq_part/gds.key FORCE
	$(call stage_key,$@,$< $(HANDOFF_SCRIPTS))
$(HANDOFF)/eq_part.done: $(HANDOFF)/eq_part.key $(BUILD)/eq_part/gds.done
	$(call handoff_level,eq_part,$(call results,eq_part))
	cp $(call results,eq_part)/6_final.gds $(HANDOFF)/eq_part/eq_part.gds
	@touch $@

# Top, timed on the partition's hand-off views
# The layout flow streams the partition's GDS into the top's, so the top's
# file is taken as it is once it is seen to hold the partition unchanged.
HANDOFF_TOP = PART_VIEWS=$(abspath $(HANDOFF)/eq_part)
$(HANDOFF)/eq_top.key: $(BUILD)/eq_top/gds.key $(HANDOFF)/eq_part.key FORCE
	$(call stage_key,$@,$(BUILD)/eq_top/gds.key $(HANDOFF)/eq_part.key $(HANDOFF_SCRIPTS) constraints/eq_top.sdc)
$(HANDOFF)/eq_top.done: $(HANDOFF)/eq_top.key $(BUILD)/eq_top/gds.done $(HANDOFF)/eq_part.done
	$(call handoff_level,eq_top,$(call results,eq_top),$(HANDOFF_TOP))
	python3 flow/scripts/gds_holds_part.py $(call results,eq_top)/6_final.gds $(HANDOFF)/eq_part/eq_part.gds eq_part
	cp $(call results,eq_top)/6_final.gds $(HANDOFF)/eq_top/eq_top.gds
	@touch $@

# Arc check, then the manifest
# The manifest is written only once every view has passed.
$(HANDOFF)/handoff.key: $(HANDOFF)/eq_part.key $(HANDOFF)/eq_top.key FORCE
	$(call stage_key,$@,$(HANDOFF)/eq_part.key $(HANDOFF)/eq_top.key $(ARC_CHECK))
$(HANDOFF)/handoff.done: $(HANDOFF)/handoff.key $(HANDOFF)/eq_part.done $(HANDOFF)/eq_top.done
	rm -f $(HANDOFF)/manifest.csv
	HANDOFF=$(HANDOFF) CHECK_THREADS=$(CHECK_THREADS) bash tests/handoff/arc_check.sh
	python3 flow/scripts/manifest.py $(HANDOFF) eq_part eq_top > $(HANDOFF)/manifest.csv.new
	mv $(HANDOFF)/manifest.csv.new $(HANDOFF)/manifest.csv
	@echo "manifest: $(HANDOFF)/manifest.csv, $$(($$(wc -l < $(HANDOFF)/manifest.csv) - 1)) files"
	@touch $@

handoff: $(HANDOFF)/handoff.done

# Check the views again, whether or not anything changed
handoff-check: $(HANDOFF)/eq_part.done $(HANDOFF)/eq_top.done
	HANDOFF=$(HANDOFF) CHECK_THREADS=$(CHECK_THREADS) bash tests/handoff/arc_check.sh
