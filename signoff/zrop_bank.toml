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
# 909 ps period lie outside the bank on every port. The scan ports have
# 4 ns outside the bank in shift.
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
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

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
[[extra_bench]]
top   = "zrop_bank_tb"
files = [
  "rtl/zrop_pkg.sv",
  "rtl/lib/zrop_clock_gate.sv",
  "rtl/lib/zrop_reset_sync.sv",
  "rtl/lib/zrop_sram_256x128.sv",
  "rtl/lib/zrop_sram_256x32.sv",
  "rtl/lib/zrop_sync.sv",
  "rtl/bank/zrop_bank.sv",
  "rtl/bank/zrop_bank_convert.sv",
  "rtl/bank/zrop_bank_drain.sv",
  "rtl/bank/zrop_bank_lane.sv",
  "rtl/bank/zrop_bank_merge.sv",
  "rtl/bank/zrop_bank_order.sv",
  "rtl/bank/zrop_bank_range.sv",
  "rtl/bank/zrop_bank_resolve.sv",
  "rtl/bank/zrop_bank_sram_pair.sv",
  "tb/zrop_tb_pkg.sv",
  "tb/zrop_bank_tb_pkg.sv",
  "tb/zrop_bank_tb_response.sv",
  "tb/zrop_bank_tb.sv",
]
plusargs = [
  "+test=formats",
  "+test=halves +seed=1",
  "+test=close +seed=2",
  "+test=limit +seed=3",
  "+test=lost_byte",
  "+test=overflow",
  "+test=s8 +seed=4",
  "+test=reopen +seed=5",
  "+test=random +seed=6",
  "+test=random +seed=7",
]
