# ============================================================================
# zrop.toml : sign-off configuration of the top level, 1.1 GHz
# ============================================================================

include = ["signoff/zrop.limits.toml", "signoff/parts/zrop.toml"]
design  = "design.json"

[vars]
bank_views  = "build/zrop_bank/views"
bank_report = "build/signoff/zrop_bank/report.json"

[files]
synth = "build/zrop/1_synth.v"
def   = "build/zrop/6_final.def"
gds   = "build/zrop/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/zrop.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/zrop.sdc"]
vars = { CORE_PERIOD = "909" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The specification's budgets hold the functional ports in func and the
# scan ports in shift. The constraints keep the same budgets for the
# functional ports in shift, give the clk scan chains the west edge budget
# and chain 8 the APB budget in func, and count presetn as an APB input.
# rst_n is bounded by set_max_delay alone, and scan_en and scan_mode hold
# still outside shift.
[[timing.port]]
name      = "fab_*"
modes     = ["shift"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "stat_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "presetn"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_mode"
modes     = ["func"]
input_ns  = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_in[8]"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 4.0]
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*clk"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each bank counts at the larger of its own sign-off power (32.12 mW, bank
# testbench) and its share of the flat power of the workload's steady state
# (32.57 mW, make flat-power), rounded up.
[power]
macro_mw.zrop_bank = 32.6

# ----------------------------------------------------------------------------
# Stencil mark and tile ranges
# ----------------------------------------------------------------------------
# Captures with and without a stencil surface in turn, a descriptor offered
# while a capture waits, and ranges at their limits in every bank pair.
[[extra_bench]]
top      = "zrop_mark_tb"
files    = ["tb/zrop_tb_pkg.sv", "tb/zrop_tb_apb.sv", "tb/zrop_tb_fabric.sv", "tests/top_mark/zrop_mark_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +idle=600", "+seed=3 +early"]

# ----------------------------------------------------------------------------
# Tile hold
# ----------------------------------------------------------------------------
# Rates on tiles whose indices differ, and copies of one tile back to back
# beside tiles one bit away, and with the write port held back beside tiles
# several bits away.
[[extra_bench]]
top      = "zrop_hold_tb"
files    = ["tb/zrop_tb_pkg.sv", "tb/zrop_tb_apb.sv", "tb/zrop_tb_fabric.sv", "tests/top_hold/zrop_hold_tb.sv"]
plusargs = ["+test=rows", "+test=scatter +latency=1", "+test=scatter +latency=12", "+test=same +seed=1",
            "+test=same +seed=2", "+test=stall +seed=1", "+test=stall +seed=2 +latency=12",
            "+test=stall +seed=3 +reads"]

# ----------------------------------------------------------------------------
# Partial copies and bank merges
# ----------------------------------------------------------------------------
# A merge entry held past its slot's close in one bank, so that bank's range
# message comes last and the next partial write takes another entry.
[[extra_bench]]
top      = "zrop_merge_tb"
files    = ["tb/zrop_tb_pkg.sv", "tb/zrop_tb_apb.sv", "tb/zrop_tb_fabric.sv", "tests/top_merge/zrop_merge_tb.sv"]
plusargs = ["+test=tail +seed=1", "+test=tail +seed=2 +fills=30", "+test=merge +seed=3", "+test=empty +seed=4"]

# ----------------------------------------------------------------------------
# Power goal
# ----------------------------------------------------------------------------
# Release 2.1 draws no more than release 2.0's sign-off power at 909 ps.
[[goal]]
figure = "power_mw"
max    = 176.50
