# ============================================================================
# checks.mk
# Own checks of the built levels and their tests
# ============================================================================

.PHONY: checks check-slvt check-utilization check-flat-timing check-ir-sum \
        test-checks test-slvt test-utilization test-flat-timing test-ir-sum

# Each check reads the files that it is given and builds none of them, so a
# missing layout fails the check rather than starting the flow.
CHECK_ROOT ?= $(BUILD)/checks
CHECK_DIR  := $(CHECK_ROOT)/$(LEVEL)
PART_DIR   := $(BUILD)/ndt_part/final

# $(call check_run,key,command,report): runs one check and prints its
# report. A run that stops without one leaves the failing line itself.
define check_run
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@status=0; { $(2); } > $(3).log 2>&1 || status=$$?; \
	if [ ! -s $(3) ]; then \
	  tail -5 $(3).log; echo "FAIL $(1): the check stopped without a report, see $(3).log" > $(3); \
	  [ $$status -ne 0 ] || status=1; \
	fi; \
	cat $(3); exit $$status
endef

# $(call check_fails,name,command,report,expected line): runs a check on a bad
# input and passes only when it fails with the expected line
define check_fails
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@if { $(2); } > $(3).log 2>&1; then \
	  echo "FAIL test-$(1): the check passed on $(3)"; exit 1; \
	fi; \
	if ! grep -E -q '$(4)' $(3); then \
	  echo "FAIL test-$(1): the check stopped without the expected line"; \
	  { cat $(3) || tail -20 $(3).log; } 2>/dev/null; exit 1; \
	fi; \
	grep -E '$(4)' $(3); \
	echo "PASS test-$(1): the check failed on $(3)"
endef

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

SLVT_LIMIT := 28.0
SLVT_DEF   ?= $(FINAL_DEF)

slvt_check = SLVT_DEF=$(1) SLVT_REPORT=$(2) SLVT_LIMIT=$(SLVT_LIMIT) $(LAYOUT) scripts/check_slvt.tcl

check-slvt:
	$(call check_run,slvt_share,$(call slvt_check,$(SLVT_DEF),$(CHECK_DIR)/slvt_share.rpt),$(CHECK_DIR)/slvt_share.rpt)

# Every RVT logic cell of the level's layout turns SLVT, then the DEF goes.
test-slvt:
	@mkdir -p $(CHECK_DIR)/test
	@test -r $(SLVT_DEF) || { echo "FAIL test-slvt: no DEF at $(SLVT_DEF)"; exit 1; }
	@awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ {sub(/_ASAP7_75t_R$$/, "_ASAP7_75t_SL", $$3)} {print}' \
	  $(SLVT_DEF) > $(CHECK_DIR)/test/slvt_swapped.def
	$(call check_fails,slvt,$(call slvt_check,$(CHECK_DIR)/test/slvt_swapped.def,$(CHECK_DIR)/test/slvt_swapped.rpt),$(CHECK_DIR)/test/slvt_swapped.rpt,^FAIL slvt_share: [0-9.]+ % SLVT)
	$(call check_fails,slvt,$(call slvt_check,$(CHECK_DIR)/test/missing.def,$(CHECK_DIR)/test/slvt_missing.rpt),$(CHECK_DIR)/test/slvt_missing.rpt,^FAIL slvt_share: no DEF)
	@rm -f $(CHECK_DIR)/test/slvt_swapped.def

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# The specification fixes the partition at 66% and states no tolerance. The
# band of four points either way is the one that the placed-design check
# holds the floorplan to.
UTIL_TARGET    := 66.0
UTIL_TOLERANCE := 4.0
UTIL_DEF       ?= $(PART_DIR)/ndt_part.def
PART_LEF_FILES := $(KIT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS_ndt_part)))

utilization_check = LEF_FILES="$(PART_LEF_FILES)" UTIL_DEF=$(1) UTIL_REPORT=$(2) \
  UTIL_TARGET=$(UTIL_TARGET) UTIL_TOLERANCE=$(UTIL_TOLERANCE) $(LAYOUT) scripts/check_utilization.tcl

check-utilization:
	$(call check_run,part_utilization,$(call utilization_check,$(UTIL_DEF),$(CHECK_ROOT)/ndt_part/part_utilization.rpt),$(CHECK_ROOT)/ndt_part/part_utilization.rpt)

# The upper third of the rows is taken out, which shrinks the core to two
# thirds with every cell still in the DEF.
test-utilization:
	@mkdir -p $(CHECK_ROOT)/ndt_part/test
	@test -r $(UTIL_DEF) || { echo "FAIL test-utilization: no DEF at $(UTIL_DEF)"; exit 1; }
	@top=$$(awk '/^ROW / && $$5 > top {top = $$5} END {print top}' $(UTIL_DEF)); \
	awk -v cut=$$((top * 2 / 3)) '!(/^ROW / && $$5 > cut)' $(UTIL_DEF) > $(CHECK_ROOT)/ndt_part/test/rows_cut.def
	$(call check_fails,utilization,$(call utilization_check,$(CHECK_ROOT)/ndt_part/test/rows_cut.def,$(CHECK_ROOT)/ndt_part/test/rows_cut.rpt),$(CHECK_ROOT)/ndt_part/test/rows_cut.rpt,^FAIL part_utilization: [0-9.]+ %)
	$(call check_fails,utilization,$(call utilization_check,$(CHECK_ROOT)/ndt_part/test/missing.def,$(CHECK_ROOT)/ndt_part/test/missing.rpt),$(CHECK_ROOT)/ndt_part/test/missing.rpt,^FAIL part_utilization: no DEF)
	@rm -f $(CHECK_ROOT)/ndt_part/test/rows_cut.def

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Both levels are timed flat with the cell libraries of the corner and the
# macros of both levels. The partition's timing view is left out, because
# its netlist stands in its place.
FLAT_MACRO_LIBS := $(addprefix $(CURDIR)/$(AUTO_DIR)/lib/,$(addsuffix .lib,$(MACROS_ndt_part) $(MACROS_ndt_top)))
FLAT_SLOW_LIBS  := $(addprefix $(CURDIR)/,$(CELL_LIBS)) $(FLAT_MACRO_LIBS)
FLAT_FAST_LIBS  := $(addprefix $(CURDIR)/,$(FAST_CELL_LIBS)) $(FLAT_MACRO_LIBS)
FLAT_DIR        := $(CHECK_DIR)/flat

# The partition's parasitics are the hand-off files of its final database,
# one for each corner, once they exist. Until then they are extracted here
# from that database.
PART_ODB      := $(PART_DIR)/ndt_part.odb
PART_OWN_SPEF := $(CHECK_ROOT)/ndt_part/flat/ndt_part.spef
ifneq ($(wildcard $(PART_DIR)/ndt_part_ss.spef),)
PART_SPEF_slow ?= $(PART_DIR)/ndt_part_ss.spef
PART_SPEF_fast ?= $(PART_DIR)/ndt_part_ff.spef
endif
PART_SPEF_slow ?= $(PART_OWN_SPEF)
PART_SPEF_fast ?= $(PART_OWN_SPEF)
PART_SPEFS     := $(sort $(PART_SPEF_slow) $(PART_SPEF_fast))

# A routed top is extracted and timed with its clock trees. Before it is
# routed, its placed database stands in with estimated wires and ideal
# clocks, and its netlist is written from that database. FLAT_ODB may name
# a database after clock tree synthesis, with FLAT_CLOCKS=propagated.
ifeq ($(LEVEL),ndt_top)
ifneq ($(wildcard $(FINAL_DIR)/$(TOP).odb),)
FLAT_ODB ?= $(FINAL_DIR)/$(TOP).odb
endif
FLAT_ODB ?= $(LEVEL_DIR)/5_3_place.odb
ifneq ($(filter $(FINAL_DIR)/%,$(FLAT_ODB)),)
FLAT_PARASITICS := extract
FLAT_CLOCKS     := propagated
FLAT_NETLIST    ?= $(FINAL_DIR)/$(TOP).v
else
FLAT_PARASITICS := estimate
FLAT_CLOCKS     ?= ideal
FLAT_NETLIST    ?= $(FLAT_DIR)/$(TOP).v
endif
FLAT_SPEF_slow  := $(FLAT_DIR)/$(TOP).spef
FLAT_SPEF_fast  := $(FLAT_DIR)/$(TOP).spef
flat_part_words  = FLAT_PART=ndt_part FLAT_PART_NETLIST=$(PART_DIR)/ndt_part.v FLAT_PART_SPEF=$(PART_SPEF_$(1))
else
FLAT_CLOCKS     := propagated
FLAT_NETLIST    := $(PART_DIR)/ndt_part.v
FLAT_SPEF_slow  := $(PART_SPEF_slow)
FLAT_SPEF_fast  := $(PART_SPEF_fast)
flat_part_words  =
endif

# $(call parasitics,odb,mode,spef,netlist,report): writes the parasitics
# when the database is newer or another one. The check's report takes the
# failing line of a run that stops. The date is compared here rather than
# by a rule, because a rule on a stage's database would rebuild that stage.
define parasitics
	@mkdir -p $(dir $(3))
	@test -r $(1) || { echo "FAIL flat_timing: no database at $(1)" | tee $(5); exit 1; }
	@if [ ! -s $(3) ] || [ $(1) -nt $(3) ] || [ "$$(cat $(3).source 2>/dev/null)" != "$(1) $(2)" ]; then \
	  echo "parasitics of $(1)"; \
	  PARASITICS_ODB=$(1) PARASITICS_MODE=$(2) PARASITICS_SPEF=$(CURDIR)/$(3) PARASITICS_NETLIST=$(4) \
	    $(LAYOUT) scripts/flat_parasitics.tcl > $(3).log 2>&1 \
	  || { rm -f $(3); tail -5 $(3).log; echo "FAIL flat_timing: no parasitics from $(1)" | tee $(5); exit 1; }; \
	  echo "$(1) $(2)" > $(3).source; \
	fi
endef

# $(call flat_parasitics,report): the parasitics that the level's check
# reads. Files from elsewhere must be newer than the partition's database.
define flat_parasitics
	$(if $(filter $(PART_OWN_SPEF),$(PART_SPEFS)),$(call parasitics,$(PART_ODB),extract,$(PART_OWN_SPEF),,$(1)))
	@for spef in $(filter-out $(PART_OWN_SPEF),$(PART_SPEFS)); do \
	  [ -s $$spef ] && [ ! $(PART_ODB) -nt $$spef ] \
	  || { echo "FAIL flat_timing: $$spef is missing or older than $(PART_ODB)" | tee $(1); exit 1; }; \
	done
	$(if $(filter ndt_top,$(LEVEL)),$(call parasitics,$(FLAT_ODB),$(FLAT_PARASITICS),$(FLAT_SPEF_slow),$(if $(filter estimate,$(FLAT_PARASITICS)),$(CURDIR)/$(FLAT_NETLIST)),$(1)))
endef

# $(call flat_timing,corner,libs,sdc,report,spef): one session of the
# check, with the level's own parasitics. The fast session runs first, and
# the slow one joins its figures to its own.
flat_timing = FLAT_CORNER=$(1) FLAT_LIBS="$(2)" FLAT_TOP=$(TOP) FLAT_NETLIST=$(FLAT_NETLIST) \
  FLAT_SPEF=$(5) FLAT_SDC=$(3) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_DIR=$(dir $(4)) FLAT_REPORT=$(4) \
  $(call flat_part_words,$(1)) SDC_MODE=$(REPORT_SDC_MODE) AUTO_VIEW=$(realpath $(AUTO_VIEW)) $(LAYOUT) scripts/flat_timing.tcl

# $(call flat_sessions,sdc,report,slow spef,fast spef)
flat_sessions = $(call flat_timing,fast,$(FLAT_FAST_LIBS),$(1),$(2),$(4)) && \
  $(call flat_timing,slow,$(FLAT_SLOW_LIBS),$(1),$(2),$(3))

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_timing.rpt $(FLAT_DIR)/flat_fast.rpt $(FLAT_DIR)/flat_slow.rpt
	$(call flat_parasitics,$(FLAT_DIR)/flat_timing.rpt)
	$(call check_run,flat_timing,$(call flat_sessions,$(SDC_FILE),$(FLAT_DIR)/flat_timing.rpt,$(FLAT_SPEF_slow),$(FLAT_SPEF_fast)),$(FLAT_DIR)/flat_timing.rpt)

# The bad constraints cut the core period to 600 ps and raise the hold
# uncertainty to 150 ps, so setup fails at SS and hold at both corners. The
# bad parasitics keep the first half of the level's nets.
FLAT_TEST_DIR  := $(FLAT_DIR)/test
FLAT_TEST_LINE := ^FAIL flat_timing: negative slack at setup SS -[0-9.]+ ps .*, hold SS -[0-9.]+ ps .*, hold FF -[0-9.]+ ps

test-flat-timing:
	@mkdir -p $(FLAT_TEST_DIR)
	$(call flat_parasitics,$(FLAT_TEST_DIR)/tight.rpt)
	@sed -e 's/set core_period 869.565/set core_period 600.0/' \
	  -e 's/set_clock_uncertainty -hold  *8.0/set_clock_uncertainty -hold 150.0/' \
	  $(SDC_FILE) > $(FLAT_TEST_DIR)/tight.sdc
	@cmp -s $(SDC_FILE) $(FLAT_TEST_DIR)/tight.sdc && { echo "FAIL test-flat-timing: the constraints were not changed"; exit 1; } || true
	$(call check_fails,flat-timing,$(call flat_sessions,$(FLAT_TEST_DIR)/tight.sdc,$(FLAT_TEST_DIR)/tight.rpt,$(FLAT_SPEF_slow),$(FLAT_SPEF_fast)),$(FLAT_TEST_DIR)/tight.rpt,$(FLAT_TEST_LINE))
	$(call check_fails,flat-timing,$(call flat_sessions,$(FLAT_TEST_DIR)/missing.sdc,$(FLAT_TEST_DIR)/missing.rpt,$(FLAT_SPEF_slow),$(FLAT_SPEF_fast)),$(FLAT_TEST_DIR)/missing.rpt,^FAIL flat_timing: no file)
	@nets=$$(grep -c '^\*D_NET' $(FLAT_SPEF_slow)); \
	awk -v keep=$$((nets / 2)) '/^\*D_NET/ {count++} count > keep {exit} {print}' $(FLAT_SPEF_slow) > $(FLAT_TEST_DIR)/half.spef
	$(call check_fails,flat-timing,$(call flat_sessions,$(SDC_FILE),$(FLAT_TEST_DIR)/half.rpt,$(FLAT_TEST_DIR)/half.spef,$(FLAT_TEST_DIR)/half.spef),$(FLAT_TEST_DIR)/half.rpt,^FAIL flat_timing: [0-9]+ loaded nets have no parasitics)
	@rm -f $(FLAT_TEST_DIR)/half.spef

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------

# The results are the folders that sign-off writes for each level.
IR_PART_RESULT ?= $(BUILD)/signoff/ndt_part
IR_TOP_RESULT  ?= $(BUILD)/signoff/ndt_top
IR_LIMIT_PCT   := 2.5
IR_REPORT      := $(CHECK_ROOT)/ir_sum.rpt

ir_sum = python3 scripts/ir_sum.py --limit-pct $(IR_LIMIT_PCT) --report $(3) \
  --level ndt_part=$(1) --level ndt_top=$(2)

check-ir-sum:
	$(call check_run,ir_sum,$(call ir_sum,$(IR_PART_RESULT),$(IR_TOP_RESULT),$(IR_REPORT)),$(IR_REPORT))

# Two stand-ins for the top are made from the partition's result: one at
# 2.0% on both rails, whose sum with the partition passes the limit, and one
# whose ground figure is renamed out of reach.
IR_TEST_DIR := $(CHECK_ROOT)/test-ir

test-ir-sum:
	@test -r $(IR_PART_RESULT)/report.json || { echo "FAIL test-ir-sum: no report.json in $(IR_PART_RESULT)"; exit 1; }
	@mkdir -p $(IR_TEST_DIR)/top_high $(IR_TEST_DIR)/top_no_ground
	@sed 's/"text": "[0-9.]* % (at most [0-9.]*), [0-9.]* mV/"text": "2.00000 % (at most 2.0), 14.00 mV/' \
	  $(IR_PART_RESULT)/report.json > $(IR_TEST_DIR)/top_high/report.json
	@test $$(grep -c '"2.00000 % (at most 2.0), 14.00 mV' $(IR_TEST_DIR)/top_high/report.json) -eq 2 \
	  || { echo "FAIL test-ir-sum: the drop figures of $(IR_PART_RESULT) were not found"; exit 1; }
	$(call check_fails,ir-sum,$(call ir_sum,$(IR_PART_RESULT),$(IR_TEST_DIR)/top_high,$(IR_TEST_DIR)/top_high.rpt),$(IR_TEST_DIR)/top_high.rpt,^FAIL ir_sum: .* over 2.5 % at VDD and VSS)
	@sed 's|"drop/VSS"|"drop/VSS_unread"|' $(IR_PART_RESULT)/report.json > $(IR_TEST_DIR)/top_no_ground/report.json
	$(call check_fails,ir-sum,$(call ir_sum,$(IR_PART_RESULT),$(IR_TEST_DIR)/top_no_ground,$(IR_TEST_DIR)/top_no_ground.rpt),$(IR_TEST_DIR)/top_no_ground.rpt,^FAIL ir_sum: ndt_top: no VSS figure)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

checks:      check-slvt check-utilization check-flat-timing check-ir-sum
test-checks: test-slvt test-utilization test-flat-timing test-ir-sum
