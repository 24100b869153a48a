# ============================================================================
# signoff.mk : whole sign-off and the project's own final checks
# ============================================================================

SO_DIR      := build/so_scripts
SIGNOFF_DIR := build/signoff

.PHONY: signoff flat-timing flat-timing-placed bank-latency vt-share ir-share

# ----------------------------------------------------------------------------
# Final netlists and parasitics
# ----------------------------------------------------------------------------
# After whole sign-off runs of both levels the checks read the netlists and
# SPEF that sign-off wrote, since those match its own verdict. Otherwise
# they read the flow's. FINAL_FROM=flow or FINAL_FROM=signoff chooses.
# Both grades sign off the same layouts, and the checks read the 1.2 GHz
# runs. The top's are those of the released top (RELEASED_DIR).
TOP_SIGNOFF    := zrop_1200
BANK_SIGNOFF   := zrop_bank_1200
SIGNOFF_FINALS := $(SIGNOFF_DIR)/$(TOP_SIGNOFF)/layout/final.v $(SIGNOFF_DIR)/$(BANK_SIGNOFF)/layout/final.v
FINAL_FROM ?= $(if $(filter 2,$(words $(wildcard $(SIGNOFF_FINALS)))),signoff,flow)

ifeq ($(FINAL_FROM),signoff)
FINAL_TOP_NETLIST  = $(SIGNOFF_DIR)/$(TOP_SIGNOFF)/layout/final.v
FINAL_TOP_DEF      = $(SIGNOFF_DIR)/$(TOP_SIGNOFF)/layout/final.def
FINAL_TOP_SPEF_SS  = $(SIGNOFF_DIR)/$(TOP_SIGNOFF)/parasitics/SS.spef
FINAL_TOP_SPEF_FF  = $(SIGNOFF_DIR)/$(TOP_SIGNOFF)/parasitics/FF.spef
FINAL_BANK_NETLIST = $(SIGNOFF_DIR)/$(BANK_SIGNOFF)/layout/final.v
FINAL_BANK_SPEF_SS = $(SIGNOFF_DIR)/$(BANK_SIGNOFF)/parasitics/SS.spef
FINAL_BANK_SPEF_FF = $(SIGNOFF_DIR)/$(BANK_SIGNOFF)/parasitics/FF.spef
else
FINAL_TOP_NETLIST  = $(RELEASED_DIR)/6_final.v
FINAL_TOP_DEF      = $(RELEASED_DIR)/6_final.def
FINAL_TOP_SPEF_SS  = $(RELEASED_DIR)/6_final_rcx.spef
FINAL_TOP_SPEF_FF  = $(RELEASED_DIR)/6_final_rcx.spef
FINAL_BANK_NETLIST = $(bank_DIR)/6_final.v
FINAL_BANK_SPEF_SS = $(bank_DIR)/6_final_rcx.spef
FINAL_BANK_SPEF_FF = $(bank_DIR)/6_final_rcx.spef
endif

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# With its enable or scan_en held at 1, the kit's clock gate passes no
# rising edge in the timer, because its clock arcs carry a when condition,
# and every register behind it goes untimed. The flat run reads copies of
# the sequential libraries without that condition.
FLAT_DIR     := $(SO_DIR)/flat
FLAT_LIB_DIR := $(SO_DIR)/libs
ICG_WHEN     := when : "(ENA) + (!ENA \* SE)";
ungated_libs  = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib)))

FLAT_LIBS_SS := $(call ungated_libs,$(LIB_FILES))
FLAT_LIBS_FF := $(call ungated_libs,$(call corner_cell_libs,FF) $(MACRO_LIBS))
FLAT_COPIES  := $(filter $(FLAT_LIB_DIR)/%,$(FLAT_LIBS_SS) $(FLAT_LIBS_FF))

$(FLAT_LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	@grep -q '$(ICG_WHEN)' $< || { echo "$<: no clock gate condition to remove"; exit 1; }
	@sed '/$(ICG_WHEN)/d' $< > $@

# The bank keeps 309 ps of every grade's period on its bus ports and 250 ps
# on its settings and reset inputs (its constraints), and flat timing holds
# the spine's side of each bus path to the rest.
FLAT_JOBS         ?= 4
FLAT_BANK_SHARE   := 309
FLAT_FANOUT_SHARE := 250
flat_timing = python3 scripts/flat_timing.py --build-dir $(1) --jobs $(FLAT_JOBS) --sdc $(top_SDC) \
  --bank-share $(FLAT_BANK_SHARE) --fanout-share $(FLAT_FANOUT_SHARE) \
  --libs-slow $(FLAT_LIBS_SS) --libs-fast $(FLAT_LIBS_FF) \
  --bank-netlist $(FINAL_BANK_NETLIST) --bank-spef-slow $(FINAL_BANK_SPEF_SS) --bank-spef-fast $(FINAL_BANK_SPEF_FF) \
  --top-netlist $(FINAL_TOP_NETLIST) --top-spef-slow $(FINAL_TOP_SPEF_SS) --top-spef-fast $(FINAL_TOP_SPEF_FF)

# Each grade is timed in its own run, with its period in CORE_PERIOD.
FLAT_GRADES := 833 909
flat-timing: $(FLAT_COPIES)
	@set -o pipefail; status=0; for grade in $(FLAT_GRADES); do \
	  mkdir -p $(FLAT_DIR)/$$grade; \
	  CORE_PERIOD=$$grade $(call flat_timing,$(FLAT_DIR)/$$grade) --source "the $(FINAL_FROM) netlists at $$grade ps" \
	    2>&1 | tee $(FLAT_DIR)/$$grade/flat_timing.log || status=1; \
	done; exit $$status

# Until the top is routed, its placed DEF with estimated parasitics stands
# in for development. Every line of the result says so, and the sign-off
# target never takes it.
flat-timing-placed: $(FLAT_COPIES)
	@mkdir -p $(FLAT_DIR)_placed
	@$(call flat_timing,$(FLAT_DIR)_placed) --placed-def $(top_DIR)/3_place.def \
	  --lef $(LEF_FILES) $(BANK_LEF) --rc-tcl $(RC_TCL) --bank-view $(call bank_lib,ss) \
	  2>&1 | tee $(FLAT_DIR)_placed/flat_timing.log

# ----------------------------------------------------------------------------
# Failing setup paths by class
# ----------------------------------------------------------------------------
# The final layouts of both levels, and flat, timed at GRADE_PERIOD, with
# every failing endpoint in a class of the design. The inputs are those of
# flat timing, so that another release's layouts can be named instead.
GRADE_PERIOD ?= 833
GRADE_DIR    ?= $(SO_DIR)/grade_paths
GRADE_SPARES ?=

.PHONY: grade-paths
grade-paths:
	@mkdir -p $(GRADE_DIR)
	@set -o pipefail; python3 scripts/grade_paths.py --period $(GRADE_PERIOD) --build-dir $(GRADE_DIR) \
	  --bank-netlist $(FINAL_BANK_NETLIST) --bank-spef $(FINAL_BANK_SPEF_SS) --bank-view $(call bank_lib,ss) \
	  --bank-sdc $(bank_SDC) --top-netlist $(FINAL_TOP_NETLIST) --top-spef $(FINAL_TOP_SPEF_SS) --top-sdc $(top_SDC) \
	  --libs $(LIB_FILES) $(if $(GRADE_SPARES),--spares $(GRADE_SPARES)) 2>&1 | tee $(GRADE_DIR)/grade_paths.log

# ----------------------------------------------------------------------------
# Bank latency, SLVT share and IR share
# ----------------------------------------------------------------------------
CELL_LEFS := $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach m,$(MACROS),$(KIT_LEF)/$(m).lef)

bank-latency:
	@mkdir -p $(SO_DIR)
	@python3 scripts/bank_latency.py $(FINAL_TOP_NETLIST) $(FINAL_BANK_NETLIST) --def $(FINAL_TOP_DEF) \
	  --lef $(CELL_LEFS) 2>&1 | tee $(SO_DIR)/bank_latency.log

vt-share:
	@mkdir -p $(SO_DIR)
	@python3 scripts/vt_share.py $(FINAL_TOP_NETLIST) $(FINAL_BANK_NETLIST) 2>&1 | tee $(SO_DIR)/vt_share.log

# Each grade's IR drop is at its own power.
ir-share:
	@mkdir -p $(SO_DIR)
	@set -o pipefail; status=0; \
	for grade in "zrop_bank zrop" "zrop_bank_1200 zrop_1200"; do set -- $$grade; \
	  echo "$$1 and $$2"; \
	  python3 scripts/ir_share.py $(SIGNOFF_DIR)/$$1/report.json $(SIGNOFF_DIR)/$$2/report.json || status=1; \
	done 2>&1 | tee $(SO_DIR)/ir_share.log; exit $$status

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# The top is built by a make of its own once the bank is done, because the
# top reads the bank's routed hand-off only where it exists when make
# starts. The final timing sessions of each level run four at a time. The views are then written from the released top. Sign-off runs
# whole on each configuration in turn, the bank's and the top's at both
# grades, and the project's checks read the netlists and parasitics of the
# 1.2 GHz runs. The scan and reset simulations run on the final databases,
# the bank's floorplan check on its placed database, and the top's on its
# final layout.
# Every check runs even after a failure, so that one run lists them all.
SIGNOFF_CONFIGS  := $(BANK_SIGNOFF) zrop_bank $(TOP_SIGNOFF) zrop
SIGNOFF_CHECKS   := scan-shift-bank scan-shift-top reset-xcheck check-floorplan-bank check-floorplan-top \
                    flat-timing bank-latency vt-share ir-share views-check views-floorplan cell-kinds clock-gating \
                    partial-rates bank-idle top-mark top-hold top-merge flat-power eco-bad-names base-digest spare-report spare-report-bad
SIGNOFF_SETTINGS := FINAL_FROM=signoff SIM_BANK_DB=$(bank_DIR)/6_final.odb SIM_TOP_DB=$(RELEASED_DIR)/6_final.odb \
                    CHECK_TOP_DEF=$(RELEASED_DIR)/6_final.def

# The sign-off runs and the recursive makes stand on separate recipe lines,
# because make -n still runs every line that holds $(MAKE).
SIGNOFF_FAILURES := $(SO_DIR)/signoff_failures

# RELEASE=1 runs sign-off with the release bars, which count only each
# level's design testbench and allow nothing open.
SIGNOFF_FLAGS := $(if $(RELEASE),--release)

signoff:
	@$(MAKE) --no-print-directory bank-place bank-equiv bank-final bank-equiv-final
	@$(MAKE) --no-print-directory -j4 bank-final-timing
	@$(MAKE) --no-print-directory top-place top-final
	@$(MAKE) --no-print-directory -j4 top-final-timing
	@$(MAKE) --no-print-directory views
	@mkdir -p $(SO_DIR) && rm -f $(SIGNOFF_FAILURES)
	@for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$config 2>&1 | tee $(SO_DIR)/signoff_$$config.log \
	    || echo "signoff:$$config" >> $(SIGNOFF_FAILURES); \
	done
	@for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_SETTINGS) || echo "$$check" >> $(SIGNOFF_FAILURES); \
	done
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "make signoff: FAIL:" $$(cat $(SIGNOFF_FAILURES)); exit 1; fi
	@echo "make signoff: PASS"

# ----------------------------------------------------------------------------
# Recorded figures
# ----------------------------------------------------------------------------
# runs/signoff.csv holds the figures of the last clean sign-off run, which
# the release run's record check compares. It is written by this target.
.PHONY: record
record:
	@python3 scripts/record_figures.py $(SIGNOFF_DIR)/$(BANK_SIGNOFF)/report.json $(SIGNOFF_DIR)/$(TOP_SIGNOFF)/report.json \
	  --bank-name $(BANK_SIGNOFF) --top-name $(TOP_SIGNOFF)
	@python3 scripts/record_figures.py $(SIGNOFF_DIR)/zrop_bank/report.json $(SIGNOFF_DIR)/zrop/report.json \
	  --bank-name zrop_bank --top-name zrop

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check fails on its own small bad inputs in tests/cases/signoff_scripts.
.PHONY: test-signoff-scripts
test-signoff-scripts:
	@python3 tests/test_signoff_scripts.py

# ----------------------------------------------------------------------------
# Base digest
# ----------------------------------------------------------------------------
# A metal-only change is valid only on the base whose layers were made. The
# digest holds every placed cell of both final layouts (cell, place and
# orientation, spares and fill included). make base-digest writes it for the
# layouts at hand, and a later ECO compares its rebuilt base with the
# digest that the release committed (BASE_REFERENCE) before it starts.
BASE_DIGEST    := $(SO_DIR)/base_digest.json
BASE_REFERENCE ?=
base_levels     = --level zrop_bank=$(bank_DIR)/6_final.def --level zrop=$(RELEASED_DIR)/6_final.def

.PHONY: base-digest base-digest-check
base-digest:
	@mkdir -p $(SO_DIR)
	@python3 scripts/base_digest.py write $(base_levels) --out $(BASE_DIGEST) --commit $$(git rev-parse --short HEAD)

base-digest-check:
	@test -n "$(BASE_REFERENCE)" || { echo "base-digest-check: name the release's digest in BASE_REFERENCE"; exit 1; }
	@python3 scripts/base_digest.py compare $(base_levels) --reference $(BASE_REFERENCE)
