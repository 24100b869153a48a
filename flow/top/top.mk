# ============================================================================
# top.mk : build stages of the top level zrop
# ============================================================================

include tools/top_synth.mk

top_TOP := zrop
top_RTL  = rtl/zrop_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/spine/*.sv)) \
           $(sort $(wildcard rtl/bank/*.sv))
top_SDC := constraints/zrop.sdc
top_DIR := build/zrop

# Signals route on M2 to M7, and over the banks on M7 alone, since the
# banks' abstracts block M1 to M6. M8 and M9 carry power.
top_LAYERS := M2-M7

# ----------------------------------------------------------------------------
# Bank views
# ----------------------------------------------------------------------------
# The abstract and one timing view per corner are written from the bank's
# placed database, each corner in a session of its own, because a session
# with several corners loaded gives every view the slow clock-to-output.
BANK_VIEWS   := $(top_DIR)/bank
BANK_DB      := $(bank_DIR)/3_place.odb
BANK_LEF     := $(BANK_VIEWS)/zrop_bank.lef
BANK_CORNERS := SS TT FF
bank_lib      = $(BANK_VIEWS)/zrop_bank_$(1).lib
corner_libs   = $(subst _SS_,_$(1)_,$(LIB_FILES))

$(BANK_LEF) $(call bank_lib,SS) &: $(BANK_DB) $(bank_SDC) flow/top/bank_views.tcl
	@mkdir -p $(BANK_VIEWS) $(top_DIR)/logs
	@echo "top: bank views SS"
	@CORNER=SS BANK_DB=$(BANK_DB) BANK_SDC=$(bank_SDC) BANK_LIB=$(call bank_lib,SS) BANK_LEF=$(BANK_LEF) \
	  STAGE_OUT=$(call bank_lib,SS) \
	  $(call PNR_RUN,$(top_DIR)/logs/bank_views_SS,flow/top/bank_views.tcl)

$(BANK_VIEWS)/zrop_bank_%.lib: $(BANK_DB) $(bank_SDC) flow/top/bank_views.tcl
	@mkdir -p $(BANK_VIEWS) $(top_DIR)/logs
	@echo "top: bank view $*"
	@CORNER=$* BANK_DB=$(BANK_DB) BANK_SDC=$(bank_SDC) BANK_LIB=$@ STAGE_OUT=$@ \
	  LIB_FILES="$(call corner_libs,$*)" \
	  $(call PNR_RUN,$(top_DIR)/logs/bank_views_$*,flow/top/bank_views.tcl)

BANK_VIEW_FILES := $(BANK_LEF) $(foreach corner,$(BANK_CORNERS),$(call bank_lib,$(corner)))

.PHONY: top-bank-views
top-bank-views: $(BANK_VIEW_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The reset synchronizers need a flip-flop with an asynchronous clear, and
# the kit's only one is DFFASRHQNx1, so the top frees it. It has no scan
# twin, which keeps those four flip-flops out of the chains.
TOP_SYNTH_DONT_USE := $(filter-out DFFASRHQNx1*,$(SYNTH_DONT_USE))

$(top_DIR)/stamps/1_synth: FORCE $(BANK_LEF) $(call bank_lib,SS)
	@$(call stamp,$(top_RTL) $(top_SDC) $(TOP_SYNTH_SCRIPT) $(BANK_LEF) $(call bank_lib,SS),$(SYNTH_VERSION) $(top_TOP) $(LIB_FILES) $(TOP_SYNTH_DONT_USE))

$(top_DIR)/1_synth.v: $(top_DIR)/stamps/1_synth
	@mkdir -p $(top_DIR)/logs $(top_DIR)/reports
	@echo "top: synthesis"
	@TOP=$(top_TOP) RTL_FILES="$(top_RTL)" SDC_FILE=$(top_SDC) RESULTS=$(top_DIR) \
	  DONT_USE="$(TOP_SYNTH_DONT_USE)" BANK_LEF=$(BANK_LEF) BANK_LIB=$(call bank_lib,SS) \
	  $(call TOP_SYNTH_RUN,$(top_DIR)/logs/1_synth)

.PHONY: top-synth
top-synth: $(top_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call top_stage,OUTPUT,INPUT,SCRIPT,MORE) is the Makefile's layout stage
# with the bank's abstract and slow timing view read beside the kit's. They
# are given on the command line alone, so that no prerequisite, the bank's
# own stages among them, inherits them.
TOP_VIEWS := $(BANK_LEF) $(call bank_lib,SS)

define top_stage
$(top_DIR)/stamps/$(1): FORCE
	@$$(call stamp,$(top_DIR)/$(2) $(top_SDC) flow/top/$(3) $$(COMMON_TCL) $$(PNR_HOOKS) $(TOP_VIEWS) $(4),$$(PNR_VERSION) $$(LIB_FILES) $$(DONT_USE) $(top_LAYERS))

$(top_DIR)/$(1): $(top_DIR)/$(2) $(top_DIR)/stamps/$(1)
	@echo "top: $(basename $(1))"
	@TOP=$(top_TOP) SDC_FILE=$(top_SDC) RESULTS=$(top_DIR) ROUTING_LAYERS=$(top_LAYERS) \
	  STAGE_IN=$(top_DIR)/$(2) STAGE_OUT=$(top_DIR)/$(1) \
	  LEF_FILES="$$(LEF_FILES) $(BANK_LEF)" LIB_FILES="$$(LIB_FILES) $(call bank_lib,SS)" \
	  $$(call PNR_RUN,$(top_DIR)/logs/$(basename $(1)),flow/top/$(3))
endef

$(eval $(call top_stage,2_1_floorplan.odb,1_synth.v,floorplan.tcl,$(TRACKS_TCL)))
$(eval $(call top_stage,2_2_scan_swap.odb,2_1_floorplan.odb,scan_swap.tcl))
$(eval $(call top_stage,2_floorplan.odb,2_2_scan_swap.odb,pdn.tcl))
$(eval $(call top_stage,3_1_gpl.odb,2_floorplan.odb,global_place.tcl,flow/top/scan_stitch.tcl flow/top/reports.tcl $(RC_TCL)))
$(eval $(call top_stage,3_place.odb,3_1_gpl.odb,detail_place.tcl,flow/top/reports.tcl $(RC_TCL)))

# Picture of the placed top, drawn by OpenROAD from the DEF
$(top_DIR)/place.png: $(top_DIR)/3_place.odb flow/common/image.tcl
	@LEF_FILES="$(LEF_FILES) $(BANK_LEF)" DEF_FILE=$(top_DIR)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(top_DIR)/logs/place_image.log 2>&1 \
	  || { tail -n 20 $(top_DIR)/logs/place_image.log; exit 1; }

# Sign-off reads the bank's views at every corner, so the placed targets
# write them all.
.PHONY: top-floorplan top-gpl top-place
top-floorplan: $(top_DIR)/2_floorplan.odb
top-gpl: $(top_DIR)/3_1_gpl.odb $(BANK_VIEW_FILES)
top-place: $(top_DIR)/3_place.odb $(top_DIR)/place.png $(BANK_VIEW_FILES)
