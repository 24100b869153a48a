// ============================================================================
// lint.vlt : lint waivers for the engine back half
// ============================================================================

`verilator_config

// The shared package holds constants for every unit of the engine
lint_off -rule UNUSEDPARAM -file "*/rtl/zrop_pkg.sv"

// The front's package also gives the record count that the back sizes its
// queue with
lint_off -rule UNUSEDPARAM -file "*/rtl/spine/zrop_front_pkg.sv"
