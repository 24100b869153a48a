# ============================================================================
# zrop_bank_1200.toml : sign-off configuration of the bank partition, 1.2 GHz
# ============================================================================

include = ["signoff/zrop_bank_1200.limits.toml", "signoff/parts/zrop_bank.toml"]
design  = "designs/zrop_bank.json"

[files]
synth = "build/zrop_bank/1_synth.v"
def   = "build/zrop_bank/6_final.def"
gds   = "build/zrop_bank/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/zrop_bank.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/zrop_bank.sdc"]
vars = { CORE_PERIOD = "833" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The bank's own budgets, derived from the top floorplan: the bank keeps
# 309 ps of the period on the request and response buses and 250 ps on the
# settings and reset inputs, so 524 ps and 583 ps of 833 ps lie outside it,
# and at least 25 ps on every input, a spine register's clock-to-output at
# FF. The scan ports have 4 ns outside the bank in shift. The first row
# that matches a port binds, so the scan row comes first.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.025, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func", "shift"]
input_ns  = [0.025, 0.583]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
input_ns  = [0.025, 0.583]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.025, 0.524]
output_ns = [0.0, 0.524]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The activity comes from the bank testbench's first run, clocked at the
# grade's period.
[power]
workload = "test=formats +period_ns=0.833"

# ----------------------------------------------------------------------------
# Reads after idle stretches
# ----------------------------------------------------------------------------
# Each SRAM read in the first cycle after hundreds of idle cycles, drains
# with and without a stencil plane, and read-modify-write reads one cycle
# after the partial write (the design's own bench has none of the first).
[[extra_bench]]
top      = "zrop_bank_idle_tb"
files    = ["tests/bank_idle/zrop_bank_idle_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +idle=300"]

# ----------------------------------------------------------------------------
# Power goal
# ----------------------------------------------------------------------------
# Release 2.1 draws no more than release 2.0's sign-off power at 833 ps.
[[goal]]
figure = "power_mw"
max    = 43.06
