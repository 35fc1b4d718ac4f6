# ============================================================================
# release.mk
# Exit criteria and excerpts of the release run
# ============================================================================

.PHONY: release-excerpts test-release-excerpts

RELEASE_RUN      ?= make signoff
RELEASE_EXCERPTS ?= runs/release_excerpts.txt
RELEASE_CASES    := tests/cases/release
RELEASE_TEST_DIR := $(BUILD)/tests/release

# $(call release_excerpts,inputs,out), the inputs in this order: summary,
# part log, top log, set-up report, part layers, top layers, workload log
define release_excerpts
python3 scripts/release_excerpts.py --run '$(RELEASE_RUN)' --summary $(word 1,$(1)) \
  --signoff-log $(word 2,$(1)) $(word 3,$(1)) --setup-report $(word 4,$(1)) \
  --layer-report $(word 5,$(1)) $(word 6,$(1)) --workload-log $(word 7,$(1)) --out $(2)
endef

RELEASE_INPUTS = $(SIGNOFF_SUMMARY) $(SIGNOFF_ROOT)/sign-off_ndt_part.log $(SIGNOFF_ROOT)/sign-off_ndt_top.log \
  $(BUILD)/auto/report.txt $(BUILD)/ndt_part/reports/clock_layers.rpt $(BUILD)/ndt_top/reports/clock_layers.rpt \
  $(SIGNOFF_ROOT)/ndt_top/bench/run.test=workload.log

release-excerpts:
	$(call release_excerpts,$(RELEASE_INPUTS),$(RELEASE_EXCERPTS))

# ----------------------------------------------------------------------------
# Failing cases, each a copy of the passing one with one fault
# ----------------------------------------------------------------------------

RELEASE_GOOD := $(RELEASE_CASES)/summary.txt $(RELEASE_CASES)/ndt_part.log $(RELEASE_CASES)/ndt_top.log \
  $(RELEASE_CASES)/setup_report.txt $(RELEASE_CASES)/clock_layers_ndt_part.rpt \
  $(RELEASE_CASES)/clock_layers_ndt_top.rpt $(RELEASE_CASES)/workload.log

# $(call release_case,name,file to replace): the good case with one file replaced
release_case = $(call release_excerpts,$(subst $(RELEASE_CASES)/$(2),$(RELEASE_TEST_DIR)/$(1)/$(2),$(RELEASE_GOOD)),$(RELEASE_TEST_DIR)/$(1).txt)

test-release-excerpts:
	@rm -rf $(RELEASE_TEST_DIR) && mkdir -p $(RELEASE_TEST_DIR)
	@$(call release_excerpts,$(RELEASE_GOOD),$(RELEASE_TEST_DIR)/good.txt) > $(RELEASE_TEST_DIR)/good.log 2>&1 \
	  || { cat $(RELEASE_TEST_DIR)/good.log; echo "FAIL test-release-excerpts: the passing case failed"; exit 1; }
	@mkdir -p $(RELEASE_TEST_DIR)/top_fail $(RELEASE_TEST_DIR)/looser $(RELEASE_TEST_DIR)/unread \
	  $(RELEASE_TEST_DIR)/high_clock $(RELEASE_TEST_DIR)/slow $(RELEASE_TEST_DIR)/no_log
	@sed -e 's/^PASS  drc /FAIL  drc /' -e 's/^SIGNOFF PASS ndt_top: 29 passed/SIGNOFF FAIL ndt_top: 28 passed; failed: drc/' \
	  $(RELEASE_CASES)/ndt_top.log > $(RELEASE_TEST_DIR)/top_fail/ndt_top.log
	@sed -e '/^derate late  *slow cell/s/1.092  tighter/0.98  looser/' \
	  $(RELEASE_CASES)/setup_report.txt > $(RELEASE_TEST_DIR)/looser/setup_report.txt
	@sed -e '/^derate early  *fast cell/s/.*/derate early fast cell 1 0.95 tighter/' \
	  $(RELEASE_CASES)/setup_report.txt > $(RELEASE_TEST_DIR)/unread/setup_report.txt
	@sed -e 's/^allowed layers .*/allowed layers                        M5 M6 M7/' \
	  $(RELEASE_CASES)/clock_layers_ndt_part.rpt > $(RELEASE_TEST_DIR)/high_clock/clock_layers_ndt_part.rpt
	@sed -e 's/^FIGURE points_per_kcycle .*/FIGURE points_per_kcycle 742/' \
	  $(RELEASE_CASES)/workload.log > $(RELEASE_TEST_DIR)/slow/workload.log
	$(call check_fails,release-excerpts,$(call release_case,top_fail,ndt_top.log),$(RELEASE_TEST_DIR)/top_fail.txt,^== FAIL sign-off verdict$(comma) ndt_top)
	$(call check_fails,release-excerpts,$(call release_case,looser,setup_report.txt),$(RELEASE_TEST_DIR)/looser.txt,^== FAIL automotive set-up report)
	$(call check_fails,release-excerpts,$(call release_case,unread,setup_report.txt),$(RELEASE_TEST_DIR)/unread.txt,^== FAIL automotive set-up report)
	$(call check_fails,release-excerpts,$(call release_case,high_clock,clock_layers_ndt_part.rpt),$(RELEASE_TEST_DIR)/high_clock.txt,^== FAIL clock layer report$(comma) ndt_part)
	$(call check_fails,release-excerpts,$(call release_case,slow,workload.log),$(RELEASE_TEST_DIR)/slow.txt,^== FAIL sustained workload)
	$(call check_fails,release-excerpts,$(call release_case,no_log,ndt_part.log),$(RELEASE_TEST_DIR)/no_log.txt,^== FAIL sign-off verdict$(comma) ndt_part)
