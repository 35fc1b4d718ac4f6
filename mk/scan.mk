# ============================================================================
# scan.mk
# Scan shift simulation of the final netlists
# ============================================================================

.PHONY: scan-shift test-scan-shift

SCAN_DIR     ?= $(BUILD)/scan_shift
SCAN_REPORT  := $(SCAN_DIR)/scan_shift.rpt
SCAN_DRIVER  := scripts/scan_shift.py
SCAN_MODELS  := $(sort $(wildcard sim/*.v))
SCAN_KIT     := $(PLATFORM_DIR)/verilog/stdcell

SCAN_PART_NETLIST := $(BUILD)/ndt_part/final/ndt_part.v
SCAN_PART_CHAINS  := $(BUILD)/ndt_part/reports/scan_chains.rpt

# The top runs on its final netlist once there is one, else on a netlist
# written from its placed database, whose chains are already stitched.
SCAN_TOP_FINAL := $(BUILD)/ndt_top/final/ndt_top.v
SCAN_TOP_DB    ?= $(BUILD)/ndt_top/5_3_place.odb
ifneq ($(wildcard $(SCAN_TOP_FINAL)),)
SCAN_TOP_NETLIST ?= $(SCAN_TOP_FINAL)
SCAN_TOP_CHAINS  ?= $(BUILD)/ndt_top/reports/scan_chains.rpt
SCAN_TOP_SOURCE  ?= final netlist
else
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/ndt_top/placed.v
SCAN_TOP_CHAINS  ?= $(dir $(SCAN_TOP_DB))reports/scan_chains.rpt
SCAN_TOP_SOURCE  ?= written from $(SCAN_TOP_DB)
endif

# $(call scan_run,work folder,report,top,chain reports,label,netlists)
define scan_run
	python3 $(SCAN_DRIVER) run --top $(3) --netlist $(6) $(4) --label '$(5)' \
	  --package rtl/ndt_pkg.sv --harness tests/scan/scan_tb.sv --model $(SCAN_MODELS) \
	  --kit-models $(SCAN_KIT) --simulator '$(GATE_SIMULATOR)' --work $(1) --report $(2) > $(1).log 2>&1
endef

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# A placed database is written out as a netlist first. When that fails, the
# top's run fails on the missing netlist and the report says so.
define scan_write_top
	if [ "$(SCAN_TOP_NETLIST)" = "$(2)" ]; then \
	  rm -f $(2); mkdir -p $(dir $(2)); \
	  if [ ! -f $(SCAN_TOP_DB) ]; then echo "FAIL setup: no placed top database $(SCAN_TOP_DB)"; \
	  elif SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(2) $(LAYOUT) tests/scan/write_netlist.tcl > $(1) 2>&1; then \
	    echo "top netlist written from $(SCAN_TOP_DB)"; \
	  else tail -20 $(1); fi; \
	fi
endef

scan-shift:
	@mkdir -p $(SCAN_DIR)/ndt_part $(SCAN_DIR)/ndt_top
	@$(call scan_write_top,$(SCAN_DIR)/ndt_top/write.log,$(SCAN_DIR)/ndt_top/placed.v)
	@status=0; \
	$(call scan_run,$(SCAN_DIR)/ndt_part,$(SCAN_DIR)/ndt_part/scan_shift.rpt,ndt_part,\
	  --chains-report $(SCAN_PART_CHAINS),final netlist,$(SCAN_PART_NETLIST)) || status=1; \
	$(call scan_run,$(SCAN_DIR)/ndt_top,$(SCAN_DIR)/ndt_top/scan_shift.rpt,ndt_top,\
	  --chains-report $(SCAN_TOP_CHAINS) --block-report $(SCAN_PART_CHAINS),$(SCAN_TOP_SOURCE),\
	  $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)) || status=1; \
	python3 $(SCAN_DRIVER) summary --out $(SCAN_REPORT) \
	  $(SCAN_DIR)/ndt_part/scan_shift.rpt $(SCAN_DIR)/ndt_top/scan_shift.rpt || status=1; \
	grep '^FAIL' $(SCAN_REPORT) || true; \
	exit $$status

# ----------------------------------------------------------------------------
# Tests on broken chains
# ----------------------------------------------------------------------------

# Two copies are broken with sed. In the partition the scan input of the
# first scan flop is left open. In the top the data and scan inputs of the
# first scan flop are swapped. Each must fail the chain that holds the flop.
# A third copy turns the cell on scan_in[0] of the partition from an inverter
# into a buffer or back, and must pass with chain 0, true in the netlist,
# seen inverted.
SCAN_BAD_DIR := $(SCAN_DIR)/bad
SCAN_CUT     := 0,/\.SI(/s/\.SI([^)]*)/.SI()/
SCAN_INVERT  := s/^ *INV[^ ]* \([^ ]* (\.A(scan_in\[0\]),\)/ BUFx2_ASAP7_75t_R \1/;t;s/^ *BUF[^ ]* \([^ ]* (\.A(scan_in\[0\]),\)/ INVx1_ASAP7_75t_R \1/
SCAN_SWAP    := /^ *SDFH/{:a;N;/;/!ba;s/\.D(/.@(/;s/\.SI(/.D(/;s/\.@(/.SI(/;:b;n;bb}

# $(call scan_expect_fail,case folder,what was broken)
define scan_expect_fail
	@if [ "$$(cat $(1).status)" = 0 ]; then echo "FAIL check passed on a netlist with $(2)"; exit 1; fi
	@grep -q '^FAIL chain ' $(1)/scan_shift.rpt \
	  || { echo "FAIL check stopped without naming a chain"; tail -5 $(1)/scan_shift.rpt; exit 1; }
	@grep '^FAIL chain ' $(1)/scan_shift.rpt
	@echo "PASS check failed on a netlist with $(2)"
endef

test-scan-shift:
	@$(call scan_write_top,$(SCAN_DIR)/ndt_top/write.log,$(SCAN_DIR)/ndt_top/placed.v)
	@test -f $(SCAN_PART_NETLIST) || { echo "FAIL setup: no $(SCAN_PART_NETLIST)"; exit 1; }
	@test -f $(SCAN_TOP_NETLIST) || { echo "FAIL setup: no $(SCAN_TOP_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BAD_DIR)/cut $(SCAN_BAD_DIR)/swap $(SCAN_BAD_DIR)/invert
	@sed '$(SCAN_CUT)' $(SCAN_PART_NETLIST) > $(SCAN_BAD_DIR)/ndt_part_cut.v
	@sed '$(SCAN_SWAP)' $(SCAN_TOP_NETLIST) > $(SCAN_BAD_DIR)/ndt_top_swap.v
	@! cmp -s $(SCAN_PART_NETLIST) $(SCAN_BAD_DIR)/ndt_part_cut.v || { echo "FAIL no scan input found to cut"; exit 1; }
	@! cmp -s $(SCAN_TOP_NETLIST) $(SCAN_BAD_DIR)/ndt_top_swap.v || { echo "FAIL no scan flop found to swap"; exit 1; }
	@sed '$(SCAN_INVERT)' $(SCAN_PART_NETLIST) > $(SCAN_BAD_DIR)/ndt_part_invert.v
	@! cmp -s $(SCAN_PART_NETLIST) $(SCAN_BAD_DIR)/ndt_part_invert.v || { echo "FAIL no buffer or inverter on scan_in[0]"; exit 1; }
	@$(call scan_run,$(SCAN_BAD_DIR)/cut,$(SCAN_BAD_DIR)/cut/scan_shift.rpt,ndt_part,\
	  --chains-report $(SCAN_PART_CHAINS),partition netlist with one scan input cut,\
	  $(SCAN_BAD_DIR)/ndt_part_cut.v); echo $$? > $(SCAN_BAD_DIR)/cut.status
	$(call scan_expect_fail,$(SCAN_BAD_DIR)/cut,one scan input cut)
	@$(call scan_run,$(SCAN_BAD_DIR)/swap,$(SCAN_BAD_DIR)/swap/scan_shift.rpt,ndt_top,\
	  --chains-report $(SCAN_TOP_CHAINS) --block-report $(SCAN_PART_CHAINS),top netlist with D and SI swapped,\
	  $(SCAN_BAD_DIR)/ndt_top_swap.v $(SCAN_PART_NETLIST)); echo $$? > $(SCAN_BAD_DIR)/swap.status
	$(call scan_expect_fail,$(SCAN_BAD_DIR)/swap,the data and scan inputs of one flop swapped)
	@$(call scan_run,$(SCAN_BAD_DIR)/invert,$(SCAN_BAD_DIR)/invert/scan_shift.rpt,ndt_part,\
	  --chains-report $(SCAN_PART_CHAINS),partition netlist with an inverter on scan_in[0],\
	  $(SCAN_BAD_DIR)/ndt_part_invert.v) \
	  || { echo "FAIL check failed on an inverted chain"; grep '^FAIL' $(SCAN_BAD_DIR)/invert/scan_shift.rpt; exit 1; }
	@grep -q '^0 .* inverted  *inverted  *ok$$' $(SCAN_BAD_DIR)/invert/scan_shift.rpt \
	  || { echo "FAIL chain 0 was not seen inverted"; exit 1; }
	@echo "PASS check passed on chain 0 with an inverter, polarity inverted"
