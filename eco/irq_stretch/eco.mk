# ============================================================================
# eco.mk : stretched interrupt, a metal-only change from spares
# ============================================================================

STRETCH_NAME    := zrop_irq_stretch
STRETCH_DIR     ?= build/zrop_irq_stretch
STRETCH_SRC     := $(STRETCH_DIR)/src
STRETCH_PATCHES := eco/irq_stretch/rtl.patch eco/irq_stretch/tb.patch

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The RTL, the testbench and the design description are copied under
# build/ and patched there, so that the committed files stay those of the
# base. The copy's design description names the patched files.
# STRETCH_PATCHES=eco/irq_stretch/tb.patch patches the testbench alone, to
# run it on the base's RTL.
stretch_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)) design.json

$(STRETCH_DIR)/stamps/src: FORCE
	@$(call stamp,$(stretch_SOURCES) $(STRETCH_PATCHES) eco/lib/design.py,)

$(STRETCH_DIR)/design.json: $(STRETCH_DIR)/stamps/src
	@echo "stretch: patched sources"
	@rm -rf $(STRETCH_SRC) && mkdir -p $(STRETCH_SRC)
	@cp -r rtl tb design.json $(STRETCH_SRC)/
	@for patch in $(STRETCH_PATCHES); do \
	  patch -s -p1 -d $(STRETCH_SRC) --no-backup-if-mismatch < $$patch || { echo "stretch: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/lib/design.py $(STRETCH_SRC)/design.json --prefix $(STRETCH_SRC) --out $@

stretch_RTL = $(patsubst rtl/%,$(STRETCH_SRC)/rtl/%,$(top_RTL))

# The change's testbench on the patched RTL, as CI runs it
.PHONY: stretch-src stretch-bench
stretch-src: $(STRETCH_DIR)/design.json

stretch-bench: $(STRETCH_DIR)/design.json
	@signoff run signoff/$(STRETCH_NAME).toml -D stretch_dir=$(STRETCH_DIR) --only $(CI_BENCH_CHECKS) \
	  --out $(STRETCH_DIR)/bench

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script, constraints, libraries and bank views as the base. Its
# netlist is the reference of the change's equivalence check.
$(STRETCH_DIR)/stamps/1_synth: FORCE $(STRETCH_DIR)/design.json $(BANK_PREREQUISITES)
	@$(call stamp,$(stretch_RTL) $(top_SDC) $(TOP_SYNTH_SCRIPT) $(BANK_LEF) $(call bank_lib,ss),$(SYNTH_VERSION) $(top_TOP) $(LIB_FILES) $(TOP_SYNTH_DONT_USE))

$(STRETCH_DIR)/1_synth.v: $(STRETCH_DIR)/stamps/1_synth
	@mkdir -p $(STRETCH_DIR)/logs $(STRETCH_DIR)/reports
	@echo "stretch: synthesis of the patched RTL"
	@TOP=$(top_TOP) RTL_FILES="$(stretch_RTL)" SDC_FILE=$(top_SDC) RESULTS=$(STRETCH_DIR) \
	  DONT_USE="$(TOP_SYNTH_DONT_USE)" BANK_LEF=$(BANK_LEF) BANK_LIB=$(call bank_lib,ss) \
	  $(call TOP_SYNTH_RUN,$(STRETCH_DIR)/logs/1_synth)

.PHONY: stretch-synth
stretch-synth: $(STRETCH_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# The change is valid only on the layers that release 1.4 made, so the
# rebuilt base is compared with the digest that release 1.4 committed, and
# a mismatch stops make before the change starts.
STRETCH_BASE_DIGEST := tests/cases/base/release_1_4.json

$(STRETCH_DIR)/base_check: $(top_DIR)/6_final.odb $(bank_DIR)/6_final.odb $(STRETCH_BASE_DIGEST) scripts/base_digest.py
	@mkdir -p $(@D)
	@echo "stretch: base digest against $(STRETCH_BASE_DIGEST)"
	@python3 scripts/base_digest.py compare --level zrop_bank=$(bank_DIR)/6_final.def --level zrop=$(top_DIR)/6_final.def \
	  --reference $(STRETCH_BASE_DIGEST)
	@sha256sum $(bank_DIR)/6_final.def $(top_DIR)/6_final.def > $@

.PHONY: stretch-base-check
stretch-base-check: $(STRETCH_DIR)/base_check

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The script joins spares on the base's final database and routes the
# change. Its result takes the name of a routed stage, and the top's final
# stage then extracts and reports it as it does the base.
# The touched nets are routed on the change's layers, which the plan sets at
# metal 2 to metal 4, and the router reaches pins on metal 1. The write data
# bit, whose route already runs on metal 5, may keep to metal 5.
STRETCH_LAYERS      ?= M2-M4
STRETCH_WIDE_LAYERS ?= M2-M5
STRETCH_DETAIL_TOP  ?= $(lastword $(subst -, ,$(top_LAYERS)))
stretch_LAYER_ENV    = ECO_ROUTE_TCL=$(PNR_ECO_ROUTE) ROUTING_LAYERS=$(STRETCH_LAYERS) WIDE_LAYERS=$(STRETCH_WIDE_LAYERS) DETAIL_TOP_LAYER=$(STRETCH_DETAIL_TOP)
stretch_START  := $(top_DIR)/6_final.odb
stretch_ENV    = TOP=$(top_TOP) SDC_FILE=$(top_SDC) RESULTS=$(STRETCH_DIR) ROUTING_LAYERS=$(top_LAYERS) \
                 LEF_FILES="$(LEF_FILES) $(BANK_LEF)" LIB_FILES="$(LIB_FILES) $(call bank_lib,ss)" $(TOP_CORNERS)
stretch_SCRIPTS := eco/irq_stretch/eco.tcl $(ECO_LIB) $(PNR_ECO_ROUTE) flow/top/notch_check.tcl

$(STRETCH_DIR)/stamps/5_route.odb: FORCE
	@$(call stamp,$(STRETCH_DIR)/base_check $(top_DIR)/6_final.spef $(top_SDC) $(stretch_SCRIPTS) \
	  $(COMMON_TCL) $(PNR_HOOKS) $(TOP_VIEWS) $(RC_TCL) $(RCX_RULES),$(PNR_VERSION) $(LIB_FILES) $(DONT_USE) $(top_LAYERS) $(STRETCH_LAYERS) $(STRETCH_WIDE_LAYERS) $(STRETCH_DETAIL_TOP) $(TOP_CORNERS))

$(STRETCH_DIR)/5_route.odb: $(STRETCH_DIR)/base_check $(STRETCH_DIR)/stamps/5_route.odb
	@mkdir -p $(STRETCH_DIR)/logs $(STRETCH_DIR)/reports
	@echo "stretch: spares joined and routed"
	@$(stretch_ENV) $(stretch_LAYER_ENV) \
	  STAGE_IN=$(stretch_START) STAGE_OUT=$@ START_SPEF=$(top_DIR)/6_final.spef \
	  $(call PNR_RUN,$(STRETCH_DIR)/logs/5_route,eco/irq_stretch/eco.tcl)

$(STRETCH_DIR)/stamps/6_final.odb: FORCE
	@$(call stamp,$(STRETCH_DIR)/5_route.odb $(top_SDC) flow/top/final.tcl $(COMMON_TCL) $(PNR_HOOKS) $(TOP_VIEWS) $(TOP_REPORTS) $(RCX_RULES),$(PNR_VERSION) $(LIB_FILES) $(DONT_USE) $(top_LAYERS) $(TOP_CORNERS))

$(STRETCH_DIR)/6_final.odb: $(STRETCH_DIR)/5_route.odb $(STRETCH_DIR)/stamps/6_final.odb
	@echo "stretch: final"
	@$(stretch_ENV) STAGE_IN=$(STRETCH_DIR)/5_route.odb STAGE_OUT=$@ \
	  $(call PNR_RUN,$(STRETCH_DIR)/logs/6_final,flow/top/final.tcl)

.PHONY: stretch-route stretch-final
stretch-route: $(STRETCH_DIR)/5_route.odb
stretch-final: $(STRETCH_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
# Streamed as the base is, with the bank's routed GDS merged.
$(STRETCH_DIR)/stamps/6_final_gds: FORCE $(STRETCH_DIR)/6_final.odb
	@test -n "$(BANK_GDS)" || { echo "stretch: the bank is not routed, so it has no GDS to merge"; exit 1; }
	@$(call stamp,$(STRETCH_DIR)/6_final.def $(BANK_GDS) $(BANK_LEF) flow/common/gds.py,$(GDS_FILES) $(KLAYOUT_TECH))

$(STRETCH_DIR)/6_final.gds: $(STRETCH_DIR)/stamps/6_final_gds
	@echo "stretch: 6_final.gds"
	@TOP=$(top_TOP) DEF_FILE=$(STRETCH_DIR)/6_final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES) $(BANK_GDS)" \
	  LEF_FILES="$(LEF_FILES) $(abspath $(BANK_LEF))" KLAYOUT_TECH=$(KLAYOUT_TECH) EMPTY_CELLS='$(EMPTY_CELLS)' \
	  $(KLAYOUT) -zz -r flow/common/gds.py > $(STRETCH_DIR)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(STRETCH_DIR)/logs/6_final_gds.log; exit 1; }
	@! grep "Macro not found in LEF" $(STRETCH_DIR)/logs/6_final_gds.log || { rm -f $@; exit 1; }

$(STRETCH_DIR)/final.png: $(STRETCH_DIR)/6_final.odb flow/top/image.tcl
	@echo "stretch: final.png"
	@LEF_FILES="$(LEF_FILES) $(BANK_LEF)" DEF_FILE=$(STRETCH_DIR)/6_final.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl \
	  > $(STRETCH_DIR)/logs/final_image.log 2>&1 || { tail -n 20 $(STRETCH_DIR)/logs/final_image.log; exit 1; }

.PHONY: stretch
stretch: $(STRETCH_DIR)/1_synth.v $(STRETCH_DIR)/6_final.odb $(STRETCH_DIR)/6_final.gds $(STRETCH_DIR)/final.png \
         $(STRETCH_DIR)/reports/6_final_signoff.txt

# ----------------------------------------------------------------------------
# Bad names
# ----------------------------------------------------------------------------
# Each case runs a copy of the change's script with one name changed, on
# the base's database, and must stop with the message that it names before
# a database is saved.
stretch_BAD_NAMES := \
  'u_control.u_completion.stat_irq$$_SDFF_PP0_|u_control.u_completion.stat_irq_old$$_SDFF_PP0_|eco: no instance u_control.u_completion.stat_irq_old' \
  'apb_pwdata\[3\]|apb_pwdata\[33\]|eco: no port apb_pwdata[33]' \
  'expect_master \[driver_of \[net_on $$stat_irq D\]\] BUFx\*|expect_master [driver_of [net_on $$stat_irq D]] AND2x*|, not AND2x*'

.PHONY: stretch-bad-names
stretch-bad-names: $(STRETCH_DIR)/base_check
	@mkdir -p $(STRETCH_DIR)/bad_names
	@for case in $(stretch_BAD_NAMES); do \
	  IFS='|' read -r name wrong expected <<< "$$case"; \
	  script=$(STRETCH_DIR)/bad_names/eco.tcl; \
	  sed "s/$$name/$$wrong/" eco/irq_stretch/eco.tcl > $$script; \
	  ! cmp -s $$script eco/irq_stretch/eco.tcl || { echo "stretch-bad-names: $$name is not in the script"; exit 1; }; \
	  rm -f $(STRETCH_DIR)/bad_names/5_route.odb; \
	  if ( $(stretch_ENV) $(stretch_LAYER_ENV) RESULTS=$(STRETCH_DIR)/bad_names STAGE_IN=$(stretch_START) STAGE_OUT=$(STRETCH_DIR)/bad_names/5_route.odb \
	       START_SPEF=$(top_DIR)/6_final.spef $(call PNR_RUN,$(STRETCH_DIR)/bad_names/run,$$script) ) > /dev/null 2>&1; then \
	    echo "stretch-bad-names: FAIL: the script ran with $$wrong"; exit 1; \
	  fi; \
	  grep -qF "$$expected" $(STRETCH_DIR)/bad_names/run.log || { echo "stretch-bad-names: FAIL: no \"$$expected\" with $$wrong"; exit 1; }; \
	  test ! -e $(STRETCH_DIR)/bad_names/5_route.odb || { echo "stretch-bad-names: FAIL: a database was saved with $$wrong"; exit 1; }; \
	  echo "stretch-bad-names: $$wrong stops the stage: $$(grep -F "$$expected" $(STRETCH_DIR)/bad_names/run.log | head -n 1)"; \
	done

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Sign-off's frozen check holds the layers above the change's whole. This
# check holds the change's one wider net to its own layers: every net that
# changed on a layer outside the plan must be the write data bit, on metal 5
# or its vias. The bad case leaves that net out and must fail on it.
stretch_PLANNED := M1,M2,M3,M4,V1,V2,V3
stretch_WIDE    := net34=V4,M5
stretch_layers   = python3 scripts/layer_changes.py --base $(top_DIR)/6_final.def --changed $(STRETCH_DIR)/6_final.def \
                   --tech-lef $(TECH_LEF) --planned $(stretch_PLANNED)

.PHONY: stretch-layers
stretch-layers: $(STRETCH_DIR)/6_final.odb
	@mkdir -p $(STRETCH_DIR)/reports
	@$(stretch_layers) --wide $(stretch_WIDE) --out $(STRETCH_DIR)/reports/eco_layers.txt
	@if $(stretch_layers) --out $(STRETCH_DIR)/reports/eco_layers_bad.txt > $(STRETCH_DIR)/reports/eco_layers_bad.log 2>&1; then \
	  echo "stretch-layers: FAIL: the check passed without the wide net"; exit 1; fi
	@grep -q "FAIL: $(firstword $(subst =, ,$(stretch_WIDE))) changed on" $(STRETCH_DIR)/reports/eco_layers_bad.log \
	  || { echo "stretch-layers: FAIL: no failure on $(firstword $(subst =, ,$(stretch_WIDE))) without it"; exit 1; }
	@echo "stretch-layers: without the wide net: $$(grep -m1 'FAIL' $(STRETCH_DIR)/reports/eco_layers_bad.log)"
