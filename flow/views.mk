# ============================================================================
# views.mk : hand-off views of both levels
# ============================================================================

VIEWS_DIR       := build/views
VIEWS_WORK      := $(VIEWS_DIR)/work
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_MODES     := func shift
VIEWS_CORNERS   := ss tt ff

.PHONY: views

# ----------------------------------------------------------------------------
# Routed results
# ----------------------------------------------------------------------------
# The views are written from the routed results as they stand. No view names
# a layout stage as a prerequisite, so that no view target starts a stage of
# either level while RTL changes wait to be built. A stamp holds the sums of
# each level's results, and make views ends by checking them again, because
# a rebuild that lands during the run would mix two layouts.
views_bank := $(VIEWS_DIR)/zrop_bank
views_top  := $(VIEWS_DIR)/zrop

views_bank_routed := $(addprefix $(bank_DIR)/6_final.,odb def v spef gds) $(bank_VIEWS)/zrop_bank.lef \
                     $(foreach corner,$(VIEWS_CORNERS),$(bank_VIEWS)/zrop_bank_$(corner).lib $(bank_VIEWS)/zrop_bank_$(corner).spef)
views_top_routed  := $(addprefix $(top_DIR)/6_final.,odb def v spef gds)

# $(call routed_stamp,LEVEL,FILES,MORE) checks that FILES and MORE exist and
# that none of FILES is older than the first, the level's routed database,
# then stamps the sums of all.
define routed_stamp
$(VIEWS_WORK)/stamps/$(1): FORCE
	@for file in $(2) $(3); do \
	  test -s $$$$file || { echo "views: $$$$file is missing, so $(1) is not routed and written"; exit 1; }; \
	done
	@for file in $(2); do \
	  test ! $$$$file -ot $(firstword $(2)) || { echo "views: $$$$file is older than $(firstword $(2))"; exit 1; }; \
	done
	@$$(call stamp,$(2) $(3),$$(PNR_VERSION))
endef

$(eval $(call routed_stamp,zrop_bank,$(views_bank_routed),$(bank_MACRO_COPIES)))
$(eval $(call routed_stamp,zrop,$(views_top_routed)))

# The top must have been routed against the bank views at hand. Its final
# stage stamps the sums of the bank views that it read, which are checked
# here.
$(VIEWS_WORK)/stamps/zrop: $(VIEWS_WORK)/stamps/zrop.bank
$(VIEWS_WORK)/stamps/zrop.bank: FORCE
	@mkdir -p $(@D)
	@grep -E '^[0-9a-f]{64}  $(bank_VIEWS)/' $(top_DIR)/stamps/6_final.odb > $@.next \
	  || { echo "views: the top's final stamp names no bank view"; exit 1; }
	@sha256sum --quiet -c $@.next || { echo "views: the top was routed against other bank views, so run make top first"; rm $@.next; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# $(call copy_view,VIEW,ROUTED,LEVEL)
define copy_view
$(1): $(VIEWS_WORK)/stamps/$(3)
	@mkdir -p $$(@D)
	@cp $(2) $$@
endef

$(eval $(call copy_view,$(views_bank)/zrop_bank.gds,$(bank_DIR)/6_final.gds,zrop_bank))
$(eval $(call copy_view,$(views_bank)/zrop_bank.lef,$(bank_VIEWS)/zrop_bank.lef,zrop_bank))
$(eval $(call copy_view,$(views_bank)/zrop_bank.v,$(bank_DIR)/6_final.v,zrop_bank))
$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call copy_view,$(views_bank)/zrop_bank_$(corner).lib,$(bank_VIEWS)/zrop_bank_$(corner).lib,zrop_bank))\
  $(eval $(call copy_view,$(views_bank)/zrop_bank_$(corner).spef,$(bank_VIEWS)/zrop_bank_$(corner).spef,zrop_bank)))

$(eval $(call copy_view,$(views_top)/zrop.gds,$(top_DIR)/6_final.gds,zrop))
$(eval $(call copy_view,$(views_top)/zrop.v,$(top_DIR)/6_final.v,zrop))
$(eval $(call copy_view,$(views_top)/zrop_ss.spef,$(top_DIR)/6_final.spef,zrop))

# The kit has one set of extraction rules, so the top's single extraction
# serves every corner, and the fast corner's file is the same file.
$(views_top)/zrop_ff.spef: $(views_top)/zrop_ss.spef
	@ln -f $< $@

# ----------------------------------------------------------------------------
# Libraries of each session
# ----------------------------------------------------------------------------
views_bank_libs_ss := $(LIB_FILES)
views_bank_libs_tt := $(call corner_cell_libs,TT) $(MACRO_LIBS)
views_bank_libs_ff := $(call corner_cell_libs,FF) $(MACRO_LIBS)
views_bank_fast    := $(call corner_cell_libs,FF) $(bank_MACRO_COPIES)

# The top reads the bank's hand-off copies, which the stamps hold equal to
# the views that its layout read.
views_top_libs_ss := $(views_bank_libs_ss) $(views_bank)/zrop_bank_ss.lib
views_top_libs_tt := $(views_bank_libs_tt) $(views_bank)/zrop_bank_tt.lib
views_top_libs_ff := $(views_bank_libs_ff) $(views_bank)/zrop_bank_ff.lib
views_top_fast    := $(call corner_cell_libs,FF) $(views_bank)/zrop_bank_ff.lib

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
# $(call handoff_sdc,LEVEL,L) writes LEVEL_func.sdc and LEVEL_shift.sdc. The
# router opens the routed database with both corners, as the final stage
# does, and reads the level's constraints in the mode. Its plain SDC and the
# clock arrivals at the reference registers then give the stand-alone file.
define handoff_sdc
$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(VIEWS_WORK)/stamps/$(1) $($(2)_SDC) scripts/handoff_sdc.tcl scripts/handoff_sdc.py \
    $(COMMON_TCL) $(PNR_VIEW_HOOKS) $(filter $(VIEWS_DIR)/%,$(views_$(2)_libs_ss) $(views_$(2)_fast))
	@mkdir -p $(VIEWS_WORK)/$(1) $(VIEWS_WORK)/logs $$(@D)
	@echo "views: $(1) constraints, $$*"
	@SIGNOFF_MODE=$$* TOP=$($(2)_TOP) SDC_FILE=$($(2)_SDC) ROUTING_LAYERS=$($(2)_LAYERS) \
	  STAGE_IN=$($(2)_DIR)/6_final.odb STAGE_OUT=$(VIEWS_WORK)/$(1)/$(1)_$$*_raw.sdc \
	  ARRIVALS=$(VIEWS_WORK)/$(1)/$(1)_$$*_arrivals.tsv PORTS=$(VIEWS_WORK)/$(1)/$(1)_$$*_ports.txt \
	  SPEF_FILE=$($(2)_DIR)/6_final.spef \
	  LIB_FILES="$(views_$(2)_libs_ss)" FAST_LIB_FILES="$(views_$(2)_fast)" \
	  $$(call PNR_VIEW_RUN,$(VIEWS_WORK)/logs/$(1)_$$*_sdc,scripts/handoff_sdc.tcl)
	@python3 scripts/handoff_sdc.py --raw $(VIEWS_WORK)/$(1)/$(1)_$$*_raw.sdc \
	  --arrivals $(VIEWS_WORK)/$(1)/$(1)_$$*_arrivals.tsv --ports $(VIEWS_WORK)/$(1)/$(1)_$$*_ports.txt \
	  --level $(1) --mode $$* \
	  --source $($(2)_SDC) --database $($(2)_DIR)/6_final.odb --out $$@
endef

$(eval $(call handoff_sdc,zrop_bank,bank))
$(eval $(call handoff_sdc,zrop,top))

# ----------------------------------------------------------------------------
# Top abstract
# ----------------------------------------------------------------------------
# The router blocks every layer in use over the whole die. The notch is then
# checked, and blocked where it is open, on every routing layer, and the
# layers above the mesh keep the notch alone.
TECH_LEF        := $(KIT_LEF)/asap7_tech_1x_201209.lef
TOP_MESH_LAYER  := M9

$(views_top)/zrop.lef: $(VIEWS_WORK)/stamps/zrop flow/views/abstract.tcl flow/views/abstract_obs.py \
    flow/views/layout_files.py $(PNR_HOOKS)
	@mkdir -p $(VIEWS_WORK)/zrop $(VIEWS_WORK)/logs $(@D)
	@echo "views: zrop abstract"
	@STAGE_IN=$(top_DIR)/6_final.odb STAGE_OUT=$(VIEWS_WORK)/zrop/zrop_abstract.lef \
	  $(call PNR_RUN,$(VIEWS_WORK)/logs/zrop_lef,flow/views/abstract.tcl)
	@python3 flow/views/abstract_obs.py --def $(top_DIR)/6_final.def --tech-lef $(TECH_LEF) \
	  --lef $(VIEWS_WORK)/zrop/zrop_abstract.lef --highest-layer $(TOP_MESH_LAYER) --out $@

# ----------------------------------------------------------------------------
# Top timing views
# ----------------------------------------------------------------------------
# One session a corner, from the top's constraints without their driving
# cells, as for the bank.
$(VIEWS_WORK)/zrop/zrop_views.sdc: $(top_SDC)
	@mkdir -p $(@D)
	@grep -q '^[[:space:]]*set_driving_cell' $< || { echo "$<: no set_driving_cell line to remove"; exit 1; }
	@{ echo "# Generated from $< by flow/views.mk, without its set_driving_cell lines"; \
	   grep -v '^[[:space:]]*set_driving_cell' $<; } > $@

$(views_top)/zrop_%.lib: $(VIEWS_WORK)/stamps/zrop $(VIEWS_WORK)/zrop/zrop_views.sdc flow/views/timing_view.tcl \
    $(views_top)/zrop_ss.spef $(COMMON_TCL) $(PNR_VIEW_HOOKS) $(views_bank)/zrop_bank_%.lib
	@mkdir -p $(VIEWS_WORK)/logs
	@echo "views: zrop timing view $*"
	@TOP=$(top_TOP) SDC_FILE=$(VIEWS_WORK)/zrop/zrop_views.sdc ROUTING_LAYERS=$(top_LAYERS) \
	  STAGE_IN=$(top_DIR)/6_final.odb STAGE_OUT=$@ SPEF_FILE=$(views_top)/zrop_ss.spef CORNER=$* \
	  LIB_FILES="$(views_top_libs_$*)" \
	  $(call PNR_VIEW_RUN,$(VIEWS_WORK)/logs/zrop_$*_lib,flow/views/timing_view.tcl)

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------
views_bank_files := $(addprefix $(views_bank)/zrop_bank,.gds .lef .v) \
                    $(foreach corner,$(VIEWS_CORNERS),$(views_bank)/zrop_bank_$(corner).lib $(views_bank)/zrop_bank_$(corner).spef) \
                    $(foreach mode,$(VIEWS_MODES),$(views_bank)/zrop_bank_$(mode).sdc)
views_top_files  := $(addprefix $(views_top)/zrop,.gds .lef .v _ss.spef _ff.spef) \
                    $(foreach corner,$(VIEWS_CORNERS),$(views_top)/zrop_$(corner).lib) \
                    $(foreach mode,$(VIEWS_MODES),$(views_top)/zrop_$(mode).sdc)

# $(call manifest,LEVEL,FILES) lists the routed results and the views by sum.
define manifest
$(VIEWS_DIR)/$(1)/MANIFEST: $(2)
	@{ echo "# $(1) views, written from the routed results below (commit $$$$(git rev-parse --short HEAD) at writing)"; \
	   echo "# routed results"; tail -n +2 $(VIEWS_WORK)/stamps/$(1); \
	   echo "# views"; cd $(VIEWS_DIR)/$(1) && sha256sum $(notdir $(2)); } > $$@
endef

$(eval $(call manifest,zrop_bank,$(views_bank_files)))
$(eval $(call manifest,zrop,$(views_top_files)))

views: $(views_bank)/MANIFEST $(views_top)/MANIFEST
	@for level in zrop_bank zrop; do \
	  tail -n +2 $(VIEWS_WORK)/stamps/$$level | sha256sum --quiet -c \
	    || { echo "views: the routed results of $$level changed during the run, so run make views again"; exit 1; }; \
	done
	@echo "views: $(words $(views_bank_files)) views of zrop_bank in $(views_bank), $(words $(views_top_files)) of zrop in $(views_top)"
