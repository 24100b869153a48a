# ============================================================================
# zrop_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/zrop_bank.limits.toml"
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

[[mode]]
name = "shift"
sdc  = ["constraints/zrop_bank.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The bank's own budgets, derived from the top floorplan: 600 ps of the
# 909 ps period lie outside the bank on every port, and at least 25 ps on
# every input, a spine register's clock-to-output at FF. The scan ports
# have 4 ns outside the bank in shift. The first row that matches a port
# binds, so the scan row comes first.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.025, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.025, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
