# ============================================================================
# Makefile : lint and unit test of the engine back half
# ============================================================================

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/back_rtl
SEED  ?= 1

RTL := $(ROOT)/rtl/zrop_pkg.sv \
       $(ROOT)/rtl/spine/zrop_front_pkg.sv \
       $(ROOT)/rtl/lib/zrop_clock_gate.sv \
       $(ROOT)/rtl/spine/zrop_range_deserializer.sv \
       $(ROOT)/rtl/spine/zrop_range_combine.sv \
       $(ROOT)/rtl/spine/zrop_range_store.sv \
       $(ROOT)/rtl/spine/zrop_back_records.sv \
       $(ROOT)/rtl/spine/zrop_back_address.sv \
       $(ROOT)/rtl/spine/zrop_back_drain.sv \
       $(ROOT)/rtl/spine/zrop_encoder_stencil.sv \
       $(ROOT)/rtl/spine/zrop_encoder.sv \
       $(ROOT)/rtl/spine/zrop_back_write_queue.sv \
       $(ROOT)/rtl/spine/zrop_engine_back.sv

MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: all lint sim clean

all: lint sim

# The package is shared by every unit, so its unused constants are waived here
lint:
	verilator --lint-only -Wall --top-module zrop_engine_back \
	  $(CURDIR)/lint.vlt $(RTL) $(MODELS)

$(BUILD)/obj_dir/Vtb_back: $(RTL) $(MODELS) tb_back.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_back --Mdir $(BUILD)/obj_dir \
	  $(RTL) $(MODELS) $(CURDIR)/tb_back.sv

sim: $(BUILD)/obj_dir/Vtb_back
	$(BUILD)/obj_dir/Vtb_back +verilator+seed+$(SEED) | tee $(BUILD)/sim_$(SEED).log
	grep -q '^1 passed, 0 failed$$' $(BUILD)/sim_$(SEED).log

clean:
	rm -rf $(BUILD)/obj_dir
