# ============================================================================
# checks.mk : floorplan and scan target checks of both levels
# ============================================================================

CHECK_DIR      := build/checks
CHECK_BANK_DEF ?= $(bank_DIR)/3_place.def
CHECK_TOP_DEF  ?= $(top_DIR)/3_place.def
OPENROAD       ?= openroad

# The checks read whatever DEF the flow left and never start the flow
# themselves. A missing DEF fails the check.
check_floorplan = set -o pipefail; mkdir -p $(CHECK_DIR); \
  $(OPENROAD) -no_init -no_splash -python -exit scripts/check_floorplan.py $(1) $(2) \
    --layers "$(3)" --utilization "$(5)" --lef $(4) 2>&1 | tee $(CHECK_DIR)/floorplan_$(1).log

.PHONY: check-floorplan-bank check-floorplan-top test-check-floorplan

check-floorplan-bank:
	@$(call check_floorplan,bank,$(CHECK_BANK_DEF),$(bank_LAYERS),$(LEF_FILES),$(bank_UTILIZATION))

check-floorplan-top:
	@$(call check_floorplan,top,$(CHECK_TOP_DEF),$(top_LAYERS),$(LEF_FILES) $(BANK_LEF),none)

# Each fault in tests/cases/floorplan_faults.json must fail the rules it
# names and no others.
test-check-floorplan:
	python3 tests/test_check_floorplan.py
