# ============================================================================
# top_synth.mk : synthesis command line of the top level
# ============================================================================

# The top reads the bank as a box with its own timing view, so it has its
# own script. Inputs come from the environment, as for the bank.
TOP_SYNTH_SCRIPT := tools/top_synth.tcl
TOP_SYNTH_RUN     = $(SYNTH) --run-record $(1).run.json $(TOP_SYNTH_SCRIPT) > $(1).log 2>&1 \
                    || { tail -n 40 $(1).log; exit 1; }
