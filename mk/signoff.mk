# ============================================================================
# signoff.mk
# Whole sign-off of both levels with the own checks
# ============================================================================

.PHONY: signoff

SIGNOFF_THREADS ?= 8

# Cores that the sign-off command hands out to its tool runs. At 4 the
# command kept about four cores busy (load 4 of 15): the partition's
# sign-off took 6852 s and the top's deck ran about 90 windows an hour
# (R21d), so a whole run needed more than seven hours. Twelve of the 15
# cores leave three for the command's own process and the system. One deck
# window held at most 0.45 GB (the densest partition window, 71 s), and the
# top's sign-off held 15 to 30 GB at 4 cores (R21d), so twelve windows side
# by side stay within the machine's 47 GB.
SIGNOFF_JOBS    ?= 12
SIGNOFF_ROOT    := $(BUILD)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_ROOT)/summary.txt

# The run applies the release bars, under which no item may stand open and
# the main figures must lie within 2% of runs/signoff.csv. The command takes
# no --record in a release, so a change that moves the figures needs a
# recording run of each level first (SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS   ?= --release

# Each level is built to its GDS and hand-off files, then the sign-off
# command runs on it alone, one level at a time, because a whole run takes
# most of the memory. The own checks follow. Every step runs even when one
# before it failed, and the summary lists the verdict of each, so that one
# long run shows every miss.
SIGNOFF_STEPS := \
  "build ndt_part|$(MAKE) --no-print-directory LEVEL=ndt_part THREADS=$(SIGNOFF_THREADS) finish gds views route-report check-clock-layers" \
  "sign-off ndt_part|signoff run signoff/ndt_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ROOT)/ndt_part" \
  "build ndt_top|$(MAKE) --no-print-directory LEVEL=ndt_top THREADS=$(SIGNOFF_THREADS) finish gds views route-report check-clock-layers" \
  "sign-off ndt_top|signoff run signoff/ndt_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ROOT)/ndt_top" \
  "gate-level run times|$(MAKE) --no-print-directory gatesim-times" \
  "routed gate ndt_part|$(MAKE) --no-print-directory LEVEL=ndt_part THREADS=$(SIGNOFF_THREADS) check-route" \
  "routed gate ndt_top|$(MAKE) --no-print-directory LEVEL=ndt_top THREADS=$(SIGNOFF_THREADS) check-route" \
  "equivalence ndt_part|$(MAKE) --no-print-directory LEVEL=ndt_part THREADS=$(SIGNOFF_THREADS) equiv" \
  "equivalence ndt_top|$(MAKE) --no-print-directory LEVEL=ndt_top THREADS=$(SIGNOFF_THREADS) equiv" \
  "SLVT share ndt_part|$(MAKE) --no-print-directory LEVEL=ndt_part THREADS=$(SIGNOFF_THREADS) check-slvt" \
  "SLVT share ndt_top|$(MAKE) --no-print-directory LEVEL=ndt_top THREADS=$(SIGNOFF_THREADS) check-slvt" \
  "partition utilization|$(MAKE) --no-print-directory LEVEL=ndt_part THREADS=$(SIGNOFF_THREADS) check-utilization" \
  "clock slew ndt_part|$(MAKE) --no-print-directory LEVEL=ndt_part check-clock-slew" \
  "clock slew ndt_top|$(MAKE) --no-print-directory LEVEL=ndt_top check-clock-slew" \
  "stand-alone SDC ndt_part|$(MAKE) --no-print-directory -j 4 LEVEL=ndt_part check-sdc" \
  "stand-alone SDC ndt_top|$(MAKE) --no-print-directory -j 4 LEVEL=ndt_top check-sdc" \
  "flat timing|$(MAKE) --no-print-directory -j 4 LEVEL=ndt_top THREADS=4 check-flat-timing" \
  "IR sum|$(MAKE) --no-print-directory LEVEL=ndt_top THREADS=$(SIGNOFF_THREADS) check-ir-sum" \
  "bump feed points|$(MAKE) --no-print-directory LEVEL=ndt_top THREADS=$(SIGNOFF_THREADS) check-bump-sources" \
  "scan shift|$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) scan-shift" \
  "four-state reset|$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) reset-xprop" \
  "automotive view|tclsh tests/auto/run.tcl" \
  "hand-off ndt_part|$(MAKE) --no-print-directory -j 4 LEVEL=ndt_part THREADS=4 handoff" \
  "hand-off ndt_top|$(MAKE) --no-print-directory -j 4 LEVEL=ndt_top THREADS=4 handoff"

signoff:
	@mkdir -p $(SIGNOFF_ROOT)
	@rm -f $(SIGNOFF_SUMMARY)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%%|*}; command=$${step#*|}; \
	  log=$(SIGNOFF_ROOT)/$$(echo "$$name" | tr ' ' '_').log; \
	  echo "== $$name"; \
	  if sh -c "$$command" > $$log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  tail -3 $$log; \
	  printf '%-4s %-24s %s\n' $$verdict "$$name" $$log >> $(SIGNOFF_SUMMARY); \
	done; \
	cat $(SIGNOFF_SUMMARY); exit $$failed
