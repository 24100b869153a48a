# ============================================================================
# sim.mk : scan shift and four-state reset simulations
# ============================================================================

include tools/sim.mk

SIM_DIR     ?= build/sim_checks
SIM_BANK_DB ?= $(bank_DIR)/3_place.odb
SIM_TOP_DB  ?= $(top_DIR)/3_place.odb
KIT_MODELS  ?= $(KIT)/verilog/stdcell

.PHONY: scan-shift-bank scan-shift-top reset-xcheck

# ----------------------------------------------------------------------------
# Placed netlists
# ----------------------------------------------------------------------------
# The flow keeps databases, so a short router session writes the netlist of
# whatever database the flow left. The checks never start the flow, and a
# missing database fails them.
write_netlist = mkdir -p $(SIM_DIR); \
  test -f $(1) || { echo "missing database $(1)"; exit 1; }; \
  STAGE_IN=$(1) STAGE_OUT=$(2) $(call PNR_RUN,$(basename $(2)),tests/scan/write_netlist.tcl)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-shift-bank:
	@$(call write_netlist,$(SIM_BANK_DB),$(SIM_DIR)/zrop_bank_place.v)
	@SIM_GATE="$(SIM_GATE)" python3 scripts/scan_shift.py bank $(SIM_DIR)/zrop_bank_place.v \
	  --build-dir $(SIM_DIR) --kit-models $(KIT_MODELS)

scan-shift-top:
	@$(call write_netlist,$(SIM_BANK_DB),$(SIM_DIR)/zrop_bank_place.v)
	@$(call write_netlist,$(SIM_TOP_DB),$(SIM_DIR)/zrop_place.v)
	@SIM_GATE="$(SIM_GATE)" python3 scripts/scan_shift.py top $(SIM_DIR)/zrop_place.v $(SIM_DIR)/zrop_bank_place.v \
	  --build-dir $(SIM_DIR) --kit-models $(KIT_MODELS)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# Both levels run from their RTL, and the bank also from its placed netlist.
reset-xcheck: $(RELEASED_DESIGN)
	@mkdir -p $(SIM_DIR)
	@SIM_RTL="$(SIM_RTL)" python3 scripts/reset_xcheck.py bank --rtl $(bank_RTL) --build-dir $(SIM_DIR)
	@SIM_RTL="$(SIM_RTL)" python3 scripts/reset_xcheck.py top --rtl $(RELEASED_RTL) --build-dir $(SIM_DIR)
	@$(call write_netlist,$(SIM_BANK_DB),$(SIM_DIR)/zrop_bank_place.v)
	@SIM_GATE="$(SIM_GATE)" python3 scripts/reset_xcheck.py bank --netlist $(SIM_DIR)/zrop_bank_place.v \
	  --build-dir $(SIM_DIR) --kit-models $(KIT_MODELS)
