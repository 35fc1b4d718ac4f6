# ============================================================================
# bumps.mk
# Bump feed points of the top's sign-off configuration, and their check
# ============================================================================

.PHONY: bump-sources check-bump-sources test-bump-sources

# The feed points follow the die and the M9 straps, which the top's placed
# DEF holds. The list is committed in signoff/ndt_top.toml, so the check
# fails where the die has changed since it was written.
BUMP_DEF  ?= $(BUILD)/ndt_top/5_3_place.def
BUMP_TOML := signoff/ndt_top.toml
BUMP_TEST := $(BUILD)/checks/ndt_top/test

bump-sources:
	python3 scripts/bump_sources.py $(BUMP_DEF) $(BUMP_TOML)

check-bump-sources:
	python3 scripts/bump_sources.py $(BUMP_DEF) $(BUMP_TOML) --check

# A die one micron taller than the one the list was written for
test-bump-sources:
	@mkdir -p $(BUMP_TEST)
	@test -r $(BUMP_DEF) || { echo "FAIL test-bump-sources: no DEF at $(BUMP_DEF)"; exit 1; }
	@awk '/^DIEAREA/ {$$8 = $$8 + 1000} {print}' $(BUMP_DEF) > $(BUMP_TEST)/taller.def
	@if python3 scripts/bump_sources.py $(BUMP_TEST)/taller.def $(BUMP_TOML) --check > $(BUMP_TEST)/bumps.log 2>&1; then \
	  echo "FAIL test-bump-sources: the check passed on a taller die"; exit 1; fi
	@grep -q '^FAIL bump_sources: the sources' $(BUMP_TEST)/bumps.log || \
	  { echo "FAIL test-bump-sources: no mismatch line"; cat $(BUMP_TEST)/bumps.log; exit 1; }
	@cat $(BUMP_TEST)/bumps.log
	@rm -f $(BUMP_TEST)/taller.def
	@echo "PASS test-bump-sources: the check failed on a taller die"
