# ============================================================================
# route_gate.mk
# Routed-flow gate and the routed CI run
# ============================================================================

.PHONY: check-route test-route-gate ci-route

ROUTE_GATE        = python3 scripts/check_route.py
ROUTE_GATE_DIR   ?= $(BUILD)/route_gate
ROUTE_GATE_INPUT ?= $(REPORTS)
PENDING          ?= signoff/pending

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

# The gate reads the reports as they are and never starts the flow, so a
# missing report fails it.
check-route:
	@mkdir -p $(ROUTE_GATE_DIR)
	@$(ROUTE_GATE) --level $(LEVEL) --reports $(ROUTE_GATE_INPUT) --pending $(PENDING) \
	  > $(ROUTE_GATE_DIR)/$(LEVEL).rpt; \
	status=$$?; cat $(ROUTE_GATE_DIR)/$(LEVEL).rpt; exit $$status

# ----------------------------------------------------------------------------
# Check of the gate
# ----------------------------------------------------------------------------

GATE_CASES := $(ROUTE_GATE_DIR)/$(LEVEL)-cases
GATE_FILES := route.rpt route_fast.rpt detail_route.rpt finish.rpt detail_route_drc.rpt finish_drc.rpt \
              $(foreach corner,slow fast,$(foreach kind,paths hold drv skew,route_$(corner)_$(kind).rpt))

# Each case is a copy of the level's reports with one edit. The copies keep
# the dates of the originals, because the gate compares them.
define gate_case
	@rm -rf $(GATE_CASES)/$(1) && mkdir -p $(GATE_CASES)/$(1)
	@cd $(ROUTE_GATE_INPUT) && cp -p $(GATE_FILES) $(CURDIR)/$(GATE_CASES)/$(1)/
	@cd $(GATE_CASES)/$(1) && $(2)
	@for file in $(GATE_FILES); do \
	  [ ! -f $(GATE_CASES)/$(1)/$$file ] || touch -r $(ROUTE_GATE_INPUT)/$$file $(GATE_CASES)/$(1)/$$file; \
	done
endef

# $(call gate_expect,case,pending file,PASS or FAIL,text of the verdict line)
define gate_expect
	@$(ROUTE_GATE) --level $(LEVEL) --reports $(GATE_CASES)/$(1) --pending $(2) > $(GATE_CASES)/$(1).out; \
	status=$$?; verdict=$$(grep -E '^(PASS|FAIL) route_gate' $(GATE_CASES)/$(1).out); \
	case "$(3):$$status" in PASS:0|FAIL:1) ;; *) verdict="";; esac; \
	if echo "$$verdict" | grep -q '^$(3) .*$(4)'; then \
	  echo "PASS case $(1), $(notdir $(2)): $$verdict"; \
	else \
	  echo "FAIL case $(1), $(notdir $(2)): exit $$status, where $(3) with '$(4)' is expected"; cat $(GATE_CASES)/$(1).out; exit 1; \
	fi
endef

set_figure  = sed -i 's/^\($(1)  *\)[-0-9.]*$$/\1$(2)/' $(3) && grep -q '^$(1)  *$(2)$$' $(3)
first_slack = sed -i '0,/slack (\(MET\|VIOLATED\))/s/^ *-\{0,1\}[0-9.]* *slack (\(MET\|VIOLATED\))/ $(1)   slack (VIOLATED)/' $(2) \
              && grep -q '^ $(1)   slack (VIOLATED)' $(2)
DRC_MARKER := printf 'violation type: Short\n  srcs: net1 net2\n  bbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n'

EDIT_DRC   := $(call set_figure,router drc markers,1,route.rpt detail_route.rpt) && $(DRC_MARKER) > detail_route_drc.rpt
EDIT_SETUP := $(call set_figure,setup wns ps (slow),-5.0,route.rpt) && $(call first_slack,-5.00,route_slow_paths.rpt)
EDIT_HOLD  := $(call set_figure,hold wns ps (fast),-3.0,route.rpt) && $(call set_figure,hold wns ps,-3.0,route_fast.rpt) \
              && $(call first_slack,-3.00,route_fast_hold.rpt)
EDIT_FIELD := sed -i '/^hold wns ps (slow) /d' route.rpt
EDIT_FILE  := rm route_slow_hold.rpt

# The edited cases run against a pending file without this level's route
# entries, and the waiver cases add one entry each.
test-route-gate:
	@mkdir -p $(GATE_CASES)
	@grep -v '^route_[a-z]*_$(LEVEL) ' $(PENDING) > $(GATE_CASES)/pending.none || true
	@{ cat $(GATE_CASES)/pending.none; \
	   echo 'route_setup_$(LEVEL)  setup WNS -5.0 ps at the slow corner'; } > $(GATE_CASES)/pending.waived
	@{ cat $(GATE_CASES)/pending.none; \
	   echo 'route_setup_$(LEVEL)  setup WNS -4.0 ps at the slow corner'; } > $(GATE_CASES)/pending.stale
	$(call gate_case,real,true)
	$(call gate_case,drc,$(EDIT_DRC))
	$(call gate_case,setup,$(EDIT_SETUP))
	$(call gate_case,hold,$(EDIT_HOLD))
	$(call gate_case,field,$(EDIT_FIELD))
	$(call gate_case,file,$(EDIT_FILE))
	$(call gate_expect,real,$(PENDING),PASS,)
	$(call gate_expect,drc,$(GATE_CASES)/pending.none,FAIL,route_drc 1 )
	$(call gate_expect,setup,$(GATE_CASES)/pending.none,FAIL,route_setup -5.0 )
	$(call gate_expect,setup,$(GATE_CASES)/pending.waived,PASS,)
	$(call gate_expect,setup,$(GATE_CASES)/pending.stale,FAIL,quotes another figure)
	$(call gate_expect,hold,$(GATE_CASES)/pending.none,FAIL,route_hold -3.0 )
	$(call gate_expect,field,$(GATE_CASES)/pending.none,FAIL,no field .hold wns ps (slow).)
	$(call gate_expect,file,$(GATE_CASES)/pending.none,FAIL,missing report)
	@echo "PASS test-route-gate $(LEVEL)"

# ----------------------------------------------------------------------------
# Routed CI run
# ----------------------------------------------------------------------------

CI_ROUTE_THREADS ?= $(CI_THREADS)

# $(call ci_step,level,targets): one make run, timed
define ci_step
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory LEVEL=$(1) THREADS=$(CI_ROUTE_THREADS) $(2); status=$$?; \
	echo "ci-route $(1) $(2): $$(( $$(date +%s) - start )) s"; exit $$status
endef

# Each level is routed, gated and proved before the next one starts. The
# checks of the gate and of the proof run on the partition.
ci-route:
	$(call ci_step,ndt_part,route finish route-report)
	$(call ci_step,ndt_part,check-route)
	$(call ci_step,ndt_part,equiv)
	$(call ci_step,ndt_part,test-route-gate test-equiv)
	$(call ci_step,ndt_top,route finish route-report)
	$(call ci_step,ndt_top,check-route)
	$(call ci_step,ndt_top,equiv)
