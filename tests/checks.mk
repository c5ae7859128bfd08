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
