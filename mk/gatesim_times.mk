# ============================================================================
# gatesim_times.mk
# Wall time of every gate-level run of the sign-off runs against its time-out
# ============================================================================

.PHONY: gatesim-times test-gatesim-times

GATESIM_PART  ?= $(BUILD)/signoff/ndt_part/gatesim
GATESIM_TOP   ?= $(BUILD)/signoff/ndt_top/gatesim
GATESIM_TIMES ?= $(BUILD)/signoff/gatesim_times.txt
GATESIM_CASES := tests/cases/gatesim_times
GATESIM_TEST  := $(BUILD)/tests/gatesim_times

# $(call gatesim_times,part folder,top folder,report)
gatesim_times = python3 scripts/gatesim_times.py \
  --level ndt_part signoff/ndt_part.toml $(1) --level ndt_top signoff/ndt_top.toml $(2) --out $(3)

gatesim-times:
	$(call gatesim_times,$(GATESIM_PART),$(GATESIM_TOP),$(GATESIM_TIMES))

# ----------------------------------------------------------------------------
# Failing cases: the passing case's logs with one fault each
# ----------------------------------------------------------------------------

# Runs of the case's bench (tests/cases/gatesim_times/design.json)
GATESIM_CASE_RUNS := test=a test=b,seed=2

# $(call gatesim_case_logs,folder): a run log of 100 us in 80 s for every
# netlist, run and start
define gatesim_case_logs
for netlist in synth final; do \
  mkdir -p $(1)/$$netlist; \
  for run in $(GATESIM_CASE_RUNS); do \
    for start in seed1 seed2 seed3 ones; do \
      printf 'BENCH PASS\n- Verilator: $$finish at 100us; walltime 80.000 s; speed 1.250 us/s\n' \
        > $(1)/$$netlist/run.$$run.$$start.log; \
    done; \
  done; \
done
endef

gatesim_case = python3 scripts/gatesim_times.py --level case $(GATESIM_CASES)/case.toml $(1) --out $(2)

test-gatesim-times:
	@rm -rf $(GATESIM_TEST) && mkdir -p $(GATESIM_TEST)
	@for case in good slow unread missing; do $(call gatesim_case_logs,$(GATESIM_TEST)/$$case); done
	@$(call gatesim_case,$(GATESIM_TEST)/good,$(GATESIM_TEST)/good.txt) > $(GATESIM_TEST)/good.log 2>&1 \
	  || { cat $(GATESIM_TEST)/good.log; echo "FAIL test-gatesim-times: the passing case failed"; exit 1; }
	@sed -i 's/walltime 80.000 s; speed 1.250 us\/s/walltime 640.000 s; speed 156.250 ns\/s/' \
	  $(GATESIM_TEST)/slow/final/run.test=b,seed=2.ones.log
	@sed -i '/Verilator/d' $(GATESIM_TEST)/unread/synth/run.test=a.seed3.log
	@rm $(GATESIM_TEST)/missing/final/run.test=a.seed2.log
	$(call check_fails,gatesim-times,$(call gatesim_case,$(GATESIM_TEST)/slow,$(GATESIM_TEST)/slow.txt),$(GATESIM_TEST)/slow.txt,^FAIL gatesim_times: slowest run case final test=b$(comma)seed=2.ones$(comma) 640.0 s of 1200 s)
	$(call check_fails,gatesim-times,$(call gatesim_case,$(GATESIM_TEST)/unread,$(GATESIM_TEST)/unread.txt),$(GATESIM_TEST)/unread.txt,^FAIL gatesim_times: .*run.test=a.seed3.log: no Verilator report line)
	$(call check_fails,gatesim-times,$(call gatesim_case,$(GATESIM_TEST)/missing,$(GATESIM_TEST)/missing.txt),$(GATESIM_TEST)/missing.txt,^FAIL gatesim_times: no log .*run.test=a.seed2.log)
	@echo "PASS test-gatesim-times: the passing case passed and 3 failing cases failed"
