# ============================================================================
# power.mk : flat power of the final netlists on the workload
# ============================================================================

.PHONY: flat-power

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final netlists and extraction of both levels, as the checks of
# signoff.mk read them. FLAT_POWER_TOP_DIR and FLAT_POWER_BANK_DIR name the
# results of another layout instead (6_final.v and 6_final_rcx.spef). One
# set of RC rules serves every corner, so sign-off's TT extraction is read.
FLAT_POWER_TOP_DIR  ?=
FLAT_POWER_BANK_DIR ?=

ifeq ($(FINAL_FROM),signoff)
flat_power_top_spef  = $(SIGNOFF_DIR)/$(TOP_SIGNOFF)/parasitics/TT.spef
flat_power_bank_spef = $(SIGNOFF_DIR)/$(BANK_SIGNOFF)/parasitics/TT.spef
else
flat_power_top_spef  = $(FINAL_TOP_SPEF_SS)
flat_power_bank_spef = $(FINAL_BANK_SPEF_SS)
endif

FLAT_POWER_TOP_NETLIST  = $(if $(FLAT_POWER_TOP_DIR),$(FLAT_POWER_TOP_DIR)/6_final.v,$(FINAL_TOP_NETLIST))
FLAT_POWER_TOP_SPEF     = $(if $(FLAT_POWER_TOP_DIR),$(FLAT_POWER_TOP_DIR)/6_final_rcx.spef,$(flat_power_top_spef))
FLAT_POWER_BANK_NETLIST = $(if $(FLAT_POWER_BANK_DIR),$(FLAT_POWER_BANK_DIR)/6_final.v,$(FINAL_BANK_NETLIST))
FLAT_POWER_BANK_SPEF    = $(if $(FLAT_POWER_BANK_DIR),$(FLAT_POWER_BANK_DIR)/6_final_rcx.spef,$(flat_power_bank_spef))

# Typical libraries of every flavour, and the macros' own
FLAT_POWER_LIBS = $(call corner_cell_libs,TT) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Grades
# ----------------------------------------------------------------------------
# Each grade reads the SRAMs' assumed power from the bank limits of its own
# period, and runs the bench's workload at that period.
FLAT_POWER_PERIODS ?= 909 833
flat_power_limits_909   := signoff/zrop_bank.limits.toml
flat_power_limits_833   := signoff/zrop_bank_1200.limits.toml
flat_power_plusargs_909 := +test=workload
flat_power_plusargs_833 := +test=workload +period_ns=0.833

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The grades run side by side, each with one simulation of four threads and
# then two timer sessions of two threads, one a window.
FLAT_POWER_DIR         ?= $(SO_DIR)/flat_power
FLAT_POWER_TILES       ?=
FLAT_POWER_STA_THREADS := 2
STA ?= sta

flat_power_run = SIM_GATE_POWER="$(SIM_GATE_POWER)" python3 scripts/flat_power.py --period $(1) \
  --build-dir $(FLAT_POWER_DIR)/$(1) --limits $(flat_power_limits_$(1)) --plusargs "$(flat_power_plusargs_$(1))" \
  $(if $(FLAT_POWER_TILES),--tiles $(FLAT_POWER_TILES)) --sta $(STA) --sta-threads $(FLAT_POWER_STA_THREADS) \
  --top-netlist $(FLAT_POWER_TOP_NETLIST) --top-spef $(FLAT_POWER_TOP_SPEF) \
  --bank-netlist $(FLAT_POWER_BANK_NETLIST) --bank-spef $(FLAT_POWER_BANK_SPEF) \
  --sdc $(top_SDC) --libs $(FLAT_POWER_LIBS) --kit-models $(KIT_MODELS)

# Release 2.1's targets: the steady state at least 10% under release 2.0's
# and the idle dynamic power, without the SRAMs' assumed power, at most half
# of it. FLAT_POWER_TARGETS=0 leaves them out, for a run on release 2.0.
FLAT_POWER_TARGETS  ?= 1
FLAT_POWER_BASELINE := tests/cases/power

flat-power:
	@status=0; \
	$(foreach period,$(FLAT_POWER_PERIODS),mkdir -p $(FLAT_POWER_DIR)/$(period); \
	  ( $(call flat_power_run,$(period)) > $(FLAT_POWER_DIR)/$(period)/flat_power.log 2>&1 ) & job_$(period)=$$!;) \
	$(foreach period,$(FLAT_POWER_PERIODS),wait $$job_$(period) || status=1;) \
	$(foreach period,$(FLAT_POWER_PERIODS),cat $(FLAT_POWER_DIR)/$(period)/flat_power.log;) \
	$(if $(filter 1,$(FLAT_POWER_TARGETS)),$(foreach period,$(FLAT_POWER_PERIODS),python3 scripts/power_targets.py \
	  --period $(period) --result $(FLAT_POWER_DIR)/$(period)/flat_power.tsv \
	  --baseline $(FLAT_POWER_BASELINE)/release_2_0_$(period).tsv | tee $(FLAT_POWER_DIR)/$(period)/targets.txt || status=1;)) \
	exit $$status
