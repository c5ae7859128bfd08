# Checks beyond sign-off

CHECK_THREADS ?= 4
CHECK_TARGETS = scan-sim reset-sim reset-phases equiv clock-report flat-timing utilization route-check
RESET_SEEDS ?= 1 2 3 4 5

.PHONY: checks $(CHECK_TARGETS)

# Each check reads the latest database of both levels, so build them first.
$(CHECK_TARGETS):
	@BUILD=$(BUILD) RTL="$(RTL)" CHECK_THREADS=$(CHECK_THREADS) RESET_SEEDS="$(RESET_SEEDS)" bash tests/checks.sh $@

checks:
	@status=0; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# Checks of the clock-select ECO
# The RTL checks run on the patched copy in ECO_RTL_DIR, which ECO_COPY_TARGET
# makes, and the database checks read the ECO's top with the partition's
# release layout. ECO_SDC may name another file of the ECO's constraints.
ECO_COPY_TARGET ?= eco-rtl
ECO_RTL_DIR ?= $(BUILD)/eco/rtl
ECO_CHECK_TARGETS = eco-scan-sim eco-reset-sim eco-equiv eco-clock-report eco-flat-timing eco-utilization eco-route-check

.PHONY: eco-copy-for-checks eco-rtl-checks eco-switch-sim eco-switch-sim-gates eco-reset-phases eco-checks $(ECO_CHECK_TARGETS)

eco-copy-for-checks:
	$(if $(ECO_COPY_TARGET),@$(MAKE) --no-print-directory $(ECO_COPY_TARGET))

# The patched RTL and its unguarded mux in the mode switch harness
eco-switch-sim: eco-copy-for-checks
	@BUILD=$(BUILD) ECO_RTL=$(ECO_RTL_DIR) bash tests/switch/run.sh eco-rtl eco-unguarded

# The ECO's routed top at the slow and fast corners, with the last sign-off's parasitics
eco-switch-sim-gates:
	@BUILD=$(BUILD) LAYOUT_BUILD=$(LAYOUT_BUILD) bash tests/switch/run.sh eco-slow eco-fast

eco-reset-phases: eco-copy-for-checks
	@BUILD=$(BUILD) ECO_RTL=$(ECO_RTL_DIR) RESET_SEEDS="$(RESET_SEEDS)" CHECK_THREADS=$(CHECK_THREADS) \
	  bash tests/checks.sh eco-reset-phases

# RTL checks of the ECO, quick enough for every CI run
eco-rtl-checks:
	@status=0; for target in eco-switch-sim eco-reset-phases; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

$(ECO_CHECK_TARGETS): eco-copy-for-checks
	@BUILD=$(BUILD) ECO_RTL=$(ECO_RTL_DIR) CHECK_THREADS=$(CHECK_THREADS) bash tests/checks.sh $@

eco-checks:
	@status=0; for target in $(ECO_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status
