# ============================================================================
# sim.mk : simulator command lines for the project's own checks
# ============================================================================

# The checks fill in {files}, a file list with its plusargs, and {top}, the
# bench module. Every run is four-state and starts from X. Netlists run on
# the kit's cell models with their timing left out.
SIM_THREADS ?= 4
SIM_RTL      = $(SIM) sim --threads $(SIM_THREADS) -f {files} --top {top}
SIM_GATE     = $(SIM) sim -nospecify --threads $(SIM_THREADS) -f {files} --top {top}

# Power runs add {harness}, a second top that watches the bench. The design
# {dut} starts from a two-state power-up drawn from {seed}, as sign-off's
# activity run does, because registers without a reset would otherwise stay
# X and show no toggles.
SIM_GATE_POWER = $(SIM) sim -nospecify --threads $(SIM_THREADS) --two-state=random:{seed} --two-state-module {dut} \
                 -f {files} --top {top} --top {harness}
