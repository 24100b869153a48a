# ============================================================================
# check.mk : presence of the synthesis, layout, simulation and equivalence tools
# ============================================================================

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
