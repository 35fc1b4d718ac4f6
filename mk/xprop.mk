# ============================================================================
# xprop.mk
# Four-state reset check of the top's control outputs
# ============================================================================

.PHONY: reset-xprop test-xprop

XPROP_DIR    ?= $(BUILD)/reset_xprop
XPROP_REPORT := $(XPROP_DIR)/reset_xprop.rpt

reset-xprop:
	@XPROP_DIR=$(CURDIR)/$(XPROP_DIR) XPROP_SIM='$(RTL_SIMULATOR)' sh tests/xprop/run.sh

# ----------------------------------------------------------------------------
# Test on a lost reset
# ----------------------------------------------------------------------------

# The ingress loses the reset of its frame-closed flag, which holds its value
# while the stream is idle, so pt_tready must go unknown once the bins are clear.
XPROP_BAD_DIR    := $(XPROP_DIR)/bad
XPROP_BAD_SOURCE := rtl/ndt_axis_in.sv

test-xprop:
	@mkdir -p $(XPROP_BAD_DIR)
	@sed '/^ *closed *<= *1.b0;/d' $(XPROP_BAD_SOURCE) > $(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_SOURCE))
	@! cmp -s $(XPROP_BAD_SOURCE) $(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_SOURCE)) \
	  || { echo "FAIL no reset of closed found in $(XPROP_BAD_SOURCE)"; exit 1; }
	@if XPROP_DIR=$(CURDIR)/$(XPROP_BAD_DIR)/run XPROP_SIM='$(RTL_SIMULATOR)' \
	  XPROP_REPLACE=$(XPROP_BAD_SOURCE)=$(CURDIR)/$(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_SOURCE)) \
	  sh tests/xprop/run.sh > $(XPROP_BAD_DIR)/run.log 2>&1; then \
	  echo "FAIL check passed with the reset of closed removed"; exit 1; \
	fi
	@grep -q '^FAIL .*pt_tready is unknown' $(XPROP_BAD_DIR)/run/reset_xprop.rpt \
	  || { echo "FAIL check stopped without naming pt_tready"; tail -5 $(XPROP_BAD_DIR)/run.log; exit 1; }
	@grep -m 1 '^FAIL .*pt_tready is unknown' $(XPROP_BAD_DIR)/run/reset_xprop.rpt
	@echo "PASS check failed with the reset of closed removed"
