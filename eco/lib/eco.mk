# ============================================================================
# eco.mk : ECO library lookups on the released top
# ============================================================================

# An ECO script sources eco/lib/queries.tcl for its lookups and added cells,
# eco/lib/place_route.tcl to legalize and route them on a routed database,
# and eco/lib/leaf_arrivals.tcl to report the clock spread that it adds. A
# change to the RTL or the testbench goes in as a patch that make applies to
# a copy, whose design description eco/lib/design.py writes.
ECO_LIB     := eco/lib/queries.tcl eco/lib/place_route.tcl eco/lib/leaf_arrivals.tcl
ECO_PROBE   := build/eco_probe
eco_START   := $(top_DIR)/6_final.odb
eco_ENV      = TOP=$(top_TOP) SDC_FILE=$(top_SDC) ROUTING_LAYERS=$(top_LAYERS) \
               LEF_FILES="$(LEF_FILES) $(BANK_LEF)" LIB_FILES="$(LIB_FILES) $(call bank_lib,ss)"

# ----------------------------------------------------------------------------
# Probe
# ----------------------------------------------------------------------------
# The probe finds by name what a change of the CTRL register would join, and
# the nearest unused spares of each kind, and writes them to probe.txt. It
# edits nothing.
.PHONY: eco-probe eco-bad-names

eco-probe:
	@mkdir -p $(ECO_PROBE)
	@rm -f $(ECO_PROBE)/probe.txt
	@$(eco_ENV) RESULTS=$(ECO_PROBE) STAGE_IN=$(eco_START) STAGE_OUT=$(ECO_PROBE)/probe.txt \
	  $(call PNR_RUN,$(ECO_PROBE)/probe,eco/lib/probe.tcl)
	@cat $(ECO_PROBE)/probe.txt

# ----------------------------------------------------------------------------
# Bad names
# ----------------------------------------------------------------------------
# Each case runs a copy of the probe with one name changed, and must stop
# with the message that it names before anything is written.
eco_BAD_NAMES := \
  'u_control.u_apb_regs.error_irq_enable$$_SDFFE_PP0P_|u_control.u_apb_regs.error_irq_enable_old$$_SDFFE_PP0P_|eco: no instance u_control.u_apb_regs.error_irq_enable_old' \
  'apb_pwdata\[2\]|apb_pwdata\[32\]|eco: no port apb_pwdata[32]' \
  'expect_master \[driver_of \[net_on $$sync_stage2 D\]\] NOR2x\*|expect_master [driver_of [net_on $$sync_stage2 D]] AND2x*|, not AND2x*'

eco-bad-names:
	@mkdir -p $(ECO_PROBE)/bad_names
	@for case in $(eco_BAD_NAMES); do \
	  IFS='|' read -r name wrong expected <<< "$$case"; \
	  script=$(ECO_PROBE)/bad_names/probe.tcl; \
	  sed "s/$$name/$$wrong/" eco/lib/probe.tcl > $$script; \
	  ! cmp -s $$script eco/lib/probe.tcl || { echo "eco-bad-names: $$name is not in the probe"; exit 1; }; \
	  rm -f $(ECO_PROBE)/bad_names/probe.txt; \
	  if ( $(eco_ENV) RESULTS=$(ECO_PROBE)/bad_names STAGE_IN=$(eco_START) STAGE_OUT=$(ECO_PROBE)/bad_names/probe.txt \
	       $(call PNR_RUN,$(ECO_PROBE)/bad_names/run,$$script) ) > /dev/null 2>&1; then \
	    echo "eco-bad-names: FAIL: the probe ran with $$wrong"; exit 1; \
	  fi; \
	  grep -qF "$$expected" $(ECO_PROBE)/bad_names/run.log || { echo "eco-bad-names: FAIL: no \"$$expected\" with $$wrong"; exit 1; }; \
	  test ! -e $(ECO_PROBE)/bad_names/probe.txt || { echo "eco-bad-names: FAIL: the probe wrote its report with $$wrong"; exit 1; }; \
	  echo "eco-bad-names: $$wrong stops the probe: $$(grep -F "$$expected" $(ECO_PROBE)/bad_names/run.log | head -n 1)"; \
	done
