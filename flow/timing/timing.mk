# ============================================================================
# timing.mk : final timing of both levels as sign-off times it
# ============================================================================

# Each level's final layout is extracted and timed as sign-off does it: the
# parasitics come from the DEF and the LEFs in one OpenROAD session, and each
# mode and corner is timed in a session of its own, at both speed grades.
# The router's own extraction gave 7.6% more capacitance than sign-off's on
# the same layout, and its timer read the bank's setup 4.8 ps short of
# sign-off's with sign-off's parasitics, so these sessions run in OpenROAD,
# as sign-off does.
FINAL_MODES   := func shift
FINAL_CORNERS := ss ff
FINAL_GRADES  := 833 909

bank_final_libs_ss := $(LIB_FILES)
bank_final_libs_ff := $(call corner_cell_libs,FF) $(MACRO_LIBS)
top_final_libs_ss  := $(LIB_FILES) $(call bank_lib,ss)
top_final_libs_ff  := $(call corner_cell_libs,FF) $(MACRO_LIBS) $(call bank_lib,ff)
bank_final_lefs     = $(LEF_FILES)
top_final_lefs      = $(LEF_FILES) $(BANK_LEF)

# $(call final_timing,L,DIR) for level L with its results in DIR
define final_timing
$(2)/6_final_rcx.spef: $(2)/6_final.odb flow/timing/extract.tcl $(RCX_RULES) $(RC_TCL)
	@echo "$(1): extraction as sign-off does it"
	@DEF_FILE=$(2)/6_final.def SPEF_FILE=$$@ LEF_FILES="$$($(1)_final_lefs)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/timing/extract.tcl \
	  > $(2)/logs/6_final_rcx.log 2>&1 || { tail -n 20 $(2)/logs/6_final_rcx.log; rm -f $$@; exit 1; }

$(2)/reports/6_final_signoff_%.txt: $(2)/6_final_rcx.spef $$($(1)_SDC) flow/timing/signoff_corner.tcl
	@grade=$$(word 1,$$(subst _, ,$$*)); mode=$$(word 2,$$(subst _, ,$$*)); corner=$$(word 3,$$(subst _, ,$$*)); \
	  SDC_FILE=$$($(1)_SDC) SIGNOFF_MODE=$$$$mode CORNER=$$$$corner CORE_PERIOD=$$$$grade \
	  DEF_FILE=$(2)/6_final.def SPEF_FILE=$(2)/6_final_rcx.spef STAGE_OUT=$$@ \
	  LEF_FILES="$$($(1)_final_lefs)" LIB_FILES="$$($(1)_final_libs_$$(word 3,$$(subst _, ,$$*)))" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/timing/signoff_corner.tcl \
	  > $(2)/logs/signoff_$$*.log 2>&1 || { tail -n 20 $(2)/logs/signoff_$$*.log; rm -f $$@; exit 1; }

$(2)/reports/6_final_signoff.txt: $(foreach grade,$(FINAL_GRADES),$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(2)/reports/6_final_signoff_$(grade)_$(mode)_$(corner).txt)))
	@{ printf '%-6s %-6s %-6s %12s %12s %12s %12s\n' period mode corner "setup ps" "setup tns" "hold ps" "hold tns"; cat $$^; } > $$@
	@echo "$(1): final timing by period, mode and corner"; cat $$@
endef

$(eval $(call final_timing,bank,$(bank_DIR)))
$(eval $(call final_timing,top,$(top_DIR)))

.PHONY: bank-final-timing top-final-timing
bank-final-timing: $(bank_DIR)/reports/6_final_signoff.txt
top-final-timing: $(top_DIR)/reports/6_final_signoff.txt
