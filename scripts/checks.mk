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

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
# Placed cells of both final layouts by kind, beside the synthesized counts,
# with the repair buffers split by what they serve. A cell of no known kind
# fails the target.
CELL_KINDS_LOG := build/so_scripts/cell_kinds.log
cell_kinds = python3 scripts/cell_kinds.py $(1) --def $(2)/6_final.def --netlist $(or $(4),$(2))/1_synth.v --lef $(3) --split

.PHONY: cell-kinds

cell-kinds:
	@mkdir -p $(dir $(CELL_KINDS_LOG))
	@set -o pipefail; { $(call cell_kinds,zrop_bank,$(bank_DIR),$(CELL_LEFS)) && \
	  $(call cell_kinds,zrop,$(RELEASED_DIR),$(CELL_LEFS) $(BANK_LEF)); } 2>&1 | tee $(CELL_KINDS_LOG)

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
# Share of registers behind a clock gate at each level, from the final
# netlists. The top counts the spine's own registers and takes the banks as
# black boxes. A clock pin that reaches no input port fails the target.
CLOCK_GATING_LOG := build/so_scripts/clock_gating.log
clock_gating = python3 scripts/clock_gating.py $(1) $(2) --lef $(3)

.PHONY: clock-gating

clock-gating:
	@mkdir -p $(dir $(CLOCK_GATING_LOG))
	@set -o pipefail; { status=0; \
	  $(call clock_gating,zrop_bank,$(FINAL_BANK_NETLIST),$(CELL_LEFS)) || status=1; \
	  $(call clock_gating,zrop,$(FINAL_TOP_NETLIST),$(CELL_LEFS) $(BANK_LEF)) || status=1; \
	  exit $$status; } 2>&1 | tee $(CLOCK_GATING_LOG)

# ----------------------------------------------------------------------------
# Partial-copy rate by entry count
# ----------------------------------------------------------------------------
# The locked testbench's partial_rate run on scratch copies of the RTL at
# several MERGE_ENTRIES. The design itself stays at its own count.
PARTIAL_RATES_LOG := build/so_scripts/partial_rates.log

.PHONY: partial-rates

partial-rates: SIM_THREADS = 1
partial-rates: $(RELEASED_DESIGN)
	@mkdir -p $(dir $(PARTIAL_RATES_LOG))
	@set -o pipefail; python3 scripts/partial_rates.py --command "$(SIM_RTL)" --design $(RELEASED_DESIGN) \
	  --build-dir build/partial_rates 2>&1 | tee $(PARTIAL_RATES_LOG)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spare modules of both final layouts, their connections and their reach
# from the logic. The bad layouts are copies of the final DEFs with the spares
# removed or moved to a corner of the die, and each must fail.
SPARE_REPORT_LOG := build/so_scripts/spare_report.log
SPARE_BAD_DIR    := build/spare_report/bad
spare_report = $(OPENROAD) -no_init -no_splash -python -exit scripts/spare_report.py $(1) $(2) --lef $(3)

# $(call spare_bad,DESIGN,CASE,LEFS,"FAIL LINE PATTERN" ...)
spare_bad = code=0; \
  $(call spare_report,$(1),$(SPARE_BAD_DIR)/$(1)_$(2).def,$(3)) > $(SPARE_BAD_DIR)/$(1)_$(2).log 2>&1 || code=$$?; \
  for pattern in $(4); do \
    line=$$(grep -E -m1 "^FAIL  .*$$pattern" $(SPARE_BAD_DIR)/$(1)_$(2).log || true); \
    if [ $$code -eq 1 ] && [ -n "$$line" ]; then echo "$(1) $(2): exit 1, $$line"; \
    else echo "$(1) $(2): exit $$code without a FAIL line matching \"$$pattern\""; status=1; fi; done

.PHONY: spare-report spare-report-bad

spare-report:
	@mkdir -p $(dir $(SPARE_REPORT_LOG))
	@set -o pipefail; { status=0; \
	  $(call spare_report,zrop_bank,$(bank_DIR)/6_final.def,$(LEF_FILES)) || status=1; \
	  $(call spare_report,zrop,$(RELEASED_DIR)/6_final.def,$(LEF_FILES) $(BANK_LEF)) || status=1; \
	  exit $$status; } 2>&1 | tee $(SPARE_REPORT_LOG)

spare-report-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@set -o pipefail; { status=0; \
	  python3 tests/spares/bad_layouts.py $(bank_DIR)/6_final.def $(SPARE_BAD_DIR) || exit 1; \
	  python3 tests/spares/bad_layouts.py $(top_DIR)/6_final.def $(SPARE_BAD_DIR) || exit 1; \
	  $(call spare_bad,zrop_bank,removed,$(LEF_FILES),"no spare cells"); \
	  $(call spare_bad,zrop_bank,moved,$(LEF_FILES),"miss the statement of work" "miss the plan"); \
	  $(call spare_bad,zrop,removed,$(LEF_FILES) $(BANK_LEF),"no spare cells"); \
	  $(call spare_bad,zrop,moved,$(LEF_FILES) $(BANK_LEF),"miss the statement of work" "miss the plan"); \
	  exit $$status; } 2>&1 | tee $(SPARE_BAD_DIR)/spare_report_bad.log

# ----------------------------------------------------------------------------
# Bank reads after idle stretches
# ----------------------------------------------------------------------------
# Every SRAM is clocked only on its accesses, so each is read in the first
# cycle after a long idle stretch, with and without a stencil plane.
.PHONY: bank-idle
bank-idle:
	@SIM_RTL="$(SIM_RTL)" bash tests/bank_idle/run.sh

# ----------------------------------------------------------------------------
# Stencil mark and tile ranges at the top
# ----------------------------------------------------------------------------
.PHONY: top-mark
top-mark:
	@SIM_RTL="$(SIM_RTL)" bash tests/top_mark/run.sh

# ----------------------------------------------------------------------------
# Tile hold at the top
# ----------------------------------------------------------------------------
.PHONY: top-hold
top-hold:
	@SIM_RTL="$(SIM_RTL)" bash tests/top_hold/run.sh

# ----------------------------------------------------------------------------
# Partial copies and bank merges at the top
# ----------------------------------------------------------------------------
.PHONY: top-merge
top-merge:
	@SIM_RTL="$(SIM_RTL)" bash tests/top_merge/run.sh
