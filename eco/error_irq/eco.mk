# ============================================================================
# eco.mk : error interrupt ECO on the routed top level
# ============================================================================

eco_NAME    := zrop_error_irq
eco_DIR     := build/zrop_error_irq
eco_SRC     := $(eco_DIR)/src
eco_PATCHES := eco/error_irq/rtl.patch eco/error_irq/tb.patch

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The RTL, the top testbench and the design description are copied under
# build/ and patched there, so the committed files stay those of the frozen
# release. The copy's design description names the patched files.
eco_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)) design.json

$(eco_DIR)/stamps/src: FORCE
	@$(call stamp,$(eco_SOURCES) $(eco_PATCHES) eco/error_irq/design.py,)

$(eco_DIR)/design.json: $(eco_DIR)/stamps/src
	@echo "eco: patched sources"
	@rm -rf $(eco_SRC) && mkdir -p $(eco_SRC)
	@cp -r rtl tb design.json $(eco_SRC)/
	@for patch in $(eco_PATCHES); do \
	  patch -s -p1 -d $(eco_SRC) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/error_irq/design.py $(eco_SRC)/design.json --prefix $(eco_SRC) --out $@

eco_RTL = $(patsubst rtl/%,$(eco_SRC)/rtl/%,$(top_RTL))

.PHONY: eco-src
eco-src: $(eco_DIR)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script, constraints, libraries and bank views as the frozen top.
# Its netlist is the reference of the ECO's equivalence check.
$(eco_DIR)/stamps/1_synth: FORCE $(eco_DIR)/design.json $(BANK_PREREQUISITES)
	@$(call stamp,$(eco_RTL) $(top_SDC) $(TOP_SYNTH_SCRIPT) $(BANK_LEF) $(call bank_lib,ss),$(SYNTH_VERSION) $(top_TOP) $(LIB_FILES) $(TOP_SYNTH_DONT_USE))

$(eco_DIR)/1_synth.v: $(eco_DIR)/stamps/1_synth
	@mkdir -p $(eco_DIR)/logs $(eco_DIR)/reports
	@echo "eco: synthesis of the patched RTL"
	@TOP=$(top_TOP) RTL_FILES="$(eco_RTL)" SDC_FILE=$(top_SDC) RESULTS=$(eco_DIR) \
	  DONT_USE="$(TOP_SYNTH_DONT_USE)" BANK_LEF=$(BANK_LEF) BANK_LIB=$(call bank_lib,ss) \
	  $(call TOP_SYNTH_RUN,$(eco_DIR)/logs/1_synth)

.PHONY: eco-synth
eco-synth: $(eco_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The script edits the frozen top's final database and routes the change.
# Its result takes the name of a routed stage, so that the router's end
# checks of routing apply, and the top's final stage then extracts and
# reports it as it does the frozen top.
eco_START := $(top_DIR)/6_final.odb
eco_ENV    = TOP=$(top_TOP) SDC_FILE=$(top_SDC) RESULTS=$(eco_DIR) ROUTING_LAYERS=$(top_LAYERS) \
             LEF_FILES="$(LEF_FILES) $(BANK_LEF)" LIB_FILES="$(LIB_FILES) $(call bank_lib,ss)" $(TOP_CORNERS)

$(eco_DIR)/stamps/5_route.odb: FORCE
	@$(call stamp,$(eco_START) $(top_DIR)/6_final.spef $(top_SDC) eco/error_irq/eco.tcl eco/error_irq/leaf_arrivals.tcl \
	  flow/top/notch_check.tcl $(COMMON_TCL) $(PNR_HOOKS) $(TOP_VIEWS) $(RC_TCL) $(RCX_RULES),$(PNR_VERSION) $(LIB_FILES) $(DONT_USE) $(top_LAYERS) $(TOP_CORNERS))

$(eco_DIR)/5_route.odb: $(eco_START) $(eco_DIR)/stamps/5_route.odb
	@mkdir -p $(eco_DIR)/logs $(eco_DIR)/reports
	@echo "eco: error_irq cells, placement and routing"
	@$(eco_ENV) STAGE_IN=$(eco_START) STAGE_OUT=$@ START_SPEF=$(top_DIR)/6_final.spef \
	  $(call PNR_RUN,$(eco_DIR)/logs/5_route,eco/error_irq/eco.tcl)

$(eco_DIR)/stamps/6_final.odb: FORCE
	@$(call stamp,$(eco_DIR)/5_route.odb $(top_SDC) flow/top/final.tcl $(COMMON_TCL) $(PNR_HOOKS) $(TOP_VIEWS) $(TOP_REPORTS) $(RCX_RULES),$(PNR_VERSION) $(LIB_FILES) $(DONT_USE) $(top_LAYERS) $(TOP_CORNERS))

$(eco_DIR)/6_final.odb: $(eco_DIR)/5_route.odb $(eco_DIR)/stamps/6_final.odb
	@echo "eco: final"
	@$(eco_ENV) STAGE_IN=$(eco_DIR)/5_route.odb STAGE_OUT=$@ \
	  $(call PNR_RUN,$(eco_DIR)/logs/6_final,flow/top/final.tcl)

.PHONY: eco-route eco-final
eco-route: $(eco_DIR)/5_route.odb
eco-final: $(eco_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
# Streamed as the frozen top is, with the bank's routed GDS merged.
$(eco_DIR)/stamps/6_final_gds: FORCE $(eco_DIR)/6_final.odb
	@test -n "$(BANK_GDS)" || { echo "eco: the bank is not routed, so it has no GDS to merge"; exit 1; }
	@$(call stamp,$(eco_DIR)/6_final.def $(BANK_GDS) $(BANK_LEF) flow/common/gds.py,$(GDS_FILES) $(KLAYOUT_TECH))

$(eco_DIR)/6_final.gds: $(eco_DIR)/stamps/6_final_gds
	@echo "eco: 6_final.gds"
	@TOP=$(top_TOP) DEF_FILE=$(eco_DIR)/6_final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES) $(BANK_GDS)" \
	  LEF_FILES="$(LEF_FILES) $(abspath $(BANK_LEF))" KLAYOUT_TECH=$(KLAYOUT_TECH) EMPTY_CELLS='$(EMPTY_CELLS)' \
	  $(KLAYOUT) -zz -r flow/common/gds.py > $(eco_DIR)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(eco_DIR)/logs/6_final_gds.log; exit 1; }
	@! grep "Macro not found in LEF" $(eco_DIR)/logs/6_final_gds.log || { rm -f $@; exit 1; }

$(eco_DIR)/final.png: $(eco_DIR)/6_final.odb flow/top/image.tcl
	@echo "eco: final.png"
	@LEF_FILES="$(LEF_FILES) $(BANK_LEF)" DEF_FILE=$(eco_DIR)/6_final.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl \
	  > $(eco_DIR)/logs/final_image.log 2>&1 || { tail -n 20 $(eco_DIR)/logs/final_image.log; exit 1; }

.PHONY: eco
eco: $(eco_DIR)/1_synth.v $(eco_DIR)/6_final.odb $(eco_DIR)/6_final.gds $(eco_DIR)/final.png

# ----------------------------------------------------------------------------
# Bad names
# ----------------------------------------------------------------------------
# Each case runs a copy of the ECO script with one name changed, on the
# frozen database, and must stop with the message that it names before any
# edit is saved.
eco_BAD_NAMES := \
  'u_control.u_apb_regs.irq_enable$$_SDFFE_PP0P_|u_control.u_apb_regs.irq_enable_old$$_SDFFE_PP0P_|eco: no instance u_control.u_apb_regs.irq_enable_old' \
  'apb_pwdata\[2\]|apb_pwdata\[32\]|eco: no port apb_pwdata[32]' \
  'expect_master \[driver_of \[net_on $$irq_stage2 D\]\] NOR2x\*|expect_master [driver_of [net_on $$irq_stage2 D]] AND2x*|, not AND2x*'

.PHONY: eco-bad-names
eco-bad-names:
	@mkdir -p $(eco_DIR)/bad_names
	@for case in $(eco_BAD_NAMES); do \
	  IFS='|' read -r name wrong expected <<< "$$case"; \
	  script=$(eco_DIR)/bad_names/eco.tcl; \
	  sed "s/$$name/$$wrong/" eco/error_irq/eco.tcl > $$script; \
	  ! cmp -s $$script eco/error_irq/eco.tcl || { echo "eco-bad-names: $$name is not in the script"; exit 1; }; \
	  if ( $(eco_ENV) RESULTS=$(eco_DIR)/bad_names STAGE_IN=$(eco_START) STAGE_OUT=$(eco_DIR)/bad_names/5_route.odb \
	       START_SPEF=$(top_DIR)/6_final.spef $(call PNR_RUN,$(eco_DIR)/bad_names/run,$$script) ) > /dev/null 2>&1; then \
	    echo "eco-bad-names: FAIL: the script ran with $$wrong"; exit 1; \
	  fi; \
	  grep -qF "$$expected" $(eco_DIR)/bad_names/run.log || { echo "eco-bad-names: FAIL: no \"$$expected\" with $$wrong"; exit 1; }; \
	  test ! -e $(eco_DIR)/bad_names/5_route.odb || { echo "eco-bad-names: FAIL: a database was saved with $$wrong"; exit 1; }; \
	  echo "eco-bad-names: $$wrong stops the stage: $$(grep -F "$$expected" $(eco_DIR)/bad_names/run.log | head -n 1)"; \
	done
