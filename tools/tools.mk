# ============================================================================
# tools.mk : tool names and command lines for every step
# ============================================================================

# Tools
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Versions, which every stage stamp carries
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)

# Synthesis
# The script takes its inputs from the environment, as the Makefile exports
# them. A failed run prints the end of its log.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT) > $(1).log 2>&1 \
                || { tail -n 40 $(1).log; exit 1; }

# Layout
# Each stage is one session of the router, which runs the stage script
# inside tools/stage.tcl. Under --no-guess a constraint that matches nothing,
# or anything else that the router would drop or guess, stops the stage. The
# router's .odb is its own format, so the stages hand DEF to other programs.
PNR_RUN       = STAGE_SCRIPT=$(2) $(PNR) --no-guess -no_init -no_splash -exit -threads $(THREADS) \
                tools/stage.tcl > $(1).log 2>&1 || { tail -n 40 $(1).log; exit 1; }
PNR_HOOKS     := tools/stage.tcl

# A metal-only change ends its session with the router's own commands for
# held layers and untimed routes, which tools/eco_route.tcl holds.
PNR_ECO_ROUTE := tools/eco_route.tcl

# Sessions on the hand-off views run inside tools/view_stage.tcl, which ends
# them on their timing and lets pass what timing models leave out.
PNR_VIEW_RUN  = STAGE_SCRIPT=$(2) $(PNR) --no-guess -no_init -no_splash -exit -threads $(THREADS) \
                tools/view_stage.tcl > $(1).log 2>&1 || { tail -n 40 $(1).log; exit 1; }
PNR_VIEW_HOOKS := tools/view_stage.tcl $(PNR_HOOKS)

# Equivalence
# tools/equiv.py writes the reference and the job from tools/equiv_job.yaml,
# takes its inputs from the environment and passes the checker's exit on, so
# that only exit 0 passes.
EQUIV_FILES := tools/equiv.py tools/equiv_job.yaml
EQUIV_RUN    = python3 tools/equiv.py > $(1).log 2>&1 || { tail -n 40 $(1).log; exit 1; }
