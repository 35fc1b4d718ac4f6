# ============================================================================
# ci.mk
# Checks run on every landing
# ============================================================================

.PHONY: ci ci-function ci-tests ci-layout ci-scan ci-early ci-clock-slew

CI_DIR     := $(BUILD)/ci
CI_THREADS := 8
comma      := ,

# $(call signoff_check,config,options,out): one sign-off run whose last line
# must not be a failure
define signoff_check
	@mkdir -p $(3)
	signoff run $(1) $(2) -j $(CI_THREADS) --out $(3) > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
	@tail -12 $(3).log
	@! tail -1 $(3).log | grep -q 'SIGNOFF \(FAIL\|ERROR\)'
endef

ci: ci-function ci-tests ci-layout ci-route ci-clock-slew ci-scan ci-early

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants of the top
# ----------------------------------------------------------------------------

# The partition's bench is the top's, so one run covers both levels.
ci-function:
	$(call signoff_check,signoff/ndt_top.toml,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(CI_DIR)/function)

# ----------------------------------------------------------------------------
# Own tests
# ----------------------------------------------------------------------------

ci-tests:
	python3 model/test_model.py
	tclsh tests/auto/run.tcl
	sh tests/latency/run.sh
	$(MAKE) --no-print-directory reset-xprop test-xprop
	$(MAKE) --no-print-directory test-release-excerpts
	$(MAKE) --no-print-directory test-gatesim-times

# ----------------------------------------------------------------------------
# Layout at full size, both levels, and the placed-design check
# ----------------------------------------------------------------------------

ci-layout:
	$(MAKE) --no-print-directory LEVEL=ndt_part THREADS=$(CI_THREADS) place-report image abstract check-layout
	$(MAKE) --no-print-directory LEVEL=ndt_part THREADS=$(CI_THREADS) test-check-layout
	$(MAKE) --no-print-directory LEVEL=ndt_top THREADS=$(CI_THREADS) place-report image check-layout
	$(MAKE) --no-print-directory LEVEL=ndt_top THREADS=$(CI_THREADS) test-check-layout
	$(MAKE) --no-print-directory check-bump-sources test-bump-sources

# ----------------------------------------------------------------------------
# Scan shift through every chain of both final netlists (after ci-route)
# ----------------------------------------------------------------------------

ci-scan:
	$(MAKE) --no-print-directory scan-shift test-scan-shift

# ----------------------------------------------------------------------------
# Constraints and taps on the placed layouts
# ----------------------------------------------------------------------------

ci-early:
	$(call signoff_check,signoff/ndt_part.toml,--early $(BUILD)/ndt_part/5_3_place.def,$(CI_DIR)/early_part)
	$(call signoff_check,signoff/ndt_top.toml,--early $(BUILD)/ndt_top/5_3_place.def,$(CI_DIR)/early_top)

# ----------------------------------------------------------------------------
# Clock transition at SS on both routed levels
# ----------------------------------------------------------------------------

ci-clock-slew: ci-route
	$(MAKE) --no-print-directory LEVEL=ndt_part spef check-clock-slew test-clock-slew
	$(MAKE) --no-print-directory LEVEL=ndt_top check-clock-slew
