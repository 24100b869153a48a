# ============================================================================
# Makefile : lint and unit test of the engine back half
# ============================================================================

ROOT     := $(abspath ../..)
RTL_ROOT ?= $(ROOT)
BUILD    ?= $(ROOT)/build/back_rtl
SEED     ?= 1

RTL := $(RTL_ROOT)/rtl/zrop_pkg.sv \
       $(RTL_ROOT)/rtl/spine/zrop_front_pkg.sv \
       $(RTL_ROOT)/rtl/lib/zrop_clock_gate.sv \
       $(RTL_ROOT)/rtl/spine/zrop_range_deserializer.sv \
       $(RTL_ROOT)/rtl/spine/zrop_range_combine.sv \
       $(RTL_ROOT)/rtl/spine/zrop_range_store.sv \
       $(RTL_ROOT)/rtl/spine/zrop_back_records.sv \
       $(RTL_ROOT)/rtl/spine/zrop_back_address.sv \
       $(RTL_ROOT)/rtl/spine/zrop_back_drain.sv \
       $(RTL_ROOT)/rtl/spine/zrop_encoder_stencil.sv \
       $(RTL_ROOT)/rtl/spine/zrop_encoder.sv \
       $(RTL_ROOT)/rtl/spine/zrop_back_write_queue.sv \
       $(RTL_ROOT)/rtl/spine/zrop_engine_back.sv

MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

# LINT_RTL and SIM_RTL hold the lint and simulator commands with {files} and
# {top}, as the top Makefile sets them.
fill = $(subst {files},$(2),$(subst {top},$(3),$(1)))

.PHONY: all lint sim clean

all: lint sim

lint:
	@test -n "$(LINT_RTL)" || { echo "Makefile: no lint command in LINT_RTL" >&2; exit 1; }
	mkdir -p $(BUILD)
	printf '%s\n' $(RTL) $(MODELS) > $(BUILD)/lint.f
	$(call fill,$(LINT_RTL),$(BUILD)/lint.f,zrop_engine_back) > $(BUILD)/lint.log 2>&1 || { cat $(BUILD)/lint.log >&2; exit 1; }

sim:
	@test -n "$(SIM_RTL)" || { echo "Makefile: no simulator command in SIM_RTL" >&2; exit 1; }
	mkdir -p $(BUILD)
	printf '%s\n' $(RTL) $(MODELS) $(CURDIR)/tb_back.sv > $(BUILD)/files.f
	$(call fill,$(SIM_RTL),$(BUILD)/files.f,tb_back) --seed $(SEED) > $(BUILD)/sim_$(SEED).log 2>&1 \
	  || { tail -n 20 $(BUILD)/sim_$(SEED).log >&2; exit 1; }
	grep -x '1 passed, 0 failed' $(BUILD)/sim_$(SEED).log || { tail -n 20 $(BUILD)/sim_$(SEED).log >&2; exit 1; }

clean:
	rm -f $(BUILD)/lint.f $(BUILD)/lint.log $(BUILD)/files.f $(BUILD)/sim_*.log
