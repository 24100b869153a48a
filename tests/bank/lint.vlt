// ============================================================================
// lint.vlt : lint waivers for the bank partition
// ============================================================================

`verilator_config

// The shared package also holds the spine's codes and sizes.
lint_off -rule UNUSEDPARAM -file "*zrop_pkg.sv"
