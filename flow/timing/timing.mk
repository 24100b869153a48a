# ============================================================================
# timing.mk : final timing of both levels as sign-off times it
# ============================================================================

# Each level's final layout is timed in one session per mode and corner,
# and the table of all four is the figure that closure reads. The flow's own
# final reports time both corners in one session.
FINAL_MODES   := func shift
FINAL_CORNERS := ss ff

bank_final_libs_ss := $(LIB_FILES)
bank_final_libs_ff := $(call corner_cell_libs,FF) $(MACRO_LIBS)
top_final_libs_ss  := $(LIB_FILES) $(call bank_lib,ss)
top_final_libs_ff  := $(call corner_cell_libs,FF) $(MACRO_LIBS) $(call bank_lib,ff)

# $(call final_timing,L,DIR) for level L with its results in DIR
define final_timing
$(2)/reports/6_final_signoff_%.txt: $(2)/6_final.odb $$($(1)_SDC) flow/timing/signoff_corner.tcl $$(PNR_VIEW_HOOKS)
	@mode=$$(word 1,$$(subst _, ,$$*)); corner=$$(word 2,$$(subst _, ,$$*)); \
	  TOP=$$($(1)_TOP) SDC_FILE=$$($(1)_SDC) SIGNOFF_MODE=$$$$mode CORNER=$$$$corner \
	  STAGE_IN=$(2)/6_final.odb STAGE_OUT=$$@ SPEF_FILE=$(2)/6_final.spef \
	  LIB_FILES="$$($(1)_final_libs_$$(word 2,$$(subst _, ,$$*)))" \
	  $$(call PNR_VIEW_RUN,$(2)/logs/signoff_$$*,flow/timing/signoff_corner.tcl)

$(2)/reports/6_final_signoff.txt: $(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(2)/reports/6_final_signoff_$(mode)_$(corner).txt))
	@{ printf '%-6s %-6s %12s %12s %12s %12s\n' mode corner "setup ps" "setup tns" "hold ps" "hold tns"; cat $$^; } > $$@
	@echo "$(1): final timing by mode and corner"; cat $$@
endef

$(eval $(call final_timing,bank,$(bank_DIR)))
$(eval $(call final_timing,top,$(top_DIR)))

.PHONY: bank-final-timing top-final-timing
bank-final-timing: $(bank_DIR)/reports/6_final_signoff.txt
top-final-timing: $(top_DIR)/reports/6_final_signoff.txt
