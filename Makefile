# ============================================================================
# Makefile : build stages of the bank partition and the top level
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS ?= 8
export THREADS

# ----------------------------------------------------------------------------
# ASAP7 kit
# ----------------------------------------------------------------------------
KIT     := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
KIT_LEF := $(KIT)/lef

# Speed grade
# The layout closes the 1.2 GHz grade (833 ps), and the same layout is also
# signed off at 1.1 GHz (909 ps). The constraints read the period from
# CORE_PERIOD.
CORE_PERIOD ?= 833
export CORE_PERIOD

# Threshold flavours, RVT first, which gives the flip-flops and the clock
# buffers. SLVT cells must stay at 35% of the cells or less. SYNTH_SLVT=0
# keeps them out of synthesis, so that only timing repair places them.
VT_FLAVOURS ?= R L SL
SYNTH_SLVT  ?= 0

slow_libs = $(foreach vt,$(1),\
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

MACROS     := fakeram_256x128 fakeram7_256x32
MACRO_LIBS := $(foreach m,$(MACROS),$(KIT_LIB)/$(m).lib)
LIB_FILES  := $(call slow_libs,$(VT_FLAVOURS)) $(MACRO_LIBS)
LEF_FILES  := $(KIT_LEF)/asap7_tech_1x_201209.lef \
              $(foreach vt,$(VT_FLAVOURS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach m,$(MACROS),$(KIT_LEF)/$(m).lef)
TRACKS_TCL := $(KIT)/openRoad/make_tracks.tcl
RC_TCL     := $(KIT)/setRC.tcl
RCX_RULES  := $(KIT)/rcx_patterns.rules

# Layouts of the cells, and the layer map in the KLayout technology. The
# kit ships no layout of the fakeram macros, so they stream as empty cells,
# which sign-off takes for black boxes.
GDS_FILES    := $(foreach vt,$(VT_FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(KIT)/KLayout/asap7.lyt
EMPTY_CELLS  := fakeram.*
export LIB_FILES LEF_FILES TRACKS_TCL RC_TCL RCX_RULES

# $(call corner_cell_libs,CORNER) names the cells' libraries of another
# corner (TT or FF). The macros have one typical view for every corner.
corner_cell_libs = $(subst _SS_,_$(1)_,$(call slow_libs,$(VT_FLAVOURS)))

# Cells barred everywhere: the kit's weak and odd-pin cells, clock gates
# other than the wrapper's, and flip-flops that have no scan twin. Synthesis
# also bars the scan flip-flops, which the layout swaps in.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
SYNTH_DONT_USE := $(DONT_USE) SDF* $(if $(filter 0,$(SYNTH_SLVT)),*_ASAP7_75t_SL)
export DONT_USE

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the sums of a stage's inputs and its settings, and is
# rewritten only when they change. A stage therefore reruns when an input's
# content changes, never when a file is only touched.
stamp = mkdir -p $(@D); \
        { echo '$(strip $(2))'; sha256sum $(1); } > $@.next; \
        if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# ----------------------------------------------------------------------------
# Synthesis, for any level
# ----------------------------------------------------------------------------
# A level L sets L_TOP, L_RTL, L_SDC and L_DIR, then calls
# $(eval $(call synthesis,L)) for the target L-synth.
define synthesis
$$($(1)_DIR)/stamps/1_synth: FORCE
	@$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) $$(SYNTH_SCRIPT),$$(SYNTH_VERSION) $$($(1)_TOP) $$(LIB_FILES) $$(SYNTH_DONT_USE))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/1_synth
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	@echo "$(1): synthesis"
	@TOP=$$($(1)_TOP) RTL_FILES="$$($(1)_RTL)" SDC_FILE=$$($(1)_SDC) RESULTS=$$($(1)_DIR) \
	  DONT_USE="$$(SYNTH_DONT_USE)" \
	  $$(call SYNTH_RUN,$$($(1)_DIR)/logs/1_synth)

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_DIR)/1_synth.v
endef

# ----------------------------------------------------------------------------
# Layout stages, for any level
# ----------------------------------------------------------------------------
# $(call layout_stage,L,OUTPUT,INPUT,SCRIPT,MORE,SETTINGS) runs the router on
# flow/L/SCRIPT, reading the database INPUT and writing OUTPUT in L_DIR, with
# signal routing held to the layers L_LAYERS. SETTINGS are further variables
# of the session, such as FAST_LIB_FILES. The stage reruns when the input
# database, the constraints, its script, the common scripts, the files in
# MORE or the settings change.
COMMON_TCL := $(wildcard flow/common/*.tcl)

define layout_stage
$$($(1)_DIR)/stamps/$(2): FORCE
	@$$(call stamp,$$($(1)_DIR)/$(3) $$($(1)_SDC) flow/$(1)/$(4) $$(COMMON_TCL) $$(PNR_HOOKS) $(5),$$(PNR_VERSION) $$($(1)_LAYERS) $$(LIB_FILES) $$(DONT_USE) $(6))

$$($(1)_DIR)/$(2): $$($(1)_DIR)/$(3) $$($(1)_DIR)/stamps/$(2)
	@echo "$(1): $(basename $(2))"
	@TOP=$$($(1)_TOP) SDC_FILE=$$($(1)_SDC) RESULTS=$$($(1)_DIR) ROUTING_LAYERS=$$($(1)_LAYERS) \
	  STAGE_IN=$$($(1)_DIR)/$(3) STAGE_OUT=$$($(1)_DIR)/$(2) $(6) \
	  $$(call PNR_RUN,$$($(1)_DIR)/logs/$(basename $(2)),flow/$(1)/$(4))
endef

# ----------------------------------------------------------------------------
# Equivalence, for any level
# ----------------------------------------------------------------------------
# $(call equivalence,L,NAME,NETLIST,STAGE) proves the netlist NETLIST that
# the layout stage STAGE writes in L_DIR equal to the level's RTL, with every
# clock of L_CLOCKS, for the target L-NAME. The scan chains are held still by
# L_HELD, and the scan outputs L_SCAN_OUTPUTS are left out of both designs.
# The run lies in L_DIR/NAME.
define equivalence
$$($(1)_DIR)/stamps/$(2): FORCE $$($(1)_DIR)/$(4)
	@$$(call stamp,$$($(1)_DIR)/$(3) $$($(1)_DIR)/1_synth.v $$($(1)_RTL) $$(EQUIV_FILES),$$(EQUIV_VERSION) $$(SYNTH_VERSION) $$(LIB_FILES) $$($(1)_CLOCKS) $$($(1)_HELD) $$($(1)_SCAN_OUTPUTS))

$$($(1)_DIR)/$(2)/pass: $$($(1)_DIR)/stamps/$(2)
	@mkdir -p $$($(1)_DIR)/logs
	@echo "$(1): $(2)"
	@TOP=$$($(1)_TOP) RTL_FILES="$$($(1)_RTL)" NETLIST=$$($(1)_DIR)/$(3) STAGES=$$($(1)_DIR)/1_synth_stages \
	  CLOCKS="$$($(1)_CLOCKS)" HELD="$$($(1)_HELD)" REMOVED_PORTS="$$($(1)_SCAN_OUTPUTS)" RUN_DIR=$$($(1)_DIR)/$(2) \
	  $$(call EQUIV_RUN,$$($(1)_DIR)/logs/$(2))

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_DIR)/$(2)/pass
endef

# ----------------------------------------------------------------------------
# Bank partition zrop_bank
# ----------------------------------------------------------------------------
bank_TOP := zrop_bank
bank_RTL  = rtl/zrop_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
bank_SDC := constraints/zrop_bank.sdc
bank_DIR ?= build/zrop_bank

# Signals route on M2 to M6, which leaves M7 over the bank to the top.
bank_LAYERS := M2-M6

$(eval $(call synthesis,bank))

bank_CLOCKS       := clk
bank_HELD         := scan_en=0
bank_SCAN_OUTPUTS := scan_out

# The synthesized netlist is the floorplan's input, in place of a database.
# Starting utilization of the bank: standard cells with their scan twins
# and the macros over the core.
bank_UTILIZATION := 0.53

# The core keeps release 1.4's outline, so that both speed grades drop into
# the hole of the 1.1 GHz releases. The first synthesis at 833 ps gave a core
# one site wider at 53% (105.948 um), which would move the mirrored banks'
# places at the top.
bank_OUTLINE := 105.894x92.07

$(eval $(call layout_stage,bank,2_1_floorplan.odb,1_synth.v,floorplan.tcl,$(TRACKS_TCL),UTILIZATION=$(bank_UTILIZATION) CORE_OUTLINE=$(bank_OUTLINE)))
$(eval $(call layout_stage,bank,2_2_scan_swap.odb,2_1_floorplan.odb,scan_swap.tcl))
$(eval $(call layout_stage,bank,2_floorplan.odb,2_2_scan_swap.odb,pdn.tcl))
$(eval $(call layout_stage,bank,3_1_gpl.odb,2_floorplan.odb,global_place.tcl,flow/bank/scan_stitch.tcl flow/bank/reports.tcl $(RC_TCL)))
$(eval $(call layout_stage,bank,3_2_dpl.odb,3_1_gpl.odb,detail_place.tcl,flow/bank/reports.tcl $(RC_TCL)))
$(eval $(call layout_stage,bank,3_place.odb,3_2_dpl.odb,spares.tcl,flow/spares/spares.tcl flow/spares/domains.tcl flow/bank/reports.tcl $(RC_TCL)))

# From the clock tree on, every stage times and repairs the slow and the
# fast corner together. A session refuses a second library of a name that it
# has read, so the fast corner reads the macros' views from copies renamed
# in build/.
bank_MACRO_COPIES := $(foreach m,$(MACROS),$(bank_DIR)/corners/$(m)_fast.lib)
bank_CORNERS      := FAST_LIB_FILES="$(call corner_cell_libs,FF) $(bank_MACRO_COPIES)"

$(bank_DIR)/corners/%_fast.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	@sed 's/^library *( *$* *)/library ($*_fast)/' $< > $@
	@grep -q '^library ($*_fast)' $@ || { echo "$<: no library line to rename"; rm $@; exit 1; }

$(foreach stage,4_cts 5_1_grt 5_route 6_final,$(bank_DIR)/$(stage).odb): $(bank_MACRO_COPIES)
bank_REPORTS := flow/bank/reports.tcl flow/bank/clock_reports.tcl $(RC_TCL)

# Each SRAM's clock gate drives the wire to its macro's clock pin (25 fF and
# about 10 fF of wire), for which the strongest plain gate of the kit is
# sized.
bank_MACRO_GATE := ICGx5_ASAP7_75t_R

$(eval $(call layout_stage,bank,4_cts.odb,3_place.odb,cts.tcl,$(bank_REPORTS),$(bank_CORNERS) MACRO_GATE_CELL=$(bank_MACRO_GATE)))
$(eval $(call layout_stage,bank,5_1_grt.odb,4_cts.odb,global_route.tcl,$(bank_REPORTS),$(bank_CORNERS)))
$(eval $(call layout_stage,bank,5_route.odb,5_1_grt.odb,detail_route.tcl,$(bank_REPORTS),$(bank_CORNERS)))
$(eval $(call layout_stage,bank,6_final.odb,5_route.odb,final.tcl,$(bank_REPORTS) $(RCX_RULES),$(bank_CORNERS)))

# CI proves the netlist of global placement, with the scan chains stitched.
# The routed netlist is proved as well, since repair rebuilds some logic.
$(eval $(call equivalence,bank,equiv,3_1_gpl.v,3_1_gpl.odb))
$(eval $(call equivalence,bank,equiv-final,6_final.v,6_final.odb))

# ----------------------------------------------------------------------------
# GDS and views of the routed bank
# ----------------------------------------------------------------------------
KLAYOUT := klayout

$(bank_DIR)/6_final.gds: $(bank_DIR)/6_final.odb flow/common/gds.py
	@echo "bank: 6_final.gds"
	@TOP=$(bank_TOP) DEF_FILE=$(bank_DIR)/6_final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES)" \
	  KLAYOUT_TECH=$(KLAYOUT_TECH) EMPTY_CELLS='$(EMPTY_CELLS)' \
	  $(KLAYOUT) -zz -r flow/common/gds.py > $(bank_DIR)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(bank_DIR)/logs/6_final_gds.log; exit 1; }

# Timing views, one session a corner, from constraints without the driving
# cells. The abstract comes with the final stage.
bank_VIEWS := $(bank_DIR)/views
bank_view_libs_ss := $(LIB_FILES)
bank_view_libs_tt := $(call corner_cell_libs,TT) $(MACRO_LIBS)
bank_view_libs_ff := $(call corner_cell_libs,FF) $(MACRO_LIBS)

$(bank_VIEWS)/zrop_bank_views.sdc: $(bank_SDC)
	@mkdir -p $(@D)
	@{ echo "# Generated from $< by the Makefile, without its set_driving_cell lines"; \
	   grep -v '^[[:space:]]*set_driving_cell' $<; } > $@
	@grep -q '^[[:space:]]*set_driving_cell' $< || { echo "$<: no set_driving_cell line to remove"; rm $@; exit 1; }

$(bank_VIEWS)/zrop_bank_%.lib: $(bank_DIR)/6_final.odb $(bank_DIR)/6_final_rcx.spef $(bank_VIEWS)/zrop_bank_views.sdc flow/bank/views.tcl $(COMMON_TCL)
	@echo "bank: timing view $*"
	@TOP=$(bank_TOP) SDC_FILE=$(bank_VIEWS)/zrop_bank_views.sdc RESULTS=$(bank_DIR) ROUTING_LAYERS=$(bank_LAYERS) \
	  STAGE_IN=$(bank_DIR)/6_final.odb STAGE_OUT=$@ SPEF_FILE=$(bank_DIR)/6_final_rcx.spef CORNER=$* \
	  LIB_FILES="$(bank_view_libs_$*)" \
	  $(call PNR_RUN,$(bank_DIR)/logs/views_$*,flow/bank/views.tcl)

bank_VIEW_FILES := $(foreach corner,ss tt ff,$(bank_VIEWS)/zrop_bank_$(corner).lib)

# Picture of the placed layout, drawn by OpenROAD from the DEF
OPENROAD := openroad
$(bank_DIR)/place.png: $(bank_DIR)/3_place.odb flow/common/image.tcl
	@echo "bank: place.png"
	@DEF_FILE=$(bank_DIR)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(bank_DIR)/logs/place_image.log 2>&1 \
	  || { tail -n 20 $(bank_DIR)/logs/place_image.log; exit 1; }

# Picture of the routed layout, for the run record
$(bank_DIR)/final.png: $(bank_DIR)/6_final.odb flow/common/image.tcl
	@echo "bank: final.png"
	@DEF_FILE=$(bank_DIR)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(bank_DIR)/logs/final_image.log 2>&1 \
	  || { tail -n 20 $(bank_DIR)/logs/final_image.log; exit 1; }

.PHONY: bank-floorplan bank-gpl bank-place bank-cts bank-grt bank-route bank-final bank
bank-floorplan: $(bank_DIR)/2_floorplan.odb
bank-gpl: $(bank_DIR)/3_1_gpl.odb
bank-place: $(bank_DIR)/3_place.odb $(bank_DIR)/place.png
bank-cts: $(bank_DIR)/4_cts.odb
bank-grt: $(bank_DIR)/5_1_grt.odb
bank-route: $(bank_DIR)/5_route.odb
bank-final: $(bank_DIR)/6_final.odb $(bank_DIR)/6_final.gds $(bank_VIEW_FILES) $(bank_DIR)/final.png
bank: bank-place bank-equiv bank-final bank-equiv-final bank-final-timing

# ----------------------------------------------------------------------------
# Top level zrop
# ----------------------------------------------------------------------------
-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Released top level
# ----------------------------------------------------------------------------
# The views, the sign-off of the top and the project's final checks take the
# released top's results, RTL, design description and sign-off
# configurations. Release 2.0 releases the top as its own stages build it,
# with release 1.5's stretched interrupt in its RTL. A metal-only change on
# it would name its own results here, as release 1.5 did.
RELEASED_DIR     := $(top_DIR)
RELEASED_RTL      = $(top_RTL)
RELEASED_DESIGN  := design.json

include eco/lib/eco.mk
include flow/timing/timing.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Checks and models
# ----------------------------------------------------------------------------
include scripts/checks.mk
include scripts/sim.mk
include model/murphi/model.mk
include tools/check.mk
include scripts/signoff.mk
include scripts/power.mk
include scripts/ci.mk
