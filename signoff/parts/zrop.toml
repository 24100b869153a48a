# ============================================================================
# zrop.toml : top level sign-off settings of both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The RTL ties every bank's scan inputs to 0, and the stitch joins them to
# the top's scan inputs and to the first bank's scan outputs. A bank reads
# them only while scan_en is 1, so they are held at the RTL's 0.
[[inserted]]
hold   = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine flip-flops are swapped in after the floorplan and the nine chains stitched through the banks after global placement"

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_regs.irq_enable"]
to     = ["u_control.u_completion.u_irq_enable_sync.stage1"]
reason = "CTRL.irq_enable is a single register bit that software sets, and clk reads it only through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_regs.error_irq_enable"]
to     = ["u_control.u_completion.u_error_irq_enable_sync.stage1"]
reason = "CTRL.error_irq_enable is a single register bit that software sets, and clk reads it only through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_regs.irq_stretch"]
to     = ["u_control.u_completion.u_irq_stretch_sync.stage1"]
reason = "CTRL.irq_stretch is a single register bit that software sets, and clk reads it only through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_settings_cdc.capture_request_n", "u_control.u_settings_cdc.capture_idle"]
reason = "the request level of the settings capture (pclk) and the idle level that answers it (clk) are single registers, each read on the other clock through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_status_cdc.request_toggle", "u_control.u_status_cdc.acknowledge_toggle"]
reason = "the request toggle of the status handshake (clk) and its acknowledge toggle (pclk) are single registers, each read on the other clock through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_settings_cdc.settings_hold"]
to     = ["u_control.u_settings_cdc.captured_settings"]
reason = "the hold register is loaded only by a start taken while no capture is pending and stays still until that capture ends, and clk copies it only on the capture that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_status_cdc.snapshot"]
to     = ["u_control.u_status_cdc.received"]
reason = "the snapshot is loaded only once the previous one is acknowledged and stays still until the next, and pclk copies it only on the synchronized request toggle"

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously, and presetn is named here since
# the constraints time it as an APB input.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "asserted asynchronously and released through the clk reset synchronizer, and through a second one on pclk for the pclk side of both handshakes"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
reason = "asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "presetn"]
reason = "scan_mode bypasses the three reset synchronizers in test, so both reset ports reach their registers directly and are held inactive while the chains shift"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The routed bank's hand-off: its abstract, its GDS and one timing view per
# corner, each written in a session of that corner alone, without the
# driving cell of its clock. Before the bank is routed, -D bank_views=
# build/zrop/bank names the views that the top writes from the placed bank.
# The bank's sign-off of the same grade stands for it (bank_report).
[[macro]]
name   = "zrop_bank"
lef    = "$bank_views/zrop_bank.lef"
gds    = "build/zrop_bank/6_final.gds"
lib    = { slow = "$bank_views/zrop_bank_ss.lib", typical = "$bank_views/zrop_bank_tt.lib", fast = "$bank_views/zrop_bank_ff.lib" }
report = "$bank_report"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Feed points on the M9 straps, 50 um apart with VSS half a pitch from VDD,
# as the grid stage writes them to build/zrop/reports/feed_points.toml. The
# two points of each net that would fall in the notch stand on the straps
# just north of its corners.
[power]
sources.VDD = [
  ["M9",   12.1,  12.5], ["M9",   12.1,  62.5], ["M9",   12.1, 112.5], ["M9",   12.1, 162.5],
  ["M9",   63.3,  12.5], ["M9",   63.3,  62.5], ["M9",   63.3, 112.5], ["M9",   63.3, 162.5],
  ["M9",  114.5,  12.5], ["M9",  114.5,  62.5], ["M9",  114.5, 112.5], ["M9",  114.5, 162.5],
  ["M9",  165.7,  62.5], ["M9",  165.7, 112.5], ["M9",  165.7, 162.5], ["M9",  210.5,  62.5],
  ["M9",  210.5, 112.5], ["M9",  210.5, 162.5], ["M9",  261.7,  12.5], ["M9",  261.7,  62.5],
  ["M9",  261.7, 112.5], ["M9",  261.7, 162.5], ["M9",  312.9,  12.5], ["M9",  312.9,  62.5],
  ["M9",  312.9, 112.5], ["M9",  312.9, 162.5], ["M9",  364.1,  12.5], ["M9",  364.1,  62.5],
  ["M9",  364.1, 112.5], ["M9",  364.1, 162.5], ["M9",  146.5,  44.1], ["M9",  248.9,  44.1],
]
sources.VSS = [
  ["M9",   34.5,  37.5], ["M9",   34.5,  87.5], ["M9",   34.5, 137.5], ["M9",   34.5, 187.5],
  ["M9",   85.7,  37.5], ["M9",   85.7,  87.5], ["M9",   85.7, 137.5], ["M9",   85.7, 187.5],
  ["M9",  136.9,  37.5], ["M9",  136.9,  87.5], ["M9",  136.9, 137.5], ["M9",  136.9, 187.5],
  ["M9",  188.1,  87.5], ["M9",  188.1, 137.5], ["M9",  188.1, 187.5], ["M9",  239.3,  87.5],
  ["M9",  239.3, 137.5], ["M9",  239.3, 187.5], ["M9",  290.5,  37.5], ["M9",  290.5,  87.5],
  ["M9",  290.5, 137.5], ["M9",  290.5, 187.5], ["M9",  335.3,  37.5], ["M9",  335.3,  87.5],
  ["M9",  335.3, 137.5], ["M9",  335.3, 187.5], ["M9",  386.5,  37.5], ["M9",  386.5,  87.5],
  ["M9",  386.5, 137.5], ["M9",  386.5, 187.5], ["M9",  149.7,  47.3], ["M9",  245.7,  47.3],
]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["fab_wr_addr[0]", "fab_wr_addr[1]", "fab_wr_addr[2]", "fab_wr_addr[3]", "fab_wr_addr[4]"]
reason = "write beats are 32-byte aligned, so the low five address bits are always 0"
