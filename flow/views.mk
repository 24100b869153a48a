# ============================================================================
# views.mk : hand-off views of both levels and their read-back
# ============================================================================

VIEWS_DIR       ?= build/views
VIEWS_WORK      := $(VIEWS_DIR)/work
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_MODES     := func shift
VIEWS_CORNERS   := ss tt ff

# Speed grades by name, with the core period of each in ps
VIEWS_GRADES      := 1200 1100
VIEWS_PERIOD_1200 := 833
VIEWS_PERIOD_1100 := 909

.PHONY: views views-check views-check-cases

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

views_bank_routed := $(addprefix $(bank_DIR)/6_final.,odb def v gds) $(bank_DIR)/6_final_rcx.spef $(bank_VIEWS)/zrop_bank.lef \
                     $(foreach corner,$(VIEWS_CORNERS),$(bank_VIEWS)/zrop_bank_$(corner).lib)
views_top_routed  := $(addprefix $(RELEASED_DIR)/6_final.,odb def v gds) $(RELEASED_DIR)/6_final_rcx.spef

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
	@grep -E '^[0-9a-f]{64}  $(bank_VIEWS)/' $(RELEASED_DIR)/stamps/6_final.odb > $@.next \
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
  $(eval $(call copy_view,$(views_bank)/zrop_bank_$(corner).lib,$(bank_VIEWS)/zrop_bank_$(corner).lib,zrop_bank)))

$(eval $(call copy_view,$(views_top)/zrop.gds,$(RELEASED_DIR)/6_final.gds,zrop))
$(eval $(call copy_view,$(views_top)/zrop.v,$(RELEASED_DIR)/6_final.v,zrop))

# Parasitics
# Both levels hand off the extraction that their final timing reads, made
# from the DEF as sign-off makes it. The kit has one set of extraction
# rules, so one extraction serves every corner, and the other corners'
# files are links to the SS file. The bank's Liberty views are written in
# its final stage on the router's own extraction, which has more
# capacitance, so they stay a little slower than this SPEF would make them.
$(eval $(call copy_view,$(views_bank)/zrop_bank_ss.spef,$(bank_DIR)/6_final_rcx.spef,zrop_bank))
$(eval $(call copy_view,$(views_top)/zrop_ss.spef,$(RELEASED_DIR)/6_final_rcx.spef,zrop))

$(views_bank)/zrop_bank_tt.spef $(views_bank)/zrop_bank_ff.spef: $(views_bank)/zrop_bank_ss.spef
	@ln -f $< $@

$(views_top)/zrop_ff.spef: $(views_top)/zrop_ss.spef
	@ln -f $< $@

# Spare cells, one line a cell with its module, place and orientation
$(views_bank)/zrop_bank_spares.txt: $(VIEWS_WORK)/stamps/zrop_bank flow/views/spare_list.py
	@mkdir -p $(@D)
	@python3 flow/views/spare_list.py --def $(bank_DIR)/6_final.def --level zrop_bank --out $@

# The released top's list gives each spare that its change used the role
# that the change's stage wrote.
$(views_top)/zrop_spares.txt: $(VIEWS_WORK)/stamps/zrop flow/views/spare_list.py $(RELEASED_SPARE_ROLES)
	@mkdir -p $(@D)
	@python3 flow/views/spare_list.py --def $(RELEASED_DIR)/6_final.def --level zrop \
	  $(if $(RELEASED_SPARE_ROLES),--roles $(RELEASED_SPARE_ROLES)) --out $@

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
# $(call handoff_sdc,LEVEL,L,GRADE) writes LEVEL_GRADE_func.sdc and
# LEVEL_GRADE_shift.sdc. OpenROAD opens the final DEF once for each corner,
# as the final timing does, and reads the level's constraints in the mode
# with the grade's core period. The slow session's plain SDC, the -min delays
# of the fast one and the clock arrivals at their reference registers then
# give the stand-alone file.
views_bank_lefs     = $(bank_final_lefs)
views_released_lefs = $(top_final_lefs)
define handoff_sdc
$(VIEWS_DIR)/$(1)/$(1)_$(3)_%.sdc: $(VIEWS_WORK)/stamps/$(1) $($(2)_SDC) scripts/handoff_sdc.tcl scripts/handoff_sdc.py \
    $(filter $(VIEWS_DIR)/%,$(views_$(2)_libs_ss) $(views_$(2)_libs_ff))
	@mkdir -p $(VIEWS_WORK)/$(1) $(VIEWS_WORK)/logs $$(@D)
	@echo "views: $(1) constraints, $(3) grade ($(VIEWS_PERIOD_$(3)) ps), $$*"
	@for corner in slow fast; do \
	  if [ $$$$corner = slow ]; then libs="$(views_$(2)_libs_ss)"; other=""; \
	  else libs="$(views_$(2)_libs_ff)"; other=$(VIEWS_WORK)/$(1)/$(1)_$(3)_$$*_slow_raw.sdc; fi; \
	  SIGNOFF_MODE=$$* CORE_PERIOD=$(VIEWS_PERIOD_$(3)) SDC_FILE=$($(2)_SDC) CORNER_NAME=$$$$corner OTHER_RAW=$$$$other \
	  DEF_FILE=$($(2)_DIR)/6_final.def LEF_FILES="$$(views_$(2)_lefs)" LIB_FILES="$$$$libs" \
	  STAGE_OUT=$(VIEWS_WORK)/$(1)/$(1)_$(3)_$$*_$$$${corner}_raw.sdc \
	  ARRIVALS=$(VIEWS_WORK)/$(1)/$(1)_$(3)_$$*_$$$${corner}_arrivals.tsv PORTS=$(VIEWS_WORK)/$(1)/$(1)_$(3)_$$*_ports.txt \
	  SPEF_FILE=$($(2)_DIR)/6_final_rcx.spef \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/handoff_sdc.tcl \
	    > $(VIEWS_WORK)/logs/$(1)_$(3)_$$*_$$$${corner}_sdc.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/logs/$(1)_$(3)_$$*_$$$${corner}_sdc.log; exit 1; }; \
	done
	@python3 scripts/handoff_sdc.py --raw $(VIEWS_WORK)/$(1)/$(1)_$(3)_$$*_slow_raw.sdc \
	  --raw-min $(VIEWS_WORK)/$(1)/$(1)_$(3)_$$*_fast_raw.sdc \
	  --arrivals $(VIEWS_WORK)/$(1)/$(1)_$(3)_$$*_slow_arrivals.tsv $(VIEWS_WORK)/$(1)/$(1)_$(3)_$$*_fast_arrivals.tsv \
	  --ports $(VIEWS_WORK)/$(1)/$(1)_$(3)_$$*_ports.txt \
	  --level $(1) --mode $$* --grade $(3) --period $(VIEWS_PERIOD_$(3)) \
	  --source $($(2)_SDC) --database $($(2)_DIR)/6_final.odb --out $$@
endef

# The released top level is the top's design in the released results.
released_TOP    := $(top_TOP)
released_SDC    := $(top_SDC)
released_LAYERS := $(top_LAYERS)
released_DIR    := $(RELEASED_DIR)
views_released_libs_ss := $(views_top_libs_ss)
views_released_fast    := $(views_top_fast)
views_released_libs_ff := $(views_top_libs_ff)

$(foreach grade,$(VIEWS_GRADES),\
  $(eval $(call handoff_sdc,zrop_bank,bank,$(grade)))\
  $(eval $(call handoff_sdc,zrop,released,$(grade))))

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
	@STAGE_IN=$(RELEASED_DIR)/6_final.odb STAGE_OUT=$(VIEWS_WORK)/zrop/zrop_abstract.lef \
	  $(call PNR_RUN,$(VIEWS_WORK)/logs/zrop_lef,flow/views/abstract.tcl)
	@python3 flow/views/abstract_obs.py --def $(RELEASED_DIR)/6_final.def --tech-lef $(TECH_LEF) \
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
	  STAGE_IN=$(RELEASED_DIR)/6_final.odb STAGE_OUT=$@ SPEF_FILE=$(views_top)/zrop_ss.spef CORNER=$* \
	  LIB_FILES="$(views_top_libs_$*)" \
	  $(call PNR_VIEW_RUN,$(VIEWS_WORK)/logs/zrop_$*_lib,flow/views/timing_view.tcl)

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------
views_sdc_names   = $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(1)_$(grade)_$(mode).sdc))
views_bank_files := $(addprefix $(views_bank)/zrop_bank,.gds .lef .v _spares.txt) \
                    $(foreach corner,$(VIEWS_CORNERS),$(views_bank)/zrop_bank_$(corner).lib $(views_bank)/zrop_bank_$(corner).spef) \
                    $(addprefix $(views_bank)/,$(call views_sdc_names,zrop_bank))
views_top_files  := $(addprefix $(views_top)/zrop,.gds .lef .v _ss.spef _ff.spef _spares.txt) \
                    $(foreach corner,$(VIEWS_CORNERS),$(views_top)/zrop_$(corner).lib) \
                    $(addprefix $(views_top)/,$(call views_sdc_names,zrop))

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

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# The views are read as they stand, as an integrator would, each in a fresh
# session: the LEF files, the Liberty files, the GDS files, and the timing
# of each level at each grade from its netlist, SPEF and constraints with
# the kit and the bank's hand-off views. A missing or unreadable view fails,
# and so does a worst slack in func that is negative or differs from the
# grade's row of the flow's final table by more than VIEWS_SLACK_TOLERANCE
# ps (setup at SS, hold at FF). Shift setup at SS is shown beside the
# flow's figure and not judged, because a max delay that ignores clock
# latency drops the reference register's arrival from a port delay in the
# flow but cannot drop it from a resolved one. The hand-off delays
# lose the clock common-path credit that the reference register gives the
# paths to output ports, which lowers their slack by up to a few tens of
# ps, so a lower slack into an output port is reported and passes while it
# stays positive. Each CHECK_ variable names one view, so that a bad copy
# can stand in for it.
VIEWS_SLACK_TOLERANCE ?= 5

CHECK_BANK_LEF  ?= $(views_bank)/zrop_bank.lef
CHECK_BANK_GDS  ?= $(views_bank)/zrop_bank.gds
CHECK_BANK_V    ?= $(views_bank)/zrop_bank.v
CHECK_TOP_LEF   ?= $(views_top)/zrop.lef
CHECK_TOP_GDS   ?= $(views_top)/zrop.gds
CHECK_TOP_V     ?= $(views_top)/zrop.v
$(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),\
  $(eval CHECK_BANK_SDC_$(grade)_$(mode) ?= $(views_bank)/zrop_bank_$(grade)_$(mode).sdc)\
  $(eval CHECK_TOP_SDC_$(grade)_$(mode) ?= $(views_top)/zrop_$(grade)_$(mode).sdc)))
$(foreach corner,$(VIEWS_CORNERS),\
  $(eval CHECK_BANK_LIB_$(corner) ?= $(views_bank)/zrop_bank_$(corner).lib)\
  $(eval CHECK_BANK_SPEF_$(corner) ?= $(views_bank)/zrop_bank_$(corner).spef)\
  $(eval CHECK_TOP_LIB_$(corner) ?= $(views_top)/zrop_$(corner).lib))
CHECK_TOP_SPEF_ss ?= $(views_top)/zrop_ss.spef
CHECK_TOP_SPEF_ff ?= $(views_top)/zrop_ff.spef
CHECK_TOP_SPEF_tt ?= $(CHECK_TOP_SPEF_ss)

check_libs  := $(foreach corner,$(VIEWS_CORNERS),$(CHECK_BANK_LIB_$(corner)) $(CHECK_TOP_LIB_$(corner)))
check_sdcs  := $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),\
                 $(CHECK_BANK_SDC_$(grade)_$(mode)) $(CHECK_TOP_SDC_$(grade)_$(mode))))
check_views := $(CHECK_BANK_LEF) $(CHECK_BANK_GDS) $(CHECK_BANK_V) $(CHECK_TOP_LEF) $(CHECK_TOP_GDS) $(CHECK_TOP_V) \
               $(check_sdcs) $(check_libs) \
               $(foreach corner,$(VIEWS_CORNERS),$(CHECK_BANK_SPEF_$(corner))) $(CHECK_TOP_SPEF_ss) $(CHECK_TOP_SPEF_ff)

# The flow's final timing tables
CHECK_BANK_TABLE ?= $(bank_DIR)/reports/6_final_signoff.txt
CHECK_TOP_TABLE  ?= $(RELEASED_DIR)/reports/6_final_signoff.txt

check_kit_libs_ss := $(LIB_FILES)
check_kit_libs_tt := $(call corner_cell_libs,TT) $(MACRO_LIBS)
check_kit_libs_ff := $(call corner_cell_libs,FF) $(MACRO_LIBS)

# $(call check_sdc,SDC,NETLIST,LEVEL,GRADE,MODE) checks one hand-off SDC, in
# func with the core clock at the grade's period.
check_sdc = python3 flow/views/check_views.py sdc --sdc $(1) --netlist $(2) --top $(3) \
  $(if $(filter func,$(5)),--clock clk=$(VIEWS_PERIOD_$(4)))

# $(call readback,LEVEL,GRADE,CORNER,MODE,NETLIST,SDC,SPEF,MORE_LEF,MORE_LIB)
readback = echo "views-check: $(1) timing at grade $(2) in $(4) at $(3)" && \
  TOP=$(1) NETLIST=$(5) SDC_FILE=$(6) SPEF_FILE=$(7) \
  LEF_FILES="$(LEF_FILES) $(8)" LIB_FILES="$(check_kit_libs_$(3)) $(9)" STAGE_OUT=$(VIEWS_CHECK_DIR)/$(1)_$(2)_$(3)_$(4).txt \
  $(call PNR_VIEW_RUN,$(VIEWS_CHECK_DIR)/logs/$(1)_$(2)_$(3)_$(4),flow/views/readback.tcl)

# $(call readback_bank,GRADE,CORNER,MODE), and readback_top for the top
readback_bank = $(call readback,zrop_bank,$(1),$(2),$(3),$(CHECK_BANK_V),$(CHECK_BANK_SDC_$(1)_$(3)),$(CHECK_BANK_SPEF_$(2)))
readback_top  = $(call readback,zrop,$(1),$(2),$(3),$(CHECK_TOP_V),$(CHECK_TOP_SDC_$(1)_$(3)),$(CHECK_TOP_SPEF_$(2)),$(CHECK_BANK_LEF),$(CHECK_BANK_LIB_$(2)))

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)/logs
	@rm -f $(VIEWS_CHECK_DIR)/*.txt
	@for file in $(check_views); do \
	  test -s $$file || { echo "views-check: FAIL: $$file is missing or empty"; exit 1; }; \
	done
	@echo "views-check: LEF files"
	@LEF_FILES="$(TECH_LEF) $(CHECK_BANK_LEF) $(CHECK_TOP_LEF)" STAGE_OUT=$(VIEWS_CHECK_DIR)/lef_shapes.txt \
	  $(call PNR_VIEW_RUN,$(VIEWS_CHECK_DIR)/logs/lef,flow/views/lef_shapes.tcl)
	@python3 flow/views/check_views.py lef --shapes $(VIEWS_CHECK_DIR)/lef_shapes.txt --tech-lef $(TECH_LEF) \
	  --top-layer $(TOP_MESH_LAYER) --bank zrop_bank $(CHECK_BANK_V) $(bank_DIR)/6_final.def --top zrop $(CHECK_TOP_V) $(RELEASED_DIR)/6_final.def
	@echo "views-check: constraints"
	@$(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),\
	  $(call check_sdc,$(CHECK_BANK_SDC_$(grade)_$(mode)),$(CHECK_BANK_V),zrop_bank,$(grade),$(mode));\
	  $(call check_sdc,$(CHECK_TOP_SDC_$(grade)_$(mode)),$(CHECK_TOP_V),zrop,$(grade),$(mode));))
	@echo "views-check: Liberty files"
	@$(foreach corner,$(VIEWS_CORNERS),\
	  LIB_FILES="$(CHECK_BANK_LIB_$(corner)) $(CHECK_TOP_LIB_$(corner))" STAGE_OUT=$(VIEWS_CHECK_DIR)/lib_pins_$(corner).txt \
	  $(call PNR_VIEW_RUN,$(VIEWS_CHECK_DIR)/logs/libs_$(corner),flow/views/lib_pins.tcl);)
	@python3 flow/views/check_views.py libs --pins $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/lib_pins_$(corner).txt) \
	  --level zrop_bank $(CHECK_BANK_V) --level zrop $(CHECK_TOP_V) --files $(check_libs)
	@echo "views-check: GDS files"
	@$(or $(PYTHON_EXE),python3) flow/views/check_views.py gds --gds $(CHECK_BANK_GDS) --def $(bank_DIR)/6_final.def \
	  --lef $(LEF_FILES) $(CHECK_BANK_LEF) --empty '$(EMPTY_CELLS)'
	@$(or $(PYTHON_EXE),python3) flow/views/check_views.py gds --gds $(CHECK_TOP_GDS) --def $(RELEASED_DIR)/6_final.def \
	  --lef $(LEF_FILES) $(CHECK_BANK_LEF) --empty '$(EMPTY_CELLS)'
	@$(foreach grade,$(VIEWS_GRADES),\
	  $(call readback_bank,$(grade),ss,func); $(call readback_bank,$(grade),ff,func); \
	  $(call readback_bank,$(grade),tt,func); $(call readback_bank,$(grade),ss,shift);)
	@$(foreach grade,$(VIEWS_GRADES),\
	  $(call readback_top,$(grade),ss,func); $(call readback_top,$(grade),ff,func); \
	  $(call readback_top,$(grade),tt,func); $(call readback_top,$(grade),ss,shift);)
	@python3 flow/views/check_views.py timing --dir $(VIEWS_CHECK_DIR) --tolerance $(VIEWS_SLACK_TOLERANCE) \
	  --flow zrop_bank=$(CHECK_BANK_TABLE) --flow zrop=$(CHECK_TOP_TABLE) \
	  $(foreach grade,$(VIEWS_GRADES),--grade $(grade)=$(VIEWS_PERIOD_$(grade))) \
	  | tee $(VIEWS_CHECK_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case in tests/cases/views makes one bad view, or a bad copy of a
# flow table, from the present one, and the read-back must fail on it with
# the message that the case names.
VIEWS_CASES := $(wildcard tests/cases/views/*.json)

views-check-cases:
	@test -n "$(VIEWS_CASES)" || { echo "views-check-cases: no case in tests/cases/views"; exit 1; }
	@for case in $(VIEWS_CASES); do \
	  name=$$(basename $$case .json); dir=$(VIEWS_CHECK_DIR)/cases/$$name; \
	  settings=$$(python3 flow/views/cases.py $$case --views $(VIEWS_DIR) \
	    --file bank_table=$(CHECK_BANK_TABLE) --file top_table=$(CHECK_TOP_TABLE) --out $$dir) || exit 1; \
	  if $(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$$dir $$settings > $$dir/check.log 2>&1; then \
	    echo "views-check-cases: FAIL: $$name passed the read-back"; exit 1; \
	  fi; \
	  expected=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
	  grep -qF "$$expected" $$dir/check.log || { echo "views-check-cases: FAIL: $$name failed without \"$$expected\""; tail -n 5 $$dir/check.log; exit 1; }; \
	  echo "views-check-cases: $$name fails as expected: $$(grep -F "$$expected" $$dir/check.log | head -n 1)"; \
	done

# ----------------------------------------------------------------------------
# Release floorplan
# ----------------------------------------------------------------------------
# The outlines, pins, pin order, SRAM places and bank placements in the views
# must stay as in release 1.3. The reference was extracted once from the
# views of release 1.3, since a fresh checkout has none to compare with.
FLOORPLAN_REFERENCE := tests/cases/release_floorplan/release_1_3_floorplan.json
FLOORPLAN_LOG       := $(VIEWS_CHECK_DIR)/release_floorplan.log

.PHONY: views-floorplan test-release-floorplan

views-floorplan:
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	@set -o pipefail; $(or $(PYTHON_EXE),python3) flow/views/release_floorplan.py compare --views $(VIEWS_DIR) \
	  --reference $(FLOORPLAN_REFERENCE) --lef $(LEF_FILES) 2>&1 | tee $(FLOORPLAN_LOG)

test-release-floorplan:
	@python3 tests/test_release_floorplan.py
