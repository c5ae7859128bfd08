# Checks beyond sign-off

CHECK_THREADS ?= 4
CHECK_TARGETS = scan-sim reset-sim equiv clock-report flat-timing utilization route-check

.PHONY: checks $(CHECK_TARGETS)

# Each check reads the latest database of both levels, so build them first.
$(CHECK_TARGETS):
	@BUILD=$(BUILD) RTL="$(RTL)" CHECK_THREADS=$(CHECK_THREADS) bash tests/checks.sh $@

checks:
	@status=0; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status
