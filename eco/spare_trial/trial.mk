# ============================================================================
# trial.mk : a metal-only change from spares, on a copy of the released top
# ============================================================================

# The trial shows that a change of release 1.3's size can be built from the
# base's spares in metal alone. It runs on the released top's final
# database, writes its own folder and is never released.
trial_DIR   := build/zrop_spare_trial
trial_START := $(top_DIR)/6_final.odb
trial_ENV    = TOP=$(top_TOP) SDC_FILE=$(top_SDC) RESULTS=$(trial_DIR) ROUTING_LAYERS=$(top_LAYERS) \
               LEF_FILES="$(LEF_FILES) $(BANK_LEF)" LIB_FILES="$(LIB_FILES) $(call bank_lib,ss)" $(TOP_CORNERS)

$(trial_DIR)/stamps/5_route.odb: FORCE
	@$(call stamp,$(trial_START) $(top_DIR)/6_final.spef $(top_SDC) eco/spare_trial/trial.tcl $(ECO_LIB) \
	  flow/top/notch_check.tcl $(COMMON_TCL) $(PNR_HOOKS) $(TOP_VIEWS) $(RC_TCL) $(RCX_RULES),$(PNR_VERSION) $(LIB_FILES) $(DONT_USE) $(top_LAYERS) $(TOP_CORNERS))

$(trial_DIR)/5_route.odb: $(trial_START) $(trial_DIR)/stamps/5_route.odb
	@mkdir -p $(trial_DIR)/logs $(trial_DIR)/reports
	@echo "trial: spares joined and routed"
	@$(trial_ENV) STAGE_IN=$(trial_START) STAGE_OUT=$@ START_SPEF=$(top_DIR)/6_final.spef \
	  $(call PNR_RUN,$(trial_DIR)/logs/5_route,eco/spare_trial/trial.tcl)

$(trial_DIR)/stamps/6_final.odb: FORCE
	@$(call stamp,$(trial_DIR)/5_route.odb $(top_SDC) flow/top/final.tcl $(COMMON_TCL) $(PNR_HOOKS) $(TOP_VIEWS) $(TOP_REPORTS) $(RCX_RULES),$(PNR_VERSION) $(LIB_FILES) $(DONT_USE) $(top_LAYERS) $(TOP_CORNERS))

$(trial_DIR)/6_final.odb: $(trial_DIR)/5_route.odb $(trial_DIR)/stamps/6_final.odb
	@echo "trial: final"
	@$(trial_ENV) STAGE_IN=$(trial_DIR)/5_route.odb STAGE_OUT=$@ \
	  $(call PNR_RUN,$(trial_DIR)/logs/6_final,flow/top/final.tcl)

$(eval $(call final_timing,top,$(trial_DIR)))

# The base layers must equal the released top's: the same cells, fill
# included, in the same places. The sign-off command's frozen check judges
# the same on its own, with the routing and the timing.
.PHONY: eco-spare-trial
eco-spare-trial: $(trial_DIR)/6_final.odb $(trial_DIR)/reports/6_final_signoff.txt
	@python3 scripts/base_digest.py write --level zrop=$(top_DIR)/6_final.def --out $(trial_DIR)/base.json \
	  --commit $$(git rev-parse --short HEAD)
	@python3 scripts/base_digest.py compare --level zrop=$(trial_DIR)/6_final.def --reference $(trial_DIR)/base.json
	@cat $(trial_DIR)/reports/trial_spares.txt $(trial_DIR)/reports/trial_taps.txt
	@signoff run signoff/zrop_spare_trial.toml --only frozen,routing,slack --out build/signoff/zrop_spare_trial
