# ============================================================================
# sim.mk : simulator and lint command lines of the project's checks
# ============================================================================

# The checks fill in {files}, a file list with its plusargs, and {top}, the
# bench module. Every run is four-state and starts from X. Netlists run on
# the kit's cell models with their timing left out.
SIM_THREADS ?= 4
SIM_RTL      = $(SIM) sim --threads $(SIM_THREADS) -f {files} --top {top}
SIM_GATE     = $(SIM) sim -nospecify --threads $(SIM_THREADS) -f {files} --top {top}

# Lint fills in the same {files} and {top}. The kit's clock gate cell stays a
# black box, because its model holds the latch that the rules refuse.
LINT_RTL     = $(SYNTH) lint --top {top} --rules chip --no-latches --blackbox ICGx1_ASAP7_75t_R -f {files}

# Power runs add {harness}, a second top that watches the bench. The design
# {dut} starts from a two-state power-up drawn from {seed}, as sign-off's
# activity run does, because registers without a reset would otherwise stay
# X and show no toggles.
SIM_GATE_POWER = $(SIM) sim -nospecify --threads $(SIM_THREADS) --two-state=random:{seed} --two-state-module {dut} \
                 -f {files} --top {top} --top {harness}
