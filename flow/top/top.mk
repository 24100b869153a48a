# ============================================================================
# top.mk : build stages of the top level zrop
# ============================================================================

include tools/top_synth.mk

top_TOP := zrop
top_RTL  = rtl/zrop_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/spine/*.sv)) \
           $(sort $(wildcard rtl/bank/*.sv))
top_SDC := constraints/zrop.sdc
top_DIR ?= build/zrop

# Signals route on M2 to M7, and over the banks on M7 alone, since the
# banks' abstracts block M1 to M6. M8 and M9 carry power.
top_LAYERS := M2-M7

# ----------------------------------------------------------------------------
# Bank views
# ----------------------------------------------------------------------------
# Once the bank is routed, the top reads its hand-off in build/zrop_bank/
# views/: the abstract, and one timing view per corner written in a session
# of that corner alone from constraints without driving cells. make bank
# refreshes the hand-off, and a top stage reruns when its content changes.
# Until the bank is routed, the same views are written here from its placed
# database, each corner in a session of its own, because a session with
# several corners loaded gives every view the slow clock-to-output.
BANK_CORNERS := ss tt ff
BANK_HANDOFF := $(bank_DIR)/views
kit_corner_ss := SS
kit_corner_tt := TT
kit_corner_ff := FF
corner_libs    = $(subst _SS_,_$(kit_corner_$(1))_,$(LIB_FILES))

ifneq ($(wildcard $(BANK_HANDOFF)/zrop_bank.lef),)
BANK_VIEWS := $(BANK_HANDOFF)
BANK_GDS   := $(bank_DIR)/6_final.gds
else
BANK_VIEWS := $(top_DIR)/bank
BANK_DB    := $(bank_DIR)/3_place.odb
endif
BANK_LEF := $(BANK_VIEWS)/zrop_bank.lef
bank_lib  = $(BANK_VIEWS)/zrop_bank_$(1).lib
BANK_VIEW_FILES := $(BANK_LEF) $(foreach corner,$(BANK_CORNERS),$(call bank_lib,$(corner)))

ifdef BANK_DB
$(BANK_LEF) $(call bank_lib,ss) &: $(BANK_DB) $(bank_SDC) flow/top/bank_views.tcl
	@mkdir -p $(BANK_VIEWS) $(top_DIR)/logs
	@echo "top: bank views ss"
	@CORNER=ss BANK_DB=$(BANK_DB) BANK_SDC=$(bank_SDC) BANK_LIB=$(call bank_lib,ss) BANK_LEF=$(BANK_LEF) \
	  STAGE_OUT=$(call bank_lib,ss) \
	  $(call PNR_RUN,$(top_DIR)/logs/bank_views_ss,flow/top/bank_views.tcl)

$(BANK_VIEWS)/zrop_bank_%.lib: $(BANK_DB) $(bank_SDC) flow/top/bank_views.tcl
	@mkdir -p $(BANK_VIEWS) $(top_DIR)/logs
	@echo "top: bank view $*"
	@CORNER=$* BANK_DB=$(BANK_DB) BANK_SDC=$(bank_SDC) BANK_LIB=$@ STAGE_OUT=$@ \
	  LIB_FILES="$(call corner_libs,$*)" \
	  $(call PNR_RUN,$(top_DIR)/logs/bank_views_$*,flow/top/bank_views.tcl)

# The placed views are built on demand. The routed hand-off is read as it
# stands, so that no top target starts a stage of the bank's.
BANK_PREREQUISITES := $(BANK_VIEW_FILES)
endif

.PHONY: top-bank-views
top-bank-views: $(BANK_PREREQUISITES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The reset synchronizers need a flip-flop with an asynchronous clear, and
# the kit's only one is DFFASRHQNx1, so the top frees it. It has no scan
# twin, which keeps those four flip-flops out of the chains.
TOP_SYNTH_DONT_USE := $(filter-out DFFASRHQNx1*,$(SYNTH_DONT_USE))

$(top_DIR)/stamps/1_synth: FORCE $(BANK_PREREQUISITES)
	@$(call stamp,$(top_RTL) $(top_SDC) $(TOP_SYNTH_SCRIPT) $(BANK_LEF) $(call bank_lib,ss),$(SYNTH_VERSION) $(top_TOP) $(LIB_FILES) $(TOP_SYNTH_DONT_USE))

$(top_DIR)/1_synth.v: $(top_DIR)/stamps/1_synth
	@mkdir -p $(top_DIR)/logs $(top_DIR)/reports
	@echo "top: synthesis"
	@TOP=$(top_TOP) RTL_FILES="$(top_RTL)" SDC_FILE=$(top_SDC) RESULTS=$(top_DIR) \
	  DONT_USE="$(TOP_SYNTH_DONT_USE)" BANK_LEF=$(BANK_LEF) BANK_LIB=$(call bank_lib,ss) \
	  $(call TOP_SYNTH_RUN,$(top_DIR)/logs/1_synth)

.PHONY: top-synth
top-synth: $(top_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call top_stage,OUTPUT,INPUT,SCRIPT,MORE,SETTINGS) is the Makefile's
# layout stage with the bank's abstract and slow timing view read beside the
# kit's. They are given on the command line alone, so that no prerequisite,
# the bank's own stages among them, inherits them. SETTINGS are further
# variables of the session.
TOP_VIEWS := $(BANK_LEF) $(call bank_lib,ss)

define top_stage
$(top_DIR)/stamps/$(1): FORCE
	@$$(call stamp,$(top_DIR)/$(2) $(top_SDC) flow/top/$(3) $$(COMMON_TCL) $$(PNR_HOOKS) $(TOP_VIEWS) $(4),$$(PNR_VERSION) $$(LIB_FILES) $$(DONT_USE) $(top_LAYERS) $(5))

$(top_DIR)/$(1): $(top_DIR)/$(2) $(top_DIR)/stamps/$(1)
	@echo "top: $(basename $(1))"
	@TOP=$(top_TOP) SDC_FILE=$(top_SDC) RESULTS=$(top_DIR) ROUTING_LAYERS=$(top_LAYERS) \
	  STAGE_IN=$(top_DIR)/$(2) STAGE_OUT=$(top_DIR)/$(1) \
	  LEF_FILES="$$(LEF_FILES) $(BANK_LEF)" LIB_FILES="$$(LIB_FILES) $(call bank_lib,ss)" $(5) \
	  $$(call PNR_RUN,$(top_DIR)/logs/$(basename $(1)),flow/top/$(3))
endef

$(eval $(call top_stage,2_1_floorplan.odb,1_synth.v,floorplan.tcl,$(TRACKS_TCL)))
$(eval $(call top_stage,2_2_scan_swap.odb,2_1_floorplan.odb,scan_swap.tcl))
$(eval $(call top_stage,2_floorplan.odb,2_2_scan_swap.odb,pdn.tcl))
$(eval $(call top_stage,3_1_gpl.odb,2_floorplan.odb,global_place.tcl,flow/top/scan_stitch.tcl flow/top/reports.tcl $(RC_TCL)))
$(eval $(call top_stage,3_2_dpl.odb,3_1_gpl.odb,detail_place.tcl,flow/top/reports.tcl $(RC_TCL)))
$(eval $(call top_stage,3_place.odb,3_2_dpl.odb,spares.tcl,flow/spares/spares.tcl flow/spares/domains.tcl flow/top/spare_rules.tcl flow/top/reports.tcl $(RC_TCL)))

# From the clock tree on, every stage times and repairs the slow and the
# fast corner together. The top has no SRAM of its own, so the fast corner
# needs no renamed copies of the macros' views.
TOP_CORNERS := FAST_LIB_FILES="$(call corner_cell_libs,FF) $(call bank_lib,ff)"
TOP_REPORTS := flow/top/reports.tcl flow/top/clock_reports.tcl $(RC_TCL) $(call bank_lib,ff)

# Global route, the last stage that adds cells, keeps every logic cell in
# reach of its spares (flow/spares/keep_reach.tcl).
TOP_REACH   := flow/top/spare_rules.tcl flow/spares/keep_reach.tcl flow/spares/domains.tcl

$(eval $(call top_stage,4_cts.odb,3_place.odb,cts.tcl,$(TOP_REPORTS),$(TOP_CORNERS)))
$(eval $(call top_stage,5_1_grt.odb,4_cts.odb,global_route.tcl,$(TOP_REPORTS) $(TOP_REACH),$(TOP_CORNERS)))
$(eval $(call top_stage,5_route.odb,5_1_grt.odb,detail_route.tcl,$(TOP_REPORTS),$(TOP_CORNERS)))
$(eval $(call top_stage,6_final.odb,5_route.odb,final.tcl,$(TOP_REPORTS) $(RCX_RULES),$(TOP_CORNERS)))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout streams the final DEF with the platform's layer map and merges the
# cells' layouts and the routed bank's GDS, every cell kept as an instance.
# The SRAMs inside the banks ship without a layout and stay empty cells. The
# bank's GDS is read as it stands, like the rest of its hand-off, and the
# placed views have none.
#
# The bank's LEF is given with its full path, because the DEF reader looks
# for a relative one in the DEF's folder and, failing that, only warns and
# makes an empty macro. That macro has no width, so the mirrored banks kept
# the placement point as their origin and stood one bank width west of their
# place. The stage therefore also fails on that warning.
$(top_DIR)/stamps/6_final_gds: FORCE $(top_DIR)/6_final.odb
	@test -n "$(BANK_GDS)" || { echo "top: the bank is not routed, so it has no GDS to merge"; exit 1; }
	@$(call stamp,$(top_DIR)/6_final.def $(BANK_GDS) $(BANK_LEF) flow/common/gds.py,$(GDS_FILES) $(KLAYOUT_TECH))

$(top_DIR)/6_final.gds: $(top_DIR)/stamps/6_final_gds
	@echo "top: 6_final.gds"
	@TOP=$(top_TOP) DEF_FILE=$(top_DIR)/6_final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES) $(BANK_GDS)" \
	  LEF_FILES="$(LEF_FILES) $(abspath $(BANK_LEF))" KLAYOUT_TECH=$(KLAYOUT_TECH) EMPTY_CELLS='$(EMPTY_CELLS)' \
	  $(KLAYOUT) -zz -r flow/common/gds.py > $(top_DIR)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(top_DIR)/logs/6_final_gds.log; exit 1; }
	@! grep "Macro not found in LEF" $(top_DIR)/logs/6_final_gds.log || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# $(call top_picture,STAGE,IMAGE) draws the DEF of STAGE with OpenROAD.
top_picture = LEF_FILES="$(LEF_FILES) $(BANK_LEF)" DEF_FILE=$(top_DIR)/$(1).def IMAGE=$(top_DIR)/$(2).png \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/top/image.tcl \
  > $(top_DIR)/logs/$(2)_image.log 2>&1 || { tail -n 20 $(top_DIR)/logs/$(2)_image.log; exit 1; }

$(top_DIR)/place.png: $(top_DIR)/3_place.odb flow/top/image.tcl
	@echo "top: place.png"
	@$(call top_picture,3_place,place)

$(top_DIR)/final.png: $(top_DIR)/6_final.odb flow/top/image.tcl
	@echo "top: final.png"
	@$(call top_picture,6_final,final)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Sign-off reads the bank's views at every corner, so the placed targets
# write them all where the top writes them itself.
.PHONY: top-floorplan top-gpl top-place top-cts top-grt top-route top-final top
top-floorplan: $(top_DIR)/2_floorplan.odb
top-gpl: $(top_DIR)/3_1_gpl.odb $(BANK_PREREQUISITES)
top-place: $(top_DIR)/3_place.odb $(top_DIR)/place.png $(BANK_PREREQUISITES)
top-cts: $(top_DIR)/4_cts.odb
top-grt: $(top_DIR)/5_1_grt.odb
top-route: $(top_DIR)/5_route.odb
top-final: $(top_DIR)/6_final.odb $(top_DIR)/6_final.gds $(top_DIR)/final.png
top: top-place top-final top-final-timing
